Twinflower-XPC specification
============================

Twinflower-XPC checks X propagation for a 64-lane two-state evaluation cluster
of the emulation chip. The chip carries four of them. Each cycle of
``core_clk`` (1.125 GHz) the block takes one decoded instruction bundle,
evaluates 64 four-state operations in eight identical tiles, records the
emulated cycle in which each net slot first became unknown, and logs unknowns
that reach check points. A host reads the records over AHB-Lite on
``fabric_clk``. The port-level rules, the address map and every timing rule
that a testbench needs are in doc/interface.rst. This document gives the
structure, clocking, floorplan and budgets behind them.

Function
--------

A lane keeps ENTRIES = 128 net-state entries, each a four-state pair (value,
unknown). One emulated cycle is ENTRIES steps, and step *n* of every lane
writes entry *n*. The bundle gives each lane a 16-bit truth table, four 8-bit
operand selects and two flags (X source, check point). An operand reads one of
the lane's own entries, the latest result of any lane (the broadcast), or a
constant unknown. Z counts as unknown throughout.

The evaluator keeps the truth-table rows that agree with every known operand.
The result is unknown when those rows disagree, and known otherwise. This is
exact four-state evaluation of the table, so a known controlling operand
hides an unknown one (a 0 on an AND input, say).

A step is an onset when it turns a known entry unknown. Its source lane is the
lane that carried the unknown operand on which the result depends, taking the
lowest-numbered such operand. An X-source step has its own lane as source.
Every onset, and every unknown at a check point, becomes an event.

Throughput is 64 evaluations per cycle with no stall. Events are absorbed at
two per cycle by the timestamp unit, and any excess is dropped and counted.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - ``xpc_tile`` (8)
     - input register and step decode, register file of 8 lanes x 128 x 2 flops
       with one clock gate per entry index, 32 operand reads of 192 sources,
       8 old-value reads, eight evaluators, onset and check detection, rearm
       flags, 16-entry event queue and beat sender, result and alarm registers
   * - port registers
     - the 3,200-bit bundle, valid and step (stage P), and the 64 X-alarm
       output registers, in the south strip
   * - broadcast spine
     - spine register and distribution registers for row 1, row 2 and rows 3
       and 4, each kept once for each tile column
   * - timestamp unit
     - four event-intake units, each with two beat receivers, two holding
       registers and one fakeram7_2048x39 bank; the clear sequencer
   * - assertion log
     - 8-entry log queue and one fakeram_256x64
   * - host interface
     - AHB-Lite slave on ``fabric_clk``, four-phase request and acknowledge
       crossing, core-side registers and counters
   * - BIST
     - one March C- controller for the five SRAMs, with a multiplexer in each
       SRAM wrapper
   * - clocking
     - four clock-group wrappers, the fabric clock wrapper, the capture
       controller and the two reset synchronizers

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - work
   * - P
     - top, south strip
     - port registers for the bundle, valid and step
   * - I
     - tile
     - input register for the tile's 8 lanes, step decode
   * - R
     - tile
     - 32 operand reads (192:1 per bit pair) and 8 old-value reads
   * - E
     - tile
     - evaluation, entry write, result, alarm and event registers

An entry written in E is read in R by the bundle two behind, so result-to-use
is two cycles with no bypass. A result travels through the tile result
register, the spine register, a distribution register and the tile broadcast
register, and is visible to the bundle five behind. The compiler's bounds of
two and five cycles are met exactly, for every lane alike.

The operand mux is the tile's critical path. A select of 8 bits picks one of
128 entries or 64 broadcast lanes for each of the value and unknown bits. The
entry bits of a lane are placed near that lane's evaluator.

Event path
~~~~~~~~~~

Events leave each tile as four 6-bit beats, at most one event every four
cycles, which is the rate that the tile's bank can give it. This keeps the
event wires of a tile to seven and leaves spine B room for the broadcast. Bank
*b* serves tiles 2 *b* and 2 *b* + 1 and does one read then one write every two
cycles, so the four banks take two events per cycle. Each bank holds 16 lanes
x 128 steps = 2,048 slots of 39 bits: a valid bit, a 6-bit source lane and a
32-bit cycle. The cycle is rebuilt at the bank from the two bits that travel
with the event, which is exact while an event waits less than three emulated
cycles. The longest wait is the queue of 16 times four cycles plus the
pipeline, about 75 cycles, against an emulated cycle of at least 96.

A clear zeroes every bank after each core reset, after BIST and on a host
command. Nets that are already unknown when a clear ends would otherwise never
make a new onset, since their entries stay unknown. The clear therefore arms
every entry index, and the first write of an armed entry treats the old value
as known. Each net that is still unknown then records a new first unknown in
the next emulated cycle.

Check events also enter the log queue, which takes up to four per cycle and
writes one record per cycle into the 256-record log. The log stops when full
until the host resets it.

Memory test
~~~~~~~~~~~

March C-, per "Why DFT, and how it fits into the flow", section "March
algorithms", runs on all five SRAMs at once from one controller, as
"DFT engineering practice notes", section 5 (BIST), recommends for embedded
SRAM. Its six elements take 10 operations per word, 20,480 cycles for the
2,048-word banks. The log joins at addresses 0 to 255 only. Each SRAM wrapper
holds the BIST multiplexer and forces the read data to 0 in test mode, so scan
capture never sees an unknown from a macro.

