Array8 001: the 8-lane part from the 16-lane top's scripts
==========================================================

The 8-lane part's top, ``dfe_array8``, was built with the 16-lane top's constraints and scripts
(``make array8-all THREADS=8``), against lane run 007's tile views, at commit 77ac607. The flow
needed four changes to take it: the top module became a setting, the constraints find the
synchronizers and tiles with a leading wildcard, so that the hierarchy prefix ``u_array.``
matches, the trunk and report scripts take the tile pins with or without that prefix, and the
stage self-test finds its synchronizer by query. The 16-lane top was rebuilt with the changed
constraints into a folder of its own; its synthesized netlist, every stage's DEF and the final
netlist are identical byte for byte to release 1.2's (array run 006), and its GDS is identical
in content (KLayout's layout comparison; the two files differ in their time stamps alone).

The whole flow ran in about 10 minutes, with no change of any setting. Every figure below comes
from this run: the flow's reports, the project's scripts (``make checks8``) and the hold
accounting (``make hold-budget`` with ``ARRAY_TOP=dfe_array8``).

Results
-------

=========================================  ===========================  ==========================
figure                                     8-lane part (array8 001)     16-lane top (array 006)
=========================================  ===========================  ==========================
top's cells after synthesis                3,287 (675 flip-flops)       5,491
die                                        82.026 x 1077.84 um          82.026 x 2114.64 um
routed cells of the top                    11,319, SLVT 0.25%           21,459, SLVT 0.28%
hold buffers of the top                    554                          2,705
hold buffers of the part, tiles included   5,802 (8 x 656 + 554)        13,201
setup at SS, flow's final extraction       +37.5 ps                     +72.4 ps
hold at FF, flow's final extraction        +2.5 ps                      +4.2 ps
routing                                    no overflow, 0 violations    no overflow, 0 violations
ECO                                        nothing to repair            nothing to repair
tile clk pins at SS, nominal               195.3 to 198.8 ps            about 356 ps
latest sink, late-derated at SS            387.9 ps                     587.7 ps
skew across strip and tiles (script)       35.4 ps                      71.5 ps
strip after the tiles' registers           10.0 ps at SS, 16.9 at FF    29.1 ps at SS, 28.3 at FF
flat timing, both modes                    setup +34.3, hold +2.5 ps    setup +34.3, hold +2.6 ps
views against flat timing                  2.9 ps over 45,696 slacks    2.9 ps over 92,160 slacks
clock nets within 1% of sign-off's         163                          244
scan chains                                16 of 1,873 to 1,883 flops   16 of 3,731 to 3,749 flops
=========================================  ===========================  ==========================

The strip holds 675 flip-flops against the 16-lane top's 1,091 and its tree comes out
shallower, so its offset from the tiles' registers fell from 28 to 17 ps at FF. The east
outputs' hold allowance, which repair takes from that offset, still comes to nothing, and 497
of the top's 554 hold buffers sit on the east outputs, 57 on scan shift paths.

The west inputs on the shorter trunk
------------------------------------

The tile takes the west inputs' whole hold requirement with a minimum input delay of -34 ps,
derived on the 16-lane trunk (specification, Timing budgets). On this layout flat timing at FF
was compared with the tile's own timing over the same 401 paths of each lane (tile slack with
its own constraints, plus the 34 ps that they take, less the flat slack), from the JSON dumps
of ``make hold-budget``:

=====  =====  ================================================
lane   paths  asked beyond the tile's own timing, worst path
=====  =====  ================================================
0      401    11.1 ps
1      401    10.9 ps
2      401    10.1 ps
3      401    10.4 ps
4      401    10.2 ps
5      401     9.9 ps
6      401     7.6 ps
7      401     7.8 ps
=====  =====  ================================================

The 16-lane trunk asked 14.2 to 32.0 ps. The shorter trunk asks 7.6 to 11.1 ps, so the tile's
34 ps covers every lane with at least 22.9 ps to spare, the top pads no west input (0 hold
buffers on them) and flat timing keeps at least 29.3 ps of hold on every west path at FF.

Sign-off
--------

The part's whole sign-off ran twice on this layout, at 6 jobs. The first run (31 minutes)
failed on the bench, coverage, gate-level and mutant checks and on ``record``, which wants a
row for the part in runs/signoff.csv. Those four checks fail because five runs of the array
bench, which is fixed for this change, expect tiles at lanes 8 to 15:

