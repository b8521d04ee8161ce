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

![Routed top: eight lanes along the north edge, SRAM pairs and banks below them, port registers along the south edge](runs/cov_engine_final.png)

## Status

**Release 1.0.** Both levels and flat timing across the hierarchy are signed
off. A clean `make signoff SIGNOFF_FLAGS=--release` (run
[release-1](runs/release-1.rst), a clone of commit `f542c40` with an empty
`build/`, 48 minutes) rebuilt both levels from the RTL to GDS and gave
SIGNOFF PASS with the release bars for `cov_lane` (28 checks passed) and for
`cov_engine` (30 passed), and every one of the project's own scripts passed on
the routed layouts. The closure run before it (run
[make-signoff-1](runs/make-signoff-1.rst), commit `52f1c4c`) gave the same
figures and wrote them to [runs/signoff.csv](runs/signoff.csv) (commit
`fe3428a`). `signoff/pending` is empty. Later commits change only documents.
The figures below are release-1's. Power, IR drop and the paths through the
memories rest on the memories' typical-only models and the specification's
allowances, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 889 ps at SS with 5% OCV and 27 ps uncertainty | lane +24.8 ps, top +56.0 ps (func, SS) | release-1, `f542c40` |
| Hold | SS, TT and FF, 8 ps uncertainty | lane +13.3 ps, top +11.6 ps (FF) | release-1, `f542c40` |
| Shift mode (10 ns) | no negative slack | lane +4,652 ps, top +601 ps setup (SS); hold as func | release-1, `f542c40` |
| Flat timing across the hierarchy | no negative slack | func setup +19.0 ps (SS), hold +12.3 ps (FF); shift +596.3 / +12.3 ps | release-1, `f542c40` |
| Throughput, balanced workload | at least 4000 triangles per kcycle | 4000 | release-1, `f542c40` (bench `workload`) |
| Throughput, one lane per pair, one pixel | at least 4000 | 4000 | release-1, `f542c40` |
| Region drain | at most 256 cycles | 256 | release-1, `f542c40` |
| Back-to-back regions, random tiles | reported | 3820, 1926 | release-1, `f542c40` |
| Every bank writes every window cycle, no credit wait | checked by the workload run | 384 cycles, 3,072 bank writes, 0 faults (RTL and synthesized netlists, own checks) | release-1, `f542c40` |
| Lane latency | constant, at most 13 cycles | 5, constant (routed lane) | release-1, `f542c40` |
| Stage balance | every stage 0 to 178 ps, routed lane | 24.8 to 34.2 ps | release-1, `f542c40` |
| Lane register fanout | at most 24 loads | 22 (routed lane) | release-1, `f542c40` |
| SLVT share | at most 32% per level | 0% at both levels | release-1, `f542c40` |
| Static IR per rail | 1.0% lane, 1.5% top, 2.5% in all | lane 0.21% VDD, 0.22% VSS; top 1.19% VDD, 1.11% VSS (estimates: typical-only memory models) | release-1, `f542c40` |
| Power at TT | reported | lane 6.43 mW (`sustained` case, records 48 to 432); top 195.4 mW with eight lanes and the memories' allowances (balanced window, beats 48 to 432; estimate) | release-1, `f542c40` |
| Outline | lane at most 6,300 um2, top at most 141,500 um2, 1.6:1 | lane 47.682 x 131.760 um (6,282.6 um2); top 473.04 x 298.62 um (141,291 um2 as sign-off measures it) | release-1, `f542c40` |
| Starting utilization | 58% lane, 53% top | 57.3%, 53.0% at the floorplan; lane 63.5% routed | lane-fanout `7e6594a`, top-place-3 `7e6594a` |
| Lane channels | at most 10 um | 9.99 um, no cells | top-place-3, `7e6594a` |
| Cells | about 24,000 per lane, 16,000 top | 22,926 per lane, 46,826 top (synthesis); 230,204 in all | release-1, `f542c40` |
| Mutants | 26 of 30 drawn, 14 of 20 in control | lane 100% / 100%, top 100% / 90% | release-1, `f542c40` |
| DRC, LVS | sign-off | clean at both levels | release-1, `f542c40` |

## Closed and open

