// ===========================================================================
// teds_demod.sv : turbo-equalizing slot demodulator top level
// ===========================================================================

module teds_demod #(
    parameter int CHEST_WIDTH = 10
) (
    // Clock, reset and AXI clock phase
    input  logic        clk,
    input  logic        rst_n,
    input  logic        aclk_phase,

    // Test
    // scan_en and scan_in reach the flops only after scan insertion
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out,

    // Front end
    input  logic        fe_valid,
    output logic        fe_ready,
    input  logic [31:0] fe_data,
    input  logic        fe_first,
    input  logic        fe_last,
    input  logic [1:0]  fe_carrier,

    // LLR output
    output logic        llr_valid,
    input  logic        llr_ready,
    output logic [35:0] llr_data,
    output logic        llr_last,
    output logic [1:0]  llr_carrier,
    output logic [1:0]  llr_pass,
    output logic        llr_abort,

    // A-priori input
    input  logic        apri_valid,
    output logic        apri_ready,
    input  logic [29:0] apri_data,
    input  logic        apri_last,
    input  logic        apri_stop,
    input  logic        apri_abort_ack,

    // AXI4-Lite
    input  logic        s_axi_aresetn,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [7:0]  s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [7:0]  s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    // Interrupt
    output logic        irq
);

    localparam int CW = CHEST_WIDTH;

    // =======================================================================
    // Clocks and resets
    // =======================================================================

    logic aclk;
    logic aclk_tick;
    logic pipe_clk;
    logic pipe_active;
    logic pipe_enable;
    logic core_rst_n;
    logic axi_rst_n;

    // The chip's divider phase is registered once and opens the gate for the
    // next clk edge, so aclk keeps the chip's AXI phase through any reset.
    always_ff @(posedge clk) begin
        aclk_tick <= aclk_phase;
    end

    clock_gate u_aclk_gate (
        .clk         (clk),
        .enable      (aclk_tick),
        .test_enable (test_mode),
        .gated_clk   (aclk)
    );

    // The pass pipeline is clocked while a pass runs and while the core is
    // held in reset, so that its synchronous resets still act.
    always_ff @(posedge clk) begin
        pipe_enable <= pipe_active | ~core_rst_n;
    end

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (test_mode),
        .gated_clk   (pipe_clk)
    );

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_axi_reset (
        .clk       (aclk),
        .rst_in_n  (s_axi_aresetn),
        .test_mode (test_mode),
        .rst_out_n (axi_rst_n)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // =======================================================================
    // Internal signals
    // =======================================================================

    // Register file
    logic [3:0]  carrier_en;
    logic [20:0] carrier_cfg0;
    logic [20:0] carrier_cfg1;
    logic [20:0] carrier_cfg2;
    logic [20:0] carrier_cfg3;
    logic [15:0] weight_floor;
    logic        w1c_pulse;
    logic [5:1]  w1c_mask;
    logic [6:0]  status;
    logic [15:0] drop_count;

    // Slot configuration
    logic [1:0]  cfg_bw;
    logic [1:0]  cfg_mod;
    logic [7:0]  cfg_scale;
    logic [4:0]  cfg_shift;
    logic [15:0] cfg_weight_floor;
    logic [1:0]  slot_carrier;
    logic [1:0]  pass_index;

    // Grid load
    logic        load_write;
    logic [10:0] load_n;
    logic [31:0] load_data;
    logic        load_pilot;
    logic [5:0]  load_k;
    logic [1:0]  load_j;
    logic        load_start;
    logic        ld_start;
    logic        ld_pilot_valid;
    logic [5:0]  ld_k;
    logic [1:0]  ld_j;
    logic [31:0] ld_y;

    // Issue bundle
    logic        iss_valid;
    logic [10:0] iss_n;
    logic [5:0]  iss_t;
    logic [5:0]  iss_k;
    logic [10:0] iss_d;
    logic        iss_pilot;
    logic        iss_last_data;
    logic        iss_first_pass;

    // Pass pipeline
    logic [31:0]          cell_y;
    logic signed [CW:0]   h0_i;
    logic signed [CW:0]   h0_q;
    logic signed [CW:0]   h1_i;
    logic signed [CW:0]   h1_q;
    logic                 llr_cell_valid;
    logic [35:0]          llr_cell;
    logic                 cnt_valid;
    logic signed [3:0]    cnt_level_i;
    logic signed [3:0]    cnt_level_q;
    logic [6:0]           cnt_w;
    logic                 llr_sent;
    logic                 upd_start;
    logic                 upd_done;

    // A-priori store
    logic        apri_wr_valid;
    logic [10:0] apri_wr_d;
    logic [29:0] apri_wr_data;

    // =======================================================================
    // Units
    // =======================================================================

    pass_seq u_pass_seq (
        .clk              (clk),
        .rst_n_sync       (core_rst_n),
        .axi_rst_n_sync   (axi_rst_n),
        .aclk_tick        (aclk_tick),
        .fe_valid         (fe_valid),
        .fe_ready         (fe_ready),
        .fe_data          (fe_data),
        .fe_first         (fe_first),
        .fe_last          (fe_last),
        .fe_carrier       (fe_carrier),
        .apri_valid       (apri_valid),
        .apri_ready       (apri_ready),
        .apri_data        (apri_data),
        .apri_last        (apri_last),
        .apri_stop        (apri_stop),
        .apri_abort_ack   (apri_abort_ack),
        .llr_abort        (llr_abort),
        .carrier_en       (carrier_en),
        .carrier_cfg0     (carrier_cfg0),
        .carrier_cfg1     (carrier_cfg1),
        .carrier_cfg2     (carrier_cfg2),
        .carrier_cfg3     (carrier_cfg3),
        .weight_floor     (weight_floor),
        .w1c_pulse        (w1c_pulse),
        .w1c_mask         (w1c_mask),
        .status           (status),
        .drop_count       (drop_count),
        .load_write       (load_write),
        .load_n           (load_n),
        .load_data        (load_data),
        .load_pilot       (load_pilot),
        .load_k           (load_k),
        .load_j           (load_j),
        .load_start       (load_start),
        .iss_valid        (iss_valid),
        .iss_n            (iss_n),
        .iss_t            (iss_t),
        .iss_k            (iss_k),
        .iss_d            (iss_d),
        .iss_pilot        (iss_pilot),
        .iss_last_data    (iss_last_data),
        .iss_first_pass   (iss_first_pass),
        .cfg_bw           (cfg_bw),
        .cfg_mod          (cfg_mod),
        .cfg_scale        (cfg_scale),
        .cfg_shift        (cfg_shift),
        .cfg_weight_floor (cfg_weight_floor),
        .slot_carrier     (slot_carrier),
        .pass_index       (pass_index),
        .llr_sent         (llr_sent),
        .upd_start        (upd_start),
        .upd_done         (upd_done),
        .pipe_active      (pipe_active),
        .apri_wr_valid    (apri_wr_valid),
        .apri_wr_d        (apri_wr_d),
        .apri_wr_data     (apri_wr_data)
    );

    grid_store u_grid_store (
        .clk            (clk),
        .rst_n_sync     (core_rst_n),
        .test_mode      (test_mode),
        .load_write     (load_write),
        .load_n         (load_n),
        .load_data      (load_data),
        .load_pilot     (load_pilot),
        .load_k         (load_k),
        .load_j         (load_j),
        .load_start     (load_start),
        .iss_valid      (iss_valid),
        .iss_n          (iss_n),
        .cell_y         (cell_y),
        .ld_start       (ld_start),
        .ld_pilot_valid (ld_pilot_valid),
        .ld_k           (ld_k),
        .ld_j           (ld_j),
        .ld_y           (ld_y)
    );

    // The sums are cleared well inside the shortest load, and the pipeline
    // keeps its own cell flags, so ld_clear_done and h_valid are not used.
    /* verilator lint_off PINCONNECTEMPTY */
    anchor_est #(
        .CHEST_WIDTH (CW)
    ) u_anchor_est (
        .clk              (clk),
        .rst_n_sync       (core_rst_n),
        .test_mode        (test_mode),
        .cfg_bw           (cfg_bw),
        .cfg_mod          (cfg_mod),
        .cfg_weight_floor (cfg_weight_floor),
        .iss_valid        (iss_valid),
        .iss_t            (iss_t),
        .iss_k            (iss_k),
        .ld_start         (ld_start),
        .ld_pilot_valid   (ld_pilot_valid),
        .ld_k             (ld_k),
        .ld_j             (ld_j),
        .ld_y             (ld_y),
        .ld_clear_done    (),
        .cell_y           (cell_y),
        .cnt_valid        (cnt_valid),
        .cnt_level_i      (cnt_level_i),
        .cnt_level_q      (cnt_level_q),
        .cnt_w            (cnt_w),
        .h_valid          (),
        .h0_i             (h0_i),
        .h0_q             (h0_q),
        .h1_i             (h1_i),
        .h1_q             (h1_q),
        .upd_start        (upd_start),
        .upd_done         (upd_done)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    soft_remap u_soft_remap (
        .clk            (clk),
        .rst_n_sync     (core_rst_n),
        .test_mode      (test_mode),
        .cfg_mod        (cfg_mod),
        .iss_valid      (iss_valid),
        .iss_t          (iss_t),
        .iss_k          (iss_k),
        .iss_d          (iss_d),
        .iss_pilot      (iss_pilot),
        .iss_first_pass (iss_first_pass),
        .apri_wr_valid  (apri_wr_valid),
        .apri_wr_d      (apri_wr_d),
        .apri_wr_data   (apri_wr_data),
        .llr_cell_valid (llr_cell_valid),
        .llr_cell       (llr_cell),
        .cnt_valid      (cnt_valid),
        .cnt_level_i    (cnt_level_i),
        .cnt_level_q    (cnt_level_q),
        .cnt_w          (cnt_w)
    );

    mrc_eq #(
        .CHEST_WIDTH (CW)
    ) u_mrc_eq (
        .clk            (clk),
        .pipe_clk       (pipe_clk),
        .rst_n_sync     (core_rst_n),
        .cfg_mod        (cfg_mod),
        .cfg_scale      (cfg_scale),
        .cfg_shift      (cfg_shift),
        .slot_carrier   (slot_carrier),
        .pass_index     (pass_index),
        .iss_valid      (iss_valid),
        .iss_pilot      (iss_pilot),
        .iss_last_data  (iss_last_data),
        .cell_y         (cell_y),
        .h0_i           (h0_i),
        .h0_q           (h0_q),
        .h1_i           (h1_i),
        .h1_q           (h1_q),
        .llr_cell_valid (llr_cell_valid),
        .llr_cell       (llr_cell),
        .llr_valid      (llr_valid),
        .llr_ready      (llr_ready),
        .llr_data       (llr_data),
        .llr_last       (llr_last),
        .llr_carrier    (llr_carrier),
        .llr_pass       (llr_pass),
        .llr_sent       (llr_sent)
    );

    // The interrupt is formed inside the register file
    /* verilator lint_off PINCONNECTEMPTY */
    axi_regs u_axi_regs (
        .aclk           (aclk),
        .axi_rst_n_sync (axi_rst_n),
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
        .irq            (irq),
        .carrier_en     (carrier_en),
        .carrier_cfg0   (carrier_cfg0),
        .carrier_cfg1   (carrier_cfg1),
        .carrier_cfg2   (carrier_cfg2),
        .carrier_cfg3   (carrier_cfg3),
        .weight_floor   (weight_floor),
        .irq_en         (),
        .w1c_pulse      (w1c_pulse),
        .w1c_mask       (w1c_mask),
        .status         (status),
        .drop_count     (drop_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
