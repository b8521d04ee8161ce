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

![Placed top: eight lanes along the north edge, SRAM pairs and banks below, port registers along the south edge](runs/cov_engine_place.png)

## Status

The design is **not signed off**. Both levels are placed at full size with
their scan chains; neither is routed yet. Figures below come from commit
`7e6594a` (layout) and `dfb764d` (bench), and the runs behind them are
recorded in [runs/](runs/README.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps | lane +11.4 ps, top +38.7 ps worst setup slack, placed, slow corner, func | lane-fanout, top-place-3 |
| Throughput, balanced workload | at least 4000 triangles per kcycle | 4000 | bench `workload` |
| Throughput, one lane per pair, one pixel | at least 4000 | 4000 | bench `workload` |
| Region drain | at most 256 cycles | 256 | bench `workload` |
| Back-to-back regions | reported | 3820 | bench `workload` |
| Random tiles | reported | 1926 | bench `workload` |
| Lane latency | constant, at most 13 cycles | 5, constant (placed netlist) | lane-fanout |
| Stage balance | every stage 0 to 178 ps on the routed lane | 11.4 to 43.1 ps placed; routed not yet measured | lane-fanout |
| Lane register fanout | at most 24 loads | 22 (placed) | lane-fanout |
| SLVT share | at most 32% per level | 0% at both levels (placed) | lane-fanout, top-place-3 |
| Starting utilization | 58% lane, 53% top | 57.3%, 53.0% | lane-fanout, top-place-3 |
| Top outline | 1.6:1, long edge south | die 473.04 x 298.62 um (1.58:1) | top-place-3 |
| Lane outline | | die 47.682 x 131.760 um | lane-fanout |
| Lane channels | at most 10 um | 9.99 um, no cells | top-place-3 |
| Cells | about 24,000 per lane, 16,000 top | 22,926 per lane, 46,108 top (synthesis) | lane-fanout, top-place-3 |
| Static IR | 1.0% lane, 1.5% top | not measured yet | |
| Hold, routed timing, DRC, LVS | sign-off | not run yet | |

## Closed and open

Closed: specification and interface, review table, reference model and
generated cases, RTL of every unit at full size, self-checking benches of the
engine and the lane (all runs pass, with coverage and mutants at both levels),
constraints by mode, synthesis, floorplan, macro and pin placement, power
grid, scan swap and stitching, and placement of both levels through the early
sign-off; the lane's equivalence with the RTL, flow checks, scan shift and
four-state reset simulations.

Open: clock trees, routing, GDS, the hand-off views from the routed layouts,
the whole sign-off of each level, flat timing across the hierarchy, IR drop,
and the routed-lane stage balance. ROWS stays at 8, the planned value, which
gave 22,926 cells per lane; ROWS = 4 was not built. The top's own size is
46,108 cells against a plan of 16,000, under the sign-off bound of 48,000.
Open sign-off items are listed in `signoff/pending`.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It checks the model and
the generated cases, runs both benches through sign-off with coverage and
mutants, takes the lane through placement with its flow checks and its
equivalence with the RTL, runs the early sign-off of both levels, and runs the
project's own checks, each also on a bad input.

Other targets: `make place-cov_lane`, `make place-cov_engine`,
`make timing-<level>`, `make lane-views`, `make pin-order`,
`make stage-slack-cov_lane`, `make latency-cov_lane`, `make fanout-cov_lane`,
`make slvt-<level>`, `make scan-sim-<level>`, `make xcheck-<level>`.
Build output goes to `build/`.

The project needs the `signoff` command (the sign-off of both levels, with the
locked limits in `signoff/*.limits.toml`), OpenROAD-flow-scripts with its
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 and Tcl.
Synthesis, layout, simulation and equivalence run on the team's tools; which
tool runs each step, with versions, is in [tools/README.rst](tools/README.rst).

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
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `tools/` | synthesis script, make include and notes on the tools |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records and layout pictures |
