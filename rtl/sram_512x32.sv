// ===========================================================================
// sram_512x32.sv : 512x32 SRAM wrapper, one read-write and one read port
// ===========================================================================

module sram_512x32 #(
    parameter bit USE_PORT1 = 1'b1
) (
    input  logic        clk,

    input  logic        p0_cs,
    input  logic        p0_we,
    input  logic [3:0]  p0_wmask,
    input  logic [8:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,

    // Port 1 inputs are left unread when USE_PORT1 is 0
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        p1_cs,
    input  logic [8:0]  p1_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] p1_rdata
);

    logic        port1_clk;
    logic        port1_csb;
    logic [8:0]  port1_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] port1_dout;
    /* verilator lint_on UNUSEDSIGNAL */

    // Port 1 connection
    // An unused port keeps its pins at fixed levels and returns zero, so the
    // netlist has no floating macro input and no undriven read data.
    if (USE_PORT1) begin : g_port1_on
        assign port1_clk  = clk;
        assign port1_csb  = ~p1_cs;
        assign port1_addr = p1_addr;
        assign p1_rdata   = port1_dout;
    end else begin : g_port1_off
        assign port1_clk  = 1'b0;
        assign port1_csb  = 1'b1;
        assign port1_addr = 9'd0;
        assign p1_rdata   = 32'd0;
    end

    // Macro
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_cs),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (port1_clk),
        .csb1   (port1_csb),
        .addr1  (port1_addr),
        .dout1  (port1_dout)
    );

endmodule
