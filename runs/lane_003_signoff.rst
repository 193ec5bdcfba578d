Lane 003: whole sign-off run of the tile
========================================

The routed tile of lane 002 (layout unchanged) was signed off with the bench of commit
f19cd20, whose build is small enough for the command's parallel builds:
``signoff run signoff/dfe_lane.toml -j 6 --record`` (12 minutes). The earlier whole run of
lane 002 had lost its bench, gate-level, coverage and power builds for lack of memory, because
it built an older copy of the bench whose initial block compiled to a 455 MB C++ file.

Verdict lines from the run::

    PASS  coverage     3 of 3 items passed, 339 s
    PASS  power        3 of 3 items passed, 533 s
    PASS  bench        12 of 12 items passed, 558 s
    PASS  ir           2 of 2 items passed, 581 s
    PASS  gatesim      18 of 18 items passed, 616 s
    PASS  drc          3 of 3 items passed, 642 s
    PASS  clocks       10 of 10 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 712 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==============================  ==========================
figure                          value
==============================  ==========================
setup slack, func, SS           +41.4 ps
hold slack, func, FF            +7.7 ps
clock latency, SS               153.9 ps
clock skew                      14.5 ps
port-register skew              6.8 ps
clock slew, TT                  29.0 ps
placed cells                    25,638
utilization                     52.1%
power, workload                 19.03 mW
static IR drop                  0.40% (2.8 mV)
lines and branches covered      100%, 100%
mutants caught                  30 of 30, 18 of 20
DRC and router violations       0, 0 (13,128 markers in rules that stock blocks also break)
==============================  ==========================

Not judged by this run: the antenna rules (ASAP7 has none), and the tile's timing against its
neighbours, which the top's runs and the project's own flat comparison cover.
