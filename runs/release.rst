Release run
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout with an
empty build folder. It rebuilt both levels from synthesis to GDS (tile flow
and views, then the top, about ten minutes), ran the sign-off command on both
levels in every mode, the shift workload's power and drop at both levels, the
project's own checks, the drop maps and the hand-off views.

The checkout was made at d80134d, and the flow, the tile's run and the
layout of the top came from it. Before the top's sign-off run started, the
checkout was moved to 0640d58, whose only changes are the capture
constraints of the top, the capture crossing entry of signoff/xpc_top.toml
and a bad input under tests/cases (an early sign-off run of d80134d in CI had
failed the fabric reset in capture). The layout flow reads the functional and
shift constraints only, so the layout is that of 0640d58 too: its final DEF
has the same digest as a trial built with the same scripts in another work
tree (f9e4381c6568...). Every figure below is from this run.

Verdicts
--------

::

    SIGNOFF PASS xpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpt of the top's run is runs/excerpts/xpc_top_signoff_release.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, worst mode at SS
     - +33.1 ps
     - +37.2 ps (func, capture, bist)
   * - hold slack, worst mode and corner
     - +9.9 ps (FF)
     - +3.8 ps (shift, FF)
   * - clock pin slew at TT
     - -
     - 58.9 ps (limit 60)
   * - power, functional workload
     - 5.02 mW
     - 93.26 mW (estimate, SRAMs at their stated power)
   * - static drop, functional
     - 0.264%
     - 0.818% VDD, 0.942% VSS (estimate)
   * - static drop, shift workload
     - 0.111% VDD, 0.114% VSS
     - 0.971% VDD, 1.056% VSS (estimate)
   * - DRC
     - pass
     - pass, 258 rules on 156 of 780 windows
   * - mutants
     - -
     - 30 of 30 and 20 of 20
   * - coverage
     - -
     - 99.7% of lines, 99.6% of branches

Own checks
----------

The last step of ``make signoff`` printed ``signoff: every step passed``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, tile and top
     - 4 chains of 909 to 910 flops; 32 chains of 1,138 to 1,141 flops, every
       bit intact over 1,397 shifts, two capture pulses in every group
   * - BIST on the netlist
     - March C- passed on all five SRAMs in 20,477 core cycles
   * - flat timing
     - 8 of 8 sessions; worst setup +18.6 ps (SS), hold +4.9 ps (shift, FF),
       +10.2 ps inside one tile
   * - four-state run from reset
     - RTL and final netlists, no control output unknown
   * - cell shares
     - SLVT 1.2% of 188,146 cells, hold buffers 4.99% of the cell area
   * - chains
     - 0.26% apart in the top, 0.11% in the tile
   * - floorplan and scan targets
     - pass, tile and top
   * - drop maps
     - 8 maps, each worst point equal to its report (runs/ir/)
   * - hand-off views
     - ``make handoff`` and ``make handoff-compare`` (runs/xpc_top_timing_model.rst)

The netlist simulations with the layout's delays are not part of
``make signoff``; runs/netlist_simulations.rst gives their runs.

Release runs
------------

``signoff run --release`` was then run on both levels from the checkout at
003f983, on the same build, each into a folder of its own
(build/signoff/release_tile, build/signoff/release_top), after the figures of
the run above were recorded in runs/signoff.csv.

::

    signoff run signoff/xpc_tile.toml --release -j 3 --out build/signoff/release_tile
    SIGNOFF PASS xpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    signoff run signoff/xpc_top.toml --release -j 4 --out build/signoff/release_top
    SIGNOFF PASS xpc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check of both passed against the committed runs/signoff.csv, and
no row stands in signoff/pending.
