# Egeria-DFE

Egeria-DFE is the receive decision-feedback equalizer array of a 1.6T optical DSP. Each of its
16 lanes takes 50 equalized 8-bit samples per cycle from the FFE and returns 50 Gray-coded PAM4
decisions per cycle to the FEC, 53.125 GBd per lane with no stall. The first postcursor is
cancelled without multipliers by slicing every sample against four candidate threshold sets
and composing the choices in a look-ahead selection tree, and the thresholds adapt by sign-sign
LMS. It is built on ASAP7 at 1.0625 GHz as one hardened lane tile (`dfe_lane`) placed 16 times
in a column by the top level (`dfe_array`), which adds a register port, adaptation sequencers
and error counters.

<img src="doc/images/dfe_lane.png" width="160" alt="routed dfe_lane tile">

The routed lane tile (lane run 002): input registers and slicers on the west, the selection
tree in the middle, decisions on the east, chain pins on the south and north edges.

**Status: not signed off.** The tile passes its whole sign-off run (SIGNOFF PASS, lane run
003). The top is routed to GDS and its sign-off is open. Every open item stands in
[signoff/pending](signoff/pending) with its figure.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C, 5% OCV | tile: setup +35.1 ps at SS, hold +7.8 ps at FF, routed and extracted | lane 002, 7b37671 |
| register port clock | 4 ns | top: setup +1649 ps, placed, ideal clocks | array 001, 36bf493 |
| throughput | 50 symbols per cycle per lane, 800 for the array | 50 (tile bench), 800 (array bench) | sign-off bench check, 390f34b |
| latency | at most 12 cycles, fixed | 6 cycles for every block | sign-off bench check, 390f34b |
| tile clock insertion | at most 250 ps late-derated, spread under 80 ps | 162.6 ps nominal at SS (171 ps derated), spread 16.4 ps | lane 002, 7b37671 |
| tile port registers | within 25 ps of their mean | 3.9 ps at SS, 3.2 ps at FF | lane 002, 7b37671 |
| block insertion and skew | at most 595 ps, skew within 100 ps | 512.5 ps late-derated at SS, skew 63.3 ps (the project's clock insertion script on the routed array) | array 002, d37f478 |
| tile size | about 24,000 cells, 2:1 outline at 52% | 25,638 cells routed, 61.884 x 123.66 um, 52.1% | lane 002, 7b37671 |
| top's own logic | about 11,000 cells | 5,325 after synthesis | array 001, 36bf493 |
| SLVT share | at most 32% of cells | 0% in the tile (all LVT) | lane 002, 7b37671 |
| layers | tile M1 to M6; top M1 to M7, M8 and M9 for power | tile signals on M2 to M6 | lane 002, 7b37671 |
| static IR drop | 3% per rail (1% tile, 2% top) | tile 0.40%; top not measured yet | lane 003, f19cd20 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS: 27 checks pass, 100% line and branch coverage, mutants 30 of 30 and 18 of 20 | lane 003, f19cd20 |

The tile's sign-off figures are in [runs/lane_003_signoff.rst](runs/lane_003_signoff.rst) and
[runs/signoff.csv](runs/signoff.csv).

## Building

The flow needs the installed tools listed in [tools/README.rst](tools/README.rst), the ASAP7
platform of the OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off command
`signoff`, which is the project's sign-off. Make `build/` a link to a cache folder first if
wanted; every result is rebuilt from committed files.

| command | result |
|---|---|
| `make lane-all` | the tile from RTL to GDS, views, equivalence and checks |
| `make array-place` | the top through placement |
| `make ci` | the CI steps: bench, coverage and mutants of both levels, the tile's flow through placement with its checks, equivalence, early sign-off of both levels |
| `signoff run signoff/dfe_lane.toml` | the tile's whole sign-off run (over an hour) |

The test command is `bash .ci/run`, which installs what it needs and runs `make ci`.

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