Host crossing
~~~~~~~~~~~~~

The AHB-Lite slave runs on ``fabric_clk``. A transfer to a core resource
places address, write data and direction in a held register and raises a
request, which crosses through a two-stage synchronizer. The core side does
the access and raises an acknowledge with the read data held stable. The
request and acknowledge each return to 0 before the next transfer (four-phase
handshake). Both halves reset to the idle state, and the host side watches
its own synchronized copy of the core reset, so a reset of either side alone
never leaves a transfer waiting or a stale acknowledge behind.

Size
~~~~

The first estimate put the placed block at about 223,000 cells, with about
26,000 cells in each tile. The tile synthesizes to 15,304 cells at
ENTRIES = 128, 3,638 of them registers, because the operand reads map onto
multi-input cells at about 0.8 cells per mux input instead of one two-input
mux each. ENTRIES is at the top of its accepted range of 96 to 128 and every
unit has its full function, so the estimate was corrected to the sizes below.
No logic was added to reach a size.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - cell limit
   * - ``xpc_tile``, each copy
     - 15,304
     - 19,315
     - 31,000
   * - top's own logic
     - 19,156
     - 33,626
     - 30,000
   * - top with its eight tiles
     - 141,588
     - 188,146
     -

The cell limits are the specification's and apply to the synthesized
netlists. The tile's limit is about twice its corrected planned size, and the
top's counts its own logic without the tiles.

The synthesized counts are those of runs/signoff.csv, and the synthesis logs
of the build at commit e8d9538 give the same (build/xpc_tile/synth/synth.log,
build/xpc_top/synth/figures.txt). The top's count leaves out its 13 macros,
the eight tiles and five SRAMs. The placed counts are the standard cells of
the final DEFs of that build, whose layout is that of e497455, without taps or
fillers, as ``make check-cells-top`` counts them. They include the scan flops,
the clock trees and the port, repair and hold buffers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 888.889 ps
     - tiles, port registers, spine, timestamp unit, log, BIST
   * - ``fabric_clk``
     - 2.5 ns, asynchronous to ``core_clk``
     - AHB-Lite slave and the host half of the crossing
   * - ``scan_clk0`` .. ``scan_clk3``
     - 3.333 ns, rising edge of group *g* at *g* x 833.3 ps
     - shift clock of group *g*

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - timed
   * - func
     - 0
     - 0
     - normal operation on ``core_clk`` and ``fabric_clk``
   * - shift
     - 1
     - 1
     - scan chains on the four group clocks
   * - capture
     - 1
     - 0
     - at-speed launch and capture on ``core_clk``
   * - bist
     - 0
     - 0
     - functional clocks, SRAM inputs taken from the BIST controller

The tester's supply limits peak current, so the shift clock reaches the tiles
in four groups a quarter period apart ("DFT engineering practice notes",
section 3, warns that shift toggles far more flops than functional use). Group
0 clocks the top and tiles 0 and 4 (row 1), group 1 tiles 1 and 5, group 2
tiles 2 and 6 and group 3 tiles 3 and 7. A tile's ``clk`` comes from its
group's wrapper, which ORs a gated ``core_clk`` and a gated ``scan_clk`` *g*.
The gate of the shift clock is open in shift mode. The gate of ``core_clk`` is
open in functional use and, in test mode, only for the two pulses that the
capture controller gives once ``scan_en`` has fallen and passed its
synchronizer. Both gates latch their enables while their clock is low, so the
switch is free of glitches. The fabric wrapper gives ``fabric_clk`` in
functional use, ``scan_clk0`` in shift and no clock in capture.

The capture controller's four flops (a two-stage synchronizer and two pulse
flops) run on the free ``core_clk`` and are the
only flops outside the scan chains, because they make the capture pulses.

Resets
~~~~~~

``core_rst_n`` and ``fabric_rst_n`` are asynchronous inputs. Each passes a
two-stage synchronizer and then resets its domain synchronously, because the
kit's scan flop has no asynchronous reset. Each region (every tile, every
bank intake, the clear sequencer, the log, the counters, BIST and the host
registers) takes its own registered copy of the synchronized core reset, so
that no reset net crosses the die in one cycle. The port registers need no
reset beyond the valid bit's, which keeps the first counted bundle at the
third edge. Every clock gate is open while its domain is in
reset, so gated registers see the reset. In test mode the synchronizers are
bypassed. The minimum reset length of 20 ns covers two synchronizer stages
and the tile reset register (4 core cycles), the five-cycle broadcast flush,
and three fabric cycles (7.5 ns) for the other side to see the reset.

Scan
----

Every flop except the capture controller's is a scan flop (SDFH, with an
inverting output). 32 chains each hold one quarter of one tile followed by a
1/32 share of the top's flops. With 3,638 flops per tile and about 7,360 at
the top, a chain holds about 910 + 230 = 1,140 flops, and the chains are
balanced by construction. Data always moves from a later group to an earlier
or the same group (tile, then top, which is in group 0). At a boundary from
group *g* to group 0 the launching clock rises *g* x 833 ps after the capturing
one, which is the hold margin, and the setup window is (4 - *g*) x 833 ps, so
both are at least 833 ps. Each chain ends on the top flop nearest its
``scan_out`` pin on the west edge, so that the wire to the pin is short in
every mode. Clock gates pass the clock in shift through their test enable.