::

    fail run/test=top_registers: BENCH FAIL: read of lane 8 ERR_LIMIT returned 00000000, expected 00000028
    fail run/test=lane_registers: BENCH FAIL: read of lane 11 ERR_LIMIT returned 00000000, expected 00000028
    fail run/test=sequencer: BENCH FAIL: read of lane 13 ADAPT_CTRL returned 00000000, expected 00000060
    fail run/test=reset_reg: BENCH FAIL: lane 15 ERR_LIMIT reads 0 after a reset in the write of 160 over 40
    fail run/test=resets: BENCH FAIL: read of lane 15 ERR_LIMIT returned 00000000, expected 00000028

The specification has lanes 8 to 31 read 0 at 8 lanes, which is what the part returns. The bench
from before this change, with ``dfe_array #(.LANES(8))`` in place of ``dfe_array8``, fails the
same five runs with the same lines, so the instance change is not their cause. The tests pick
fixed lanes (8, 11, 13 and 15 among them) and were written for 16 lanes; the 8-lane runs were
never run before this change beyond the workload. They stand in signoff/pending. The workload
run passes with 400 symbols a cycle and a latency of 6 cycles.

The second run, with ``--record`` and those rows in the pending list, gave:

::

    OPEN  bench        11 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      14 of 24 items passed
    PASS  drc          3 of 3 items passed, 1970 s
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN dfe_array8 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ====================================
figure                         sign-off
=============================  ====================================
setup at SS / hold at FF       +38.2 ps / +2.5 ps
cells after synthesis          3,279 (675 registers)
placed cells, cell area        11,319, 1,192.6 um2
static IR drop                 1.23% VDD, 1.27% VSS (limit 2%)
power on the workload at TT    156.2 mW (151.2 mW in the tiles)
DRC, LVS                       0 violations, LVS clean
all levels' cells              182,686
=============================  ====================================

Every other check passed, lock, slack, clocks, electrical, grid, IR drop, DRC and LVS among
them. The IR-drop sum script gives 1.794% on VDD (tile 0.568% and top 1.227%) against 3%, and
``make checks8`` on this layout and its sign-off ended ``checks: 9 passed, 0 failed``.

Hand-off
--------

``make handoff`` ran on these layouts (the tile of lane run 007, the 16-lane top rebuilt as
above and this part), in a working checkout at commit b60b17e with the hand-off scripts' change
not yet committed, into a folder of its own. Each set was matched to the sign-off report in
the working build folder, whose verdicts were PASS for the tile, OPEN for this part, and FAIL
for the 16-lane top: that report was an earlier run on the same layout, made before release
1.2's last constraint change, whose ``constrained`` check failed. The read-back compares slacks
and names, not verdicts:

::

    dfe_array8  func   FF      hold      2.464            2.464  +0.000          2.464  +0.000
    window: dfe_array8 func FF, worst slack in ps: west setup 361.3, west hold 46.0, east setup 356.1, east hold 52.0
    PASS handoff: 72 slacks within 1 ps of sign-off, no unmatched name

The bench's change
------------------

The array bench left the lock for this change only to drive the part's top without a parameter
override. Its diff (commit 2c44368):

::

    -  // The 800G part's lane count (+define+DFE_ARRAY_TB_LANES=8) is passed to the design and the
    -  // model. Without the define both keep their default, because sign-off refuses a bench that
    -  // overrides the design's parameters.
    +  // with +define+DFE_ARRAY_TB_LANES=8 the design is the 800G top, dfe_array8, and only the model
    +  // takes the lane count, because sign-off refuses a bench that overrides the design's parameters
     `ifdef DFE_ARRAY_TB_LANES
    -  dfe_array #(
    -    .LANES(LANES)
    -  ) dut (
    +  if (LANES != 8) begin : lane_count
    +    initial $fatal(1, "DFE_ARRAY_TB_LANES is %0d, but only the 8-lane top dfe_array8 can be benched", LANES);
    +  end
    +
    +  dfe_array8 dut (
     `else
       dfe_array dut (
     `endif

The 16-lane bench passes all 16 items as before (``--only design,bench``, 800 symbols a cycle).

Not done
--------

- The part's bench, coverage, gate-level and mutant checks fail under the bench, which is
  fixed for this change: five of its runs expect tiles at lanes 8 to 15 (``read of lane 8
  ERR_LIMIT returned 00000000, expected 00000028``), where the specification has them read
  0. They stand in signoff/pending. The workload run passes with 400 symbols a cycle.
- One reviewer's finding (design review, P1) has no test: no run reaches ``SEQ_CTRL`` or
  ``ERR_COUNT`` of lanes 8 to 15.
