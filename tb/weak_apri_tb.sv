// ===========================================================================
// weak_apri_tb.sv : anchor refinement under weak a-priori LLRs
// ===========================================================================

`timescale 1ns/1ps

module weak_apri_tb;

    // =======================================================================
    // Constants
    // =======================================================================

    localparam int MAX_CELLS       = 1632;
    localparam int MAX_DATA        = 1488;
    localparam int MAX_PASSES      = 4;
    localparam int WATCHDOG_CYCLES = 40000;

    localparam string CASE_FOLDER = "tests/cases/weak_apri/";

    localparam logic [7:0] ADDR_CARRIER_EN  = 8'h04;
    localparam logic [7:0] ADDR_STATUS      = 8'h08;
    localparam logic [7:0] ADDR_CARRIER_CFG = 8'h20;

    localparam logic [31:0] ST_BUSY      = 32'h01;
    localparam logic [31:0] ST_SLOT_DONE = 32'h02;
    localparam logic [31:0] ST_OTHERS    = 32'h7C;

    // =======================================================================
    // Ports
    // =======================================================================

    logic        clk            = 1'b0;
    logic        rst_n          = 1'b0;
    logic        aclk_phase     = 1'b0;
    logic        test_mode      = 1'b0;
    logic        scan_en        = 1'b0;
    logic [7:0]  scan_in        = 8'd0;
    logic [7:0]  scan_out;

    logic        fe_valid       = 1'b0;
    logic        fe_ready;
    logic [31:0] fe_data        = 32'd0;
    logic        fe_first       = 1'b0;
    logic        fe_last        = 1'b0;
    logic [1:0]  fe_carrier     = 2'd0;

    logic        llr_valid;
    logic        llr_ready      = 1'b1;
    logic [35:0] llr_data;
    logic        llr_last;
    logic [1:0]  llr_carrier;
    logic [1:0]  llr_pass;
    logic        llr_abort;

    logic        apri_valid     = 1'b0;
    logic        apri_ready;
    logic [29:0] apri_data      = 30'd0;
    logic        apri_last      = 1'b0;
    logic        apri_stop      = 1'b0;
    logic        apri_abort_ack = 1'b0;

    logic        s_axi_aresetn  = 1'b0;
    logic        s_axi_awvalid  = 1'b0;
    logic        s_axi_awready;
    logic [7:0]  s_axi_awaddr   = 8'd0;
    logic        s_axi_wvalid   = 1'b0;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata    = 32'd0;
    logic [3:0]  s_axi_wstrb    = 4'd0;
    logic        s_axi_bvalid;
    logic        s_axi_bready   = 1'b0;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid  = 1'b0;
    logic        s_axi_arready;
    logic [7:0]  s_axi_araddr   = 8'd0;
    logic        s_axi_rvalid;
    logic        s_axi_rready   = 1'b0;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        irq;

    // =======================================================================
    // Design
    // =======================================================================

    teds_demod dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .aclk_phase     (aclk_phase),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .fe_valid       (fe_valid),
        .fe_ready       (fe_ready),
        .fe_data        (fe_data),
        .fe_first       (fe_first),
        .fe_last        (fe_last),
        .fe_carrier     (fe_carrier),
        .llr_valid      (llr_valid),
        .llr_ready      (llr_ready),
        .llr_data       (llr_data),
        .llr_last       (llr_last),
        .llr_carrier    (llr_carrier),
        .llr_pass       (llr_pass),
        .llr_abort      (llr_abort),
        .apri_valid     (apri_valid),
        .apri_ready     (apri_ready),
        .apri_data      (apri_data),
        .apri_last      (apri_last),
        .apri_stop      (apri_stop),
        .apri_abort_ack (apri_abort_ack),
        .s_axi_aresetn  (s_axi_aresetn),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .irq            (irq)
    );

    // =======================================================================
    // Run settings and reporting
    // =======================================================================

    real period_ns   = 12.0;
    real half_period = 6.0;
    real drive_delay = 3.0;
    int  slot        = -1;
    int  errors      = 0;
    int  edge_index  = 0;

    function automatic void fail(string reason);
        $display("BENCH FAIL weak_apri slot %0d at %0.1f ns (clk edge %0d): %s", slot, $realtime, edge_index, reason);
        errors++;
    endfunction

    // The run ends only when the calling process yields, so it stops here
    // to keep later steps from printing after the verdict.
    task automatic finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL weak_apri slot %0d: %0d errors", slot, errors);
        $finish;
        wait (1'b0);
    endtask

    // Clock
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 12.0;
        half_period = period_ns / 2.0;
        drive_delay = period_ns / 4.0;
        forever #(half_period) clk = !clk;
    end

    // A clk edge is an aclk edge when aclk_phase was high at the edge before.
    // Readers at an edge see phase_sampled before its update at that edge.
    logic phase_sampled = 1'b0;

    always @(posedge clk)
        phase_sampled <= aclk_phase;

    always @(posedge clk) begin
        #(drive_delay);
        aclk_phase = !aclk_phase;
    end

    // =======================================================================
    // Slot files
    // =======================================================================

    // Each array is one bit wider than its words and starts at all ones, so
    // the spare bit shows which words the file did not fill.
    logic [32:0] config_words [8]                      = '{default: '1};
    logic [32:0] grid_words   [MAX_CELLS]              = '{default: '1};
    logic [32:0] sent_words   [MAX_DATA]               = '{default: '1};
    logic [32:0] apri_words   [MAX_PASSES * MAX_DATA]  = '{default: '1};

    int carrier;
    int bandwidth;
    int modulation;
    int passes;
    int scale;
    int shift;
    int allowance;
    int nsc;
    int cells;
    int data_cells;
    logic [5:0] used_slots;

    task automatic load_slot();
        string prefix;
        prefix = $sformatf("%sslot%0d_", CASE_FOLDER, slot);
        $readmemh({prefix, "config.hex"}, config_words);
        if (config_words[6][32] || !config_words[7][32]) begin
            fail($sformatf("%sconfig.hex does not hold exactly 7 words", prefix));
            finish_run();
        end

        carrier    = int'(config_words[0]);
        bandwidth  = int'(config_words[1]);
        modulation = int'(config_words[2]);
        passes     = int'(config_words[3]);
        scale      = int'(config_words[4]);
        shift      = int'(config_words[5]);
        allowance  = int'(config_words[6]);
        if (carrier > 3 || bandwidth > 3 || modulation > 3 || passes < 3 || passes > MAX_PASSES
            || scale > 255 || shift > 31) begin
            fail($sformatf("%sconfig.hex is not a usable configuration", prefix));
            finish_run();
        end

        nsc        = bandwidth == 3 ? 48 : 8 << bandwidth;
        cells      = 34 * nsc;
        data_cells = 31 * nsc;
        case (modulation)
            0:       used_slots = 6'b001001;
            1:       used_slots = 6'b011011;
            default: used_slots = 6'b111111;
        endcase

        $readmemh({prefix, "grid.hex"}, grid_words);
        $readmemh({prefix, "bits.hex"}, sent_words);
        $readmemh({prefix, "apri.hex"}, apri_words);
        if (grid_words[cells - 1][32] || (cells < MAX_CELLS && !grid_words[cells][32]))
            fail($sformatf("%sgrid.hex does not hold exactly %0d words", prefix, cells));
        if (sent_words[data_cells - 1][32] || (data_cells < MAX_DATA && !sent_words[data_cells][32]))
            fail($sformatf("%sbits.hex does not hold exactly %0d words", prefix, data_cells));
        if (apri_words[passes * data_cells - 1][32]
            || (passes * data_cells < MAX_PASSES * MAX_DATA && !apri_words[passes * data_cells][32]))
            fail($sformatf("%sapri.hex does not hold exactly %0d words", prefix, passes * data_cells));
        if (errors > 0)
            finish_run();
    endtask

    // =======================================================================
    // Decisions
    // =======================================================================

    int wrong_by_pass [MAX_PASSES] = '{default: 0};
    int llr_pass_index = 0;
    int llr_word_index = 0;

    // A zero LLR favours neither bit, so it counts as a wrong decision.
    function automatic int wrong_decisions(logic [35:0] word, logic [5:0] sent);
        logic signed [5:0] llr;
        int count;
        count = 0;
        for (int i = 0; i < 6; i++) begin
            llr = word[6*i +: 6];
            if (used_slots[i] && (sent[i] ? llr >= 0 : llr <= 0))
                count++;
        end
        return count;
    endfunction

    always @(posedge clk) begin : llr_monitor
        edge_index = edge_index + 1;
        if (llr_valid && llr_ready) begin
            if (llr_pass_index >= passes) begin
                fail($sformatf("LLR word after the last pass (llr_data 0x%09h)", llr_data));
            end else begin
                if (llr_pass !== 2'(llr_pass_index))
                    fail($sformatf("pass %0d data cell %0d: llr_pass %0d", llr_pass_index + 1, llr_word_index, llr_pass));
                if (llr_carrier !== 2'(carrier))
                    fail($sformatf("pass %0d data cell %0d: llr_carrier %0d, expected %0d",
                                   llr_pass_index + 1, llr_word_index, llr_carrier, carrier));
                if (llr_last !== (llr_word_index == data_cells - 1))
                    fail($sformatf("pass %0d data cell %0d: llr_last %0b", llr_pass_index + 1, llr_word_index, llr_last));
                wrong_by_pass[llr_pass_index] += wrong_decisions(llr_data, sent_words[llr_word_index][5:0]);
                llr_word_index++;
                if (llr_word_index == data_cells) begin
                    llr_word_index = 0;
                    llr_pass_index++;
                end
            end
        end
    end

    // =======================================================================
    // Resets
    // =======================================================================

    // Both resets are low from power-up for their minimum length: rst_n at
    // 4 clk edges and s_axi_aresetn at 4 aclk edges.
    task automatic power_on();
        int clk_edges;
        int aclk_edges;
        int waited;
        clk_edges  = 0;
        aclk_edges = 0;
        while (!rst_n || !s_axi_aresetn) begin
            @(posedge clk);
            clk_edges++;
            if (phase_sampled)
                aclk_edges++;
            #(drive_delay);
            if (clk_edges == 4)
                rst_n = 1'b1;
            if (aclk_edges == 4)
                s_axi_aresetn = 1'b1;
        end

        // Abort handshake
        waited = 0;
        apri_abort_ack = 1'b1;
        do begin
            @(posedge clk);
            waited++;
            if (waited > 400) begin
                fail("llr_abort still high 400 cycles after apri_abort_ack was raised");
                finish_run();
            end
        end while (llr_abort);
        #(drive_delay);
        apri_abort_ack = 1'b0;
    endtask

    // =======================================================================
    // AXI4-Lite master
    // =======================================================================

    task automatic aclk_tick();
        do @(posedge clk); while (!phase_sampled);
    endtask

    task automatic axi_write(input logic [7:0] address, input logic [31:0] value);
        bit address_done;
        bit data_done;
        bit response_done;
        int waited;
        address_done  = 1'b0;
        data_done     = 1'b0;
        response_done = 1'b0;
        waited        = 0;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = value;
        s_axi_wstrb   = 4'hF;
        s_axi_bready  = 1'b1;
        while (!response_done) begin
            aclk_tick();
            if (s_axi_awvalid && s_axi_awready)
                address_done = 1'b1;
            if (s_axi_wvalid && s_axi_wready)
                data_done = 1'b1;
            if (s_axi_bvalid && s_axi_bready) begin
                response_done = 1'b1;
                if (s_axi_bresp !== 2'b00)
                    fail($sformatf("write to 0x%02h answered with bresp %0d", address, s_axi_bresp));
            end
            waited++;
            if (waited > 200) begin
                fail($sformatf("write to 0x%02h not answered in 200 aclk cycles", address));
                finish_run();
            end
            #(drive_delay);
            if (address_done)
                s_axi_awvalid = 1'b0;
            if (data_done)
                s_axi_wvalid = 1'b0;
        end
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [7:0] address, output logic [31:0] value);
        bit address_done;
        bit response_done;
        int waited;
        address_done  = 1'b0;
        response_done = 1'b0;
        waited        = 0;
        value         = 32'd0;
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        s_axi_rready  = 1'b1;
        while (!response_done) begin
            aclk_tick();
            if (s_axi_arvalid && s_axi_arready)
                address_done = 1'b1;
            if (s_axi_rvalid && s_axi_rready) begin
                response_done = 1'b1;
                value         = s_axi_rdata;
                if (s_axi_rresp !== 2'b00)
                    fail($sformatf("read of 0x%02h answered with rresp %0d", address, s_axi_rresp));
            end
            waited++;
            if (waited > 200) begin
                fail($sformatf("read of 0x%02h not answered in 200 aclk cycles", address));
                finish_run();
            end
            #(drive_delay);
            if (address_done)
                s_axi_arvalid = 1'b0;
        end
        s_axi_rready = 1'b0;
    endtask

    // =======================================================================
    // Slot
    // =======================================================================

    task automatic configure();
        logic [7:0]  address;
        logic [31:0] value;
        logic [31:0] readback;
        address = ADDR_CARRIER_CFG + 8'(4 * carrier);
        value   = {11'd0, 5'(shift), 8'(scale), 2'd0, 2'(passes - 1), 2'(modulation), 2'(bandwidth)};
        axi_write(ADDR_CARRIER_EN, 32'hF);
        axi_write(address, value);
        axi_read(address, readback);
        if (readback !== value)
            fail($sformatf("CARRIER_CFG%0d reads 0x%08h after writing 0x%08h", carrier, readback, value));
    endtask

    task automatic present_cell(int n);
        fe_valid   = 1'b1;
        fe_data    = grid_words[n][31:0];
        fe_first   = n == 0;
        fe_last    = n == cells - 1;
        fe_carrier = 2'(carrier);
    endtask

    task automatic send_grid();
        int n;
        int waited;
        n      = 0;
        waited = 0;
        present_cell(0);
        while (n < cells) begin
            @(posedge clk);
            if (fe_valid && fe_ready)
                n++;
            waited++;
            if (waited > 4 * cells) begin
                fail($sformatf("fe_ took %0d of %0d cells in %0d cycles", n, cells, waited));
                finish_run();
            end
            #(drive_delay);
            if (n < cells)
                present_cell(n);
        end
        fe_valid = 1'b0;
        fe_first = 1'b0;
        fe_last  = 1'b0;
    endtask

    task automatic present_word(int pass, int d);
        apri_valid = 1'b1;
        apri_data  = apri_words[pass * data_cells + d][29:0];
        apri_last  = d == data_cells - 1;
        apri_stop  = 1'b0;
    endtask

    // Every pass, the last one included, is answered by a continue sequence.
    task automatic answer_pass(int pass);
        int d;
        int waited;
        waited = 0;
        while (llr_pass_index <= pass) begin
            @(posedge clk);
            #(drive_delay);
            waited++;
            if (waited > 8 * cells) begin
                fail($sformatf("pass %0d sent %0d of %0d LLR words", pass + 1, llr_word_index, data_cells));
                finish_run();
            end
        end

        d      = 0;
        waited = 0;
        present_word(pass, 0);
        while (d < data_cells) begin
            @(posedge clk);
            if (apri_valid && apri_ready)
                d++;
            waited++;
            if (waited > 8 * cells) begin
                fail($sformatf("upload after pass %0d: %0d of %0d words taken", pass + 1, d, data_cells));
                finish_run();
            end
            #(drive_delay);
            if (d < data_cells)
                present_word(pass, d);
        end
        apri_valid = 1'b0;
        apri_last  = 1'b0;
    endtask

    task automatic check_slot_end();
        logic [31:0] status;
        repeat (8) @(posedge clk);
        #(drive_delay);
        axi_read(ADDR_STATUS, status);
        if ((status & (ST_BUSY | ST_SLOT_DONE | ST_OTHERS)) !== ST_SLOT_DONE)
            fail($sformatf("STATUS 0x%02h after the last upload, expected SLOT_DONE alone", status));
    endtask

    task automatic judge_passes();
        int limit;
        limit = wrong_by_pass[0] + allowance;
        for (int p = 0; p < passes; p++)
            $display("slot %0d pass %0d: %0d wrong decisions of %0d", slot, p + 1, wrong_by_pass[p],
                     data_cells * $countones(used_slots));
        for (int p = 2; p < passes; p++) begin
            if (wrong_by_pass[p] > limit)
                fail($sformatf("pass %0d has %0d wrong decisions, more than pass 1 (%0d) and its allowance of %0d",
                               p + 1, wrong_by_pass[p], wrong_by_pass[0], allowance));
        end
    endtask

    // =======================================================================
    // Sequencer
    // =======================================================================

    initial begin : sequencer
        $timeformat(-9, 1, " ns", 10);
        if (!$value$plusargs("slot=%d", slot)) begin
            fail("no +slot=N given");
            finish_run();
        end
        load_slot();
        $display("slot %0d: carrier %0d, modulation %0d, %0d passes, SCALE %0d, SHIFT %0d, allowance %0d",
                 slot, carrier, modulation, passes, scale, shift, allowance);

        fork
            begin
                repeat (WATCHDOG_CYCLES) @(posedge clk);
                fail($sformatf("watchdog: no verdict after %0d clk cycles", WATCHDOG_CYCLES));
                finish_run();
            end
        join_none

        power_on();
        configure();
        send_grid();
        for (int p = 0; p < passes; p++)
            answer_pass(p);
        check_slot_end();
        judge_passes();
        finish_run();
    end

endmodule
