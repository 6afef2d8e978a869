Closure runs of the top
=======================

These runs worked on the items that the third full sign-off run of the top
left open (layout of e497455): two slew misses at the slow corner, one clock
pin over the clock slew limit at the typical corner, and flat timing in
capture mode. The machine was rebuilt from the committed scripts first, and
the top came out as before (flow final setup +23.7 ps, hold +10.0 ps, 6,104
hold cells), so every figure below is from that layout unless a run says
otherwise. The trial layouts were built in scratch work trees. What was
taken is the capture constraints and a last ECO stage on the routed
database (flow/last_eco.tcl), which leaves every earlier stage as it was.

Slew at the far end of the held port wires
------------------------------------------

Sign-off reported, in every mode at SS::

    fail slew/func/SS: 2 pins over; worst u_ports.bundle_data[2311]$_DFF_P_/D 0.3292 ns (at most 0.32),
         u_ports.bundle_data[951]$_DFF_P_/D 0.3291 ns (at most 0.32)

Both pins end a held M7 wire of about 140 um from a BUFx2 port buffer in the
south strip to a port register in spine B. The flow's final report read
0.287 ns there.

Correlation. Sign-off's timer was run on its own database with the flow's
SPEF and with sign-off's SPEF, so that only the parasitics differed:

.. list-table::
   :header-rows: 1

   * - pin
     - flow's extraction
     - sign-off's extraction
     - ratio
   * - ``u_ports.bundle_data[2311]`` D
     - 286.6 ps
     - 329.2 ps
     - 1.149
   * - ``u_ports.bundle_data[951]`` D
     - 287.6 ps
     - 329.1 ps
     - 1.144
   * - ``u_ports.bundle_data[1510]`` D
     - 289.4 ps
     - 318.8 ps
     - 1.102
   * - ``u_ports.bundle_data[2149]`` D
     - 270.8 ps
     - 313.2 ps
     - 1.157

Over the 1,599 port register pins above 120 ps the ratio has a median of
1.040 and a maximum of 1.343, and over the 242 spine copies a median of 1.048
and a maximum of 1.187 (worst spine pin 297.6 ps, 93% of the limit). 163
pins are above 90% of the limit in sign-off's reading. The totals of the two
extractions agree (net1488: 33.2 against 34.6 fF and 1,930 against 1,936 ohm
of resistance), and the via resistances are the same. The difference lies
in the network: the flow's extraction cuts the M7 run into 41 resistors of at
most 49 ohm with the capacitance spread along it, while sign-off's gives 6,
one of 1,763 ohm with the capacitance lumped at its ends, which reads a slower
edge at the far end. The flow's extraction has no setting that reproduces
that network: with its resistor limit raised to 100 kohm the wire became one
resistor and read 281.8 ps.

Attempts. The first two were built from the placement up in work trees of
their own; the third is the committed stage.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - every row-3 and row-4 port buffer a BUFx4f, set in the registers stage
     - 4,997 hold cells at the tree stage against 2,078, 7,762 at final;
       flow final setup -165.9 ps; 10 slew misses in the flow
   * - ECO stage aimed at 86% of the limit, with drivers taking a faster
       threshold voltage of their own size before a larger size
     - 402 swaps and no slew miss in the flow, but flow final hold -8.0 ps in
       shift at SS. Within the ECO stage the timer read no hold miss after
       the swaps, because the repairs that follow them take the wires off
       and the timer falls back to estimates; the extraction afterwards read
       the miss.
   * - a last ECO stage on the routed database (flow/last_eco.tcl): every
       held wire whose far end reads above 275 ps (86% of the limit, from
       the ratio above) gets its driver in LVT, then SLVT, of the same size,
       which keeps the footprint, the pins and every wire, so the extraction
       of the ECO stage stays valid; a swap that leaves a load with less than
       5 ps of hold slack in either mode is taken back
     - 90 swaps, none taken back; flow final setup +32.8 ps (from +23.7),
       hold unchanged; sign-off electrical passes (rebuilt trial of this
       stage, build/signoff/try3)

The earlier session's attempts (ECO targets of 80% and 85% with larger
sizes, and a second ECO round) rerouted other nets over the limit
(runs/xpc_top_backend.rst).

Clock slew at the typical corner
--------------------------------

Sign-off::

    fail slew/func/TT: 65.066 ps (at most 60), u_ports.bundle_data[510]$_DFF_P_/CLK; 1 of 7355 pins over

