Release 1.2: closing the 1.25 GHz grade
=======================================

The grade is release 1.1's RTL laid out afresh at an 800-ps core period
(doc/spec.rst, The 1.25 GHz grade), in build/fast with its own constraints
(constraints/fast), settings (flow/settings/fast) and make rules
(flow/fast.mk). The released floorplan, outlines, pins and grid are kept.
Slack figures in this record are the flow's own, at SS for setup and FF for
hold, with 5% OCV, unless a sign-off run is named.

Tile
----

Synthesis at 800 ps gives 15,373 cells (80.3% RVT, 17.4% LVT, 2.3% SLVT),
against 15,304 for release 1.1, with a layout estimate of +2.9 ps. The first
floorplan sized the core from the synthesized area at 52%, which made the
tile 0.32 um wider than released (126.738 um) and broke the die-area goal
(review G10). The grade's floorplan stage (flow/fast/tile_floorplan.tcl)
takes the released outline, 126.414 x 42.930 um, at 52.1% utilization with
taps and scan twins. The reset pin keeps 460 ps inside the tile (review G1).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - hold cells
   * - clock tree
     - +25.7 ps (trial outline)
     - +15.0 ps
     - 1,386
   * - routed, released outline
     - +22.9 ps
     - +10.3 ps
     - 1,889 (4.76% of 3,232.4 um\ :sup:`2`)
   * - final
     - +22.9 ps
     - +10.3 ps
     - 1,889

The tile's sign-off of the grade at commit 494cec6 (``signoff run
signoff/xpc_tile_fast.toml``) passed every check but the record, for which it
had no row yet: setup +32.4 ps in func and capture, hold +9.9 ps at FF,
5.66 mW and 0.406% drop in the functional workload. Its shift workload run
is in signoff/xpc_tile_fast.shift_power.toml. SLVT cells are 3.7% of 19,757
and hold buffers 4.76% of the cell area (``scripts/check_cells.py`` on the
final DEF).

Top
---

The top is synthesized at 800 ps on the grade's tile views (19,244 logic
cells, 91.2% RVT, 8.3% LVT, 0.4% SLVT, estimate +1.3 ps) and laid out by the
release's scripts. The clock tree stage met setup wherever it was read
(+26.5 ps in attempt 1, +10.7 ps in attempt 3). The misses come after it, at the instruction inputs,
whose 400-ps outside budget is absolute: the south strip, where the port
buffers stand and every bit steps sideways to its tile's order, is the most
crowded place of the die (186% of what detailed routing can fill near
x = 171 to 195 um, y = 8 um, in every attempt). Global route detours the port
wires around it, the repair on the global routes then buffers and pads
them, and its cells crowd the strip further.

.. list-table::
   :header-rows: 1

   * - attempt
     - global route
     - after its repair
     - routed
     - ECO stage
     - final
   * - 1: row-3 and row-4 ports on BUFx4
     - -314.8 ps
     - -335.2 ps (1,735 buffers, 2,344 hold cells, 20,186 tracks of
       overflow in the incremental route)
     - -143.3 ps, hold +7.0 ps, 0 DRC
     - -96.8 ps, 25 held port wires freed and buffered
     - -96.8 ps, hold +6.9 ps, hold cells 7.65% of the top's area
   * - 2: row-3 and row-4 ports on BUFx4f
     - -535.0 ps
     - -37.9 ps (764 buffers, 3,962 hold cells)
     - -32.0 ps, hold -16.1 ps in shift
     - -117.3 ps, hold -20.5 ps in shift
     - -117.3 ps, hold cells 11.72%
   * - 3: the release's port buffers (BUFx2)
     - fails, 2 gcell edges short of tracks at (194.9, 8.0) um
     - -
     - -
     - -
     - -
   * - 4: attempt 1 with the grade's last ECO
     - as attempt 1
     - as attempt 1
     - as attempt 1
     - as attempt 1
     - +9.0 ps, hold +6.8 ps in shift, 0 DRC, hold cells 7.66%

Attempt 1 failed at the ports whose held wires the ECO stage freed. Its
table of larger drivers has no size above a BUFx4, so after three rounds
those wires, whose far-end slew was still above 288 ps after the detour,
were handed to the electrical repair, which put chains of five buffers on
them::

    instr_data[2970] (in)                    854.1
    hold26676/Y (HB1xp67_ASAP7_75t_R)        886.2
    input2220/Y (BUFx4_ASAP7_75t_R)          924.3
    load_slew34069/Y (BUFx3_ASAP7_75t_L)     975.4
    ...four more buffers...
    u_ports.bundle_data[2970]$_DFF_P_/D     1189.6   slack -96.8

A BUFx4f, which that table sizes up to a BUFx6f, kept the wires held
(attempt 2), but it is faster at FF too: the repair on the global routes
added 1,618 more hold cells at the row-3 and row-4 ports, and the crowded
strip then broke setup on the log queue, the tiles' outputs and the ports.
The release's BUFx2 (attempt 3) no longer routes, since the grade's
synthesis and clock tree add about 1,000 hold cells at the clock tree stage
(3,087 in attempt 1 and 3,232 in attempt 3, against 2,078), most of them
between the pins and the port buffers (1,697 such cells in attempt 1 against
851).

The grade's last ECO (flow/fast/last_eco.tcl) runs the release's last ECO
and then works on the routed database. Cells on the paths that still miss a
10-ps aim take the next faster threshold voltage, worst path first, and a
swap stays only where every scene keeps its hold slack (5 ps, or what it had
if less). Registers, clock gates and the tree keep their cells. On attempt 1
this took 411 swaps in two rounds, none taken back, and left four ports
between -34.0 and -4.0 ps, all on freed wires whose cells were SLVT already.
Sizing of the cells on those paths, with the changed nets routed again and
the wires extracted anew, then gave +9.0 ps. The same swaps on attempt 2's
ECO stage gave +6.3 ps setup with 998 swaps, but its hold misses in shift
remained, so attempt 1 is the base.

