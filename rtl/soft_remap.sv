// ===========================================================================
// soft_remap.sv : a-priori LLR store, symbol decision and weight
// ===========================================================================

module soft_remap (
    input  logic               clk,
    input  logic               rst_n_sync,
    input  logic               test_mode,

    // Slot configuration
    input  logic [1:0]         cfg_mod,

    // Issue
    input  logic               iss_valid,
    input  logic [5:0]         iss_t,
    input  logic [5:0]         iss_k,
    input  logic [10:0]        iss_d,
    input  logic               iss_pilot,
    input  logic               iss_first_pass,

    // Upload
    input  logic               apri_wr_valid,
    input  logic [10:0]        apri_wr_d,
    input  logic [29:0]        apri_wr_data,

    // Pass-1 LLRs of the cell issued nine cycles earlier
    input  logic               llr_cell_valid,
    input  logic [35:0]        llr_cell,

    // Symbol level and weight
    output logic               cnt_valid,
    output logic signed [3:0]  cnt_level_i,
    output logic signed [3:0]  cnt_level_q,
    output logic [6:0]         cnt_w
);

    // -----------------------------------------------------------------------
    // Soft-bit codes
    // -----------------------------------------------------------------------

    // An LLR is carried as {sign, min(|l|, 6)}, since T(l) is 64 from |l| = 6
    // on. Magnitude 7 never occurs.
    localparam int SLOTS = 6;

    // T(l) for |l| = 7 down to 0, seven bits each
    localparam logic [55:0] SOFT_MAGNITUDE = {7'd64, 7'd64, 7'd63, 7'd62, 7'd58, 7'd49, 7'd30, 7'd0};

    function automatic logic [3:0] llr_code(input logic signed [5:0] llr);
        logic [5:0] magnitude;
        magnitude = llr[5] ? 6'(-llr) : 6'(llr);
        if (magnitude > 6'd6) begin
            magnitude = 6'd6;
        end
        return {llr[5], magnitude[2:0]};
    endfunction

    // Gray level magnitude of a dimension from the signs of its b1 and b2
    function automatic logic [2:0] level_magnitude(input logic [1:0] modulation,
                                                   input logic       b1_neg,
                                                   input logic       b2_neg);
        logic [2:0] magnitude;
        case (modulation)
            2'd0:    magnitude = 3'd1;
            2'd1:    magnitude = b1_neg ? 3'd3 : 3'd1;
            default: begin
                case ({b1_neg, b2_neg})
                    2'b00:   magnitude = 3'd3;
                    2'b01:   magnitude = 3'd1;
                    2'b10:   magnitude = 3'd5;
                    default: magnitude = 3'd7;
                endcase
            end
        endcase
        return magnitude;
    endfunction

    // -----------------------------------------------------------------------
    // A-priori RAMs
    // -----------------------------------------------------------------------

    // Uploads and pass reads never overlap, so the write simply takes the
    // port when it is valid.
    logic              apri_read;
    logic [2:0]        ram_cs;
    logic [8:0]        ram_addr;
    logic [31:0]       ram_wdata;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]       ram_rdata [3];
    logic [31:0]       ram_port1_rdata [3];
    /* verilator lint_on UNUSEDSIGNAL */

    assign apri_read = iss_valid & ~iss_pilot & ~iss_first_pass;
    assign ram_addr  = apri_wr_valid ? apri_wr_d[8:0] : iss_d[8:0];
    assign ram_wdata = {2'b00, apri_wr_data};

    always_comb begin
        for (int m = 0; m < 3; m++) begin
            ram_cs[m] = (apri_wr_valid & (apri_wr_d[10:9] == 2'(m)))
                      | (apri_read & (iss_d[10:9] == 2'(m)));
        end
    end

    sram_512x32 #(.USE_PORT1(1'b0)) u_apri_ram0 (
        .clk        (clk),
        .rst_n_sync (rst_n_sync),
        .test_mode  (test_mode),
        .p0_cs      (ram_cs[0]),
        .p0_we      (apri_wr_valid),
        .p0_wmask   (4'hf),
        .p0_addr    (ram_addr),
        .p0_wdata   (ram_wdata),
        .p0_rdata   (ram_rdata[0]),
        .p1_cs      (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   (ram_port1_rdata[0])
    );

    sram_512x32 #(.USE_PORT1(1'b0)) u_apri_ram1 (
        .clk        (clk),
        .rst_n_sync (rst_n_sync),
        .test_mode  (test_mode),
        .p0_cs      (ram_cs[1]),
        .p0_we      (apri_wr_valid),
        .p0_wmask   (4'hf),
        .p0_addr    (ram_addr),
        .p0_wdata   (ram_wdata),
        .p0_rdata   (ram_rdata[1]),
        .p1_cs      (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   (ram_port1_rdata[1])
    );

    sram_512x32 #(.USE_PORT1(1'b0)) u_apri_ram2 (
        .clk        (clk),
        .rst_n_sync (rst_n_sync),
        .test_mode  (test_mode),
        .p0_cs      (ram_cs[2]),
        .p0_we      (apri_wr_valid),
        .p0_wmask   (4'hf),
        .p0_addr    (ram_addr),
        .p0_wdata   (ram_wdata),
        .p0_rdata   (ram_rdata[2]),
        .p1_cs      (1'b0),
        .p1_addr    (9'd0),
        .p1_rdata   (ram_port1_rdata[2])
    );

    // -----------------------------------------------------------------------
    // Cell line
    // -----------------------------------------------------------------------

    // Index c holds the cell issued c cycles earlier.
    logic [9:0]  cell_valid;
    logic [9:0]  cell_pilot;
    logic [9:0]  cell_first;
    logic [1:0]  ram_select0;
    logic [1:0]  ram_select1;
    logic [1:0]  pilot_sign0;
    logic [1:0]  pilot_sign1;
    logic [1:0]  pilot_row;
    logic        pilot_i_neg;
    logic        pilot_q_neg;

    assign pilot_row = iss_t == 6'd33 ? 2'd2 : (iss_t == 6'd17 ? 2'd1 : 2'd0);

    pilot_rom u_pilot_rom (
        .k       (iss_k),
        .j       (pilot_row),
        .p_i_neg (pilot_i_neg),
        .p_q_neg (pilot_q_neg)
    );

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            cell_valid <= '0;
        end else begin
            cell_valid <= {cell_valid[8:0], iss_valid};
        end
    end

    always_ff @(posedge clk) begin
        cell_pilot  <= {cell_pilot[8:0], iss_pilot};
        cell_first  <= {cell_first[8:0], iss_first_pass};
        ram_select0 <= iss_d[10:9];
        ram_select1 <= ram_select0;
        pilot_sign0 <= {pilot_q_neg, pilot_i_neg};
        pilot_sign1 <= pilot_sign0;
    end

    // -----------------------------------------------------------------------
    // Read capture and codes
    // -----------------------------------------------------------------------

    // A code word holds slot i in bits [4 i + 3 : 4 i]
    logic [29:0]             apri_word [3];
    logic [29:0]             apri_selected;
    logic [4*SLOTS-1:0]      apri_codes;
    logic [4*SLOTS-1:0]      pilot_codes;
    logic [4*SLOTS-1:0]      code_line [2:9];

    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            apri_word[m] <= ram_rdata[m][29:0];
        end
    end

    assign apri_selected = apri_word[ram_select1];

    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            apri_codes[4 * slot +: 4] = llr_code(6'(signed'(apri_selected[5 * slot +: 5])));
        end
        pilot_codes        = '0;
        pilot_codes[3:0]   = {pilot_sign1[0], 3'd6};
        pilot_codes[15:12] = {pilot_sign1[1], 3'd6};
    end

    // A pilot enters as a certain 4-QAM symbol, so X = 64 p and w = 64 fall
    // out of the same datapath.
    always_ff @(posedge clk) begin
        code_line[2] <= cell_pilot[1] ? pilot_codes : apri_codes;
        for (int c = 3; c <= 9; c++) begin
            code_line[c] <= code_line[c - 1];
        end
    end

    // -----------------------------------------------------------------------
    // Level and weight magnitude
    // -----------------------------------------------------------------------

    logic                    use_llr;
    logic [3:0]              codes [SLOTS];
    logic [2:0]              weight_candidates [SLOTS];
    logic [1:0]              modulation;
    logic [2:0]              pair_minimum [3];
    logic [2:0]              weight_minimum;
    logic [2:0]              magnitude_i;
    logic [2:0]              magnitude_q;
    logic signed [3:0]       level_i;
    logic signed [3:0]       level_q;
    logic                    level_valid;
    logic signed [3:0]       level_i_q;
    logic signed [3:0]       level_q_q;
    logic [2:0]              weight_magnitude;

    assign use_llr    = cell_first[9] & ~cell_pilot[9] & llr_cell_valid;
    assign modulation = cell_pilot[9] ? 2'd0 : (cfg_mod == 2'd3 ? 2'd2 : cfg_mod);

    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            codes[slot] = use_llr ? llr_code(llr_cell[6 * slot +: 6]) : code_line[9][4 * slot +: 4];
        end
    end

    // Slots the modulation leaves out enter the minimum as 7
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            weight_candidates[slot] = codes[slot][2:0];
        end
        if (modulation == 2'd0) begin
            weight_candidates[1] = 3'd7;
            weight_candidates[4] = 3'd7;
        end
        if (modulation != 2'd2) begin
            weight_candidates[2] = 3'd7;
            weight_candidates[5] = 3'd7;
        end
        for (int pair = 0; pair < 3; pair++) begin
            pair_minimum[pair] = weight_candidates[pair] < weight_candidates[pair + 3]
                               ? weight_candidates[pair] : weight_candidates[pair + 3];
        end
        weight_minimum = pair_minimum[0] < pair_minimum[1] ? pair_minimum[0] : pair_minimum[1];
        weight_minimum = weight_minimum < pair_minimum[2] ? weight_minimum : pair_minimum[2];
    end

    // The sums take X = 64 L, so only the signed level L goes on. A zero
    // LLR counts as bit 0, and its soft bit of 0 gives the cell no weight.
    assign magnitude_i = level_magnitude(modulation, codes[1][3], codes[2][3]);
    assign magnitude_q = level_magnitude(modulation, codes[4][3], codes[5][3]);
    assign level_i     = codes[0][3] ? -signed'({1'b0, magnitude_i}) : signed'({1'b0, magnitude_i});
    assign level_q     = codes[3][3] ? -signed'({1'b0, magnitude_q}) : signed'({1'b0, magnitude_q});

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            level_valid <= 1'b0;
        end else begin
            level_valid <= cell_valid[9];
        end
    end

    always_ff @(posedge clk) begin
        level_i_q        <= level_i;
        level_q_q        <= level_q;
        weight_magnitude <= weight_minimum;
    end

    // -----------------------------------------------------------------------
    // Symbol level
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            cnt_valid <= 1'b0;
        end else begin
            cnt_valid <= level_valid;
        end
    end

    // The level and weight hold until the next cell, so the residual can
    // use them for both branches without a hold of its own.
    always_ff @(posedge clk) begin
        if (level_valid) begin
            cnt_level_i <= level_i_q;
            cnt_level_q <= level_q_q;
            cnt_w       <= SOFT_MAGNITUDE[7 * weight_magnitude +: 7];
        end
    end

endmodule
