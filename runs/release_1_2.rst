Release 1.2 run
===============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
61e1629 with an empty build folder, and the checkout did not move during the
run. It rebuilt release 1.0 (tile and top), the ECO of release 1.1 and the
1.25 GHz grade (its tile and its top) from synthesis to GDS, ran the sign-off
command on all five configurations, the shift workload's power and drop of
each level, the own checks on release 1.0, on the ECO and on the grade, the
release digests, the drop maps and the hand-off views. It started at 01:16
and ended at 03:39 (2 h 23 min), beside the release bars' runs and CI for
part of that time. Every step passed.

Verdicts of the run::

    SIGNOFF PASS xpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xpc_tile_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL xpc_tile-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PARTIAL xpc_tile_fast-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PASS xpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xpc_top_eco: 32 passed; not applicable: antenna, record
    SIGNOFF PASS xpc_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL xpc_top-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PARTIAL xpc_top_eco-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PARTIAL xpc_top_fast-shift (not signed off): 2 passed (power and ir, as asked)
    check-release-digests: PASS
    signoff: every step passed

The rebuilt databases have the digests of the earlier release runs: the
top's final DEF f9e4381c6568 (release 1.0), the tile's c8162c1c4e20 and its
GDS 42c530f720e8, and the ECO's final DEF 512bda39cf7e (``make
check-release-digests``). The grade's final DEFs are e138e7a4621c (top) and
2f579889f283 (tile), the same as in the run of 1c71382 and in the trial of
6d6a125 in another work tree. The figures that ``--record`` wrote left
runs/signoff.csv in the clone unchanged.

Grade figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, worst mode at SS, 800 ps
     - +32.4 ps (func, capture)
     - +25.3 ps (func, capture, bist)
   * - hold slack, worst mode and corner
     - +9.9 ps (FF)
     - +5.7 ps (shift, FF)
   * - power, functional workload at 1.25 GHz
     - 5.66 mW
     - 102.6 mW (estimate)
   * - static drop, functional
     - 0.301% VDD, 0.406% VSS
     - 0.924% VDD, 1.059% VSS (estimate)
   * - static drop, shift workload
     - 6.44 mW, 0.139% VDD, 0.142% VSS
     - 77.83 mW, 0.990% VDD, 1.077% VSS (estimate)
   * - clock pin slew at TT
     - within 60 ps
     - 58.96 ps at ``u_ports.bundle_data[1952]``
   * - mutants
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.1%, 99.3%

Own checks of the grade
-----------------------

``make checks-fast`` and ``make check-floorplan-fast`` passed in the run, and
``make handoff handoff-compare`` then built and compared the views of release
1.0, the ECO and the grade. Flat timing's worst session figures are setup +15.1 ps (func, capture and
bist at SS) and hold +6.3 ps (shift at FF), with +10.3 ps of hold inside one
tile::

    check-scan-tile: PASS, 4 chains of 909 to 910 flops, 2 inverting, every bit intact over 1166 shifts
    check-scan-top: PASS, 32 chains of 1138 to 1141 flops, 22 inverting, every bit intact over 1397 shifts, two capture pulses in every group and none on the host clock
    check-bist-top: PASS, March C- passed on all five SRAMs in 20477 core cycles, clear done 2042 cycles later, 16 slots read 0
    check-fourstate: PASS, no control output unknown over 2481 core and 881 fabric cycles after reset, 103 reads
    check-cells-tile: PASS, SLVT 3.7% of 19757 cells (at most 28%), hold buffers 4.76% of 3232.4 um2 in 1889 cells (under 8%)
    check-cells-top: PASS, SLVT 3.9% of 192109 cells (at most 28%), hold buffers 5.23% of 30958.6 um2 in 20608 cells (under 8%)
    check-chains-tile: PASS, 4 chains (4 wanted) of 909 to 910 flops, longest 0.11% over shortest (at most 5%), 0 broken, 0 scan flops off the chains
    check-chains-top: PASS, 32 chains (32 wanted) of 1138 to 1141 flops, longest 0.26% over shortest (at most 5%), 0 broken, 0 scan flops off the chains
    check-flat-timing: PASS, 8 sessions
    check-floorplan-fast: all checks passed (tile and top)
    check-fourstate-netlist: PASS, no control output unknown over 2481 core and 881 fabric cycles after reset, 103 reads

Netlist runs with the layout's delays
-------------------------------------

``make sdf-checks-fast`` is not part of ``make signoff``. It ran in a work
tree at 1c71382 on final databases with the digests of this run (top DEF
e138e7a4621c, odb 2c952c954cd2, SPEF e8a932fc854e), with the BIST
testbench's core clock at 800 ps, and every run passed, with one setup
violation waived at ``u_host.u_request_sync.stage1`` in BIST at FF, the
first stage of the host request synchronizer (runs/netlist_simulations.rst).

Release bars
------------

