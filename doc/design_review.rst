Egeria-DFE design review
========================

The plan was reviewed twice by reading it against the requirements, before any RTL was written,
and the hold budget of release 1.2, which changed the timing budgets, the 8-lane part and the
east outputs' hold share of release 1.5 were reviewed the same way.
Each row gives the failing case that was shown, its severity, the fix that the specification now
carries, and the test or run that covers it. The status says whether that test or run has been
run on the design as it stands, and with what result.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 25 25 22 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - A 345 ps top tree cannot reach the farthest tile 1 mm away; with the 5% late derate the 595 ps insertion cap is exceeded.
     - Top tree 340 ps and tile 200 ps nominal at SS; SLVT buffers on a double-width M7 trunk, one buffer per arm at each branch.
     - The project's insertion and skew script on the flat layout; the tile's own insertion figure.
     - Passes: 512.8 ps late-derated insertion, 51.4 ps skew (array run 003).
   * - R2
     - high
     - Port registers spread over the tile's 80 ps window miss sign-off's 47 ps limit on port registers.
     - The tile's port registers are balanced as one group within 25 ps of their mean.
     - Sign-off clocks check on the tile; the spread printed by the insertion script.
     - Passes: 7.1 ps port-register skew at sign-off (lane runs 004 to 006), 4.2 ps off the mean in the script (release 1.1 sign-off run).
   * - R3
     - high
     - A register reset alone lets a late completion acknowledge the next transfer; a core reset returns reset data.
     - Idle flag from the core side gates new requests; completion dropped when the request falls; read data with no reset.
     - Array bench runs ``reset_reg`` and ``reset_core``, each reset in every cycle of a transfer.
     - Passes (sign-off bench check).
   * - R4
     - high
     - Closed clock gates during reset keep the table and sequencers unknown.
     - Every clock gate's enable includes the reset.
     - Lane bench runs ``reset`` and ``thresholds``; array run ``resets`` from random states, also in four states.
     - Passes (sign-off bench check; four-state simulator).
   * - R5
     - medium
     - One register for enable, step and error limit lets the sequencer overwrite the host's limit.
     - Adaptation control written by the sequencer, error limit by the host; host writes to adaptation control only while the sequencer is off.
     - Array bench run ``sequencer``.
     - Passes (sign-off bench check).
   * - R6
     - medium
     - Frame carried in the request bundle stops at the addressed tile and bunches reports.
     - Separate frame ports forwarded at every hop; report count saturates at 1023.
     - Array bench run ``frames``; lane bench run ``reports``.
     - Passes (sign-off bench check).
   * - R7
     - medium
     - Location stitching can end the reg_clk segment on a synchronizer's first stage.
     - Synchronizer stages kept consecutive and in order; no segment ends on a first stage.
     - The top's chain check in its placement stage; sign-off crossings in both modes.
     - Chain check passes; sign-off crossings pass at both levels (lane run 004, array run 003).
   * - R8
     - medium
     - Outline fixed from the first synthesis lands the routed tile at 63 to 73%.
     - ``ERR_SLICERS`` set first; outline fixed from a placed run with scan.
     - CI floorplan check of utilization; the runs table's areas.
     - Passes; lane run 001.
   * - R9
     - medium
     - Tile outputs straight from flip-flops fail the electrical check at every port.
     - A buffer at every tile pin that switches.
     - Sign-off electrical check on the tile.
     - Passes (lane run 004).
   * - R10
     - medium
     - Views with derates, derated again at the top, are 18 ps pessimistic; without, the top misses the tile's internal derate.
     - Views written one corner a session, without driving cells; see S1 for the derates.
     - The project's flat-versus-model comparison of every tile boundary path.
     - Passes: worst difference 3.2 ps over 92,160 pin slacks on sign-off's extraction (array run 005; 2.7 ps on the flow's earlier extraction, array run 004). It failed at 65.1 ps in array run 003, before both analyses took one port-budget reference and the views their derates.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 25 25 22 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - high
     - One late-derated model per corner overstates hold slack on every chain hop by at least 20 ps; early values would make setup optimistic.
     - Views are written with the tile's derates in force, which the writer applies to the setup and hold arcs alone, and the top derates the tile instances by 5% early and late like any cell, which scales the arcs to the outputs.
     - The project's flat-versus-model comparison of every tile boundary path, setup and hold, in both modes.
     - Passes as for R10. Flat timing passes on the flow's extraction, which is now sign-off's (setup +40.6 ps at SS, hold +8.4 ps at FF, array run 005); on release 1.0 it missed hold by 10.3 ps on sign-off's extraction.
   * - S2
     - high
     - A sequencer write queued behind others lands after a later, acknowledged host write to the same lane.
     - The host write that sets a sequencer's state carries that lane's write itself, clears the pending write and is acknowledged only after the lane has answered.
     - Array bench run ``sequencer``.
     - Passes (sign-off bench check).
   * - S3
     - high
     - A core reset after ``reg_ack`` rose makes the core side perform the write again.
     - The request is withdrawn when the completion is seen; the core side waits LANES + 6 cycles after reset, longer than the withdrawal.
     - Array bench run ``reset_core``.
     - Passes (sign-off bench check).
   * - S4
     - medium
     - Views written in functional mode have no arcs on ``scan_in``, so tile-to-tile scan links go unchecked in shift mode.
     - Views written with ``scan_en`` free, so both functional and scan arcs exist; every ``scan_in`` must have setup and hold arcs.
     - Check of the views for arcs on every ``scan_in``; flat comparison in both modes.
     - The views check passes (16 scan inputs with setup and hold at each corner), and the flat comparison passes in both modes as for R10.

