# Egeria-DFE

Egeria-DFE is the receive decision-feedback equalizer array of a 1.6T optical DSP. Each of its
16 lanes takes 50 equalized 8-bit samples per cycle from the FFE and returns 50 Gray-coded PAM4
decisions per cycle to the FEC, 53.125 GBd per lane with no stall. The first postcursor is
cancelled without multipliers by slicing every sample against four candidate threshold sets
and composing the choices in a look-ahead selection tree, and the thresholds adapt by sign-sign
LMS. It is built on ASAP7 at 1.0625 GHz as one hardened lane tile (`dfe_lane`) placed 16 times
in a column by the top level (`dfe_array`), which adds a register port, adaptation sequencers
and error counters. The same tile, unchanged, makes the 8-lane 800G part, whose top
(`dfe_array8`) places it 8 times with the same top logic at 8 lanes.

<img src="doc/images/dfe_lane.png" width="160" alt="routed dfe_lane tile"> <img src="doc/images/dfe_array.png" width="360" alt="south end of the routed dfe_array top"> <img src="doc/images/dfe_array_column.png" width="28" alt="whole column of the routed dfe_array top"> <img src="doc/images/dfe_array8_column.png" width="28" alt="whole column of the routed dfe_array8 top">

The routed lane tile (lane run 008): input registers and slicers on the west, the selection
tree in the middle, decisions on the east, chain pins on the south and north edges. The south
end of the routed top (array run 008): the strip of the top's own logic, tiles 0 and 1 above it,
and the clock trunk in the west margin. The narrow picture beside it shows the whole top from
the same run, with the 16 tiles in a column above the strip, and the last one the 8-lane part's
top (array8 run 003). They are drawn from the routed layouts by `make lane-picture`,
`make array-picture` and `make array8-picture`, from the working build of the layouts that
release 1.6's run rebuilt byte for byte.

**Status: signed off, release 1.6: the 16-lane array and the 8-lane part.** Release 1.6's
run, one `make signoff` from a fresh clone of commit 195684e with build/ empty, 6 threads and
the locked limits beside it, then `make handoff` on the same layouts, gave `SIGNOFF PASS
dfe_lane: 28 passed`, `SIGNOFF PASS dfe_array: 30 passed` and `SIGNOFF PASS dfe_array8: 30
passed`. Every project script passed at both tops (`checks: 10 passed, 0 failed` at each, the
register map script included) and the hand-off read back 72 of 72 slacks within 1 ps of sign-off. Its record is
[runs/release_1_6_signoff.rst](runs/release_1_6_signoff.rst). The RTL is frozen at commit
2ae72f3 (specification, RTL freeze); the 8-lane part's top module is new and changes no frozen
file. signoff/pending is empty. What stays open:

- Six mutant survivors of the tile and the 16-lane top and three of the part, each of which
  no legal input at the ports can tell apart (design review, Surviving mutants). The
  command's proof step declined to try the 16-lane top's ("the design is too large").
