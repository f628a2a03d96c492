# ==========================================================================
# clock_tree_wires_bad.tcl : a clock net named after its driver
# ==========================================================================

# The first trunk buffer's output net takes the buffer's own name, as the
# tree stage names its nets before the finish stage renames them apart, so
# the extracted SPEF of that net is not read back.

set trunk [$block findInst clock_trunk_1]
if {$trunk eq "NULL"} {
    puts "damage: no clock_trunk_1"
    exit 1
}
set net [[$trunk findITerm X] getNet]
$net rename clock_trunk_1
puts "damage: [$net getName] is the name of its driver"