Third review: the hold budget
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 25 25 22 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - H1
     - medium
     - The tile's -34 ps covers the worst lane of one clock tree with 2 ps to spare. A rebuilt top whose lane pin comes 14 ps later, inside the 20 ps matching of the tile pins, asks 46 ps of that lane, and neither the top's repair nor its sign-off through the views sees the miss.
     - The top's ECO, on sign-off's extraction, holds the west inputs to what flat timing asks beyond the views, the strip's offset and the views' error; the specification's derivation rests on the measured figure at FF and names the build it came from.
     - The flat timing script; the ECO's hold check.
     - Passes: flat timing hold +2.2 ps at FF, west inputs at +8.1 ps at least (array run 006).
   * - H2
     - medium
     - The skew argument covered tile to tile only. The strip's flops come 29 ps after the tiles' registers at SS, so a tile spread of 70 ps, inside its 80 ps, would put the block's skew over 100 ps.
     - The block's skew is measured over every flop, strip included, by the project's clock insertion script, and the specification says so.
     - The clock insertion script.
     - Passes: 73.1 ps (array run 006).
   * - H3
     - low
     - Chain and scan hops are repaired through the views with margins at the measured loss, so a hop can end at 0 ps in the views and some ps below in flat timing, within the 10 ps agreement.
     - None in the repair: flat timing is the pass criterion on every boundary path, hops included, and the views' error is bounded by the comparison.
     - The flat timing script; the model against flat timing script.
     - Passes: flat timing hold +2.2 ps, views within 2.9 ps (array run 006).
   * - H4
     - low
     - The specification cited one run both for a top without west padding and for one with it, and its sizes still gave the hold buffers of the west allowance.
     - The figure names build A1 of array run 006 and is a difference in slack over the same paths; the sizes give array run 006's hold buffers.
     - Reading of the specification.
     - Fixed in the text.

Fourth review: the 8-lane part
------------------------------

