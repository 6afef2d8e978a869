Release 1.1: the counter clear as an ECO
========================================

Release 1.1 adds the counter clear, CONTROL[4] (doc/interface.rst, Counter
intervals), as an ECO on the routed top of release 1.0. The RTL, the
constraints and the scripts of release 1.0 are unchanged, and ``make``
rebuilds the release's database: the final DEF of the top has the digest of
the release run, f9e4381c6568. The change to the RTL and the testbench is
eco/counter_clear.patch, which make applies to a copy in build/eco/src. The
tile is not touched.

Plan
----

The changed RTL was synthesized with the release's synthesis script
(``make synth-eco``). eco/cones.py then compares its registers with those of
the released synthesis and of the released layout, by name without the
synthesis suffix, and takes the fan-in cone of every changed and every new
register from the new netlist. The changed registers are listed by pattern in
eco/changed_registers.txt, from the patch: the core-cycle and bundle counters
with their carry flags, and the three event counts with their carries.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - registers whose next state changes
     - 163
   * - new registers
     - 9: ``u_ahb.write_data[4]``, ``u_host.write_data[4]``,
       ``u_host.counter_clear``, ``u_counters.clear_late``,
       ``u_counters.clear_events[4:0]``
   * - cells in the new cones
     - 614
   * - leaves of the new cones in the released layout
     - 214
   * - cells in the released cones
     - 523, of which 249 feed the changed registers alone
   * - registers outside the list whose cone differs in structure
     - 1,618 (the synthesis restructures logic that it did not change; the
       equivalence checks prove them equal)

The plan also writes the [frozen] table of the ECO's sign-off
(eco/frozen.toml, compared with the plan of each build by the sign-off
command's rebuilt check): pins, pin order, outline, placement and clock tree
are kept, except the 249 cells that lose every load and the 9 new registers
in the clock tree.

Layout
------

eco/patch.tcl works on the released final database. It removes the fillers,
creates the new registers as scan flops and the cone cells, connects the cone
leaves to the released registers' outputs, the port and the macro pins,
moves the D pins of the changed registers to their new cones and sweeps the
released cone cells that are left without loads. Each new cell starts at the
mean place of the pins that it connects, and detailed placement then moves
the new cells alone, with every released cell locked. A new register takes
the clock net and scan enable of the nearest register of its own block on its
clock, and joins the chain just ahead of the nearest scan flop. The changed
nets are routed again incrementally. Setup and hold of the changed endpoints
are then read on the extracted wires, and a miss is repaired with only the
new cells, the nets that they drive and the chain nets free to change. The
top's own final stage fills, extracts and reports, and the top's GDS recipe
merges the tiles.

Trials
------

The first layouts of the ECO failed in these ways, each fixed before the next:

* The new port buffer of ``ahb_hwdata[4]`` and its output net had the same
  name, which the sign-off command's netlist reader refuses.
* With only the new cells' nets free, hold at the new registers' scan inputs
  stayed at -37.9 ps in shift at the fast corner: the chain hop into a new
  register starts on a released net. The chain nets were freed.
* With every net that the edits touched free, the repairs put two buffers in
  front of the released counters' outputs to serve the new cones, and the
  released snapshot paths behind them fell from +32.8 to +2.9 ps of setup
  (``u_counters.taken_count[9]`` to ``snap_taken[31]``). The released
  registers' output nets were held again.
* The repairs' legalizer moved 57 released cells by up to 0.16 um, which the
  frozen placement check showed. Every released cell is now locked while
  anything places.
* The new registers were named with plain brackets where the released flat
  names escape them, so the extracted parasitics could not be matched to 25
  nets and the power check could not run. The names are now escaped.

The figures below are from the last trial, on the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow
     - hold WNS, shift fast
     - changed endpoints, setup / hold
   * - release 1.0 (start)
     - +32.8 ps
     - +10.0 ps
     - -
   * - new cells placed and routed
     - -221.2 ps
     - -37.1 ps
     - -221.2 / -39.3 ps
   * - after the repair of the changed endpoints
     - +32.8 ps
     - +10.0 ps
     - +84.2 / +22.2 ps

The repair added 153 buffers and 11 hold cells. The ECO added 788 cells and
removed 249, and routed 1,165 nets again (runs/xpc_top_eco.png shows where).

Sign-off
--------

In the make signoff run of runs/release_1_1.rst the ECO's configuration gave
SIGNOFF PASS with every check: the frozen table held (pins, pin order,
outline, placement and clock tree, with the 249 removed cells and 9 new clock
sinks that the plan names), equivalence with the new netlist of the changed
RTL and with the changed RTL itself, the crossings with the new bit of the
host's write data, DRC and LVS, slack in every mode at every corner, and the
goals on the frozen figures.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release 1.1
   * - cells added
     - at most 1,250
     - 788
   * - cells removed
     - at most 523
     - 249
   * - start cells moved or resized
     - 0
     - 0
   * - nets routed again, as the sign-off command counts them
     - at most 2,500
     - 2,102
   * - setup slack, worst mode at SS
     - >= 0
     - +37.2 ps (release 1.0: +37.2 ps)
   * - hold slack, worst mode and corner
     - >= 0
     - +3.9 ps, shift at FF (release 1.0: +3.8 ps)

Not checked: the ECO's floorplan check was not run, since it keeps the
release's floorplan. The new cells' places were judged by the picture and
the placement check alone.
