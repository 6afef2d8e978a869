# Twinflower-XPC

Twinflower-XPC is the four-state X-propagation checker of an emulation chip,
in the ASAP7 kit at 1.125 GHz. It shadows a 64-lane two-state evaluation
cluster: every core cycle it takes one decoded instruction bundle, evaluates
64 four-state operations in eight hardened tiles of 8 lanes, records in four
2048x39 SRAMs the emulated cycle in which each net slot first became unknown,
and logs unknowns that reach check points in a 256x64 SRAM. A host reads the
records over AHB-Lite. Scan uses four staggered shift clocks, and March C-
BIST covers all five SRAMs.

![placed top](runs/xpc_top_placed.png)

The design is **not signed off**. The figures below come from the commits
and runs named in runs/runs.rst: 6f944a5 for the top's clock tree and its
second full sign-off run on a dirty route, the tile's third recorded
sign-off run (90d4697 layout), and 5afbe32 and later for the testbench. The
RTL was frozen at 4231d03 and changed once since, at 6f944a5 (below).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, SS with 5% OCV, 888.9 ps | >= 0 | tile +33.1 ps; top +65.0 ps at the clock tree, -23.9 ps on the dirty route | tile sign-off, third run; top clock tree and second full run (6f944a5) |
| hold, every mode, SS and FF | >= 0 | tile +9.9 ps (FF); top +9.5 ps at the clock tree, -16.1 ps in shift on the dirty route | same |
| static IR drop at 1.25x the heavier workload | 3% (1.2% per level at the simulated load) | tile 0.264% functional, 0.114% shift; top 1.032% functional and 1.008% shift on the dirty route of 6f944a5 | tile sign-off, third run; shift power runs of both levels (signoff/*.shift_power.toml); top full runs |
| hold buffers | < 8% of cell area | 4.65% of the top with its tiles | make check-cells-top (final layout of 6f944a5) |
| SLVT cells | <= 28% | 1.8% of the top with its tiles | make check-cells-top |
| tile utilization | 52% | 52.0% at floorplan, 60.6% of the core after routing | runs/floorplan.rst, tile sign-off |
| top channels | <= 12 um | at most 11.89 um | make check-floorplan-top |
| scan chains | 32, balanced within 5% | 32 chains of 1,138 to 1,141 flops (0.26%) | make check-chains-top (final layout of 6f944a5) |
| evaluations per cycle | 64 | 64 | bench test=workload |
| events absorbed per cycle | 2 | 2.00 | bench test=saturation |
| placed cells | about 223,000 | 191,352 with the tiles | make check-cells-top (final layout of 6f944a5) |
| mutants caught | 85% of 30, 70% of 20 | pass, one survivor (the counter that needs 2^24 bundles) | top sign-off, second full run (6f944a5) |
| RTL coverage | 90% lines and branches | pass | top sign-off, second full run (6f944a5); 99.7% and 99.6% on 5afbe32 |

## Status

Closed: the RTL of both levels, the reference model and the self-checking
testbench (twelve runs, the shift workload among them, all passing on the
RTL and on the top's final netlist), mutants and coverage, synthesis of both
levels with equivalence proofs, the floorplan of both levels, and the tile
from placement to GDS and views. The tile gives SIGNOFF PASS at its own
level (runs/xpc_tile_signoff.rst), and its layout rebuilds from the committed
scripts byte for byte. The top is placed and its clock tree meets setup and
hold in every mode. The own checks pass on the top: scan shift through all 32
chains with two capture pulses, BIST on the netlist, chain balance, cell
shares and the floorplan targets. CI passes.

Open: the top's global route still overflows, by 1,323 gcell edges on the
current flow (6,037 before the broadcast spine was split by tile column), in
spine A beside the log's 2 um gap, at the west end of column 1 and at the
mouth of the bank-to-tile channel (runs/xpc_top_backend.rst, review cases F3
and B1). The top is therefore not routed clean. A second dirty pass took it
to GDS and through the sign-off command in every mode; what that run left
open, and the flat timing with the top's parasitics, stand in
signoff/pending with their figures. The next step is a place for the log
beside the banks, which changes the plan again. The evaluation-counter
mutant that needs 2^24 bundles survives.

RTL freeze: the RTL was frozen at commit 4231d03, with the die outline of
380.70 x 190.35 um (72,466 um^2) at 52% tile utilization. The global route
of the top then called for one change: the broadcast spine register and its
distribution registers are kept once for each tile column (6f944a5, review
case B1), with no port cycle moved. The RTL is frozen again at 6f944a5 with
the same outline. A later RTL change needs a reason from a report, a review
or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog RTL: rtl/tile (the hardened tile), rtl/top, rtl/common (clock-gate and synchronizer wrappers) |
| tb/ | the self-checking testbench and the cycle-exact reference model |
| doc/ | specification (spec.rst), interface manual (interface.rst), design review (design_review.rst), integration notes |
| constraints/ | SDC by level and mode |
| flow/ | one layout script per stage, settings by stage, flow/flow.mk |
| tools/ | synthesis script, the tools' command lines and their versions (tools/README.rst) |
| scripts/ | the project's own checks: scan shift, BIST on the netlist, flat timing, four-state, cell shares, chains, floorplan |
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
    make checks           # own checks on the latest stages
    make signoff          # every level to GDS, then the sign-off command and the own checks

The test command, which `.ci/run` runs, is

    bash .ci/run
