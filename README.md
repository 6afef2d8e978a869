# Twinflower-XPC

Twinflower-XPC is the four-state X-propagation checker of an emulation chip,
in the ASAP7 kit at 1.125 GHz. It shadows a 64-lane two-state evaluation
cluster: every core cycle it takes one decoded instruction bundle, evaluates
64 four-state operations in eight hardened tiles of 8 lanes, records in four
2048x39 SRAMs the emulated cycle in which each net slot first became unknown,
and logs unknowns that reach check points in a 256x64 SRAM. A host reads the
records over AHB-Lite. Scan uses four staggered shift clocks, and March C-
BIST covers all five SRAMs.

![routed top](runs/xpc_top_routed.png)

The design is **not signed off**: two small items of the top stay open
(below). The figures come from the runs named in runs/runs.rst: the layout of
e497455 for the top, routed clean and judged by its third full sign-off run,
the tile's recorded sign-off run (its flow is unchanged, and a run on
e497455 gave SIGNOFF PASS with the same figures), and 5afbe32 and later for
the testbench.
The RTL was frozen at 4231d03 and changed once since, at 6f944a5 (below).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode, SS with 5% OCV, 888.9 ps | >= 0 | tile +33.1 ps; top +28.4 ps | tile sign-off (recorded); top third full run (e497455) |
| hold, every mode, SS and FF | >= 0 | tile +9.9 ps (FF); top +3.7 ps (shift, FF) | same |
| static IR drop at 1.25x the heavier workload | 3% (1.2% per level at the simulated load) | tile 0.264% functional, 0.114% shift; top 0.942% functional, 1.056% shift | tile sign-off; signoff/*.shift_power.toml; top third full run |
| hold buffers | < 8% of cell area | 4.99% of the top with its tiles | make check-cells-top (e497455) |
| SLVT cells | <= 28% | 1.2% of the top with its tiles | make check-cells-top (e497455) |
| tile utilization | 52% | 52.0% at floorplan, 60.6% of the core after routing | runs/floorplan.rst, tile sign-off |
| top channels | <= 12 um | at most 11.89 um | make check-floorplan-top (e497455) |
| scan chains | 32, balanced within 5% | 32 chains of 1,138 to 1,141 flops (0.26%) | make check-chains-top (e497455) |
| evaluations per cycle | 64 | 64 | bench test=workload |
| events absorbed per cycle | 2 | 2.00 | bench test=saturation |
| placed cells | about 223,000 | 188,146 with the tiles | make check-cells-top (e497455) |
| mutants caught | 85% of 30, 70% of 20 | pass, one survivor (the counter that needs 2^24 bundles) | top third full run (e497455) |
| RTL coverage | 90% lines and branches | pass | top third full run; 99.7% and 99.6% on 5afbe32 |

## Status

Closed: the RTL of both levels, the reference model and the self-checking
testbench (twelve runs, the shift workload among them, all passing on the
RTL and on the top's final netlist), mutants and coverage, synthesis of both
levels with equivalence proofs, the floorplan of both levels, and both levels
from placement to GDS and views. The tile gives SIGNOFF PASS at its own level
(runs/xpc_tile_signoff.rst). The top routes clean (no router violation, LVS,
DRC and parasitics pass) and meets setup and hold in every mode at every
corner in the sign-off run. The own checks pass on the top's final netlists:
scan shift through all 32 chains with two capture pulses, BIST on the
netlist, chain balance, cell shares, the four-state run and the floorplan
targets. CI passes.

Open, each in signoff/pending with its figure:

- electrical: two pins over the slew limit at the slow corner (0.3292 ns
  against 0.32 ns), at the end of held M7 wires up to spine B;
- clocks: clock slew of 65.1 ps at the typical corner on one port register
  (limit 60 ps);
- flat timing, the project's own check: six of eight sessions pass with the
  top's parasitics; capture mode fails on the fabric reset pin into
  host-side registers, which sign-off's capture analysis does not report,
  and it counts 60 host pins without a budget in that mode.

The evaluation-counter mutant that needs 2^24 bundles survives. The layout
changes that closed the top's routing (the log at the west end of row 4,
rows 3 and 4 registered in spine B) were reviewed as cases L1 to L3 of
doc/design_review.rst. The back-end runs are recorded in
runs/xpc_top_backend.rst.

RTL freeze: the RTL was frozen at commit 4231d03, with the die outline of
380.70 x 190.35 um (72,466 um^2) at 52% tile utilization. The global route
of the top then called for one change: the broadcast spine register and its
distribution registers are kept once for each tile column (6f944a5, review
case B1), with no port cycle moved. The RTL is frozen again at 6f944a5 with
the same outline, and the later layout changes left it as it is. A later RTL
change needs a reason from a report, a review or a failing test.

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
