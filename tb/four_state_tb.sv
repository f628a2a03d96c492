// ===========================================================================
// four_state_tb.sv : control outputs known after reset, Icarus
// ===========================================================================

`timescale 1ns/1ps

module four_state_tb;

    localparam real PERIOD          = 12.0;
    localparam int  RESET_CYCLES    = 4;
    localparam int  RESET_ACT_EDGES = 3;
    localparam int  WATCHDOG_CYCLES = 2000;

    localparam logic [7:0] ADDR_ID         = 8'h00;
    localparam logic [7:0] ADDR_CARRIER_EN = 8'h04;
    localparam logic [7:0] ADDR_STATUS     = 8'h08;
    localparam logic [7:0] ADDR_IRQ_EN     = 8'h0C;

    // =======================================================================
    // Ports
    // =======================================================================

    logic        clk            = 1'b0;
    logic        rst_n          = 1'b0;
    logic        aclk_phase     = 1'b0;
    logic        s_axi_aresetn  = 1'b0;

    logic        fe_valid       = 1'b0;
    logic [31:0] fe_data        = '0;
    logic        fe_first       = 1'b0;
    logic        fe_last        = 1'b0;
    logic [1:0]  fe_carrier     = '0;
    logic        llr_ready      = 1'b1;
    logic        apri_valid     = 1'b0;
    logic [29:0] apri_data      = '0;
    logic        apri_last      = 1'b0;
    logic        apri_stop      = 1'b0;
    logic        apri_abort_ack = 1'b0;

    logic        s_axi_awvalid  = 1'b0;
    logic [7:0]  s_axi_awaddr   = '0;
    logic        s_axi_wvalid   = 1'b0;
    logic [31:0] s_axi_wdata    = '0;
    logic [3:0]  s_axi_wstrb    = '0;
    logic        s_axi_bready   = 1'b0;
    logic        s_axi_arvalid  = 1'b0;
    logic [7:0]  s_axi_araddr   = '0;
    logic        s_axi_rready   = 1'b0;

    wire         fe_ready;
    wire         llr_valid;
    wire  [35:0] llr_data;
    wire         llr_last;
    wire  [1:0]  llr_carrier;
    wire  [1:0]  llr_pass;
    wire         llr_abort;
    wire         apri_ready;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         irq;
    wire  [7:0]  scan_out;

    teds_demod dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .aclk_phase     (aclk_phase),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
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
    // Clocks
    // =======================================================================

    always #(PERIOD / 2) clk = ~clk;

    // The chip's divider drives aclk_phase high in alternate cycles. A clk
    // edge is an aclk edge when aclk_phase was high at the previous edge.
    logic phase_sampled = 1'b0;
    logic axi_gate      = 1'b0;
    wire  axi_clk       = clk & axi_gate;

    always @(negedge clk) begin
        aclk_phase <= ~aclk_phase;
    end

    always @(posedge clk) begin
        phase_sampled <= aclk_phase;
    end

    always @(negedge clk) begin
        axi_gate <= phase_sampled;
    end

    // =======================================================================
    // Known-value check
    // =======================================================================

    // A domain has acted once its reset pin was sampled low at three of its
    // edges: two synchronizer stages and the edge that clears the flops.
    // From then on its control outputs are checked at every clk edge.
    int core_low_edges = 0;
    int axi_low_edges  = 0;
    int checked_edges  = 0;
    int unknown_count  = 0;

    task automatic expect_known(input string name, input logic value);
        if ($isunknown(value)) begin
            unknown_count++;
            if (unknown_count <= 20) begin
                $display("FAIL four-state: %s is %b at %0t", name, value, $realtime);
            end
        end
    endtask

    always @(posedge clk) begin
        if (core_low_edges >= RESET_ACT_EDGES) begin
            expect_known("llr_valid",  llr_valid);
            expect_known("llr_last",   llr_last);
            expect_known("llr_abort",  llr_abort);
            expect_known("apri_ready", apri_ready);
        end
        if (axi_low_edges >= RESET_ACT_EDGES) begin
            expect_known("s_axi_awready", s_axi_awready);
            expect_known("s_axi_wready",  s_axi_wready);
            expect_known("s_axi_bvalid",  s_axi_bvalid);
            expect_known("s_axi_arready", s_axi_arready);
            expect_known("s_axi_rvalid",  s_axi_rvalid);
            expect_known("irq",           irq);
        end
        if (core_low_edges >= RESET_ACT_EDGES && axi_low_edges >= RESET_ACT_EDGES) begin
            expect_known("fe_ready", fe_ready);
            checked_edges++;
        end

        if (!rst_n && core_low_edges < RESET_ACT_EDGES) begin
            core_low_edges++;
        end
        if (phase_sampled && !s_axi_aresetn && axi_low_edges < RESET_ACT_EDGES) begin
            axi_low_edges++;
        end
    end

    // =======================================================================
    // Gated clocks while idle
    // =======================================================================

    // Every power gate must close once the core is idle. A gate held open
    // changes no output, so only internal probes show it. An unknown gate
    // output also counts, since a rise to x is a posedge.
    localparam int GATE_COUNT = 14;

    wire [GATE_COUNT-1:0] gated_clocks;

    assign gated_clocks[0]  = dut.u_pipe_gate.gated_clk;
    assign gated_clocks[1]  = dut.u_grid_store.u_pilot_gate.gated_clk;
    assign gated_clocks[2]  = dut.u_anchor_est.u_update_gate.gated_clk;
    assign gated_clocks[3]  = dut.u_grid_store.u_grid_ram0.u_port0_gate.gated_clk;
    assign gated_clocks[4]  = dut.u_grid_store.u_grid_ram1.u_port0_gate.gated_clk;
    assign gated_clocks[5]  = dut.u_grid_store.u_grid_ram2.u_port0_gate.gated_clk;
    assign gated_clocks[6]  = dut.u_grid_store.u_grid_ram3.u_port0_gate.gated_clk;
    assign gated_clocks[7]  = dut.u_soft_remap.u_apri_ram0.u_port0_gate.gated_clk;
    assign gated_clocks[8]  = dut.u_soft_remap.u_apri_ram1.u_port0_gate.gated_clk;
    assign gated_clocks[9]  = dut.u_soft_remap.u_apri_ram2.u_port0_gate.gated_clk;
    assign gated_clocks[10] = dut.u_anchor_est.u_anchor_ram.u_port0_gate.gated_clk;
    assign gated_clocks[11] = dut.u_anchor_est.u_anchor_ram.g_port1_on.u_port1_gate.gated_clk;
    assign gated_clocks[12] = dut.u_anchor_est.u_sums_ram.u_port0_gate.gated_clk;
    assign gated_clocks[13] = dut.u_anchor_est.u_sums_ram.g_port1_on.u_port1_gate.gated_clk;

    string gate_labels [GATE_COUNT] = '{
        "the pipeline clock",
        "the clock of u_grid_store.u_pilot_gate",
        "the clock of u_anchor_est.u_update_gate",
        "the clock of u_grid_store.u_grid_ram0.u_port0_gate",
        "the clock of u_grid_store.u_grid_ram1.u_port0_gate",
        "the clock of u_grid_store.u_grid_ram2.u_port0_gate",
        "the clock of u_grid_store.u_grid_ram3.u_port0_gate",
        "the clock of u_soft_remap.u_apri_ram0.u_port0_gate",
        "the clock of u_soft_remap.u_apri_ram1.u_port0_gate",
        "the clock of u_soft_remap.u_apri_ram2.u_port0_gate",
        "the clock of u_anchor_est.u_anchor_ram.u_port0_gate",
        "the clock of u_anchor_est.u_anchor_ram.g_port1_on.u_port1_gate",
        "the clock of u_anchor_est.u_sums_ram.u_port0_gate",
        "the clock of u_anchor_est.u_sums_ram.g_port1_on.u_port1_gate"
    };

    bit idle_window = 0;
    int idle_edges [GATE_COUNT];

    for (genvar index = 0; index < GATE_COUNT; index++) begin : g_gate_probe
        always @(posedge gated_clocks[index]) begin
            if (idle_window) begin
                idle_edges[index]++;
            end
        end
    end

    task automatic expect_idle_gates(input int cycles);
        int running;
        for (int index = 0; index < GATE_COUNT; index++) begin
            idle_edges[index] = 0;
        end
        idle_window = 1;
        clk_cycles(cycles);
        idle_window = 0;
        running = 0;
        for (int index = 0; index < GATE_COUNT; index++) begin
            if (idle_edges[index] != 0) begin
                $display("FAIL clock-gate: %s ran %0d edges in %0d idle cycles",
                         gate_labels[index], idle_edges[index], cycles);
                running++;
            end
        end
        if (running == 0) begin
            $display("STATUS clock-gate: %0d gated clocks stood still through %0d idle cycles", GATE_COUNT, cycles);
        end
    endtask

    // =======================================================================
    // Drivers
    // =======================================================================

    // Inputs change at falling edges, away from both clocks' rising edges.
    task automatic clk_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic aclk_cycles(input int count);
        repeat (count) @(posedge axi_clk);
        @(negedge clk);
    endtask

    task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
        bit address_done;
        bit data_done;
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = 4'hF;
        s_axi_wvalid  = 1'b1;
        address_done  = 0;
        data_done     = 0;
        while (!(address_done && data_done)) begin
            @(posedge axi_clk);
            if (s_axi_awvalid && s_axi_awready) address_done = 1;
            if (s_axi_wvalid && s_axi_wready)   data_done    = 1;
            @(negedge clk);
            if (address_done) s_axi_awvalid = 1'b0;
            if (data_done)    s_axi_wvalid  = 1'b0;
        end
        s_axi_bready = 1'b1;
        do @(posedge axi_clk); while (!s_axi_bvalid);
        @(negedge clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        do @(posedge axi_clk); while (!s_axi_arready);
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b1;
        do @(posedge axi_clk); while (!s_axi_rvalid);
        data = s_axi_rdata;
        @(negedge clk);
        s_axi_rready = 1'b0;
    endtask

    // A slot of three cells for a disabled carrier is consumed and dropped,
    // which sets a STATUS bit and, with its enable, irq.
    task automatic short_slot();
        for (int index = 0; index < 3; index++) begin
            fe_valid = 1'b1;
            fe_first = (index == 0);
            fe_last  = (index == 2);
            fe_data  = 32'h0102_0304 * (index + 1);
            do @(posedge clk); while (!fe_ready);
            @(negedge clk);
        end
        fe_valid = 1'b0;
        fe_first = 1'b0;
        fe_last  = 1'b0;
    endtask

    task automatic abort_handshake();
        apri_abort_ack = 1'b1;
        clk_cycles(2);
        apri_abort_ack = 1'b0;
        clk_cycles(4);
    endtask

    // =======================================================================
    // Sequence
    // =======================================================================

    logic [31:0] read_data;

    initial begin
        $timeformat(-9, 1, " ns", 10);

        // Both resets from power-up, longer than either minimum
        clk_cycles(2 * RESET_CYCLES + 4);
        rst_n = 1'b1;
        aclk_cycles(1);
        s_axi_aresetn = 1'b1;
        clk_cycles(10);

        // Decoder exchange and registers
        abort_handshake();
        axi_read(ADDR_ID, read_data);
        axi_write(ADDR_IRQ_EN, 32'h3E);
        axi_write(ADDR_CARRIER_EN, 32'h0);
        short_slot();
        clk_cycles(20);
        axi_read(ADDR_STATUS, read_data);
        $display("STATUS after the dropped slot: %h, irq %b", read_data, irq);
        expect_idle_gates(100);

        // Core reset alone, at its minimum length
        rst_n = 1'b0;
        clk_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        clk_cycles(10);
        abort_handshake();

        // AXI reset alone, at its minimum length
        aclk_cycles(1);
        s_axi_aresetn = 1'b0;
        aclk_cycles(RESET_CYCLES);
        s_axi_aresetn = 1'b1;
        clk_cycles(10);
        axi_read(ADDR_STATUS, read_data);
        clk_cycles(10);

        expect_idle_gates(100);

        if (checked_edges == 0) begin
            $display("FAIL four-state: no edge was checked");
        end else if (unknown_count == 0) begin
            $display("PASS four-state: control outputs known at %0d clk edges after reset", checked_edges);
        end else begin
            $display("FAIL four-state: %0d unknown samples over %0d clk edges", unknown_count, checked_edges);
        end
        $finish;
    end

    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        $display("FAIL four-state: watchdog after %0d clk cycles", WATCHDOG_CYCLES);
        $finish;
    end

endmodule
