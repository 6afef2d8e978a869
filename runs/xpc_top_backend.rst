Back end of the top
===================

The top was taken from placement through the clock tree to global routing
at 888.889 ps, on the tile's final views. Every run below starts from the
synthesized netlist of commit 4231d03 (no RTL change since). The figures
are the flow's own reports at the slow corner (setup) and the fast corner
(hold), functional mode unless named.

Placement
---------

Setup repair was added to the top's placement, and the registers that the
floorplan places stay as placed. The chains no longer end on a port
register: they run from a tile quarter through a run of port registers in
pin order, then through a run of the other top flops, to ``scan_out``. The
placed top met setup at global placement (+111.9 ps before the strip
changes below, then between -90 and -310 ps with the held wires, which the
clock-tree stage repairs to a positive slack), so the placement part of the
trial netlist is met.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - cause found
     - fix
   * - first tree
     - shift hold -611 ps: the shift mode's port budgets were read before
       its scenes existed, so they counted from an ideal clock
     - the flow reads the shift constraints again once the scenes exist
   * - first tree
     - func hold -70 ps at 3,272 instruction inputs, latency 354 ps: the
       group wrappers stood on the west edge, 300 um from the core clock pin
     - wrappers placed by script where spine A meets the channel between the
       tile columns
   * - second tree
     - a delay cell on the core clock port (inputs buffered before the
       constraints were read)
     - constraints read before the input buffers go in
   * - second tree
     - scan_in paths into the tiles of groups 1 to 3 need about 350 ps of
       hold padding in shift (those groups have no top register, so their
       budget counts from an ideal clock), which broke the 888.889 ps bound
       that the other modes put on these static pins
     - bound raised to the 2,003 ps that a shift cycle leaves after the
       tester's 1.33 ns, with its reason in the constraints

Hold at the instruction inputs
------------------------------

Every instruction input counts its hold from the register nearest the mean
clock arrival. With a latency of about 240 ps at the fast corner, the 5%
derates on the two clock paths cost about 24 ps, the uncertainty 8 ps and the
register's hold time about 6 ps, so each input needs about 38 ps of delay
before skew. Four approaches were tried:

.. list-table::
   :header-rows: 1

   * - approach
     - result
   * - hold cells from the repair, port buffers placed by the tool
     - 3,555 hold cells on these inputs, placed up to 50 um away in spine A
       for want of room in the strip, with port buffers a median 12 um
       sideways from their pins. The global route overflowed (37%, then 25%
       of the die) on the resulting sideways and over-tile wires.
   * - a delay cell (HB4xp67, about 35 to 42 ps at the fast corner) as each
       port buffer, placed beside its register, all fixed
     - no wire leaves the strip, but the tree's skew among the port registers
       (-19 to +30 ps around the mean at the fast corner) left hold -40.7 ps,
       TNS -54 ns
   * - leaf buffers of port registers moved one level up the tree
     - the grandparent buffers took 59 loads each, and the port registers came
       out later, not earlier; removed
   * - a tree of its own for the port registers
     - 47 ps of skew inside the strip, with the strip at 91% of its rows;
       not taken
   * - the tree may skew by up to 30 ps where it pays (useful skew)
     - TNS fell from -54 to -8.7 ns at the same worst slack; taken

The strip held every port's buffer, register and inverter at 91% of its
rows, which left the tree and the repair no room. The registers of the
row-2 lanes (800 of 3,272) now stand in spine A under their tile, with their
input buffers at the pins. That brought the strip to 70 to 73% and the tree
stage to setup +56.6 ps, hold +10.0 ps (fast), shift hold +10.1 ps, with
702 hold cells.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - gcell edges short
     - main cause, or result
   * - first
     - 87,600 (37% of the die over capacity)
     - repair buffers of the wires into the tiles placed in the channels
       beside the column, port buffers a median 12 um from their pins
   * - wires into the tiles held without buffers
     - 21,500 (24%)
     - hold cells and port buffers moved into spine A, so M7 over the row-1
       tile of column 2 overflowed
   * - port cells fixed, row-2 registers in spine A
     - 4,468 (0.9 tracks a crowded gcell)
     - spine A and the log's 2 um west gap, x = 180 to 260 um
   * - 150 rounds of the global router in place of its early end
     - 3,387
     - the same places
   * - placement density 0.85 in place of 0.60
     - 4,124
     - no change
   * - spine register and its three copies placed by script in the channel
       west of the tiles, as the plan has it
     - 28,315
     - worse: each 128-bit bus then runs the whole south strip and spines
       from the west end; taken out again

