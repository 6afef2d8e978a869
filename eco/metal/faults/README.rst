Status flag faults
==================

Each patch in this folder is a plausible wrong implementation of the sticky
flags STATUS[10] and STATUS[11] (release 1.3). A patch applies with ``patch
-p1`` from the project root to the patched copy of the RTL in
build/metal/src, and its first line names it as a deliberate test bug. None
of them belongs in the design. The bench must fail on every patch, and it
must pass once the patch is reverted. The sign-off configuration of the ECO
plants each one as a fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - patch
     - fault
   * - ``1_cleared_by_snapshot.patch``
     - The drop flag is cleared where the snapshot of the counts is taken,
       not where they restart.
   * - ``2_clear_wins.patch``
     - At the edge where the counts restart, the clear wins over a drop of
       the new interval's first cycle.
   * - ``3_overflow_from_drops.patch``
     - The flag of check events not logged is set by dropped events too.
