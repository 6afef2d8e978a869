# Twinflower-XPC

Twinflower-XPC is the four-state X-propagation checker of an emulation chip,
in the ASAP7 kit at 1.125 GHz. It shadows a 64-lane two-state evaluation
cluster: every core cycle it takes one decoded instruction bundle, evaluates
64 four-state operations in eight hardened tiles of 8 lanes, records in four
2048x39 SRAMs the emulated cycle in which each net slot first became unknown,
and logs unknowns that reach check points in a 256x64 SRAM. A host reads the
records over AHB-Lite. Scan uses four staggered shift clocks, and March C-
BIST covers all five SRAMs. Release 1.1 adds a host command that clears the
statistics counters, made as an ECO on the routed top of release 1.0.
Release 1.2 is a 1.25 GHz grade of release 1.1, laid out afresh in the same
outline. Release 1.3 lays the grade out again with spare cells at both
levels and adds two sticky status flags to it as a metal-only ECO.

![floorplan of the top](runs/xpc_top_floorplan.png)

## Release 1.3

Release 1.3 has two parts (doc/spec.rst, Spare cells and the metal-only
ECO). The base is the grade of release 1.2, laid out afresh from its
synthesis with 16 spare groups in the tile and 40 at the top, each a tie
cell, thirteen gates and a scan flop, fixed in place, held from repair and
stitched into the chains (flow/spares.tcl, flow/settings/spare,
runs/xpc_spare_base.rst). The metal-only ECO on its routed top adds
STATUS[10] and STATUS[11] (doc/interface.rst, Sticky flags), mapped onto 29
spares and routed on 57 nets with every other net held, so that no cell is
added, removed, moved or resized and M7 to M9 stay as they are
(eco/metal/, runs/xpc_metal_eco.rst, runs/xpc_top_metal.png). The plan was
reviewed before the layout work (cases P1 to P10 in doc/design_review.rst).
The correlation of the grade's extraction with sign-off's is
runs/xpc_fast_parasitics.rst.

Release 1.3 is not signed off. `make signoff SIGNOFF_FLAGS=--record` from a
clean clone of cb50a47 (runs/release_1_3.rst, run of cb50a47) rebuilt every
release with the released digests unchanged and gave SIGNOFF PASS on the
base's tile and top and on the ECO. Every own check and netlist run passed
but one, the ECO's flat timing, which misses hold by 0.9 ps in shift at FF
at a D pin that `scan_en` deselects in shift, so the path carries no shift
data (signoff/pending). D pins stay timed in shift (doc/spec.rst, Scan).
`signoff run --release` then passed on all three configurations, in a clean
clone of 872e9e4 on the run's build. The figures below are from the run of
cb50a47. A second make signoff, at 93e8652, where the coverage and mutant
checks of the base top and the ECO also run the cycle-rebuild bench, gave
the same verdicts, figures and digests and the same one failed step. Its
layouts were built from an empty folder in a clean clone of a commit that was
not kept, whose design and flow inputs are those of 93e8652, and the clone
was moved to 93e8652 before the sign-off steps (runs/release_1_3.rst, run of 93e8652).
The release bars were not run again, because the extra bench does not count
at a release. The commits after 93e8652 change records and documents, and
ceed486 changes the bench's reference model (see Status). Both make signoff
runs of release 1.3 ran with the earlier model.

| configuration | verdict | run |
|---|---|---|
| xpc_tile, xpc_top, xpc_top_eco, xpc_tile_fast, xpc_top_fast | final DEF digests unchanged (check-release-digests: PASS) | make signoff from cb50a47 |
| xpc_tile_spare (base tile) | SIGNOFF PASS (27 checks); `signoff run --release`: SIGNOFF PASS, 28 checks with the record | make signoff from cb50a47; release bars in a clone of 872e9e4 |
| xpc_top_spare (base top) | SIGNOFF PASS (29 checks); `signoff run --release`: SIGNOFF PASS, 30 checks with the record | make signoff from cb50a47; release bars in a clone of 872e9e4 |
| xpc_top_metal (ECO) | SIGNOFF PASS (32 checks, the three planted faults caught); `signoff run --release`: SIGNOFF PASS, 33 checks with the record | make signoff from cb50a47; release bars in a clone of 872e9e4 |
| own checks of the base | every step passed | make signoff from cb50a47 |
| own checks of the ECO | every step passed but check-flat-timing-shift-fast (hold -0.9 ps) | make signoff from cb50a47 |

