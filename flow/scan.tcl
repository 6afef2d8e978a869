source flow/setup.tcl
load_stage grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# The twin has two more pins, so each flop is made anew under its own name
# with the same connections, then its SE pin joins scan_en.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin ""
    foreach {plain scan} $scan_swap {
        if {[string match $plain* [$master getName]]} {
            set twin [$db findMaster [string map [list $plain $scan] [$master getName]]]
        }
    }
    if {$twin eq ""} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend kept $inst
        }
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops take their scan twin"

foreach inst $kept {
    puts "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
}
if {[llength $kept] > 0} {
    error "[llength $kept] sequential cells have no scan twin"
}

save_stage scan
