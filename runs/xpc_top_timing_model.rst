Timing view of the top against its own timing
=============================================

The top's timing views, ``xpc_top_{slow,typical,fast}.lib`` of ``make
handoff``, were compared with the top's own timing at the same corner on the
routed database with its SPEF. The figures come from commit e8d9538 and the
final databases then in build/ (``xpc_top.odb`` sha256 4152e043b729...,
``xpc_tile.odb`` c0295669fdef...). The views compared are those that
build/handoff/MANIFEST.sha256 lists (slow 85924db27e78..., typical
ff9ee841a0ef..., fast b1861f447f38...). The commands were

::

    make handoff
    make handoff-compare

Comparison
----------

``make handoff-compare`` runs one session for each corner and mode
(functional for the instruction, X-alarm and AHB-Lite pins, shift for the scan
pins). Each session loads that corner alone, the final database, the corner's
SPEF and the copy of the constraints without ``set_driving_cell`` that the
view was written from. For each interface it takes the port with the least
setup slack and the one with the least hold slack (for outputs, the latest and
the earliest), and one fixed port (``instr_valid``, ``xalarm[0]``,
``ahb_hsel``, ``ahb_hreadyout``, ``scan_in[0]``, ``scan_out[0]``). The tables
below give the least-slack ports. The fixed ports fall within the same
ranges.

The own figure of an input is the setup or hold time that the port needs
against the edge at the clock pin, without the clock uncertainty, because the
chip's constraints add their own to the view's checks. The own figure of an
output is the time from that edge to the port. The view's figure is its table
read as the timer reads it: at the ports' slews, which are 0 ps without a
driving cell, and for an output at the 4 fF of ``set_load`` plus the pin's own
capacitance, which holds the block's wire to the pin. Each row shows the edge
of the data at the port on which the view is more optimistic.

The difference is the view's figure less the own figure. The view is
optimistic where it would hide a miss: a smaller setup or hold time, a shorter
latest output or a longer earliest output. Every path behind an own figure
is in build/handoff_work/compare/CORNER_MODE.rpt.

Slow corner
-----------

.. list-table::
   :header-rows: 1

   * - arc
     - check, edge
     - view (ps)
     - own (ps)
     - difference (ps)
   * - ``instr_data[2958]``, core_clk
     - setup, fall
     - -9.96
     - -10.01
     - +0.05
   * - ``instr_data[1952]``, core_clk
     - hold, rise
     - 258.39
     - 258.39
     - 0.00
   * - ``xalarm[16]``, core_clk
     - latest output, rise
     - 589.23
     - 618.68
     - -29.45
   * - ``xalarm[31]``, core_clk
     - earliest output, rise
     - 470.26
     - 447.02
     - +23.24
   * - ``ahb_haddr[13]``, fabric_clk
     - setup, fall
     - 554.58
     - 554.51
     - +0.07
   * - ``ahb_haddr[11]``, fabric_clk
     - hold, rise
     - 202.55
     - 202.55
     - 0.00
   * - ``ahb_hrdata[9]``, fabric_clk
     - latest output, rise
     - 758.87
     - 795.83
     - -36.96
   * - ``ahb_hrdata[25]``, fabric_clk
     - earliest output, rise
     - 530.34
     - 504.16
     - +26.18
   * - ``scan_in[30]``, scan_clk3
     - setup, rise
     - 727.81
     - 727.81
     - 0.00
   * - ``scan_in[0]``, scan_clk0
     - hold, rise
     - 336.67
     - 336.63
     - +0.04
   * - ``scan_out[7]``, scan_clk0
     - latest output, fall
     - 829.42
     - 870.16
     - -40.74
   * - ``scan_out[27]``, scan_clk0
     - earliest output, fall
     - 637.23
     - 605.57
     - +31.66

Typical corner
--------------

.. list-table::
   :header-rows: 1

   * - arc
     - check, edge
     - view (ps)
     - own (ps)
     - difference (ps)
   * - ``instr_data[2958]``, core_clk
     - setup, rise
     - -4.92
     - -4.95
     - +0.03
   * - ``instr_data[1952]``, core_clk
     - hold, fall
     - 210.68
     - 210.68
     - 0.00
   * - ``xalarm[12]``, core_clk
     - latest output, rise
     - 408.42
     - 428.46
     - -20.04
   * - ``xalarm[31]``, core_clk
     - earliest output, rise
     - 332.60
     - 316.32
     - +16.29
   * - ``ahb_haddr[13]``, fabric_clk
     - setup, rise
     - 286.98
     - 286.95
     - +0.03
   * - ``ahb_haddr[11]``, fabric_clk
     - hold, rise
     - 162.94
     - 162.94
     - 0.00
   * - ``ahb_hrdata[9]``, fabric_clk
     - latest output, rise
     - 541.45
     - 567.99
     - -26.54
   * - ``ahb_hrdata[25]``, fabric_clk
     - earliest output, rise
     - 383.39
     - 364.45
     - +18.94
   * - ``scan_in[30]``, scan_clk3
     - setup, fall
     - 558.30
     - 558.30
     - 0.00
   * - ``scan_in[0]``, scan_clk0
     - hold, rise
     - 248.68
     - 248.65
     - +0.03
   * - ``scan_out[7]``, scan_clk0
     - latest output, fall
     - 582.09
     - 610.92
     - -28.82
   * - ``scan_out[3]``, scan_clk0
     - earliest output, fall
     - 480.49
     - 456.70
     - +23.80

Fast corner
-----------

