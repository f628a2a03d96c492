# ==========================================================================
# write_def.tcl : DEF of a database, for the layout picture
# ==========================================================================

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
