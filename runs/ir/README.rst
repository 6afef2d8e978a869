Static drop maps
================

The maps show the static drop on VDD and VSS of the tile and the top, for the
functional workload and for shift at 300 MHz with random fill. They are drawn
by ``scripts/ir_map.py`` from the voltage files of the sign-off command's own
ir check (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of each output
folder), so each map's worst point is the worst drop of that run's
report.json. The PNG files are generated and are not edited by hand.

Each map cell is colored by the worst pin inside it. Grey cells hold no supply
pin. At the top these are the tiles and SRAMs, which the analysis takes as
one node each (the small squares), so the drop drawn at a tile is the top
grid's drop at that tile's pins. The tile's own drop is in the tile maps, and
the two add. The worst pin is ringed in red.

Drop is given in mV and in percent of 0.70 V, the supply that the analysis
used (``Supply voltage`` in ``ir/VDD.log``), at which the 1.2% share of each
level is 8.4 mV.

Every map is at the simulated load of its workload (1.0x), at which each
level's limit is 1.2%. The specification's 3% is at 1.25 times the heavier
workload. Static drop scales with the current, so 1.25 times the value shown
is the drop at that load.

Runs
----

The maps come from ``make ir-maps`` in the release run of ``make signoff``
(runs/release.rst), on the sign-off folders that it wrote:
build/signoff/xpc_tile and xpc_top (functional), xpc_tile-shift and
xpc_top-shift (shift). A tile counts in the top with the power of its own
run. The SRAMs count at their stated 4 mW and 1.5 mW, so every figure is an
estimate.

.. list-table::
   :header-rows: 1

   * - map
     - power
     - worst drop, VDD
     - worst drop, VSS
   * - xpc_tile_func_VDD.png, xpc_tile_func_VSS.png
     - 5.02 mW
     - 1.58 mV (0.226%) at clkbuf_leaf_7_clk
     - 1.85 mV (0.264%) at _24254_
   * - xpc_tile_shift_VDD.png, xpc_tile_shift_VSS.png
     - 6.31 mW
     - 0.775 mV (0.111%)
     - 0.797 mV (0.114%)
   * - xpc_top_func_VDD.png, xpc_top_func_VSS.png
     - 93.26 mW
     - 5.73 mV (0.818%) at u_tile0
     - 6.60 mV (0.942%) at u_tile4
   * - xpc_top_shift_VDD.png, xpc_top_shift_VSS.png
     - 76.79 mW
     - 6.80 mV (0.971%) at u_tile5
     - 7.39 mV (1.056%) at u_tile4

The heavier workload at the top is shift by drop. At 1.25 times it the top's
share reads 1.32% and the tile's functional 0.33%, 1.65% in all against the
specification's 3%.

Release 1.2
-----------

The maps in runs/ir/fast come from ``make ir-maps-fast`` in the release run of
61e1629 (runs/release_1_2.rst), on build/signoff/xpc_tile_fast, xpc_top_fast,
xpc_tile_fast-shift and xpc_top_fast-shift. The functional workload runs at
1.25 GHz. Every figure is an estimate, as above.

.. list-table::
   :header-rows: 1

   * - map
     - power
     - worst drop, VDD
     - worst drop, VSS
   * - xpc_tile_func_VDD.png, xpc_tile_func_VSS.png
     - 5.66 mW
     - 2.11 mV (0.301%) at clkbuf_leaf_2_clk
     - 2.84 mV (0.406%) at clkbuf_leaf_6_clk
   * - xpc_tile_shift_VDD.png, xpc_tile_shift_VSS.png
     - 6.44 mW
     - 0.976 mV (0.139%)
     - 0.993 mV (0.142%)
   * - xpc_top_func_VDD.png, xpc_top_func_VSS.png
     - 102.6 mW
     - 6.47 mV (0.924%) at u_tile0
     - 7.41 mV (1.059%) at u_tile4
   * - xpc_top_shift_VDD.png, xpc_top_shift_VSS.png
     - 77.83 mW
     - 6.93 mV (0.990%) at u_tile5
     - 7.54 mV (1.077%) at u_tile4

The heavier workload at the top is shift by drop. At 1.25 times it the top's
share reads 1.35% and the tile's functional 0.51%, 1.85% in all against the
specification's 3%.
