Integration notes
=================

Twinflower-XPC is delivered as one hard block, ``xpc_top``, 380.70 x 190.35 um,
with its eight tiles and five SRAMs inside. The chip places four copies, each
beside the 64-lane evaluation cluster that it shadows. Signal pins lie on the
south and west edges on M3 to M7, and M8 and M9 carry power only.

Unless stated otherwise, the pin positions and clock figures below come from
the final database, DEF and SPEF of the layout of e497455. The release layout
(runs/release.rst) adds only the last ECO stage, which swaps threshold
voltages and moves four registers to nearer clock leaves, so pins and
insertion delays are those of that layout.

Views
-----

``make handoff`` writes the views of both levels into build/handoff/.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - view
     - files
     - made from
   * - layout
     - ``xpc_top.gds`` with the tiles' layout merged in, and ``xpc_tile.gds``.
       The SRAMs stay abstract cells, since the kit has no layout for them.
     - ``make gds-top``, ``make gds-tile``
   * - abstract
     - ``xpc_top.lef``, ``xpc_tile.lef``
     - top's final database, tile's ``make views-tile``
   * - timing
     - ``xpc_top_{slow,typical,fast}.lib`` and the same for the tile, each
       written in a session that loads that corner alone
     - top's final database and SPEF, tile's ``make views-tile``
   * - netlists
     - ``xpc_top.v``, ``xpc_tile.v``, scan stitched, without fillers
     - ``make final-top``, ``make final-tile``
   * - parasitics
     - ``xpc_top_{slow,typical,fast}.spef`` and the same for the tile
     - ``make final-top``, ``make final-tile``
   * - constraints
     - the SDC of every mode of both levels (func, shift, capture, bist).
       They source the sign-off command's port budget helper
       (/opt/signoff/sdc.tcl), which is installed with that command and is
       not part of the views.
     - constraints/
   * - manifest
     - ``MANIFEST.sha256``, the digest of every file above
     - ``make handoff``

``make handoff`` works from the final databases as they stand and never
starts a layout stage. It stops with a message when the stage behind a view is
out of date, so a view is rebuilt by running the target in its row and then
``make handoff``.

Release 1.1 adds the counter clear (CONTROL[4], doc/interface.rst) as an ECO
on the routed top of release 1.0. ``make handoff-eco`` writes its views, in
the same files and with a manifest of their own, into build/eco/handoff/, and
``make gds-eco`` and ``make final-eco`` make the layout and netlist behind
them. The pins, the outline, the power grid and the clock tree of release 1.0
are kept, and so is the place of every cell but the 249 that the change leaves
without loads. The tile and its views are those of release 1.0, so the chip's
floorplan and pin plan do not change. The block's netlist, parasitics and
timing views do.

Release 1.2 is a faster grade of release 1.1, with ``core_clk`` at 800 ps
(1.25 GHz) and the same function. ``make handoff-fast`` writes its views,
with a manifest of their own, into build/fast/handoff/, and ``make
gds-fast`` makes the layout behind them; ``make handoff`` builds them too.
The outline, the pins and their order, the bump grid, the power grid and the
layers are those of release 1.1, and so are the tile's outline and pins, so
the chip's floorplan and pin plan do not change. Both levels are laid out
afresh, so every netlist, parasitic file, timing view and GDS differs. The
constraints take the 800-ps period in constraints/fast, and the fabric and
shift clocks and every port budget keep their values. In the timing views
the setup and hold arcs of the inputs agree with the top's own timing within
0.14 ps, and the clock-to-output arcs are 26 to 45 ps optimistic, because the
view leaves out the 5% derate, as for release 1.0 (``make handoff-fast``,
build/fast/handoff_work/compare). The grade's power and drop are in the
README's release 1.2 section.

Release 1.3 has two layouts. The base is the grade of release 1.2 laid out
afresh with spare cells at both levels (doc/spec.rst, Spare cells and the
metal-only ECO); ``make handoff-spare`` writes its views into
build/spare/handoff/. The ECO on its routed top adds STATUS[10] and
STATUS[11] (doc/interface.rst, Sticky flags) in metal alone; ``make
handoff-metal`` writes its views into build/metal/handoff/. ``make handoff``
builds both. The outline, the pins and their order, the bump grid, the power
grid and the layers are those of release 1.2, and so are the tile's outline
and pins, so the chip's floorplan and pin plan do not change. The base's
netlists, parasitics, timing views and GDS differ from release 1.2's. The
ECO's base layers are the base's, every cell in its place with the fill,
so a chip that takes the base can take the ECO by a change of its metal and
via masks. The ECO's layout differs from the base in the wires and vias of
M1 to M6 only.

