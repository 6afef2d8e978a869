foreach {name value} $argv {
    set $name $value
}

# Every cell is barred but the spare groups' kinds and the plain twin of
# the spare flop, so that the change maps onto spares alone.
read_liberty {*}$cell_libs
set_dont_use *
unset_dont_use $kinds

read_rtl -top $top {*}$rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc $sdc
synthesize -effort high

write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
