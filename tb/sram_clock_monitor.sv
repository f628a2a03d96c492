// ===========================================================================
// sram_clock_monitor.sv : SRAM port clock stops and idle edges
// ===========================================================================

`timescale 1ns/1ps

module sram_clock_monitor #(
    parameter bit ACTIVE = 1'b1
) (
    input logic clk,
    input logic rst_n_sync,
    input logic select,
    input logic port_clk,
    input logic sampled_csb
);

    localparam real SETTLE_NS    = 0.5;
    localparam int  DETAIL_LINES = 3;

    string path;

    initial begin
        path = $sformatf("%m");
    end

    // =======================================================================
    // Inputs as each clk edge saw them
    // =======================================================================

    logic select_edge      = 1'b0;
    logic select_edge_last = 1'b0;
    logic reset_edge       = 1'b0;

    always @(posedge clk) begin
        select_edge      <= select;
        select_edge_last <= select_edge;
        reset_edge       <= ~rst_n_sync;
    end

    // =======================================================================
    // Port clock edges
    // =======================================================================

    int port_rises = 0;

    always @(posedge port_clk) begin
        port_rises++;
    end

    // =======================================================================
    // Judgement after each clk edge
    // =======================================================================

    // Each edge is judged shortly after it, once the macro has sampled and
    // the flops have settled. The port clock level then shows whether the
    // gate passed the edge, whatever order the simulator ran the two
    // clocks' processes in. Checks start at the first edge that sees the
    // core reset, since the state before it is arbitrary. The bench holds
    // test_mode low, so an edge passed on the test enable counts as idle.
    bit     armed            = 1'b0;
    bit     clocked_last     = 1'b0;
    bit     sample_valid     = 1'b0;
    int     rises_judged     = 0;
    longint clk_edges        = 0;
    longint clocked_edges    = 0;
    longint selected_edges   = 0;
    longint stops            = 0;
    int     stop_faults      = 0;
    int     unsampled_faults = 0;
    int     unclocked_faults = 0;
    int     idle_faults      = 0;
    int     sample_faults    = 0;
    int     extra_faults     = 0;

    function automatic void report(input string kind, input int count);
        if (count <= DETAIL_LINES) begin
            $display("SRAM-CLOCK-FAULT %s %s %0.1f", path, kind, $realtime);
        end
    endfunction

    always @(posedge clk) begin
        bit clocked;
        bit expected;

        #(SETTLE_NS);
        if (ACTIVE) begin
            clocked  = port_clk === 1'b1;
            expected = select_edge | select_edge_last | reset_edge;
            clk_edges++;
            if (clocked) begin
                clocked_edges++;
            end
            if (select_edge) begin
                selected_edges++;
            end
            if (reset_edge) begin
                armed = 1'b1;
            end

            if (armed) begin
                if (port_rises - rises_judged != int'(clocked)) begin
                    extra_faults++;
                    report("extra", extra_faults);
                end
                if (select_edge && !clocked) begin
                    unclocked_faults++;
                    report("unclocked", unclocked_faults);
                end
                if (clocked && !expected) begin
                    idle_faults++;
                    report("idle", idle_faults);
                end
                if (clocked && sampled_csb !== !select_edge) begin
                    sample_faults++;
                    report("sample", sample_faults);
                end
                if (!clocked && clocked_last) begin
                    stops++;
                    if (sampled_csb !== 1'b1) begin
                        stop_faults++;
                        report("stop", stop_faults);
                    end
                end
                if (!clocked && !sample_valid) begin
                    unsampled_faults++;
                    report("unsampled", unsampled_faults);
                end
            end

            if (clocked) begin
                sample_valid = 1'b1;
            end
            clocked_last = clocked;
            rises_judged = port_rises;
        end
    end

    // =======================================================================
    // Summary
    // =======================================================================

    final begin
        if (ACTIVE) begin
            $write("SRAM-CLOCK-PORT %s armed %0d edges %0d clocked %0d selected %0d stops %0d",
                   path, armed, clk_edges, clocked_edges, selected_edges, stops);
            $display(" stop %0d unsampled %0d unclocked %0d idle %0d sample %0d extra %0d",
                     stop_faults, unsampled_faults, unclocked_faults, idle_faults, sample_faults, extra_faults);
        end
    end

endmodule

// ===========================================================================
// Binding into every SRAM wrapper
// ===========================================================================

// The sampled select is the macro model's own input register, so the check
// judges what the macro latched rather than what the wrapper drove.
bind sram_512x32 sram_clock_monitor #(
    .ACTIVE (1'b1)
) u_port0_monitor (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .select      (p0_cs),
    .port_clk    (port0_clk),
    .sampled_csb (u_macro.csb0_reg)
);

// Port 1 only where the wrapper clocks it
bind sram_512x32 sram_clock_monitor #(
    .ACTIVE (USE_PORT1)
) u_port1_monitor (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .select      (p1_cs),
    .port_clk    (port1_clk),
    .sampled_csb (u_macro.csb1_reg)
);
