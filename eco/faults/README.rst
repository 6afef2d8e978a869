Counter clear faults
====================

Each patch in this folder is a plausible wrong implementation of the counter
clear (CONTROL[4], release 1.1). A patch applies with ``patch -p1`` from the
project root to the patched copy of the RTL in build/eco/src, and its first
line names it as a deliberate test bug. None of them belongs in the design.
The bench must fail on every patch, and it must pass once the patch is
reverted. The sign-off configuration of the ECO plants each one as a fault.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - patch
     - fault
     - first error
   * - ``1_event_clear_early.patch``
     - The event counts restart at ``clear_events[3]``, one cycle ahead of
       their snapshot.
     - ``SNAP_TAKEN: 0, model 720..720``
   * - ``2_restart_from_zero.patch``
     - A restarted count of core cycles or bundles starts at zero and loses
       the increment of the restart edge.
     - ``SNAP_EVALS: 21376, model 21312..21312``
   * - ``3_carry_kept.patch``
     - A carry out of the low byte of an event count that waits at the
       clear reaches the new interval, 256 too high.
     - ``SNAP_DROPPED: 12428, model 12064..12288``
   * - ``4_command_bit3.patch``
     - The host registers take the counter clear from CONTROL[3], so every
       snapshot also clears and CONTROL[4] does nothing.
     - ``SNAP_CYCLES: 1319, model 672..698``

Results
-------

The runs are the bench entries of design.json that carry the counter clear
tests, and the tests on their own. A run fails when its last line is not
BENCH PASS.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - run
     - patch 1
     - patch 2
     - patch 3
     - patch 4
   * - ``+test=rearm +then=counter_clear``
     - fails
     - fails
     - passes
     - fails
   * - ``+test=saturation +then=counter_clear_load +then_seed=3``
     - fails
     - fails
     - fails
     - fails
   * - ``+test=resets +first=both ... +then=counter_clear_resets``
     - passes
     - passes
     - passes
     - passes
   * - ``+test=host +verilator+rand+reset+1``
     - passes
     - fails
     - passes
     - fails
   * - ``+test=counter_clear``
     - fails
     - fails
     - passes
     - fails
   * - ``+test=counter_clear_load +seed=3``
     - fails
     - fails
     - fails
     - passes
   * - ``+test=counter_clear_resets``
     - passes
     - passes
     - passes
     - passes

The boundary test of the second random run
(``+test=random +seed=2 +then=counter_clear_split``), added after this table
was made, also fails on patch 1, in the taken, dropped and not-logged counts.

Patch 4 also fails the runs of rearm and saturation before the chained test
starts, because their own snapshots then clear the counts. The reset sweep
catches none of the four, since each of them changes only what happens when
the command acts without a reset around it.

Patch 3 shows only when a carry waits at the edge at which the clear acts.
The load test drops about 55 events per cycle, so a carry waits in about one
cycle of four, and its 17 intervals catch the patch with every seed from 1 to
9. A patch 3 run also fails the sum over the span (dropped 172729, model
171961).