Flat timing
-----------

The own check of the hierarchy (``make checks-fast``) then failed in 7 of 8
sessions on attempt 4. It counts the port budgets from the mean clock arrival
of every register of the flat design, the tiles' included, which at FF lies
28 ps ahead of the mean that the top's own timing uses (214.7 against
242.9 ps at ``instr_data[1302]``), and which moves the outputs' budgets as
well. Hold failed at FF by up to 9.4 ps at eight instruction inputs that
the top's own timing gives +18.7 ps. Setup failed by 3.3 ps at
``xalarm[50]`` and by 13.0 ps in capture at ``scan_out[20]``, where the
scan outputs take the X-alarm outputs' 445 ps inside the 800-ps bound and
which no stage of the flow times, since the flow's scenes are the functional
and the shift mode.

The grade's last ECO therefore adds the capture mode at SS as a scene, aims
its swaps at 30 ps, and gives each instruction input whose hold slack is
under 30 ps delay cells between its pin and its first cell, as long as its
setup slack stays above three times what they add at FF. At 2ddd135 it made
955 swaps and put 423 delay cells at 358 inputs. The flow's final figures
are setup +9.0 ps, capture +16.0 ps and hold +8.8 ps, and flat timing
passes in all eight sessions.

.. list-table::
   :header-rows: 1

   * - flat session
     - attempt 4
     - 2ddd135
   * - func, slow
     - setup -3.3 ps
     - setup +15.4 ps
   * - func, fast
     - hold -9.4 ps
     - hold +6.3 ps
   * - shift, slow
     - pass
     - setup +37.0 ps, hold +21.9 ps
   * - shift, fast
     - hold -9.1 ps
     - hold +6.3 ps
   * - capture, slow
     - setup -13.0 ps
     - setup +15.4 ps
   * - capture, fast
     - hold -9.4 ps
     - hold +6.3 ps
   * - bist, slow
     - setup -3.3 ps
     - setup +15.4 ps
   * - bist, fast
     - hold -9.4 ps
     - hold +6.3 ps

Slew after the last ECO
-----------------------

The first sign-off reading of the routed top at 2ddd135 (``signoff run
signoff/xpc_top_fast.toml --only slack,electrical``) passed slack and failed
the slew limit of 0.32 ns at nine pins at SS::

    u_spine.spine_west[92]$_DFF_P_/D     0.320000    0.536624   -0.216624 (VIOLATED)
    load_slew24148/A                     0.320000    0.535271   -0.215271 (VIOLATED)
    u_spine.spine_west[87]$_DFF_P_/D     0.320000    0.466941   -0.146941 (VIOLATED)
    u_ports.bundle_data[377]$_DFF_P_/D   0.320000    0.384107   -0.064107 (VIOLATED)
    u_ports.bundle_data[1303]$_DFF_P_/D  0.320000    0.333033   -0.013033 (VIOLATED)

The flow's own final report showed seven of them (497.5 ps at
``spine_west[92]``). At the ECO stage the same net had 28 fF of wire, and
after the last ECO 63 fF: its 44-um hop in spine B had been routed again with
266 um on M7, since the horizontal layers there are full. The reroutes of
the last ECO (the delay cells at the ports and the sizing) had led a few
wires of spine B round the crowd in this way. The port wire of
``bundle_data[377]`` is a held M7 wire whose driver was already an SLVT
BUFx4, the largest cell that the release's swaps reach.

.. list-table::
   :header-rows: 1

   * - attempt at the end of the last ECO
     - result
   * - repair of every net above 85% of the limit (``repair_design`` with a
       272-ps limit), then routing and extraction, three rounds
     - 72 nets repaired and 98 buffers, setup -97.8 ps in capture; dropped
   * - the driver of each free net above 272 ps to twice the strength, or a
       buffer halfway to its slowest load, three rounds
     - setup +7.5 ps, three pins still above the limit in the flow (386.1 ps
       on a new buffer's wire, 353.7 ps on the held wire, 334.0 ps)
   * - the same on held wires too (a held wire without a stronger driver is
       freed for its buffer), while nets are left, ten rounds at most
     - converged in five rounds, setup +9.1 ps; sign-off still read
       ``bundle_data[1303]`` at 0.3335 ns, whose held wire the flow reads at
       264.9 ps
   * - held wires aimed at 250 ps, free nets at 272 ps (1c49674)
     - converged in five rounds with 50 stronger drivers and 3 buffers; flow
       final setup +8.7 ps, capture +15.8 ps, hold +8.8 ps; sign-off slack
       and electrical pass

Clock pins at TT
----------------

The release run of 1c49674 (runs/release_1_2.rst) then failed the clock pin
slew of the grade's top at TT, 61.714 ps against 60 ps on nine registers of
the first event intake and the log queue. Their leaves hold 33 registers on
a BUFx8 each (``clknet_leaf_14`` of the core clock, 87.5 ps at SS in the
flow, 86.8 ps in sign-off's timing). The flow times SS and FF alone, and
sign-off's TT slew is about 0.71 times its SS slew on these pins. The last
ECO now ends by giving each clock leaf whose register pins are above 78 ps
at SS a driver of twice the strength, and routes those nets again. On a
trial build it changed five leaves from BUFx8 to BUFx16f, with the flow's
final setup at +7.2 ps and hold at +8.8 ps, and sign-off's timing group
passed with the worst clock pin at 58.96 ps at TT (6d6a125).
The release run of 61e1629 confirmed it, with every check of the grade's top
passing and the same worst pin.
