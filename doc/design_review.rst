Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each fault had to be shown with a failing case.
A second reading of the plan against the requirements added cases S1 to S5.
The floorplan changes of the top's back end (port cells side by side, row-2
port registers in spine A, clock wrappers at the middle, unbuffered wires
into the tiles, chain order) were reviewed in the same way and added F1 to F3.
The change of the broadcast spine to one set of registers for each tile
column, which the global route of the top called for (B1), was reviewed in
the same way and added B2 to B5. The move of the log to the west end of row
4, with the shifted pin ranges, was reviewed in the same way and added L1 to
L3.
The counter clear of release 1.1 was reviewed before it was made, from the
requirements, doc/interface.rst and the change alone, with concrete cases
worked through the RTL cycle by cycle: a clear with a snapshot in one write
at full load, a clear alone, a clear meeting each reset, a timestamp clear,
a log reset and BIST, and a clear at a counter wrap. It added C1 to C3, all
of the specification's wording, and found that in every case worked each
increment falls into exactly one interval.
The plan of the 1.25 GHz grade (doc/spec.rst, The 1.25 GHz grade) was
reviewed before its layout from the requirements, the specification and the
plan alone, with concrete paths of release 1.1's sign-off and flat timing at
800 ps, the kit's libraries and the drop figures worked through it. It added
G1 to G6. A second review of the same plan, made apart from the first, found
the same faults and added G7 to G11. The cases that held were the R and E stages of the tile (LVT gives
about 141 ps against the 80 ps needed), the counters, both workloads' drops
with 28% SLVT, the tile's outputs (+74 ps), the hold buffer share (4.98%),
the host crossing bounds, the capture controller and the X-alarm outputs.
The plan of release 1.3 (doc/spec.rst, Spare cells and the metal-only ECO)
was reviewed before its layout from the requirements, the specification
and the plan alone, with a spare too far from its change for the 800-ps
period, a tie cell shared by a spare that the ECO uses, a flag set and
cleared in one cycle, a spare flop in a chain, the read data register's
states, the held layers, the groups' area and counts, and hold on the new
short paths worked through it. It added P1 to P10. The cases that held were
the groups' area (1.677 um\ :sup:`2` a group, 0.81% of the tile's cell
area, 0.51 points of its core), setup on the new paths (about 165 ps against
730 ps), chain balance (4.9% if all 56 spares joined one chain), hold at the
shift groups' boundaries, a used flop's capture, a tied spare flop in
capture and in the four-state run, the counter clear against the flags in
one cycle (an event of cycle *A* - 1 is counted at *A* + 5 and cleared at
*A* + 6, one of cycle *A* is counted at *A* + 6 and setting wins) and the
shift drop with the spare flops (1.076% against 1.2%).
The table keeps each case, its severity, the fix, and the test or run that
covers it. Bench runs are named by their plusargs (tb/xpc_top_tb.sv).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After power-up, a core reset or a scan capture, bank words hold random
       data with the valid bit set, so the first onset of a slot keeps a
       garbage cycle, and a second run keeps the first run's records.
     - serious
     - All four banks are cleared in parallel after every core reset and on a
       host command. Events during the clear are dropped and counted, and a
       status bit reports the end.
     - bench ``test=review`` (two runs across a core reset) and ``test=resets``;
       gate simulation from random and all-ones starts
   * - R2
     - Two lanes in different banks reach check points with unknowns in one
       step. The single-port log takes one record and loses the other without
       counting it.
     - serious
     - 8-entry log queue that takes up to four check events per cycle and
       writes one. Every check event that is not logged counts as overflow.
     - bench ``test=review`` (check burst from several banks)
   * - R3
     - Resets are synchronous and entry clock gates open only on a write, so
       the entry flops get no edge during reset and keep power-up values.
     - serious
     - Every clock gate is open while its domain is in reset.
     - four-state run from reset (``make check-fourstate``); gate simulation
       from random starts
   * - R4
     - Table 0xCACA with op0 unknown from broadcast lane 3, op1 unknown from
       lane 9, op2 = 1 and op3 = 0. The result is unknown because of op1 alone,
       but "first unknown operand" records lane 3.
     - serious
     - The source is the lowest-numbered unknown operand on which the result
       depends.
     - bench ``test=review``; the reference model uses the same rule
   * - R5
     - A host read waits on the crossing when ``core_rst_n`` falls. The core
       half resets and never acknowledges, so ``ahb_hreadyout`` stays low, and
       after a one-sided reset the next access completes on a stale
       acknowledge.
     - serious
     - The host side ends a waiting core access with ERROR when its copy of
       the core reset asserts. Both halves reset to one idle state, and the
       reset length covers both synchronizers and three fabric cycles.
     - bench ``test=host`` (each reset in each cycle of a read and a write, and
       accesses from the first fabric edge after the reset ends)
   * - R6
     - M6 (tile power pins) and M8 (top grid) are both horizontal, so no via
       joins them. SRAM supply pins lie on M4 under an M1 to M4 obstruction.
     - serious
     - Vertical M7 straps over every tile join M8 to the tile's M6. M5 and M6
       straps in the channels and over the banks reach the SRAM pins.
     - floorplan grid check; sign-off grid and ir at both levels
   * - R7
     - After reset the broadcast path holds pre-reset values, so a check
       point that reads broadcast lane 7 in the first steps raises an unknown
       or random alarm.
     - serious
     - Tile result registers reset to known 0. The spine, distribution and
       tile broadcast registers load every cycle, and the reset length covers
       the five-cycle flush.
     - four-state run from reset (``make check-fourstate``); bench ``test=review``
       (broadcast reads in the first steps)
   * - R8
     - The plan's tile assumed 0.09 um\ :sup:`2` per cell, but 3,300 scan flops
       alone take 1,200 um\ :sup:`2`.
     - serious
     - Outline re-derived from the synthesized area, with the die at most
       381.2 x 190.6 um.
     - first synthesis (runs/floorplan.rst); floorplan check script
   * - R9
     - The host reads the cycle half of a slot, an event writes the slot, and
       the valid half of the new word is paired with the old cycle.
     - minor
     - The first half of a slot read latches the whole word.
     - bench ``test=review`` (reads racing an event)
   * - R10
     - BIST is started while events are queued. They wait 20,480 cycles and
       are then written into the cleared banks with a wrong cycle.
     - minor
     - BIST start drops waiting events into the drop count, no event is
       recorded during BIST, and a clear follows it.
     - bench ``test=bist`` (BIST in traffic)
   * - R11
     - Every tile has the same pin positions, so the lanes of rows 2 to 4
       cannot all run straight north.
     - minor
     - Bits of rows 2 to 4 jog by up to about 10 um in spine A.
     - congestion at global route of the top
   * - R12
     - The log is 42.0 um tall and a 38-um row cannot hold it.
     - minor
     - Rows are at least 43 um tall.
     - floorplan script and check
   * - R13
     - Port register skew read as 5% of the period (44 ps) may be the looser
       of two readings.
     - minor
     - The south strip's tree is designed to 30 ps.
     - sign-off clocks item at the top
   * - S1
     - A net unknown since before a clear or BIST keeps overwriting an unknown
       entry, so it never makes a new onset and its slot reads "never unknown"
       while the log reports it. A net that turns unknown during the 2,048-cycle
       clear loses its only onset.
     - serious
     - When a clear ends, every entry index is armed. The first write of an
       armed entry treats the old value as known, so each net that is still
       unknown records a new first unknown.
     - bench ``test=rearm`` (host clear) and ``test=bist`` (after BIST)
   * - S2
     - Nothing limits at-speed capture to one launch and one capture pulse.
       A slow ``scan_en`` gives three or four ``core_clk`` edges, and the groups
       see it at different times.
     - serious
     - A capture controller on the free ``core_clk`` synchronizes the fall of
       ``scan_en`` and opens the core clock gates of all groups for exactly two
       pulses, with ``fabric_clk`` held off. Gates latch their enables while
       the clock is low.
     - ``make check-scan-top`` (two capture pulses in every group, none on the
       host clock); bench ``test=capture``
   * - S3
     - Spine B carries 64 result bits, the 128-bit broadcast and four event
       buses of about 21 bits, 276 wires, more than a 5-um spine holds on M4
       and M6.
     - serious
     - Events leave a tile as four 6-bit beats, at one event per four cycles,
       which is the bank's rate for that tile. Spine B then carries about 220
       wires, and its width is set from the track count at floorplan.
     - global route congestion of the top
   * - S4
     - During a fabric-only reset the master issues a write that the slave,
       still in reset, never samples, and the master sees OKAY.
     - serious
     - A small responder outside the fabric reset answers ERROR to every
       transfer started or pending while the synchronized fabric reset is
       asserted.
     - bench ``test=host`` (fabric-only reset with transfers continuing)
   * - S5
     - BIST leaves the log zeroed but keeps its record count, and a full log
       can be emptied only by a core reset.
     - serious
     - BIST start and a host log-reset command both empty the log queue and
       set the count to zero.
     - bench ``test=bist`` (log after BIST) and ``test=rearm`` (log reset,
       idle and in flight)
   * - F1
     - The input hold budget of about 38 ps at the fast corner leaves out the
       early derate of the data path and the port registers' skew. A port
       register clocked 30 ps after the reference needs about 73 ps, so about
       half of the 3,272 ports need a second delay cell, and the strip with
       row-2 registers moved out is fuller than 73%.
     - serious
     - The clock tree may skew registers by up to 30 ps where that pays, and
       the hold repair pads the ports that still miss. Measured at the tree
       stage: 702 hold cells, hold +10.0 ps at the fast corner, strip at 70 to
       73% with them.
     - tree stage of the top (runs/xpc_top_backend.rst); sign-off slack and
       clocks of the top
   * - F2
     - The step and valid wires reach all eight tiles, about 420 um and 60 to
       80 fF, and must not be held without buffers on one inverter.
     - serious
     - Only wires with a single tile input as load are held. The step and
       valid nets are buffered by the repairs.
     - ``flow/top/registers.tcl`` (3,200 held wires, the bundle bits only);
       sign-off electrical of the top
   * - F3
     - Spine A has about 186 horizontal tracks on M4 and M6, and at least 214
       routes pass its west end, so routes must use M2 in rows that the row-2
       port registers fill.
     - serious (found minor, measured to block routing)
     - The log moved to the west end of row 4 beside the banks (L1 to L3), the
       registers of rows 3 and 4 moved to spine B and the inverters of the
       spine registers stand beside them. The global route of the top then
       overflows by 1 gcell edge before its repairs and by none after them.
     - global route of the top (runs/xpc_top_backend.rst); the top routes
       with no router violation and passes sign-off routing, DRC and LVS
   * - B1
     - Each broadcast distribution register drives the tiles of both columns,
       so every channel carries all 128 bits across the middle of the die.
       In the route guides of the placed top they took 98 of about 186
       horizontal tracks in spine A at x = 200 to 245 um, 113 of about 300 in
       the south strip and 103 in spine B.
     - serious (measured)
     - The spine register and the distribution registers are kept once for
       each tile column, placed by script beside the tile pins. A result
       crosses the middle once, in the channel of its own row: 32 bits in the
       south strip, 32 in spine A, 64 in spine B. No port cycle moves; 1,024
       broadcast registers in place of 512.
     - global route of the top (runs/xpc_top_backend.rst); every bench run;
       equivalence of the top
   * - B2
     - Row 1 of column 1 stands 9.5 um east of the rows above it, so the
       row-1 crossing is 146 um and the column-1 bits step 9.5 um sideways in
       a channel. About 10 more tracks in the south strip over column 1.
     - minor
     - Counted in the plan (214 of about 300 tracks by hand). Since the log
       moved to row 4, rows 1 to 3 line up and only row 4 of column 0 stands
       apart (11.66 um), whose copies in spine B serve both of their rows.
     - global route of the top
   * - B3
     - A spine register bit drives three copies in its column over up to
       438 um of wire and 80 fF. From the flop alone the slew is about 1.3 ns.
     - minor
     - An INVx4 beside the spine register drives the three copies straight
       across the tiles on M7, without buffers, since repair buffers stood in
       the channels beside the columns and pulled the wires along the spines.
     - setup and electrical reports of the tree stage; sign-off electrical
   * - B4
     - The scan section gave at least 2.5 ns of setup between groups. From a
       group-3 tile into the top only 833 ps remain.
     - minor
     - Text corrected to (4 - g) x 833 ps. The shift constraints time these
       paths as they are.
     - sign-off slack in shift mode
   * - B5
     - The interface gave ``scan_out`` the clock of its tile's group, but a
       top register on ``scan_clk0`` launches it.
     - minor
     - Interface corrected. The shift constraints already time ``scan_out``
       on ``scan_clk0``.
     - sign-off constrained and slack items in shift mode
   * - L1
     - The figures of row 4 did not agree: a 1.21-um gap beside the log needs
       an offset of 11.69 um, not 11.66 um, and the gap between the columns
       in row 4 is 1.03 um, not about 1.3 um. The east margin of row 4 was
       not given.
     - minor
     - The plan gives the floorplan script's figures: a 4.97-um log channel,
       an 11.66-um offset and a 1.21-um gap, 1.03 um between the columns and
       a 4.59-um east margin in row 4. No cell stands in those gaps.
     - floorplan script output; ``make check-floorplan-top`` (channels)
   * - L2
     - The pin shifts (5.95 and 2.62 um) could not be derived from the plan,
       whose lane-slot model gives 2.92 and 0.33 um.
     - minor
     - The plan states that the shifts are the medians of the steps measured
       from the tile pins of the placed tiles, which the model only
       approximates.
     - pins stage of the top (printed shifts); global route of the top
   * - L3
     - The power plan named M5 and M6 straps only in the channels and over
       the banks, so the log at its new place, whose supply pins lie under an
       M1 to M4 obstruction, would be left unconnected.
     - minor
     - The straps of the top grid cross every SRAM, the log included, and the
       plan says so. The grid stage connects the log's M4 pins to M5.
     - grid stage check of the top; sign-off grid and ir of the top
   * - C1
     - A tile-queue drop and a holding-register drop in the same cycle before
       a write of 0x18 land in different intervals: the tile reports its
       drops one cycle late, and the snapshot of release 1.0 already splits
       them so. The draft said that every event falls into the interval in
       which it is dropped.
     - minor
     - No change to the RTL, whose clear is aligned as the snapshot is. The
       specification gives the boundary of each count (Counter intervals).
     - bench ``test=counter_clear_split``: one increment of each kind in
       every cycle from three before to three after the acting edge, each
       count checked exactly against the table at writes of 0x18 and 0x08;
       ``test=counter_clear_load``: the sums over 17 intervals at full load
   * - C2
     - The draft did not say which cycle of each count decides its interval,
       and bundles and taken events of the same cycle before the command
       fall on different sides.
     - minor
     - A table of the boundary of each count relative to the edge at which
       the command acts.
     - bench ``test=counter_clear_split``, as for C1
   * - C3
     - At full load the first interval after a core reset gives SNAP_CYCLES
       one more than SNAP_EVALS / 64, and an interval started by a clear
       gives them equal, which the draft did not say.
     - minor
     - The specification states both.
     - bench ``test=counter_clear_split`` (the first interval after a reset
       and one started by a clear, at full load); ``test=counter_clear_load``
   * - G1
     - With 400 ps outside the tile's reset pin, the tile's own timing of
       release 1.1 fails at 800 ps on 192 endpoints, the worst the reset pin
       to an entry gate's enable at -53.6 ps, since the entry gates see their
       clock 94 ps ahead of the reference register. The plan's table came from
       flat timing, in which the top's real arrival (about 315 ps) replaces
       the budget, and listed none of these.
     - serious
     - The reset pin has its own budget, 340 ps for the top and 460 ps for
       the tile, and the table gives the tile's own timing at its pins.
     - tile sign-off of the grade, slack in func and capture at SS; flat
       timing of the grade (``make checks-fast``)
   * - G2
     - The top's port registers reach the tiles' valid and step pins at
       -2.9 ps in the top's own timing at 800 ps, where the plan listed
       +0.6 ps from flat timing and no means. The path holds two HB1xp67
       delay cells that the electrical repair used as buffers (69 ps each,
       where a BUFx2 takes about 31 ps).
     - serious
     - The row is in the table with its need. The grade's setup repairs
       resize those cells, and the run record lists the delay cells left
       outside hold padding.
     - top sign-off of the grade, slack in func and capture at SS
   * - G3
     - The grade's settings kept the release's BUFx2 on the row-3 and row-4
       ports, whose 261-ps slew at the register sets a 75-ps setup time, so
       the worst port stays at -51.8 ps.
     - serious
     - The grade's top settings give those ports a BUFx4.
     - top sign-off of the grade, instruction inputs at SS setup and at FF
       and SS hold in shift
   * - G4
     - The plan read release 1.1's worst hold port as 41 ps late, where its
       clock is 5.5 ps after the mean and most of the 41 ps is the 5% derate
       on a 295-ps latency, and it gave the setup window as about 300 ps, where
       the derate leaves about 269 ps for a port 30 ps early. Hold in shift is
       as tight at SS as at FF, which the plan did not check.
     - minor
     - The plan states the window with its derate terms and both corners,
       and drops the change of the tree's skew rule, which would not move
       that port.
     - top sign-off of the grade, hold in shift at SS and FF
   * - G5
     - Paths through the SRAMs rest on the typical-only model, and the plan
       gave their figures as if signed off. A macro that slowed as the kit's
       cells do from TT to SS would take 65 to 80 ps, more than any of their
       slacks at 800 ps (+16.2, +21.4 and -8.0 ps).
     - minor
     - Every SRAM path figure is marked as an estimate, and the SRAM data
       paths are aimed at 80 ps of slack where the logic allows.
     - top sign-off of the grade in func and BIST at SS, SRAM paths listed
       in the run record
   * - G6
     - The plan's drop estimate split the top's power as 75.8 mW that scales
       and 17.5 mW that does not. The run's inputs are 40.19 mW of tiles,
       19.78 mW of the top's own cells and 33.34 mW of SRAMs, whose 15.8 mW
       of clock power also scales.
     - minor
     - The plan gives the run's split. The 102-mW total and the drops stand.
     - top sign-off of the grade, power and ir in both workloads
   * - G7
     - The plan gave SLVT on the E stage's prefix count as the means, but 8
       of the 21 cells of the worst path, the count among them, are SLVT
       already, so that step gains nothing. SLVT on the remaining RVT and LVT
       cells gives about 122 to 127 ps against the 75 ps needed.
     - minor
     - The plan names the remaining cells of the path.
     - tile sign-off of the grade, slack in func and capture at SS
   * - G8
     - The plan quoted 4.99% of hold buffers, a figure of the whole block.
       The top alone is at 7.37%, so about 540 more HB1xp67 at the top
       would reach 8% if the share is read per level.
     - minor
     - The plan gives both readings. The grade's run record lists the hold
       cell area of each level, and padding beyond what sign-off needs is
       taken off at the instruction inputs, where most of the top's lies.
     - ``make check-cells-tile``, ``check-cells-top`` on the grade
   * - G9
     - The plan said that the last ECO swaps cells on failing setup paths to
       a faster threshold voltage, which the last ECO script never does. It
       swaps only the drivers of held wires, for slew.
     - minor
     - The grade's last ECO (flow/fast/last_eco.tcl) swaps the cells of the
       paths that still miss setup to a faster threshold voltage where every
       scene keeps its hold slack, and sizes what is left.
     - the grade's last ECO log and its setup report
       (runs/xpc_fast_closure.rst)
   * - G10
     - The floorplan script sizes the tile from its synthesized area, so the
       grade's slightly larger netlist gives a tile 0.32 um wider, which
       changes its abstract and the top's floorplan, and its die area
       (5,441 um\ :sup:`2`) breaks the 5,427 um\ :sup:`2` goal.
     - serious
     - The grade's tile floorplan takes the released outline (126.414 x
       42.930 um), at 52.1% utilization.
     - ``make check-floorplan-fast`` and the tile's die area goal in its
       sign-off
   * - G11
     - The top's counter snapshot path is 10 SLVT cells in a 13-cell ripple
       chain, so the layout can give at most about 43 ps of the 62 ps
       needed, and the plan did not show that synthesis shortens the chain.
     - minor
     - The first synthesis at 800 ps (+4.4 ps estimated, worst path at the
       timestamp write data) is read for this path in the run record.
     - top sign-off of the grade, slack in func at SS
   * - P1
     - Hold at FF on the change's shortest paths, a flag flop through one
       gate to a D pin, about 21 ps of data delay against 8 ps of
       uncertainty, a leaf skew of up to 30 ps and the hold time. A group
       has one buffer and two inverters to pad with.
     - serious
     - The ECO's database is timed before sign-off on every path through a
       used spare. The flow reads at least 31.0 ps of hold on them, so no
       padding is needed, and the plan says that a path short of hold would
       take spare buffers of nearby groups, counted in the plan's nets.
     - ECO sign-off, slack in every mode at SS and FF; the path listing in
       runs/xpc_metal_eco.rst
   * - P2
     - The OR at the read data's D pins adds two gate levels and a detour
       to the spares to base paths that carry the read mux.
     - serious
     - Seen on the first route: the D pin of ``read_data[10]`` went from
       154 ps to -7.7 ps at SS, since the OR's nearest spares stand 25 um
       from the driver. The flags now join an OR input with time to spare
       (doc/spec.rst, The status flags), which leaves at least 49.6 ps.
     - ECO sign-off, slack at SS in func, capture and BIST; flat timing at
       800 ps on the ECO
   * - P3
     - A spare can be near in a straight line and far by route around the
       banks, whose M1 to M4 are blocked, and an x1 gate reaches the slew
       aim at about 40 to 50 um of wire.
     - serious
     - The mapping fails on a spare more than 60 um from the centre of its
       pins and reports the farthest pin of every cell. Every used spare
       stands within 50 um, in the bank channel or the strip beside the
       host, where no bank lies between. Sign-off's slew check covers the
       routed result.
     - the mapping report (build/metal/xpc_top/plan/mapping.txt); ECO
       sign-off, electrical
   * - P4
     - The base nets that the change reads or takes over may lie on M5 to M7,
       whose wires a reroute would take up, which breaks the held layers.
     - serious
     - Seen: 8 of the register outputs and both OR-input nets run on M5 to
       M7. A base net that only gains pins keeps its wires and gets
       branches. Registers routed high are taken after an inverter they
       drive, or copied on a spare flop from their D net. The two OR-input
       nets lie on M5 and M6, so the ECO holds M7 and above, and the mapping
       fails if a changed net lies on a held layer.
     - ECO sign-off, frozen (layers V6 to M9); eco/metal/frozen.toml, which
       the rebuilt check compares
   * - P5
     - The read term reads only select bit 0 and does not read the word
       address, so it is exact only if the select is one-hot with bit 0 for
       STATUS.
     - minor
     - The register value is an OR of each register's bits ANDed with its
       select bit, so an OR of one more term is exact for any select value
       and any address. The equivalence checks pair the flag and copy flops
       with the patched RTL's registers.
     - ECO sign-off, equiv and rtl; bench reads of every register with both
       flags set
   * - P6
     - A tie net holds 29 pins, not about 25, and is held from repair; the
       plan's net count counted the D pins' nets twice and left out the
       spare flops' QN nets; a fully used group leaves its tie cell alone.
     - minor
     - The plan gives 29 pins and the mapping's count (57 nets for 29
       spares), and says what a fully used group leaves. The tie nets pass
       sign-off's electrical check at both levels.
     - base sign-off, electrical; ECO sign-off, frozen (nets_rerouted at
       most 63)
   * - P7
     - "Set by every check event not logged" and "every event that
       SNAP_OVERFLOW counts" disagree for a check event dropped before the
       log queue, at a tile queue, a holding register, a clear or BIST.
     - minor
     - doc/interface.rst says that STATUS[11] is set by refusals of the log
       queue and a full log alone, and that a check event dropped earlier
       sets STATUS[10] alone.
     - bench: a check event dropped at a tile queue with the log free,
       [10] = 1 and [11] = 0
   * - P8
     - The fabric reset row said the flags always keep their value, but a
       CONTROL[4] write that ends with ERROR because of a fabric reset may
       have acted.
     - minor
     - The row allows both outcomes, each with the flags consistent with
       the counts.
     - bench: fabric reset during a CONTROL[4] write
   * - P9
     - The spare flops are fixed but not held, so a repair after the tree
       could resize them.
     - minor
     - The spare count fails on any spare that is not of its group's kind
       or not fixed, at the end of each level.
     - ``make checks-spare``, ``checks-metal`` (check-spares-tile,
       check-spares-top)
   * - P10
     - Each chain grows by five or six flops, so 24 or more of the 32 chains
       change their polarity against release 1.2.
     - minor
     - The scan shift test measures each chain's length and polarity, and
       doc/integration.rst tells the tester to take them from the base's
       netlist.
     - ``make checks-spare``, ``checks-metal`` (check-scan-top)
