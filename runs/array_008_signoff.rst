Sign-off runs of array run 008 and array8 run 003
=================================================

These runs judged the tops' new layouts (runs/array_008_tree_limits.rst) on release 1.5's tile,
in the working checkout at commit aac02de, whose build folder was empty when the session began
(the machine was new) and was filled by ``make lane-all lane-views``, ``make array-all`` and
``make array8-all``. They are not a release: the 16-lane top is not signed off, for the reason
below.

The order
---------

The ``levels`` check of a top passes only where a whole sign-off run of the tile has judged the
tile's GDS in the tile's sign-off folder. On this machine no run of the tile had, and the runs
of the tops were started before the tile's. The 16-lane top's run therefore failed ``levels``
and nothing else. A run of the tile with ``--only parasitics,ir``, made so that the project's
extraction and IR-drop sum scripts had the tile's files, had emptied that folder in the
meantime, and it cannot stand in for a whole run. The tile's whole run followed. ``make
signoff`` runs the tile first, so this order is this session's alone.

16-lane top
-----------

A first run without ``--record`` (19:39) was stopped after 20 checks had passed, because its
record check could only fail: setup had moved by 29.9 ps against the 18.8 ps that the record
allows. ``signoff run signoff/dfe_array.toml -j 6 --out build/signoff/dfe_array --record``
then ran from 20:35 to 22:22, beside the part's run and CI for part of the time::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 104 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  design       14 of 14 items passed, 119 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 426 s
    PASS  bench        16 of 16 items passed, 969 s
    PASS  coverage     3 of 3 items passed, 1016 s
    PASS  lvs          7 of 7 items passed, 1276 s
    PASS  power        4 of 4 items passed, 1335 s
    PASS  placement    4 of 4 items passed, 1395 s
    PASS  crossings    7 of 7 items passed, 1600 s
    PASS  parasitics   3 of 3 items passed, 1628 s
    PASS  slack        36 of 36 items passed, 1629 s
    PASS  electrical   13 of 13 items passed, 1629 s
    PASS  corners      11 of 11 items passed, 1629 s
    PASS  grid         7 of 7 items passed, 1630 s
    PASS  gatesim      24 of 24 items passed, 1966 s
    PASS  macros       7 of 7 items passed, 2178 s
    PASS  ir           2 of 2 items passed, 2244 s
    PASS  mutants      2 of 2 items passed, 3995 s
    PASS  clocks       10 of 10 items passed, 4192 s
    PASS  exceptions   3 of 3 items passed, 4192 s
    PASS  constrained  19 of 19 items passed, 4194 s
    PASS  sdc          21 of 21 items passed, 4206 s
    PASS  routing      6 of 6 items passed, 4709 s
    PASS  drc          3 of 3 items passed, 6299 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dfe_lane: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=800 bench_latency_cycles=6 synth_cells=5384 die_area_um2=1.7346e+05 core_area_um2=1.7341e+05 cell_area_um2=1899.9 wire_length_um=1.7855e+05 power_mw=8.4374 period_ns=0.941 setup_slack_ns=0.08184 hold_slack_ns=0.002226 timed_endpoints=24116 exceptions=26 excepted_endpoints=258 max_delays_ns=31.116
    SIGNOFF FAIL dfe_array (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote its figures to runs/signoff.csv. Its power figure, 8.44 mW, is the top's own
logic alone, since the tile's sign-off folder held no power report then; the csv keeps
release 1.5's 311.854 mW in that row, and the next whole run of the 16-lane top must renew it.

