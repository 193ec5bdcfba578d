Release 1.3 sign-off run
========================

One ``make signoff THREADS=6`` ran in a fresh clone of commit ff0c577, placed beside the locked
limits so that the lock check ran, with an empty build folder and an empty HOME, and
``make handoff THREADS=6`` followed in the same clone on the same layouts (17:01 to 19:18 on
2026-12-24). The run rebuilt all three levels from the committed files to GDS, the ECO stages
included (at GDS after 7 minutes), ran the sign-off command on the tile (11 minutes), the
16-lane top (57 minutes) and the 8-lane part (29 minutes) at 6 jobs, then ``make checks`` and
``make checks8`` (6 minutes), and the hand-off (26 minutes). Its layouts are lane run 007, array
run 006 and array8 run 001, rebuilt exactly (below).

Release 1.3 is not signed off. The tile and the 16-lane top passed, and every project script
passed at every level, but the 8-lane part's verdict is OPEN on the array bench, which is fixed
for this change. Release 1.2 stays the released 16-lane design, and this run shows that it is
the 16-lane design of release 1.3's hand-off set, file for file.

Verdict lines
-------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfe_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         3 of 3 items passed, 0 s
    OPEN  bench        11 of 16 items passed, 880 s
    OPEN  coverage     1 of 2 items passed, 993 s
    OPEN  mutants      0 of 1 items passed, 1069 s
    OPEN  gatesim      14 of 24 items passed, 1082 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN dfe_array8 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults

The four open checks of the part stand in signoff/pending. Five runs of the array bench
(``top_registers``, ``lane_registers``, ``sequencer``, ``reset_reg`` and ``resets``) address
lanes 8 to 15 as if they had tiles, for example ``BENCH FAIL: read of lane 8 ERR_LIMIT returned
00000000, expected 00000028``, while the specification (The 8-lane part) has those lanes read 0.
The same five runs fail on the synthesized and the final netlist, coverage stops at the first of
them, and the mutant check cannot start while a run fails with no mutant on. The workload run
passes with 400 symbols a cycle and a latency of 6 cycles.

No design change was tried against these four checks, because the part behaves as specified
and the bench's expectations are what fail. The register map script (after the run, below)
shows the specified behaviour at every address of lanes 8 to 31.

Project scripts
---------------

``make checks`` (16-lane top)::

    PASS extraction dfe_lane: 191 clock nets within 1% in resistance and capacitance
    PASS extraction dfe_array: 244 clock nets within 1% in resistance and capacitance
    PASS tile_utilization: 51.62% (target 52%, within 3 points)
    PASS vt_share: worst level 0.28% SLVT (limit 32%)
    PASS clock_insertion: tile insertion 159.1 ps (limit 250), tile spread 17.3 ps (limit 80), port registers off mean 4.7 ps (limit 25), insertion 587.7 ps (limit 595), skew 71.5 ps (limit 100)
    PASS flat_timing: worst setup 34.3 ps (func ss), worst hold 2.6 ps (func ff), limit 0
    PASS model_vs_flat: worst difference -2.9 ps (limit 10) at g_lane[1].u_lane/req_out_wdata[20], setup in func at ff, 92160 slacks compared
    PASS ir_sum: VDD 2.070% (limit 3% per rail)
    PASS scan_shift: dfe_lane, 16 chains of 229 to 230 flops each carried a 64-bit pattern intact
    PASS scan_shift: dfe_array, 16 chains of 3731 to 3749 flops each carried a 64-bit pattern intact
    PASS four_state: array RTL, 0 unknown samples of outputs and chain controls after reset (limit 0), 240 clk cycles
    PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), 117 cycles
    checks: 9 passed, 0 failed

``make checks8`` (8-lane part)::

    PASS extraction dfe_lane: 191 clock nets within 1% in resistance and capacitance
    PASS extraction dfe_array8: 163 clock nets within 1% in resistance and capacitance
    PASS tile_utilization: 51.62% (target 52%, within 3 points)
    PASS vt_share: worst level 0.25% SLVT (limit 32%)
    PASS clock_insertion: tile insertion 159.1 ps (limit 250), tile spread 17.3 ps (limit 80), port registers off mean 4.7 ps (limit 25), insertion 387.9 ps (limit 595), skew 35.4 ps (limit 100)
    PASS flat_timing: worst setup 34.3 ps (func ss), worst hold 2.5 ps (func ff), limit 0
    PASS model_vs_flat: worst difference -2.9 ps (limit 10) at u_array.g_lane[0].u_lane/req_out_wdata[20], setup in func at ff, 45696 slacks compared
    PASS ir_sum: VDD 1.794% (limit 3% per rail)
    PASS scan_shift: dfe_lane, 16 chains of 229 to 230 flops each carried a 64-bit pattern intact
    PASS scan_shift: dfe_array8, 16 chains of 1873 to 1883 flops each carried a 64-bit pattern intact
    PASS four_state: array RTL of dfe_array8, 0 unknown samples of outputs and chain controls after reset (limit 0), 240 clk cycles
    PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), 117 cycles
    checks: 9 passed, 0 failed

