Netlist simulations
===================

The final netlists of the tile and the top were simulated for hand-off: a
four-state run from reset, scan shift through all 32 chains and March C-
BIST on all five SRAMs, the last two both without delays and with the delays
of the routed layout at the slow and the fast corner. Every run passed. The
runs started on commit e8d9538, and the checks' files were committed on the
way (252a9e0, 4e4fbd7 and this record's commit). Each figure below is from
the last run of its target, with the files as they stand here.

Inputs
------

The final stage that wrote these files ran with the flow scripts and
constraints of e8d9538 (its stamps hold their digests), which are those of
the top's third full sign-off run (e497455). The files did not change while
the simulations ran. The three SPEF files
of each level are one extraction under three names, because the kit's rules
have a single RC model, so the slow and fast delay files differ in their cell
libraries, voltages, temperatures and derates, not in their wires.

.. list-table::
   :header-rows: 1

   * - file
     - sha256, first 12 digits
   * - ``build/xpc_tile/final/xpc_tile.v``
     - 8a7a18d49787
   * - ``build/xpc_top/final/xpc_top.v``
     - 95a333f85ff6
   * - ``build/xpc_tile/final/xpc_tile.odb``
     - c0295669fdef
   * - ``build/xpc_top/final/xpc_top.odb``
     - 4152e043b729
   * - ``build/xpc_tile/final/xpc_tile_{slow,fast}.spef``
     - a3a8e118357a
   * - ``build/xpc_top/final/xpc_top_{slow,fast}.spef``
     - 79834ae3fdab

Runs
----

Times are the wall time of each make target on one simulation thread,
including the cell models and, for the runs with delays, the zero-delay scan
run that they compare against and the delay files when they were out of date.

.. list-table::
   :header-rows: 1

   * - target
     - delays
     - result
     - time
   * - ``make check-fourstate-netlist``
     - none
     - PASS, no control output unknown over 2,481 core and 881 fabric cycles
       after reset, 103 reads
     - 41 s
   * - ``make check-scan-top``
     - none
     - PASS, 32 chains of 1,138 to 1,141 flops, 17 inverting, every bit
       intact over 1,397 shifts, two capture pulses in every group and none
       on the host clock
     - 40 s
   * - ``make check-bist-top``
     - none
     - PASS, March C- in 20,477 core cycles, clear 2,042 cycles later, 16
       slots read 0
     - 53 s
   * - ``make check-scan-top-sdf-slow``
     - slow corner, late values
     - PASS, the same 32 chains as without delays, chain by chain, every
       bit intact over 1,397 shifts, two capture pulses in every group and
       none on the host clock
     - 9.5 min
   * - ``make check-scan-top-sdf-fast``
     - fast corner, early values
     - PASS, the same 32 chains as without delays, chain by chain, every
       bit intact over 1,397 shifts, two capture pulses in every group and
       none on the host clock
     - 9.8 min
   * - ``make check-bist-top-sdf-slow``
     - slow corner, late values
     - PASS, March C- in 20,475 core cycles, clear 2,048 cycles later, 16
       slots read 0
     - 31 min
   * - ``make check-bist-top-sdf-fast``
     - fast corner, early values
     - PASS, March C- in 20,477 core cycles, clear 2,037 cycles later, 16
       slots read 0, with 55 timing-check violations waived at synchronizer
       first stages (below)
     - 30 min

Each run with delays also passed its annotation check: every one of the
4,803,821 IOPATH rows (4,804,035 at the fast corner, whose libraries have a
few more arcs), 656,127 INTERCONNECT rows and 1,556,121 timing-check rows was
applied to a cell of the design. Whether every instance of the netlists was
timed was not checked: the summary had a clause for it, but the simulator's
report carries no figure for it, so the clause never acted and was removed.
No timing check was violated, except at the first stages of the host crossing's
synchronizers in the BIST run at the fast corner (below).

Release 1.0 netlists
--------------------

All four runs with delays were repeated on the final netlists of release 1.0
(runs/release.rst, layout with the last ECO stage), rebuilt in the build
folder. The top's final DEF has the release run's digest, and the tile's
netlist is the one above. The files did not change while the runs lasted.

.. list-table::
   :header-rows: 1

   * - file
     - sha256, first 12 digits
   * - ``build/xpc_tile/final/xpc_tile.v``
     - 8a7a18d49787
   * - ``build/xpc_top/final/xpc_top.v``
     - fe89c8cce0ad
   * - ``build/xpc_top/final/xpc_top.def``
     - f9e4381c6568

Times are counted as above. The slow scan run also wrote the top's slow
delay file, and the top's fast file had been written by the bad input's run
(below). Other jobs ran on the machine at the same time.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``make check-scan-top-sdf-slow``
     - PASS, 32 chains of 1,138 to 1,141 flops as without delays, 17
       inverting, every bit intact over 1,397 shifts, two capture pulses in
       every group and none on the host clock, no timing-check violation
     - 10.2 min
   * - ``make check-scan-top-sdf-fast``
     - PASS, the same
     - 11.2 min
   * - ``make check-bist-top-sdf-slow``
     - PASS, March C- on all five SRAMs in 20,475 core cycles, clear 2,048
       cycles later, 16 slots read 0, no timing-check violation
     - 35.9 min
   * - ``make check-bist-top-sdf-fast``
     - PASS, March C- on all five SRAMs in 20,477 core cycles, clear 2,037
       cycles later, 16 slots read 0, 55 timing-check violations waived at
       2 synchronizer first stages
     - 34.8 min

Every annotation check passed with the row counts given above. The waived
violations of the fast BIST run, from its ``waivers.rpt``, are the same as
on the e497455 layout, flop by flop and check by check:

.. list-table::
   :header-rows: 1

   * - instance
     - check
     - violations
   * - ``u_ahb.u_acknowledge_sync.stage1``
     - setup
     - 31
   * - ``u_ahb.u_acknowledge_sync.stage1``
     - hold
     - 9
   * - ``u_host.u_request_sync.stage1``
     - setup
     - 15

Each of these is the first stage of a two-stage synchronizer, which samples
an asynchronous or other-clock input at any phase. Static timing cuts the
crossing and the second stage resolves it.

An earlier slow scan run on the release netlists, with the testbench of
0640d58 whose free clocks start with the static pins, failed on one SRAM
setup check at bank 2, 0.35 ps short, while an enable still settled from
those pins.

Scan chains
-----------

The chain lengths were the same in all three scan runs, chain by chain.
Chain c starts in tile c / 4, so chains 0 to 3 shift on group 0, 4 to 7 on
group 1, and so on. Every tile clock got two capture pulses and the host
clock none.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
   * - 0 to 7
     - 1,139, 1,139, 1,139, 1,140, 1,138, 1,140, 1,138, 1,141
   * - 8 to 15
     - 1,139, 1,139, 1,139, 1,140, 1,138, 1,140, 1,139, 1,140
   * - 16 to 23
     - 1,139, 1,139, 1,139, 1,141, 1,138, 1,139, 1,138, 1,140
   * - 24 to 31
     - 1,138, 1,140, 1,139, 1,141, 1,138, 1,139, 1,139, 1,140

A hold race in shift lets a flop pass its scan input on at the edge that
changed it, so its chain still shifts every bit intact, one flop short. The
runs with delays therefore compare each length with the run without delays.
Shift at the fast corner, where the group stagger's hold risk lies, matched
in every chain and reported no timing-check violation. The simulation times
launch and capture clocks with the same early values, so it shows that no
hop races at the annotated delays but gives no margin. The margin comes from
static timing alone, +3.7 ps of shift hold at the fast corner in the top's
third full sign-off run (e497455) on this layout.

BIST
----

Each SRAM has its own failure bit in STATUS (bits 4 to 8), and each run
read STATUS 0x5 when BIST busy fell and 0x4 after the clear, so March C-
passed on every SRAM in every run.

.. list-table::
   :header-rows: 1

   * - SRAM
     - without delays
     - slow corner
     - fast corner
   * - bank 0 (2048x39)
     - pass
     - pass
     - pass
   * - bank 1 (2048x39)
     - pass
     - pass
     - pass
   * - bank 2 (2048x39)
     - pass
     - pass
     - pass
   * - bank 3 (2048x39)
     - pass
     - pass
     - pass
   * - log (256x64)
     - pass
     - pass
     - pass

The bench's core and fabric clocks come back to nearly the same phase every
240 ns, 0.3 ps further on each time, so at the fast corner the first stage of
a synchronizer sampled its input as it changed. That run reported 55
violations, all at two such flops: 15 setup violations at
``u_host.u_request_sync.stage1`` and 31 setup and 9 hold violations at
``u_ahb.u_acknowledge_sync.stage1``. Static timing
cuts these paths and the second stage takes the settled value, so the check
waives violations at the six first stages named ``*sync.stage1*``. Each run
lists them in ``waivers.rpt`` beside ``violations.rpt``, one row per
instance and check with its count and reason, and its PASS line gives the
number of violations and of instances. Their outputs are not made unknown,
so the run does not model a metastable first stage.

Delay files
-----------

The simulator reads SDF with IOPATH, conditional IOPATH, INTERCONNECT, PORT
and INCREMENT rows and acts on SETUP, HOLD and WIDTH checks, with negative
limits as the Liberty gives them. Icarus Verilog was not tried, since the
simulator did the step. Its option list names the SDF options, and no
manual of it was found on the machine.

Each level and corner is written in a router session of its own from the
final database and its SPEF, under the functional constraints with no input
held constant (``scripts/write_sdf.tcl``). The simulator left an INTERCONNECT
row unresolved when its load is a pin of a hierarchical instance, such as
``u_tile0/in_data[5]``. ``scripts/join_sdf.py`` therefore writes one file for
the whole top: the tile's rows under each of the eight copies, and every
wire that meets a tile pin joined to the tile's wire behind that pin, from
driver to load, with the two delays added. It leaves out the tiles' own
timing views and the eight rows into ``test_mode``, which no tile register
reads.

The cell models that ``scripts/cell_models.py`` writes from the Liberty now
carry specify blocks: a path for every arc that starts at an input, with the
Liberty's conditions, and setup, hold and width checks under their
conditions, so that a check on SI acts only with SE high. The SRAMs are timed
at their pins. The models' time precision was raised to 1 fs, because the
simulator left 66 wires into the top's output ports unapplied at 1 ps, whose
delays are below a picosecond.

The scan bench at first started its free clocks together with its static
pins. At the slow corner the enable of bank 2 then settled from X to 0 at
0.785 ns, 49.65 ps before the first core edge reached the SRAM (limit 50 ps),
so the bench now starts those clocks 5 ns later, as a tester would. The BIST
bench read the host outputs 0.2 ns after a fabric edge, before they settle
through the layout, and read an ID of 0. It now drives the bus 1 ns after an
edge and reads it 0.1 ns before the next, within the host pins' budgets of
1 ns.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``make check-fourstate-netlist xpc_tile_CHECK_NETLIST=tests/cases/fourstate_netlist_tile_parity_not_reset.v``
     - FAIL, 2,340 unknown control outputs (``xalarm`` bits 0 and 32 from
       20.9 ns on)
   * - ``make check-scan-top-sdf-fast SDF_EXTRA=tests/cases/sdf_scan_late_clock.sdf``
     - FAIL, chain 0 has 1,138 flops where the run without delays found
       1,139, and no timing check is violated
   * - ``make check-bist-top-sdf-slow SDF_EXTRA=tests/cases/sdf_bist_late_address.sdf``
     - FAIL, BIST reports a failure in bank 0 (STATUS 0x1d), and no timing
       check is violated
   * - ``make check-scan-top-sdf-fast SDF_EXTRA=tests/cases/sdf_scan_long_hold.sdf``
     - FAIL, 154 timing-check violations outside the waived instances, all
       hold checks at ``u_tile0.bcast_q[0]``, whose SI hold limit the case
       sets to 300 ps. The shift itself passes, and ``waivers.rpt`` is empty

The existing checks and their cases were run again after the bench and
model changes: ``check-scan-tile``, ``check-scan-top``, ``check-bist-top``
and ``check-fourstate`` pass, and each of their cases under
``tests/cases`` fails as before.

Not run or not checked
----------------------

- The typical corner, the tile alone with delays, and the four-state run
  with delays were not run.
- The tile's file times its input pins from the driving cell of the tile's
  constraints, not from the top's drivers, and a joined wire adds two
  separately reduced RC delays instead of timing one network.
- Each run takes one column of the file for every path, timing checks
  included, so on-chip variation between launch and capture is not
  reproduced.
- The full adder's arcs from its CON output to SN are left out of the files
  and the models (91 in the tile, 399 in the top), so its sum is timed from
  its inputs alone.
- The simulator counted about 36,400 check pairs whose negative limits leave
  no window. How it times them was not examined.
- The scan run checks chain lengths, bit integrity and capture pulse counts,
  not the captured data.

Release 1.1 netlists and the BIST run started after the static pins
-------------------------------------------------------------------

The same four runs were made on the final netlists of the release 1.1 ECO
(build/eco, whose tile is the release's), ``make ... BUILD=build/eco``, with
the checks of commit 11b03aa. The top's netlist has the digest 7ffb7400106e
and its final DEF 512bda39cf7e, the same as in the make signoff run of
runs/release_1_1.rst.

The first BIST run with delays at the slow corner failed on three timing
checks outside the waived instances: the setup checks of the enables of three
clock group wrappers' gates at the first core edge, 0.74 ns after the start,
short by 12.7 ps, while the enables still settled from the static pins. That
is the start-up case that the scan run had met before. The BIST testbench now
starts its clocks 5 ns after the static pins, as a tester does, and releases
the resets after their minimum length with the clocks running (9744d51).
Both BIST runs were then made again, on release 1.0 and on release 1.1.

.. list-table::
   :header-rows: 1

   * - netlists
     - run
     - result
     - waived at synchronizer first stages
   * - release 1.1
     - scan, slow
     - PASS, 32 chains of 1,138 to 1,144 flops, every bit intact, no timing-check violation
     - none
   * - release 1.1
     - scan, fast
     - PASS, as at the slow corner
     - none
   * - release 1.1
     - BIST, slow
     - PASS, March C- in 20,475 core cycles, clear 2,048 cycles later
     - 10 (``u_ahb.u_acknowledge_sync.stage1`` setup 8, ``u_host.u_request_sync.stage1`` setup 2)
   * - release 1.1
     - BIST, fast
     - PASS, March C- in 20,481 core cycles, clear 2,034 cycles later
     - 68 (``u_ahb.u_acknowledge_sync.stage1`` setup 27 and hold 13, ``u_host.u_request_sync.stage1`` setup 27 and hold 1)
   * - release 1.0, again
     - BIST, slow
     - PASS, March C- in 20,475 core cycles, clear 2,048 cycles later
     - none
   * - release 1.0, again
     - BIST, fast
     - PASS, March C- in 20,477 core cycles, clear 2,037 cycles later
     - 55, as before

The reason of every waiver is the same: the first stage of a two-stage
synchronizer samples an asynchronous or other-clock input at any phase,
static timing cuts that crossing, and the second stage resolves it. The
waivers are listed in waivers.rpt beside each run's violations.rpt. The
scan runs of release 1.0 were not made again with the later testbenches,
whose change touches BIST alone.

Release 1.2
-----------

``make sdf-checks-fast`` ran on the grade's final databases of 1c49674 (top
odb 45093091080f, SPEF 099601d69911, the same files as in the release run of
that commit), with the BIST testbench's core clock at 800 ps
(``BIST_CORE_PERIOD_NS``, commit 66ae555). It took 1 h 33 min beside other
runs.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - waived
   * - scan, slow
     - PASS, 32 chains of 1,138 to 1,141 flops, every bit intact over 1,397
       shifts, no timing-check violation
     - none
   * - scan, fast
     - PASS, as at the slow corner
     - none
   * - BIST, slow
     - PASS, March C- in 20,475 core cycles, clear 2,050 cycles later
     - none
   * - BIST, fast
     - PASS, March C- in 20,463 core cycles, clear 2,050 cycles later
     - 1 (``u_host.u_request_sync.stage1`` setup)

Each run applied every row of its file (4,512,084 IOPATH rows at SS and
4,512,272 at FF, 654,206 INTERCONNECT and 1,556,499 TIMINGCHECK rows).

The runs were made again on the layout with the clock leaf drivers of
6d6a125, which changes five clock buffers of the top. ``make sdf-checks-fast``
ran in a work tree at 1c71382 on final databases whose digests are those of
that commit's release run (top DEF e138e7a4621c, odb 2c952c954cd2, SPEF
e8a932fc854e). It took 1 h 45 min beside the release run. Every run passed
with the same figures as on 1c49674, the same row counts, and the same one
waived setup violation at ``u_host.u_request_sync.stage1`` in BIST at FF::

    check-scan-top-sdf-slow: PASS, 4512084 IOPATH, 654206 INTERCONNECT and 1556499 TIMINGCHECK rows applied from 1 file(s), no timing-check violation
    check-scan-top-sdf-fast: PASS, 4512272 IOPATH, 654206 INTERCONNECT and 1556499 TIMINGCHECK rows applied from 1 file(s), no timing-check violation
    check-bist-top-sdf-slow: PASS, March C- passed on all five SRAMs in 20475 core cycles, clear done 2050 cycles later, 16 slots read 0, slow corner
    check-bist-top-sdf-fast: PASS, March C- passed on all five SRAMs in 20463 core cycles, clear done 2050 cycles later, 16 slots read 0, fast corner
    check-bist-top-sdf-fast: PASS, 4512272 IOPATH, 654206 INTERCONNECT and 1556499 TIMINGCHECK rows applied from 1 file(s), 1 timing-check violations waived at 1 synchronizer first stages
