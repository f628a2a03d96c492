# ==========================================================================
# taps.tcl : row cuts around macros and well taps
# ==========================================================================

source flow/load.tcl
load_stage 2_3_pins

tapcell -distance 14 -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_4_taps