Sign-off's figures lines::

    dfe_lane:   bench_symbols_per_cycle=50 bench_latency_cycles=6 synth_cells=22443 cell_area_um2=3706.3 power_mw=18.895 setup_slack_ns=0.03966 hold_slack_ns=0.002605
    dfe_array:  bench_symbols_per_cycle=800 bench_latency_cycles=6 synth_cells=5491 cell_area_um2=2179.6 power_mw=311.85 setup_slack_ns=0.072418 hold_slack_ns=0.004243
    dfe_array8: bench_symbols_per_cycle=400 bench_latency_cycles=6 synth_cells=3279 cell_area_um2=1192.6 power_mw=156.2 setup_slack_ns=0.03818 hold_slack_ns=0.002464

The DRC check ran the deck on a sample of windows, as it does at every level (382 of the 16-lane
top's 1,908 and 195 of the part's 972).

Comparison with release 1.2
---------------------------

The tile and the 16-lane top were compared with release 1.2's run (commit 912958e), kept in a
build folder of its own, and the part with array8 run 001 (commit 77ac607).

=================================================  ==========================================
files                                              result
=================================================  ==========================================
tile: synthesized netlist, the DEF of every        equal byte for byte (``cmp``)
stage, final netlist, LEF and the SS, TT and FF
timing views
16-lane top: synthesized netlist, the DEF of       equal byte for byte (``cmp``)
every stage, final netlist
8-lane part against array8 run 001: the same      equal byte for byte (``cmp``)
files
GDS of all three                                   the same GDS records (5,040,036, 16,824,465
                                                   and 11,455,443), equal apart from the time
                                                   stamps of the library and cell records (88,
                                                   118 and 110 of them); KLayout's layout
                                                   comparison reports the tile's and the
                                                   16-lane top's GDS identical
=================================================  ==========================================

Sign-off's figures of the tile and the 16-lane top equal release 1.2's, and the part's equal
array8 run 001's. Release 1.2's design is therefore the 16-lane design handed off in this run.

Hand-off
--------

``make handoff THREADS=6`` ran in the same clone after ``make signoff``::

    handoff: dfe_lane was signed off (PASS) on these 2 files
    handoff: dfe_array was signed off (PASS) on these 6 files
    handoff: dfe_array8 was signed off (OPEN) on these 6 files
    # hand-off set of dfe_lane, dfe_array and dfe_array8, 37 files
    # commit ff0c57794621b81803b2fbe4c11e68411efd8e94
    # checkout clean
    window: dfe_array func FF, worst slack in ps: west setup 329.3, west hold 34.2, east setup 336.6, east hold 53.1
    window: dfe_array8 func FF, worst slack in ps: west setup 361.3, west hold 46.0, east setup 356.1, east hold 52.0
    PASS handoff: 72 slacks within 1 ps of sign-off, no unmatched name

Each of the 72 read-back slacks, with sign-off's extraction and with the set's own parasitics,
lay within 0.001 ps of sign-off's report of this run. The set marks the part as signed off OPEN.

After the run
-------------

Commit ab16ec2 adds the register map script and changes no input of the layouts. In the same
clone and build folder, checked out at that commit:

``make check-register_map`` at both tops::

    PASS register_map: dfe_array, 320 addresses of lanes 16 to 31 read 0 after a write, lanes 0 to 15 at reset values, ID 0x00001610, 722 accesses acknowledged within 13 reg_clk cycles
    PASS register_map: dfe_array8, 496 addresses of lanes 8 to 31 read 0 after a write, lanes 0 to 7 at reset values, ID 0x00001608, 1034 accesses acknowledged within 10 reg_clk cycles

``make checks-selftest`` on the run's layouts refused every bad input, ten scripts' worth, and
ended ``checks-selftest: 10 passed, 0 failed``. Among its lines::

    FAIL register_map: dfe_array8, no reg_ack for the write of lane 8 ADAPT_CTRL (0x8800) within 10 reg_clk cycles, expected one (failures 1, accesses 0)
    register_map: the check refused the chain master that sends lanes without a tile down the chain

``make handoff-check-selftest`` refused its three bad inputs (a renamed port, a period 10 ps
short, and the tile's parasitics with every resistor tripled): ``handoff: the check refused handoff_renamed_port``,
``handoff_short_period`` and ``handoff_scaled_parasitics``.

``make hold-budget`` on the 16-lane top and on the part (``ARRAY_TOP=dfe_array8``) counted the
hold buffers of the final netlists: 656 in the tile, 2,705 in the 16-lane top (2,608 of them on
the east outputs) and 554 in the part (497 on the east outputs, 57 on scan), 5,802 in the part
with its 8 tiles. Flat timing at FF keeps at least 6.8 ps of hold on each of the 16-lane top's
6,416 west input paths and 29.3 ps on each of the part's 3,208, with no hold cell added at the
top on any of them.

Not run
-------

- The register map script did not exist at commit ff0c577, so it is not among the run's
  project scripts. It reads the RTL alone and was run afterwards, as above.
- Antenna, frozen, rebuilt and faults have nothing to judge in this project.
