Extraction of the 1.25 GHz grade against sign-off's
===================================================

The routed database of the 1.25 GHz grade's top (release 1.2) is extracted
twice. The flow's extraction runs in the final stage (``extract_parasitics``
with the kit's rcx_patterns.rules, after flow/finish.tcl has sourced the kit's
setRC.tcl through ``load_timing``). Sign-off's extraction reads the same DEF
(sha256 e138e7a4621c...) with the same rules, and its script sets a resistance
on each cut layer first. Both were compared net by net with
scripts/correlate_parasitics.py. It takes each net's wire length per metal
layer and via count per cut layer from the DEF, sums ``*RES`` and ``*CAP``
(ground plus coupling) per net in each SPEF, and fits both extractions by
nonnegative least squares over the nets. It also computes each net's Elmore
delay from the driver to its latest sink, with coupling grounded.

The top has 37,889 nets in both files, with 628,137 um of wire (305,275 um of
it on M7) and 379,059 vias, all single-cut. The 28 port nets without wires
that only the flow's file lists are left out. The tile (routed on M2 to M6)
was compared the same way against sign-off's run of xpc_tile_fast, which read
the tile's final DEF (sha256 2f579889f283...), on 20,309 nets.

Cause
-----

Cut resistance is not what differs. Both extractions carry the kit's cut
resistances (17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and
V7). The flow's come from setRC.tcl, and sign-off's script sets the same
values. A resistor that is a via alone reads exactly 17.2 ohm in sign-off's
file (45,104 of them on the top) and 17.11 to 17.16 ohm in the flow's. The
fitted per-via terms differ by 0.49 to 0.75 ohm (3 to 7%). That difference
also takes in the short metal at each via, which the fit cannot separate from
the cut. It makes up nearly all of the resistance difference, which is +1.37% on
the top's total and +0.5% in the median on long M7 nets. Wire resistance per
micron agrees within 0.1% on every layer of the top (0.2% on the tile's M2).

Capacitance differs by layer. Sign-off's total is 4.4% lower on the top (7.8%
on the tile). The difference is mostly on M2 to M6, and M7 is 0.9% higher in
sign-off's file. Sign-off also counts much more of the capacitance as coupling
(42.8 pF ground and 65.8 pF coupling, against 61.9 pF and 51.7 pF in the
flow's file). The layer terms explain 61% of the per-net capacitance
difference on the top and 93% on the tile. Their ratios are therefore averages
over the routing around each net, and they do not hold exactly for any one
layer.

The slow far end of long M7 wires comes from the form of the RC network, not
from a coefficient. The flow's extraction cuts each wire into pieces of about
50 ohm and spreads the coupling along them. On long M7 nets, the median of
each net's largest resistor is 49.5 ohm. Sign-off's extraction keeps each
straight wire as one resistor (median 1,103 ohm) and puts half of its ground
capacitance on each end. All of its coupling goes on the end away from the
driver (99.4% of the coupling on resistors over 200 ohm). Coupling is most of
an M7 wire's capacitance. The far-end Elmore delay of long M7 nets is
therefore 32% larger in sign-off's file (median, 92% at worst), although the
nets' R and C totals agree within 1% in the median. If half of that coupling is moved to the
near end, as the ground capacitance is, sign-off's far-end delay comes within
+1.1% of the flow's (median, +8.1% at p95). For a distributed line the flow's
form is the closer model, so sign-off's reading is the pessimistic one.

Per-layer coefficients
----------------------

Coefficients are from the top's run. The share is the part of the top's total
difference (sign-off less flow) that each term accounts for. The capacitance
fit uses wire length only, and 8.4% of that difference is left to the rest.

.. list-table::
   :header-rows: 1

   * - term
     - unit
     - flow
     - sign-off
     - ratio
     - share
     - tile ratio
   * - M2 R
     - ohm/um
     - 29.709
     - 29.717
     - 1.000
     - 0.2%
     - 0.998
   * - M3 R
     - ohm/um
     - 31.282
     - 31.287
     - 1.000
     - 0.2%
     - 1.000
   * - M4 R
     - ohm/um
     - 18.034
     - 18.033
     - 1.000
     - 0.0%
     - 1.000
   * - M5 R
     - ohm/um
     - 18.993
     - 18.990
     - 1.000
     - -0.1%
     - 1.001
   * - M6 R
     - ohm/um
     - 11.879
     - 11.875
     - 1.000
     - -0.1%
     - 0.999
   * - M7 R
     - ohm/um
     - 12.509
     - 12.508
     - 1.000
     - -0.1%
     - no M7
   * - V1
     - ohm/via
     - 17.129
     - 17.622
     - 1.029
     - 20.0%
     - 1.020
   * - V2
     - ohm/via
     - 17.008
     - 17.762
     - 1.044
     - 45.4%
     - 1.050
   * - V3
     - ohm/via
     - 17.054
     - 17.661
     - 1.036
     - 15.9%
     - 1.039
   * - V4
     - ohm/via
     - 11.648
     - 12.253
     - 1.052
     - 10.3%
     - 1.045
   * - V5
     - ohm/via
     - 11.677
     - 12.176
     - 1.043
     - 5.4%
     - 1.052
   * - V6
     - ohm/via
     - 8.079
     - 8.603
     - 1.065
     - 5.3%
     - no V6
   * - M2 C
     - fF/um
     - 0.2366
     - 0.1915
     - 0.809
     - 43.3%
     - 0.858
   * - M3 C
     - fF/um
     - 0.1273
     - 0.1149
     - 0.903
     - 19.2%
     - 0.903
   * - M4 C
     - fF/um
     - 0.2139
     - 0.1995
     - 0.933
     - 19.2%
     - 0.938
   * - M5 C
     - fF/um
     - 0.1596
     - 0.1513
     - 0.948
     - 10.5%
     - 0.929
   * - M6 C
     - fF/um
     - 0.1618
     - 0.1548
     - 0.957
     - 9.0%
     - 1.034
   * - M7 C
     - fF/um
     - 0.1797
     - 0.1813
     - 1.009
     - -9.6%
     - no M7

The resistance fits reach R\ :sup:`2` = 1.0000 in both files, and the
capacitance fits 0.969 (flow) and 0.962 (sign-off).

Residual
--------

Each figure is sign-off's value over the flow's, less one, given as the median
with the 5th to 95th percentile in parentheses and then the worst net. The M7
nets have over 80% of their length on M7 and are at least 50 um long (1,770
nets, median 141.7 um). The M4 nets have over 80% of their length on M4 (763
nets, median 10.7 um, of which only 8 reach 50 um). "Corrected" means the
flow's figures with the fitted differences of every term added. The corrected
far-end delay is the flow's scaled by the net's corrected R and C.

.. list-table::
   :header-rows: 1

   * - figure
     - M7 nets
     - M7 nets, corrected
     - M4 nets
     - M4 nets, corrected
   * - R
     - +0.5% (+0.3 to +1.0), +2.0%
     - 0.0% (0.0 to +0.1), +0.2%
     - +1.5% (+0.7 to +2.6), +3.3%
     - -0.1% (-0.6 to +0.2), -1.6%
   * - C
     - +0.3% (-4.9 to +4.3), +11.7%
     - -0.1% (-4.6 to +4.1), +13.0%
     - -7.8% (-14.6 to -2.6), -26.5%
     - +0.1% (-7.4 to +6.6), +26.9%
   * - R*C
     - +0.8% (-4.1 to +5.0), +13.0%
     - -0.1% (-4.6 to +4.1), +13.0%
     - -6.5% (-13.0 to -1.5), -24.8%
     - 0.0% (-8.0 to +6.5), +26.4%
   * - far-end Elmore
     - +32.2% (+11.6 to +75.2), +92.2%
     - +31.0% (+10.9 to +73.7), +90.1%
     - +9.2% (-8.1 to +36.3), +58.4%
     - +16.6% (-1.6 to +46.0), +69.1%
   * - far-end Elmore, sign-off's coupling split over both ends
     - +1.1% (-3.8 to +8.1), +19.2%
     -
     - +3.0% (-9.8 to +26.0), +49.9%
     -

On the tile, the 21 nets with over 80% of their length on M6 and at least
50 um give a far-end Elmore of +14.8% (median, +48.4% at worst) before
correction and +11.2% (+43.0%) after it. The script's lines for the top's M7
nets read::

    M7 over 80%, at least 50 um: 1770 nets, length median 141.7 um, max 185.6 um
      R*C corrected              median  0.999  p5  0.954  p95  1.041  min  0.925  max  1.130  worst  1.130
      far-end Elmore             median  1.322  p5  1.116  p95  1.752  min  0.951  max  1.922  worst  1.922
      far-end Elmore corrected   median  1.310  p5  1.109  p95  1.737  min  0.951  max  1.901  worst  1.901
      far-end Elmore, cc split   median  1.011  p5  0.962  p95  1.081  min  0.915  max  1.192  worst  1.192
      flow      largest resistor median     49.5 ohm, coupling on resistors over 200 ohm      0.0 fF, none
      sign-off  largest resistor median   1102.8 ohm, coupling on resistors over 200 ohm  25473.4 fF, 99.4% at the far node

Settings to match sign-off
--------------------------

To match sign-off's totals, the flow would set its cut resistances to the
kit's values plus the fitted difference.

.. list-table::
   :header-rows: 1

   * - cut layer
     - kit
     - to set
   * - V1
     - 17.2 ohm
     - 17.69 ohm
   * - V2
     - 17.2 ohm
     - 17.95 ohm
   * - V3
     - 17.2 ohm
     - 17.81 ohm
   * - V4
     - 11.8 ohm
     - 12.41 ohm
   * - V5
     - 11.8 ohm
     - 12.30 ohm
   * - V6
     - 8.2 ohm
     - 8.72 ohm

V7 to V9 carry no signal via and keep the kit's values. No wire resistance
factor is needed. Capacitance would be scaled by 0.81 (M2), 0.90 (M3), 0.93
(M4), 0.95 (M5), 0.96 (M6) and 1.01 (M7). Only the rules file can carry such
factors, because setRC.tcl's capacitances feed the estimates and not the
extraction. The tile's factors differ (0.86 on M2, 1.03 on M6), so they hold
for the top's routing only.

With all of these applied, the R*C product of long M7 nets agrees with
sign-off within -4.6% to +4.1% (p5 to p95, +13% at worst). Their far-end
delay does not. It stays 31% above the flow's in the median, 74% at p95 and
90% at worst, and that is the error the flow's slew target still has to cover
on slew-critical long M7 nets. No per-layer or per-cut setting removes it.
Only a change of the network form does, either by sign-off cutting long wires
as the flow's extraction does or by its splitting their coupling over both
ends. Neither was tried.

Commands
--------

``$RUN`` is the folder of the release 1.2 build. Its ``fast`` folder holds
the grade's routed databases and its ``signoff`` folder holds sign-off's runs.
``$PLATFORM`` is the kit's platform folder. The commands ran from the
repository with numpy held to 4 threads. The top's run took 11 s and the
tile's 6 s::

    export OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4
    python3 scripts/correlate_parasitics.py \
        --def $RUN/fast/xpc_top/final/xpc_top.def \
        --lef $PLATFORM/lef/asap7_tech_1x_201209.lef \
        --flow-spef $RUN/fast/xpc_top/final/xpc_top_slow.spef \
        --signoff-spef $RUN/signoff/xpc_top_fast/parasitics/SS.spef \
        --out /tmp/xpc_top_nets.csv
    python3 scripts/correlate_parasitics.py \
        --def $RUN/fast/xpc_tile/final/xpc_tile.def \
        --lef $PLATFORM/lef/asap7_tech_1x_201209.lef \
        --flow-spef $RUN/fast/xpc_tile/final/xpc_tile_slow.spef \
        --signoff-spef $RUN/signoff/xpc_tile_fast/parasitics/SS.spef \
        --dominant-layers M6,M4 --out /tmp/xpc_tile_nets.csv

The via-only resistor values were counted in each of the top's two SPEF
files (1 s each)::

    awk '$1=="*RES"{r=1;next} $1=="*END"{r=0} r && NF==4 {n[$4]++}
         END{for (v in n) if (n[v] > 3000) print v, n[v]}' FILE.spef | sort -k2 -rn

Not checked
-----------

The slowing that sign-off's timing reads at the far end of long M7 wires was
not measured here with a timer. The Elmore figures here cover the wire
alone from the driver pin, without the driver's resistance, and with coupling
grounded at a Miller factor of 1. A stage delay or slew reads a smaller share
of the difference.

No extraction was rerun. The cut resistances and capacitance factors above
come from the fit alone. The corrected far-end delay is scaled, not
extracted. Patches and via landing metal add no length in the fit. The 74
clock nets with the non-default spacing rule were fitted with the rest. The
flow's slow, typical and fast SPEF files are the same file, and so are
sign-off's SS, TT and FF, so one corner was compared. V7 to V9 carry no
signal via in either block, so those cut layers went unmeasured.

What the base of release 1.3 takes
----------------------------------

The layer terms agree, wire resistance within 0.1% and the cuts within 3 to
7%, which is 1.4% of the total resistance. The base of release 1.3
therefore keeps the flow's parasitics as they are. A trial that set the
fitted cut resistances in the technology of the base's spare stage changed
nothing, since every timing stage sources the kit's setRC.tcl again: the
SPEF of the base's top kept its via-only resistors (17.1565 ohm on 14,103
of them, 17.1137 ohm on 10,274) and its slacks. Setting them would need the
shared timing scripts of every release to change, for a 1% effect.

The error that remains is the far-end delay of long wires, which sign-off
reads 31% slower in the median and up to 90% on a wire, and earlier timing
runs read as up to 26% more slew at the far end of held M7 wires
(runs/xpc_fast_closure.rst). The base's last ECO therefore keeps the
grade's aims: 85% of the 320-ps limit (272 ps) on every net, and 250 ps on
held M7 wires, which is the limit divided by 1.26 and rounded down.