The spare flops stand in the scan chains, so every chain is five or six
flops longer than in release 1.2, and a chain whose length grew by an odd
number inverts the other way. The tester must take each chain's length and
polarity from the base's netlist, which the scan shift test measures. The
ECO keeps every chain as it is.

The timing views of release 1.3 still leave the 5% derate out of their
clock-to-output arcs. The view writer takes no derate: on the base's tile a
view written with set_timing_derate of 0.95 early and 1.05 late was the
same file, byte for byte, as one written without. The chip must therefore
apply the derate as below.

The abstract closes every layer over the whole block, M8 and M9 included, so
the chip routes nothing over it. A timing view holds the functional and the
shift clocks side by side and serves every mode. Its setup and hold checks
include the block's 5% on-chip variation, and its clock-to-output arcs do not,
so the chip must derate the block's cell delays by 5% early and late, as the
top does with the tile's views. Without that derate the output arcs read 13
to 41 ps optimistic (runs/xpc_top_timing_model.rst). The three SPEF files of a
level hold the same extraction, because the kit's extraction rules have a
single model.

Pins
----

Positions are pin centres in um from the block's south-west corner, along the
edge. The pins of a group take their layers in turn, in the order given.

.. list-table:: South edge
   :header-rows: 1
   :widths: 18 8 14 20 40

   * - group
     - pins
     - layers
     - span (um)
     - order, west to east
   * - lanes 0 to 31
     - 1,632
     - M3, M5, M7
     - 116.757 to 242.768
     - lane by lane from lane 0, each as ``instr_data[50l]`` to
       ``instr_data[50l+49]`` and then ``xalarm[l]``
   * - core control
     - 10
     - M3, M5, M7
     - 243.765 to 250.209
     - ``instr_valid``, ``instr_step[0]`` to ``[6]``, ``core_rst_n``,
       ``core_clk``
   * - lanes 32 to 63
     - 1,632
     - M3, M5, M7
     - 251.217 to 377.232
     - as lanes 0 to 31

.. list-table:: West edge
   :header-rows: 1
   :widths: 18 8 14 20 40

   * - group
     - pins
     - layers
     - span (um)
     - order, south to north
   * - test controls
     - 2
     - M4, M6
     - 9.084 to 11.344
     - ``test_mode``, ``scan_en``
   * - scan, row 1
     - 17
     - M4, M6
     - 13.644 to 50.028
     - ``scan_clk0``, then ``scan_in[c]`` and ``scan_out[c]`` for chains 0
       to 3 and 16 to 19
   * - scan, row 2
     - 17
     - M4, M6
     - 57.180 to 77.628
     - ``scan_clk1``, chains 4 to 7 and 20 to 23
   * - host
     - 93
     - M4, M6
     - 78.636 to 119.532
     - ``fabric_clk``, ``fabric_rst_n``, ``ahb_hsel``, ``ahb_hwrite``,
       ``ahb_hready``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_haddr``,
       ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, each
       bus from bit 0
   * - scan, row 3
     - 17
     - M4, M6
     - 120.540 to 141.036
     - ``scan_clk2``, chains 8 to 11 and 24 to 27
   * - scan, row 4
     - 17
     - M4, M6
     - 148.140 to 189.084
     - ``scan_clk3``, chains 12 to 15 and 28 to 31

The lane pins lie under the tile column that evaluates them, about 3.9 um for
each lane, so the cluster's wires should arrive in lane order. Every scan clock
and ``scan_out`` pin is on M4 and every ``scan_in`` pin on M6.

Power
-----

The block expects bumps on a 50-um checkerboard, VDD where *i* + *j* is even,
the first at (25, 25) um. That gives 8 x 4 sites, 16 of each net. Each site
has pins on the M9 straps of its net under a 16-um pad, 48 pin shapes for VDD
and 46 for VSS. The M9 (vertical) and M8 (horizontal) straps are 1.6 um wide
and repeat as VDD and VSS pairs every 6.25 um, eight pairs to a bump pitch.
A VDD strap is centred 1.5625 um west or south of each bump line and a VSS
strap as far east or north, so every pad covers three straps of its own net.

Each copy must be placed in its own orientation (N), with (25, 25) um on a
VDD bump of the chip's grid. The die is not a whole number of bump pitches,
so a flipped or rotated copy does not line its pins up with the bumps.

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - static drop, VDD
     - static drop, VSS
   * - functional, every lane on random tables
     - 93.3 mW
     - 0.818%
     - 0.942%
   * - shift at 300 MHz with random fill
     - 76.8 mW
     - 0.971%
     - 1.056%