- The array bench's run `sequencer` fails at `reg_clk` phases of 311 and 777 ps, which are not
  its own, on an expectation that lane 3's acquisition outlasts four host accesses. The design
  and the model agree in every cycle there (release 1.4's record, Weaknesses).
- The tile's hold buffers move by about 130 with its placement alone (runs/array_007_east_hold.rst).
- The rebuilt strip tree brought the strip's flops, which hold the port budgets' reference,
  closer to the tiles' registers, so the FFE's clock may now be at most 18.2 ps early at FF
  at 16 lanes (34.1 ps in release 1.5) and 31.7 ps in the part (43.0 ps); the integration
  notes give every window. The specification sets no limit on it.
- The part's setup slack, +43.0 ps at SS, is the lowest of the three levels, on a path from
  tile 0's report output into an error counter behind a clock gate; that path's slack has
  moved with the strip's placement and tree in every release.

## Release 1.6

Release 1.6 hands off the tile, the 16-lane array and the 8-lane part from one clean run of all
three levels at commit 195684e. The tops' clock trees below the trunk, the strip's tree and the
`reg_clk` tree, are built to 20 ps of skew and 40 ps of sink slew at SS with at most 8 flops a
leaf (specification, Clocking), every time of the flow being given in ps, the libraries'
unit. The clock tree stage of both levels fails where the tree builder warns that it did not
keep a limit that it was given, or where a register clock pin's slew on the stage's global
routes exceeds the limit. The tile is release 1.5's, rebuilt byte for byte. At the 16-lane
top the block's insertion fell from 589.6 to 541.6 ps and its skew from 74.1 to 36.6 ps
(clock insertion script), the strip's flops come 11.0 ps after the tiles'
registers at FF against 25.0 ps, and neither top pads an east output any more: hold buffers
fell from 10,009 to 9,349 in the 16-lane array (4,680 in the part, against 4,677). The worst
register clock pin reads 29.9 ps (16 lanes) and 34.1 ps (part) at TT against sign-off's 60 ps.
The builds, the choices measured again (smallest tree buffer, the strip's arm, the balancing
step, the east outputs' share) and the figures before and after are in
[runs/array_008_tree_limits.rst](runs/array_008_tree_limits.rst), the sign-off runs of those
layouts before the release run in [runs/array_008_signoff.rst](runs/array_008_signoff.rst),
and the release run in [runs/release_1_6_signoff.rst](runs/release_1_6_signoff.rst). No ECO
script or patch became unneeded: the top's ECO stage passes both new layouts through
unchanged.

## Release 1.5

Release 1.5 hands off the tile, the 16-lane array and the 8-lane part from one clean run of all
three levels at commit 6852d0c. The tile now takes the east outputs' hold requirement at its
own pins up to 43 ps (specification, Timing budgets): its east output buffers are the delay
cells that the bits need, and the 8-lane part's top pads no east output. The 16-lane top still
pads the east outputs of lanes 8 to 15 beyond that share (664 hold buffers), because taking
them into the tile would cost more in 16 and 8 tiles than it saves (array run 007). The
tile's placement no longer inserts hold buffers. Hold buffers fell from 13,201 to 10,009 in
the 16-lane array and from 5,802 to 4,677 in the part, and placed cells from 417,203 to
411,102 and from 209,191 to 207,223. The work and the builds that decided it are in
[runs/array_007_east_hold.rst](runs/array_007_east_hold.rst), and the run in
[runs/release_1_5_signoff.rst](runs/release_1_5_signoff.rst).

## Release 1.4

Release 1.4 hands off the tile, the 16-lane array and the 8-lane part from one clean run of all
three levels at commit 1eb4797, and all three are signed off. The array bench now takes its
last lane with a tile from the lane count and checks every access that its 16-lane runs make to
lanes 8 to 15 as one to a lane without a tile, so its runs pass at 8 lanes while the 16-lane
runs make exactly the accesses that they made before. The layouts were not changed. The run
rebuilt all three as release 1.3's run built them (netlists, DEFs and views byte for byte, GDS
equal apart from time stamps), so release 1.2's 16-lane design is the one in this hand-off set.

## Release 1.3

Release 1.3 hands off the 16-lane array and the 8-lane part from one clean run of all three
levels at commit ff0c577, and it is not signed off, because the part's verdict is OPEN. The
run rebuilt the tile and the 16-lane top identical to release 1.2's (every netlist, DEF and
timing view byte for byte, and the same GDS records apart from their time stamps), so release
1.2 stays the released 16-lane design and is the one in this hand-off set. The part is built
by `make array8-all` with the 16-lane top's scripts, `make checks8` runs the project's scripts
at it, and `make signoff`, `make handoff` and CI take it.

## Release 1.2

Release 1.2 is commit 912958e. The tile takes the west inputs' whole hold requirement at its
own pins (a minimum input delay of -34 ps, specification, Timing budgets), every repair stage
has a hold margin equal to its measured loss, the input port buffers are the delay cells that
their hold needs, and hold repair pads only the ends under the margin. The accounting of
release 1.1's hold buffers, the builds that decided the change and the figures before and
after are in [runs/array_006_hold_budget.rst](runs/array_006_hold_budget.rst). The hand-off
set of `make handoff` was not rebuilt for this release.

## Release 1.1

Release 1.1 is commit e26e0dd, built and judged by that run, with the hand-off set of
`make handoff` from the same layouts. All timing of both levels, in the flow, the project's
scripts, the hand-off set and sign-off, reads one extraction, and flat timing of the array
passes on it. The work that led there is in
[runs/array_005_extraction.rst](runs/array_005_extraction.rst).

## Release 1.0

Release 1.0 is commit 78fc927, built and judged by the closure's sign-off run, with the
hand-off set of `make handoff` from the same layouts. Its record is
[runs/closure_signoff.rst](runs/closure_signoff.rst). Later commits change documents, CI and
the hand-off scripts, not the design or its flow.

## Targets and results

### 16-lane array

