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
     - Not built yet.
   * - R2
     - high
     - Port registers spread over the tile's 80 ps window miss sign-off's 47 ps limit on port registers.
     - The tile's port registers are balanced as one group within 25 ps of their mean.
     - Sign-off clocks check on the tile; the spread printed by the insertion script.
     - Not built yet.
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
     - Chain check passes on the placed top; crossings not run yet.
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
     - Not run yet.
   * - R10
     - medium
     - Views with derates, derated again at the top, are 18 ps pessimistic; without, the top misses the tile's internal derate.
     - Views written one corner a session, without driving cells; see S1 for the derates.
     - The project's flat-versus-model comparison of every tile boundary path.
     - Not run yet.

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
     - Not run yet.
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
     - Not run yet.
