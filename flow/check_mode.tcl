# ==========================================================================
# check_mode.tcl : one mode's constraints on the placed database
# ==========================================================================

source flow/load.tcl

set mode $::env(MODE)
read_views
read_db $build/3_1_place_global.odb
read_constraints constraints/teds_demod_$mode.sdc
check_constraints

estimate_parasitics -placement
puts [format "%s: setup WNS at ss %.3f ns, hold WNS at ff %.3f ns" $mode \
    [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ff -min]]
