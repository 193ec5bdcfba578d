Release 1.2 sign-off run
========================

One ``make signoff THREADS=6`` ran in a fresh clone of commit 912958e, placed beside the locked
limits so that the lock check ran, with an empty build folder and an empty HOME (74 minutes,
08:27 to 09:41 on 2026-12-24). It rebuilt both levels from the committed files to GDS, the ECO
stage included, ran the sign-off command on both levels at 6 jobs and then every project
script. Its layouts are lane run 007 and array run 006 (runs/array_006_hold_budget.rst). The
tile's ECO passed its routed database through; the top's ECO inserted 2 hold cells for ends at
1.9 ps against its 2 ps margin.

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

The lock check passed at both levels, the testbenches and reference models among the locked
files. signoff/pending was empty.

Project scripts
---------------

::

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

The sign-off figures equal those of runs/signoff.csv within the record check's 2%, and are
given with the figures before the change in runs/array_006_hold_budget.rst (Results).

Not run
-------

- ``make handoff`` was not run on these layouts, so the hand-off set and its read-back check,
  and the neighbours' window in the integration notes, stay those of release 1.1.
- The self-tests were not run in this clone. In the project's own checkout, on the layouts of
  lane run 007 and array run 006 before the last change of the shift constraints,
  ``make checks-selftest`` gave ``checks-selftest: 9 passed, 0 failed``.
- Antenna, frozen, rebuilt and faults have nothing to judge in this project.
