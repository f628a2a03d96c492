# ==========================================================================
# place_detail.tcl : legalization and placed timing
# ==========================================================================

source flow/load.tcl
load_stage 3_2_resize

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
check_constraints
source flow/report_place.tcl

save_stage 3_3_place_detail
