# Evia-COV coverage engine

The coverage engine takes microtriangles from a shading cluster, bins them
into the 64 tiles of a 32 x 32 pixel region, and returns for each of the
region's 4096 samples the batch index of the first triangle that covers it.
It is built in ASAP7 at 1.125 GHz (889 ps) as two levels: the coverage lane
`cov_lane`, hardened once and placed eight times, and the top `cov_engine`,
which holds the input stage, binner, bin manager, dispatcher, merges, drain,
APB block and 16 SRAM macros. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the hand-off notes in
[doc/integration.rst](doc/integration.rst).

![Routed top: eight lanes along the north edge, SRAM pairs and banks below them, spare groups in red and the REVISION cells in green](runs/cov_engine_spares.png)

## Status

**Release 1.1.** Both levels and flat timing across the hierarchy are signed
off with spare cells at both levels and the REVISION register (0x0C0E0101).
A clean `make signoff SIGNOFF_FLAGS=--release` (run
[release-1.1](runs/release-1.1.rst), a clone of commit `d65aaba` with an
empty `build/`, 53 minutes) rebuilt both levels from the RTL to GDS and gave
SIGNOFF PASS with the release bars for `cov_lane` (28 checks passed) and for
`cov_engine` (30 passed), and every one of the project's own scripts passed on
the routed layouts. The figures come from run
[make-signoff-2](runs/make-signoff-2.rst) (`runs/signoff.csv`, commit
`70664db`), which release-1.1 repeated. The metal-only ECO trial of both
levels (run [eco-trial-1](runs/eco-trial-1.rst), `make eco eco-signoff`)
gave SIGNOFF PASS for both variants, with no cell added; it is not released.
`signoff/pending` is empty. Later commits change documents, run records,
the variants' rows of `runs/signoff.csv` and one comment of the ECO stage.

Release 1.0 is commit `f542c40`, run [release-1](runs/release-1.rst), which
built it from its own clean checkout; nothing it needs has changed since. Power, IR drop and the paths through the
memories rest on the memories' typical-only models and the specification's
allowances, so they are estimates.

| Target | Specification | Measured, release 1.1 | Release 1.0 |
|---|---|---|---|
| Core clock, setup | 889 ps at SS with 5% OCV and 27 ps uncertainty | lane +33.1 ps, top +63.6 ps (func, SS) | +24.8, +56.0 ps |
| Hold | SS, TT and FF, 8 ps uncertainty | lane +13.4 ps, top +10.1 ps (FF) | +13.3, +11.6 ps |
| Shift mode (10 ns) | no negative slack | lane +4,648 ps, top +586 ps setup (SS); hold as func | +4,652, +601 ps |
| Flat timing across the hierarchy | no negative slack | func setup +27.0 ps (SS), hold +8.0 ps (FF); shift +581.2 / +8.0 ps | +19.0 / +12.3; +596.3 / +12.3 ps |
| Throughput, balanced workload | at least 4000 triangles per kcycle | 4000 (bench `workload`) | 4000 |
| Throughput, one lane per pair, one pixel | at least 4000 | 4000 | 4000 |
| Region drain | at most 256 cycles | 256 | 256 |
| Back-to-back regions, random tiles | reported | 3820, 1926 | 3820, 1926 |
| Every bank writes every window cycle, no credit wait | checked by the workload run | 384 cycles, 3,072 bank writes, 0 faults (RTL and synthesized netlists, own checks) | the same |
| Lane latency | constant, at most 13 cycles | 5, constant (routed lane) | 5 |
| Stage balance | every stage 0 to 178 ps, routed lane | 33.1 to 42.1 ps | 24.8 to 34.2 ps |
| Lane register fanout | at most 24 loads | 22 (routed lane) | 22 |
| SLVT share | at most 32% per level | 0% at both levels | 0% |
| Static IR per rail | 1.0% lane, 1.5% top, 2.5% in all | lane 0.23% VDD, 0.22% VSS; top 1.15% VDD, 1.20% VSS (estimates: typical-only memory models) | 0.21/0.22%, 1.19/1.11% |
| Power at TT | reported | lane 6.44 mW (`sustained` case, records 48 to 432); top 196.3 mW with eight lanes and the memories' allowances (balanced window, beats 48 to 432; estimate) | 6.43, 195.4 mW |
| Outline | lane at most 6,300 um2, top at most 141,500 um2, 1.6:1 | lane 47.682 x 131.760 um (6,282.6 um2); top 473.04 x 298.62 um (141,259 um2 as sign-off measures it) | the same outlines |
| Starting utilization | 58% lane, 53% top | 57.3%, 53.0% at the floorplan; lane 64.3% routed with its spares | 63.5% routed |
| Lane channels | at most 10 um | 9.99 um, no cells | the same |
| Cells | about 24,000 per lane, 16,000 top | 22,926 per lane, 46,146 top (synthesis); 229,460 in all | 46,826 top, 230,204 |
| Spare cells | 1% to 2% of each level, every register within about 30 um of a group | lane 378 (1.4% of 26,311 placed), top 1,008 (1.3% of 76,245), farthest register 13.3 and 28.5 um | none |
| Revision register | metal-programmable | REVISION at 0x03C from a tie pair per bit | none |
| Mutants | 26 of 30 drawn, 14 of 20 in control | lane 100% / 100%, top 100% / 90%; the top's two survivors proved equal to the RTL at their unit's ports | 100% / 90% |
| DRC, LVS | sign-off | clean at both levels | clean |

