# ==========================================================================
# taps.tcl : row cuts around macros and well taps
# ==========================================================================

source flow/load.tcl
load_stage 2_3_pins

tapcell -distance 14 -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo_y

# ==========================================================================
# Closed strip
# ==========================================================================

# The tap command ignores placement blockages. Rows under a hard one would
# hold neither cells nor taps, so they are cut back to its west edge, and
# the taps on them go too.
source flow/cut_rows.tcl
cut_rows_at_blockages

save_stage 2_4_taps
