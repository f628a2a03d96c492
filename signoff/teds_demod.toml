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
# Power
# ==========================================================================

# Power at the sustained workload, func at tt, with the SRAM port gates and
# the register gates in place
[[goal]]
figure = "power_mw"
max    = 104.0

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
# Benches
# ==========================================================================

# Weak a-priori LLRs: one slot a run, 16-QAM and 64-QAM with correct uploads
# of magnitude 1 or 2. Passes 3 and 4 must decide no worse than pass 1,
# because an anchor that is already right gets no correction whatever the
# weights.
[[extra_bench]]
top      = "weak_apri_tb"
files    = ["tb/weak_apri_tb.sv"]
plusargs = ["+slot=0", "+slot=1", "+slot=2"]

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

# ==========================================================================
# Registers that synthesis ties or merges
# ==========================================================================

# Every Gray level of the hard symbol is odd (1, 3, 5 or 7 in magnitude), so
# synthesis ties bit 0 of the level registers, of their copies and of their
# squares, and bit 1 of the sum of two odd squares, to 1. Bit 0 of a
# product of an anchor operand with a level is then that operand's bit 0,
# so the two products of one operand share one register. The rtl check
# pairs none of these; what they feed rests on its random runs.
[[retimed]]
registers = ["cnt_level_i[0]", "cnt_level_q[0]",
             "u_anchor_est.level_late_i[0]", "u_anchor_est.level_late_q[0]",
             "u_anchor_est.symbol_mid[0]", "u_anchor_est.symbol_mid[4]",
             "u_anchor_est.square_i[0]", "u_anchor_est.square_q[0]", "u_anchor_est.square_sum[1]",
             "u_anchor_est.hl_iq[0]", "u_anchor_est.hl_qi[0]",
             "u_anchor_est.vp_iq[0]", "u_anchor_est.vp_qi[0]"]
reason = "synthesis ties bits of the odd Gray level to 1 and merges bit 0 of the products with a level"

# ==========================================================================
# Structure
# ==========================================================================

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp", "s_axi_rdata[21]", "s_axi_rdata[24]", "s_axi_rdata[31]"]
reason = "every access is answered OKAY, and no register of the map has bit 21, 24 or 31 set"

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[3]",
          "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word-aligned and no register has writable bits above bit 20"