The counts of nets that cross spine A show why (commit 90d4697, placed top):
188 nets cross x = 120 um, 257 cross x = 200 um and 285 cross x = 230 um,
against about 186 tracks on M4 and M6 in a 5.13 um spine and an M2 that the
cells' pins use. Most are repair-buffer chains of the broadcast buses and of
the log's wires. The log's 150-odd pins face a 2 um gap beside the row-1
tile. A further layout change needs a wider spine or another place for the
log, and both change the plan, so the top stays unrouted in this pass and
the item stands in signoff/pending.

Own checks at the clock-tree stage
----------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-scan-top`` (placed netlist with the final tile)
     - PASS, 32 chains of 1,122 to 1,125 flops, every bit intact over 1,381
       shifts, two capture pulses in every group and none on the host clock
   * - ``make check-bist-top``
     - PASS, March C- on all five SRAMs in 20,478 core cycles, clear done
       2,041 cycles later
   * - ``make check-chains-top``
     - PASS, 0.27% between the longest and the shortest chain
   * - ``make check-cells-top``
     - PASS, SLVT 1.1% of 183,299 cells, hold buffers 4.49% of 30,226 um\ :sup:`2`
   * - ``make check-floorplan-top``
     - PASS, every floorplan and scan target

First full run of the top
-------------------------

To read the later stages, the top was taken on past the overflowing global
route with ``DIRTY_ROUTE=10`` (ten detailed-route iterations, ending with
51,742 markers), through the ECO and final stages without extraction, and to
a GDS with the tiles merged (layout of commit b1705ed). ``signoff run
signoff/xpc_top.toml -j 4`` then judged it in every mode in 55 minutes and
ended ``SIGNOFF FAIL``. Its lines are in runs/excerpts/xpc_top_signoff.txt.
Power on the functional workload is 92.8 mW, 73.5 mW of it in the tiles and
SRAMs. The tiles count 140,756 logic cells with the top's 18,364.