In shift ``scan_en`` selects SI at every scan flop, so D pins carry no shift
data. The kit's scan flop has a setup and a hold check on D with no
condition, beside the ones that it conditions on SE low, so the timer checks
every D pin in shift too. A path from the top into a tile of a later group
ends at such a D pin, and its setup window would be the stagger alone. It is
bounded by one shift period instead and has no hold check, which is the form
that sign-off takes for a bound between clocks. Every other D pin stays
timed in shift, for three reasons. The paths from tiles of
groups 1 to 3 into the top keep at least 833 ps either way. The functional
inputs are clocked ports in shift too, and sign-off keeps the hold check of
every clocked port in every mode, so an exception at the D pins could not
take in their paths. The layout flow repairs against the same checks, so
sign-off judges what the flow closed. A miss at a D pin in shift therefore
stands as a timing miss, although the path carries no shift data.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - object
     - size (um)
     - count
   * - timestamp bank, fakeram7_2048x39
     - 20.33 x 166.6, pins on one long edge on M4
     - 4
   * - log, fakeram_256x64
     - 16.72 x 42.0, pins on M4
     - 1
   * - tile
     - 126.41 x 42.93, from the scan netlist and taps at 52% utilization
     - 8

The banks stand upright in a column on the west side, in two back-to-back
pairs, with their pin edges facing the west strip, the channel between the
pairs and the bank-to-tile channel. A 166.6-um bank leaves at most 12 um above
and below only if the die is at most 190.6 um high, so the 2:1 outline is at
most 381.2 x 190.6 um. The tiles stand in two columns and four rows east of
the banks. Row 1 faces the south strip, row 2 faces spine A above it, and rows
3 and 4 face spine B between them. Rows 2 and 3 stand back to back, and row 3
uses the mirrored tile. The log stands upright at the west end of row 4, its
pins facing bank 3 across a 5-um channel, so that its wires stay among the
logic that writes it (the log queue) and reads it (the host and BIST), which
stands beside the banks. In the height of row 4 that channel also takes the
upper pins of bank 3. Row 4 of column 0 stands 11.66 um east of the rows
below it, by as much as the log, its channel and a 1.2-um gap exceed the
11.24-um bank-to-tile channel, and row 4 of column 1 stands 1.30 um east.
Rows 1 to 3 line up in both columns, 11.39 um apart, with an east margin of
5.89 um. In row 4 the columns stand 1.03 um apart and the east margin is 4.59
um. No cell is placed in the gaps of row 4 between macros.

Instruction and X-alarm pins lie on the south edge under the tile columns in
lane order, lane 0 at the west end. A tile in column *c* and row *r* holds lanes
32 *c* + 4 *j* + *r* - 1, so each tile's lanes spread across its column and its
bits run north over the tiles on M7. The four lanes of a group share about
15.8 um of the edge, while the tile spreads each lane's bits over most of its
lane slot, so every bit steps sideways between its pin and its tile pin. The
pins of each column move east by the median of those steps, measured from
the tile pins of the placed tiles (5.95 um in column 0, 2.62 um in column 1),
which gives the least total step that a shift of the column's pins can give. AHB-Lite and
test pins lie on the west edge. The tile's signal pins lie on its long edge
facing the spine.

Each instruction port takes its input buffer, its register and the
register's output inverter (the kit's scan flop has only an inverting
output). The registers of row 1 stand in the south strip, those of row 2 in
spine A and those of rows 3 and 4 in spine B, each under the tile pin that it
feeds, and every input buffer stands in the strip at the same x. The strip
could not hold all 3,272 ports with their buffers and inverters and still
leave room for the clock tree and the hold cells, and the wire up to a spine
gives a port part of the delay that its hold needs. The input buffer of rows
1 and 2 is a delay cell (HB4xp67), which gives the port most of its hold
padding. That of rows 3 and 4 is a BUFx2, because it drives about 140 um of
M7 to spine B, on which a delay cell breaks the slew limit. The sideways step
from the lane order at the edge to the tile's pin order is taken in the strip
by the wire from the port pin. A port's cells stand as near their place as
the rows allow, and those in the strip keep a gap of one delay cell beside
them for the hold repair. The wires from the inverters into the tiles and
from the row-3 and row-4 buffers up to spine B run straight north on M7
without buffers, which could stand only in the channels beside the column.
The clock group wrappers and the capture controller stand where spine A meets
the channel between the tile columns, near the middle of the tree's loads.

Only the strips and spines have horizontal tracks, since over a tile only M7
(vertical) is free. A broadcast register that served both tile columns would
carry all 128 bits across the middle of the die in every channel, so the
spine register and each distribution register are kept once for each
column. The spine register bits of a lane stand in the channel of the tile
row that makes it (the south strip for row 1, spine A for row 2, spine B for
rows 3 and 4), at the x of that lane's broadcast pin in their own column. A
result therefore crosses the middle of the die once, along the channel of its
own row, which is 32 bits in the south strip, 32 in spine A and 64 in spine B.
Each spine register bit drives the three distribution registers of its
column through an inverter (INVx4) beside it, over a wire held without
buffers that runs straight across the tiles on M7. Left to the placer, those
inverters and their repair buffers stood in the bank-to-tile channel or the
gap between the columns, the only places between the spines, and the wires
came back along the spines. Each distribution register stands within 10 um
of its tile's pin, and those of row 1 stand in spine A, since the south strip
has no room for them beside the port registers.

