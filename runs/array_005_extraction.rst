Array 005: one extraction for the flow and sign-off, the strip's arm and the west hold allowance
==============================================================================================

Release 1.0 passed flat timing on the flow's parasitics (hold +3.8 ps at FF), but a probe on
sign-off's own extraction of the same layouts missed hold at FF by 10.3 ps on the west inputs,
put the strip's flops 30.1 ps after the tiles' registers (5.5 ps on the flow's) and read the
clock insertion as 550.9 ps against 483.0. This record traces the difference to its cause and
gives the runs that decided the fix. Every build here ran ``make lane-all`` and ``make
array-final`` (or ``array-all``) at 6 threads, unless the row says 5; sign-off's extraction of a
layout came from ``signoff run ... --only slack`` on it (folder ``build/so_base``).

The cut layers
--------------

The lead was that sign-off sets a resistance on each cut layer before it extracts (V1 to V3
17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3) while the kit's technology LEF gives
them none, so that the flow's extraction would count every via as a short. It is refuted for
the router's extraction:

- After ``read_db`` of the routed top, without any setting, the router's database already held
  V1 at 17.2 ohm, V4 at 11.8 and V6 at 8.2: the platform's RC settings, which every stage
  sources, set them (``set_layer_rc -via``, in kohm).
- The router's extraction of the top with the cut resistance set again by script gave a SPEF
  identical to the one without it (``cmp``, 19,574,474 bytes each).

The flow now sets the cut layers' resistance itself before every extraction, from the same
platform figures (flow/common/extraction.tcl), so that it no longer depends on that side
effect; V9, which the platform leaves out, takes V8's, as in sign-off.

The wires
---------

The difference lies in the wires, and in the extractor. On the top's trunk arm
``clk_trunk_4_7_1`` (closure's layout: one BUFx16f driving two, a 122.75 um run on M7, 160 nm
wide, and three via stacks from M1 to M7):

====================================  ==========  ==========  ==========
figure                                router      sign-off    by hand
====================================  ==========  ==========  ==========
resistance of the M7 run              307 ohm     1,537.6     see below
resistance of the whole net           620.3 ohm   1,922.5     
capacitance of the whole net          24.2 fF     12.9 fF     
====================================  ==========  ==========  ==========

By hand: 122.75 um at the platform's 12.53 ohm per micron for M7 is 1,538 ohm, which is
sign-off's segment; 122.75 / 0.16 squares at 0.401 ohm a square is 307.6 ohm, which is the
router's seven segments of 43.87 ohm. Sign-off's extractor takes the rules' resistance per
micron whatever the wire's width; the router's scales it with the drawn width. A build with
the trunk at the default width (build B below) gave the same arm 1,523 ohm in sign-off's
extraction, against 1,537.6 at 160 nm. The three via stacks come to 3 x 83.4 ohm by hand
(V1 to V3 at 17.2, V4 and V5 at 11.8, V6 at 8.2), which both extractions hold within the
rest of the net (313 ohm in the router's, 385 in sign-off's, with the lower layers' pieces).

Net by net, with ``scripts/spef_compare.py`` (the clock nets are those that the DEF marks
``USE CLOCK``; all signal nets compared), on the closure's layouts:

==========  ======  ======================  ===========================  ============================
level       nets    beyond 1%               resistance summed            capacitance summed
==========  ======  ======================  ===========================  ============================
dfe_array   clock   243 of 243              197,493 against 244,842 ohm  1,603.5 against 1,241.4 fF
dfe_array   signal  30,064 of 30,739        6.61 against 6.69 Mohm       21,775 against 20,949 fF
dfe_lane    clock   184 of 185              315,419 against 322,808 ohm  808.6 against 726.4 fF
dfe_lane    signal  26,743 of 26,755        8.61 against 8.79 Mohm       27,298 against 24,959 fF
==========  ======  ======================  ===========================  ============================

The largest differences on the top's clock nets were -72.1% in resistance
(``clk_trunk_8_15_0``) and +87.5% in capacitance (``clk_trunk_4_7_1``); on signal nets -9.1%
and +115% (a net of 0.09 fF). The router's extraction does not agree with sign-off's on any
kind of net, so no per-layer setting would make it agree.

The fix: the ECO and final stages of both levels write their DEF and run the open extractor
that sign-off runs, on it, with the kit's rules and the cut resistance
(flow/common/extract_def.tcl). On the closure's top this gave a SPEF equal to sign-off's byte
for byte but for the date line. The views, the hand-off set and the project's checks read the
final stage's parasitics, so they all read sign-off's. The ``extraction`` check compares the
two in every ``make checks`` after a sign-off run.

The trunk and the strip's arm
-----------------------------

With one extraction, the closure's flow put the strip's flops 31.3 ps after the tiles'
registers at FF, and its ECO found hold missed by 18.1 ps on 762 ends and repaired it with
1,310 cells, which took setup from +92.9 to +4.2 ps. The clock path of a strip flop at FF
(project's clock path trace, sign-off's extraction) showed the cause: the strip's arm was one
wire of 270 um on M7 and 29 um on M6 from the branch of lanes 0 to 3 to the tap, 52.4 ps with a
slew of 169 ps at the tap, where a tile's arm has a repeater for every lane pitch.

A second cause of the offset lay in the estimates. The tree was balanced at the clock tree
stage on global-route estimates, which halved the resistance of the 160 nm trunk; the tiles'
registers then read 296 ps at FF there and 336 ps once extracted.

Builds of the top, each as far as the final stage (offsets are the strip's mean flop arrival
less the tiles' mean register arrival, on sign-off's extraction; "top hold" is the top's own
hold at FF with the views, after the ECO; flat hold from the project's flat timing script):

==================================================  ==============  =======  =========  ========  =========  ==========
build                                               strip - tile    setup    top hold   flat      insertion  hold
                                                    SS / FF (ps)    SS       FF         hold FF   late SS    buffers
==================================================  ==============  =======  =========  ========  =========  ==========
closure's flow, sign-off's extraction (probe)       n/a / +30.1     +79.4    +5.7       -10.3     550.9      3,812
closure's flow, extraction in the flow              +23.5 / +31.3   +4.2     +8.2       not run   567.7      not kept
A: arm from lanes 0 to 3 with a repeater            +19.0 / +22.2   -92.8    +7.6       not run   561.1      not kept
   (ECO with repair_design; see the ECO below)
B: A at the trunk's default width                   +20.7 / +23.2   +89.0    +7.6       not run   581.2      not kept
C: arm from lanes 0 to 7, a repeater a lane pitch   +18.3 / +20.3   +87.7    +4.3       not run   582.2      not kept
D: C with one repeater fewer                        +8.9 / +16.6    +57.3    +2.4       -13.7     568.4      not kept
F: D, allowance 24                                  +7.4 / +15.5    +67.8    +1.5       -2.6      569.0      not kept
G: F, ECO hold check with the allowance             +7.4 / +15.5    +67.8    +8.0       +8.0      569.0      not kept
H: G, allowance 19 (5 threads; this layout at 6)    +6.9 / +14.7    +84.0    +8.2       +8.4      566.1      9,506
==================================================  ==============  =======  =========  ========  =========  ==========

At the trunk's default width (B) the tiles' registers read 352.8 ps at FF after the tree and
350.9 ps once extracted. The tap at the strip's end costs a stage that a tile's pin buffer,
beside its last repeater, does not, so the arm of D has one repeater fewer than the lane
pitches it spans.

The ECO
-------

In build A the top's ECO met 2 hold ends at -0.1 ps and ran repair_design first, which found
slew and long-wire faults by its own estimates on a layout that had none on the extraction,
buffered 74 nets, and left a register-port path (``g_lane[0]`` ``rsp_out_rdata`` into
``u_crossing.core_rdata``) 205 ps short; setup ended at -92.8 ps. The ECO now repairs only the
kind of check that fails (flow/common/eco.tcl).

Build D passed the top's own hold with the views, but flat timing missed by 13.7 ps at FF on
west inputs, and by 2.6 ps with an allowance of 24 (F). The routing stage's repair takes the
west inputs' hold early by the allowance on global routes, and detailed routing took up to
11.5 ps of it back on 1,036 ends. The ECO's hold check now takes the west inputs early by the
allowance too (G), and repaired those ends with 1,884 cells.

The allowance
-------------

The west hold allowance covers what flat timing sees and the top with the views does not: the
offset of the strip's flops, from whose mean the top's port budgets count, after the tiles'
registers, from which flat timing's count, at FF, and the views' worst error against flat
timing. On build G those were 15.5 ps and 3.2 ps: 18.7 ps, rounded up to 19 (build H, whose
layout the final build repeats at 6 threads).

===================================  ====================  ====================
figure                               release 1.0           this build
===================================  ====================  ====================
strip - tile registers, FF           +4.8 ps (router's)    +14.7 ps (sign-off's)
                                     +30.1 ps (sign-off's)
strip - tile registers, SS           -7 ps (router's)      +6.9 ps
views against flat timing            2.7 ps                3.2 ps
west hold allowance                  8 ps                  19 ps
hold buffers inserted by repair      3,812                 9,506
cells of the top                     21,028                28,169
flat hold at FF (sign-off's)         -10.3 ps              +8.4 ps
flat setup at SS (sign-off's)        +40.6 ps              +40.6 ps
insertion, late-derated at SS        550.9 ps              566.1 ps (limit 595)
skew across strip and tiles          47.4 ps               47.8 ps (limit 100)
===================================  ====================  ====================

Figures of this build from the project's scripts on its final layout (``make
check-flat_timing``, ``check-model_vs_flat``, ``check-clock_insertion``): flat setup +40.6 ps
at SS and hold +8.4 ps at FF in both modes; views within 3.2 ps of flat timing over 92,160 pin
slacks; insertion 566.1 ps late-derated and skew 47.8 ps. The hold buffers are the sum of the
repair's RSZ-0032 counts in the clock tree (6,390), routing (597) and ECO (2,519) stages.