``signoff run --release`` ran on both configurations of the grade in a clean
clone of 61e1629 whose build folder was that of the run of 1c71382 below.
The two commits differ in the Makefile's stamps and in records only, and the
databases have the same digests as this run's. Each run wrote to a folder of
its own (``--out``), and the top's levels check read the tile's report of the
run of 1c71382. Both passed, each with its record check
(runs/excerpts/xpc_tile_fast_release_bars.txt,
runs/excerpts/xpc_top_fast_release_bars.txt)::

    SIGNOFF PASS xpc_tile_fast: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpc_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's run took 1 h 55 min beside the other runs, its clocks check alone
6,923 s.

Run of 1c71382
--------------

The same make signoff from a clean clone of 1c71382, which holds the clock
leaf drivers, gave SIGNOFF PASS on all five configurations, passed the own
checks of release 1.0 and of the ECO, the release digests, the drop maps and
the hand-off views. The grade's own checks did not start::

    === make -k checks-fast check-floorplan-fast
    mv: cannot stat 'build/eco/src/inputs.sha.new': No such file or directory
    make[1]: *** [eco/eco.mk:16: build/eco/src/inputs.sha] Error 1

The sign-off target runs ``make checks-eco`` and ``make checks-fast`` side by
side, and both check the stamp of the ECO's patched sources, which the grade
is synthesized from. Each make wrote the new stamp to the same temporary
file and compared it with the old one. One of them removed the file, since
the content had not changed, while the other was about to move it. Three
makes side by side on that stamp failed so in 33 of 40 rounds. Commit
07ccd3b writes each new stamp under the shell's process id, and the same
test then failed in none of 40 rounds. The stamps' content is unchanged, so
no stage ran again for it.

Run of 1c49674
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
1c49674 with an empty build folder, and the checkout did not move during the
run. It rebuilt release 1.0 (tile and top), the ECO of release 1.1 and the
1.25 GHz grade (its tile and its top) from synthesis to GDS, ran the sign-off
command on all five configurations, the shift workload's power and drop of
each level, the own checks on release 1.0, on the ECO and on the grade, the
release digests, the drop maps and the hand-off views. It started at 18:47
and ended at 21:37 (2 h 50 min), beside other runs on the same machine. make
returned an error, since one step, the grade top's sign-off, failed.

The rebuilt databases have the digests of the earlier release runs: the
top's final DEF f9e4381c6568 (release 1.0), the tile's c8162c1c4e20 and its
GDS 42c530f720e8, and the ECO's final DEF 512bda39cf7e (``make
check-release-digests``). The grade's final DEFs are 56427ec16faa (top) and
those of the tile's recorded run; a trial of the same commit in another work
tree gave the same top DEF.

Verdicts of 1c49674
~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS xpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xpc_tile_fast: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL xpc_tile-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PARTIAL xpc_tile_fast-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PASS xpc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xpc_top_eco: 32 passed; not applicable: antenna, record
    SIGNOFF FAIL xpc_top_fast (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PARTIAL xpc_top-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PARTIAL xpc_top_eco-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PARTIAL xpc_top_fast-shift (not signed off): 2 passed (power and ir, as asked)
    check-release-digests: PASS

The record check wrote the grade top's figures to runs/signoff.csv, and the
other four configurations' figures did not move. The excerpt of the grade
top's run is runs/excerpts/xpc_top_fast_signoff_release.txt.

The grade's top failed one item, the clock pin slew at TT, in every mode::

    fail slew/func/TT: 61.714 ps (at most 60), intake[0].u_intake.stage_upper[9]$_DFF_P_/CLK; 9 of 7364 pins over

Nine registers of the first event intake and the log queue sit on clock
leaves of 33 registers each, driven by a BUFx8 (``clknet_leaf_14`` of the
core clock, 87.5 ps at SS in the flow's own timing, 86.8 ps in sign-off's).
The release's last ECO moves registers that stand far from their leaf
driver, and no stage of the flow times the typical corner, at which the
limit applies. The grade's last ECO now ends by giving every clock leaf whose
register pins are above 78 ps at SS, about 55 ps at TT, a driver of twice the
strength. On a trial build of that commit it changed the drivers of five
leaves (BUFx8 to BUFx16f), the worst leaf with registers fell to 67 ps at SS, and the
flow's final figures were setup +7.2 ps and hold +8.8 ps. The change is commit
6d6a125. The sign-off command's timing group on that trial (``signoff run
signoff/xpc_top_fast.toml --only timing``) passed every item::

    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       26 of 26 items passed
        slew/func/TT 58.959 ps (at most 60), u_ports.bundle_data[1952]$_DFF_P_/CLK; 0 of 7364 pins over
    PASS  constrained  33 of 33 items passed
    figures: setup_slack_ns=0.025327 hold_slack_ns=0.005731

The trial's DEF was written by the script before its reroute steps became
one procedure, and a second trial with the procedure gave the same final DEF
(e138e7a4621c). The other checks, the own checks and the netlist runs were
not repeated on it. No make signoff has run at one commit with the change,
so the grade is not signed off.