.. list-table::
   :header-rows: 1

   * - check
     - result on the dirty layout
   * - design, bench, coverage, size, sdc
     - pass
   * - gatesim
     - pass: every bench run on the final netlist, from random and all-ones
       starts
   * - equiv, rtl
     - pass (only their old pending rows failed)
   * - placement, grid, macros, antenna, corners, power, ir
     - pass (only their old pending rows failed). The static drop over the
       48 VDD and 46 VSS pin shapes on M9 is 6.1 mV on VDD and 6.5 mV on VSS
       (0.88% and 0.92% of 0.7 V, within the top's 1.2%), read from
       ir/VDD.voltage.csv and ir/VSS.voltage.csv of the run.
   * - slack
     - 69 of 72 items. Hold met in every mode and corner. Setup -98.5 ps on a
       scan hop from the host into the core side, padded for the host
       registers' shift skew, and -31.4 ps at one instruction input in
       capture.
   * - clocks
     - 19 of 26: clock slew up to 93.8 ps at typical (limit 60) on 37
       registers, and the host registers 340 ps before the mean of
       ``scan_clk0`` in shift (limit 167 ps)
   * - electrical
     - 1 of 25: 3,448 pins over the slew limit at the slow corner, worst
       0.79 ns at row-4 tile inputs driven by the smallest inverter
   * - structure
     - 29 AHB inputs that the slave does not read, since listed with their
       reason
   * - crossings
     - the handshake, its held data, the resets and scan_in were unlisted,
       since listed with their schemes
   * - constrained, exceptions
     - the shift mode lacked budgets on the instruction pins and bounds
       between the groups, since mended (the early run on the placed top
       passes)
   * - lvs, routing, parasitics, drc
     - the dirty route's 406 shorts, one open net and its markers; DRC 3 of
       12 items, spacing rules of the dirty route on M2 to M7 and V4 to V6
   * - mutants, levels, goals
     - pass

Fixes that followed (commits ec642e8 and c64ca9c): INVx4 for the wires into
tile rows 3 and 4, a buffer every 60 um on the shift clock nets, and the
host's clock wrapper beside the others. With the shift budgets back on the
instruction pins, the tree stage meets setup (+13.2 ps) and hold (+1.0 ps)
in every mode with 3,515 hold cells, and its electrical report is clean. The
extra hold cells in the strip raise the global-route overflow to 6,037
gcell edges.

On the final netlists of that pass (top of b1705ed, tile as signed off),
``make check-scan-top`` and ``make check-bist-top`` pass: 32 chains of 1,122
to 1,125 flops intact over 1,381 shifts with two capture pulses in every
group, and March C- on all five SRAMs in 20,478 core cycles. ``make
check-flat-timing FLAT_TOP_SPEF=`` could run only as an estimate, without
the top's parasitics. Paths across the tile boundary meet setup (+62.4 ps at
worst, shift slow) and hold (+11.3 ps at worst, fast) in every mode and
corner. The top's own paths fail in seven of the eight sessions without their
parasitics (hold -14.0 ps at the fast corner, setup -68.8 ps functional and
-1,768 ps in capture with 49 unconstrained endpoints), which a clean route
must settle.

The shift workload's power and drop of the top ran on the same layout with
``signoff run signoff/xpc_top.shift_power.toml --only power,ir``. The first
try counted each tile by its Liberty view alone and read 0.367%. With each
tile at the 6.3145 mW of its own shift run, the top draws 76.6 mW and drops
7.05 mV (1.007%), within its 1.2% share and above its functional 0.92%, so
shift is the heavier workload at the top.

Broadcast spine by tile column
------------------------------

The route guides of the overflowing global route were sorted by the net that
each wire serves, counting the gcell edges that each uses along the strip
and the spines (the only places with horizontal tracks, since over a tile
only M7 is free). Average tracks in use at the middle of the die, tree stage
of c64ca9c:

.. list-table::
   :header-rows: 1

   * - channel, x = 200 to 245 um
     - in use
     - broadcast copy of that channel
     - capacity, about
   * - south strip
     - 310
     - 113
     - 300
   * - spine A
     - 219
     - 98
     - 186
   * - spine B
     - 198
     - 103
     - 186

Each distribution register drove the tiles of both columns, so every
channel carried all 128 broadcast bits across the middle. The spine register
and the distribution registers are now kept once for each tile column
(6f944a5, review case B1), so a result crosses once, along the channel of
its own row. The table below gives the global route of each tree-stage
database, run alone with the overflow allowed, and the route stage's own
figure where it ran.

.. list-table::
   :header-rows: 1

   * - step
     - gcell edges short
     - cause found, or result
   * - c64ca9c
     - 6,037 (route stage)
     - broadcast copies and the log's wires in spine A and the strip
   * - six copies, one spine register, copies in the top rows of the strip
     - 14,015
     - the copies took the rows that the hold cells had used: 225 hold cells
       of instruction inputs stood up to 130 um away at the strip's west end
   * - port cells spread over every row, copies placed first
     - not routed
     - hold -120 ps at the slow corner: the repair of long clock nets after
       the tree put up to seven wire buffers on branches of the core clock,
       200 ps of skew among the port registers; that repair now touches only
       the shift clock nets (442d8f7)
   * - row-1 copies in spine A
     - 3,169
     - the router took the crossing of every lane through spine A, where two
       of each column's three copies stand
   * - spine register once for each column, placed in the channel of its row
     - 1,573
     - the crossing is now on the result net, in its own row's channel
   * - port cells under the tile pin that they feed
     - 1,385
     - the sideways step of the bundle bits leaves spine A
   * - row-2 input buffers back in the strip (6f944a5)
     - 1,271; 1,323 in the route stage
     - tree stage setup +65.0 ps, hold +9.5 ps in every mode, 3,242 hold
       cells