All figures come from release 1.6's sign-off run (commit 195684e), which rebuilt lane run 008
and array run 008 exactly, from the project scripts of that run and from the hold accounting
(`make hold-budget`) on the same layouts.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV | tile: setup +41.4 ps at SS, hold +2.1 ps at FF; top: setup +81.8 ps at SS, hold +2.2 ps at FF, routed and extracted, tiles by their views | sign-off |
| flat timing of the array | setup and hold met at SS and FF in both modes | setup +30.6 ps at SS, hold +2.1 ps at FF, in both modes, on sign-off's extraction | flat timing script |
| one extraction | the flow's parasitics agree with sign-off's within 1% on the clock nets | 182 (tile) and 173 (top) clock nets within 1% | extraction script |
| views against flat timing | within 10 ps on every tile boundary path | worst 3.1 ps over 92,160 pin slacks, SS and FF, both modes | model against flat script |
| throughput | 50 symbols per cycle per lane, 800 for the array | 50 (tile bench), 800 (array bench) | sign-off bench check |
| latency | at most 12 cycles, fixed | 6 cycles for every block | sign-off bench check |
| tile clock insertion | at most 250 ps late-derated, spread under 80 ps | 153.4 ps nominal at SS, 156.6 ps derated, spread 15.2 ps | sign-off, clock insertion script |
| tile port registers | within 25 ps of their mean | 6.8 ps (sign-off), 4.2 ps off the mean (script) | sign-off, clock insertion script |
| block insertion and skew | at most 595 ps, skew within 100 ps | 541.6 ps late-derated at SS, skew 36.6 ps | clock insertion script |
| tile size | about 24,000 cells, 2:1 outline at 52% | 24,511 cells routed, 61.884 x 123.66 um (1.998), 51.5% | sign-off, tile utilization script |
| top's own logic | about 5,500 cells after synthesis (first estimate 11,000) | 5,384 after synthesis, 18,264 routed with port buffers and 133 hold buffers | sign-off, flow logs |
| hold buffers | at most half of release 1.1's 41,202 | 9,349 (576 a tile, 133 in the top, none on an east output) | hold accounting |
| SLVT share | at most 32% of cells | 0% in the tile, 0.33% in the top (the trunk) | SLVT share script |
| layers | tile M1 to M6; top M1 to M7, M8 and M9 for power | tile signals on M2 to M6; top signals on M2 to M7 | sign-off routing check |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.51% (VDD), top 1.03% (VSS), sum 1.34% (VSS) | sign-off, IR-drop sum script |
| project scripts | all pass | 10 of 10 pass, the register map script included | `make checks` |
| power | | tile 18.85 mW, array 310.0 mW on the workload | sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; 100% line and branch coverage, mutants 30 of 30 and 18 of 20 | sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks pass; 99.4% lines and 98.2% branches, mutants 27 of 30 and 19 of 20 | sign-off |

### 8-lane part

These figures come from release 1.6's sign-off run (commit 195684e), which rebuilt array8 run
003 exactly, from `make checks8` in that run and from the hold accounting on the same layouts.

| target | specification | measured | source |
|---|---|---|---|
| sign-off | SIGNOFF PASS, `levels` 1 of 1 | SIGNOFF PASS: 30 checks pass, `levels` 1 of 1; 99.4% lines and 98.2% branches at 8 lanes, mutants 28 of 30 and 19 of 20, gate-level simulation 24 of 24 | sign-off |
| project scripts | all pass | 10 of 10 pass, the register map script included | `make checks8` |
| throughput | 400 symbols per cycle | 400 (workload run) | sign-off bench check |
| latency | at most 12 cycles, fixed | 6 cycles for every block | sign-off bench check |
| core clock | 941 ps at SS, hold also at FF | setup +43.0 ps at SS, hold +5.4 ps at FF, tiles by their views | sign-off |
| flat timing | setup and hold met at SS and FF in both modes | setup +39.9 ps at SS, hold +2.1 ps at FF | flat timing script |
| views against flat timing | within 10 ps on every tile boundary path | worst 3.1 ps over 45,696 pin slacks | model against flat script |
| block insertion and skew | at most 595 ps, skew within 100 ps | 385.7 ps late-derated at SS, skew 39.7 ps | clock insertion script |
| channels between tiles | at most 10 um | 5.94 um | floorplan (lane pitch 129.6 um) |
| SLVT share | at most 32% | 0.26% of the top's cells (the trunk), 0% in the tile | SLVT share script |
| static IR drop | 3% per rail (1% tile, 2% top) | top 0.76% (VSS), sum with the tile 1.26% (VDD) | sign-off, IR-drop sum script |
| scan shift | every chain | 16 chains of 1,873 to 1,883 flops | scan shift script |
| four-state run | no control output unknown after reset | 0 unknown samples, 8 of 8 tiles | four-state script |
| cells | about 5,500 of the top's own (limit 11,000) | 3,278 after synthesis, 10,720 routed | sign-off, flow reports |
| hold buffers | | 72 in the top (none on the east outputs, 64 scan), 4,680 with the tiles | hold accounting |
| power | | 155.2 mW on the workload at TT | sign-off |
| hold at the tile pins on the shorter trunk | within the tile's 34 ps (west) and 43 ps (east) | no west input and no east output padded at the top; flat timing keeps at least 28.3 ps of hold on each of 3,208 west paths at FF | hold accounting |

