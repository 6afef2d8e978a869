source flow/stitch.tcl

set block [ord::get_db_block]

# four chains, one quarter of the tile each, west to east
# A quarter holds about 900 flops, so strips of about 50 keep the hops near
# a micron.
set chains 4
set sites [lsort -integer -index 1 [scan_flops $block]]
set count [llength $sites]
for {set chain 0} {$chain < $chains} {incr chain} {
    set quarter [lrange $sites [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set strips [expr {2 * max(1, round([llength $quarter] / 100.0))}]
    set flops [snake $quarter $strips]
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    stitch_chain $block $head $flops [$block findBTerm "scan_out\[$chain\]"]
    puts "scan: chain $chain holds [llength $flops] flops in $strips strips"
}