The measured sizes and the outline derived from them are in
runs/floorplan.rst, and the layout runs of the top in runs/xpc_top_backend.rst.

Tile utilization
~~~~~~~~~~~~~~~~

Utilization is the area of the tile's standard cells over its core area
(125.874 x 42.12 um, 5,301.8 um\ :sup:`2`). The 707 taps (20.6 um\ :sup:`2`)
count as cells and fillers do not, as in the flow's "Design area" lines. The
floorplan sizes the core so that the synthesized netlist and the taps fill 52%
of it, with each of the 3,638 flops counted at the area of its scan twin. The
budget of 52% applies at that stage. The cell area of runs/signoff.csv leaves
the taps out, which gives the last column.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um\ :sup:`2`)
     - hold cells
     - utilization
     - without taps
   * - synthesized netlist
     - 15,304
     - 2,468.7
     - 0
     - 47.0%
     - 46.6%
   * - scan netlist at the floorplan
     - 15,304
     - 2,733.9
     - 0
     - 52.0%
     - 51.6%
   * - placed
     - 16,860
     - 2,844.9
     - 0
     - 54.0%
     - 53.7%
   * - clock tree and hold repair
     - 19,137
     - 3,173.0
     - 1,506
     - 60.2%
     - 59.8%
   * - routed
     - 19,315
     - 3,211.2
     - 1,684
     - 61.0%
     - 60.6%
   * - ECO and final
     - 19,315
     - 3,211.2
     - 1,684
     - 61.0%
     - 60.6%

Every stage after the floorplan adds cells to the same core. The repair in
placement adds 1,556 cells (111.1 um\ :sup:`2`), nearly all buffers. The
clock-tree stage adds the tree (382 buffers, 100.9 um\ :sup:`2`), buffers on
542 inputs and 39 outputs (42.4 um\ :sup:`2`), 1,506 hold buffers
(123.6 um\ :sup:`2`) and 61.2 um\ :sup:`2` of timing repair and sizing. The
hold repair on the global routes adds 178 more hold buffers, which with
sizing take 38.1 um\ :sup:`2`. The ECO stage finds nothing to repair, and the
final stage adds only fillers (73,815 cells, 2,070.0 um\ :sup:`2`).

