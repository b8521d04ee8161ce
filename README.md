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

The lane is **signed off**: `signoff run signoff/cov_lane.toml` gives SIGNOFF
PASS on the routed lane (run lane-route, commit `be2b55f`, repeated on the
same layout at `0582f62`). The top is **not signed off**. Its first whole run
failed six checks (run top-route); on the final layout (run top-final) every
check that finished passed, 24 of them, and the run was stopped before drc,
mutants, levels and goals had ended. A separate `--only drc` run of the final top passed (288 of 1,440 windows,
as the command samples a die this size). The
`record` row of the top is still missing, so `signoff/pending` lists it. RTL
is frozen at commit `163d0a5`; a later RTL change needs a reason from a
report, a review or a failing test. Figures below name the run in
[runs/](runs/README.rst) that produced them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 889 ps at SS with OCV and 27 ps uncertainty | lane +24.8 ps, top +7.3 ps (sign-off's slack reports, func, SS) | lane-route, top-final |
| Hold | SS and FF, 8 ps uncertainty | lane +13.3 ps, top +12.0 ps (FF) | lane-route, top-final |
| Flat timing across the hierarchy | no negative slack | setup +11.4 ps (func, SS), hold +9.0 ps (FF), top and eight routed lanes with their parasitics | top-final |
| Throughput, balanced workload | at least 4000 triangles per kcycle | 4000 | bench `workload` |
| Throughput, one lane per pair, one pixel | at least 4000 | 4000 | bench `workload` |
| Region drain | at most 256 cycles | 256 | bench `workload` |
| Back-to-back regions | reported | 3820 | bench `workload` |
| Random tiles | reported | 1926 | bench `workload` |
| Lane latency | constant, at most 13 cycles | 5, constant (routed lane) | lane-route |
| Stage balance | every stage 0 to 178 ps, routed lane | 24.8 to 34.2 ps | lane-route |
| Lane register fanout | at most 24 loads | 22 (routed lane) | lane-route |
| SLVT share | at most 32% per level | 0% at both levels | lane-route, top-final |
| Static IR per rail | 1.0% lane, 1.5% top | lane 0.205%; top 1.15% VDD, 1.09% VSS (6.5% on the first grid) | lane-route, top-final |
| Power at TT | | lane 13.25 mW; top 241.3 mW with eight lanes and the memories' allowances | lane-route, top-final |
| Starting utilization | 58% lane, 53% top | 57.3%, 53.0% at the floorplan | lane-fanout, top-place-3 |
| Outline | top 1.6:1, long edge south | top die 473.04 x 298.62 um, core 470.88 x 294.30 um; lane die 47.682 x 131.760 um, core 46.602 x 129.600 um | top-place-3, lane-fanout |
| Lane channels | at most 10 um | 9.99 um, no cells | top-place-3 |
| Cells | about 24,000 per lane, 16,000 top | 22,926 per lane, 46,084 top (synthesis); 229,462 in all | lane-route, top-route |
| DRC, LVS | sign-off | lane clean; top LVS clean; top DRC 687 markers on the first grid, 0 on the final grid | lane-route, top-route, top-final |

Clock-path slew is not limited in the constraints, so no slew script is
needed beyond the sign-off's own clock checks.

## Closed and open

Closed: specification, interface and review table; reference model and
generated cases; RTL of every unit at full size, frozen; self-checking benches
of the engine and the lane, with coverage and mutants passing at both levels;
constraints by mode; synthesis, floorplan, macro and pin placement, power
grid, scan swap and stitching, clock trees, routing and GDS of both levels;
the lane's whole sign-off; the top's crossings, IR drop and grid DRC fixed on
its final layout; flat timing across the hierarchy; scan shift and
four-state reset simulations; the lane's latency, stage-balance and fanout
figures; the hand-off views (`make handoff`).

Open: a whole sign-off of the final top that runs to its end (mutants, levels
and goals were cut off; drc passed in a run of its own, and the top's mutants
pass in CI on the same RTL),
the top's `record` row, and these weaknesses:

- ROWS stays at 8, the planned value, which gave 22,926 cells per lane, the
  nearest to the 24,000 estimate; ROWS = 4 was not built.
- The top's own size is 46,084 cells against a plan of 16,000, under the
  sign-off bound of 48,000; the merge queues and the drain buffer dominate.
- "No lane waits for a credit" and "every bank writes every cycle" are not
  visible at the ports, so the committed bench checks them only through the
  throughput figures and `tri_ready`.
- Power comes from the whole workload run, not from the balanced window, and
  each lane counts with its own `random` run.
- Mutant survivors that remain are listed in
  [runs/bench-1.rst](runs/bench-1.rst).

## Building and testing

The test command is `make ci` (what `.ci/run` calls; 17 minutes on this
machine). It checks the model and the generated cases, runs both benches
through sign-off with coverage and mutants, takes the lane through placement
with its flow checks and its equivalence with the RTL, runs the early
sign-off of both levels, and runs the project's own checks, each also on a
bad input.

`make signoff` rebuilds both levels to GDS, runs the sign-off of each, the
project's own checks on the routed layouts and flat timing. `make handoff`
gathers the views for integration in `build/handoff`. Other targets:
`make place-<level>`, `make final-<level>`, `make timing-<level>`,
`make lane-views`, `make pin-order`, `make flat-timing`,
`make stage-slack-cov_lane`, `make latency-cov_lane`, `make fanout-cov_lane`,
`make slvt-<level>`, `make scan-sim-<level>`, `make xcheck-<level>`
(`STAGE=final` for the routed layouts).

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
