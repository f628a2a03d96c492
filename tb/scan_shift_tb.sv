// ===========================================================================
// scan_shift_tb.sv : shift-mode flush of every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int    CHAINS     = 8;
    localparam real   PERIOD     = 50.0;
    localparam int    MAX_CYCLES = 16384;

    // Each chain's stream is a run of BOUND bits, one walking one and then
    // BOUND zeros. BOUND is at least the longest chain, so the walking one
    // always leaves the chain before the end.
    int bound;
    int total;

    logic              clk = 1'b0;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    // =======================================================================
    // Design
    // =======================================================================

    // Functional inputs are held at their idle levels. They reach the flops
    // only through the D side of the scan mux, which shift mode deselects.
    teds_demod dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .aclk_phase     (1'b1),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .fe_valid       (1'b0),
        .fe_ready       (),
        .fe_data        (32'd0),
        .fe_first       (1'b0),
        .fe_last        (1'b0),
        .fe_carrier     (2'd0),
        .llr_valid      (),
        .llr_ready      (1'b0),
        .llr_data       (),
        .llr_last       (),
        .llr_carrier    (),
        .llr_pass       (),
        .llr_abort      (),
        .apri_valid     (1'b0),
        .apri_ready     (),
        .apri_data      (30'd0),
        .apri_last      (1'b0),
        .apri_stop      (1'b0),
        .apri_abort_ack (1'b0),
        .s_axi_aresetn  (1'b1),
        .s_axi_awvalid  (1'b0),
        .s_axi_awready  (),
        .s_axi_awaddr   (8'd0),
        .s_axi_wvalid   (1'b0),
        .s_axi_wready   (),
        .s_axi_wdata    (32'd0),
        .s_axi_wstrb    (4'd0),
        .s_axi_bvalid   (),
        .s_axi_bready   (1'b0),
        .s_axi_bresp    (),
        .s_axi_arvalid  (1'b0),
        .s_axi_arready  (),
        .s_axi_araddr   (8'd0),
        .s_axi_rvalid   (),
        .s_axi_rready   (1'b0),
        .s_axi_rdata    (),
        .s_axi_rresp    (),
        .irq            ()
    );

    // =======================================================================
    // Stimulus
    // =======================================================================

    // Chains 0 to 3 shift 0011 and chains 4 to 7 shift 00001111, each at
    // its own phase, so no two chains carry the same run and crossed chains
    // show up as mismatches.
    function automatic logic stream_bit(int chain, int index);
        int half_period;
        half_period = chain < 4 ? 2 : 4;
        if (index < bound) begin
            return logic'(((index + chain % 4) / half_period) % 2);
        end
        return logic'(index == bound);
    endfunction

    logic [CHAINS-1:0] observed [MAX_CYCLES];

    initial begin
        if (!$value$plusargs("bound=%d", bound)) begin
            $display("FAIL scan shift: no +bound given");
            $finish;
        end
        total = 2 * bound + 1;
        if (total > MAX_CYCLES) begin
            $display("FAIL scan shift: +bound=%0d is over the stream buffer", bound);
            $finish;
        end
    end

    always #(PERIOD / 2) clk = ~clk;

    // scan_out is sampled and scan_in driven at each falling edge, so
    // observed[k] is the state left by rising edge k - 1.
    initial begin
        scan_in = '0;
        #1;
        for (int index = 0; index < total; index++) begin
            @(negedge clk);
            observed[index] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stream_bit(chain, index);
            end
        end
        report();
        $finish;
    end

    // =======================================================================
    // Chain lengths and comparison
    // =======================================================================

    // The length is the delay of the walking one, which is the last one in
    // the stream. Every later bit must then match the stream at that delay.
    task automatic report();
        for (int chain = 0; chain < CHAINS; chain++) begin
            int last_one;
            int length;
            int mismatches;
            int first_bad;
            last_one = -1;
            for (int index = 0; index < total; index++) begin
                if (observed[index][chain] === 1'b1) begin
                    last_one = index;
                end
            end
            length = last_one - bound;
            if (last_one < 0 || length < 1) begin
                $display("CHAIN %0d NOT_FOUND", chain);
                continue;
            end
            mismatches = 0;
            first_bad  = -1;
            for (int index = length; index < total; index++) begin
                if (observed[index][chain] !== stream_bit(chain, index - length)) begin
                    mismatches++;
                    if (first_bad < 0) begin
                        first_bad = index;
                    end
                end
            end
            $display("CHAIN %0d LENGTH %0d MISMATCHES %0d FIRST_BAD %0d", chain, length, mismatches, first_bad);
        end
        $display("SCAN SHIFT DONE %0d cycles at %0.1f ns", total, PERIOD);
    endtask

endmodule
