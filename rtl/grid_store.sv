// ===========================================================================
// grid_store.sv : slot grid RAMs and pilot tap
// ===========================================================================

module grid_store (
    input  logic        clk,
    input  logic        rst_n_sync,
    input  logic        test_mode,

    // Cell writes during the load
    input  logic        load_write,
    input  logic [10:0] load_n,
    input  logic [31:0] load_data,
    input  logic        load_pilot,
    input  logic [5:0]  load_k,
    input  logic [1:0]  load_j,
    input  logic        load_start,

    // Cell reads during a pass
    input  logic        iss_valid,
    input  logic [10:0] iss_n,
    output logic [31:0] cell_y,

    // Pilot cells to the anchor estimator
    output logic        ld_start,
    output logic        ld_pilot_valid,
    output logic [5:0]  ld_k,
    output logic [1:0]  ld_j,
    output logic [31:0] ld_y
);

    // =======================================================================
    // Grid RAMs
    // =======================================================================

    // Cell n is word n[8:0] of RAM n[10:9]. A load and a pass never overlap,
    // so port 0 serves both.
    logic [3:0]  ram_select;
    logic [8:0]  ram_address;
    logic [31:0] ram_rdata [4];
    logic [31:0] read_word [4];
    logic [1:0]  bank_stage0;
    logic [1:0]  bank_stage1;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            ram_select[r] = (load_write & (load_n[10:9] == 2'(r))) | (iss_valid & (iss_n[10:9] == 2'(r)));
        end
    end

    assign ram_address = load_write ? load_n[8:0] : iss_n[8:0];

    // Port 1 is not used and is tied off inside the wrapper
    /* verilator lint_off PINCONNECTEMPTY */
    sram_512x32 #(
        .USE_PORT1 (1'b0)
    ) u_grid_ram0 (
        .clk        (clk),
        .rst_n_sync (rst_n_sync),
        .test_mode  (test_mode),
        .p0_cs      (ram_select[0]),
        .p0_we      (load_write),
        .p0_wmask   (4'hF),
        .p0_addr    (ram_address),
        .p0_wdata   (load_data),
        .p0_rdata   (ram_rdata[0]),
        .p1_cs      (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   ()
    );

    sram_512x32 #(
        .USE_PORT1 (1'b0)
    ) u_grid_ram1 (
        .clk        (clk),
        .rst_n_sync (rst_n_sync),
        .test_mode  (test_mode),
        .p0_cs      (ram_select[1]),
        .p0_we      (load_write),
        .p0_wmask   (4'hF),
        .p0_addr    (ram_address),
        .p0_wdata   (load_data),
        .p0_rdata   (ram_rdata[1]),
        .p1_cs      (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   ()
    );

    sram_512x32 #(
        .USE_PORT1 (1'b0)
    ) u_grid_ram2 (
        .clk        (clk),
        .rst_n_sync (rst_n_sync),
        .test_mode  (test_mode),
        .p0_cs      (ram_select[2]),
        .p0_we      (load_write),
        .p0_wmask   (4'hF),
        .p0_addr    (ram_address),
        .p0_wdata   (load_data),
        .p0_rdata   (ram_rdata[2]),
        .p1_cs      (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   ()
    );

    sram_512x32 #(
        .USE_PORT1 (1'b0)
    ) u_grid_ram3 (
        .clk        (clk),
        .rst_n_sync (rst_n_sync),
        .test_mode  (test_mode),
        .p0_cs      (ram_select[3]),
        .p0_we      (load_write),
        .p0_wmask   (4'hF),
        .p0_addr    (ram_address),
        .p0_wdata   (load_data),
        .p0_rdata   (ram_rdata[3]),
        .p1_cs      (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =======================================================================
    // Read data
    // =======================================================================

    // Each RAM output has its own capture register with nothing in front of
    // it, because the data arrives only half a cycle before the edge. The
    // bank is selected after the registers. The capture registers run on the
    // free clock, like the RAM clock pins: those of the north-east RAM are
    // the farthest sinks of the tree and hang on a trunk tap without a gate
    // (Architecture Plan, section 8).
    always_ff @(posedge clk) begin
        for (int r = 0; r < 4; r++) begin
            read_word[r] <= ram_rdata[r];
        end
    end

    always_ff @(posedge clk) begin
        bank_stage0 <= iss_n[10:9];
        bank_stage1 <= bank_stage0;
    end

    assign cell_y = read_word[bank_stage1];

    // =======================================================================
    // Pilot tap
    // =======================================================================

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            ld_start       <= 1'b0;
            ld_pilot_valid <= 1'b0;
        end else begin
            ld_start       <= load_start;
            ld_pilot_valid <= load_write & load_pilot;
        end
    end

    // The pilot sample registers load only on pilot writes, the cycles in
    // which the anchor estimator reads them.
    logic pilot_clk;

    clock_gate u_pilot_gate (
        .clk         (clk),
        .enable      (load_write & load_pilot),
        .test_enable (test_mode),
        .gated_clk   (pilot_clk)
    );

    always_ff @(posedge pilot_clk) begin
        ld_k <= load_k;
        ld_j <= load_j;
        ld_y <= load_data;
    end

endmodule
