First placement of the top
==========================

The top of commit d212db8 was placed at 888.889 ps with the eight tiles as
blocks timed by the placed tile's slow view. Setup missed by 732.6 ps, with a
TNS of -127.5 ns over 765 endpoints.

Three things in the layout were decided from measured runs:

.. list-table::
   :header-rows: 1

   * - top run
     - buffers added
     - WNS (ps)
     - router estimate, worst 1%
   * - repair during placement, the kit's average wire estimate
     - 27,600
     - -598
     - 5.3x
   * - wires estimated on M4 (horizontal) and M7 (vertical)
     - 12,244
     - -211
     - 12.7x
   * - the same with repair during placement
     - +163% area
     - -1,549
     - 39x
   * - port registers placed over their pins
     - 6,896
     - -733
     - 1.43x

The long top nets cross the tiles only on M7 (12.5 ohm/um), where the kit's
estimate prices them at 32 ohm/um, which piled buffers into the strips. Before
the port registers were placed by script they sat a median 31 um sideways from
their pins, and that caused the horizontal congestion. With them in place the
congestion estimate fell by about ten times, and the failing paths moved to
the RTL:

* 419 endpoints start at the core reset synchronizer, which drives every
  synchronously reset top register across the die in one cycle.
* 193 endpoints lie between the bank intake units and the log queue (a
  four-way insertion select over about 150 um of wire).
* The BIST-active flag and the drop sums of the eight tiles are added in the
  cycle in which they cross the die.
* ``in_step`` of tiles 6 and 7 misses by 105 ps on one fanout-8 net.

These need registered reset copies per region and pipeline stages on the log
offer and the drop sums. A global-route probe showed 27% of the die over
capacity, worst 9x near (244, 98) um, so spine B's track budget is not yet
shown to hold. Only 5 endpoints fail on the bundle path into the tiles.

After pipelining
----------------

On the current flow the RTL of the first placement gave -357.1 ps (TNS
-29.7 ns, 373 endpoints); the earlier -732.6 ps came from an older flow. The
RTL then gave each region its own registered reset copy, registered the log
offers at the bank and at the log queue, passed the drop, take and overflow
counts through a five-stage pipeline with the snapshot delayed to match, and
gave each intake its own lagging cycle counter. No documented port cycle
moved, and all 11 bench runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS / TNS
     - -357.1 ps / -29.7 ns
     - -263.5 ps / -1.8 ns
   * - failing endpoints
     - 373
     - 35 (33 core_clk, 2 scan_out)
   * - top cells / flops
     - 15,034 / 5,351
     - 18,171 / 6,843

The five worst endpoints belong to the flow. Port registers that end a scan
chain are placed and locked over their pins, so their output also drives a
scan_out pin on the west edge unbuffered (50 to 100 fF), and the repair cannot
size them. The stitch order or the register placement must change. The worst
path that the RTL still owns is -74 ps, in the cycle rebuild into the bank
write data. Small netlist changes moved the results by up to 100 ps, because
the top's placement stage has no timing repair yet.
