Release 1.1 sign-off run
========================

One ``make signoff THREADS=6`` ran in a fresh clone of commit e26e0dd, placed beside the locked
limits so that the lock check ran, with an empty build folder and an empty HOME (74 minutes,
00:57 to 02:11 on 2026-12-24). It rebuilt both levels from the committed files to GDS, the ECO
stage included, ran the sign-off command on both levels at 6 jobs and then every project
script. Its layouts are lane run 006 (the tile layout of lane runs 004 and 005, with its
parasitics and views from the extraction that sign-off runs) and array run 005. The tile's ECO
found nothing to fix and passed its routed database through; the top's ECO repaired the west
inputs that detailed routing had left short of the hold allowance (1,608 ends, hold -10.2 ps
against the tightened requirement before, +8.2 ps after, setup unchanged at +84.0 ps).

Verdict lines
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfe_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not applicable: frozen (the configurations freeze nothing), antenna (the kit has no antenna
rules), rebuilt (no rebuilt view is listed), faults (no project fault is listed), macros and
levels at the tile (it holds no macro). signoff/pending was empty.

Sign-off figures
----------------

==============================  ===================  ===================
figure                          dfe_lane (lane 006)  dfe_array (array 005)
==============================  ===================  ===================
setup slack, SS                 +40.9 ps             +84.3 ps
hold slack, FF                  +8.5 ps              +8.4 ps
clock latency, skew             154.0 ps, 14.6 ps    503.5 ps, 41.4 ps
port registers off their mean   7.1 ps               14.5 ps
cells                           25,646 placed        28,169 placed, 5,431 synthesized
outline                         61.884 x 123.66 um   82.026 x 2114.64 um
static IR drop, worst rail      0.41% (VDD)          1.95% (VSS)
power on the workload           19.04 mW             314.8 mW
line and branch coverage        100%, 100%           99.4%, 98.2%
mutants, all and control        30 of 30, 18 of 20   27 of 30, 19 of 20
DRC, LVS                        pass                 pass (DRC 3,152 s)
==============================  ===================  ===================

The array's mutant check ran its proof step, which declined to try the four survivors as "the
design is too large"; the six survivors of both levels keep their reasons in the design review
(Surviving mutants).

Project scripts
---------------

::

    PASS extraction dfe_lane: 185 clock nets within 1% in resistance and capacitance
    PASS extraction dfe_array: 242 clock nets within 1% in resistance and capacitance
    PASS tile_utilization: 52.09% (target 52%, within 3 points)
    PASS vt_share: worst level 0.21% SLVT (limit 32%)
    PASS clock_insertion: tile insertion 161.4 ps (limit 250), tile spread 17.2 ps (limit 80), port registers off mean 4.2 ps (limit 25), insertion 566.1 ps (limit 595), skew 47.8 ps (limit 100)
    PASS flat_timing: worst setup 40.6 ps (func ss), worst hold 8.4 ps (func ff), limit 0
    PASS model_vs_flat: worst difference 3.2 ps (limit 10) at g_lane[13].u_lane/req_out_wdata[29], hold in func at ss, 92160 slacks compared
    PASS ir_sum: VSS 2.273% (limit 3% per rail)
    PASS scan_shift: dfe_lane, 16 chains of 229 to 230 flops each carried a 64-bit pattern intact
    PASS scan_shift: dfe_array, 16 chains of 3731 to 3749 flops each carried a 64-bit pattern intact
    PASS four_state: array RTL, 0 unknown samples of outputs and chain controls after reset (limit 0), 240 clk cycles
    PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), 117 cycles
    checks: 9 passed, 0 failed

The extraction check found the flow's parasitics equal to sign-off's on every net of both
levels (0 of 427 clock nets and 0 of 64,616 signal nets apart), so flat timing, views against
flat timing and clock insertion, which read the flow's final parasitics and say so, read
sign-off's.

Hand-off
--------

``make handoff THREADS=6`` ran in the same clone after the run, on the same layouts::

    # hand-off set of dfe_lane and dfe_array, 26 files
    # commit e26e0dd95e672e8d4701d1a72aaee9feb3f209fa
    # checkout clean
    window: dfe_array func SS, worst slack in ps: west setup 213.8, west hold 55.4, east setup 206.4, east hold 140.1
    window: dfe_array func TT, worst slack in ps: west setup 301.6, west hold 40.0, east setup 305.3, east hold 88.4
    window: dfe_array func FF, worst slack in ps: west setup 348.8, west hold 27.0, east setup 358.4, east hold 59.3
    PASS handoff: 48 slacks within 1 ps of sign-off, no unmatched name

Every one of the 48 read-back slacks, with sign-off's extraction and with the set's own
parasitics, lay within 0.001 ps of sign-off's. The manifest's commit is the run's, e26e0dd.

Not run
-------

- The self-tests were not run in this clone. In the project's own checkout, on the same
  layouts built there, ``make checks-selftest`` gave ``checks-selftest: 9 passed, 0 failed``
  and ``make handoff-check-selftest`` refused all three bad inputs (a renamed port, a period
  10 ps short, the tile's parasitics with every resistor tripled).
- Antenna, frozen, rebuilt and faults have nothing to judge in this project.
