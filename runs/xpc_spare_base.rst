Base of release 1.3: the grade with spare cells
===============================================

The base lays out the grade's synthesized netlists afresh with the grade's
scripts and the spare stage (flow/spares.tcl), tile first, then the top with
eight copies of the new tile (``make gds-spare``, 6 min 45 s for both levels
and the tile's views at 4 and 8 threads). Figures are from the flow's logs of
the build of commit 39c463a.

Spare placement
---------------

The first mix had an AND2 and an OR2 in each group beside two NAND2 and two
NOR2. Synthesis of the ECO's change onto those kinds took 9 AND2 and 8 OR2,
which would have spent nine groups on one change. Without AND2 and OR2 it
took 9 NAND2, 6 NOR2, 5 INV and 3 AOI21, so each group carries three NAND2
and three NOR2 in their place, in the same 6.21 um.

The tile's 16 groups stand one to a bin, in rows at about 9 and 25 um and
one at 37 um, since the lanes spread the cells evenly and the queue's
weight does not lift any bin above its neighbours. The top's 40 groups are
shared by weight: 12 in the south strip, 12 in spine B, 5 along the north
edge and the rest in the channels beside the banks, where the host and
counter registers give groups 0, 1, 15, 16 and 17 (about 53 um east, 9 to
50 um north).

Clock tree
----------

The top's tree takes leaves of at most 24 registers within 30 um in place of
the grade's 32 (``-sink_clustering_size 24 -sink_clustering_max_diameter
30``). The tree builder's log confirms it ("drive 24 pin(s) at most"). The
core clock's tree skew at the tree stage fell from 90.3 to 72.7 ps, and the
last ECO found no leaf above its 78-ps aim at SS, so it doubled no leaf
driver, where the grade's had to. The sign-off figure at TT is in the
release run's record.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - tile setup, SS
     - tile hold, FF
     - top setup, SS
     - top hold, FF
   * - clock tree (grade)
     - 
     - 
     - +26.5 ps
     - +10.0 ps
   * - clock tree (base)
     - +28.1 ps
     - +15.0 ps
     - +3.0 ps
     - +8.5 ps
   * - routed (grade)
     - 
     - 
     - -143.3 ps
     - +7.0 ps
   * - routed (base)
     - +32.0 ps
     - +10.7 ps
     - -15.0 ps
     - +10.3 ps
   * - final (grade)
     - +22.9 ps
     - +10.3 ps
     - +7.2 ps
     - +8.8 ps
   * - final (base)
     - +32.0 ps
     - +10.7 ps
     - +3.8 ps
     - +4.3 ps

The base's top reaches the route 128 ps closer to closure than the grade's,
and its last ECO swaps 719 cells to a faster threshold voltage (one taken
back for hold) and gives 6 slew drivers twice the strength. The top's worst
hold is +4.3 ps at FF, on the log's address pins (``u_log.port_address[2]``
through a delay cell and an inverter into ``u_log.u_ram/addr_in[2]``),
against +8.8 ps in the grade. The ECO stage's setup repair after the route
took it from +11.3 ps. It is positive in the flow and in a preview of sign-off's timing (``--only
timing``, slack passed 72 of 72 items) on a build of the same scripts whose
flow figures were the same; the release run's sign-off gives the figure
that counts.

Hold cells take 5.10% of the tile's cell area (4.76% in the grade) and 7.27%
of the top's own (7.61%). The tile's design area is 3,232 um\ :sup:`2` at
61% of its core, 26.8 um\ :sup:`2` of it spares. Every spare is of its
group's kind and fixed at the end of both levels (``make check-spares-tile
BUILD=build/spare``, ``check-spares-top``).

Flat hold in shift
------------------

The own checks of the base (``make checks-spare``) pass but for the flat
timing in shift at FF, which reads -0.8 ps on one path::

    check-flat-timing-shift-fast: FAIL, shift fast, setup 447.4 ps (TNS 0.0),
      hold -0.8 ps (TNS -0.8), across the tiles setup 480.4 ps and hold
      51.9 ps, hold inside one tile 10.7 ps, hold fails

The path runs from ``instr_step[0]`` through its port padding, the step
decode (OR4, OR5, inverter) and a hold cell to ``u_ports.bundle_cycle_start``.
The flat timing counts the input from the mean clock arrival of every
register of the hierarchy (300.6 ps), and that register's clock arrives at
369.5 ps. The top's own timing counts it from the mean of its own registers,
18.2 ps later, and reads +17.4 ps. The same decode path sets the register's
functional setup at SS, so its padding was held back by the grade's last
ECO, which pads an instruction input only while its setup keeps three times
the delay added.

.. list-table::
   :header-rows: 1

   * - attempt, in a base-only last ECO stage after the grade's
     - result
   * - hold repair of every instruction input with the inputs 25 ps early in
       both modes
     - 3,176 delay cells, hold cells 10.5% of the top's own area, setup
       -1.5 ps
   * - the same in shift only, 25 ps and then 21 ps early
     - 3,176 and 2,540 delay cells, setup -0.4 and -0.2 ps
   * - one HB1xp67 in front of the register's D pin alone
     - setup -20.9 ps at SS (func), -12.8 ps (capture)
   * - the tree with 10 ps of useful skew in place of 30
     - the same timing as with 30
   * - cells of the path to a slower threshold voltage, the last first,
       while every scene keeps its setup (flow/spare/last_eco.tcl)
     - one swap, the inverter ``_31435_`` from LVT to RVT: +0.9 ps of hold
       in the top's own timing, setup +3.8 ps; flat hold 0.0 ps, PASS

The base's last ECO is therefore the grade's followed by those swaps, on
the pins that ``flat_hold_pins`` names. The ECO reads the same path at
-0.9 ps in flat timing, since its used spare flops move the mean clock
arrival 1 ps, and no further swap keeps setup, so that miss stands in
signoff/pending with its figure. The hierarchy's
own sign-off, which times the tile by its views, passes hold in every mode
(sign-off's preview of this layout, slack 72 of 72 items).

Not checked here
----------------

The sign-off figures, the clock pin slew at TT, the drop and the own checks
of the base are in the release run's record, not here.
