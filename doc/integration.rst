Integration notes
=================

Twinflower-XPC is delivered as one hard block, ``xpc_top``, with the eight
tiles and five SRAMs inside it. The chip places four copies, each next to the
64-lane evaluation cluster that it shadows.

Views
-----

``make views`` writes the hand-off views into build/handoff/:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``xpc_top.gds``, with the tiles and SRAM abstracts merged
   * - abstract
     - ``xpc_top.lef``, and ``xpc_tile.lef`` for reference
   * - timing
     - ``xpc_top_{slow,typical,fast}.lib``, each written in a session with that
       corner alone
   * - netlist
     - ``xpc_top.v`` and ``xpc_tile.v``, with scan stitched
   * - parasitics
     - ``xpc_top_{slow,fast}.spef`` and ``xpc_tile_{slow,fast}.spef``
   * - constraints
     - ``xpc_top.{func,shift,capture,bist}.sdc``

The SRAM timing comes from the kit's typical-only views, so every figure that
depends on it is an estimate until a characterized memory replaces the
abstract.

Pins
----

The instruction bus and ``xalarm`` lie on the south edge in lane order, lane 0
at the west end. Lane *l* of ``instr_data`` is bits 50 *l* + 49 to 50 *l*, as
doc/interface.rst gives it. The evaluation cluster must deliver the bundle in
that order, since the pins of one lane lie under the tile column that
evaluates it. AHB-Lite, clocks, resets and test pins lie on the west edge.
Signals use M1 to M7 and M8 and M9 carry power only.

Clocks and resets
-----------------

``core_clk`` must reach the block with the latency that the timing view
states. The instruction inputs are budgeted 400 ps outside the block and
``xalarm`` 445 ps, both against the mean clock arrival at the port registers.
``fabric_clk`` is asynchronous to ``core_clk``, and AHB-Lite has 1.0 ns outside
in each direction. Each reset must be held low for at least 20 ns with both
clocks running.

Power
-----

The block expects the package's bumps at a 50-um pitch, alternating VDD and
VSS, with the first bump at (25, 25) um from the block's origin. Its grid ends
on M9 under the bumps. The static drop limit is shared 1.2% to the top grid
and 1.2% to each tile at the simulated load.

Test
----

The 32 scan chains run from ``scan_in[c]`` to ``scan_out[c]`` and take their
shift clocks from the four ``scan_clk`` pins, which the tester drives a
quarter of the 3.33-ns period apart. Chain *c* shifts on the clock of group
*c* / 4 mod 4 for its tile part and on group 0 for its top part, so the tester
must keep the stagger order (group 0 first). ``test_mode`` stays high through
shift and capture. After ``scan_en`` falls, the block gives itself exactly two
``core_clk`` pulses, so the tester needs no pulse count. The memory test is
started over AHB-Lite (doc/interface.rst, CONTROL bit 1) and takes 20,480
cycles plus a 2,048-cycle clear.
