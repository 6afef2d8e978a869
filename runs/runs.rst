Runs
====

Slack in ps at the slow corner (setup) and the fast corner (hold), with 5%
OCV and the specification's uncertainties. Area is standard-cell area in
um\ :sup:`2`. A dash means that the run did not measure the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
   * - first synthesis (runs/floorplan.rst)
     - f1527a0
     - tile
     - synthesis
     - +1.1 (estimate)
     - 0
     - -
     - -
     - -
     - 2,468.7
   * - first synthesis
     - f1527a0
     - top
     - synthesis
     - +1.3 (estimate)
     - 0
     - -
     - -
     - -
     - 2,318.4
   * - first placement
     - d212db8
     - tile
     - global placement
     - +41.6
     - 0
     - -10.1 (ideal clock)
     - -
     - -
     - 2,756.6 at floorplan
   * - first placement (runs/xpc_top_placement.rst)
     - d212db8
     - top
     - global placement
     - -732.6
     - -127,500
     - -
     - 1.43x worst 1% (estimate)
     - -
     - -
   * - tile back end (runs/xpc_tile_backend.rst)
     - 2d5ae57
     - tile
     - GDS and views
     - +18.3
     - 0
     - +10.0
     - 0
     - 0
     - 3,202
   * - tile sign-off, first run (runs/xpc_tile_signoff.rst)
     - 2701648
     - tile
     - sign-off
     - +28.1
     - 0
     - +9.9
     - 0
     - 0
     - 3,202.2
   * - tile sign-off, recorded, SIGNOFF PASS
     - 85bde2e
     - tile
     - sign-off
     - +28.1
     - 0
     - +9.9
     - 0
     - 0
     - 3,202.2
   * - top placement after pipelining (runs/xpc_top_placement.rst)
     - 4231d03
     - top
     - global placement
     - -263.5
     - -1,827
     - -
     - -
     - -
     - 2,923 (top's own cells)
   * - top placement with repair (runs/xpc_top_backend.rst)
     - 90d4697
     - top
     - global placement
     - -317.8 (estimate, unbuffered wires into the tiles)
     - -2,726
     - -
     - -
     - -
     - -
   * - top clock tree (runs/xpc_top_backend.rst)
     - 90d4697
     - top
     - clock tree
     - +56.6
     - 0
     - +10.0 (shift +10.1)
     - -
     - -
     - 4,428 (top's own cells)
   * - top global route (runs/xpc_top_backend.rst)
     - 90d4697
     - top
     - global route, failed
     - -58.4 (before repair)
     - -256
     - -14.4 (before repair)
     - 4,468 gcell edges
     - -
     - -
   * - tile sign-off, third run, SIGNOFF PASS (runs/xpc_tile_signoff.rst)
     - 90d4697
     - tile
     - sign-off
     - +33.1
     - 0
     - +9.9
     - 0
     - 0
     - 3,211.2
   * - top, first full sign-off run on a dirty route (runs/xpc_top_backend.rst)
     - b1705ed
     - top
     - sign-off, not routed clean
     - -98.5
     - -930
     - met in every mode
     - 51,742 markers
     - 406 shorts
     - -
   * - top clock tree after the sign-off fixes (runs/xpc_top_backend.rst)
     - c64ca9c
     - top
     - clock tree
     - +13.2
     - 0
     - +1.0 (every mode)
     - 6,037 gcell edges at global route
     - -
     - 4,785 (top's own cells)
   * - top clock tree, broadcast spine by tile column (runs/xpc_top_backend.rst)
     - 6f944a5
     - top
     - clock tree, global route
     - +65.0
     - 0
     - +9.5 (every mode)
     - 1,323 gcell edges at global route
     - -
     - 4,782.9 (top's own cells)
   * - top, second full sign-off run on a dirty route (runs/xpc_top_backend.rst)
     - 6f944a5
     - top
     - sign-off, not routed clean
     - -23.9 (func); -1,653 (capture, constraint mended since)
     - -104 (func)
     - -16.1 (shift, FF)
     - 22,604 markers
     - 522 shorts
     - 5,404.2 (top's own cells)
   * - top clock tree and route, log beside the banks (runs/xpc_top_backend.rst)
     - e497455
     - top
     - GDS, routed clean
     - +23.7 (flow, final)
     - 0
     - +10.0
     - 0 edges after repair (1 before)
     - 0 router violations
     - 4,977.6 (top's own cells)
   * - tile sign-off, fifth run, SIGNOFF PASS (runs/xpc_top_backend.rst)
     - e497455
     - tile
     - sign-off
     - +33.1
     - 0
     - +9.9
     - 0
     - pass
     - 3,211.2
   * - top, third full sign-off run on the clean route (runs/xpc_top_backend.rst)
     - e497455
     - top
     - sign-off, two items open
     - +28.4 (func, capture, bist)
     - 0
     - +3.7 (shift, FF)
     - 0
     - pass
     - 4,977.8 (top's own cells)
   * - top, every row-3 and row-4 port buffer a BUFx4f (trial, runs/xpc_top_closure.rst)
     - 1586a98 and a work-tree change
     - top
     - GDS
     - -165.9 (flow, final)
     - -855.4
     - +6.8 (shift, FF)
     - 0
     - 0 router violations, 10 slew misses in the flow
     - 5,132.9 (top's own cells)
   * - top, leaf clusters of 40 um and a slew aim in the tree builder (trial)
     - 1586a98 and a work-tree change
     - top
     - global route
     - -
     - -
     - -
     - 3 gcell edges on M2, route stopped
     - -
     - -
   * - top, far registers moved to nearer leaves after the tree (trial)
     - 1586a98 and a work-tree change
     - top
     - GDS
     - -4.2 (flow, ECO)
     - -4.2
     - -9.3 (shift, SS)
     - 0
     - 0 router violations
     - 4,892.2 (top's own cells)
   * - top, ECO stage with threshold-voltage swaps at 86% (trial)
     - 1586a98 and a work-tree change
     - top
     - GDS
     - +32.6 (flow, final)
     - 0
     - -8.0 (shift, SS)
     - 0
     - 0 router violations
     - 4,967.3 (top's own cells)
   * - top with the last ECO stage (trial of flow/last_eco.tcl, runs/xpc_top_closure.rst)
     - 1586a98 and a work-tree change
     - top
     - sign-off of parasitics, slack, electrical, clocks
     - +32.8 (flow, final)
     - 0
     - +10.0 (flow)
     - 0
     - 0 router violations
     - 4,977.6 (top's own cells)
   * - release run, make signoff from a clean checkout (runs/release.rst)
     - 0640d58
     - tile
     - sign-off, SIGNOFF PASS
     - +33.1
     - 0
     - +9.9
     - 0
     - pass
     - 3,211.2
   * - release run, make signoff from a clean checkout (runs/release.rst)
     - 0640d58
     - top
     - sign-off, SIGNOFF PASS
     - +37.2 (func, capture, bist)
     - 0
     - +3.8 (shift, FF)
     - 0
     - pass
     - 4,977.8 (top's own cells)
   * - release 1.1 ECO, make signoff from a clean clone (runs/release_1_1.rst)
     - 84c0947
     - top, ECO
     - sign-off, SIGNOFF PASS
     - +37.2 (func, capture, bist)
     - 0
     - +3.9 (shift, FF)
     - 0
     - pass
     - top's own cells, 788 added and 249 removed
   * - grade, tile trial with the outline sized from the netlist
       (runs/xpc_fast_closure.rst)
     - c54f25f
     - tile
     - final
     - +21.5 (flow)
     - 0
     - +4.9 (flow)
     - 0
     - -
     - -
   * - grade, tile in the released outline
     - 494cec6
     - tile
     - sign-off, SIGNOFF PASS
     - +32.4
     - 0
     - +9.9
     - 0
     - pass
     - 3,232.4
   * - grade, top attempt 1: row-3 and row-4 ports on BUFx4
     - 9326d4c
     - top
     - final
     - -96.8 (flow)
     - -1,482.8
     - +6.9 (flow, shift)
     - 1 gcell edge at global route
     - 0 router violations
     - 5,068.1 (top's own cells)
   * - grade, top attempt 2: ports on BUFx4f
     - 9326d4c with BUFx4f
     - top
     - final
     - -117.3 (flow)
     - -345.7
     - -20.5 (flow, shift)
     - -
     - 0 router violations
     - 5,327.4 (top's own cells)
   * - grade, top attempt 3: the release's port buffers
     - 9326d4c with BUFx2
     - top
     - global route
     - -
     - -
     - -
     - 2 gcell edges, stops
     - -
     - -
   * - grade, top attempt 4: attempt 1 with threshold swaps and sizing in the
       last ECO
     - 494cec6
     - top
     - final
     - +9.0 (flow)
     - 0
     - +6.8 (flow, shift)
     - 1 gcell edge at global route
     - 0 router violations
     - 5,069.0 (top's own cells)
   * - grade, top with the capture mode, a 30-ps aim and port hold padding in
       the last ECO
     - 2ddd135
     - top
     - final
     - +9.0 (flow)
     - 0
     - +8.8 (flow)
     - 1 gcell edge at global route
     - 0 router violations
     - 5,093.7 (top's own cells)
   * - grade, top with the slew rounds in the last ECO (runs/xpc_fast_closure.rst)
     - 1c49674
     - top
     - final
     - +8.7 (flow)
     - 0
     - +8.8 (flow)
     - 1 gcell edge at global route
     - 0 router violations
     - 5,098.3 (top's own cells)
   * - release 1.2, make signoff from a clean clone (runs/release_1_2.rst)
     - 1c49674
     - tile, top, ECO, grade tile, grade top
     - sign-off; grade top SIGNOFF FAIL (clock pin slew 61.7 ps at TT), the
       other four SIGNOFF PASS
     - grade top +25.3, grade tile +32.4
     - 0
     - grade top +5.7 (shift, FF), grade tile +9.9 (FF)
     - 0
     - pass
     - 5,098.5 (grade top's own cells)
   * - grade, top with the clock leaf drivers in the last ECO, trial
     - 6d6a125
     - top
     - sign-off, --only timing, pass (clock pin 58.96 ps at TT)
     - +7.2 (flow)
     - 0
     - +8.8 (flow)
     - -
     - 0 router violations
     - 5,099.0 (top's own cells)
   * - release 1.2, make signoff from a clean clone, second run
       (runs/release_1_2.rst)
     - 1c71382
     - tile, top, ECO, grade tile, grade top
     - sign-off; all five SIGNOFF PASS, the grade's own checks did not start
       (two makes side by side on one stamp)
     - grade top +25.3, grade tile +32.4
     - 0
     - grade top +5.7 (shift, FF), grade tile +9.9 (FF)
     - 0
     - pass
     - 5,099.3 (grade top's own cells)
   * - release 1.2, make signoff from a clean clone, release run
       (runs/release_1_2.rst)
     - 61e1629
     - tile, top, ECO, grade tile, grade top
     - sign-off; all five SIGNOFF PASS, every own check passed
     - grade top +25.3, grade tile +32.4
     - 0
     - grade top +5.7 (shift, FF), grade tile +9.9 (FF)
     - 0
     - pass
     - 5,099.3 (grade top's own cells)
   * - release 1.2, release bars on the grade
     - 61e1629
     - grade tile, grade top
     - ``signoff run --release``, SIGNOFF PASS on both
     - grade top +25.3, grade tile +32.4
     - 0
     - grade top +5.7 (shift, FF), grade tile +9.9 (FF)
     - 0
     - pass
     - 5,099.3 (grade top's own cells)
   * - release 1.3 base, first layout with spares (runs/xpc_spare_base.rst)
     - 39c463a
     - base tile, base top
     - GDS; flow final
     - top +6.3, tile +32.0 (flow)
     - 0
     - top +4.3 (FF), tile +10.7 (FF) (flow)
     - 0 router violations
     - -
     - 5,203.7 (top's own cells), 3,210.9 (tile)
   * - release 1.3 base, preview sign-off runs (runs/xpc_spare_base.rst)
     - 39c463a
     - base tile, base top
     - sign-off; tile every check but the record passed, top every check
       but the record and those that read the tile's run, which was started
       again
     - top +18.4, tile sign-off passed
     - 0
     - top +3.3 (FF)
     - 0
     - pass
     - 5,205.7 (top's own cells)
   * - release 1.3 ECO, first mapping with the flags at the D pins
       (runs/xpc_metal_eco.rst)
     - 6863c5b
     - ECO top
     - routed on held wiring, flow final
     - -7.7 (u_host.read_data[10])
     - -11.2
     - +4.3
     - 0 router violations
     - -
     - no cell added
   * - release 1.3 ECO, flags at OR inputs with time to spare
       (runs/xpc_metal_eco.rst)
     - 6863c5b
     - ECO top
     - routed on held wiring, flow final; sign-off's rebuilt, structure,
       equiv, rtl and frozen passed
     - +6.3 (+26.7 on the new paths)
     - 0
     - +4.3 (+28.8 on the new paths)
     - 0 router violations
     - -
     - no cell added
   * - release 1.3 base, flat hold repairs (runs/xpc_spare_base.rst)
     - 57cc5a4
     - base top
     - flow final and flat timing in shift at FF
     - +3.8 (flow)
     - 0
     - flat 0.0 on the base, -0.9 on the ECO
     - 0 router violations
     - -
     - 5,203.7 (top's own cells)
   * - release 1.3, make signoff from a clean clone (runs/release_1_3.rst)
     - 715a30c
     - base tile, base top, ECO; releases 1.0 to 1.2 by digest
     - sign-off; base tile and top SIGNOFF PASS, every own check of the
       base passed; the ECO's run lacked its synthesis, and its flat timing
       failed
     - base top +14.7, base tile +46.4
     - 0
     - base top +3.3 (FF), base tile +10.5 (FF); ECO flat -0.9 (shift, FF)
     - 0
     - pass
     - 5,205.7 (base top's own cells)
   * - release 1.3 ECO, sign-off apart in a clone of 864e4d2 on the build of
       715a30c (runs/release_1_3.rst)
     - 864e4d2
     - ECO top
     - sign-off; SIGNOFF PASS, frozen 0 cells added, removed, moved or
       resized, 63 nets routed again
     - +14.3
     - 0
     - +3.3 (FF)
     - 0
     - pass
     - 5,205.7 (top's own cells)
   * - release 1.3 ECO, delta synthesized in ps (runs/xpc_metal_eco.rst)
     - 788fbef
     - ECO top
     - flow final; 29 spares, 57 nets
     - +3.8 (+49.6 on the new paths)
     - 0
     - +4.3 (+31.0 on the new paths)
     - 0 router violations
     - -
     - no cell added
   * - release 1.3, make signoff from a clean clone (runs/release_1_3.rst)
     - cb50a47
     - base tile, base top, ECO; releases 1.0 to 1.2 by digest
     - sign-off; SIGNOFF PASS on all three, every own check passed but the
       ECO's flat timing
     - base top +14.7, base tile +46.4, ECO +14.3
     - 0
     - +3.3 (FF) at both tops, base tile +10.5 (FF); ECO flat -0.9 (shift,
       FF)
     - 0
     - pass
     - 5,205.7 (top's own cells)
   * - release 1.3, release bars on the run's build (runs/release_1_3.rst)
     - 872e9e4
     - base tile, base top, ECO
     - sign-off with --release; SIGNOFF PASS on all three, record check
       passed
     - base top +14.7, base tile +46.4, ECO +14.3
     - 0
     - +3.3 (FF) at both tops, base tile +10.5 (FF)
     - 0
     - pass
     - 5,205.7 (top's own cells)
   * - release 1.3, make signoff with the cycle-rebuild bench (runs/release_1_3.rst)
     - 93e8652
     - base tile, base top, ECO
     - GDS; SIGNOFF PASS on all three; ECO flat hold -0.9 ps (shift, FF)
     - base top +14.7, base tile +46.4, ECO +14.3
     - 0
     - +3.3 (FF) at both tops, base tile +10.5 (FF)
     - 0
     - pass
     - 5,205.7 (top's own cells)
