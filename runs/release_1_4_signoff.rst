Release 1.4 sign-off run
========================

One ``make signoff THREADS=6`` ran in a fresh clone of commit 1eb4797, placed beside the locked
limits so that the lock check ran, with an empty build folder and an empty HOME, and
``make handoff THREADS=6`` followed in the same clone on the same layouts (23:12 on
2026-12-24 to 01:34 on 2026-12-25). The run rebuilt all three levels from the committed files to GDS, the ECO
stages included, ran the sign-off command on the tile, the 16-lane top and the 8-lane part at
6 jobs, then ``make checks`` and ``make checks8``, and the hand-off. The tile's sign-off ended
18 minutes after the start, the 16-lane top's took 55 minutes and the part's 37, the project's
scripts 8 and the hand-off 25. CI ran beside the run for its first 19 minutes. Its layouts are lane run 007, array run 006 and array8 run 001, rebuilt
exactly (below).

Release 1.4 is signed off. All three levels gave SIGNOFF PASS, every project script passed at
both tops (``checks: 10 passed, 0 failed`` twice, the register map script included), and the
hand-off read back 72 of 72 slacks within 1 ps of sign-off.

The change
----------

Release 1.3 left the part OPEN on the array bench. Five of its runs addressed lane 15,
``SEQ_CTRL[15]``, ``ERR_COUNT[15]`` and random lanes up to 15 as lanes with a tile, while the
part reads every address of lanes 8 to 31 as 0. The bench now takes its last lane with a tile
as ``LANES`` - 1 and draws random lanes below ``LANES`` (commit d26d478). A monitor on the
register port requires every access to a lane or slot without a tile to be acknowledged within
the slowest access to a lane with a tile (10 ``reg_clk`` cycles at 8 lanes, 13 at 16) and to
return 0. Each write to such a lane is read back as 0, and the same register 8 lanes lower is
read and checked against the model, which catches a decode of too few lane bits. Run
``sequencer`` could not make a host write of ``SEQ_CTRL[2]`` meet sequencer 2's pending write
at 8 lanes, because lane 7's track write ends before the host's next request can queue behind
it. Below 16 lanes the run now times the host's write to reach the chain master in the cycle
after sequencer 2 enters track (commit ba6afb8).

At 8 lanes six runs address lanes without a tile, 169 accesses in all, counted from the bench's
access trace in the simulator. Every one was acknowledged within 4 ``reg_clk`` cycles.

==============  ==============================================================================
run             accesses to lanes without a tile at 8 lanes
==============  ==============================================================================
workload        lane 9 ``ERR_LIMIT``, ``ERR_COUNT[9]``, lane 13 ``ACC[10]`` (6)
top_registers   lane 8 ``ERR_LIMIT``, ``ERR_COUNT[9]``, and lanes 16, 17, 24 and 31 as at 16
                lanes (12)
lane_registers  lane 11 ``ADAPT_CTRL``, ``ERR_LIMIT`` and its 16 entries (59)
adaptation      ``ADAPT_CTRL`` and one entry of lanes 8 to 14; the step 7 case moved to lane 7
                (35)
frames          lane 8 ``ERR_LIMIT`` and ``STATUS``, ``ERR_COUNT[8]`` whose clear meets lane 0's
                report (39)
sequencer       ``SEQ_CTRL[12]``, ``SEQ_CTRL[13]`` and their lanes' ``ADAPT_CTRL``, with
                ``SEQ_CTRL[12]`` polled for its 150-cycle acquisition (18)
==============  ==============================================================================

The 16-lane bench is unchanged in what it does. With the access trace on (define
``DFE_ARRAY_TB_TRACE``, commit 0fef572), the bench before the change and after it were built
in Verilator as sign-off builds them and run with sign-off's seed and period. For each of the
12 runs ``cmp`` found the trace (68 to 512 accesses a run, with address, write data and read
data) and the ``run`` and ``FIGURE`` lines identical. Sign-off's bench check of ``dfe_array``
passed 16 of 16 items before and after, and the ``run`` and ``FIGURE`` lines of its 12 run logs
are identical.