.. list-table::
   :header-rows: 1

   * - arc
     - check, edge
     - view (ps)
     - own (ps)
     - difference (ps)
   * - ``instr_data[2958]``, core_clk
     - setup, fall
     - -37.11
     - -37.13
     - +0.02
   * - ``instr_data[1952]``, core_clk
     - hold, fall
     - 169.74
     - 169.74
     - 0.00
   * - ``xalarm[12]``, core_clk
     - latest output, rise
     - 308.76
     - 323.92
     - -15.17
   * - ``xalarm[31]``, core_clk
     - earliest output, rise
     - 256.42
     - 243.70
     - +12.73
   * - ``ahb_haddr[13]``, fabric_clk
     - setup, fall
     - 238.24
     - 238.23
     - +0.01
   * - ``ahb_haddr[11]``, fabric_clk
     - hold, rise
     - 142.22
     - 142.22
     - 0.00
   * - ``ahb_hrdata[9]``, fabric_clk
     - latest output, rise
     - 418.01
     - 438.48
     - -20.47
   * - ``ahb_hrdata[25]``, fabric_clk
     - earliest output, fall
     - 301.05
     - 286.12
     - +14.93
   * - ``scan_in[27]``, scan_clk2
     - setup, rise
     - 344.91
     - 344.91
     - 0.00
   * - ``scan_in[0]``, scan_clk0
     - hold, rise
     - 200.82
     - 200.80
     - +0.02
   * - ``scan_out[7]``, scan_clk0
     - latest output, fall
     - 442.25
     - 463.94
     - -21.69
   * - ``scan_out[3]``, scan_clk0
     - earliest output, fall
     - 361.97
     - 344.06
     - +17.91

Setup and hold
--------------

Every setup and hold arc of the view, the fixed ports' too, lies within
0.10 ps of the own timing at every corner, and none is smaller by 0.01 ps or
more. The view
holds these checks with the 5% derates of the constraints in them.

Clock to output
---------------

Every clock-to-output arc is optimistic, on both sides: by 23 to 41 ps at the
slow corner, 16 to 29 ps at typical and 13 to 22 ps at fast. The latest
outputs come too early and the earliest too late. The cause is the derates.
With the constraints' derates taken off, the own timing of every one of these
arcs comes within 0.94 ps of the view (column ``no derate`` of
build/handoff_work/compare/CORNER_MODE.txt). The view writes its checks from
the derated timing but its clock-to-output arcs from the delays without
derates, so each output path lacks the 5% derate over its whole length, clock
tree included:

::

    slow_func.txt
    arc                clock      check edge     model       own difference no derate  picked
    xalarm[16]         core_clk   max   rise    589.23    618.68    -29.45    589.22  least slack optimistic
    xalarm[31]         core_clk   min   rise    470.26    447.02     23.24    470.55  least slack optimistic

    slow_func.rpt, xalarm[16] max rise
     101.75  471.50 v u_ports.xalarm[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      43.24  617.70 ^ _19665_/Y (INVx1_ASAP7_75t_R)
       0.97  618.68 ^ xalarm[16] (out)
             618.68   data arrival time

A timer applies a chip's ``set_timing_derate -cell_delay`` to the view's
arcs as to any cell's, and the top's own constraints derate the tile's views
in the same way. With the 5% derate of this project (late 1.05, early 0.95)
on the view, no output arc is optimistic:

.. list-table::
   :header-rows: 1

   * - arc, slow corner
     - view (ps)
     - view with 5% derate (ps)
     - own (ps)
     - difference with derate (ps)
   * - ``xalarm[16]`` latest
     - 589.23
     - 618.69
     - 618.68
     - +0.01
   * - ``xalarm[31]`` earliest
     - 470.26
     - 446.75
     - 447.02
     - -0.27
   * - ``ahb_hrdata[9]`` latest
     - 758.87
     - 796.81
     - 795.83
     - +0.98
   * - ``ahb_hrdata[25]`` earliest
     - 530.34
     - 503.82
     - 504.16
     - -0.34
   * - ``scan_out[7]`` latest
     - 829.42
     - 870.89
     - 870.16
     - +0.73
   * - ``scan_out[27]`` earliest
     - 637.23
     - 605.37
     - 605.57
     - -0.20

The derated column is the view's figure times 1.05 or 0.95. A scratch session
(no project target) that timed the slow view as a single instance with these
derates gave the same
for ``xalarm[16]`` (618.69 ps latest, 534.22 ps earliest against 534.56 ps
own). Over all arcs and corners the derated view is between 0.00 and 0.98 ps
on the safe side.

The view is therefore right only in a chip whose constraints derate the
block's cells by 5%, early and late. A chip that does not would see every
output of the block up to 41 ps early for setup and, at the receiving
registers, up to 40 ps late for hold. The tables were not scaled, because a
chip that derates the block would then count the derate twice.

Not compared
------------

The reset pins, ``test_mode`` and ``scan_en``, the capture and BIST modes,
the clock-tree, pulse-width and period arcs, and slews and loads other than
those of the constraints (no driver, 4 fF) were not compared. Flat timing with
the view in a chip was not run. The work tree held uncommitted changes to
constraints/xpc_top.capture.sdc and flow/settings/xpc_top.tcl during these
runs. Neither compared mode reads the capture constraints, and the settings
change names port buffer cells that only the layout stages place.

Release run
-----------

``make handoff-compare`` ran again in the release run of ``make signoff``
(runs/release.rst), on the layout with the last ECO stage. The setup and
hold arcs of the views agree with the top's own timing within 0.1 ps at every
corner. The clock-to-output arcs are again the only optimistic ones, for the
cause above: 12.7 to 20.5 ps at the fast corner, up to 28.8 ps at the typical
corner and up to 40.7 ps at the slow corner (``scan_out`` in shift), and the
same arcs with the 5% derate applied match within 1 ps.
