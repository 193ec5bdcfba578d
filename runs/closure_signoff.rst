Closure sign-off run and release 1.0
====================================

One ``make signoff THREADS=6`` ran in a fresh clone of commit 78fc927 with an empty build
folder and an empty HOME, and nothing else of the design running beside it (136 minutes). It
rebuilt both levels from the committed files to GDS, the ECO stage included, ran the sign-off
command on both levels and then the project's scripts. Its layouts are lane run 005 (the same
tile layout as lane 004, with views written with derates) and array run 004. The ECO stage found
nothing to fix at either level and passed both routed databases through unchanged.

Verdict lines
-------------

::

    ERROR goals        3 of 4 items passed, 0 s
    SIGNOFF FAIL dfe_lane (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
    SIGNOFF FAIL dfe_array (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

- ``dfe_lane:goals:tile_aspect`` errors because the locked goal computes
  ``height_um / width_um``, and sign-off measures ``die_height_um`` and ``die_width_um``. The
  outline is 123.66 / 61.884 um = 1.998, inside 1.98 to 2.02. The item is in signoff/pending.
  A second whole run of the tile on the same layout, at commit fdd1bc3 with that row, gave
  ``SIGNOFF OPEN dfe_lane (not signed off): 26 passed; open: goals``.
- ``dfe_array:levels`` fails because the tile's run says FAIL. With the tile open it would be
  open.
- ``dfe_array:record`` fails on the cell area, 2087.5 um2 against the 2211 recorded from array
  run 003, which had 1,924 more hold cells. The record was renewed from this layout
  (``--only placement --record``), so the next whole run compares with it. That run was not
  made.
- The lock check was not applicable in the clone, which has no locked limits beside it. In the
  project's own checkout ``signoff lock`` passes.

Sign-off figures
----------------

==============================  ===================  ===================
figure                          dfe_lane (lane 005)  dfe_array (array 004)
==============================  ===================  ===================
setup slack, SS                 +40.9 ps             +79.4 ps
hold slack, FF                  +8.5 ps              +5.7 ps
clock latency, skew             154.0 ps, 14.6 ps    497.9 ps, 27.4 ps
port registers off their mean   7.1 ps               3.9 ps
cells                           25,646 placed        21,028 placed, 5,537 synthesized
static IR drop                  0.41%                1.71%
power on the workload           19.04 mW             313.8 mW
line and branch coverage        100%, 100%           99.4%, 98.2%
mutants, all and control        30 of 30, 18 of 20   27 of 30, 19 of 20
DRC, LVS                        pass                 pass (DRC 5,717 s)
==============================  ===================  ===================

The array's mutant check caught survivor 12 with the new ``reset_core`` test (26 of 30 before).
Its proof step was killed by memory again (``yosys exited with -9``), because the tile's second
sign-off run ran beside it. In the rerun of the array's mutant check alone at 4 jobs
(commit 385c954), the step that flattens the array finished (563 s, 16.4 GB at its peak), and
the command then declined the proof as ``the design is too large``, so no survivor was tried
for equivalence. The six survivors stay, each with its reason in the design review (Surviving
mutants).

Project scripts
---------------

::

    PASS tile_utilization: 52.09% (target 52%, within 3 points)
    PASS vt_share: worst level 0.28% SLVT (limit 32%)
    PASS clock_insertion: tile insertion 162.0 ps (limit 250), tile spread 18.0 ps (limit 80), port registers off mean 4.8 ps (limit 25), insertion 483.0 ps (limit 595), skew 30.1 ps (limit 100)
    PASS flat_timing: worst setup 35.1 ps (func ss), worst hold 3.8 ps (func ff), limit 0
    PASS model_vs_flat: worst difference 2.7 ps (limit 10) at g_lane[9].u_lane/req_out_wdata[16], hold in func at ss, 92160 slacks compared
    PASS ir_sum: VDD 2.125% (limit 3% per rail)
    PASS scan_shift: dfe_lane, 16 chains of 229 to 230 flops each carried a 64-bit pattern intact
    PASS scan_shift: dfe_array, 16 chains of 3731 to 3749 flops each carried a 64-bit pattern intact
    PASS four_state: array RTL, 0 unknown samples of outputs and chain controls after reset (limit 0), 240 clk cycles
    PASS four_state: tile netlist, 0 unknown samples of outputs after reset (limit 0), 117 cycles
    checks: 8 passed, 0 failed

Flat timing on sign-off's extraction
------------------------------------

The project's flat timing and clock insertion scripts read the flow's own extraction. A probe
ran them on sign-off's extraction of the same layouts (build/signoff/NAME/parasitics), by hand
and outside make:

==========================  ======================  ======================
figure                      flow's extraction       sign-off's extraction
==========================  ======================  ======================
flat setup, SS              +35.1 ps                +40.6 ps
flat hold, FF               +3.8 ps                 -10.3 ps (TNS -7,962.6)
strip's flops after the     +5.5 ps                 +30.1 ps
tiles' registers, FF
clock insertion, skew       483.0 ps, 30.1 ps       550.9 ps, 47.4 ps
==========================  ======================  ======================

The worst path runs from ``ffe_data[822]`` into tile 2. Sign-off extracts the top's 160 nm M7
clock wires with about three times the flow's resistance (1.92 against 0.61 kohm on a trunk
arm, from the hand-off check), and the strip's arm is the longest of them. The repair's west
hold allowance of 8 ps follows the flow's figure, so on sign-off's extraction the west inputs
miss flat hold. This stands in signoff/pending as ``flat_timing_signoff_extraction``. The fix
is an extraction in the flow that agrees with sign-off's on the wide clock wires, followed by
the balance and the allowance again. It was not made in this closure.

Hand-off
--------

``make handoff HANDOFF_BUILT=`` ran in the same clone after the run, at commit fdd1bc3, which
changes no input of the layouts (it adds the column picture's rule, the CI steps, the hand-off
scripts and documents)::

    # hand-off set of dfe_lane and dfe_array, 26 files
    # commit fdd1bc34f0b508a71d0f3eb3da921615013c5d9c
    # checkout clean
    note: the hand-off SPEF is not judged; it gives slacks up to -21.845 ps from sign-off's (dfe_array func SS setup)
    PASS handoff: 24 slacks within 1 ps of sign-off, no unmatched name

CI (``bash .ci/run`` in a clean clone of e2f0ee6 with an empty HOME) passed all 9 steps in
19.7 minutes, beside the hand-off run.

Not run
-------

- No second whole run of the array after the record was renewed.
- Antenna, frozen, rebuilt and faults have nothing to judge in this project.