The specification's section on the 8-lane part was reviewed once, by reading it with the
sections that it depends on, the interface manual's register map and the requirements. The
first trial layout of the part (array8 run 001) was built while the review ran, from the same
scripts, and its measured figures went into the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 25 25 22 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - P1
     - medium
     - A write to ``SEQ_CTRL[9]`` (0x0019) at 8 lanes. The chain master's description gives only the rule that sends ``ADAPT_CTRL`` down the chain with hop 9, which no tile answers, so ``reg_ack`` would never rise. At 16 lanes every address from 0x0010 to 0x002F has a lane, so no 16-lane run can tell.
     - The specification states the rule: the chain master decodes a top register of a lane only below ``LANES``, so the access goes on no chain and completes in its grant cycle with data 0. The RTL's decode was read and does this.
     - The register map script (``make checks8``, and CI at both tops' RTL). It writes and reads every address of lanes 8 to 31, ``SEQ_CTRL[8]`` to ``SEQ_CTRL[15]`` and ``ERR_COUNT[8]`` to ``ERR_COUNT[15]`` among them, and requires data 0 and an acknowledge within 10 ``reg_clk`` cycles. Its self-test refuses a chain master that sends these accesses down the chain (no ``reg_ack`` for lane 8) and the 16-lane top under the 8-lane map. At 8 lanes the array bench takes every access that its 16-lane runs make to lanes 8 to 15 as one to a lane without a tile: acknowledged within the slowest access to a lane with a tile (10 ``reg_clk`` cycles), data 0, and a write read back as 0. Six runs address lanes without a tile at 8 lanes (169 accesses in all, lanes 8 to 14, 16, 17, 24 and 31, ``SEQ_CTRL[12]``, ``SEQ_CTRL[13]``, ``ERR_COUNT[8]`` and ``ERR_COUNT[9]`` among them): ``workload``, ``top_registers``, ``lane_registers``, ``adaptation``, ``frames`` and ``sequencer``. All 12 runs pass at 8 lanes. The bench refuses a chain master that keeps a write to lane 9's ``ERR_LIMIT`` (``make ci-array-lanes8-kept-write``).
     - Fixed and tested: ``PASS register_map: dfe_array8, 496 addresses of lanes 8 to 31 read 0 after a write``.
   * - P2
     - medium
     - The section named no run that measures the part's 400 symbols a cycle or gives its activity for power, nor its sign-off configuration, scan shift, four-state run, flat comparison, insertion script, CI steps or hand-off, and the interface manual gave neither the part's ports nor its ``ID`` value.
     - A verification table in the section, and the part's ports and ``ID`` (0x0000_1608) in the interface manual.
     - Reading of both documents.
     - Fixed in the text.
   * - P3
     - low
     - The strip at 8 lanes holds 683 flip-flops and 19 clock gates against 1,091 and 35, so its tree differs, and the 16-lane strip's offset of 28 to 29 ps cannot be carried over to the east outputs' hold allowance or the skew.
     - The offset is measured on the part's tree. Repair already takes it from the built tree at each run.
     - The clock tree stage's report; the clock insertion script.
     - Measured: 10.0 ps at SS and 16.9 ps at FF, skew 35.4 ps over every flop by the clock insertion script (array8 run 001).
   * - P4
     - low
     - The latest sink was planned near 420 ps late-derated, but 589.2 ps less 1.05 x 146 ps is 436 ps, and the neighbours' window moves by about 146 ps at SS and 110 ps at FF, not by one figure.
     - The plan gives 436 ps and the window's shift by corner.
     - The clock insertion script.
     - Measured: 387.9 ps late-derated at SS (array8 run 001).
   * - P5
     - low
     - The argument for a transfer in flight compared 14 ``clk`` cycles (13.2 ns) with three ``reg_clk`` cycles (12 ns) and left out the synchronizer that brings the withdrawn ``xreq`` into ``clk`` (2.8 ns), so as written it fails at 8 lanes.
     - The argument counts from the cycle in which the reset takes effect, 20 ``clk`` cycles (18.8 ns) against 14.8 ns, which holds for 4 lanes or more.
     - The bench's ``reset_core`` and ``resets`` runs at 8 lanes.
     - Fixed in the text, and both runs pass at 8 lanes (sign-off's bench check of ``dfe_array8``).

Fifth review: the east outputs' hold share
------------------------------------------

The change that gives the tile the east outputs' hold requirement was reviewed before its first
build, against release 1.4's layouts. The review worked lanes 0, 7, 8 and 15 of the 16-lane top
and lanes 0 and 7 of the part through it with the open static timer on the flow's extraction,
and read the rest. The change then reviewed carried a share of 70 ps; the share of 43 ps that
was built follows from E8 and the builds of array run 007.

.. list-table::
   :header-rows: 1
   :widths: 5 8 25 25 22 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - E1
     - high
     - Lane 15 of the 16-lane top, ``fec_data[1593]``, FF. The flow's timer takes the east outputs' reference register at its late arrival (required 414.7 ps, slack 20.8 ps), sign-off's timer at its early arrival and from another flop of the strip (required 359.4 ps, slack 76.2 ps). The derivation gave the flow's figures (67.1 ps at lane 15) as what the top asks, where sign-off's timer asks 12.3 ps.
     - The specification names the timer of its table, gives sign-off's figures beside it and says why the share follows the stricter: the flow repairs against it and the project's flat timing script runs it. ``make east-hold`` reports both timers.
     - ``make east-hold``.
     - Fixed: both timers reported on release 1.4's layouts and on array run 007's.
   * - E2
     - high
     - The integration notes kept the part's 497 east hold buffers at the top and gave only the west inputs' share, though the FEC's windows move: the tile's delay cells slow the east outputs at SS and FF.
     - The integration notes give the east share and the windows of release 1.5 beside release 1.4's.
     - The hand-off check's window lines.
     - Fixed from release 1.5's run.
   * - E3
     - medium
     - At 70 ps, lane 15 kept 0.9 ps beyond the ECO's margin on a tile that the change rebuilds, and a tile tree 1 ps faster would have the top pad lanes 14 and 15 again.
     - The share keeps 4 ps for the rebuilt tile's tree, twice the 2.3 ps that the tile's insertion moved between lane runs 006 and 007, and the asks are measured again on the rebuilt layouts.
     - ``make east-hold`` and ``make hold-budget`` on array run 007.
     - Measured on array run 007: the part's top pads no east output.
   * - E4
     - medium
     - Port buffers moved to placement met its setup repair, which may remove a buffer (array run 006 saw one removed at the top); the clock tree stage's check would then stop the run, or hold repair would pad the bare port.
     - The port buffers stay at the clock tree stage. Placement instead keeps its repair off the 16 scan inputs' nets, whose bare ports had taken its 4 hold buffers.
     - The clock tree stage's port buffer check; the hold budget's placement row.
     - Fixed: the tile's placement inserts no hold buffer (lane run 008).
   * - E5
     - medium
     - The stage credits of 5 and 9 ps were said to keep the top from padding any east end that meets its hold once extracted, and to be a 95th percentile of the error. The median gain is 8.6 ps, so the clock tree stage still pads some ends, and the figure is the gain that 95% of the ends reach.
     - The settings and the specification give the figures as measured (95% of the east ends gained at least 5.4 and 9.8 ps, none less than 4.6 and 8.9 ps) and leave the rest to the ECO.
     - ``make hold-budget`` (the ECO's column of the east outputs).
     - Fixed in the text; the ECO padded no east output at either top (array run 007).
   * - E6
     - low
     - The 0.4 fF bound rested on one slew buffer that repair put on lane 0 of the 16-lane top (0.45 fF in all), and the flow keeps no load above it.
     - The bound is derived from the smallest buffer that the top can place at a tile pin (HB1, about 0.35 fF) and the shortest wire from the pin (0.1 fF).
     - Reading of the specification.
     - Fixed in the text; not checked by a script.
   * - E7
     - low
     - One value serves both corners, so a few bits that need no delay at FF sit under the tile's margins at SS and are padded for SS alone, where the top asks less.
     - Accepted and stated in the specification.
     - The hold budget's count of the tile's east hold buffers.
     - Stated.
   * - E8
     - low
     - At 70 ps an HB4 port buffer adds only about 19 ps at FF to the HB1, so about 70 of the 101 bits need one more cell in every tile: 560 in the part's tiles against the 497 that its top drops. Several figures of the table differed from the report by 0.1 ps, and the trunk was given as 250 ps.
     - The share is the part's whole requirement, 43 ps, which the port buffers carry alone, and the 16-lane top pads its lanes 8 to 15 beyond it. The figures follow the report.
     - Array run 007, which built both shares on one placement.
     - Fixed: on one placement the tile took 47 hold buffers more at 43 ps and 180 at 74 ps than with no share.

Surviving mutants
-----------------

The sign-off mutant check passes at both levels with the survivors below (closure's sign-off
run and release 1.1's: tile 30 of 30 and 18 of 20, array 27 of 30 and 19 of 20). The command's
proof step, which replaces a survivor that changes no output under any inputs, did not try the
array's survivors: run alone at 4 jobs it flattened the array (16.4 GB) and then declined the
proof as too large, in the closure's run it was killed by memory, and in release 1.1's run it
declined again ("the design is too large"). Each survivor was
built as a copy of the RTL with its single change and simulated beside the unmutated RTL on the
same stimulus, with every output compared in every cycle, valid or not, from the end of the
first reset. The tile was driven for 200,000 to 1,000,000 cycles a run with resets of 4 to 12
cycles, requests in the first cycle after each reset, forwarded requests, responses and
reports, idle fields that change in every cycle, frame pulses of every period and adaptation
with table writes meeting updates. The array was driven for 200,000 core cycles in each of
three runs per survivor: with core and register resets alone and together, at their minimum
lengths and longer and in every phase of a transfer, and without resets. The host kept to the
four-phase handshake and raised each request as early as it may, with sequencer states and
short acquisitions, ``ERR_COUNT`` clears meeting reports and accesses to lanes 0 to 31. In every
run the changed signal of the mutant differed from the unmutated one in many cycles, and only
array 12 changed an output, and only once the host moved its fields during a transfer.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - level, mutant
     - change
     - test that catches it, or why none can
   * - tile 91
     - threshold master's gate always open
     - None can. The master loads in the cycle after every table write or update and in every
       cycle of reset, so an extra load writes the value already held. The two differ only
       after a reset of one cycle, which leaves the reset table with the old thresholds in the
       unmutated tile, and the interface requires ``rst_in_n`` low for at least 4 cycles.
       Resets of 2 and 3 cycles showed no difference either.
   * - tile 103
     - replicas' gate always open
     - None can. The replicas load in the cycle after every load of the master and in every
       cycle of reset, so from the first reset on both versions hold the master of the cycle
       before. No difference was seen, also with resets of 1 to 3 cycles.
   * - array 17
     - test enable tied high at lane 7's replica gate 4
     - None can, as for tile 103.
   * - array 1
     - test enable inverted at lane 0's error-slicer gate, which opens it in every cycle
     - None can. The sum registers take the error slicers' outputs only in the cycle after
       ``decision_valid``, when both versions have loaded them, and in reset, whose sums are
       never used. The extra loads fall in cycles without ``decision_valid``.
   * - array 9
     - the top's request register loads in every cycle
     - None can. The request fields reach only the chain, which has no array port. A tile reads
       them only in the cycle after a valid request, which both versions load in its grant cycle,
       and otherwise passes them to lane 15's request outputs, which the array leaves open.
   * - array 12
     - ``!xreq`` dropped from the register port's accept
     - Run ``reset_core``. The port takes the host's fields only when it accepts the request
       (Egeria-DFE interface, Register port). The run moves ``reg_addr`` to another register in
       the cycle after the port has taken a read of lane 15, then resets the core, which makes the
       core side copy the request again. The mutant has reloaded its hold registers in the busy
       state and reads the moved address.
   * - array 96
     - lane 14 forwards its own requests
     - None can. Lane 15 receives them with ``hop`` 15, does not answer them and passes them to
       its request outputs, which the array leaves open.

   * - part 2
     - ``!xreq_sync`` dropped from the core side's idle flag
     - None can. The flag stays high for one more ``clk`` cycle after the core side takes a
       request. That pulse reaches the ``reg_clk`` side no earlier than the edge at which the
       fastest transfer completes, while ``xreq`` is still high, so the port could act on it
       only after a ``reg_rst_n`` shorter than its 4-cycle minimum.
   * - part 3
     - lane 2's error-slicer delay gate 1 always open (its reset term held asserted)
     - None can, as for tile 103. The extra loads rewrite the value that the stage holds, or
       samples that are never sliced.
   * - part 94
     - lane 6's threshold master gate always open
     - None can, as for tile 91.

The part's survivors come from sign-off's mutant check of ``dfe_array8`` (28 of 30 and 19 of
20 caught, with one and two proved equivalent). Their reasons were worked out by reading the
RTL and the interface manual. They were not simulated beside the unmutated RTL as the
array's were.

The tile's and the array's clock-gate survivors (tile 91 and 103, array 1 and 17) also differ
with ``scan_en`` high under functional clocking. That is no functional mode, because the scan
chains exist only in the layout, and the sign-off configuration holds ``scan_en`` at 0.
