Egeria-DFE design review
========================

The plan was reviewed twice by reading it against the requirements, before any RTL was written.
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
     - Passes: 7.1 ps port-register skew at sign-off (lane run 004), 4.8 ps off the mean in the script.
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
     - Fails: worst difference 65.1 ps against 10 (array run 003); still open, listed as ``model_vs_flat``.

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
     - Views are written without derates, and the top derates the tile instances by 5% early and late like any cell, so both checks see the same arc scaling as flat timing.
     - The project's flat-versus-model comparison of every tile boundary path, setup and hold, in both modes.
     - Fails as for R10; flat timing itself passes (hold +4.3 ps at FF). Still open, listed as ``model_vs_flat``.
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
     - The views check passes (16 scan inputs with setup and hold at each corner); the flat comparison fails as for R10.

Surviving mutants
-----------------

The sign-off mutant check passes at both levels, with these survivors. The bench may not
observe internal signals, and each survivor changes no port under the stimulus that the
interface allows, so none of them has a test. The reasons were found by reading the RTL, and
each survivor was also simulated against the unmutated RTL on random legal stimulus (11 tile
runs of 100,000 to 200,000 cycles, 3 array runs of 100,000 cycles) with no output difference.
A check of the clock-gate enables against the rule in the specification (Lane datapath,
Thresholds and replicas) would catch the first five; it is not written.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - level, mutant
     - change
     - why no port sees it
   * - tile 91
     - threshold master's gate always open
     - every extra load writes the value already held, because the table changes only through writes, updates or reset, which open the gate anyway
   * - tile 103
     - replicas' gate always open
     - the master changes only in a cycle after its own gate was open, when the replicas load anyway
   * - array 17
     - test enable tied high at lane 7's replica gate 4
     - as tile 103
   * - array 1
     - test enable inverted at lane 0's error-slicer gate
     - the extra loads are read only on cycles where both versions hold the same data
   * - array 9
     - the top's request register loads every cycle
     - tiles read the request fields only with ``req_valid``, and in the grant cycle both versions load the same values
   * - array 12
     - ``!xreq`` dropped from the register port's accept
     - the extra accept reloads the hold registers from fields that the host must hold until ``reg_ack``
   * - array 96
     - lane 14 forwards its own requests
     - lane 15 passes them to its request output, which the array leaves open

