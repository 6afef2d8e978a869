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
and runs named in runs/runs.rst: c64ca9c for the top's clock tree, b1705ed
for the first full sign-off run of the top on a dirty route, and 5afbe32
and later for the testbench. RTL freeze is declared at commit 4231d03
(below).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, SS with 5% OCV, 888.9 ps | >= 0 | tile +33.1 ps; top +13.2 ps at the clock tree, -98.5 ps on the dirty route | tile sign-off, third run; top clock tree (c64ca9c); top first full run (b1705ed) |
| hold, every mode, SS and FF | >= 0 | tile +9.9 ps (FF); top met in every mode on the dirty route, +1.0 ps at the clock tree | same |
| static IR drop at 1.25x the heavier workload | 3% (1.2% per level at the simulated load) | tile 0.264% functional, 0.114% shift; top 0.92% functional and 1.007% shift on the dirty route | tile sign-off, third run; shift power runs of both levels (signoff/*.shift_power.toml); top first full run |
| hold buffers | < 8% of cell area | 4.49% of the top with its tiles | make check-cells-top (clock tree of 90d4697) |
| SLVT cells | <= 28% | 1.1% of the top with its tiles | make check-cells-top |
| tile utilization | 52% | 52.0% at floorplan, 60.6% of the core after routing | runs/floorplan.rst, tile sign-off |
| top channels | <= 12 um | at most 11.89 um | make check-floorplan-top |
| scan chains | 32, balanced within 5% | 32 chains of 1,122 to 1,125 flops (0.27%) | make check-chains-top, check-scan-top |
| evaluations per cycle | 64 | 64 | bench test=workload |
| events absorbed per cycle | 2 | 2.00 | bench test=saturation |
| placed cells | about 223,000 | 183,299 with the tiles | make check-cells-top (clock tree of 90d4697) |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | sign-off mutants (5afbe32) |
| RTL coverage | 90% lines and branches | 99.7% and 99.6% | sign-off coverage (5afbe32) |

## Status

Closed: the RTL of both levels, the reference model and the self-checking
testbench (twelve runs, the shift workload among them, all passing on the
RTL and on the top's final netlist), mutants and coverage, synthesis of both
levels with equivalence proofs, the floorplan of both levels, and the tile
from placement to GDS and views. The tile gives SIGNOFF PASS at its own
level (runs/xpc_tile_signoff.rst), and its layout rebuilds from the committed
scripts byte for byte. The top is placed and its clock tree meets setup and
hold in every mode. The own checks pass on the placed top: scan shift through
all 32 chains with two capture pulses, BIST on the netlist, chain balance,
cell shares and the floorplan targets. CI passes.

Open: the top's global route overflows (6,037 gcell edges on the current
flow, worst in spine A and beside the log's 2 um gap), so the top is not
routed clean (runs/xpc_top_backend.rst, review case F3). A dirty first pass
took it to GDS and through the sign-off command in every mode; what that run
left open, and the flat timing with the top's parasitics, stand in
signoff/pending with their figures. The scan shift and BIST runs pass on the
final netlists of that pass. The evaluation-counter mutant that needs 2^24
bundles survives.

RTL freeze: the runs of the back end call for no RTL change, so the RTL is
frozen at commit 4231d03, with the die outline of 380.70 x 190.35 um
(72,466 um^2) at 52% tile utilization. A later RTL change needs a reason from
a report, a review or a failing test.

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
