Release 1.3 run
===============

Run of 93e8652
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran once more for the cycle-rebuild
bench (runs/bench_cycle_rebuild.rst), which the coverage and mutant checks
of the base top and the ECO now run. The layouts were built from an empty
build folder in a clean clone of a commit that was not kept, from 14:07 to
14:39, and the make was stopped as its sign-off steps began. That commit
differed from 93e8652 only in the benches, the sign-off configurations'
extra bench and tests/cases. The clone was then moved to 93e8652, no layout
stage ran again, and the sign-off target ran from 14:52 to 17:05 (2 h 13
min). The
verdicts and own checks are those of the run of cb50a47, and one step
failed, the ECO's flat timing, on the same path.

Verdicts and steps (excerpts in runs/excerpts/\*_release_1_3_third.txt)::

    SIGNOFF PASS xpc_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS xpc_top_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xpc_top_metal: 32 passed; not applicable: antenna, record
    make -k checks-metal: check-flat-timing-shift-fast: FAIL, shift fast, setup 447.2 ps (TNS 0.0),
        hold -0.9 ps (TNS -0.9) ... hold fails; every other check passed
    make -k checks-spare check-floorplan-spare, sdf-checks-spare, sdf-checks-metal: every check passed
    check-release-digests: PASS
    make ir-maps-spare ir-maps-metal, make handoff handoff-compare: passed
    signoff: 1 step(s) failed

The databases have the digests of the run of cb50a47: the base's tile
20ac20442da7 and top 0c98cdcfdb26, the ECO 99752d8838a8, and the five
released digests. The record check wrote the same figures to
runs/signoff.csv. The ECO's setup slack is +14.3 ps and its hold slack
+3.3 ps at FF, with 57 nets routed again and no cell added, removed, moved
or resized. The base top's mutant check caught 28 of 30 and 20 of 20, and
the ECO's 29 of 30 and 20 of 20, as before. The sign-off command noted that
the ECO's bench runs took 47 s in all, against its 40 s aim. The release
bars were not run again, since the extra bench does not count at a release.

Run of cb50a47
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
cb50a47 in the project's work area, with an empty build folder on a newly
installed machine, and the checkout did not move during the run. The commit
holds the ECO's delta synthesized in ps, which changed the ECO's netlist
(runs/xpc_metal_eco.rst, Delta constrained in ps), and the shift
constraints' corrected comments. It rebuilt every release from synthesis to
GDS, judged the five released configurations by their final DEF digests,
and ran the sign-off command in full on the base's two configurations and on
the ECO, with the shift workload's power and drop of each level, the own
checks, the netlist runs with the layout's delays, the drop maps and the
hand-off views. It started at 17:45 and ended at 20:19 (2 h 34 min). One step
failed, the ECO's flat timing.

Verdicts and steps of the run (excerpts in
runs/excerpts/\*_release_1_3_second.txt)::

    SIGNOFF PASS xpc_tile_spare: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL xpc_tile_spare-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PASS xpc_top_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS xpc_top_metal: 32 passed; not applicable: antenna, record
    make -k checks-spare check-floorplan-spare: every check passed
    make -k checks-metal: check-flat-timing-shift-fast: FAIL, shift fast, setup 447.2 ps (TNS 0.0),
        hold -0.9 ps (TNS -0.9) ... hold fails; every other check passed
    SIGNOFF PARTIAL xpc_top_spare-shift, xpc_top_metal-shift: 2 passed each (power and ir, as asked)
    check-release-digests: PASS
    make -k sdf-checks-spare, sdf-checks-metal: every check passed
    make ir-maps-spare ir-maps-metal: every map drawn
    make handoff handoff-compare: passed
    signoff: 1 step(s) failed

The lock check ran and passed on all three configurations. The rebuilt
databases have the digests of the earlier release runs: release 1.0's tile
c8162c1c4e20 and top f9e4381c6568, release 1.1's ECO 512bda39cf7e, release
1.2's tile 2f579889f283 and top e138e7a4621c, and the base's tile
20ac20442da7 and top 0c98cdcfdb26, as in the run of 715a30c. The ECO's
final DEF is 99752d8838a8.