The bench refuses two bad parts, each a CI step. ``make ci-array-lanes8-selftest`` (a model
that sends lanes 8 to 15 down the chain) ends ``BENCH FAIL: reg_ack is 1, the model has 0
(request 0x8901)``, as before, and ``make ci-array-lanes8-kept-write`` (a chain master that keeps
a write to lane 9's ``ERR_LIMIT``) ends ``BENCH FAIL: read of lane 9 ERR_LIMIT, which has no
tile, returned 0000000a``.

The part's four checks
----------------------

============  ===============================================  ===============================
check         release 1.3 (fixed bench)                        release 1.4
============  ===============================================  ===============================
bench         11 of 16 items, five runs fail on lanes 8 to 15  16 of 16 items, all 12 runs pass
coverage      stopped at run ``top_registers``                 lines 99.4%, branches 98.2%
gatesim       14 of 24 items                                   24 of 24 items
mutants       could not start                                  28 of 30 and 19 of 20 caught
============  ===============================================  ===============================

The three survivors (part 2, 3 and 94) are in the design review's Surviving mutants section,
each with the reason that no test at the ports can tell it. None of them is among the 16-lane
top's survivors. The four rows left signoff/pending in commit 05b0ef9, after sign-off had
passed each of them on the working layouts.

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
    PASS  coverage     3 of 3 items passed, 767 s
    PASS  bench        16 of 16 items passed, 850 s
    PASS  gatesim      24 of 24 items passed, 961 s
    PASS  mutants      2 of 2 items passed, 2226 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfe_array8: 30 passed; not applicable: frozen, antenna, rebuilt, faults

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
    PASS register_map: dfe_array, 320 addresses of lanes 16 to 31 read 0 after a write, lanes 0 to 15 at reset values, ID 0x00001610, 722 accesses acknowledged within 13 reg_clk cycles
    checks: 10 passed, 0 failed

``make checks8`` (8-lane part)::

    PASS extraction dfe_lane: 191 clock nets within 1% in resistance and capacitance
    PASS extraction dfe_array8: 163 clock nets within 1% in resistance and capacitance
    PASS tile_utilization: 51.62% (target 52%, within 3 points)
    PASS vt_share: worst level 0.25% SLVT (limit 32%)
    PASS clock_insertion: tile insertion 159.1 ps (limit 250), tile spread 17.3 ps (limit 80), port registers off mean 4.7 ps (limit 25), insertion 387.9 ps (limit 595), skew 35.4 ps (limit 100)
    PASS flat_timing: worst setup 34.3 ps (func ss), worst hold 2.5 ps (func ff), limit 0
    PASS model_vs_flat: worst difference -2.9 ps (limit 10) at u_array.g_lane[0].u_lane/req_out_wdata[20], setup in func at ff, 45696 slacks compared
    PASS ir_sum: VDD 1.796% (limit 3% per rail)
    PASS scan_shift: dfe_lane, 16 chains of 229 to 230 flops each carried a 64-bit pattern intact
    PASS scan_shift: dfe_array8, 16 chains of 1873 to 1883 flops each carried a 64-bit pattern intact
    PASS four_state: array RTL of dfe_array8, 0 unknown samples of outputs and chain controls after reset (limit 0), 240 clk cycles
    PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), 117 cycles
    PASS register_map: dfe_array8, 496 addresses of lanes 8 to 31 read 0 after a write, lanes 0 to 7 at reset values, ID 0x00001608, 1034 accesses acknowledged within 10 reg_clk cycles
    checks: 10 passed, 0 failed

Sign-off's figures lines::

    dfe_lane:   bench_symbols_per_cycle=50 bench_latency_cycles=6 synth_cells=22443 cell_area_um2=3706.3 power_mw=18.895 setup_slack_ns=0.03966 hold_slack_ns=0.002605
    dfe_array:  bench_symbols_per_cycle=800 bench_latency_cycles=6 synth_cells=5491 cell_area_um2=2179.6 power_mw=311.85 setup_slack_ns=0.072418 hold_slack_ns=0.004243
    dfe_array8: bench_symbols_per_cycle=400 bench_latency_cycles=6 synth_cells=3279 cell_area_um2=1192.6 power_mw=156.2 setup_slack_ns=0.03818 hold_slack_ns=0.002464

Comparison with release 1.3
---------------------------

No input of the layouts changed since release 1.3's run (commit ff0c577), and the three levels
were compared with that run's build folder.

=================================================  ==========================================
files                                              result
=================================================  ==========================================
tile: synthesized netlist, the DEF of every        equal byte for byte (``cmp``)
stage, final netlist, LEF and the SS, TT and FF
timing views
16-lane top and 8-lane part: synthesized           equal byte for byte (``cmp``)
netlist, the DEF of every stage, final netlist
GDS of all three                                   the same GDS records (5,040,036, 16,824,465
                                                   and 11,455,443), equal apart from the time
                                                   stamps of the library and cell records (88,
                                                   118 and 110 of them); KLayout's layout
                                                   comparison reports all three identical
=================================================  ==========================================

The layouts of release 1.4 are therefore those of release 1.3, and its 16-lane design is
release 1.2's.

Hand-off
--------

``make handoff THREADS=6`` ran in the same clone after ``make signoff``::

    handoff: dfe_lane was signed off (PASS) on these 2 files
    handoff: dfe_array was signed off (PASS) on these 6 files
    handoff: dfe_array8 was signed off (PASS) on these 6 files
    # hand-off set of dfe_lane, dfe_array and dfe_array8, 37 files
    # commit 1eb479734dd502e43e534c33d504bdcbdbe36e1d
    # checkout clean
    window: dfe_array func FF, worst slack in ps: west setup 329.3, west hold 34.2, east setup 336.6, east hold 53.1
    window: dfe_array8 func FF, worst slack in ps: west setup 361.3, west hold 46.0, east setup 356.1, east hold 52.0
    PASS handoff: 72 slacks within 1 ps of sign-off, no unmatched name

The neighbours' windows equal release 1.3's at every corner, and the set now marks the part as
signed off PASS.

After the run
-------------

In the same clone, ``make checks-selftest`` refused every bad input (``checks-selftest: 10
passed, 0 failed``), and ``make handoff-check-selftest`` refused its three
(``handoff_renamed_port``, ``handoff_short_period`` and ``handoff_scaled_parasitics``).
``make hold-budget`` at both tops printed the same accounting as in release 1.3's run: 656
hold buffers in the tile, 2,705 in the 16-lane top and 554 in the part, and at least 6.8 ps
and 29.3 ps of hold at FF on every west input path of the two tops.

Weaknesses and what was not run
-------------------------------

- A probe of run ``sequencer`` at other ``reg_clk`` phases than its own (``+reg_phase_ps``)
  fails at 311 and 777 ps, at both lane counts, with ``read of lane 3 ADAPT_CTRL returned
  00000031, expected 00000051``, and passes at 500, 1,000 and 2,000 ps. The design and the
  model agree in every cycle there. The run expects lane 3's acquisition of 120 cycles to
  outlast four host accesses, which at those phases it does not. The run is unchanged, because
  its 16-lane accesses are to stay as they were, and sign-off runs it at its own phase.
- The three survivors of the part were reasoned from the RTL and the interface manual, not
  simulated beside the unmutated RTL.
- Antenna, frozen, rebuilt and faults have nothing to judge in this project.
