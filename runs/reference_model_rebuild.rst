Reference model: cycle rebuild at the take
==========================================

The main bench's reference model, tb/xpc_model.sv, rebuilt a recorded cycle
from the emulated-cycle count of the phase-1 cycle in which the slot is
written. doc/interface.rst (Bank intake) and the RTL rebuild it from the
count *C* of the phase-0 cycle that takes the event. The phase-1 count
already includes a valid step-0 bundle sampled at the take's own edge, so
the two rules differ in that case alone. With *C* at 7 in the take's cycle,
cycle bits 0 and a step-0 bundle at the take's edge, the manual and the RTL
give 7 - ((7 - 0) mod 4) = 4 and the old model gave 8. The main bench's
stream sends steps 0 to 127 in order and never reaches the case, so no run
failed. A scratch run with step-0 bundles every third cycle showed it, as
reported in runs/bench_cycle_rebuild.rst::

    log record 8: error 0, lo 00000007 hi 00000140; model 0000000b00000140

Fix
---

The model now follows the manual. Its bank intake keeps the emulated count
of the phase-0 cycle with the event that it takes (``frame_emulated``),
``rebuild_cycle`` takes that count as an argument, and ``same_as`` compares
it for a bank with a taken event. The file is the sign-off lock's copy,
taken unchanged at commit ceed486. The RTL, constraints, netlists and
layouts are unchanged, so no layout was run.

Checks with the new model
-------------------------

Every top configuration ran
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 3``
in a clean clone of ceed486, the five side by side on one build folder,
after ``make eco-source metal-source``. Both patches of the ECOs applied to
the new model. The coverage runs include the cycle-rebuild bench with both
seeds, and all ten of its runs gave BENCH PASS. Excerpts are in
runs/excerpts/tops_reference_model_checks.txt.

.. list-table::
   :header-rows: 1

   * - configuration
     - lock, design
     - bench
     - lines, branches
     - mutants, all
     - mutants, control
   * - xpc_top
     - pass
     - 12 of 12 runs pass
     - 99.7%, 99.6%
     - 30 of 30
     - 20 of 20
   * - xpc_top_eco
     - pass
     - 12 of 12 runs pass
     - 99.7%, 99.6%
     - 29 of 30
     - 20 of 20
   * - xpc_top_fast
     - pass
     - 12 of 12 runs pass
     - 99.1%, 99.3%
     - 28 of 30
     - 20 of 20
   * - xpc_top_spare
     - pass
     - 12 of 12 runs pass
     - 99.1%, 99.3%
     - 28 of 30
     - 20 of 20
   * - xpc_top_metal
     - pass
     - 12 of 12 runs pass
     - 99.2%, 99.3%
     - 29 of 30
     - 20 of 20

The survivors are those listed before: the bundle counter's top carry flag
(``u_counters.u_bundles.chunks[3].upper.below_full`` stuck at 0) in the
four configurations with the counter clear, and ``u_log_queue.host_issued``
inverted in ``host_issued | host_read`` at the grade and the base, which the
ECO's own runs catch.

What was not run
----------------

* The gatesim check and every layout check, since no netlist or layout
  changed. The make signoff runs of release 1.3, at cb50a47 and 93e8652, ran
  with the earlier model.
* The release bars.
* The checks of the tile configurations. Their bench is the top's bench with
  the same model, run on the whole top, so it reads the new rule too, but
  their bench, coverage and mutant checks were not run with it.

The bench run times in the excerpts, 45 to 61 s, were taken with five
configurations running side by side on 15 cores and do not measure the
bench alone.