More rounds of the global router (150) gave 1,350 against 1,385, so the
remaining overflow is one of room. It lies in spine A at x = 215 to 235 um
(the log's wires through its 2 um gap, the row-2 results crossing, the row-2
port cells), at the west end of column 1 in spine A (x = 245 to 256 um,
where rows 2 to 4 stand 9.5 um west of row 1) and at the mouth of the
bank-to-tile channel (x = 105 to 120 um). A place for the log beside the
banks, which changes the plan again, is the next step.

Second full run of the top
--------------------------

The layout of 6f944a5 was taken on past its global route (1,323 gcell edges
short) with ``DIRTY_ROUTE=40``. The detailed router stopped after ten rounds
with 22,604 markers, less than half of the first pass's 51,742, because the
count no longer fell. ``signoff run signoff/xpc_top.toml -j 4`` then judged
the layout in every mode in 49 minutes and ended ``SIGNOFF FAIL``. Its lines
are in runs/excerpts/xpc_top_signoff_second.txt.

.. list-table::
   :header-rows: 1

   * - check
     - first run (b1705ed)
     - second run (6f944a5)
   * - router markers after detailed route
     - 51,742
     - 22,604
   * - LVS shorts, opens
     - 406, 1
     - 522, 2 (the dirty route)
   * - setup, worst
     - -98.5 ps (scan hop from the host)
     - -23.9 ps at an instruction input (func, capture, bist); -1.1 ps in
       shift; -1,653 ps on a path from ``fabric_rst_n`` to ``ahb_hresp`` in
       capture, which the capture constraints left timed (set false since,
       with its reason, bc359b6). With that, the capture mode's worst is
       -256.5 ps from a broadcast register that ends chain 23 in the middle
       of the die to ``scan_out[23]``, since the chains' free runs now take
       the broadcast registers (``--only crossings,slack`` run on the same
       layout)
   * - hold, worst
     - met
     - -16.1 ps at 13 instruction inputs in shift at the fast corner
   * - clock slew at typical
     - 93.8 ps on 37 registers
     - 83.3 ps on 63 registers (limit 60)
   * - port registers against the mean arrival
     - host registers 340 ps early in shift
     - met
   * - slew, slow corner
     - 3,448 pins, 0.79 ns at the far tile inputs
     - 558 pins, 0.54 ns on repair buffers of the dirty route
   * - power, static drop, functional
     - 92.8 mW, 0.88% VDD and 0.92% VSS
     - 93.7 mW, 0.956% VDD and 1.032% VSS (top share 1.2%)
   * - power, static drop, shift workload
     - 76.6 mW, 1.007%
     - 76.8 mW, 1.008% VDD and 0.953% VSS
   * - mutants, coverage, gatesim, bench, equiv, rtl
     - pass
     - pass on the changed RTL (survivor: the counter that needs 2^24
       bundles)

The crossings item failed on an entry that named ``fabric_rst_n`` for the
capture mode, where the constraints time it as a synchronous input; the entry
now names the core reset alone. The levels item failed because the tile's
sign-off run reads the top RTL through its testbench, so the tile was judged
again on the same layout.

On the final netlists of this pass, ``make check-scan-top`` passes (32
chains of 1,138 to 1,141 flops intact over 1,397 shifts, two capture pulses
in every group) and so does ``make check-bist-top`` (March C- on all five
SRAMs in 20,478 core cycles). ``make check-chains-top`` reads 0.26% between
the longest and the shortest chain and ``make check-cells-top`` SLVT 1.8% of
191,352 cells and hold buffers 4.65% of the cell area. The flat timing was
not run on this layout, which has no parasitics for four open nets.

Clean route of the top
----------------------

The route guides of the tree stage were sorted again by the net that each
wire serves, this time following repair buffers back to their root driver.
Three loads stood out beyond the room that the strip and the spines have:

