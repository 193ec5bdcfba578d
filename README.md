# Egeria-DFE

Egeria-DFE is the receive decision-feedback equalizer array of a 1.6T optical DSP. Each of its
16 lanes takes 50 equalized 8-bit samples per cycle from the FFE and returns 50 Gray-coded PAM4
decisions per cycle to the FEC, 53.125 GBd per lane with no stall. The first postcursor is
cancelled without multipliers by slicing every sample against four candidate threshold sets
and composing the choices in a look-ahead selection tree, and the thresholds adapt by sign-sign
LMS. It is built on ASAP7 at 1.0625 GHz as one hardened lane tile (`dfe_lane`) placed 16 times
in a column by the top level (`dfe_array`), which adds a register port, adaptation sequencers
and error counters.

<img src="doc/images/dfe_lane.png" width="160" alt="routed dfe_lane tile"> <img src="doc/images/dfe_array.png" width="360" alt="south end of the routed dfe_array top"> <img src="doc/images/dfe_array_column.png" width="28" alt="whole column of the routed dfe_array top">

The routed lane tile (lane run 004): input registers and slicers on the west, the selection
tree in the middle, decisions on the east, chain pins on the south and north edges. The south
end of the routed top (array run 003): the strip of the top's own logic, tiles 0 and 1 above it,
and the clock trunk in the west margin. The narrow picture beside it shows the whole top from
the same run, with the 16 tiles in a column above the strip. The pictures are drawn from the
routed layouts by `make lane-picture` and `make array-picture`.

**Status: both levels pass their whole sign-off runs (SIGNOFF PASS), and the project's own scripts pass except the comparison of the tile views with flat timing.** The RTL is frozen at commit 2ae72f3 (specification, RTL freeze).
Every open item stands in [signoff/pending](signoff/pending) with its figure.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV | tile: setup +40.9 ps at SS, hold +8.5 ps at FF; top: setup +85.9 ps at SS, hold +3.4 ps at FF, routed and extracted, tiles by their views | lane 004, adaca3d; array 003, 4b104dd |
| flat timing of the array | setup and hold met at SS and FF in both modes | setup +35.1 ps at SS, hold +4.3 ps at FF (the project's flat timing script) | array 003, 4b104dd |
| register port clock | 4 ns | top: setup +812 ps, hold +12.3 ps at FF (flow report) | array 003, 4b104dd |
| throughput | 50 symbols per cycle per lane, 800 for the array | 50 (tile bench), 800 (array bench) | sign-off bench check, lane 004 and array 003 |
| latency | at most 12 cycles, fixed | 6 cycles for every block | sign-off bench check, lane 004 and array 003 |
| tile clock insertion | at most 250 ps late-derated, spread under 80 ps | 154.0 ps nominal at SS, 162.0 ps derated, spread 18.0 ps | lane 004, adaca3d |
| tile port registers | within 25 ps of their mean | 7.1 ps (sign-off), 4.8 ps off the mean (script) | lane 004, adaca3d |
| block insertion and skew | at most 595 ps, skew within 100 ps | 512.8 ps late-derated at SS, skew 51.4 ps (the project's clock insertion script) | array 003, 4b104dd |
| tile size | about 24,000 cells, 2:1 outline at 52% | 25,646 cells routed, 61.884 x 123.66 um, 52.1% | lane 004, adaca3d |
| top's own logic | about 5,500 cells after synthesis (first estimate 11,000) | 5,537 after synthesis, 22,811 routed with port buffers and hold cells | array 003, 4b104dd |
| SLVT share | at most 32% of cells | 0% in the tile, 0.25% in the top (the trunk) | array 003, 4b104dd |
| layers | tile M1 to M6; top M1 to M7, M8 and M9 for power | tile signals on M2 to M6; top signals on M2 to M7 | lane 004, array 003 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.41%, top 1.69%, sum 2.06% (VDD, the project's IR-drop sum script) | lane 004, array 003 |
| power | | tile 19.04 mW on the workload, array 314.1 mW on the workload | lane 004, array 003 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, 100% line and branch coverage, mutants 30 of 30 and 18 of 20 | lane 004, adaca3d |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 99.4% lines and 98.2% branches, mutants 26 of 30 and 19 of 20 | array 003, 4b104dd |

The sign-off figures are in [runs/lane_004_edge_band.rst](runs/lane_004_edge_band.rst),
[runs/array_003_signoff.rst](runs/array_003_signoff.rst) and
[runs/signoff.csv](runs/signoff.csv); every run is in [runs/runs.rst](runs/runs.rst).

## Building

The flow needs the installed tools listed in [tools/README.rst](tools/README.rst), the ASAP7
platform of the OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which is the project's sign-off. Make `build/` a link to a cache folder first if
wanted; every result is rebuilt from committed files.

| command | result |
|---|---|
| `make lane-all` | the tile from RTL to GDS, views, equivalence and checks |
| `make array-all` | the top from RTL to GDS against the tile's views, with its picture |
| `make checks` | the project's own scripts: tile utilization, SLVT share, clock insertion, flat timing, model against flat timing, IR-drop sum, scan shift, four-state simulation |
| `make checks-selftest` | each of those scripts run on a bad input, which it must refuse |
| `make signoff` | every level from the committed files to GDS, the sign-off command on each level, then `make checks` |
| `make handoff` | the set for chip integration in `build/handoff/` (views, layouts, netlists, parasitics and resolved constraints of both levels, with a manifest), read back against sign-off's slacks (`make handoff-check-selftest` shows the check refusing bad constraints) |
| `make ci` | the CI steps: bench, coverage and mutants of both levels, the tile's flow with its checks and equivalence, the top through placement, early sign-off of both levels |
| `signoff run signoff/dfe_lane.toml` | the tile's whole sign-off run (about 30 minutes) |
| `signoff run signoff/dfe_array.toml` | the top's whole sign-off run (about an hour) |

The test command is `bash .ci/run`, which installs what it needs and runs `make ci` (27 minutes
in a clean clone with an empty HOME on 15 cores, beside a sign-off run).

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
