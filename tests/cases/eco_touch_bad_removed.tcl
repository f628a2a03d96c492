# ==========================================================================
# eco_touch_bad_removed.tcl : one base cell removed from the ECO
# ==========================================================================

# The first logic cell of the base is removed, in memory only.

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *__decap_* [$master getName]]} continue
    if {[$base_block findInst [$inst getName]] eq "NULL"} continue
    set name [$inst getName]
    odb::dbInst_destroy $inst
    puts "damage: $name removed in memory"
    return
}
puts "damage: no cell to remove"
