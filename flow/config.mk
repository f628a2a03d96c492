# ==========================================================================
# config.mk : ORFS synthesis settings for teds_demod
# ==========================================================================

export DESIGN_NAME     = teds_demod
export PLATFORM        = sky130hd
export DESIGN_NICKNAME = teds_demod

# --------------------------------------------------------------- sources
# VERILOG_FILES, SDC_FILE and the SRAM views come from flow/Makefile.
export SYNTH_HDL_FRONTEND = slang
export ADDITIONAL_LEFS    = $(SRAM_LEF)
export ADDITIONAL_LIBS    = $(SRAM_LIB)

# --------------------------------------------------------------- synthesis
# ABC's area script maps for delay, and without the stock adder map and
# synth's own ABC pass the adders come out as fast carry logic, not ripple
# chains of full-adder cells.
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 11000
export SYNTH_MEMORY_MAX_BITS  = 4096

# The flow only synthesises; floorplan and placement are in flow/*.tcl.
export SKIP_REPORT_METRICS = 1
