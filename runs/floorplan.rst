Floorplan from the first synthesis
==================================

The first synthesis of the tile (commit f1527a0, slow corner) gave 15,304
cells and 2,468.7 um\ :sup:`2` at ENTRIES = 128, with 3,638 flops and 144
clock gates. The plan expected about 26,000 cells. The difference is in the
operand reads, which map onto multi-input cells at about 0.8 cells per mux
input instead of one two-input mux each. ENTRIES stays at 128, the largest
value that the architecture accepts, because any smaller value moves the cell
count further from the estimate. No logic was added to reach a size.

Tile outline
------------

.. list-table::
   :header-rows: 1

   * - item
     - um\ :sup:`2`
   * - synthesized cells
     - 2,468.7
   * - scan flops in place of the 3,638 plain flops
     - 265.2
   * - taps
     - 22.7
   * - total at floorplan
     - 2,756.6
   * - core at 52% utilization
     - 5,301

The height is the top's budget per tile row, (190.6 - 8 - 5 - 5) / 4 = 43.15
um, which gives 156 rows of 0.27 um and 42.93 um. The width then follows
from the area, 126.41 um. The tile's signal pins lie on its south edge, so
rows 1, 2 and 4 use it as it is and row 3 is mirrored to face spine B. The
placed tile reached 54.0% with the placer's repair buffers.

Top outline
-----------

The die is 380.70 x 190.35 um (2:1). The height binds: an 8.10-um south
strip, four rows of 42.93 um and spines of 5.13 um. Four banks, two tiles, the
log and the channels need 366.37 um of width, and the 14.3 um that the 2:1
ratio adds goes to the west strip and the two bank channels (8.78, 8.78 and
8.69 um). The banks stand 11.86 and 11.89 um from the south and north edges.
In rows 2 to 4 the gap between the tile columns is 10.10 um and the east margin
10.21 um, after column 1 moves 9.5 um west. Every channel is within 12 um.

The tile can grow to about 133.8 um wide (+6.6% of synthesized area) before
the die passes 381.2 um. Only 0.25 um of height is left.

The picture of the placed top is runs/xpc_top_placed.png, made by
``make image-top``.
