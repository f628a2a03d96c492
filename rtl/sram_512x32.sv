// ===========================================================================
// sram_512x32.sv : 512x32 SRAM wrapper with gated port clocks
// ===========================================================================

module sram_512x32 #(
    parameter bit USE_PORT1 = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n_sync,
    input  logic        test_mode,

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

    // =======================================================================
    // Port clock gates
    // =======================================================================

    // A gate passes the edge of a selected access and the edge after it. The
    // macro holds the row open while its clock is low after a selected edge,
    // so the clock may only stop once an edge has sampled the port
    // deselected. The last-select flop has no reset, and the gate stays open
    // while the core is held in reset, so a reset in mid-access and power-up
    // end with a deselected edge too.
    logic port0_cs_last;
    logic port0_enable;
    logic port0_clk;

    always_ff @(posedge clk) begin
        port0_cs_last <= p0_cs;
    end

    assign port0_enable = p0_cs | port0_cs_last | ~rst_n_sync;

    clock_gate u_port0_gate (
        .clk         (clk),
        .enable      (port0_enable),
        .test_enable (test_mode),
        .gated_clk   (port0_clk)
    );

    // Port 1 connection
    // An unused port keeps its pins at fixed levels and returns zero, so the
    // netlist has no floating macro input and no undriven read data.
    logic        port1_clk;
    logic        port1_csb;
    logic [8:0]  port1_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] port1_dout;
    /* verilator lint_on UNUSEDSIGNAL */

    if (USE_PORT1) begin : g_port1_on
        logic port1_cs_last;
        logic port1_enable;

        always_ff @(posedge clk) begin
            port1_cs_last <= p1_cs;
        end

        assign port1_enable = p1_cs | port1_cs_last | ~rst_n_sync;

        clock_gate u_port1_gate (
            .clk         (clk),
            .enable      (port1_enable),
            .test_enable (test_mode),
            .gated_clk   (port1_clk)
        );

        assign port1_csb  = ~p1_cs;
        assign port1_addr = p1_addr;
        assign p1_rdata   = port1_dout;
    end else begin : g_port1_off
        assign port1_clk  = 1'b0;
        assign port1_csb  = 1'b1;
        assign port1_addr = 9'd0;
        assign p1_rdata   = 32'd0;
    end

    // =======================================================================
    // Macro
    // =======================================================================

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (port0_clk),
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