The figures come from the tile's stage databases and logs of the build at
commit e8d9538 (``build/xpc_tile/*/xpc_tile.log``), which was made from the
committed flow. The routed cell area equals the 3,211.2 um\ :sup:`2` of
runs/signoff.csv.

Power
-----

Bumps lie on a 50-um checkerboard over the block, VDD where *i* + *j* is even,
the first at (25, 25) um. The top grid uses M9 (vertical) and M8
(horizontal). M6 and M8 are both horizontal, so vertical M7 straps over every
tile join M8 to the tile's M6 power pins. M5 and M6 straps in the channels and
over the banks and the log reach the SRAMs' M4 pins and the cell rails, and
M7 runs over them too. The tile's grid
uses M1 to M6.

The drop limit is 3% at 1.25 times the heavier workload, which is 2.4% at the
simulated load. The two levels' drops add, so each gets 1.2%: the tile's from
its M6 pins, the top's from the bumps to those pins. The drop is analysed at
the typical corner's 0.70 V, where 1.2% is 8.4 mV.
The SRAMs count 4 mW per bank and 1.5 mW for the log. Drop is analysed for the
functional workload (every lane on random tables) and for shift at 300 MHz
with random fill, which toggles about half of the flops every shift cycle.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - instruction input
     - 400 ps of the 888.9 ps period outside, into the P registers
   * - X-alarm output
     - 445 ps outside, from the X-alarm registers
   * - AHB-Lite
     - 1.0 ns of 2.5 ns outside, each way
   * - scan ports
     - 1.33 ns of 3.333 ns outside, on the group's shift clock
   * - port register clock arrival
     - within 30 ps of the mean
   * - setup and hold uncertainty
     - 27 ps and 8 ps, with 5% OCV on cells and nets
   * - hold buffers
     - under 8% of cell area
   * - SLVT cells
     - at most 28% of cells
   * - tile utilization
     - 52% at the floorplan, taps included
   * - top channels
     - at most 12 um wide
   * - scan chains
     - 32, balanced within 5%

The 1.25 GHz grade
------------------

Release 1.2 is a faster grade of release 1.1: the same function, outline,
pins, floorplan, power grid and layers, closed with ``core_clk`` at 800 ps
(1.25 GHz) at SS, 0.63 V, 100 C, in the functional, capture and BIST modes.
Hold is closed at SS and FF in every mode. The fabric clock, the shift clocks
and their budgets stay as released, as do the uncertainties (27 ps setup,
8 ps hold) and the 5% OCV. The grade is built afresh from release 1.1's RTL
(release 1.0's sources with the counter-clear patch), from synthesis at the
new period to GDS, first the tile and then the top with eight copies of the
grade's tile. Release 1.0 and the ECO of release 1.1 keep their sources,
constraints, scripts and final databases.

Period budget
~~~~~~~~~~~~~

The instruction inputs keep their 400 ps outside the block and the X-alarm
outputs their 445 ps, so the block keeps 400 ps behind each input and 355 ps
ahead of each output. The tile keeps the absolute budgets of release 1.1 at
its pins: the top takes 400 ps ahead of each tile input (a port or
distribution register's clock-to-output and up to 140 um of M7) and 444.4 ps
behind each tile output (its wire and the capturing register's setup), which
leaves the tile 400 ps behind each input and 355.6 ps ahead of each output.
The reset pin is the exception. It feeds every entry gate of the tile through
the tile's reset tree, and the entry gates see their clock about 94 ps ahead
of the tile's other registers, so with 400 ps outside it fails by 54 ps in
the tile's own timing of release 1.1's layout. The top's reset register
reaches the pin in about 315 ps, so the top keeps 340 ps ahead of it and the
tile 460 ps.

Every path of release 1.1 loses the same 88.9 ps at the new period, since the
layout and the port budgets stay. The flat figures below time the tiles'
inputs by what the top delivers, not by the tile's budgets, so the tile's own
timing at its pins is given beside them from its sign-off of release 1.1
less 88.9 ps. The table reads release 1.1's final
netlists and parasitics at SS against the grade's functional constraints, in
the flat timing check (``make flat-timing-session-func-slow BUILD=build/eco
FLAT_SDC=constraints/fast/xpc_top.%.sdc``). That run reports a worst setup
slack of -70.3 ps with 3,627 endpoints failing, and hold and the capture and
BIST modes as in release 1.1. Slack at 888.9 ps is the slack at 800 ps plus
88.9 ps.

.. list-table::
   :header-rows: 1

   * - path
     - slack at 800 ps
     - failing endpoints
     - need and means
   * - tile R stage: select register to operand register (192:1 read)
     - -70.3 ps
     - 496
     - 80 ps. A select bit drives 11 to 15 loads through RVT decode cells
       (80 to 127 ps each). Synthesis at 800 ps and LVT or SLVT on the decode
       and mux tree.
   * - tile E stage to event queue (queue slot clock-gate enables, queue
       fill count)
     - -64.6 ps
     - 2,136
     - 75 ps. A prefix count of the lanes' events into the slot enables,
       8 of 21 cells SLVT already, and a 70-ps clock-gate setup at a 50-ps
       slew. Synthesis at 800 ps, SLVT on the remaining cells of the path,
       sizing of the enable drivers.
   * - tile E stage: operands to event source lane
     - -60.4 ps
     - 200
     - 70 ps, RVT throughout. Synthesis at 800 ps and LVT or SLVT.
   * - tile broadcast and step decode into the R stage
     - -51.7 ps
     - 56
     - 62 ps, as the R stage
   * - tile entry write (result to entry, under the entry gate)
     - -19.1 ps
     - 544
     - 30 ps, by sizing and LVT
   * - instruction input to port register
     - -54.2 ps
     - 158
     - 65 ps. The worst port carries four delay cells of hold padding
       (148 ps at SS) and a BUFx2 that drives 140 um of M7 to spine B with a
       243-ps slew at D, whose setup time is then 70 ps. See below.
   * - top counters (event counter to snapshot)
     - -52.2 ps
     - 10
     - 62 ps. A ripple chain of 13 OR cells. Synthesis at 800 ps builds
       a shorter carry.
   * - BIST address step, bank read to compare, host registers
     - -24.5, -13.4, -7.5 ps
     - 3
     - 35 ps at most. The bank compare has 460 ps of RVT logic behind the
       SRAM's 240 ps, and takes LVT.
   * - tile input pins in the tile's own timing: reset pin to the entry
       gates and entries, step pin to the cycle counter
     - -53.6 ps (tile sign-off less 88.9 ps)
     - 192
     - The reset pin's own budget above, and 10 ps more from the reset
       tree. The step pin needs 18 ps from the tile's step decode.
   * - top port register to tile input pin (valid and step)
     - +0.6 ps flat, -2.9 ps in the top's own timing
     - 2
     - 15 ps. The valid and step nets reach all eight tiles, and the
       release's repair buffered them with two HB1xp67 delay cells of about
       69 ps each, where a BUFx2 takes about 31 ps. The setup repair of the
       grade resizes them.
   * - tile output to top register, broadcast spine and distribution
       registers, X-alarm outputs, timestamp read-then-write, log
     - +10 ps or more (X-alarm +48 ps, timestamp write +10 ps, log +33 ps)
     - 0
     - none beyond keeping the released structure

Every figure of a path that starts or ends at an SRAM is an estimate. The
kit's SRAM models have a typical view alone (a 218-ps read at 0.70 V and
25 C), which the constraints derate by 10% at every corner, while the kit's
cells slow by 1.34 to 1.48 times from TT to SS. The grade aims the SRAM read
and write data paths at 80 ps of slack, the difference that such a slow-down
of the macro would take, wherever the logic around them allows.

The first synthesis of the grade meets its layout estimate in both levels:
the tile at +1.6 ps with 15,344 cells (87.2% RVT, 11.2% LVT, 1.6% SLVT) and
the top at +4.4 ps with 19,254 cells (91.5%, 8.0%, 0.5%), against +1.1 and
+4.0 ps for release 1.1 at 888.9 ps. The layout then has to recover what
the wires, the clock tree and the hold padding take, which cost release 1.1
about 32 ps of the tile's final slack and left the top's instruction inputs
as its worst paths.

Instruction inputs
~~~~~~~~~~~~~~~~~~

An instruction input must arrive after the hold edge in the shift mode, where
the tester drives the pin on ``scan_clk0``, and before the setup edge in the
functional mode. Both are counted from the mean clock arrival of the top's
registers. In shift the clock reaches the port registers after about 295 ps
at FF and 523 ps at SS, and the 5% derate on that latency alone asks about
30 ps at FF of data delay, on top of the register's skew *s* against the mean
and the 8 ps of uncertainty. A port therefore needs a data delay of about
0.1 L + 1.05 *s* + 8 ps plus the hold time, with L the latency, and hold is
as tight at SS as at FF (release 1.1's worst, ``instr_data[1385]``, has
+3.9 ps at FF and +7.9 ps at SS, its clock 5.5 ps after the mean). In the
functional mode at SS the derate on the 357-ps latency costs 36 ps, so a port
whose clock is 30 ps early keeps about 309 ps, less its setup time, for its
buffer, padding and wire.

Release 1.1's worst setup port (``instr_data[2531]``, -54.2 ps flat at
800 ps) has its clock at the mean, yet carries 146 ps of padding at SS while
sign-off finds its shift hold 82 ps clear at FF, and its BUFx2 drives 31 fF
of M7 to spine B with a 261-ps slew at the register, which sets a 75-ps setup
time. The grade gives the row-3 and row-4 ports a BUFx4, which has the
footprint of the rows 1 and 2 delay cell and halves the slew. The port
registers keep the tree's released skew rule, within 30 ps of the mean by the
specification. The south strip, where the port cells stand, is the most
crowded place of the die, and the layout runs of the grade
(runs/xpc_fast_closure.rst) show that a faster port buffer there costs a
hold cell at FF for each port, so the ports that still miss setup after
routing are closed by the last ECO instead.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis chooses each cell's threshold voltage from RVT, LVT and SLVT by
timing and leakage, as for the release. The setup repairs of the layout
stages resize cells and swap their threshold voltage on setup paths. The
grade's last ECO then swaps each cell on a path that still misses a 30-ps
aim (10 ps in the first runs, 30 ps to cover the port budgets' offset in
flat timing) to the next faster threshold voltage, worst path first, and keeps a swap
only where every scene keeps its hold slack, at least 5 ps or what it had.
It sizes what still misses and routes the changed nets again. Those
reroutes can lead a wire of spine B round the full horizontal layers on M7,
so the stage ends with slew rounds: the driver of each net whose slew is
above 272 ps, or 250 ps on a held M7 wire, whose far end sign-off reads up
to 26% slower, takes a cell of twice the strength, or a buffer halfway, and
only those nets are routed again until none is left. Last, each clock leaf
whose register pins are above 78 ps at SS, about 55 ps at the typical corner
where the 60-ps limit applies, takes a driver of twice the strength. Hold
padding uses RVT delay cells and buffers alone. Scan flops,
clock gates and clock tree cells keep their released choice. The share of
SLVT cells is expected under 10% in each level, against the 28% limit, which
the cell check (``make check-cells-tile``, ``check-cells-top``) measures on
the final DEFs.

At the typical corner, where power and drop are analysed, an SLVT inverter
leaks about 10 nW against 1 nW for LVT and 0.1 nW for RVT (INVx2 of the
kit's TT libraries). Even with 28% of a tile's 19,300 cells in SLVT, the tile
leaks about 0.1 mW more, against its 5.0 mW functional power. Leakage is
therefore small in both workloads, and the drop follows the dynamic power.

IR drop
~~~~~~~

The functional workload runs at 1.25 GHz, so its dynamic power rises by
800/888.9, about 11%, while the SRAMs keep the 4 mW and 1.5 mW that the
specification fixes and the shift workload keeps its 300 MHz. From release
1.1's figures the grade's drops are estimated as follows, each within the
1.2% share of its level.

.. list-table::
   :header-rows: 1

   * - level and workload
     - release 1.1 (VDD / VSS)
     - grade estimate
   * - tile, functional
     - 0.264%
     - 0.30%
   * - tile, shift
     - 0.114%
     - 0.12%
   * - top, functional
     - 0.818% / 0.942%
     - 0.89% / 1.03%
   * - top, shift
     - 0.971% / 1.056%
     - 0.98% / 1.07%

Release 1.1's functional run of the top takes 40.19 mW for the eight tiles,
19.78 mW for the top's own cells and 33.34 mW for the SRAMs, of which 17.5 mW
are the specification's fixed figures and 15.8 mW the macros' clock power.
The estimate scales all but the fixed 17.5 mW by 1.11, which gives 102 mW,
and takes the drop as rising with the total. The top's shift drop leaves
0.13% of margin on VSS, which SLVT leakage at the top cannot take up at the
expected shares.

Hold at FF
~~~~~~~~~~

Faster cells shorten the short paths as well. Only setup-critical paths take
LVT or SLVT, and the hold repair after the clock tree and on the global
routes pads what remains, to the released margins (tile 15 and 10 ps, top
10 and 5 ps). Hold buffers took 4.99% of the cell area of the whole block
in release 1.0, against the 8% limit, and 7.37% of the top's own, most of
it at the instruction inputs. The shift-mode hold at group boundaries keeps its
833-ps margin, since the shift clocks are unchanged.

Spare cells and the metal-only ECO
----------------------------------

Release 1.3 gives the 1.25 GHz grade spare cells at both levels, so that a
small functional change can be made in metal alone, and makes one such
change on its routed top. The base keeps the function and the netlists of
release 1.2 and is laid out afresh from the grade's synthesis to GDS with the
grade's scripts, constraints and outline, first the tile and then the top
with eight copies of the base's tile. Its settings (flow/settings/spare)
extend the grade's by the spare stage, flow/spares.tcl, which runs between the
scan stage (the top's register stage) and the placement.

Spare groups
~~~~~~~~~~~~

Spares come in groups. Each group holds a tie cell, thirteen gates and a scan
flop, in one row of about 6.2 um.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - serves
   * - NAND2x1, NOR2x1
     - 3 each
     - decode and any logic; a change synthesized onto the group's kinds
       alone takes these most
   * - INVx2
     - 2
     - polarity, since the scan flop has only an inverting output
   * - AOI21x1, OAI21x1
     - 1 each
     - set and clear terms, a mux leg
   * - AOI22x1
     - 1
     - a two-input mux, as in the read data and select paths
   * - XNOR2x1
     - 1
     - a counter bit or a compare
   * - BUFx2
     - 1
     - drive on a longer new net, or hold delay on a short path
   * - SDFHx1
     - 1
     - a new register
   * - TIELOx1
     - 1
     - holds every gate input and the flop's D pin low

Release 1.1 is the only change the block has seen. Its ECO took 9 new
registers and 614 cells, but those were whole resynthesized cones. Written
directly as the gates that the change needs, a clear of three 32-bit counts
takes about 100 two-input gates. The top therefore gets 40 groups (40 flops,
520 gates), which hold a change with four times that ECO's registers and
about five times its direct gate count. The change of this release takes 4
flops and 25 gates. The tile has had no change, so its 16 groups (16 flops,
208 gates) are sized at about 1% of its cells. At the top, about half of the groups
stand in the port strips and spines by the weights, so about 20 flops and
260 gates stand near the host and counter logic, about twice release 1.1's
registers.

Before the spare stage places anything it runs a global placement, which
shows where the level's logic stands. The core is cut into bins (16 um in the
tile, 20 um at the top) and each cell adds its weight to its bin. A register
of the modules where changes have come weighs four, every other cell one. At
the top these are the host registers, the AHB-Lite slave and the counters
(``u_host``, ``u_ahb``, ``u_responder``, ``u_counters``). In the tile they are
the event queue and the cycle counter. Groups are shared out over the bins
by weight, largest remainder first, with at most two in a bin. A group stands
at the centre of weight of its bin, the second of a bin two rows higher. After
legalization every spare is fixed in place. The placement that follows then
works around them, and the flops join the chains.

Each group's tie cell drives every input of its gates and the D pin of its
flop on one net of 29 pins, and the gate outputs stay open. The gates, tie cells and tie
nets are held, so no repair resizes, buffers or uses them. The flops are
fixed but not held, because the tree builder refuses a held sink, and the
spare count (scripts/check_spares.py) finds every spare at each level's end
of its group's kind and fixed. Each spare
flop is on the clock net of an ungated register of its level (the tile's
``clk``, and at the top the group-0 core clock of the counters), so the tree
builder gives it a leaf like any register, and an ECO that uses it changes no
clock net. A used gate leaves its group's tie net, which is then routed
again, while the rest of the group stays tied. A group whose every cell is
used leaves its tie cell on a net of one pin. The ECO's plan counts that net
among the changed ones.

The spare flops stand in the scan chains. They exist before the chains are
stitched, so the chains take them by location like any other flop, and a
flop that an ECO uses is then already scanned and keeps its chain, with its
SI, SE and QN as they were. An ECO only adds loads to its QN. A spare flop
outside the chains would give an ECO register that capture cannot observe, or
an edit of a chain in metal. The 16 tile flops add four to each of the tile's
quarter chains, and the 40 top flops add one or two to each chain's share of
the top, so the chains stay balanced by construction. Every chain grows by
five or six flops against release 1.2, and since each flop inverts, a chain
with an odd growth changes its polarity. The scan shift test measures each
chain's length and polarity by shifting, through the spares as through
every flop.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area (um\ :sup:`2`)
     - share of cell area
   * - tile
     - 16
     - 240
     - 26.8
     - 0.8%
   * - top
     - 40
     - 600
     - 67.1
     - 1.3% of the top's own

The tile's floorplan still sizes its core at 52% from the scan netlist and
the taps. The spares come after it and add 0.5 points to the placed
utilization. Their leakage at the typical corner is under 0.1 uW at each
level (RVT, about 0.1 nW a gate), and their tie nets never switch, so they
leave power and drop unchanged. Each group adds a net of about 25 pins over
6 um, on M1 and M2, which the global route of each level reads.

The status flags
~~~~~~~~~~~~~~~~

The change adds STATUS[10] and STATUS[11] (doc/interface.rst, Sticky flags).
In the RTL, which the patch eco/status_flags.patch makes from release 1.1's
sources, ``u_counters`` sets a flag with each nonzero increment of the drop
or overflow count and clears it at the edge where the count restarts, and
``u_host`` reads the flags into STATUS. In the base's layout the change is
written at the nets that it reads and the pins that it drives
(eco/metal/status_flags_delta.v), which eco/metal/connections.txt names:

.. list-table::
   :header-rows: 1

   * - delta input or output
     - base net
   * - drop and overflow increments
     - QN of ``u_counters.dropped_last[7:0]`` and ``overflow_last[2:0]``
   * - restart of the counts
     - the D net of ``u_counters.clear_events[4]``, into a copy of that
       register
   * - core reset of the counts
     - ``event_rst_n``, after an inverter that its QN drives
   * - STATUS read in the decode state
     - ``regs_rst_n``, ``u_host.is_log`` and ``u_host.register_select[0]``
       after inverters or buffers, QN of ``u_host.state[1:0]`` and
       ``u_host.write``, and the D net of ``u_host.is_ts`` into a copy of
       that register
   * - read data of bits 10 and 11
     - an OR input of each bit's next value, which the delta takes and
       drives anew

A register whose output net the base routes above M4 is taken after an
inverter or buffer that it drives where that net stays on M1 to M4, and
where none does (``clear_events[4]`` and ``is_ts``) the change keeps a copy
of the register on a spare flop, loaded from the register's own D net. A
copy has the same next value as its register in every state, so the two
agree from reset on.

The read data register loads the register value in the decode state of a
register read, as the OR of the selected registers' bits, each ANDed with
its select bit. The flags enter bits 10 and 11 under a term that is true
exactly in that state with select bit 0 set (reset released, no write,
neither timestamp nor log region). Since the value is an OR of terms, the
new term ORs into it whatever the other select bits and the word address
hold, and in every other state the term is 0 and the bit keeps the base's
next value. The base's D pins of the two bits have 154 and 140 ps of setup
slack at SS, and a spare OR at the D pin took the first to -7.7 ps, since
its driver stands 25 um from the nearest spares. The flags therefore join
an earlier OR input with time to spare. Bit 10 takes the B input of the AO21
whose output is the pure OR input C of the bit's AO221, 189 ps of slack in
the base. Bit 11 takes the A1 input of the AO32 before its D pin (140 ps),
whose A2 and A3 are a select that the term implies, so that the AND with it
passes the term unchanged.

Synthesis maps the delta with every cell barred but the group's kinds
(tools/eco_delta.tcl), at the grade's 800-ps period with its read inputs
arriving at 600 ps and the other inputs at 100 ps
(eco/metal/status_flags_delta.sdc). The rule that builds the delta checks
that its constraints give the grade's period and every delay in ps, the
library's unit. The delta meets the period by the synthesis estimate, with
two gates from the read inputs to the OR inputs. It gives 25 gates (2 AOI21,
5 INV, 8 NAND2, 7 NOR2, 3 OAI21) and 4 flops, the two flags and the two
copies. The ECO maps
each cell onto the nearest free spare of its kind, measured from the centre
of the pins that it connects, and fails if that spare lies more than 60 um
away. It connects them, disconnects their inputs from the tie nets, and
routes only the changed nets. It adds, removes, moves and resizes no cell.
The changed nets are the delta's new nets, the base nets that it reads, the
two OR-input nets that it takes over, the QN nets of the spare flops, which
gain loads, and the tie net of every group that it uses. A base net that
only gains pins keeps its wires and gets new branches. The mapping
(eco/metal/map_spares.py) writes the edits, the list of changed nets and the
ECO's [frozen] table before the route, 57 nets for 29 spares in groups 0, 1,
2, 15, 16 and 17.

The changed nets are routed on M1 to M6 in a session that holds every other
net as fixed wiring, and their routes are spliced into the patched layout.
The two OR-input nets that the change takes over run on M5 and M6 in the
base, so those layers change. M7, its vias to M6 and the power layers M8 and
M9 are held, so the ECO's configuration holds V6, M7, V7, M8, V8 and M9. The
mapping fails if a changed net of the base lies on a held layer.

The new paths are register to register inside the core clock, within about
50 um. On the ECO's routed database the flow reads at least 49.6 ps of setup
slack at SS on every path through a used spare (the OR into bit 11) and at
least 31.0 ps of hold, so no spare buffer is needed for hold. No timing
exception is added.

From the grade's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The base also takes up what the sign-off of release 1.2 left.

* Parasitics. Sign-off's extraction reads held M7 wires up to 26% slower
  than the flow's. runs/xpc_fast_parasitics.rst correlates the two
  extractions of the grade's routed top layer by layer. Wire resistance
  agrees within 0.1%, the cuts within 3 to 7% (1.4% of the total), and
  capacitance by 0.81 to 1.01 by layer, while the far end of a long wire
  stays 31% slower in the median, since sign-off keeps each straight wire as
  one resistor with its coupling at the far end. No layer setting removes
  that, and the flow's timing stages set the kit's cut resistances in every
  session, so the base keeps the flow's parasitics and the last ECO's slew
  aims: 272 ps, and 250 ps on held M7 wires, the limit over 1.26.
* Clock pins. The grade met the 60-ps limit at TT only after its leaf
  drivers were doubled. The base's tree uses leaves of at most 24 registers
  within 30 um (flow/settings/spare/xpc_top.tcl), read at SS against the
  TT limit, and the last ECO's leaf step finds no leaf to repair.
* Timing views. The clock-to-output arcs of the views leave out the 5%
  derate, and the view writer takes none (doc/integration.rst), so the chip
  must add it.
* The mutant survivor ``u_log_queue.host_issued`` inverted in ``host_issued |
  host_read`` gets a test in the ECO's patched bench: log reads at each
  phase of the fabric clock beside the log queue's writes.
* The netlist runs with the layout's delays (scan and BIST, SS and FF) run
  inside make signoff for the base and the ECO.