Targets of release 1.3, from the make signoff run of cb50a47.

| target | specification | base | ECO | run |
|---|---|---|---|---|
| setup, every mode, SS with 5% OCV, 800 ps | >= 0 | tile +46.4 ps; top +14.7 ps | +14.3 ps | sign-off |
| hold, every mode, SS and FF | >= 0 | tile +10.5 ps (FF); top +3.3 ps (FF) | +3.3 ps (FF) | sign-off |
| flat timing across the hierarchy, 8 sessions | >= 0 | setup +21.7 ps, hold 0.0 ps (shift, FF) | setup +23.0 ps, hold -0.9 ps (shift, FF), miss | make checks-spare, checks-metal |
| static IR drop at 1.25x the heavier workload | 3% (1.2% per level at the simulated load) | tile 0.175% VDD and 0.196% VSS functional, 0.114% and 0.149% shift; top 0.853% and 0.939% functional, 0.964% and 1.049% shift (estimates) | 0.851% VDD and 0.923% VSS functional, 0.964% and 1.049% shift (estimates) | sign-off; signoff/*_spare.shift_power.toml, *_metal.shift_power.toml |
| power, functional workload | - | tile 4.93 mW; top 97.39 mW (estimate) | 95.88 mW (estimate) | sign-off |
| clock pin slew at TT | <= 60 ps | 53.4 ps, no leaf driver doubled | 53.4 ps, the base's tree | sign-off |
| hold buffers | < 8% of cell area | 5.47% of the top with its tiles (tile 5.10%) | as the base | make checks-spare, checks-metal |
| SLVT cells | <= 28% | 4.4% of the top with its tiles (tile 4.5%) | as the base | make checks-spare, checks-metal |
| tile utilization | 52% | 52.1% at floorplan; spares 26.8 um2 more; 61.0% of the core routed | as the base | make check-floorplan-spare, tile sign-off |
| top channels | <= 12 um | at most 11.89 um | as the base | make check-floorplan-spare |
| scan chains | 32, balanced within 5% | 1,144 to 1,146 flops (0.17%), spare flops included | as the base | make checks-spare, checks-metal |
| scan and BIST with the layout's delays, SS and FF | pass | pass; one violation waived at a synchronizer's first stage (BIST, FF) | pass; the same waiver | make signoff (sdf-checks-spare, sdf-checks-metal) |
| evaluations and events per cycle | 64 and 2 | 64 and 2 | 64 and 2 | bench |
| mutants caught | 85% of 30, 70% of 20 | top 28 of 30 and 20 of 20; tile 29 of 30 and 19 of 20 | 29 of 30 (u_log_queue.host_issued caught) and 20 of 20 | sign-off |
| spares used and left | - | none used; 208 gates and 16 flops in the tile, 520 gates and 40 flops at the top | 25 gates and 4 flops used, 531 cells left | make checks-spare, checks-metal (check-spares) |

The ECO's [frozen] table (eco/metal/frozen.toml, written by the plan before
the route) keeps the base layers, placement, pins, pin order, outline and
clock tree, and holds V6, M7, V7, M8, V8 and M9. Its goals were set from the
plan before the first route, and the delta synthesized in ps stays within
them.

| frozen figure | goal | ECO |
|---|---|---|
| cells added | 0 | 0 |
| cells removed | 0 | 0 |
| cells moved | 0 | 0 |
| cells resized | 0 | 0 |
| nets routed again | at most 63 | 57 |

What stays open or weak in release 1.3:

- The ECO's flat timing misses hold by 0.9 ps in shift at FF on one path
  into a D pin, which carries no shift data, and whose setup leaves no room;
  the base closes it at 0.0 ps with a threshold-voltage swap, which a
  metal-only ECO cannot make (signoff/pending, runs/xpc_spare_base.rst).
- The base top's hold margin is +3.3 ps at FF in sign-off, on the log's
  address pins.
- Holding M5 and M6 was not possible: the two read-data nets that the flags
  join run there in the base, and joining at the D pins instead missed setup
  by 7.7 ps (runs/xpc_metal_eco.rst).
- The timing views' clock-to-output arcs leave out the 5% derate, and the
  view writer takes none (doc/integration.rst).
- The delta's unit check compares the period with the grade's and holds
  each delay between 1 ps and the period, so a single delay of 1 ns or more
  written in ns, in a file otherwise in ps, would pass it.
- The ECO's bench runs took 47 s in all against the 40 s aim, in the run
  of 93e8652.
- The duplicates tool lists the base's and the ECO's make rules beside the
  grade's by shape, and the ECO's port list beside RTL port lists. It also
  pairs the cycle-rebuild bench's signal declarations, its instance of the
  top and its register addresses with those of the other benches and with
  port lists, which each bench of the same top repeats.

## Release 1.2

Release 1.2 is the commit that adds the release bars' excerpts to
runs/excerpts; its design, flow and scripts are those of 61e1629. It is the
1.25 GHz grade of release 1.1: the same RTL (release 1.0 with
eco/counter_clear.patch), synthesized at an 800-ps core clock and laid out
from floorplan to GDS at both levels in the released outline, pins,
bumps and grid, with constraints in constraints/fast and make rules in
flow/fast.mk (doc/spec.rst, The 1.25 GHz grade; runs/xpc_fast_closure.rst;
runs/xpc_top_fast_routed.png). The plan was reviewed before the layout work
(cases G1 to G11 in doc/design_review.rst). No RTL change was needed.

The grade is signed off. `make signoff SIGNOFF_FLAGS=--record` from a clean
clone of 61e1629 (runs/release_1_2.rst) rebuilt every level, with both
released digests unchanged (f9e4381c6568 and 512bda39cf7e), and gave SIGNOFF
PASS on all five configurations. Every own check passed on release 1.0, on
the ECO and on the grade, and the drop maps and hand-off views were built
and compared. `signoff run --release` passed on xpc_tile_fast and
xpc_top_fast. The grade's last ECO gives clock leaves whose register pins
are slow at SS a driver of twice the strength (6d6a125), after the run of
1c49674 had failed the clock pin slew at TT (61.7 ps against 60 ps).

| configuration | verdict | run |
|---|---|---|
| xpc_tile, xpc_top, xpc_top_eco | SIGNOFF PASS | make signoff from 61e1629 |
| xpc_tile_fast | SIGNOFF PASS; `signoff run --release`: SIGNOFF PASS, 28 checks with the record | make signoff from 61e1629; release bars in a clone of 61e1629 |
| xpc_top_fast | SIGNOFF PASS; `signoff run --release`: SIGNOFF PASS, 30 checks with the record | make signoff from 61e1629; release bars in a clone of 61e1629 |
| own checks of release 1.0, the ECO and the grade | every step passed | make signoff from 61e1629 |

Targets of the grade. Figures are from the make signoff run of 61e1629
unless the row names another run.

| target | specification | grade | run |
|---|---|---|---|
| setup, every mode, SS with 5% OCV, 800 ps | >= 0 | tile +32.4 ps; top +25.3 ps (func, capture, bist) | tile and top sign-off |
| hold, every mode, SS and FF | >= 0 | tile +9.9 ps (FF); top +5.7 ps (shift, FF); +10.3 ps inside each tile in the hierarchy | tile and top sign-off; make checks-fast (flat timing) |
| flat timing across the hierarchy, 8 sessions at 800 ps | >= 0 | setup +15.1 ps, hold +6.3 ps | make checks-fast |
| static IR drop at 1.25x the heavier workload | 3% (1.2% per level at the simulated load) | tile 0.301% VDD and 0.406% VSS functional; top 0.924% VDD and 1.059% VSS functional; tile 0.139% VDD and 0.142% VSS shift; top 0.990% VDD and 1.077% VSS shift, the heavier, 1.35% at 1.25x (estimates) | tile and top sign-off; signoff/*_fast.shift_power.toml |
| power, functional workload at 1.25 GHz | - | tile 5.66 mW; top 102.6 mW (estimate) | tile and top sign-off |
| clock pin slew at TT | <= 60 ps | 58.96 ps (61.7 ps in the run of 1c49674, before the clock leaf drivers) | top sign-off |
| slew at every pin | <= 0.32 ns | met | top sign-off |
| hold buffers | < 8% of cell area | 5.23% of the top with its tiles (tile 4.76%) | make checks-fast (check-cells) |
| SLVT cells | <= 28% | 3.9% of the top with its tiles (tile 3.7%) | make checks-fast (check-cells) |
| tile utilization | 52% | 52.1% at floorplan, 61.4% of the core routed | make check-floorplan-fast, tile sign-off |
| outline and pins | as released | die 380.70 x 190.35 um, tile 126.414 x 42.930 um, pins and order as released | make check-floorplan-fast, goals |
| top channels | <= 12 um | at most 11.89 um | make check-floorplan-fast |
| scan chains | 32, balanced within 5% | 32 chains of 1,138 to 1,141 flops (0.26%) | make checks-fast (check-chains) |
| scan shift and BIST with the layout's delays, SS and FF | pass | pass, BIST at an 800-ps core clock; one violation waived at a synchronizer's first stage (BIST at FF) | make sdf-checks-fast at 1c71382, on databases with this run's digests |
| evaluations per cycle | 64 | 64 | bench test=workload at 0.8 ns |
| events absorbed per cycle | 2 | 2.00 | bench test=saturation at 0.8 ns |
| mutants caught | 85% of 30, 70% of 20 | top 28 of 30 and 20 of 20; tile 29 of 30 and 19 of 20 | top and tile sign-off |
| RTL coverage | 90% lines and branches | top 99.1% and 99.3%; tile 100% and 100% | top and tile sign-off |

## Release 1.1

Release 1.1 is the commit that adds runs/release_1_1.rst; its design, flow and ECO are those of 84c0947. It adds the counter clear, CONTROL[4]
(doc/interface.rst, Counter intervals), which ends one measuring interval of
the five statistics counts and starts the next without a core reset. It is
an ECO on the routed top of release 1.0 (runs/xpc_top_eco.rst,
runs/xpc_top_eco.png). Release 1.0's RTL, constraints and scripts are
unchanged, and make rebuilds its database with the release run's final DEF
digest. The change to the RTL and the testbench is eco/counter_clear.patch,
which make applies to a copy. The ECO synthesizes the changed RTL, takes the
fan-in cones of the 163 changed and 9 new registers into the released
database, places the new cells with every released cell locked, puts the new
registers on the nearest clock leaf and into the scan chains, and routes the
changed nets again. The tile is not touched. The design review of the change
added C1 to C3 to doc/design_review.rst.

From a clean clone of 84c0947, `make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.0 with its DEF digests, built the ECO and judged all three configurations (runs/release_1_1.rst). Every step passed but the ECO's hand-off, whose stamp check was fixed in a88c169 and then passed on the same build. The bench with the boundary test of the counter clear (e1b2d74) was judged by the ECO's function checks on their own.

| configuration | verdict | run |
|---|---|---|
| xpc_tile | SIGNOFF PASS | make signoff from 84c0947 |
| xpc_top (release 1.0, rebuilt) | SIGNOFF PASS | make signoff from 84c0947 |
| xpc_top_eco (release 1.1) | SIGNOFF PASS (setup +37.2 ps, hold +3.9 ps, 93.31 mW, drop 0.942% functional and 1.056% shift) | make signoff from 84c0947 |
| own checks on release 1.0 and on the ECO | every step passed; netlist runs with delays in runs/netlist_simulations.rst | make signoff from 84c0947 |

The ECO's own sign-off configuration, signoff/xpc_top_eco.toml, includes the
same locked limits and a [frozen] table on the released routed database,
which the ECO's plan writes (eco/frozen.toml): pins, pin order, outline,
placement and clock tree are kept, except the cells that the plan removes and
the new registers in the clock tree. Its goals on the frozen figures were set
from the plan before the run.

| frozen figure | goal | release 1.1 |
|---|---|---|
| cells added | at most 1,250 | 788 |
| cells removed | at most 523 | 249 |
| released cells moved or resized | 0 | 0 |
| nets routed again | at most 2,500 | 2,102 |

## Release 1.0

Release 1.0 is commit 003f983. Its design, constraints and flow are those of
0640d58, from a clean checkout of which `make signoff SIGNOFF_FLAGS=--record`
rebuilt both levels to GDS and ran every check (runs/release.rst). 003f983
adds the figures that run recorded, and `signoff run --release` passed on
both levels there. The later commits add records, documents, checks in the
bench and two corrections to the testbench of the scan run with delays.

| level | verdict | run |
|---|---|---|
| xpc_tile | SIGNOFF PASS | make signoff from 0640d58; `signoff run --release` on 003f983: SIGNOFF PASS |
| xpc_top | SIGNOFF PASS | make signoff from 0640d58; `signoff run --release` on 003f983: SIGNOFF PASS |
| own checks | every step passed | make signoff from 0640d58 |

The design is signed off at both levels in every mode. What stays open is in
the Status section below. Figures that rest on the SRAMs' typical-only
timing and power views are estimates: setup and hold on the SRAM paths and
all power and drop figures.

## Targets

Every figure is from the make signoff run above unless the row names another.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, SS with 5% OCV, 888.9 ps | >= 0 | tile +33.1 ps; top +37.2 ps (func, capture, bist) | tile and top sign-off |
| hold, every mode, SS and FF | >= 0 | tile +9.9 ps (FF); top +3.8 ps (shift, FF); +10.2 ps inside each tile in the hierarchy | tile and top sign-off; make check-flat-timing |
| static IR drop at 1.25x the heavier workload | 3% (1.2% per level at the simulated load) | tile 0.264% functional, 0.114% shift; top 0.818% VDD and 0.942% VSS functional, 0.971% VDD and 1.056% VSS shift (estimates) | tile and top sign-off; signoff/*.shift_power.toml |
| clock pin slew at TT | <= 60 ps | 58.9 ps | top sign-off |
| hold buffers | < 8% of cell area | 4.99% of the top with its tiles | make check-cells-top |
| SLVT cells | <= 28% | 1.2% of the top with its tiles | make check-cells-top |
| tile utilization | 52% | 52.0% at floorplan, 61.0% of the core after routing (60.6% without taps) | doc/spec.rst, tile sign-off |
| top channels | <= 12 um | at most 11.89 um | make check-floorplan-top |
| scan chains | 32, balanced within 5% | 32 chains of 1,138 to 1,141 flops (0.26%) | make check-chains-top |
| evaluations per cycle | 64 | 64 | bench test=workload |
| events absorbed per cycle | 2 | 2.00 | bench test=saturation |
| placed cells | about 223,000 (corrected to 188,146 in doc/spec.rst) | 188,146 with the tiles | make check-cells-top |
| mutants caught | 85% of 30, 70% of 20 | tile 30 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | `signoff run --only mutants` of each level on a8f1ccf |
| RTL coverage | 90% lines and branches | 99.7% and 99.6% | top sign-off |

## Status

Closed: the RTL of both levels, the reference model and the self-checking
testbench (twelve runs, the shift workload among them), an extra bench of the
cycle rebuild with step-0 bundles one to six cycles apart
(tb/xpc_cycle_rebuild_tb.sv, runs/bench_cycle_rebuild.rst), mutants and coverage,
synthesis with equivalence proofs, both levels from floorplan to GDS, the
hand-off views (`make handoff`), and sign-off of both levels in every mode.
The top's last three items closed this round (runs/xpc_top_closure.rst): a
last ECO stage on the routed database gives the drivers of 90 slow held
wires a faster threshold voltage and moves four far registers to nearer
clock leaves, and the capture constraints now describe the stopped fabric
clock, so flat timing passes in all eight sessions. The own checks pass on
the final netlists: scan shift through all 32 chains, BIST, the four-state
run on the RTL and the netlists, chain balance, cell shares and the
floorplan targets. The drop maps of both workloads are in runs/ir/, and the
netlist simulations with the layout's delays in runs/netlist_simulations.rst.
CI passes.

The reference model rebuilds a recorded cycle from the emulated count of the
phase-0 cycle that takes the event, as doc/interface.rst gives it, since
ceed486. With it, the lock, design, bench, coverage and mutant checks of
xpc_top, xpc_top_eco, xpc_top_fast, xpc_top_spare and xpc_top_metal passed
in a clean clone of ceed486, with the same coverage and mutant figures as
before (runs/reference_model_rebuild.rst). The gatesim and layout checks,
the release bars and the tile configurations' checks have not run with it.

Open and known weaknesses:

- The cycle-rebuild bench runs in the coverage and mutant checks only, since
  the sign-off command runs extra benches nowhere else: not in the bench
  check, not on the netlists and not at a release. It takes one event at a
  time on an empty event path, so queued and competing takes with short
  emulated cycles are not checked.
- The timing views' clock-to-output arcs leave out the 5% derate, so the chip
  must derate the block as the top derates its tiles
  (runs/xpc_top_timing_model.rst, doc/integration.rst).
- The counter wrap is tested from an all-ones power-up only, which the host
  run of both levels asks for, and the carries into the upper chunks are seen
  only at that start. A host run that starts otherwise fails. Gate simulation
  from random fills is the one exception, and there the check is left out
  with a note in the log.
- The tile's mutant check keeps one survivor, the event queue's `busy` flag
  stuck at 1. It changes the tile's outputs only after a tile reset shorter
  than four cycles, which the 20 ns minimum reset rules out. Even then it
  changes only `out_ev_beat` while `out_ev_first` is low, which the beat
  receiver ignores, so the top's bench cannot catch it.
- The top's hold margin is small: +3.8 ps in shift at FF on the instruction
  inputs.
- The flow's extraction reads the far end of long held wires up to 15% faster
  than sign-off's, so the last ECO stage aims those wires at 86% of the
  limit.
- The locked limits name `fabric_clk` and the host pins' budgets in capture
  mode, where no fabric register is clocked, so they time nothing there.
- The netlist runs with delays waive timing-check violations at the first
  stages of two synchronizers (55 and 68 in BIST at FF for releases 1.0 and
  1.1), whose metastability they do not model, and do not check that every
  instance is timed (runs/netlist_simulations.rst).
- Release 1.1: the ECO's mutant check keeps one survivor (the top chunk's
  carry flag of the 26-bit bundle counter), the bench takes 42 to 46 s on a
  loaded machine against the 40 s aim, and the ECO's hand-off passed only
  after the fix of a88c169, outside the make signoff run.
- Release 1.2: the grade top's mutant check keeps two survivors, the top
  chunk's carry flag of the bundle counter (as in release 1.1) and
  `u_log_queue.host_issued` inverted in `host_issued | host_read`, which the
  locked bench of this release does not catch. Its hold margin is +5.7 ps in
  shift at FF. The grade's slew rounds aim at 85% of the limit, and at 250 ps
  on held M7 wires, because sign-off reads those up to 26% slower than the
  flow. The grade's flow reads the released shift constraints in its stages.
- Release 1.2: the netlist runs with the layout's delays are not part of
  make signoff. They ran at 1c71382 on final databases with the digests of
  the release run. The release bars ran on the build of the run of 1c71382,
  whose design inputs are those of 61e1629.
- CI checks the grade's lock and sources and its tile through global
  placement with the early sign-off; the grade's top is not run in CI.

RTL freeze: the RTL was frozen at commit 4231d03, with the die outline of
380.70 x 190.35 um (72,466 um^2) at 52% tile utilization. The global route
of the top then called for one change: the broadcast spine register and its
distribution registers are kept once for each tile column (6f944a5, review
case B1), with no port cycle moved. The RTL is frozen again at 6f944a5 with
the same outline, and no later change touched it.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog RTL: rtl/tile (the hardened tile), rtl/top, rtl/common (clock-gate and synchronizer wrappers) |
| tb/ | the self-checking testbench and the cycle-exact reference model |
| doc/ | specification (spec.rst), interface manual (interface.rst), design review (design_review.rst), integration notes |
| constraints/ | SDC by level and mode |
| flow/ | one layout script per stage, settings by stage, flow/flow.mk |
| tools/ | synthesis script, the tools' command lines and their versions (tools/README.rst) |
| scripts/ | the project's own checks: scan shift and BIST on the netlists (also with SDF delays), flat timing, four-state, cell shares, chains, floorplan, drop maps |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | run table, run records, pictures and report excerpts |
| tests/cases/ | bad inputs that each own check must reject |

## Building

The project needs the installed EDA tools that tools/README.rst lists, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off
command `signoff`, which judges the design and is the only source of a sign-off
verdict. `build/` may be a link to a cache folder.

    make synth            # both levels
    make place-tile       # tile through global placement
    make place-top        # top through global placement
    make cts-top          # top through the clock tree
    make gds-top          # both levels to GDS, the tile's views on the way
    make checks           # own checks on the latest stages
    make handoff          # hand-off views of both levels in build/handoff
    make signoff          # every level to GDS, the sign-off command, the own checks,
                          # the drop maps and the hand-off views
    make check-scan-top-sdf-fast check-bist-top-sdf-slow   # netlist runs with the layout's delays

doc/integration.rst describes the hand-off views for chip integration.

The test command, which `.ci/run` runs, is

    bash .ci/run
