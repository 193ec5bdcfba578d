Array 004: views within 3 ps of flat timing, and one port-budget reference
=========================================================================

The comparison of the tile's views with flat timing failed in array run 003 at 65.1 ps
against 10, with 71,192 of 92,160 pin slacks over. Three causes were named there. Each was
traced on a path of the layout of array run 003 before anything changed.

Reference of the port budgets
-----------------------------

The worst pin, ``g_lane[15].u_lane/scan_out[11]`` (hold at SS), had the same data arrival in
both analyses, 598.1 ps flat and 598.0 ps with the views. The difference lay in the capture
side. The constraints count port budgets from the register nearest the mean clock arrival.
Flat timing takes that mean over every flop and chose a register in tile 15
(``u_error.gen_delay[1].delayed_samples[1]``), whose clock path shares the trunk and the
tile's own root with every path of tile 15::

    flat:   473.0  clock at the reference register (tile 15)
            -42.9  clock reconvergence pessimism
            438.1  data required time              slack 160.0
    views:  495.0  clock at the reference register (g_error_counter[3], strip)
              0.0  clock reconvergence pessimism
            503.0  data required time              slack  95.0

The comparison now times both analyses from one reference. Its views session records the
register and the mean arrival that the constraints take at the top, and its flat session is
given the same ones. Flat timing itself keeps the constraints as they are.

Arcs of the views
-----------------

With one reference, every tile output agreed within 1 ps, and every tile input read 10 to 16 ps
optimistic at SS and 5 to 10 ps at FF, in setup and in hold alike. An input's setup and hold
arcs hold the tile's own capture latency (about 150 ps at SS), and flat timing takes that
latency early for setup and late for hold, while the views were written without derates and
the top's cell derate does not reach check arcs. The views are now written with the tile's
5% derates in force. The view writer applies them to the check arcs only, and leaves the arcs
from ``clk`` to the outputs, which the top derates like any cell, as they were. A trial in
which the top also took its derate off the tile instances moved the error to the outputs
(12 to 19 ps), and was dropped.

Scan-out hold of tile 15
~~~~~~~~~~~~~~~~~~~~~~~~

The 65 ps of tile 15's ``scan_out`` hold at SS was the reference register's common path (the
first cause), not an arc of the views: both data arrivals matched within 0.1 ps.

Result on the layout of array run 003, views of lane run 005::

    92160 slacks compared, 0 over 10.0 ps, 0 timed flat only, 0 timed by the views only
    PASS model_vs_flat: worst difference 2.7 ps (limit 10) at g_lane[9].u_lane/req_out_wdata[16], hold in func at ss

Strip against tiles, and the west inputs' hold
----------------------------------------------

Flat timing counts the port budgets from every flop, which the tiles' registers dominate, and
sign-off at the top counts them from the strip's flops. On array run 003 the strip's flops
came 21 ps after the tiles' registers at SS (461.0 against 440.1 ps) and 19 ps at FF (298.8
against 279.9 ps). The flow balanced the strip to the latest of the tile's registers, which
the view's latest clock tree path gives (154 ps at SS), where the mean over the tile's flops
is 141 ps. Repair took the west inputs' hold 30 ps early to cover that and the views' error.

The balance target is now the middle of the view's earliest and latest registers, and the
strip's arm leaves the trunk one branch higher. Four builds of the top were made against the
new views, each as far as the final stage:

=====================================  ===========  ==========  ==========  ==========  ===========
build                                  strip - tile hold cells  top hold    flat hold   tile pins
                                       at SS / FF               (FF, flow)  (FF)        at SS
=====================================  ===========  ==========  ==========  ==========  ===========
array 003 (arm at lanes 0 and 1, 30)   +21 / +19    5,736       +4.3        +4.3        298 to 301
no arm buffer, tap on lanes 0 and 1    -2 / +9      1,884       +6.1        not run     298 to 319
arm buffer alone, no tap               +29 / +22    not kept    +6.6        not run     298 to 302
arm from lanes 0 to 3, allowance 3     -6 / +5      1,512       +2.7        -1.6        298 to 302
same, allowance from the flow's        -6 / +4      5,655       +6.0        +6.0        298 to 302
estimate at each stage (12, then 20)
same, allowance 8 (this run)           -7 / +4      3,812       +5.9        +3.8        298 to 302
=====================================  ===========  ==========  ==========  ==========  ===========

Without the arm's buffer the strip's wire loaded the branch of lanes 0 and 1, and their clock
pins came 19 ps late. Without the tap the tree builder grew the strip's tree from the branch
point, 150 um away, and the strip came later than before. The estimate at each stage read the
offset from global routes (17 ps at routing against 4 ps once extracted), and padded as much
as before. The allowance is therefore a fixed 8 ps: the 4.8 ps by which the strip's flops
followed the tiles' registers at FF once extracted, on the build with an allowance of 3, and
the 2.7 ps of the views' worst error.

Figures of the final build (``make array-all``, flow reports): setup +56.9 ps at SS, hold
+5.9 ps at FF, 21,028 cells, clock insertion 483.7 ps late-derated at SS and skew 31.6 ps
(the project's clock insertion script on the trial with the allowance from the flow's
estimate). Setup fell from +75.2 ps because the strip's flops are now 30 ps earlier, which
paths from the tiles into the strip pay for. The ECO stage found nothing to fix and passed the
routed database through.