.. list-table::
   :header-rows: 1

   * - load
     - where it came from
     - fix
   * - about 57 tracks of the south strip, 40 of spine A and 25 of spine B
       across column 0
     - the log's 139 wires between the log in row 1 and the log queue, host
       and BIST logic beside the banks (its 64 read bits ran to the host
       read path at the west edge)
     - the log stands at the west end of row 4, pins facing bank 3 across a
       5-um channel (88dd5d3, review cases L1 to L3)
   * - about 40 further tracks of the strip over column 1
     - the pins of column 1 lay under row 1, 9.5 um east of rows 2 to 4
     - with the log gone from row 1 the rows line up; each column's pins
       move east by the median step to their tile pins (5.95 and 2.62 um)
   * - about 40 tracks of every channel per column, and 2,600 hold cells
       up to 10 um from their registers
     - the strip at about 78% with every port but row 2, so the hold repair
       padded the inputs far from their registers and the wires zigzagged;
       the inverters that drive the broadcast copies had gone to the
       channels beside the columns and pulled their wires along spine B
     - the registers of rows 3 and 4 stand in spine B with a held M7 wire
       from a BUFx2 in the strip; port cells stand as near their tile pin as
       the rows allow; the spine inverters (INVx4) stand beside their
       registers, held (96627e9)

The chains now end on the flop nearest their ``scan_out`` pin, so none ends
in the middle of the die as chain 23 did in the second run.

Each step was judged at the global route of the tree-stage database, run
alone with the overflow allowed:

.. list-table::
   :header-rows: 1

   * - step
     - gcell edges short
     - tree stage
   * - 6f944a5 (second full run)
     - 1,685
     - setup +65.0 ps, hold +9.5 ps, 3,242 hold cells
   * - log at the west end of row 4
     - 466
     - setup +54.0 ps, hold +9.7 ps
   * - pins moved by the median step
     - 7
     - setup +91.9 ps, hold +10.0 ps
   * - chains ending at their pins
     - 17
     - setup +61.4 ps, hold +10.0 ps
   * - port cells at the die pin instead of the tile pin (tried, taken out)
     - 565
     - the step moved to the held wires of rows 3 and 4, which the router
       took through spine A
   * - rows 3 and 4 in spine B, BUFx4f input buffers
     - 31,653, then 35 once the chain order followed spine B
     - 4,627 hold cells, 7.3% of the top's own area
   * - BUFx2 input buffers for rows 3 and 4
     - 51
     - setup +39.6 ps, hold +8.4 ps, 2,949 hold cells (HB4xp67 gave 514 ps
       of slew and -34 ps of setup)
   * - spine inverters beside their registers, held
     - 6
     - setup +32.0 ps, hold +10.1 ps
   * - delay-cell gap only beside the strip's port cells
     - 1
     - setup +40.2 ps, hold +10.0 ps, 2,078 hold cells

The route stage then met its first global route, but its electrical repair
on the global routes' parasitics put 5,566 buffers on wires over the tiles
(3,552 nets flagged for sharper edges, 1,076 long wires, against 84 buffers
at the tree stage), and the incremental global route failed for congestion.
That repair now waits for the extracted wires of the ECO stage (2569d5e).
With it, the incremental global route ended with no edge short, and the
detailed router reached 0 violations in its seventh iteration, with no
antenna violation. Extracted route stage: setup +17.4 ps, hold -2.7 ps in
shift at the slow corner.