.. list-table::
   :header-rows: 1

   * - figure
     - base tile
     - base top
     - ECO
   * - setup slack, worst mode at SS, 800 ps
     - +46.4 ps
     - +14.7 ps
     - +14.3 ps
   * - hold slack, worst mode and corner
     - +10.5 ps (FF)
     - +3.3 ps (FF)
     - +3.3 ps (FF)
   * - clock pin slew at TT
     - 37.6 ps
     - 53.4 ps
     - 53.4 ps
   * - power, functional workload
     - 4.93 mW
     - 97.39 mW (estimate)
     - 95.88 mW (estimate)
   * - static drop, functional
     - 0.175% VDD, 0.196% VSS
     - 0.853% VDD, 0.939% VSS (estimate)
     - 0.851% VDD, 0.923% VSS (estimate)
   * - shift workload, power and drop
     - 6.27 mW, 0.114% VDD, 0.149% VSS
     - 76.62 mW, 0.964% VDD, 1.049% VSS (estimate)
     - 76.62 mW, 0.964% VDD, 1.049% VSS (estimate)
   * - mutants caught
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - frozen figures (goals)
     - -
     - -
     - 0 cells added, removed, moved or resized (0 each); 57 nets routed
       again (at most 63)
   * - planted faults of the flags
     - -
     - -
     - 3 of 3 caught
   * - flat timing, 8 sessions
     - -
     - setup +21.7 ps, hold 0.0 ps (shift, FF)
     - setup +23.0 ps, hold -0.9 ps (shift, FF)
   * - spares used and left
     - none used, 208 gates and 16 flops
     - none used, 520 gates and 40 flops
     - 25 gates and 4 flops used, 531 cells left

The flat timing of the ECO fails on the path of the run of 715a30c, from
``instr_step[0]`` to the D pin of ``u_ports.bundle_cycle_start``, by the
same 0.9 ps. In shift ``scan_en`` selects SI at that flop, so the path
carries no shift data, and a miss there cannot corrupt a shift. The
specification keeps D pins timed in shift (doc/spec.rst, Scan), so the miss
stays in signoff/pending.

Release bars
~~~~~~~~~~~~

``signoff run signoff/NAME.toml --release -j 4`` then ran on the three
configurations side by side, from 20:26 to 22:01, in a clean clone of
872e9e4 in the project's work area on this run's build folder, each with its
own ``--out``. 872e9e4 differs from cb50a47 only in records, documents and
a comment of the CI script, and adds this run's figures to runs/signoff.csv,
which the record check compares. Excerpts are in
runs/excerpts/\*_release_1_3_bars.txt::

    SIGNOFF PASS xpc_tile_spare: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS xpc_top_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS xpc_top_metal: 33 passed; not applicable: antenna

The record check passed on each (20 of 20 figures at the tops). The release
bars judge the sign-off command's checks alone, so the ECO's own flat timing
miss stays open beside them.

Run of 715a30c
--------------

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
715a30c with an empty build folder, and the checkout did not move during the
run. It rebuilt release 1.0 (tile and top), the ECO of release 1.1, the
1.25 GHz grade of release 1.2, the base of release 1.3 (tile and top) and
the metal-only ECO on the base's top from synthesis to GDS. With
``SIGNOFF_RELEASED=digests``, the default, it judged the five released
configurations by their final DEF digests and ran the sign-off command in
full on the base's two configurations and on the ECO, with the shift
workload's power and drop of each level, the own checks of the base and the
ECO, their netlist runs with the layout's delays, the drop maps and the
hand-off views. It started at 07:17 and ended at 09:12 (1 h 55 min), beside
CI for part of that time. Three steps failed.

