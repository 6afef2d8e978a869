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
strip, four rows of 42.93 um and spines of 5.13 um. Four banks, two tiles and
the minimum channels need 350.65 um of width. Of the 30.05 um that the 2:1
ratio adds, the bank-to-tile channel and the gap between the columns take
7.5 um each first, and the rest goes to the west strip, the channel between
the bank pairs and the east margin (9.02, 9.02 and 5.89 um after the grid
snap). The bank-to-tile channel is then 11.24 um and the gap between the
columns 11.39 um. The log stands at the west end of row 4 across a 4.97-um
channel from bank 3, so row 4 of column 0 stands 11.66 um east of the rows
below it (a 1.21-um gap beside the log) and row 4 of column 1 1.30 um east.
The banks stand 11.86 and 11.89 um from the south and north edges. Every
channel is within 12 um.

Only 0.25 um of height is left, so a taller tile moves the outline. Row 4 of
column 0 ends 1.03 um short of column 1 in row 4, so a wider tile must take
its width from the channels of the bank column or the east margin.

The picture of the placed top is runs/xpc_top_placed.png, made by
``make image-top``.