Figures that moved: the spares changed the placement, which moved the
lane's worst setup path from stage 2 to 3 to stage 3 to 4 (+33.1 ps) and the
top's worst hold at SS to a scan input path of the input stage (+12.3 ps,
against +35.7 ps). The top's synthesis count moved by 680 cells with the
REVISION logic in a new synthesis. The spares add 52.2 um2, 0.058 uW of
leakage and 0.049 mW (their flops' clock pins) in the lane, and 139.3 um2,
0.15 uW and 0.13 mW at the top (run make-signoff-2).

## Closed and open

Closed in release 1.1: the REVISION register in the specification,
interface, model, RTL and engine bench; spare groups at both levels, placed
by the flow and checked by the floorplan check; the metal-only ECO stage and
its trial at both levels with their own sign-off; proofs that the top's two
surviving mutants change no port of their lane or merge; the cause of the
stock OpenSTA's shift-mode difference, with a check of the hand-off in it
(`make handoff-sta`); release 1.1 (run release-1.1). Closed before: everything
of release 1.0 (run release-1).

Nothing is open: `signoff/pending` is empty and no target is missed.

Known weaknesses:

- The top is 46,146 cells against a plan of 16,000; the eight merge queues
  (sized for the credit loop) and the drain buffer take most of them, as the
  specification's Sizes section derives.
- Two control mutants of the top survive sign-off's draw, both resets of
  power-only enables (`s4_edge_valid` in a lane, `bank_read_enable` in a
  merge). No port can show them; the proofs in `tests/cases/mutants` show
  that they change no output of the lane or merge (`check-mutant-proofs`).
- The balanced-window checks are bound into the lanes and banks, which the
  sign-off bench may not do, so they run as own checks (RTL in CI, the
  synthesized netlists in `make signoff`), not inside sign-off's gate-level
  runs. The lane check sees a missing record at a lane's input, which a
  credit wait and an empty prefetch buffer both cause.
- Power, IR and paths through the memories rest on the memories' typical-only
  models and the specification's allowances, so they are estimates.
- ROWS stays at 8, the planned value; ROWS = 4 was not built.
- The smallest setup margin on the chip is inside a lane: +33.1 ps in the
  lane's own sign-off and +27.0 ps in flat timing with the top's tree.
- Sign-off's DRC deck runs on 288 of the top's 1,440 windows, and the kit has
  no LVS deck for devices, no antenna rules and one set of RC rules.
- The stock OpenSTA drops every rising edge behind a clock gate in shift
  mode unless it reads the sequential libraries with one condition cleared,
  as sign-off does; the integration notes give the copy. At FF the top's
  port paths still read up to 7 ps from sign-off in OpenSTA, because the
  hand-off constraints name one reference register for both corners.
- The spare flops stand outside the scan chains, and so would any that an
  ECO takes unless it rewires SI and SE. All spares are on `clk`; none is on
  `pclk`.
- The metal-only trial changed every routing layer of the lane (V1 to M5) and
  V1 to M6 at the top: a rewired cell pin on M1 takes a new V1 via, so no
  lower layer can be held.

## Building and testing

The test command is `make ci` (what `.ci/run` calls; 20 min 47 s on a clean
clone of `59a199f` with an empty home folder). It
checks the model and the generated cases, runs both benches through sign-off
with coverage and mutants, takes the lane through placement with its flow
checks and its equivalence with the RTL, runs the early sign-off of both
levels, and runs the project's own checks, each also on a bad input: among
them the spare-cell targets of the floorplan check, the product-bit cases on
a forced copy of the RTL, the balanced-window checks and the proofs of the
two mutants that no port shows.

`make signoff` rebuilds both levels from the RTL to GDS, runs the sign-off of
each, the project's own scripts on the routed layouts (stage balance,
latency, fanout, SLVT share, equivalence, flow checks, scan shift, four-state
reset, the balanced window on the synthesized netlists), flat timing and the
power of each corner. It took 46 minutes from an empty `build/`.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars; `make release` applies
them to a build that `make signoff` has judged. `make handoff` gathers the
views for integration in `build/handoff`, `make handoff-readback` times
each level again from those files alone beside sign-off's figures, and
`make handoff-sta` times them in the stock OpenSTA. `make eco` applies the
metal-only changes in `eco/` to a copy of the routed databases as the
variant `trial` of each level, and `make eco-signoff` signs the variants off
with `signoff/cov_lane_trial.toml` and `signoff/cov_engine_trial.toml`. Other
targets: `make place-<level>`, `make final-<level>`, `make timing-<level>`,
`make lane-views`, `make pin-order`, `make flat-timing`, `make corner-power`,
`make cells-by-unit`, `make balanced-window`, `make stage-slack-cov_lane`,
`make latency-cov_lane`, `make fanout-cov_lane`, `make slvt-<level>`,
`make scan-sim-<level>`, `make xcheck-<level>` (`STAGE=final` for the routed
layouts), `make check-mutant-proofs` and `make pictures`.

The project needs the `signoff` command (the sign-off of both levels, with the
locked limits in `signoff/*.limits.toml`), OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME`, OpenROAD, OpenSTA, KLayout with its Python
module, Verilator, SBY with Z3, Python 3 and Tcl. Synthesis, layout,
simulation and equivalence run on the team's tools; which tool runs each
step, with versions, is in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | RTL, one module per file; behavioural models of the two memory macros |
| `tb/` | benches of the engine and the lane, scan and reset benches |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated bench cases and bad inputs of the project's checks |
| `constraints/` | SDC of each level by mode, the pin-order file |
| `flow/` | layout configuration and scripts by level and stage, the ECO stage |
| `eco/` | the trial ECO: patches of the RTL and bench, and the change of each routed level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration, pending items and design descriptions |
| `tools/` | synthesis script, make include and notes on the tools |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records and layout pictures |
