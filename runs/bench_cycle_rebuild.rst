Cycle-rebuild bench
===================

A one-line fault in the event intake passed all twelve runs of the main
bench, the coverage and mutant checks and every CI step at commit 489a0de::

    rtl/top/xpc_event_intake.v, line 213
    old: wire        use_following = cycle_stepped ? stage_above[1] : stage_above[0];
    new: wire        use_following = cycle_stepped ? stage_above[0] : stage_above[0];

The fault drops the step of the emulated-cycle counter at the edge that
opens the take's cycle from the choice of the following upper bits. It
records an event 4 cycles low when that step brings the counter *C* to a
multiple of 4 and the event's bits are 0, or to one past a multiple of 4
after a step at the edge before as well and the bits are 1. Such an event is
at least four emulated cycles old when its bank takes it. The main bench's
stream sends steps 0 to 127 in order, so valid step-0 bundles are 128 cycles
apart, far more than the event path's latency, and no run reaches the case.

Cause and fix
-------------

A check inside the main bench's review run, with the reference model
rebuilding from *C* of the take's cycle, caught the fault on every seed.
It could not stay, because the main bench and its model are locked files
of the sign-off configuration: the lock check of its CI run
reported ``2 of 11 locked files are missing or changed: tb/xpc_model.sv,
tb/xpc_top_tests.svh``. That work was dropped.

The test is now an extra bench of every top configuration,
tb/xpc_cycle_rebuild_tb.sv. It is written from doc/interface.rst and needs
no model. It counts the valid step-0 bundles that it sends and the core
edges from the release of the core reset, sends each X source at a check
point in a phase-0 cycle on an empty event path, so that its bank takes it
ten edges later, and places step-0 bundles at the edge before the one that
opens the take's cycle, at that edge and at the take's own edge. It checks
the plan against its own count, then reads each case's slot and log record
over AHB-Lite and compares them with cycle = *C* - ((*C* - bits) mod 4).
A random part sends 24 more X sources, one at a time, with step-0 bundles
one to six cycles apart.

.. list-table:: Directed cases, seed 1
   :header-rows: 1

   * - case
     - steps at the edge before, opening edge, take edge
     - bits
     - *C* at the take
     - expected cycle
     - with the fault
   * - a
     - 0, 1, 0
     - 0
     - 4
     - 4
     - 0
   * - b
     - 1, 1, 0
     - 1
     - 9
     - 9
     - 5
   * - c
     - 1, 1, 0
     - 0
     - 16
     - 16
     - 12
   * - step at the edge before only
     - 1, 0, 0
     - 0
     - 20
     - 20
     - 20
   * - bits one above *C* mod 4
     - 0, 1, 0
     - 1
     - 24
     - 21
     - 21
   * - bits one below *C* mod 4
     - 0, 1, 0
     - 3
     - 28
     - 27
     - 27
   * - one past 4n, bits 0
     - 1, 1, 0
     - 0
     - 33
     - 32
     - 32
   * - one past 4n, bits 2
     - 1, 1, 0
     - 2
     - 37
     - 34
     - 34
   * - one past 4n by the opening edge, bits 1
     - 0, 1, 0
     - 1
     - 41
     - 41
     - 41
   * - step at the take's own edge
     - 0, 0, 1
     - 0
     - 47
     - 44
     - 44
   * - no step near the take, previous upper bits
     - 0, 0, 0
     - 3
     - 52
     - 51
     - 51

Results
-------

The sign-off command's bench check runs only the bench of the design's
JSON, so the extra bench runs in the coverage and mutant checks. With the
fault applied to a clean copy of 93e8652
(tests/cases/bench_cycle_rebuild_following.patch),
``signoff run signoff/xpc_top.toml --only coverage`` failed::

    ERROR coverage     1 of 2 items passed, 88 s
        error run: run seed=1 of xpc_cycle_rebuild_tb does not pass: BENCH FAIL: 8 errors
    BENCH ERROR at 2692800: a: C steps to 4n at the opening edge only, bits 0: slot of lane 1 step 70
        reads 00000041 00000000, expected cycle 4 (0x00000004), source lane 1

Cases a, b and c fail on their slots and log records for seeds 1, 2 and 3,
and seed 1 also on one random event. Without the fault, the lock, design and
bench checks passed on all five top configurations. The coverage and mutant
checks of xpc_top with the extra bench caught 30 of 30 and 20 of 20 mutants,
with 99.708% of lines and 99.631% of branches, the figures that the README
gives for this configuration.

A run of the extra bench takes about 5 us of simulated time and about 1 s.
The placement of the events was also tried at even edges in a scratch copy,
where the step-0 bundle at the take's own edge was counted and the case read
48 against 44, so the odd edges are those that match the frame phase.

What was not checked
--------------------

* The extra bench does not run in the bench check, in the netlist runs of
  the gatesim check or at a release, since the sign-off command runs extra
  benches only in the coverage and mutant checks.
* Its random part takes one event at a time on an empty path. Queued and
  competing takes with short emulated cycles are not checked, because that
  needs the model.
* The main bench's model rebuilds from *C* of the phase-1 cycle, which
  counts a step-0 bundle sampled at the take's own edge. The interface
  manual and the RTL use *C* of the take's cycle. A scratch run with step-0
  bundles every third cycle showed the difference
  (``log record 8: error 0, lo 00000007 hi 00000140; model 0000000b00000140``).
  The main bench's stream never reaches it, and the model is a locked file,
  so it stays as it is. The extra bench's take-edge case checks the
  manual's rule.
  The model was later changed to the manual's rule
  (runs/reference_model_rebuild.rst).