Verdicts and steps of the run::

    SIGNOFF PASS xpc_tile_spare: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL xpc_tile_spare-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PASS xpc_top_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    xpc_top_metal: equiv and gatesim could not run ("files.synth: there is no file
        build/metal/xpc_top/synth/xpc_top.v"); the run was stopped
    SIGNOFF PARTIAL xpc_top_spare-shift (not signed off): 2 passed (power and ir, as asked)
    SIGNOFF PARTIAL xpc_top_metal-shift (not signed off): 2 passed (power and ir, as asked)
    make -k checks-spare check-floorplan-spare: every check passed
    make -k checks-metal: check-flat-timing-shift-fast: FAIL, shift fast, ... hold -0.9 ps (TNS -0.9)
    check-release-digests: PASS
    make -k sdf-checks-spare, sdf-checks-metal: every check passed
    make ir-maps-spare ir-maps-metal: ir-map-top-func: FAIL, no map from build/signoff/xpc_top_metal
    make handoff handoff-compare: passed
    signoff: 3 step(s) failed

The lock check is not applicable in a clone outside the project's work
area, which has no lock beside it. CI compares the lock of all three
configurations of release 1.3 (step "lock and sources of release 1.3").

The rebuilt databases have the digests of the earlier release runs: release
1.0's tile c8162c1c4e20 and top f9e4381c6568, release 1.1's ECO
512bda39cf7e, and release 1.2's tile 2f579889f283 and top e138e7a4621c. The
base's final DEFs are 20ac20442da7 (tile) and 0c98cdcfdb26 (top), and the
ECO's 190b864e90bd, the same as the builds of the work tree.

The ECO's failure
-----------------

The ECO's sign-off reads the patched RTL's synthesis as ``files.synth``,
which no target of ``make signoff`` built, since the ECO's layout does not
need it. Its equiv and gatesim checks could not run, and the run was
stopped once that was seen. Commit 864e4d2 makes ``gds-metal`` build it.
In a clean clone of 864e4d2 on this run's build folder, ``make synth-metal``
and ``signoff run signoff/xpc_top_metal.toml -j 4 --record`` then judged the
ECO on the same databases from 08:32 to 09:56::

    SIGNOFF PASS xpc_top_metal: 31 passed; not applicable: lock, antenna, record

Its setup slack is +14.3 ps and its hold +3.3 ps (FF), its clock pin slew
53.4 ps at TT, 95.88 mW and a drop of 0.851% VDD and 0.923% VSS in the
functional workload (estimates). The frozen check kept the base layers,
placement, pins, pin order, outline, clock tree and the layers V6 to M9, with
0 cells added, removed, moved or resized and 63 nets routed again, within the
plan's goals. Its mutants caught 29 of 30, and the survivor
``u_log_queue.host_issued`` of release 1.2 is caught; the one left is the
bundle counter's top carry flag. The three planted wrong implementations of
the flags were all caught by the bench. The drop maps of the ECO were drawn
from that run in the same clone (``make ir-maps-metal``, passed). So the
ECO was not judged in one run at one commit, and release 1.3 is not signed
off until such a run passes.

The ECO's own checks fail on one item, the flat timing in shift at FF,
-0.9 ps on the path from ``instr_step[0]`` to ``u_ports.bundle_cycle_start``,
which the base closes at 0.0 ps (runs/xpc_spare_base.rst). It stands in
signoff/pending.

Base figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - setup slack, worst mode at SS, 800 ps
     - +46.4 ps
     - +14.7 ps (func, capture, bist)
   * - hold slack, worst mode and corner
     - +10.5 ps (FF)
     - +3.3 ps (FF, every mode)
   * - clock pin slew at TT
     - 37.6 ps
     - 53.4 ps, no leaf driver doubled
   * - power, functional workload at 1.25 GHz
     - 4.93 mW
     - 97.39 mW (estimate)
   * - static drop, functional
     - 0.175% VDD, 0.196% VSS
     - 0.853% VDD, 0.939% VSS (estimate)
   * - static drop, shift workload
     - 6.27 mW, 0.114% VDD, 0.149% VSS
     - 76.62 mW, 0.964% VDD, 1.049% VSS (estimate)
   * - mutants caught
     - 29 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - own checks
     - scan, chains (913 to 914 flops), cells (SLVT 4.5%, hold 5.10%),
       spares
     - scan, BIST, four-state, flat timing in 8 sessions (shift hold at FF
       0.0 ps), chains (1,144 to 1,146, 0.17%), cells (SLVT 4.4%, hold
       5.47% of the top with its tiles), spares, floorplan (52.1%, widest
       channel 11.89 um)
   * - netlist runs with the layout's delays
     - -
     - scan and BIST at SS and FF passed, BIST at an 800-ps core clock, one
       violation waived at a synchronizer's first stage (BIST, FF)

The top's functional power is 5.2 mW below the grade's (102.6 mW); where
it went was not broken down.
