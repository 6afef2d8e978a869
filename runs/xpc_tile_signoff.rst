First sign-off of the tile
==========================

The whole sign-off command ran on the tile's final layout of commit 2701648
(``signoff run signoff/xpc_tile.toml -j 4``, 22 minutes). It judged 25 checks
as passed and failed two:

::

    FAIL  structure    5 of 6 items passed, 22 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for xpc_tile: run once with --record, and commit it
    figures: ... cell_area_um2=3202.2 ... power_mw=5.0122 period_ns=0.88889 setup_slack_ns=0.02812 hold_slack_ns=0.009934 ...
    SIGNOFF FAIL xpc_tile (not signed off): 25 passed; failed: structure, record

Slack, hold, clocks, electrical, grid, ir, routing, drc, lvs, equivalence,
the RTL comparison, gate simulation from random starts, coverage and mutants
passed, the last two through the top's bench, which tests every tile where it
stands.

The tile's ``test_mode`` pin is part of the common scan interface and no tile
register reads it, because clock selection and the SRAM bounds are at the
top. It is now listed under ``[[allow]]`` with that reason. The record check
needs a recorded run, which the next run writes with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow
     - +28.1 ps
   * - hold slack, fast
     - +9.9 ps
   * - cell area
     - 3,202.2 um\ :sup:`2` (60.4% of the core)
   * - power on the workload
     - 5.01 mW

DRC covered 36 of the die's 65 windows of 10 um, as the command samples a die
of this size. The three SPEF files are one extraction under three names,
since the kit has one set of extraction rules.

Second run
----------

With the pin listed, the whole command ran again with ``--record`` on commit
85bde2e and gave ``SIGNOFF PASS xpc_tile: 26 passed``, with the same slack, a
static drop of 0.314% (2.2 mV) against the tile's 1.2% share, 17.6 ps of
clock skew and port registers within 10.2 ps of the mean arrival. Its lines
are in runs/excerpts/xpc_tile_signoff.txt and its figures in
runs/signoff.csv. The drop is for the functional workload alone, because the
command simulates one workload; the shift workload is still to be run.

Third run
---------

The flow's shift mode now reads its constraints again once the shift scenes
exist, so that its port budgets count from the shift clock's mean arrival.
That moved the tile's clock-tree repairs a little, and the rebuilt tile (the
same GDS, DEF and views, byte for byte, on a second rebuild from the committed
scripts) ran the whole command again with ``--record``:
``SIGNOFF PASS xpc_tile: 26 passed``.

.. list-table::
   :header-rows: 1

   * - figure
     - second run (85bde2e)
     - third run
   * - setup slack, slow corner
     - +28.1 ps
     - +33.1 ps
   * - hold slack, fast corner
     - +9.9 ps
     - +9.9 ps
   * - static drop, functional workload
     - 0.314%
     - 0.264% (1.85 mV)
   * - clock skew
     - 17.6 ps
     - 18.4 ps
   * - port registers from the mean arrival
     - 10.2 ps
     - 11.6 ps
   * - cell area
     - 3,202.2 um\ :sup:`2`
     - 3,211.2 um\ :sup:`2`
   * - power on the workload
     - 5.01 mW
     - 5.02 mW

The bench now has twelve runs, the shift workload among them. Its power and
drop on the tile, from ``signoff run signoff/xpc_tile.shift_power.toml --only
power,ir``, are 6.32 mW and 0.113% (VSS), below the functional 0.264%,
because the clock leaf buffers that set the worst drop run 3.75 times slower
in shift.

The tile's sign-off reads the top RTL through its testbench, so the change
of the broadcast spine (6f944a5) called for a fourth run on the same layout.
``signoff run signoff/xpc_tile.toml -j 4 --record`` gave SIGNOFF PASS again,
26 checks, with the same figures (setup +33.1 ps, hold +9.9 ps), so
runs/signoff.csv is unchanged.
