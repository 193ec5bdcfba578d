Egeria-DFE integration notes
============================

``dfe_array`` is delivered as a hardened top with 16 instances of the hardened lane tile
``dfe_lane``. The FFE abuts the west edge and the FEC sits beyond the east edge. This manual
lists what chip integration receives and what it must provide. Ports and registers are in the
interface manual (Egeria-DFE interface), sizes and budgets in the specification.

Hand-off views
--------------

``make views`` builds every view from a clean checkout, and ``make signoff`` also runs the
sign-off command on both levels and the project's own checks.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - tile abstract
     - ``build/dfe_lane/views/dfe_lane.lef``
     - pins and obstructions, M1 to M6
   * - tile layout
     - ``build/dfe_lane/6_final.gds``
     -
   * - tile netlist
     - ``build/dfe_lane/6_final.v``
     - with scan chains
   * - tile timing
     - ``build/dfe_lane/views/dfe_lane_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - no derates, clock latency in the arcs
   * - tile parasitics
     - ``build/dfe_lane/6_final_ss.spef``, ``_tt.spef``, ``_ff.spef``
     -
   * - top layout
     - ``build/dfe_array/6_final.gds``
     -
   * - top netlist
     - ``build/dfe_array/6_final.v``
     -
   * - constraints
     - ``constraints/dfe_lane_func.sdc``, ``dfe_lane_shift.sdc``, ``dfe_array_func.sdc``, ``dfe_array_shift.sdc``
     - by level and mode

The tile's timing views carry no on-chip-variation derates. A parent that times the tile
through them applies its own 5% early and late derates to the tile instances, as
``dfe_array``'s constraints do, so that setup and hold see the same scaling as flat timing.

Instantiation
-------------

``LANES`` is the only parameter of ``dfe_array`` (16 in this part, 8 in the 800G part). The
tile never knows its lane index, so the same tile serves both parts. Lane 0 is at the south
end, and the top's own logic sits in a strip below it.

Clocks and resets
-----------------

``clk`` enters at the middle of the west edge and ``reg_clk`` on the south edge. The two are
asynchronous; every crossing between them is inside the top. In scan shift both clock pins are
driven from one tester clock at 10 ns, with ``scan_en`` high.

``core_rst_n`` and ``reg_rst_n`` may be asserted and released at any time, each for at least
its minimum length (8 ``clk`` cycles and 4 ``reg_clk`` cycles), with both clocks running.
The register port answers nothing until the core side and the whole chain are out of reset.

Power
-----

The top has M8 and M9 straps over the whole die for VDD and VSS, which reach the tiles' M6
straps and the strip's rails. Signals stay on M1 to M7. The static IR-drop limit is shared as
1% in the tile and 2% at the top.

Scan
----

There are 16 scan chains from ``scan_in[i]`` on the south edge to ``scan_out[i]`` on the north
edge. Each starts with the strip's ``reg_clk`` flops, passes a lockup latch, the strip's
``clk`` flops and then lane 0 to lane 15. Chains are stitched by location in the layout, so
their order is given by the final netlist, not by the RTL. The scan flops of ASAP7 have only an
inverted output, so each chain inverts at every stage.