The register is in spine B, and its leaf (``clknet_leaf_119``) is driven by a
BUFx16f in spine A, 94.9 um away. The next worst leaves reach 58.9 ps at TT
(``clknet_leaf_58``, the intake registers of bank 2). The flow's extraction
reads the long branch low: at SS the flow put that pin below 84 ps while
leaf 58 read 84.5 ps, so no slew aim in the flow tells it apart.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - leaf clusters of at most 40 um and a clock pin slew aim of 60 ps in the
       tree builder
     - global route failed with the original port buffers; with BUFx4f port
       buffers it routed, and 7 slew misses stayed in the flow on detoured
       wires (net400 routed 286 um for a 140-um span, net28577 224 um for
       41 um)
   * - the slew aim alone, with the original port buffers
     - global route failed with 3 gcell edges short on M2
   * - after the tree is built, each register more than 40 um from its leaf
       driver moves to the nearest leaf driver of its clock (79 registers)
     - tree stage hold cells 2,051, route setup +15.2 ps and 5,023 hold cells;
       the ECO stage's slew sizing then left setup -4.2 ps at SS and hold
       -9.3 ps in shift at SS
   * - the leaf driver in SLVT, read by sign-off's timer on its TT extraction
     - 63.4 ps, so the long branch, not the driver, sets the edge
   * - the last ECO stage moves each register more than 90 um from its leaf
       driver to the nearest leaf driver of its clock and routes only those
       clock nets again
     - 4 registers moved (``u_ports.bundle_data[510]`` and ``[1559]``,
       ``u_spine.spine_a_east[35]``, ``u_counters.tile_dropped_pairs[15]``),
       0 router violations, flow timing unchanged; worst clock pin slew at
       TT 58.9 ps in sign-off's timer

Flat timing in capture mode
---------------------------

Flat timing failed in capture at both corners::

    check-flat-timing-capture-slow: FAIL, capture slow, setup -542.9 ps (TNS -16340.7), ..., 60 unconstrained endpoints

The worst path ran from ``fabric_rst_n`` through the reset bypass and the
read data mux to ``u_ahb.hrdata[9]`` D. The capture constraints gave the pin
an input delay of 400 ps on ``core_clk`` (796.5 ps with the reference pin's
latency), and the common constraints bound the pin to every register by 888.9
ps with ``-ignore_clock_latency``, which left 92 ps for a path of 635 ps.

Both timers read the same netlist and the same constraints. In both, the
fabric-domain registers have no clock in capture, since the fabric clock's
wrapper is enabled by test_mode low. The flat timer reports a path delay
check from the pin to these unclocked registers. Sign-off's timer reports no
path from ``fabric_rst_n`` at all ("No paths found" from the pin and to
``u_ahb.hrdata[9]`` D, with no constant on the path), so its capture slack
did not show these paths. The 60 unconstrained endpoints of the flat timer
were the 32 ``ahb_hrdata`` outputs, 16 scan outputs whose chains end in the
fabric domain, and 12 scan-in and data pins of core registers behind fabric
registers (the request synchronizer among them). Sign-off's check_setup does
not list them, since they have output delays or checks, only no clocked
launch.

Fix:

* The capture constraints now say what the capture controller does to the
  fabric clock: its gate stays shut, the fabric registers hold, and the host
  pins, the chains ending in the fabric domain and the request synchronizer
  carry nothing in capture. The host pins keep their budgets on
  ``fabric_clk``. The fabric reset reaches only fabric registers and, through
  the responder's gates, the host outputs. It keeps the common bound, and its
  input delay moves from 400 ps on the core clock to 0 on the fabric clock.
  Without any input delay, sign-off failed it in an early run
  (``input_delay/capture: 1 inputs have no set_input_delay: fabric_rst_n``)
  and found that the exception on its way to the host outputs matched no
  path; with the zero delay on the fabric clock both pass, and the way to
  the registers arrives at 635 ps against the 888.9-ps bound.
* The flat check counts apart an endpoint whose every source is a register
  whose clock the mode holds, or an input whose every path to it an
  exception removes, and prints it as a held source. The case
  tests/cases/flat_timing_capture_reset_to_outputs.sdc leaves the fabric
  reset free, without its input delay and its exception, and the check then
  fails with ``ahb_hreadyout`` and ``ahb_hresp`` unconstrained.

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
   * - capture, SS
     - setup -542.9 ps, 60 unconstrained
     - setup +18.6 ps, hold +32.3 ps, 62 held sources
   * - capture, FF
     - setup -83.5 ps, 60 unconstrained
     - setup +254.9 ps, hold +10.2 ps
   * - all eight sessions
     - 6 pass
     - 8 pass

The locked entries name ``fabric_clk`` and the host pins' budgets in capture
mode. No register of the fabric domain is clocked in that mode, so those
entries describe a clock and budgets that time nothing there.

Hold inside the tiles
---------------------

The flat check now gives the worst hold slack of paths that start and end in
one tile. In every session at FF it is +10.2 ps (an entry-to-entry path in
lane 0 of u_tile0 and u_tile4, shift and functional), against +9.9 ps in the
tile's own sign-off at FF. No path inside a tile is under zero in the
hierarchy. The worst hold at the top's own registers is +6.5 ps in the flat
timer and +3.7 ps in sign-off (shift, FF, ``instr_data[1385]``).
