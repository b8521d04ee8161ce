# Evia-COV coverage engine

The coverage engine takes microtriangles from a shading cluster, bins them
into the 64 tiles of a 32 x 32 pixel region, and returns for each of the
region's 4096 samples the batch index of the first triangle that covers it.
It is built in ASAP7 at 1.125 GHz (889 ps) as two levels: the coverage lane
`cov_lane`, hardened once and placed eight times, and the top `cov_engine`,
which holds the input stage, binner, bin manager, dispatcher, merges, drain,
APB block and 16 SRAM macros. A speed grade of the same engine for 1.25 GHz
(800 ps), `cov_lane_1250` and `cov_engine_1250`, drops into the same place
of the accelerator's floorplan with the same outline, pins and pin order;
`make GRADE=1250` builds it. A derivative of the 1.125 GHz engine,
`cov_engine_tall`, puts the same netlist, lanes and constraints in a
portrait outline for a cluster on the engine's west edge; `make
OUTLINE=tall` builds it. A second derivative, `cov_engine_m64`, rebuilds the
1.125 GHz engine with its lanes, pins and constraints over a memory set of
64-bit SRAMs and 64-word register files (32 macros in place of 16); `make
MEMORY=m64` builds it. A third derivative, `cov_engine_compact`, puts the
same netlist, lanes, memories, constraints and pin order in 85% of the
released die, with fewer cells of its own; `make OUTLINE=compact` builds it.
The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the hand-off notes in
[doc/integration.rst](doc/integration.rst).

![Routed top: eight lanes along the north edge, SRAM pairs and banks below them, spare groups in red and the REVISION cells in green](runs/cov_engine_spares.png)

## Status

Each level's signed-off layout, with the release, commit and run that made
it. The run rebuilt every level from the RTL to GDS on a clean clone with an
empty `build/`; the figures are those of the record (`runs/signoff.csv`),
which the run's release bars compared.

| Level | Signed-off layout | Commit | Run | Sign-off |
|---|---|---|---|---|
| `cov_lane` | release 1.9 | `f69fe56` | [release-1.9](runs/release-1.9.rst) | SIGNOFF PASS with the release bars, 28 checks |
| `cov_engine` | release 1.9 | `f69fe56` | [release-1.9](runs/release-1.9.rst) | SIGNOFF PASS with the release bars, 30 checks |
| `cov_engine_tall` | release 1.9 | `f69fe56` | [release-1.9](runs/release-1.9.rst) | SIGNOFF PASS with the release bars, 30 checks |
| `cov_engine_m64` | release 1.9 | `f69fe56` | [release-1.9](runs/release-1.9.rst) | SIGNOFF PASS with the release bars, 30 checks |
| `cov_engine_compact` | release 1.9 | `f69fe56` | [release-1.9](runs/release-1.9.rst) | SIGNOFF PASS with the release bars, 30 checks |
| `cov_lane_1250` | release 1.9 | `f69fe56` | [release-1.9](runs/release-1.9.rst) | SIGNOFF PASS with the release bars, 28 checks |
| `cov_engine_1250` | release 1.9 | `f69fe56` | [release-1.9](runs/release-1.9.rst) | SIGNOFF PASS with the release bars, 31 checks; insertion target open |

**Release 1.9** (commit `f69fe56`, run [release-1.9](runs/release-1.9.rst))
changed documents alone: the specification gives a REVISION read the timing
of a setting's, with the wait state after `presetn` that the interface
gives, and this README gives each release's results as its run measured
them. Its build inputs are release 1.8's (`make check-release-inputs`, in
CI). The run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
`d48a628` (release 1.8's build inputs; the next commit, `f69fe56`, changes
documents only), rebuilt all seven levels from the RTL to GDS in 2 h 50 min
and gave SIGNOFF PASS with the release bars at each: `cov_lane` (28 checks
passed), `cov_engine` (30), `cov_engine_tall` (30), `cov_engine_m64` (30),
`cov_engine_compact` (30), `cov_lane_1250` (28) and `cov_engine_1250` (31).
Every figure equalled the record: release 1.7's for the tall top, release
1.8's for the others. The routed DEFs of the lanes and of the 1.125 GHz,
grade, 64-bit-memory and compact tops are equal byte for byte to run
release-1.8's. Flat timing, corner power, the grade's targets (all met but
the top's clock insertion, 412.1 ps against 400 ps, listed) and every own
script passed, and the five tops' hand-offs read back within 4.8, 3.6, 2.3,
8.4 and 1.9 ps of sign-off (1.125 GHz, tall, 64-bit-memory, compact,
grade). The peak memory in use during a level's sign-off was 34.2 GB
(`cov_engine`).

**Release 1.8** (commit `af918b2`, run [release-1.8](runs/release-1.8.rst))
brought the three tops that release 1.7 had left short to sign-off with the
input stage's repair. A timing ECO after detailed routing
(`flow/common/route_eco.tcl`, a hook of each top that needs one) put a hold
cell before the grade top's scan input behind `scan_in[19]`, and on the
compact top made two lane scan outputs' port drivers BUFx4 and removed 3,209
hold cells (218.4 um2) that the extracted wires showed to be spare. The
64-bit-memory top's grid took an M7 pair and an M5 pair beside each bank
column's rows (design review W1 to W4; trials in run
[route-eco](runs/route-eco.rst)). The lanes, the 1.125 GHz top and the tall
top kept release 1.7's layouts.

Commit `af918b2` was the last checkout of the run; its build inputs are
those of commit `5eed327`. Commit `f72bd3b` then changed a comment in
`flow/common/route_eco.tcl`: the grade's and the compact tops, rebuilt from
detailed routing with it, gave DEFs equal byte for byte to the run's, and
the release inputs check (`make check-release-inputs`, in CI) holds the tree
to the manifests of `f72bd3b`. The run recorded the figures with `make
signoff SIGNOFF_FLAGS=--record`, one sign-off at a time: the grade's lane
and top at `5eed327`, the 1.125 GHz lane and the compact top at `7c9f0a4`,
the 64-bit-memory top, the 1.125 GHz top and the grade's top again at
`af918b2`. It gave SIGNOFF PASS at `cov_lane_1250` (27 checks), `cov_lane`
(27), `cov_engine_compact` (29), `cov_engine_m64` (29), `cov_engine` (29,
with release 1.7's figures) and `cov_engine_1250` (30; its first run failed
on its `frozen` check alone, which reads the 1.125 GHz top's layout, not yet
built in the clone), and every own script of those levels passed. It
measured the compact top's own cells at 11,314.6 um2 against its goal of
11,500 um2 and its flat timing at +23.8 ps of setup at SS and +7.2 ps of
hold at FF; the 64-bit-memory top's drop at 1.06% on VDD and 1.14% on VSS,
on the banks themselves, and its flat timing at +27.0 / +5.1 ps; the grade's
top at +34.0 ps of setup and +14.1 ps of hold, flat +20.0 / +11.2 ps, with
every grade target met but its clock insertion (412.1 ps against 400 ps,
listed). The hand-offs of the grade, compact and 64-bit-memory tops read
back within 1.9 ps, 8.4 ps and 2.3 ps of sign-off (the compact top's FF
setup read high, by 8.4 ps on over 200 ps). No run with the release bars was
made; the sign-off command refuses `--release` beside `--record`.

**Release 1.7** (commit `287b3d0`, run [release-1.7](runs/release-1.7.rst))
repaired the input stage at every top level. A batch takes the REGION and
BATCH_LIMIT that the core held when the beat with its first record, or its
ending `last`, was taken, however long the beat then waits in the input
stage; before, it took them when the input stage numbered the beat, which a
setting written after 64 idle input cycles, or `presetn` alone, could
overtake (bench case `settings_idle`, run at every engine level). The lanes
were unchanged. Every top was laid out again from the repaired RTL, and the
outlines of the 1.125 GHz top, the tall outline and the 64-bit-memory
derivative were fixed at their releases' sizes, because the outline script
sized them from the netlist and the new registers grew the die. The compact
top's flow took hold repair to 10 ps and gave setup slack over 15 ps to
area.

Commit `287b3d0` was the last checkout of the run; its build inputs are
those of commit `65f5257`. The run recorded every level's figures with
`make signoff SIGNOFF_FLAGS=--record` on a clean clone, level by level: the
1.125 GHz lane and top at commit `bf52371` and the grade's and compact
sign-offs at `0364a9a`, whose inputs of those levels hash as release 1.7's,
the rest at `287b3d0`. It gave SIGNOFF PASS at the 1.125 GHz lane and top
(26 and 28 checks), with flat timing +27.0 ps of setup at SS and +11.5 ps of
hold at FF; at the grade's lane and top (27 and 30), whose flat hold at FF
was +4.4 ps against the grade's +5 ps and mean clock insertion 412.1 ps
against 400 ps; and at the tall top (29), flat +26.2 / +10.8 ps. Every own
script of those levels passed. The compact top gave SIGNOFF OPEN (28 passed):
its own cells were 11,532.9 um2 against 11,500 um2, and flat timing missed
setup by 1.0 ps at SS on a lane's scan output port. The 64-bit-memory top
gave SIGNOFF FAIL on the static drop alone (28 passed): 1.547% on VSS
against 1.5%, at a hold cell beside a bank at (258.7, 137.2) um; its own
scripts and flat timing did not run. The hand-offs of the 1.125 GHz levels
and of the grade (23 views each) read back within 4.8 ps and 1.3 ps of
sign-off, and the stock OpenSTA within 4.9 ps and 1.2 ps; the tall top's
timing views read back within 3.6 ps (conservative). No run with the release
bars was made.

**Release 1.6** (commit `8dd740f`, run [release-1.6](runs/release-1.6.rst))
was the compact derivative `cov_engine_compact`, the 1.125 GHz engine with
its netlist, lanes, memories, pins, pin order and constraints in 85% of the
released die (119,988 um2), with 11,435.5 um2 of cells of its own against
the release top's 12,451.2 um2. Its development sign-off (run
[compact-pass](runs/compact-pass.rst), commit `4a6db34`) gave SIGNOFF PASS
with 29 checks and recorded its figures. The release run, a clean `make
OUTLINE=compact signoff SIGNOFF_FLAGS=--release` on a clone with an empty
`build/` and no other run beside it (58 min 42 s), rebuilt the lane and the
derivative from the RTL to GDS and gave SIGNOFF PASS with the release bars
at both, `cov_lane` (28 checks passed) and `cov_engine_compact` (30), with
every figure equal to the record, flat timing without negative slack and
every own script passing. Its hand-off (23 views) read back within 5.4 ps of
sign-off, conservative. The other levels' clean runs were release 1.5's.

**Release 1.5** (commit `4cf0cc5`, run [release-1.5](runs/release-1.5.rst))
was the 64-bit-memory derivative `cov_engine_m64`, the 1.125 GHz engine with
its lanes, pins, pin order and constraints over 16 `fakeram_256x64` and 16
`fakeregfile_64x64`. A clean `make signoff SIGNOFF_FLAGS=--release` on a
clone with an empty `build/` and no other run beside it (3 h 31 min) rebuilt
the 1.125 GHz levels, both derivatives and the 1.25 GHz grade in series from
the RTL to GDS and gave SIGNOFF PASS with the release bars at all six
levels: `cov_lane` (28 checks passed), `cov_engine` (30), `cov_engine_tall`
(30), `cov_engine_m64` (30), `cov_lane_1250` (28) and `cov_engine_1250`
(31). Every figure equalled the record: the derivative's those of its first
passing sign-off (run [m64-pass](runs/m64-pass.rst), commit `861a11b`), the
others release 1.4's. Flat timing across each product's hierarchy had no
negative slack, every own script passed on the routed layouts, and the peak
memory in use during a level's sign-off was at most 26.6 GB
(`cov_engine_1250`) of the machine's 47 GB. The first run of the
derivative's sign-off failed on the static drop alone (1.521% on VDD at the
banks' lower halves), which a denser grid over the banks mended.

**Release 1.4** (commit `27db3ed`, run [release-1.4](runs/release-1.4.rst))
was the tall-outline derivative `cov_engine_tall`, the 1.125 GHz engine in a
portrait outline for a cluster on its west edge. A clean `make signoff
SIGNOFF_FLAGS=--release` on a clone with an empty `build/` (2 h 43 min)
rebuilt the 1.125 GHz levels, the derivative and the 1.25 GHz grade in
series from the RTL to GDS and gave SIGNOFF PASS with the release bars at
all five levels: `cov_lane` (28 checks passed), `cov_engine` (30),
`cov_engine_tall` (30), `cov_lane_1250` (28) and `cov_engine_1250` (31).
Flat timing across each product's hierarchy had no negative slack, and every
own script passed on the routed layouts. The 1.125 GHz figures equalled
release 1.1's and the grade's release 1.3's, but for the grade top's mutant
draw, which its new `bin_sets` run took from 96.7% to 100%. The grade lane's
`s5_area_zero` mutant got a proof split at the stage registers, which was
not decided. Later commits of that release changed the derivative's ECO
trial variant, documents and run records only.

**Release 1.3** (commit `30cc768`, run [release-1.3](runs/release-1.3.rst))
was the power recovery of the 1.25 GHz grade, SIGNOFF PASS at its four
levels: the grade's lane drew 8.05 mW in its `sustained` case and the top's
own cells 26.56 mW in the balanced window, against targets of 8.2 mW and
27.33 mW. The top's clock insertion, 434.3 ps against a target of 400 ps,
and the proof of one lane mutant were listed open.

Release 1.2 is commit `ee006b1`, run [release-1.2](runs/release-1.2.rst),
release 1.1 is commit `d65aaba`, run [release-1.1](runs/release-1.1.rst), and
release 1.0 is commit `f542c40`, run [release-1](runs/release-1.rst); each
was built from its own clean checkout, and each builds from its own commit.

The metal-only ECO trial of the 1.125 GHz levels (runs
[eco-trial-1](runs/eco-trial-1.rst) and [eco-trial-2](runs/eco-trial-2.rst),
`make eco eco-signoff`) gave SIGNOFF PASS for both variants with no cell
added on release 1.1's layouts; it is not released. Its scripts and patches
stay in `eco/` and `eco.mk`, outside the build and CI, and run at commit
`9eb85d2`; they were not run on release 1.7's or 1.8's layouts. The timing ECO
of release 1.8 (`flow/common/route_eco.tcl`) is a step of the grade's and
the compact top's own flows, not a variant.

Power, IR drop and the paths through the memories rest on the memories'
typical-only models and the specification's allowances, so they are
estimates at both grades.

### Release 1.8

Sign-off's figures of run [release-1.8](runs/release-1.8.rst) for the tops
that it laid out again, beside release 1.7's run. Setup is func at SS, hold
at FF; flat timing is across the hierarchy with the lanes (the project's
`make flat-timing`); the drop is static, per rail, at the top (an estimate,
as the memories have typical-only models).

| Level | Sign-off | Setup / hold (ps) | Flat setup / hold (ps) | Shift setup (ps) | Own cells | Power at TT (estimate) | Drop VDD / VSS | Mutants | Peak memory |
|---|---|---|---|---|---|---|---|---|---|
| `cov_engine_1250` | PASS; insertion target open | +34.0 / +14.1 | +20.0 / +11.2 | +527.9 | 12,978.2 um2, 75,367 cells | 217.6 mW | 1.23% / 1.12% | 100% / 95% | 31.4 GB |
| `cov_engine_compact` | PASS | +31.0 / +9.7 | +23.8 / +7.2 | +520.2 | 11,314.6 um2, 63,184 cells | 194.5 mW | 1.09% / 0.83% | 100% / 90% | 30.5 GB |
| `cov_engine_m64` | PASS | +41.7 / +12.0 | +27.0 / +5.1 | +594.5 | 13,559.1 um2, 87,785 cells | 281.0 mW | 1.06% / 1.14% | 100% / 90% | 30.6 GB |

Release 1.7's run had, for the same tops: the grade's +33.9 / +7.9 ps, flat
+20.0 / +4.4 ps, 12,978.1 um2; the compact top +29.9 / +11.4 ps, flat
-1.0 / +11.4 ps, 11,532.9 um2, 194.6 mW; the 64-bit-memory top +47.5 /
+12.0 ps, 14,210.5 um2, 282.8 mW and a drop of 1.36% / 1.55% (SIGNOFF FAIL).
The compact top's hold at FF fell from +11.4 to +9.7 ps with the hold cells
that went, and its flat hold from +11.4 to +7.2 ps on a path from
`cov_ready` through logic to a drain register; the 64-bit-memory top's flat
hold was +5.1 ps (release 1.5: +9.7 ps). The lanes' sign-off repeated their
recorded figures, and the 1.125 GHz top's, signed off again in the same
clone because the grade's frozen check and the derivatives' power tables
read it, repeated release 1.7's (+48.8 / +11.1 ps, flat +27.0 / +11.5 ps,
12,557.0 um2, 195.5 mW, 1.15% / 1.09%; SIGNOFF PASS with 29 checks, the
lock compared this time).

### Release 1.7

Sign-off's figures of run [release-1.7](runs/release-1.7.rst), beside each
level's previous release. Setup is func at SS, hold at FF; flat timing is
across the hierarchy with the lanes; the drop is static, per rail, at the
top (an estimate, as the memories have typical-only models). The lanes were
unchanged, and their sign-off repeated their recorded figures.

| Level | Sign-off | Setup / hold (ps) | Flat setup / hold (ps) | Shift setup (ps) | Own cells | Power at TT (estimate) | Drop VDD / VSS | Mutants | Peak memory |
|---|---|---|---|---|---|---|---|---|---|
| `cov_engine` | PASS | +48.8 / +11.1 | +27.0 / +11.5 | +585.5 | 12,557.0 um2, 77,414 cells | 195.5 mW | 1.15% / 1.09% | 100% / 90% | 28.2 GB |
| `cov_engine_1250` | PASS; two grade targets open | +33.9 / +7.9 | +20.0 / +4.4 | +527.9 | 12,978.1 um2, 75,366 cells | 217.6 mW | 1.23% / 1.12% | 100% / 95% | 34.1 GB |
| `cov_engine_compact` | OPEN (cell area) | +29.9 / +11.4 | -1.0 / +11.4 | +520.2 | 11,532.9 um2, 66,393 cells | 194.6 mW | 1.09% / 0.82% | 100% / 90% | 31.1 GB |
| `cov_engine_tall` | PASS | +33.1 / +9.1 | +26.2 / +10.8 | +583.9 | 12,488.6 um2, 76,780 cells | 195.5 mW | 1.25% / 1.16% | 100% / 90% | 32.2 GB |
| `cov_engine_m64` | FAIL (drop) | +47.5 / +12.0 | not run | +579.0 | 14,210.5 um2, 95,166 cells | 282.8 mW | 1.36% / 1.55% | 100% / 90% | 29.5 GB |

Against the previous releases: the 1.125 GHz top had +63.6 / +10.1 ps, flat +27.0 / +8.0 ps,
12,451.2 um2 and 196.3 mW (release 1.1); the grade's top +28.1 / +12.0 ps,
flat +20.0 / +10.5 ps, 12,909.2 um2 and 217.8 mW (release 1.3); the compact
top +22.8 / +14.0 ps, flat +17.1 / +13.7 ps, 11,435.5 um2 and 194.2 mW
(release 1.6). The repair adds 31 registers and their logic to the input
stage: the 1.125 GHz netlist has 46,530 cells against 46,146. Throughput
stayed at 4000 triangles per kcycle in the balanced and pair workloads and
the drain at 256 cycles at every level (3820 and 1926 for the train and
random tiles at 1.125 GHz, 3813 and 1926 in the grade). The tall top had +56.4 / +10.7 ps,
12,512.5 um2 and 196.4 mW (release 1.4); the 64-bit-memory top +52.7 / +9.2 ps,
13,451.4 um2, 281.0 mW and a drop of 1.31% on VSS (release 1.5).

### Compact derivative (release 1.6)

These are the figures before the input stage's repair; releases 1.7's and 1.8's are in the tables above.

![Routed compact top: the lane row along the north edge, each slice's SRAMs and banks below it, spare groups in red and the REVISION cells in green](runs/cov_engine_compact_spares.png)

Figures of sign-off unless a row says otherwise (runs compact-pass and
release-1.6, which equal each other), beside the 1.125 GHz top of release
1.1 (run release-1.5).

| Target | Specification | Derivative | Release 1.1 top |
|---|---|---|---|
| Outline | 1.6:1 landscape, die at most 120,070 um2 (85.0% of the release's), width over height 1.58 to 1.62, whole rows | 438.264 x 273.780 um, 119,988 um2, 1.601; core 8,076 sites by 998 rows; 62.5% counted as in the release, cells 18.0% of the core outside the macros | 473.04 x 298.62 um, 141,259 um2, 53.0% |
| Cell area | the top's own cells at most 11,500 um2 | 11,435.5 um2 in 64,269 cells; hold buffers 5,552 (399 um2), tree buffers 1,049, other repair buffers 10,630, spares 1,008 (power and area tables by group) | 12,451.2 um2, 76,245 cells; 16,667 hold buffers |
| Function, netlist | the release's RTL and synthesized netlist; benches, coverage, mutants, equivalence; throughput at least 4000 per kcycle, drain at most 256 cycles | netlist equal to the release top's byte for byte; 4000, 256; gate-level runs pass; mutants 100% / 90% | 4000, 256; 100% / 90% |
| Lanes | eight released `cov_lane` in one row along the north edge, views the release's files, channels at most 10 um without cells, on the release's phases | the release's files (hash check); channels 7.614 um, no cells; x phase 0 in 0.432 um, pin edge 0.156 um in 0.192 um | 9.99 um |
| Memories | the release's 16 macros in the release's slices, every origin on the M4 tracks | as released, each also at its released x phase (floorplan check) | |
| Constraints, pins | the release's top SDC and pin-order file | the release's files; 901 pins in their order, checked on the routed layout | |
| Setup, func, SS / TT / FF | 889 ps with 5% OCV and the memories' derate, 27 ps uncertainty | +22.8 / +150.7 / +208.7 ps | +63.6 / +177.9 / +233.1 ps |
| Hold, func, SS / TT / FF | 8 ps uncertainty | +36.7 / +23.5 / +14.0 ps | +12.3 / +12.4 / +10.1 ps |
| Shift (10 ns) | no negative slack | +609.7 ps setup at SS; hold as func | +585.6 ps |
| Flat timing with the lanes | no negative slack | func +17.1 ps setup (SS), +13.7 ps hold (FF); shift +604.5 / +13.7 ps | +27.0 / +8.0; +581.2 / +8.0 ps |
| Memories' clock lead | set for hold into the memories at FF, read at SS and FF | 66.5 ps at SS, 40.7 ps at FF (aim 80 ps on placement estimates); memory inputs' hold +25.5 ps at FF, setup +184.1 ps at SS; 234 hold buffers at memory inputs alone | 9.8 / 7.4 ps (aim 25 ps); 2,971 |
| Static IR per rail | 1.5% at the top, 2.5% in all, read at the lane middles | top 1.11% VDD, 0.78% VSS; 0.58% / 0.53% at the lane middles, 0.81% / 0.75% in all with the lane's own (estimates) | 1.15%, 1.20% |
| SLVT, layers | at most 32%; signal to M7, supply M8 and M9 | 0%; M2 to M7, M8 and M9 | 0% |
| Spares, REVISION | 1% to 2% of the level's cells, every register within about 30 um of a group; REVISION as released | 1,008 cells in 48 groups, 1.94% at placement (1.57% of the routed top), farthest register 26.3 um; REVISION 0x0C0E0101 | 1,008 (1.3%), 28.5 um |
| Full scan, clock gating | as released, every chain shifting on the routed layout; memory clocks ungated | 5 chains of the top (19,438 flops, regrouped by clock net) and the lanes' 16 shift through (own scan check) | |
| Balanced window | every bank writes every window cycle, no credit wait, on the synthesized netlists | 384 cycles, 3,072 bank writes, 0 idle | 384 cycles, 3,072 |
| Power at TT, insertion at SS | reported beside the release's | 194.2 mW (own cells 23.9 mW against 26.1 mW; estimate); 465.4 ps at the registers | 196.3 mW; 451.8 ps |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; clean | |

### 64-bit-memory derivative (release 1.5)

These are the figures before the input stage's repair; releases 1.7's and 1.8's are in the tables above.

![Routed derivative: the lane row along the north edge, each slice's SRAM halves and bank halves stacked below its lanes, spare groups in red and the REVISION cells in green](runs/cov_engine_m64_spares.png)

Figures of sign-off unless a row says otherwise (runs m64-pass and
release-1.5, which equal each other), beside the 1.125 GHz top of release
1.1 (run release-1.5).

| Target | Specification | Derivative | Release 1.1 top |
|---|---|---|---|
| Memories | `bin_sram` as two `fakeram_256x64` (bits [63:0], [127:64]) stacked in the released footprint; `cov_bank` as two `fakeregfile_64x64` split by address bit 6, read through a 2:1 mux with a registered select, stacked at 28.08 um | as specified; the SRAM halves stand 96 nm apart (column 84.096 um), since abutting left an M4 spacing fault at each upper half's lowest pin | 8 `fakeram_256x128`, 8 `fakeregfile_128x64` |
| Wrappers | behave as the released ones at their ports: a proof where it decides and a random comparison bench, each failing on a bad wrapper | proved by k-induction (5 s and 29 s); bench 40,258 cycles, 39,257 reads compared, 0 mismatches; both fail on three bad wrappers | |
| RTL, files | the release's sources but for the two wrappers; copies of release files differ only in the memories' names | checked with bad inputs (`check-memory-copies`); the two SDCs differ on the derate lines alone | |
| Function | the locked benches on the derivative's RTL, synthesized and final netlists; throughput at least 4000 per kcycle, drain at most 256 cycles | 4000, 256; sign-off's bench, gate-level runs and coverage pass; mutants 100% / 95% | 4000, 256; 100% / 90% |
| Outline | 1.6:1 landscape, 53% starting utilization, die at most 144,800 um2, width over height 1.58 to 1.62 | 478.062 x 301.860 um, 144,308 um2, 1.584; 53.0% at the floorplan | 473.04 x 298.62 um, 141,259 um2 |
| Pins | the release's edges, order and pin-order file, checked on the routed layout | 901 pins in the order of `constraints/cov_engine.pins` from the west (floorplan check) | |
| Lanes | eight released `cov_lane` in one row along the north edge, views equal to the release's, channels at most 10 um without cells | the release's files (hash check); channels 9.99 um, no cells; the row on the release's track phases | |
| Setup, func, SS / TT / FF | 889 ps with 5% OCV and the memories' derate, 27 ps uncertainty | +52.7 / +169.2 / +229.1 ps | +63.6 / +177.9 / +233.1 ps |
| Hold, func, SS / TT / FF | 8 ps uncertainty | +23.4 / +13.1 / +9.2 ps | +12.3 / +12.4 / +10.1 ps |
| Shift (10 ns) | no negative slack | +604.5 ps setup at SS; hold as func | +585.6 ps |
| Flat timing with the lanes | no negative slack | func +27.0 ps setup (SS), +9.7 ps hold (FF); shift +595.0 / +9.7 ps | +27.0 / +8.0; +581.2 / +8.0 ps |
| Static IR per rail | 1.5% at the top, 2.5% in all, read at the lane middles | top 1.20% VDD, 1.31% VSS; 0.51% / 0.52% at the lane middles, 0.75% / 0.73% in all with the lane's own (estimates) | 1.15%, 1.20% |
| SLVT, layers | at most 32%; signal to M7, supply M8 and M9 | 0%; M2 to M7, M8 and M9 | 0% |
| Spares, REVISION | 1% to 2%, every register within about 30 um of a group; REVISION as released | 1,008 cells in 48 groups, 1.54% at placement (1.17% of 85,943 routed cells), farthest register 28.9 um; REVISION 0x0C0E0101 | 1,008 (1.3%), 28.5 um |
| Full scan, clock gating | as released, every chain shifting on the routed layout; memory clocks ungated | 5 chains of the top (19,446 flops) and the lanes' 16 shift through (own scan check) | |
| Balanced window | every bank writes every window cycle, no credit wait, on the synthesized netlists | 384 cycles, 3,072 bank writes, 0 idle (counted at `cov_bank` on the RTL, at either half on the netlists) | 384 cycles, 3,072 |
| Power at TT | reported beside the release's, by group | 281.0 mW: memories 149.5 mW of Liberty power and 51.2 mW of allowances, lanes 51.5 mW, top's own cells 28.8 mW (estimate) | 196.3 mW: 74.7, 44.0, 51.5, 26.1 mW |
| Insertion at SS | reported | 467.5 ps mean at the registers, memories 462 ps | 451.8 ps |
| DRC, LVS, sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed; clean | |

### Tall-outline derivative (release 1.4)

These are the figures before the input stage's repair; release 1.7's are in the table of release 1.7 above.

![Routed derivative: lanes in two rows at the east, the south row mirrored, the SRAM row and banks in the band between them, spare groups in red and the REVISION cells in green](runs/cov_engine_tall_spares.png)

Figures of sign-off unless a row says otherwise (runs tall-pass and
release-1.4, which equal each other), beside the 1.125 GHz top of release
1.1 (run release-1.3).

| Target | Specification | Derivative | Release 1.1 top |
|---|---|---|---|
| Outline | 1:1.6 portrait, long west edge against the cluster; 53% starting utilization; die at most 141,500 um2, height over width 1.58 to 1.62 | 298.620 x 473.040 um, 141,259 um2, 1.584; 53.0% at the floorplan | 473.04 x 298.62 um landscape, 141,259 um2 |
| Stream pins | west edge, cluster's bit order, LSB first from the north, input bus then output | 772 pins on M4, in the order of `constraints/cov_engine_tall.pins` on the routed layout (floorplan check) | south edge |
| Other pins | APB, resets, clocks, scan, `test_mode` on the east edge | 129 pins on M6 | north edge |
| Lanes | eight released `cov_lane`, views equal to the 1.125 GHz build's, not turned, channels at most 10 um without cells | two rows of four, south row mirrored on the released abstract with `SYMMETRY X`; other views the release's files (hash check); channels 9.99 um, no cells | one row of eight |
| Netlist | the release's, proved equal | synthesized netlist equal to the release top's byte for byte; sign-off's equivalence passes | |
| Setup, func, SS / TT / FF | 889 ps with 5% OCV, 27 ps uncertainty | +56.4 / +161.5 / +214.3 ps | +63.6 / +177.9 / +233.1 ps |
| Hold, func, SS / TT / FF | 8 ps uncertainty | +35.6 / +21.1 / +10.7 ps | +12.3 / +12.4 / +10.1 ps |
| Shift (10 ns) | no negative slack | +604.9 ps setup at SS; hold as func | +585.6 ps |
| Flat timing with the lanes | no negative slack | func +27.0 ps setup (SS), +10.5 ps hold (FF); shift +595.5 / +10.5 ps | +27.0 / +8.0; +581.2 / +8.0 ps |
| Static IR per rail | 1.5% at the top, 2.5% in all, at each lane row's middles | top 1.21% VDD, 1.23% VSS; 0.52% / 0.53% at both rows' lane middles, 0.75% in all with the lane's own (estimates) | 1.15%, 1.20%; 0.51% / 0.53% at the lane middles |
| SLVT, layers | at most 32%; signal to M7, supply M8 and M9 | 0%; M2 to M7, M8 and M9 | 0% |
| Throughput, drain | at least 4000 per kcycle, drain at most 256 cycles, on the derivative's netlists | 4000, 256 (the bench asserts both, and passes on the synthesized and final netlists in sign-off's gate-level runs) | 4000, 256 |
| Spares, REVISION | 1% to 2%, every register within about 30 um of a group; REVISION as released | 987 cells in 47 groups, 1.28% of 77,392 placed cells, farthest register 29.6 um; REVISION 0x0C0E0101 | 1,008 (1.3%), 28.5 um |
| Full scan, clock gating | as released, every chain shifting on the routed layout | 5 chains of the top (19,438 flops) and the lanes' 16 shift through (own scan check) | |
| Power at TT | reported | 196.4 mW with eight lanes and the memories' allowances (estimate) | 196.3 mW |
| Clock insertion at SS | reported | 437.2 ps mean at the registers; the port drives the root from 3.5 um | 451.8 ps |
| Mutants | 26 of 30, 14 of 20 in control | 100% / 90% (the release's two survivors, proved unseen) | 100% / 90% |
| DRC, LVS | sign-off | clean | clean |

The metal-only ECO trial of the release's top, applied to the derivative's
routed top with a spare buffer ahead of each stitched scan input, took nine
spares, added no cell, stitched its three flops into the chains and gives
SIGNOFF PASS frozen to the derivative's base layers (run
[tall-eco-trial](runs/tall-eco-trial.rst)); it is not released.

### 1.125 GHz engine (releases 1.1 to 1.3)

These are the figures before the input stage's repair; release 1.7's are in the table of release 1.7 above, and release 1.8's run repeated them.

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

### 1.25 GHz grade

These are the figures before the input stage's repair; releases 1.7's and 1.8's are in the tables above.

Figures of run release-1.3 beside release 1.2's; sign-off's unless a row
says otherwise. This release's own targets (power, insertion and the setup
and hold margins) are not in the locked limits; `make GRADE=1250
grade-targets` holds them, and `make signoff` runs it.

| Target | Grade's target | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Lane power at TT, `sustained` case | at most 8.2 mW | 8.81 mW | 8.05 mW |
| Top's own cells at TT, balanced window (less lanes and memories) | at most 27.33 mW (85%) | 32.15 mW | 26.56 mW |
| Top at TT with eight lanes and the memories' allowances | reported | 229.5 mW | 217.8 mW (estimate) |
| Mean clock insertion at SS (`make clock-paths`) | top's registers at most 400 ps, lane's own at most 190 ps | 463.1, 185.4 ps | 434.3 ps (missed, open), 184.3 ps |
| Core clock, setup, func at SS | 800 ps with 5% OCV and 27 ps uncertainty; at least +10 ps | lane +30.3, top +21.7 ps | lane +24.8, top +28.1 ps |
| Hold at SS, TT and FF | 8 ps uncertainty; at least +5 ps | lane +11.5, top +7.1 ps | lane +10.5, top +12.0 ps |
| Flat timing across the hierarchy | at least +10 ps setup, +5 ps hold | +25.9 / +7.6 ps | +20.0 / +10.5 ps |
| Shift mode (10 ns) | no negative slack | lane +4,701, top +493 ps | lane +4,715, top +527 ps |
| Stream ports | 356 ps in, 400 ps out; other ports 400 ps; APB 5 ns | sign-off's `sdc` passes | the same |
| Throughput, balanced workload | at least 4000 triangles per kcycle | 4000 | 4000 |
| Region drain | at most 256 cycles | 256 | 256 |
| Back-to-back regions, random tiles | reported | 3813, 1926 | 3813, 1926 |
| Every bank writes every window cycle, no credit wait | checked by the workload run | 3,072 bank writes, 0 faults | 3,072 bank writes, 0 faults (RTL in CI, netlists) |
| Lane latency | constant, at most 13 cycles | 6 | 6, constant (routed lane) |
| Stage balance | every stage 0 to 160 ps, routed lane | 30.3 to 42.4 ps | 24.6 to 27.0 ps (s2 27.0, s3 25.0, s4 24.6, s5 25.0, s6 25.4, s7 26.3) |
| Lane register fanout | at most 24 loads | 22 | 23 |
| SLVT share | at most 32% per level | 0% | 0% at both levels |
| Static IR per rail | 1.0% lane, 1.5% top, 2.5% in all | lane 0.37% VDD, 0.32% VSS; top 1.35%, 1.10% | lane 0.27% VDD, 0.30% VSS; top 1.23%, 1.31%; 1.50% and 1.61% in all (estimates) |
| Top outline and pins | release's outline, pins and pin order | frozen against release 1.1 | the same (sign-off `frozen` passes) |
| Lane outline | at most 6,900 um2, near 58%, in the top's row with 10 um channels | 47.682 x 121.008 um, 57.7% | 47.682 x 116.400 um (5,550.2 um2), 58.0% at the floorplan; channels 9.99 um |
| Cells | lane ceiling 52,000, top 96,000 | 20,506 and 54,032 | 20,001 and 53,341 (synthesis) |
| Spare cells | 1% to 2% of each level, flops where the registers are | 1.71%, 1.72% | lane 378 (1.73% at placement), top 1,063 (1.78%) with 151 flops; farthest register 29.5 um |
| Mutants | 26 of 30 drawn, 14 of 20 in control | lane 96.7% / 100%, top 96.7% / 95% | lane 96.7% / 100%, top 96.7% / 95%; top 100% / 95% in release 1.4 with the `bin_sets` run |
| DRC, LVS | sign-off | clean | clean at both levels |

Power by group at TT (mW; `make GRADE=1250 power-tables`, runs power-1 and
release-1.3):

| Group | Lane 1.2 | Lane 1.3 | Top's own 1.2 | Top's own 1.3 |
|---|---|---|---|---|
| clock tree buffers | 3.08 | 2.71 | 10.11 | 7.76 |
| clock gates | 0.20 | 0.18 | 0.21 | 0.48 |
| register clock pins (estimate) | 4.88 | 4.52 | 11.31 | 9.58 |
| registers, other power | 0.20 | 0.19 | 2.50 | 2.41 |
| logic from synthesis | 0.28 | 0.30 | 2.80 | 2.83 |
| hold buffers | 0.06 | 0.06 | 2.47 | 0.55 |
| other repair buffers | 0.06 | 0.05 | 2.55 | 2.73 |
| spare cells | 0.06 | 0.06 | 0.20 | 0.23 |
| total | 8.81 | 8.05 | 32.15 | 26.56 |

By unit at the top (named cells and those traced to them, mW):

| Unit | Release 1.2 | Release 1.3 |
|---|---|---|
| input stage | 4.86 | 4.52 |
| binner | 2.08 | 1.94 |
| bin manager | 4.68 | 4.43 |
| dispatcher | 4.46 | 4.05 |
| eight merges | 9.83 | 7.55 |
| drain | 0.51 | 0.48 |
| APB block | 1.01 | 0.36 |
| spare cells | 0.54 | 0.60 |

The memories, banks and lanes add their Liberty power, allowances and own
runs on top (unchanged for the memories: 82.85 mW of Liberty power and
44.0 mW of allowances).

## Closed and open

Closed in release 1.9: the specification's REVISION paragraph, which now
gives a REVISION read the timing of a setting's (with one wait state when
its setup phase is in the first `pclk` cycle after `presetn` rises), and
this README's statements of release 1.7's results that release 1.8 had made
untrue; a run with the release bars of every level (run release-1.9), which
releases 1.7 and 1.8 had not made.

Closed in release 1.8: the input stage's repair signed off at every top. The
grade top's flat hold at FF (+11.2 ps against its +5 ps) with a hold cell
before the scan input behind `scan_in[19]`; the compact top's flat setup
(+23.8 ps) and cell-area goal (11,314.6 um2 against 11,500 um2) with its
scan output port drivers and the hold cells that its extracted wires show to
be spare; the 64-bit-memory top's static drop (1.06% / 1.14%) with M7 and M5
pairs beside the banks' rows. Each change is a timing ECO or grid change in
the level's flow, and each top was signed off again with flat timing and its
own scripts (run release-1.8).

Closed in release 1.7: the settings of a beat that waits in the input stage
(a batch takes the REGION and BATCH_LIMIT held when the beat with its first
record or ending `last` was taken), in both grades' RTL and every top's
layout, with the bench case `settings_idle` at every engine level, which
fails on the released input stage; the released outlines held fixed;
documents on the first APB access after `presetn`, where a batch takes its
settings, the bits outside a register's fields, CLEAR and LAST_PRIM, the
duration of counter reads and CLEAR, `tri_ready` after `presetn` alone,
after ENABLE and after both resets, refused counter reads, STALL_CYCLES
after `rst_n`, the windows of the train and random rates, the placements
that give four triangles a cycle, and where each counter counts.

Closed in release 1.6: the compact derivative through sign-off, flat timing
and its own checks (netlist and lane views against the release's, the
floorplan on the routed layout with five bad inputs, the memories' lead at
SS and FF, the drop at the lane middles and on the placed top, power and
cell area tables by group beside the release top's); its scan order step,
which finds each chain's end without moving functional loads; hold repair
with the kit's hold delay cells and port budgets 25 ps tighter, so that flat
timing holds; the cause of the released derivatives' small memory lead
(design review Z1); the release run of the lane and the derivative alone
(Z2).

Closed in release 1.5: the 64-bit-memory derivative through sign-off, flat
timing and its own checks (copies and file lists against the release's, lane
views, wrapper proofs and bench, the bank mutant's proof, floorplan on the
routed layout, balanced window on its netlists, drop at the lane middles,
power tables beside the release top's), its hand-off with read-back and the
stock OpenSTA; a manifest check of the tall outline's and the grade's inputs
against release 1.4, and of the derivative's against release 1.5; the memory
in use during each level's sign-off, sampled by `make signoff` and given in
the run table; the clean release run of all six levels with nothing beside
it (run release-1.5).

Closed in release 1.4: the tall-outline derivative through sign-off, flat
timing and its own checks (floorplan, pin order on the routed layout,
netlist and lane views against the release's, drop at the lane rows'
middles), its hand-off and its metal-only ECO trial; the grade's bench list
with the `bin_sets` case (its draw now 100% / 95%).

Closed in release 1.3: the power recovery of the 1.25 GHz grade, from the
power tables of release 1.2 (run [power-1](runs/power-1.rst)) and the
specification's power plan through trials of each measure (run
[power-2](runs/power-2.rst)) to the release. In the lane: a second stage-2
register only for the operand bits that need it, no register for the zero
bits of three column offsets, BUFx10 leaves, a Vt recovery stage after
routing and a 116.4 um outline for 58%. At the top: clock-gated first-write
bits and counter upper parts, ICGx4 gates that drive their own leaves, scan
chains ordered by clock net after the tree, memories 70 ps ahead of the
registers and BUFx8 or BUFx10 leaves. Also closed: the 1.125 GHz product-bit
check and mutant proofs back in CI and `make signoff`; a proof that the
grade's bank read enable reset is unseen at the engine's ports and a case
(`bin_sets`) that shows the bin manager's early set close; the worst paths of
each level, mode and corner in the release record; scan_en's arrival at the
SE pins in the integration notes; a check of the grade's file lists. Closed
before: everything of releases 1.0 to 1.2.

Open (`tb/pending`):

- The grade top's mean clock insertion at SS is 412.1 ps on release 1.7's
  and 1.8's layouts (the same tree) against 400 ps (434.3 ps in release 1.3's). Gates that
  drive their own leaves took release 1.2's 463.1 ps to 430 ps; larger sink
  clusters (455 ps) and a looser skew bound (410 ps, with -3.8 ps of setup)
  did not reach the target. The clock port's BUFx2 reaches the root over
  125 um of wire, and the tree builder pads ungated branches to the gated
  ones, which hold 87% of the top's registers.
- `s5_area_zero` stuck at 0 survives sign-off's mutant draw in the grade's
  lane. A zero-area record covers nothing by the fill rule alone, but the
  proof at the lane's ports was not decided within an hour. Split at the
  stage registers (`make GRADE=1250 split-s5-proof`), 11 of its 13 parts
  pass, the pipeline's register correspondence among them, and the
  exactness of the products and of stage 4's D time out at 600 s each.

Known weaknesses of the compact derivative:

- The cell-area goal is met (11,314.6 um2 against 11,500 um2) only with
  the route ECO's removal of 3,209 hold cells, which judges each cell on the
  flow's extraction in the functional mode with 25 ps to spare; cells that
  an input port feeds through repeaters stay, since the ports' budgets
  differ between the modes. Sign-off's hold at FF is +9.7 ps and flat hold
  +7.2 ps in release 1.8's layout (release 1.6: +14.0 and +13.7 ps). The
  removal's judgement and the final extraction disagreed by up to 25 ps on
  lane outputs before the pass rule took one cell per chain of repeaters
  (run route-eco); nothing but sign-off and flat timing bounds that. The
  top's worst hold at FF is now at a bank's write-mask input (+9.7 ps,
  against +25.5 ps at the memory inputs in release 1.6); why the removal's
  session read more slack there than sign-off does was not read.
- The removal's session extracts the routed wires with the flow's RCX rules
  and must write and read them back for each corner: extracted in place they
  reached neither of the timer's corners, and a trial then removed hold cells
  that left -22.7 ps at FF. The step checks no corner's parasitics itself; the flow's
  final report and sign-off do.
- The cell area rests on the kit's hold delay cells, which the flow's list
  of barred cells keeps from every other repair, and on a bound of 40 um on
  the tree's leaf clusters; the tree builder's clusters still move with the
  placement (1,327 leaves against 975 on two builds of the repair). Hold is
  repaired to 10 ps and setup slack over 15 ps goes to area before the
  route ECO removes what the extracted wires do not need.
- The inputs timed on `clk` are repaired for hold against a minimum delay
  25 ps below their budget, so that flat timing holds; that cost about
  81 um2 of hold cells in release 1.6. Flat hold at FF is +7.2 ps.
- The grade's scan order step, a release input read by the grade's top, has
  the fault that the derivative's copy mends: it can move a chain end's
  functional loads when a repair buffer there is shared. The grade's
  layouts have no such shared buffer, and their sign-off passes equivalence,
  so it stays as released.
- The released levels' memory clock lead is 5 to 10 ps on the routed tree,
  because the release's hook stops a move short of its aim; their hold
  passes at every corner with hold buffers at the memory inputs, and they
  stay as released.
- Power, drop and the paths through the memories are estimates, as in the
  release.

Known weaknesses of the 64-bit-memory derivative:

- The memories' power is the kit's stand-in: each clock pin is charged
  1.345 pJ an edge whatever the macro's size or enables, so 48 pins against
  24 take the memories' own power to 149.5 mW, and the top to 281.0 mW
  (estimates). The memories' clocks stay ungated as released.
- Each SRAM column is 84.096 um high, not the planned 84.0 um: the upper
  half stands 96 nm above the lower, because its lowest pin lies 48 nm above
  its edge and abutting the lower half left an M4 spacing fault there.
- The static drop peaks on the banks themselves: 1.06% on VDD and 1.14% on
  VSS in release 1.8's layout (limit 1.5%). The banks' grid needed M6 and M7
  twice as dense as the release's, and the rows beside them an M7 and an M5
  pair each side; without those the input stage's repair left 1.55% on VSS
  at hold cells at a row's end (release 1.7's layout).
- Hold at FF is +12.0 ps at the top and +5.1 ps flat in release 1.8's
  layout (release 1.5's: +9.2 and +9.7 ps), against +10.1 and +8.0 ps in
  release 1.1's top.
- The top's own cells draw 2.7 mW more than the release's (28.8 against
  26.1 mW), most of it buffers on the banks' write data and mask, which now
  reach two halves, and on the SRAM halves' shared address and control:
  16,677 rebuffer cells against 3,979.
- The memories are clocked 5 to 6 ps ahead of the registers' mean at SS, not
  the 25 ps that the clock-lead hook aims at on the placed estimate; hold
  into them passes at every corner.
- Sign-off's mutant draw leaves one survivor in the bank, the lower half read
  on every read, which the wrapper's proof shows unseen at the bank's ports.
  CI runs the derivative's bench with coverage but not its mutant draw, which
  takes about 17 minutes.
- Global routing ended with 2 tracks of overflow on M2, which detailed
  routing cleared with no violation.

Known weaknesses of the 1.25 GHz grade:

- Hold at FF remains the thinnest margin: lane +10.5 ps, top +14.1 ps,
  flat +11.2 ps on release 1.8's layout (+7.9 and +4.4 ps at the top and
  flat on release 1.7's), the flat figure with the hold cell that the route
  ECO puts before the scan input behind `scan_in[19]`.
- The top's own power meets its target by 0.77 mW. The lane's Vt
  recovery spends setup down to the 20 ps that repair aims at, so the lane's
  setup at SS fell from +30.3 to +24.8 ps.
- The proof that the bank read enable's reset is unseen at the engine's ports
  rests on `cov_engine.sv` wiring each merge's read outputs to the drain
  alone, which was read, not proved.
- Register clock pins are an estimate in the power tables (each register's
  Liberty clock-pin power at a 20 ps slew); sign-off gives only the
  registers' whole power.
- The grade reads its banks on every drain read and opens the output
  register's gate whenever the buffer holds a beat; these act only in a
  region's drain, outside the balanced window, and were left as they are.
- The product-bit check names registers of the 1.125 GHz RTL, so it runs
  only for that RTL.

Known weaknesses of the tall-outline derivative:

- Setup at SS is +33.1 ps on release 1.7's layout against +56.4 ps on
  release 1.4's, and hold at FF +9.1 ps against +10.7 ps.
- Global routing left 27 tracks of overflow on 27 edges, all where the west
  strip's wires pass between SRAM A and its banks; detailed routing cleared
  them with no violation.
- The farthest register from a spare group is 29.6 um, against about 30 um.
  The groups over the empty north and south parts of the west strip serve
  only the input and output registers beside the pins.
- The metal-only trial rerouted two nets on M7, so the trial's frozen
  layers are the mesh alone (M8 and M9); held to M6, the router rerouted
  every net with M7 wire. The stitch joins a spare flop to a chain flop
  under a micron away, which missed hold at FF by 5.8 ps until the trial
  put a spare buffer ahead of each stitched scan input.
- A lane's scan ports reach the east edge across up to three columns of
  lanes, on wires with no register; their worst path keeps +109 ps at SS.
- Power, drop and the paths through the memories are estimates, as in the
  release.

Known weaknesses of the 1.125 GHz engine:

- REVISION reads 0x0C0E0101 from release 1.1 on, the input stage's repair
  included, so software cannot tell a repaired engine from a release 1.1
  engine by the register.
- The top's setup at SS is +48.8 ps on release 1.8's layout against +63.6 ps
  on release 1.1's; flat setup is +27.0 ps in both.
- The top is 46,530 cells (46,146 in release 1.1) against a plan of 16,000; the eight merge queues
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
- The spare flops stand outside the scan chains until an ECO takes one;
  the ECO stage then stitches it in (`eco::stitch_scan`). All spares are on
  `clk`; none is on `pclk`. The top's group beside the APB synchronizers
  holds two flops, 34.5 um from the third that the trial needed; the
  1.125 GHz spares stay as released, since their base layers are frozen.
- The metal-only trial changed every routing layer of the lane (V1 to M5) and
  V1 to M6 at the top: a rewired cell pin on M1 takes a new V1 via, so no
  lower layer can be held.

## Building and testing

The test command is `make ci` (what `.ci/run` calls; 20 min 45 s alone on a
clean clone of `0ef576d` with an empty home folder, and 25 min 36 s on
`2bd7ed9` with a sign-off running beside it). It
checks the model and
the generated cases, runs the lock, design and bench checks of the 1.125 GHz
levels, holds every input of every build to release 1.8, runs that RTL's
product-bit check and mutant proofs, and then, with `GRADE=1250`, runs every
check of the grade: both benches through sign-off with coverage and mutants,
the grade's lane through placement with its flow checks and its equivalence
with the RTL, the early sign-off of both levels, and the project's own
checks, each also on a bad input (floorplan and spare targets, flow checks,
equivalence, stage balance, lane rules, scan shift, four-state reset,
balanced window, mutant proofs, the `bin_sets` case, the grade's file
lists, the split proof's bad input). The release inputs check holds four
sets of files by hash (the 1.125 GHz build, what the grade and the tall
outline read beyond it, and what the 64-bit-memory and compact derivatives
read beyond them), each set also on its two bad inputs. Beside the grade,
with
`OUTLINE=tall`, it runs the tall derivative's bench through sign-off, builds it through
placement with its floorplan and scan targets, its early sign-off on the
placed layout, and checks its pin-order file, netlist and lane views, each
also on its bad inputs. After the tall outline's checks, with `MEMORY=m64`,
it runs the 64-bit-memory derivative's bench through sign-off with
coverage, holds its copies of release files, its file lists and its lane
views to the release's, proves and simulates its memory wrappers against the
released ones, runs the balanced window on its RTL and synthesized
netlists, and builds it through placement with its floorplan, scan and flow
checks and its early sign-off, each also on its bad inputs. Its mutant draw
(about 17 minutes) runs in `make signoff` only. After the 64-bit-memory
derivative's checks, with `OUTLINE=compact`, it runs the compact derivative's
lock and design checks, builds it through placement with its floorplan, scan
and flow checks, checks its netlist against the release top's and its lane
views against the release lane's, and runs its early sign-off on the placed
layout, each also on its bad inputs; its RTL and bench are the release's,
whose bench runs first.

`make signoff` rebuilds both levels of the 1.125 GHz engine, then the
tall-outline, 64-bit-memory and compact derivatives over the same lane, then
both levels of the 1.25 GHz grade from the RTL to GDS, runs the sign-off of each
(sampling the memory in use on the machine meanwhile, into `build/memory`),
the project's own scripts on the routed layouts (stage balance,
latency, fanout, SLVT share, equivalence, flow checks, scan shift, four-state
reset, the balanced window on the synthesized netlists, the mutant proofs),
flat timing and the power of each corner; for the grade also the spare
reach of the top, the clock paths (`make clock-paths`), the power tables
(`make power-tables`), scan_en at the SE pins (`make scan-enable-paths`),
the worst paths (`make worst-paths`) and release 1.3's own targets (`make
grade-targets`), each with its bad inputs; for the derivative the checks of
`make OUTLINE=tall tall-own` (its netlist, lane views, pin order and
floorplan on the routed layout with their bad inputs, the clock paths, the
worst paths and the drop at the lane rows' middles); for the 64-bit-memory
derivative the checks of `make MEMORY=m64 m64-own` (its copies, file lists
and lane views, the wrappers' proofs, bench and mutant proof, the floorplan
on the routed layout, the balanced window on its netlists, the clock paths,
the worst paths, the drop at the lane middles and the power tables beside
the release top's, each with its bad inputs); for the compact derivative
the checks of `make OUTLINE=compact compact-own` (its netlist and lane
views, the floorplan on the routed layout, the clock paths, the memories'
lead at SS and FF (`make memory-lead`), the worst paths, the drop at the lane
middles, the first look at the placed top's drop, and the power and cell
area tables beside the release top's, each with its bad inputs). Run
release-1.9 built every level's flow first at the default 8 threads, two
flows side by side, at which the flows repeated release 1.8's DEFs byte for
byte, and then ran `make THREADS=14 SIGNOFF_FLAGS=--release signoff`: 2 h
50 min in all for the seven levels from an empty `build/`, with the memory
in use peaking at 34.2 GB during the 1.125 GHz top's sign-off. `make OUTLINE=compact signoff` builds and judges the lane and the
compact top alone. `make OUTLINE=tall TARGET`, `make MEMORY=m64 TARGET` and
`make OUTLINE=compact TARGET` make any target of the top for a derivative, in
`build/cov_engine_tall`, `build/cov_engine_m64` or `build/cov_engine_compact`,
and a target named after it, such as `make place-cov_engine_m64`, does the
same. The compact derivative's power and area tables read the release top's
sign-off folder from `RELEASE_POWER_SIGNOFF` (by default
`build/signoff/cov_engine`, which `make signoff` makes first).
`make GRADE=1250 TARGET` makes any target for the
grade, whose levels build in `build/cov_lane_1250` and
`build/cov_engine_1250`, and a target named after a grade's level, such as
`make place-cov_lane_1250`, does the same.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars; `make release` applies
them to a build that `make signoff` has judged. `make handoff` gathers the
views for integration in `build/handoff`, those of the derivatives in
`build/handoff_tall`, `build/handoff_m64` and `build/handoff_compact` and
those of the grade in
`build/handoff_1250`, `make handoff-readback` times
each level again from those files alone beside sign-off's figures, and
`make handoff-sta` times them in the stock OpenSTA. `make eco` applies the
metal-only changes in `eco/` to a copy of the routed databases as the
variant `trial` of each level, and `make eco-signoff` signs the variants off
with `signoff/cov_lane_trial.toml` and `signoff/cov_engine_trial.toml`;
`make OUTLINE=tall eco-tall eco-scan-sim-tall eco-signoff-tall` does the
same for the derivative's top over the released lanes. Other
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
| `rtl_1250/`, `grade_1250.mk` | the files of the 1.25 GHz grade that differ from the 1.125 GHz engine, and the grade's file lists |
| `tall.mk`, `flow/cov_engine_tall/` | the tall-outline derivative's own checks and ECO trial, and its floorplan, pins, power grid and flow settings |
| `m64.mk`, `rtl_m64/`, `macros_m64/`, `tb_m64/`, `flow/cov_engine_m64/` | the 64-bit-memory derivative: its checks, memory wrappers, memory models, window checks and wrapper bench, and its floorplan, power grid and flow settings |
| `compact.mk`, `flow/cov_engine_compact/` | the compact derivative's own checks, and its floorplan, power grid, clock, scan order, hold repair and flow settings |
| `tb/` | benches of the engine and the lane, scan and reset benches |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated bench cases and bad inputs of the project's checks |
| `constraints/` | SDC of each level by mode, the pin-order file |
| `flow/` | layout configuration and scripts by level and stage, the ECO stage |
| `eco/` | the trial ECO: patches of the RTL and bench, and the change of each routed level |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configuration and design descriptions of each level and grade (open items in `tb/pending`) |
| `tools/` | synthesis script, make include and notes on the tools |
| `doc/` | specification, interface, review and integration notes |
| `runs/` | run table, run records and layout pictures |