The runs are in [runs/runs.rst](runs/runs.rst), with a record of each that decided something:
release 1.6's in [runs/release_1_6_signoff.rst](runs/release_1_6_signoff.rst), the top's
clock trees built to their limits in
[runs/array_008_tree_limits.rst](runs/array_008_tree_limits.rst) and their first sign-off
runs in [runs/array_008_signoff.rst](runs/array_008_signoff.rst), release 1.5's in
[runs/release_1_5_signoff.rst](runs/release_1_5_signoff.rst), the east outputs' hold in
[runs/array_007_east_hold.rst](runs/array_007_east_hold.rst), release 1.4's in [runs/release_1_4_signoff.rst](runs/release_1_4_signoff.rst), release 1.3's
in [runs/release_1_3_signoff.rst](runs/release_1_3_signoff.rst), the 8-lane
part's first layout in [runs/array8_001_first_layout.rst](runs/array8_001_first_layout.rst),
the hold budget in [runs/array_006_hold_budget.rst](runs/array_006_hold_budget.rst), release
1.1's in [runs/release_1_1_signoff.rst](runs/release_1_1_signoff.rst), the one
extraction, the strip's clock arm and the west hold allowance in
[runs/array_005_extraction.rst](runs/array_005_extraction.rst), the closure's in
[runs/closure_signoff.rst](runs/closure_signoff.rst) and the diagnosis of the views and the
port-budget reference in
[runs/array_004_views_and_reference.rst](runs/array_004_views_and_reference.rst).

## Building

The flow needs the installed tools listed in [tools/README.rst](tools/README.rst), the ASAP7
platform of the OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which is the project's sign-off. Make `build/` a link to a cache folder first if
wanted; every result is rebuilt from committed files.

| command | result |
|---|---|
| `make lane-all` | the tile from RTL to GDS, views, equivalence and checks |
| `make array-all` | the top from RTL to GDS against the tile's views, with its picture |
| `make array8-all` | the 8-lane part's top by the same rules, in `build/dfe_array8` |
| `make checks` | the project's own scripts: extraction against sign-off's, tile utilization, SLVT share, clock insertion, flat timing, model against flat timing, IR-drop sum, scan shift, four-state simulation, register map of the lanes without a tile |
| `make checks8` | the same scripts at the 8-lane part, in `build/checks/dfe_array8` |
| `make checks-selftest` | each of those scripts run on a bad input, which it must refuse |
| `make hold-budget` | the hold buffers of both routed levels by stage, cell and interface, the east outputs' by lane, each stage's loss of hold slack, and the west inputs' hold requirement split into its parts |
| `make east-hold` | what each top asks of every east output beyond the tile's own hold timing, by lane, mode and corner, split into its parts, by the flow's timer and by sign-off's |
| `make signoff` | every level from the committed files to GDS, the ECO stage included, the sign-off command on each level, then `make checks` and `make checks8` |
| `make handoff` | the set for chip integration in `build/handoff/` (views, layouts, netlists, parasitics and resolved constraints of the tile and both tops, with a manifest), read back against sign-off's slacks (`make handoff-check-selftest` shows the check refusing bad constraints) |
| `make ci` | the CI steps: lock, design, bench, coverage and mutants of every level, the array bench on the 8-lane top in the simulator with its two refusals, the tile's flow with its checks and equivalence, both tops through placement, early sign-off of every level |
| `signoff run signoff/dfe_lane.toml` | the tile's whole sign-off run (11 minutes at 6 jobs in release 1.3's run, 31 minutes in release 1.6's beside CI) |
| `signoff run signoff/dfe_array.toml` | the top's whole sign-off run (90 minutes at 6 jobs in release 1.6's run, most of it DRC and mutants) |
| `signoff run signoff/dfe_array8.toml` | the 8-lane part's whole sign-off run (55 minutes at 6 jobs in release 1.6's run, most of it DRC and mutants) |

The test command is `bash .ci/run`, which installs what it needs and runs `make ci` (29
minutes in a clean clone of commit 195684e, whose flow, constraints and scripts are those of
the head, with an empty HOME on 15 cores beside release 1.6's run, `ci: 14 passed, 0
failed`). The function steps run beside the flow steps,
at thread and job counts that fit the machine together, and the 16-lane top's function step
follows the flow steps beside the part's.

The sign-off command checks everything except what the project's own scripts cover. Where an
item is open, it stands in signoff/pending with its figure and cause.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `model/` | cycle-exact reference models of the tile and the array |
| `tb/` | self-checking testbenches of the tile and the array |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, placement, scan, clock tree, routing and view scripts by level |
| `tools/` | the tool layer: make include, synthesis script, tool notes and versions |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | inputs of the project's own checks, including the bad inputs they must refuse |