The ECO stage found one hold miss and 278 pins over slew or load, most on
the held wires. The drivers of 223 held wires took the next size, two wires
that still missed were freed for buffers, and the repair and the router
closed the rest (e497455). Final stage of the flow: setup +23.7 ps, hold
+10.0 ps in every mode, a clean electrical report, 6,104 hold cells
(369.6 um\ :sup:`2`, 7.43% of the top's own cell area).

Sizing for 80% or 85% of the slew limit instead of 90%, and a second ECO
round on the extracted wires, were tried to cover the two pins that the
sign-off run below reads at 0.329 ns. Each rerouted a few hundred nets, and
the router then detoured others (a scan hop of 41 fF, 665 ps of slew at one
register, -53 ps of setup), so they were not taken.

Third full run of the top, on the clean route
---------------------------------------------

``signoff run signoff/xpc_top.toml -j 4 --record`` judged the layout of
e497455 in every mode in 58 minutes and ended ``SIGNOFF FAIL``. Its lines are
in runs/excerpts/xpc_top_signoff_third.txt. Every item that failed outright
was a row of signoff/pending under which the run found nothing to fail
(routing, drc, lvs, parasitics, slack, record), and those rows are gone. Two
items stay open with small misses. The tile's own run on the same tile
layout (``signoff run signoff/xpc_tile.toml -j 3``) gave ``SIGNOFF PASS``
again with the same figures as its recorded run.

.. list-table::
   :header-rows: 1

   * - check
     - second run (6f944a5, dirty route)
     - third run (e497455, clean route)
   * - router violations after detailed route
     - 22,604
     - 0
   * - LVS shorts, opens
     - 522, 2
     - 0, 0 (pass)
   * - DRC
     - spacing rules of the dirty route
     - pass (258 rules; markers only in rules that stock blocks break too)
   * - parasitics
     - 4 open nets
     - pass
   * - setup, worst
     - -256.5 ps (capture, chain 23 to ``scan_out[23]``)
     - +28.4 ps at an instruction input (func, capture and bist at SS)
   * - hold, worst
     - -16.1 ps (shift, FF)
     - +3.7 ps at an instruction input (shift, FF)
   * - clock slew at typical
     - 83.3 ps on 63 registers
     - 65.1 ps on one register, ``u_ports.bundle_data[510]`` (limit 60)
   * - slew, slow corner
     - 558 pins, 0.54 ns
     - 2 pins, 0.3292 ns at ``u_ports.bundle_data[2311]`` and ``[951]`` D
       (limit 0.32)
   * - power, functional workload
     - 93.7 mW
     - 93.3 mW
   * - static drop, functional (top share 1.2%)
     - 0.956% VDD, 1.032% VSS
     - 0.818% VDD, 0.942% VSS
   * - static drop, shift workload
     - 1.008% VDD, 0.953% VSS
     - 0.971% VDD, 1.056% VSS (76.8 mW, ``--only power,ir`` of
       signoff/xpc_top.shift_power.toml)
   * - mutants, coverage, gatesim, bench, equiv, rtl, crossings, levels
     - pass
     - pass (survivor: the counter that needs 2^24 bundles)

The two slew misses lie at the end of held M7 wires from a BUFx2 port buffer
in the strip to its register in spine B. The flow's extraction reads 0.286
ns there, under the 90% that the ECO sizes for, and sign-off's reads 15%
more. The clock slew miss is one leaf of the register tree in the strip.
Both want a targeted change on the routed database, and so does the flat
timing below.

The own checks on the final netlists of this layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-scan-top``
     - PASS, 32 chains of 1,138 to 1,141 flops intact over 1,397 shifts, two
       capture pulses in every group and none on the host clock
   * - ``make check-bist-top``
     - PASS, March C- on all five SRAMs in 20,478 core cycles
   * - ``make check-chains-top``
     - PASS, 0.26% between the longest and the shortest chain
   * - ``make check-cells-top``
     - PASS, SLVT 1.2% of 188,146 cells, hold buffers 4.99% of the cell area
   * - ``make check-floorplan-top``
     - PASS, widest channel 11.89 um
   * - ``make check-fourstate``
     - PASS
   * - ``make check-flat-timing``
     - FAIL, 6 of 8 sessions pass with the top's and the tiles' parasitics.
       Capture fails at SS (-542.9 ps) and FF (-83.5 ps) on ``fabric_rst_n``
       into host-side registers under the crossing bound, which the capture
       pulses leave unclocked, and it counts 60 host pins without a budget in
       that mode. Paths across the tiles meet setup (+89.5 ps) and hold
       (+36.7 ps) in every session.