Power is that of one copy, tiles and SRAMs included. The drop runs from the
bumps to the tiles' supply pins, as a share of the supply, against the top's
share of 1.2% at the simulated load. Each tile's own drop is inside a
separate 1.2% share. The figures are estimates, since the SRAMs count at their
stated power, and come from the release run of ``make signoff``
(runs/release.rst). The maps of each rail and workload are in runs/ir/.

Clocks
------

.. list-table:: Insertion delay (ps)
   :header-rows: 1

   * - clock pin
     - slow corner
     - fast corner
   * - ``core_clk``
     - 315.3 to 398.0
     - 186.2 to 240.1
   * - ``fabric_clk``
     - 289.6 to 309.0
     - 181.9 to 193.7
   * - ``scan_clk0``
     - 421.7 to 564.5
     - 235.0 to 321.6
   * - ``scan_clk1``
     - 437.8 to 484.8
     - 238.4 to 270.6
   * - ``scan_clk2``
     - 540.4 to 589.4
     - 296.7 to 328.2
   * - ``scan_clk3``
     - 535.9 to 584.4
     - 296.5 to 328.7

Each range runs from the earliest to the latest clock pin of a register or
SRAM for a rising edge, including the tiles' own trees as their timing views
give them, without on-chip variation. The latest ``core_clk`` and
``scan_clk0`` pin is the log SRAM's. The figures were read with
``report_clock_latency -include_internal_latency`` on the final database and
its SPEF, with the timing setup of flow/corners.tcl and the derates removed.

The instruction inputs have 400 ps outside the block and ``xalarm`` 445 ps,
both counted from the mean clock arrival at the port registers. That mean is
366.0 ps at the slow corner and 211.8 ps at the fast corner for the 3,209
registers of the instruction port, and 365.1 ps and 209.9 ps for the 64
``xalarm`` registers. ``fabric_clk`` is asynchronous to ``core_clk``, and
AHB-Lite has 1.0 ns outside in each direction.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - shortest low time
   * - ``core_rst_n``
     - 20 ns, with both clocks running
   * - ``fabric_rst_n``
     - 20 ns, with both clocks running

Both resets are asynchronous and active low, and each is synchronized inside
the block. The first bundle that counts after ``core_rst_n`` rises is the one
sampled at the third ``core_clk`` edge (doc/interface.rst, Resets).

Host
----

The AHB-Lite slave decodes ``ahb_haddr[16:0]`` and relies on the chip's
decoder for ``ahb_hsel``, so each copy takes a 128-KiB window. The address map
is in doc/interface.rst, Address map.

Test
----

.. list-table:: Shift clocks, 3.333-ns period, 50% duty
   :header-rows: 1

   * - clock
     - rising edge
     - chains started
     - other registers
   * - ``scan_clk0``
     - 0
     - 0 to 3, 16 to 19 (tiles 0 and 4)
     - the top's registers, which launch every ``scan_out``
   * - ``scan_clk1``
     - 833.3 ps
     - 4 to 7, 20 to 23 (tiles 1 and 5)
     -
   * - ``scan_clk2``
     - 1,666.7 ps
     - 8 to 11, 24 to 27 (tiles 2 and 6)
     -
   * - ``scan_clk3``
     - 2,500.0 ps
     - 12 to 15, 28 to 31 (tiles 3 and 7)
     -

Group 0 rises first in every shift cycle and the others follow in order.
The hold margin between groups depends on this order, because data always
moves from a later group to an earlier one or within a group. The tester
changes ``scan_in[c]`` within 1.33 ns after the rising edge of the group that
starts chain *c*, and strobes ``scan_out`` in the last 1.33 ns before the next
rising edge of ``scan_clk0``.

A test runs in this order:

1. With the shift clocks low, ``test_mode`` and ``scan_en`` rise.
   ``test_mode`` stays high through shift and capture. ``core_clk`` can run or
   be held low during shift.
2. The four shift clocks load the chains.
3. The shift clocks stop low, ``core_clk`` runs and ``scan_en`` falls. Once
   ``scan_en`` has passed its synchronizer, the block passes exactly two
   ``core_clk`` pulses to every group (launch and capture) and holds
   ``fabric_clk`` off.
4. ``scan_en`` rises and shift resumes. ``scan_en`` holds each level for at
   least four ``core_clk`` cycles.
5. To leave test mode, ``test_mode`` and ``scan_en`` fall and both resets are
   applied, since the registers still hold scan data.

The memory test is started over AHB-Lite (CONTROL bit 1) and takes 20,480
core cycles, after which the banks are cleared.

Estimates
---------

The SRAMs have a typical timing view alone, which serves every corner with a
10% derate on their delays and setup checks. The setup and hold of every path
into or out of an SRAM are therefore estimates, and so is the SRAM power,
which counts 4 mW for each bank and 1.5 mW for the log. The block is not yet
signed off, and its open items are listed in the README.
