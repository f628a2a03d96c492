# ==========================================================================
# place_global.tcl : timing-driven global placement and scan stitching
# ==========================================================================

source flow/load.tcl
load_stage 2_5_pdn

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The placer's own repair only weights nets here. Its buffers are not kept,
# because they raise the density target until the placement diverges, and
# resize.tcl repairs the placed netlist instead. Its two virtual repairs
# take most of the stage's time, and CI leaves them out because none of its
# checks on this database judges timing.
if {$::env(PLACE_TIMING_DRIVEN)} {
    global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
} else {
    global_placement -density $place_density
}

source flow/scan_stitch.tcl

# Legal positions here let the floorplan check judge the keep-outs on this
# database. The cells move again after repair.
detailed_placement

check_constraints
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_global
