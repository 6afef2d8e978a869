Tile back end: clock tree, routing, ECO and views
=================================================

The placed tile (``build/xpc_tile/place``) is taken through the clock tree
(``flow/cts.tcl``), global and detailed routing (``flow/route.tcl``), the ECO
stage (``flow/eco.tcl``), fill and the final database (``flow/finish.tcl``), the
GDS (``flow/gds.py``) and the views for the top (``flow/views.tcl``), with
``make gds-tile views-tile``. Every stage from the tree on times the
functional and the shift mode at the slow (SS) and the fast (FF) corner
together, and repairs all four scenes. Each view is written by a run that
loads its own corner alone. The run below is the last one, on 4 threads, and gives the same
figures when repeated.

Results
-------

Slack in ps. The placement row is the placed database with ideal clocks and
estimated wires. The routed rows use extracted parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow / fast
     - hold WNS slow / fast
     - hold TNS slow / fast
     - shift hold WNS slow / fast
   * - placement
     - 41.6 / 268.9
     - -7.2 / -10.1
     - -1408 / -2091
     - not timed
   * - tree, before repair
     - -3.2 / 201.8
     - -24.4 / -19.7
     - -7266 / -7417
     - -24.9 / -21.8
   * - tree, repaired
     - 32.4 / 222.9
     - 38.0 / 15.0
     - 0 / 0
     - 38.0 / 15.0
   * - global route, before repair
     - -35.3 / 217.2
     - 42.3 / 6.7
     - 0 / 0
     - 42.3 / 6.7
   * - global route, repaired
     - 9.1 / 218.0
     - 39.7 / 12.8
     - 0 / 0
     - 39.7 / 12.8
   * - routed, extracted
     - 18.3 / 230.2
     - 39.8 / 10.0
     - 0 / 0
     - 39.8 / 10.0
   * - ECO and final
     - 18.3 / 230.2
     - 39.8 / 10.0
     - 0 / 0
     - 39.8 / 10.0
   * - sign-off, final
     - 28.1 / 230.2
     - 39.1 / 9.9
     - 0 / 0
     - 39.1 / 9.9

Setup TNS is 0 at both corners from the repaired tree on. Before their
repairs it was -8.6 ps behind the tree and -96.0 ps on the global routes (slow).
Shift setup WNS is 120.4 ps (slow) at the end.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cell area (taps and fill left out)
     - 3202.2 um2, 61% of the core with taps
   * - hold cells
     - 1544 cells, 135.7 um2, 4.24% of the cell area (under 8%)
   * - SLVT share
     - 1.0% of 19,171 cells
   * - port buffers
     - 542 inputs and 39 outputs, BUFx2
   * - clock tree
     - 382 buffers, five to six levels, 10.3 ps of skew as built
   * - clock skew and port skew at sign-off
     - 17.6 ps, and port registers within 10.2 ps of the mean (at most 30)
   * - clock slew at the registers
     - 43.3 ps (slow), 33.5 ps (typical, 33.8 at sign-off), 29.7 ps (fast)
   * - global route
     - no overflow on M2 to M6, M4 the fullest at 46%
   * - detailed route
     - 0 violations, 0 antenna violations
   * - stage times (to the saved database)
     - tree 30 s, route 41 s, ECO 3 s, final 2 s; the whole chain with GDS and views 93 s

Lines from the final reports::

    final slow: setup wns 18.3 tns 0.0, hold wns 39.8 tns 0.0
    final fast: setup wns 230.2 tns 0.0, hold wns 10.0 tns 0.0
    final shift_fast: setup wns 256.5 tns 0.0, hold wns 10.0 tns 0.0
    final hold cells: 1544, 135.7 of 3202.1 um2 (4.24%)
    views typical: clock slew at the registers up to 33.5 ps
    check-cells-tile: PASS, SLVT 1.0% of 19171 cells (at most 28%), hold buffers 4.24% of 3202.2 um2 in 1544 cells (under 8%)
    check-chains-tile: PASS, 4 chains (4 wanted) of 909 to 910 flops, longest 0.11% over shortest (at most 5%)
    check-scan-tile: PASS, 4 chains of 909 to 910 flops, 2 inverting, every bit intact over 1166 shifts

Clock tree
----------

A first tree with the tree builder's own cells and a 50 ps slew aim had 678
buffers, six levels and 246 to 259 ps of latency at the slow corner. The worst
hold paths were then the input registers, such as ``in_data[220]`` to
``i_data[220]`` at -58.5 ps: an input counts from the mean clock arrival, and
the 5% derate on each side of the check turns the latency into about 25 ps of
skew against the port. Large LVT buffers (BUFx8, BUFx12f, BUFx16f), a 60 ps slew
aim and clusters of 32 cut the tree to 382 buffers and 179 to 189 ps.

