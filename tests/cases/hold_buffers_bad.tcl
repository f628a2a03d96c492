# ==========================================================================
# hold_buffers_bad.tcl : database copy padded with hold buffers
# ==========================================================================

# Unconnected delay cells named as repair_timing -hold names its buffers are
# added until they make up 12% of the cells outside the macros.

read_db $::env(SOURCE_DATABASE)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set units  [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} continue
    set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / ($units * $units)}]
}
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
set count [expr {int(ceil(0.12 * $cell_area / $buffer_area))}]

set index 900000
for {set added 0} {$added < $count} {incr added} {
    while {[$block findInst hold$index] ne "NULL"} {
        incr index
    }
    odb::dbInst_create $block $master hold$index
    incr index
}

write_db $::env(BAD_DATABASE)
puts "added $count hold buffers to a copy of $::env(SOURCE_DATABASE)"
