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

The design is **not signed off**. The figures below come from commit
85bde2e and earlier and the runs named in runs/runs.rst.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, SS with 5% OCV, 888.9 ps | >= 0 | tile +28.1 ps; top -263.5 ps at global placement | tile sign-off (85bde2e); top placement (4231d03) |
| hold, every mode, SS and FF | >= 0 | tile +9.9 ps (FF); top not yet timed | tile sign-off (85bde2e) |
| static IR drop at 1.25x the heavier workload | 3% (1.2% per level at the simulated load) | tile 0.31% at the functional workload (shift workload not run); top not run | tile sign-off (85bde2e) |
| hold buffers | < 8% of cell area | tile 4.24% | tile back end (2d5ae57) |
| SLVT cells | <= 28% | tile 1.0%; top with tiles 1.8% (placed) | make check-cells-tile, check-cells-top |
| tile utilization | 52% | 52.0% at floorplan, 54.0% placed | runs/floorplan.rst |
| top channels | <= 12 um | at most 11.89 um (floorplan) | make check-floorplan-top |
| scan chains | 32, balanced within 5% | 32 chains of 1,076 to 1,078 flops (0.19%) | make check-chains-top (placed top) |
| evaluations per cycle | 64 | 64 | bench test=workload |
| events absorbed per cycle | 2 | 2.00 | bench test=saturation |
| placed cells | about 223,000 | 173,576 at the first top placement (tiles 19,015 each after routing) | make check-cells-top |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | sign-off mutants (39e43c6) |
| RTL coverage | 90% lines and branches | 100% and 100% | sign-off coverage (39e43c6) |

## Status

Closed: the RTL of both levels (no RTL freeze yet), the reference model and
the self-checking testbench (eleven runs, all passing), mutants and coverage,
synthesis of both levels with equivalence proofs, the floorplan of both
levels, and the tile from placement to GDS and views. The tile gives
SIGNOFF PASS at its own level (commit 85bde2e, runs/xpc_tile_signoff.rst).
The top is not signed off, so the design as a whole is not.

Open: the top misses setup by 263.5 ps at global placement (TNS -1.8 ns), at the
scan-chain ends on locked port registers and the cycle rebuild (runs/xpc_top_placement.rst).
The top has no clock tree, routing or GDS yet, so every layout check of the
top and the flat timing, the shift-workload IR and the netlist BIST simulation
are open. signoff/pending lists each open item with its figure. The testbench
does not toggle the shift clocks, and the evaluation-counter mutant that
needs 2^24 bundles survives.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog RTL: rtl/tile (the hardened tile), rtl/top, rtl/common (clock-gate and synchronizer wrappers) |
| tb/ | the self-checking testbench and the cycle-exact reference model |
| doc/ | specification (spec.rst), interface manual (interface.rst), design review (design_review.rst), integration notes |
| constraints/ | SDC by level and mode |
| flow/ | one layout script per stage, settings by stage, flow/flow.mk |
| tools/ | synthesis script, the tools' command lines and their versions (tools/README.rst) |
| scripts/ | the project's own checks: scan shift, four-state, cell shares, chains, floorplan |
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
    make checks           # own checks on the latest stages
    make signoff          # every level to GDS, then the sign-off command

The test command, which `.ci/run` runs, is

    bash .ci/run
