// ===========================================================================
// soft_remap.sv : a-priori LLR store and soft symbol former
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

    // Soft symbol and weight
    output logic               cnt_valid,
    output logic signed [9:0]  cnt_s_i,
    output logic signed [9:0]  cnt_s_q,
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

    function automatic logic signed [7:0] soft_bit(input logic [3:0] code);
        logic signed [7:0] magnitude;
        magnitude = signed'({1'b0, SOFT_MAGNITUDE[7 * code[2:0] +: 7]});
        return code[3] ? -magnitude : magnitude;
    endfunction

    function automatic logic [3:0] llr_code(input logic signed [5:0] llr);
        logic [5:0] magnitude;
        magnitude = llr[5] ? 6'(-llr) : 6'(llr);
        if (magnitude > 6'd6) begin
            magnitude = 6'd6;
        end
        return {llr[5], magnitude[2:0]};
    endfunction

    // -----------------------------------------------------------------------
    // Level tables
    // -----------------------------------------------------------------------

    // The soft level is (t0 m) >>> 6, with m = 64 for 4-QAM, 128 - t1 for
    // 16-QAM and 256 - 2 t1 + ((t1 t2) >>> 6) for 64-QAM.
    // Entry i of a table is bits [9 i + 8 : 9 i]
    function automatic logic [143:0] level16_table();
        logic [143:0] table_value;
        for (int c1 = 0; c1 < 16; c1++) begin
            table_value[9 * c1 +: 9] = 9'(128 - int'(soft_bit(4'(c1))));
        end
        return table_value;
    endfunction

    function automatic logic [2303:0] level64_table();
        logic [2303:0] table_value;
        int            t1;
        int            t2;
        for (int c1 = 0; c1 < 16; c1++) begin
            for (int c2 = 0; c2 < 16; c2++) begin
                t1 = int'(soft_bit(4'(c1)));
                t2 = int'(soft_bit(4'(c2)));
                table_value[9 * (16 * c1 + c2) +: 9] = 9'(256 - 2 * t1 + ((t1 * t2) >>> 6));
            end
        end
        return table_value;
    endfunction

    localparam logic [143:0]  LEVEL16_TABLE = level16_table();
    localparam logic [2303:0] LEVEL64_TABLE = level64_table();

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

    // A pilot enters as a certain 4-QAM symbol, so S = 64 p and w = 64 fall
    // out of the same datapath.
    always_ff @(posedge clk) begin
        code_line[2] <= cell_pilot[1] ? pilot_codes : apri_codes;
        for (int c = 3; c <= 9; c++) begin
            code_line[c] <= code_line[c - 1];
        end
    end

    // -----------------------------------------------------------------------
    // Level, soft bit and weight magnitude
    // -----------------------------------------------------------------------

    logic                    use_llr;
    logic [3:0]              codes [SLOTS];
    logic [2:0]              weight_candidates [SLOTS];
    logic [1:0]              modulation;
    logic [2:0]              pair_minimum [3];
    logic [2:0]              weight_minimum;
    logic [8:0]              level_i;
    logic [8:0]              level_q;
    logic                    level_valid;
    logic signed [7:0]       soft_i;
    logic signed [7:0]       soft_q;
    logic [8:0]              level_i_q;
    logic [8:0]              level_q_q;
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

    always_comb begin
        case (modulation)
            2'd0: begin
                level_i = 9'd64;
                level_q = 9'd64;
            end
            2'd1: begin
                level_i = LEVEL16_TABLE[9 * codes[1] +: 9];
                level_q = LEVEL16_TABLE[9 * codes[4] +: 9];
            end
            default: begin
                level_i = LEVEL64_TABLE[9 * {codes[1], codes[2]} +: 9];
                level_q = LEVEL64_TABLE[9 * {codes[4], codes[5]} +: 9];
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            level_valid <= 1'b0;
        end else begin
            level_valid <= cell_valid[9];
        end
    end

    always_ff @(posedge clk) begin
        soft_i           <= soft_bit(codes[0]);
        soft_q           <= soft_bit(codes[3]);
        level_i_q        <= level_i;
        level_q_q        <= level_q;
        weight_magnitude <= weight_minimum;
    end

    // -----------------------------------------------------------------------
    // Soft symbol
    // -----------------------------------------------------------------------

    logic signed [17:0] product_i;
    logic signed [17:0] product_q;

    assign product_i = soft_i * signed'({1'b0, level_i_q});
    assign product_q = soft_q * signed'({1'b0, level_q_q});

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            cnt_valid <= 1'b0;
        end else begin
            cnt_valid <= level_valid;
        end
    end

    // The symbol and weight hold until the next cell, so the residual can
    // use them for both branches without a hold of its own.
    always_ff @(posedge clk) begin
        if (level_valid) begin
            cnt_s_i <= 10'(product_i >>> 6);
            cnt_s_q <= 10'(product_q >>> 6);
            cnt_w   <= SOFT_MAGNITUDE[7 * weight_magnitude +: 7];
        end
    end

endmodule
