Release 1.1 run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
84c0947 with an empty build folder, and the checkout did not move during the
run. It rebuilt the tile and the top of release 1.0 from synthesis to GDS,
then the ECO of release 1.1 on that top, and ran the sign-off command on the
tile, the top and the ECO, the shift workload's power and drop of each, the
own checks on release 1.0 and on the ECO's netlists, the drop maps and the
hand-off views. It took 1 h 55 min.

The rebuilt databases have the digests of the release runs: the top's final
DEF f9e4381c6568 (release 1.0), the tile's c8162c1c4e20 and its GDS
42c530f720e8, and the ECO's final DEF 512bda39cf7e, the same as the ECO's
trial in another work tree.

Every step passed but the last, the hand-off of the ECO (``make
handoff-eco``). Its stamp check looked for the tile's files under the path
of the ECO's folder, which reaches the tile through a link, and stopped at
the first view. Commit a88c169 compares the digest alone. The clone was then
moved to a88c169, whose other changes since 84c0947 are the boundary test of
the counter clear in the ECO's patch, the BIST testbench with delays, the
hand-off target and records, and ``make handoff-eco`` ran there on the same
build: it passed in 45 s and wrote the views of release 1.1 with their
manifest. The bench with the boundary test was judged on e1b2d74 in another
work tree by ``signoff run signoff/xpc_top_eco.toml --only
design,bench,coverage,mutants,gatesim,faults``: every item passed (bench 20
of 20, coverage 99.7% and 99.6%, gate simulation 24 of 24, mutants 29 of 30
and 20 of 20, faults 4 of 4).

Verdicts
--------

::

    SIGNOFF PASS xpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xpc_top_eco: 32 passed; not applicable: antenna, record

The record check wrote the ECO's 18 figures to runs/signoff.csv. The tile's
and the top's figures did not move. The excerpt of the ECO's run is
runs/excerpts/xpc_top_eco_signoff_release.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top
     - release 1.1 top
   * - setup slack, worst mode at SS
     - +37.2 ps
     - +37.2 ps (func, capture, bist)
   * - hold slack, worst mode and corner
     - +3.8 ps (shift, FF)
     - +3.9 ps (shift, FF)
   * - clock pin slew at TT
     - 58.9 ps
     - 58.9 ps
   * - power, functional workload
     - 93.26 mW
     - 93.31 mW (estimate)
   * - static drop, functional
     - 0.818% VDD, 0.942% VSS
     - 0.818% VDD, 0.942% VSS (estimate)
   * - static drop, shift workload
     - 0.971% VDD, 1.056% VSS
     - the same (76.80 mW against 76.79 mW)
   * - standard-cell area of the top's own cells
     - 4,977.8 um\ :sup:`2`
     - 5,024.0 um\ :sup:`2`
   * - mutants
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - frozen figures
     - -
     - 788 cells added, 249 removed, none moved or resized, 2,102 nets routed again

The ECO's one mutant survivor is the carry flag of the top chunk of the
26-bit bundle counter stuck at 0, which only 2^24 bundles reach.

Own checks
----------

Both check steps passed. On the ECO's netlists: scan shift through all 32
chains of 1,138 to 1,144 flops, BIST, the four-state run on the changed RTL
and on the netlists, flat timing in all eight sessions (setup +18.6 ps, hold
+5.7 ps in shift at FF, +10.2 ps inside each tile), cell shares (SLVT 1.3%,
hold buffers 4.98%) and chain balance (0.53%). The floorplan check ran on
release 1.0 only, since the ECO keeps its floorplan.
