Egeria-DFE design review
========================

The plan was reviewed twice by reading it against the requirements, before any RTL was written.
Each row gives the failing case that was shown, its severity, the fix that the specification now
carries, and the test or run that covers it. The status column says whether that test or run has
been run on the design as it stands, and with what result.

First review
------------

====  ========  ==========================================  ============================================  ==================================  ==========================
id    severity  failing case                                fix                                           covered by                          status
====  ========  ==========================================  ============================================  ==================================  ==========================
R1    high      A 345 ps top tree cannot reach the farthest  Top tree 340 ps and tile 200 ps nominal at    insertion and skew script on the    not built yet
                tile 1 mm away; with the 5% late derate the  SS; SLVT buffers on a double-width M7 trunk,  flat layout; the tile's own
                595 ps insertion cap is exceeded             one buffer per arm at each branch             insertion figure
R2    high      Port registers spread over the tile's 80 ps  The tile's port registers are balanced as     sign-off clocks check on the tile;  not built yet
                window miss sign-off's 47 ps limit on        one group within 25 ps of their mean          the spread printed by the
                port registers                                                                             insertion script
R3    high      A register reset alone lets a late           Idle flag from the core side gates new        array bench runs ``reset_reg`` and  see runs/
                completion acknowledge the next transfer;    requests; completion dropped when the         ``reset_core``
                a core reset returns reset data              request falls; read data with no reset
R4    high      Closed clock gates during reset keep the     Every clock gate's enable includes the        lane bench run ``reset``; array     see runs/
                table and sequencers unknown                 reset                                         four-state run after reset
R5    medium    One register for enable, step and error      Adaptation control written by the             array bench run ``sequencer``       see runs/
                limit lets the sequencer overwrite the       sequencer, error limit by the host; host
                host's limit                                 writes to adaptation control only while the
                                                             sequencer is off
R6    medium    Frame carried in the request bundle stops    Separate frame ports forwarded at every       array bench run ``frames``; lane    see runs/
                at the addressed tile and bunches reports    hop; report count saturates at 1023           bench run ``reports``
R7    medium    Location stitching can end the reg_clk       Synchronizer stages kept consecutive and in   scan check in CI; sign-off          not built yet
                segment on a synchronizer's first stage      order; no segment ends on a first stage       crossings in both modes
R8    medium    Outline fixed from the first synthesis       ``ERR_SLICERS`` set first; outline fixed      CI floorplan check of utilization;  see runs/
                lands the routed tile at 63 to 73%           from a placed run with scan                   runs table areas
R9    medium    Tile outputs straight from flip-flops fail   A buffer at every tile pin that switches      sign-off electrical check on the    not built yet
                the electrical check at every port                                                         tile
R10   medium    Views with derates, derated again at the     Views written one corner a session, without   flat-versus-model comparison of     not built yet
                top, are 18 ps pessimistic; without, the     driving cells; see S1 for the derates         every tile boundary path
                top misses the tile's internal derate
====  ========  ==========================================  ============================================  ==================================  ==========================

Second review
-------------

====  ========  ==========================================  ============================================  ==================================  ==========================
id    severity  failing case                                fix                                           covered by                          status
====  ========  ==========================================  ============================================  ==================================  ==========================
S1    high      One late-derated model per corner overstates  Views are written without derates, and the   flat-versus-model comparison of     not built yet
                hold slack on every chain hop by at least   top derates the tile instances by 5% early    every tile boundary path, setup
                20 ps; early values would make setup          and late like any cell, so both checks see   and hold, in both modes
                optimistic                                  the same arc scaling as flat timing
S2    high      A sequencer write queued behind others       The host write that sets a sequencer's state  array bench run ``sequencer``       see runs/
                lands after a later, acknowledged host       carries that lane's write itself, clears the
                write to the same lane                       pending write and is acknowledged only after
                                                             the lane has answered
S3    high      A core reset after ``reg_ack`` rose makes    The request is withdrawn when the completion  array bench run ``reset_core``      see runs/
                the core side perform the write again        is seen; the core side waits LANES + 6
                                                             cycles after reset, longer than the
                                                             withdrawal
S4    medium    Views written in functional mode have no     Views written with ``scan_en`` free, so       check of the views for arcs on      not built yet
                arcs on ``scan_in``, so tile-to-tile scan    both functional and scan arcs exist; every    every ``scan_in``; flat comparison
                links go unchecked in shift mode             ``scan_in`` must have setup and hold arcs     in both modes
====  ========  ==========================================  ============================================  ==================================  ==========================