Closed: specification, interface and review table (three rounds); reference
model and generated cases; RTL of every unit at full size; self-checking
benches of the engine and the lane with coverage and mutants at both levels,
and the balanced-window checks as own checks; constraints by mode; synthesis,
floorplan, macro and pin placement, power grid, scan swap and stitching, clock
trees, routing and GDS of both levels; the sign-off of both levels from one
clean `make signoff`; flat timing across the hierarchy; scan shift and
four-state reset simulations; the lane's latency, stage-balance and fanout
figures; the hand-off views with constraints of each mode read back within
2 ps of sign-off (`make handoff`, `make handoff-readback`), power per corner
and the integration notes; release 1.0 (run release-1).

Nothing is open: `signoff/pending` is empty and no target is missed.

Known weaknesses:

- The top is 46,826 cells against a plan of 16,000; the eight merge queues
  (sized for the credit loop) and the drain buffer take 29,314 of them, as
  the specification's Sizes section derives.
- Two mutants of the top survive, both resets of power-only enables
  (`s4_edge_valid` in a lane, `bank_read_enable` in a merge) that no port
  shows.
- The balanced-window checks are bound into the lanes and banks, which the
  sign-off bench may not do, so they run as own checks (RTL in CI, the
  synthesized netlists in `make signoff`), not inside sign-off's gate-level
  runs. The lane check sees a missing record at a lane's input, which a
  credit wait and an empty prefetch buffer both cause.
- Power, IR and paths through the memories rest on the memories' typical-only
  models and the specification's allowances, so they are estimates.
- ROWS stays at 8, the planned value; ROWS = 4 was not built.
- The smallest setup margin on the chip is inside a lane: +24.8 ps in the
  lane's own sign-off and +19.0 ps in flat timing with the top's tree.
- Sign-off's DRC deck runs on 288 of the top's 1,440 windows, and the kit has
  no LVS deck for devices, no antenna rules and one set of RC rules.
- The stock OpenSTA read the lane's shift mode differently from sign-off in a
  trial (paths dropped under `scan_en` case analysis); the cause was not
  found. The integration notes say so.

## Building and testing

The test command is `make ci` (what `.ci/run` calls; 14 min 41 s on a clean
clone of `f542c40`). It checks the model and the generated cases, runs both
benches through sign-off with coverage and mutants, takes the lane through
placement with its flow checks and its equivalence with the RTL, runs the
early sign-off of both levels, and runs the project's own checks, each also
on a bad input: among them the product-bit cases on a forced copy of the RTL
and the balanced-window checks.

`make signoff` rebuilds both levels from the RTL to GDS, runs the sign-off of
each, the project's own scripts on the routed layouts (stage balance,
latency, fanout, SLVT share, equivalence, flow checks, scan shift, four-state
reset, the balanced window on the synthesized netlists), flat timing and the
power of each corner. It took 46 minutes from an empty `build/`.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars; `make release` applies
them to a build that `make signoff` has judged. `make handoff` gathers the
views for integration in `build/handoff`, and `make handoff-readback` times
each level again from those files alone beside sign-off's figures. Other
targets: `make place-<level>`, `make final-<level>`, `make timing-<level>`,
`make lane-views`, `make pin-order`, `make flat-timing`, `make corner-power`,
`make cells-by-unit`, `make balanced-window`, `make stage-slack-cov_lane`,
`make latency-cov_lane`, `make fanout-cov_lane`, `make slvt-<level>`,
`make scan-sim-<level>`, `make xcheck-<level>` (`STAGE=final` for the routed
layouts) and `make pictures`.

The project needs the `signoff` command (the sign-off of both levels, with the
locked limits in `signoff/*.limits.toml`), OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3 and
Tcl. Synthesis, layout, simulation and equivalence run on the team's tools;
which tool runs each step, with versions, is in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | RTL, one module per file; behavioural models of the two memory macros |
| `tb/` | benches of the engine and the lane, scan and reset benches |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated bench cases and bad inputs of the project's checks |
| `constraints/` | SDC of each level by mode, the pin-order file |
| `flow/` | layout configuration and scripts by level and stage |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration, pending items and design descriptions |
| `tools/` | synthesis script, make include and notes on the tools |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records and layout pictures |
