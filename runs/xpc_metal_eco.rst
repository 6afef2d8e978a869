Metal-only ECO of release 1.3
=============================

The ECO adds STATUS[10] and STATUS[11] on the routed top of the base
(doc/spec.rst, The status flags). Its stages are ``make delta-metal``
(synthesis of eco/metal/status_flags_delta.v onto the spares' kinds),
``plan-metal`` (eco/metal/map_spares.py), ``route-metal`` (eco/metal/patch.tcl,
route.tcl and splice.py) and ``final-metal``. The layouts below are of the
base's final database of commit 39c463a, whose top DEF is b5f695888e31, and
the result was made again on that of 57cc5a4 (0c98cdcfdb26), whose last ECO
swaps one more cell, with the same mapping and nets. The runs took under a
minute each at 8 threads.

Held wiring
-----------

The router is given only the changed nets. Every other net of the base is
made a special net in a session of its own, with its shapes as fixed
wiring, and the changed nets' routes are spliced into the patched DEF.

The first plan read every register of the change at its QN net and routed
the changed nets on M2 to M4, with the held layers V4 to M9. Eight of the
QN nets that the change taps run on M5 to M7 in the base, since the top's
logic west of the tiles sits in the 9-um channel between the bank pairs,
where M5 carries much of the vertical wiring. The router answered in four
ways, none of them usable:

.. list-table::
   :header-rows: 1

   * - attempt
     - router's answer
   * - top routing layer M4
     - "8 nets have wire above the top routing layer and are routed anew",
       so their M5 to M7 wires were taken up
   * - top routing layer M7
     - kept the tapped nets' wires, but routed new branches on M5 and M6
       (VIA45 and VIA56 on 21 nets)
   * - top layer M7, no tracks on M5 to M7
     - took up the tapped nets' M5 wires and their VIA45
   * - the tapped nets' parts on V4 to M9 held as fixed wiring of the same
       net, top layer M4
     - took the rest for islands and joined them on M1 under the rails:
       198 shorts, 27 minimum-area faults on M4

A net that only gains pins keeps its wires and takes new branches (the
router kept 29 of 30 segments of such a net, and split the one that a
branch joins). Six of the eight registers drive an inverter or buffer
whose output stays on M1 to M4, so the change takes them there with the
polarity written in eco/metal/connections.txt, and eco/metal/taps.py
writes the wrapper that folds the inversion into synthesis. The other two,
``clear_events[4]`` and ``is_ts``, have no such net, so the change copies
each on a spare flop from its own D net, which stays low. With these taps a
single route held V4 to M9 unchanged, with no router violation.

Setup at the read data
----------------------

The first two routes put the OR of each flag at the D pin of
``u_host.read_data[10]`` and ``[11]``. Their drivers stand 25 um west of the
nearest spares (groups 0 and 1, beside the bank channel), so the net now
runs to the spares and back. The flow's final timing at SS::

    _25096_/Y (AO221x1_ASAP7_75t_R)          88.6 ps, slew 119.4 ps
    spare_0_aoi21x1_0/Y (AOI21x1_ASAP7_75t_R) 45.6 ps
    spare_0_invx2_0/Y (INVx2_ASAP7_75t_R)     41.1 ps
    u_host.read_data[10]$_DFFE_PP_/D          -7.7 ps   slack (VIOLATED)
    u_host.read_data[11]$_DFFE_PP_/D          -3.4 ps   slack (VIOLATED)

In the base those pins have 154.4 and 139.7 ps. The flags now join earlier
OR inputs that have time to spare (doc/spec.rst, The status flags): the B
input of ``_25095_`` (AO21, 189.1 ps in the base), whose output is the pure
OR input of bit 10's AO221, and the A1 input of ``_25104_`` (AO32, 139.7 ps),
whose A2 and A3 are a select that the flags' term implies. The two nets
that the change takes over there run on M5 and M6 in the base, so those
layers are routed on as well, and the held layers are V6 to M9.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - final
   * - delta cells (synthesis onto the spares' kinds)
     - 27 (25 gates, 2 flops)
     - 35 (31 gates, 4 flops)
   * - changed nets (plan)
     - 53
     - 63
   * - layers held
     - V4 to M9, broken on 8 nets
     - V6, M7, V7, M8, V8, M9, unchanged
   * - router violations
     - 0
     - 0
   * - worst setup through a used spare, SS
     - -7.7 ps
     - +26.7 ps
   * - worst hold through a used spare
     - -
     - +28.8 ps
   * - worst setup and hold of the top, flow
     - -7.7 ps, +4.3 ps
     - +3.8 ps, +4.3 ps, as the base

The spares used are in groups 0, 1 and 2 beside the host's read data and
15, 16 and 17 beside the counters, all within 50 um of their pins
(build/metal/xpc_top/plan/mapping.txt). A preview of sign-off on the final
layout (``signoff run signoff/xpc_top_metal.toml --only
frozen,equiv,rtl,rebuilt,structure``) gave PASS for rebuilt, structure,
equiv (6 of 6) and frozen (12 of 12), so the hand mapping equals the patched
RTL and the base layers, placement, pins, outline, clock tree and held
layers are unchanged. The full sign-off of the ECO is in the release run's
record.

Delta constrained in ps
-----------------------

eco/metal/status_flags_delta.sdc gave the period and delays in ns (0.8,
0.10, 0.60 and 0.05), while the synthesis reads them in the library's unit,
ps. The delta above was therefore mapped against a clock of 0.8 ps, which
every path missed by about 176 ps by the synthesis estimate, and the 0.5 ps
between the read inputs and the others steered nothing. With 800, 100, 600
and 50 the synthesis meets the period with 60 ps to spare, and its latest
path runs from ``read_next[0]`` to ``read_load[0]``, two gates. The rule
that builds the delta now checks its constraints against the grade's core
period and fails on a delay under 1 ps; it fails on the old file
(tests/cases/status_flags_delta_ns.sdc).

The netlist changed, so the ECO was mapped, routed and signed off again on
the same base (top DEF 0c98cdcfdb26) against the same [frozen] table and
goals. The cell reports of the two deltas:

.. list-table::
   :header-rows: 1

   * - cell
     - constrained in ns
     - constrained in ps
   * - AOI21x1
     - 4
     - 2
   * - INVx2
     - 10
     - 5
   * - NAND2x1
     - 11
     - 8
   * - NOR2x1
     - 6
     - 7
   * - OAI21x1
     - 0
     - 3
   * - DFFHQNx1 (spare flops)
     - 4
     - 4
   * - cells, area
     - 35, 3.70 um2
     - 29, 3.35 um2

.. list-table::
   :header-rows: 1

   * - figure
     - delta in ns
     - delta in ps
   * - spares used
     - 35 (31 gates, 4 flops)
     - 29 (25 gates, 4 flops)
   * - spare groups used
     - 0, 1, 2, 15, 16, 17
     - 0, 1, 2, 15, 16, 17
   * - changed nets (plan)
     - 63
     - 57
   * - farthest pin of a used spare
     - under 50 um
     - 36.5 um (``spare_2_oai21x1_0``)
   * - router violations
     - 0
     - 0
   * - worst setup through a used spare, flow, SS
     - +26.7 ps (into ``read_data[10]``)
     - +49.6 ps (into ``read_data[11]``)
   * - worst hold through a used spare, flow
     - +28.8 ps
     - +31.0 ps
   * - worst setup and hold of the top, flow
     - +3.8 ps, +4.3 ps
     - +3.8 ps, +4.3 ps
   * - final DEF
     - 190b864e90bd
     - 99752d8838a8

The figures through the used spares come from a timing session on the
ECO's final database with the flow's slow extraction, every mode and
corner loaded, reporting the worst path through each used spare's output.
A preview of sign-off (``--only frozen,equiv,rtl,rebuilt,structure``) gave
PASS on all five, with frozen 12 of 12 and equiv 6 of 6. The full sign-off
of this ECO is in runs/release_1_3.rst.