Port buffers placed ahead of the tree moved enough cells that the same
settings then gave 625 buffers and 31 ps of skew, with the 2,048 entry
registers behind the clock gates at up to 214 ps against 165 to 190 ps for
the rest. The buffers now go in behind the tree, which keeps the tree above.
They also take a share of the input hold delay: the hold cells fell from 2026
(5.55%) without them to 1544 (4.24%). Of these, 1226 pad the input paths
behind the port buffers, 288 the chains and 27 the scan inputs.

Sign-off
--------

``signoff run signoff/xpc_tile.toml --only timing,layout`` passes placement,
grid, routing, parasitics, electrical, slack, corners, constrained, clocks,
exceptions and sdc. Antenna and macros are not applicable. Power and ir stop
before they start, because the tile's configuration names no SRAM while the
top's bench, which drives the tile's workload, holds them. A separate run of
drc and lvs on the GDS passes both (the deck ran on 36 of the 65 windows)::

    PASS  electrical   19 of 19 items passed, 223 s
    PASS  slack        45 of 45 items passed, 223 s
    ERROR power        0 of 1 items passed, 78 s
            error run: the bench does not build: %Error-MODMISSING: rtl/top/xpc_sram_log.v:31:5: Cannot find file containing module: 'fakeram_256x64' (a macro needs its [[macro]] entry, a pad its corners' extra_lib)
    figures: ... setup_slack_ns=0.02812 hold_slack_ns=0.009934 ...
    PASS  lvs          7 of 7 items passed, 41 s
    PASS  drc          3 of 3 items passed, 326 s

The first sign-off run failed electrical at the slow corner in every mode::

    fail slew/func/SS: 14 pins over; worst rebuffer2469/A 0.3384 ns (at most 0.32), g_index[7].g_entry.u_gate.u_icg/SE 0.3384 ns (at most 0.32)

All 14 pins were on the buffer tree of ``scan_en``. Every mode holds
``scan_en`` constant, so the flow's repairs and reports never saw its slew,
and setup repair behind the tree had taken buffers off it. The tree and route
stages now repair it with the port freed, and their slew reports are made the
same way. Two buffers went in at the global routes, and the worst slew on the
tree is now 255 ps (slow).

Shift-mode hold
---------------

The first routed database, timed in the shift mode alone, missed hold from
each ``scan_in`` pin to the first SI of its chain by 46.6 ps (slow) and 34.6 ps
(fast). The functional constraints bound ``scan_in`` only by a maximum delay
with no hold check, so the repairs had never seen these paths. The shift mode
now joins the functional one in every stage from the tree on, and the
repairs pad these four paths with the rest. The SI paths inside the chains
are timed in the functional mode too, which covers the registers behind the
clock gates: in the shift mode ``scan_en`` holds every gate open, and the timer
passes no edge through a gate whose SE is held at 1.

ECO stage
---------

The ECO stage reads the routed SPEF and repairs only if a scene misses setup
or hold. Nothing missed, so the final run copied the routed database
unchanged. The repair path was run once on a copy of the script with the
targets raised to 30 ps of setup and 20 ps of hold: it added 909 hold buffers,
the router wired them with 0 violations, and hold closed at 19.8 ps (fast).

Views
-----

The abstract (``views/xpc_tile.lef``) closes every used layer over the tile and
carries the supply pins on M6. The Liberty views are written from a copy of
the functional constraints without ``set_driving_cell``, with ``scan_en`` freed
and the bounds on the scan ports taken off, so that ``scan_in`` has setup and
hold arcs for the top's shift mode. The clock-to-output of ``out_xalarm[0]`` at
the smallest load is 299 ps (slow), 212 ps (typical) and 163 ps (fast), and
the least period that the views give is 870.7, 618.4 and 483.9 ps. The final
netlist was proved equal to the RTL in the functional mode.

Open points
-----------

* Power and ir do not run until the tile's sign-off configuration names the
  two SRAMs of the top's bench.
* The router leaves three wire loops on M1 in two clock leaf nets
  (``clknet_leaf_7_clk``, ``clknet_leaf_17_clk``). It does not count them as
  violations, and the sign-off checks for opens, shorts and LVS pass with them.
* The kit's extraction rules have one model, so the three SPEF files of
  ``final/`` are the same extraction under three names.
* The capture mode is not timed in the flow. In the tile it differs from the
  functional mode only in ``test_mode``, which drives nothing.
* Hold at the fast corner is 9.9 ps at sign-off. Flat timing at the top may
  read a few picoseconds less.
