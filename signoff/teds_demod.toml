# ==========================================================================
# teds_demod.toml : sign-off configuration of the implementation
# ==========================================================================

include = "signoff/teds_demod.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"
def   = "build/flow/final.def"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/teds_demod_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/teds_demod_shift.sdc"]

# ==========================================================================
# Port budgets outside the specification's modes
# ==========================================================================

# The chains are unused in func, and their ports get half the period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# In shift the functional ports keep their func budgets, all against clk.
[[timing.port]]
name      = "fe_*"
modes     = ["shift"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name      = "llr_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "apri_*"
modes     = ["shift"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 12.0]

[[timing.port]]
name      = "aclk_phase"
modes     = ["shift"]
input_ns  = [0.0, 6.0]

# ==========================================================================
# SRAM
# ==========================================================================

# The run-time copy of the LEF gives each input pin a gate area, so that
# antenna repair protects the nets into the macro.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no kit cell meets; they are held to the SDC's 1.5 ns"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops at the floorplan and stitched into eight chains after global placement"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset, synchronized by u_core_reset"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds rst_n through the shift"