Grade figures of 1c49674
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, worst mode at SS, 800 ps
     - +32.4 ps (func, capture)
     - +25.3 ps (func, capture, bist)
   * - hold slack, worst mode and corner
     - +9.9 ps (FF)
     - +5.7 ps (shift, FF)
   * - power, functional workload at 1.25 GHz
     - 5.66 mW
     - 102.6 mW (estimate)
   * - static drop, functional
     - 0.301% VDD, 0.406% VSS
     - 0.924% VDD, 1.059% VSS (estimate)
   * - static drop, shift workload
     - 6.44 mW, 0.139% VDD, 0.142% VSS
     - 77.82 mW, 0.990% VDD, 1.077% VSS (estimate)
   * - clock pin slew at TT
     - within 60 ps
     - 61.7 ps (fails)
   * - mutants
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.1%, 99.3%

Own checks of the grade at 1c49674
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks-fast`` and ``make check-floorplan-fast`` in the run. Flat
timing's worst session figures are setup +15.0 ps (func, capture and bist at
SS) and hold +6.2 ps (func, capture and bist at FF), with +10.3 ps of hold
inside one tile. ``make handoff handoff-compare`` then built and compared the
views of release 1.0, the ECO and the grade, and passed::

    check-scan-tile: PASS, 4 chains of 909 to 910 flops, 2 inverting, every bit intact over 1166 shifts
    check-scan-top: PASS, 32 chains of 1138 to 1141 flops, 22 inverting, every bit intact over 1397 shifts, two capture pulses in every group and none on the host clock
    check-bist-top: PASS, March C- passed on all five SRAMs in 20477 core cycles, clear done 2042 cycles later, 16 slots read 0
    check-fourstate: PASS, no control output unknown over 2481 core and 881 fabric cycles after reset, 103 reads
    check-cells-tile: PASS, SLVT 3.7% of 19757 cells (at most 28%), hold buffers 4.76% of 3232.4 um2 in 1889 cells (under 8%)
    check-cells-top: PASS, SLVT 3.9% of 192109 cells (at most 28%), hold buffers 5.23% of 30957.8 um2 in 20608 cells (under 8%)
    check-chains-tile: PASS, 4 chains (4 wanted) of 909 to 910 flops, longest 0.11% over shortest (at most 5%), 0 broken, 0 scan flops off the chains
    check-chains-top: PASS, 32 chains (32 wanted) of 1138 to 1141 flops, longest 0.26% over shortest (at most 5%), 0 broken, 0 scan flops off the chains
    check-flat-timing: PASS, 8 sessions
    check-fourstate-netlist: PASS, no control output unknown over 2481 core and 881 fabric cycles after reset, 103 reads
    check-floorplan-fast: all checks passed (tile and top)

Netlist runs with the layout's delays at 1c49674
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sdf-checks-fast`` ran in another work tree on the grade's final
databases of 1c49674 (top odb 45093091080f and SPEF 099601d69911, the same
files as the release run's), with the BIST testbench at an 800-ps core clock
(commit 66ae555 made the period a setting). Every run passed::

    check-bist-top-sdf-slow: PASS, March C- passed on all five SRAMs in 20475 core cycles, clear done 2050 cycles later, 16 slots read 0, slow corner
    check-bist-top-sdf-slow: PASS, 4512084 IOPATH, 654206 INTERCONNECT and 1556499 TIMINGCHECK rows applied from 1 file(s), no timing-check violation
    check-bist-top-sdf-fast: PASS, March C- passed on all five SRAMs in 20463 core cycles, clear done 2050 cycles later, 16 slots read 0, fast corner
    check-bist-top-sdf-fast: PASS, 4512272 IOPATH, 654206 INTERCONNECT and 1556499 TIMINGCHECK rows applied from 1 file(s), 1 timing-check violations waived at 1 synchronizer first stages
    check-scan-top-sdf-slow: PASS, 32 chains of 1138 to 1141 flops as without delays, 22 inverting, every bit intact over 1397 shifts, two capture pulses in every group and none on the host clock, slow corner
    check-scan-top-sdf-slow: PASS, 4512084 IOPATH, 654206 INTERCONNECT and 1556499 TIMINGCHECK rows applied from 1 file(s), no timing-check violation
    check-scan-top-sdf-fast: PASS, 32 chains of 1138 to 1141 flops as without delays, 22 inverting, every bit intact over 1397 shifts, two capture pulses in every group and none on the host clock, fast corner
    check-scan-top-sdf-fast: PASS, 4512272 IOPATH, 654206 INTERCONNECT and 1556499 TIMINGCHECK rows applied from 1 file(s), no timing-check violation

The one waived violation is a setup check at ``u_host.u_request_sync.stage1``,
the first stage of the host request synchronizer, which samples the fabric
side at any phase. These runs were not repeated on the trial of the clock
leaf change.
