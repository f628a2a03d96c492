// ===========================================================================
// anchor_est.sv : channel anchors, interpolation and refinement sums
// ===========================================================================

module anchor_est #(
    parameter int CHEST_WIDTH = 12
) (
    input  logic                         clk,
    input  logic                         rst_n_sync,
    input  logic                         test_mode,

    // Slot configuration
    input  logic [1:0]                   cfg_bw,
    input  logic [1:0]                   cfg_mod,
    input  logic [15:0]                  cfg_weight_floor,

    // Issue
    input  logic                         iss_valid,
    input  logic [5:0]                   iss_t,
    input  logic [5:0]                   iss_k,

    // Load
    input  logic                         ld_start,
    input  logic                         ld_pilot_valid,
    input  logic [5:0]                   ld_k,
    input  logic [1:0]                   ld_j,
    input  logic [31:0]                  ld_y,
    output logic                         ld_clear_done,

    // Cell samples and symbol levels
    input  logic [31:0]                  cell_y,
    input  logic                         cnt_valid,
    input  logic signed [3:0]            cnt_level_i,
    input  logic signed [3:0]            cnt_level_q,
    input  logic [6:0]                   cnt_w,

    // Channel estimates
    output logic                         h_valid,
    output logic signed [CHEST_WIDTH:0]  h0_i,
    output logic signed [CHEST_WIDTH:0]  h0_q,
    output logic signed [CHEST_WIDTH:0]  h1_i,
    output logic signed [CHEST_WIDTH:0]  h1_q,

    // Anchor update
    input  logic                         upd_start,
    output logic                         upd_done
);

    localparam int CW = CHEST_WIDTH;
    localparam int F  = CHEST_WIDTH - 9;

    // -----------------------------------------------------------------------
    // Tables
    // -----------------------------------------------------------------------

    // Entry i of a table is bits [9 i + 8 : 9 i]

    // Weights of the left (256 - f) and right (f) anchors by symbol
    function automatic logic [575:0] fraction_table(input bit complement);
        logic [575:0] table_value;
        int           fraction;
        table_value = '0;
        for (int t = 0; t < 34; t++) begin
            fraction       = t <= 16 ? (256 * t + 8) / 17 : 16 * (t - 17);
            table_value[9 * t +: 9] = 9'(complement ? 256 - fraction : fraction);
        end
        return table_value;
    endfunction

    function automatic logic [2303:0] reciprocal_table();
        logic [2303:0] table_value;
        for (int m8 = 0; m8 < 256; m8++) begin
            table_value[9 * m8 +: 9] = 9'((65536 + ((256 + m8) >> 1)) / (256 + m8));
        end
        return table_value;
    endfunction

    localparam logic [575:0]  RIGHT_WEIGHT     = fraction_table(1'b0);
    localparam logic [575:0]  LEFT_WEIGHT      = fraction_table(1'b1);
    localparam logic [2303:0] RECIPROCAL_TABLE = reciprocal_table();

    function automatic logic [1:0] region(input logic [5:0] t);
        return t <= 6'd8 ? 2'd0 : (t <= 6'd25 ? 2'd1 : 2'd2);
    endfunction

    function automatic logic [1:0] left_anchor(input logic [5:0] t);
        return t >= 6'd17 ? 2'd1 : 2'd0;
    endfunction

    // -----------------------------------------------------------------------
    // Cell line
    // -----------------------------------------------------------------------

    // Index c holds the cell issued c cycles earlier. A place is {region, k},
    // the sums address without its word bit.
    logic [4:0]        cell_valid;
    logic [5:0]        cell_t;
    logic [21:0][7:0]  cell_place;

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            cell_valid <= '0;
        end else begin
            cell_valid <= {cell_valid[3:0], iss_valid};
        end
    end

    always_ff @(posedge clk) begin
        cell_t        <= iss_t;
        cell_place[0] <= {region(iss_t), iss_k};
        for (int c = 1; c <= 21; c++) begin
            cell_place[c] <= cell_place[c - 1];
        end
    end

    // -----------------------------------------------------------------------
    // Anchor RAM
    // -----------------------------------------------------------------------

    // Word {b, j, k} holds anchor (k, j, b) as {aQ, aI}, CW bits each.
    // Branch 0 is read at the issue edge and branch 1 one edge later, with
    // the left anchor on port 0 and the right anchor on port 1. Loads and
    // updates write on port 0, and the update reads on port 1.
    logic              anchor_p0_cs;
    logic              anchor_p0_we;
    logic [8:0]        anchor_p0_addr;
    logic [2*CW-1:0]   anchor_p0_wdata;
    logic              anchor_p1_cs;
    logic [8:0]        anchor_p1_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]       anchor_p0_rdata;
    logic [31:0]       anchor_p1_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic              write_valid;
    logic [8:0]        write_addr;
    logic [2*CW-1:0]   write_data;
    logic              update_read_valid;
    logic [8:0]        update_read_addr;
    logic [2*CW-1:0]   pilot_anchor0;

    assign anchor_p0_we = ld_pilot_valid | write_valid;
    assign anchor_p0_cs = iss_valid | cell_valid[0] | anchor_p0_we;
    assign anchor_p1_cs = iss_valid | cell_valid[0] | update_read_valid;

    // The branch-0 pilot anchor goes to the RAM in the strobe cycle and
    // branch 1 follows from the write register. Both writes are then done
    // before cell 0 is read, even when the last pilot strobe comes one cycle
    // after the fe_last transfer.
    assign anchor_p0_wdata = ld_pilot_valid ? pilot_anchor0 : write_data;

    always_comb begin
        if (iss_valid) begin
            anchor_p0_addr = {1'b0, left_anchor(iss_t), iss_k};
            anchor_p1_addr = {1'b0, left_anchor(iss_t) + 2'd1, iss_k};
        end else if (cell_valid[0]) begin
            anchor_p0_addr = {1'b1, left_anchor(cell_t), cell_place[0][5:0]};
            anchor_p1_addr = {1'b1, left_anchor(cell_t) + 2'd1, cell_place[0][5:0]};
        end else if (ld_pilot_valid) begin
            anchor_p0_addr = {1'b0, ld_j, ld_k};
            anchor_p1_addr = update_read_addr;
        end else begin
            anchor_p0_addr = write_addr;
            anchor_p1_addr = update_read_addr;
        end
    end

    sram_512x32 #(.USE_PORT1(1'b1)) u_anchor_ram (
        .clk        (clk),
        .rst_n_sync (rst_n_sync),
        .test_mode  (test_mode),
        .p0_cs      (anchor_p0_cs),
        .p0_we      (anchor_p0_we),
        .p0_wmask   (4'hf),
        .p0_addr    (anchor_p0_addr),
        .p0_wdata   (32'(anchor_p0_wdata)),
        .p0_rdata   (anchor_p0_rdata),
        .p1_cs      (anchor_p1_cs),
        .p1_addr    (anchor_p1_addr),
        .p1_rdata   (anchor_p1_rdata)
    );

    // Read capture
    logic signed [CW-1:0] left_i;
    logic signed [CW-1:0] left_q;
    logic signed [CW-1:0] right_i;
    logic signed [CW-1:0] right_q;

    always_ff @(posedge clk) begin
        {left_q, left_i}   <= anchor_p0_rdata[2*CW-1:0];
        {right_q, right_i} <= anchor_p1_rdata[2*CW-1:0];
    end

    // -----------------------------------------------------------------------
    // Interpolation
    // -----------------------------------------------------------------------

    // h = (a_l (256 - f) + a_r f) >>> 8 equals a_l + (((a_r - a_l) f) >>> 8)
    // and keeps the subtraction out of the multiply stage. The capture
    // registers hold branch 0 in cycle 1 and branch 1 in cycle 2, so one set
    // of multipliers serves both.
    logic [8:0]            left_weight;
    logic [8:0]            right_weight;
    logic signed [CW+9:0]  left_product_i;
    logic signed [CW+9:0]  left_product_q;
    logic signed [CW+9:0]  right_product_i;
    logic signed [CW+9:0]  right_product_q;
    logic signed [CW:0]    h_mix_i;
    logic signed [CW:0]    h_mix_q;

    always_ff @(posedge clk) begin
        if (cell_valid[0]) begin
            left_weight  <= LEFT_WEIGHT[9 * cell_t +: 9];
            right_weight <= RIGHT_WEIGHT[9 * cell_t +: 9];
        end
    end

    always_ff @(posedge clk) begin
        left_product_i  <= left_i * signed'({1'b0, left_weight});
        left_product_q  <= left_q * signed'({1'b0, left_weight});
        right_product_i <= right_i * signed'({1'b0, right_weight});
        right_product_q <= right_q * signed'({1'b0, right_weight});
    end

    always_ff @(posedge clk) begin
        h_mix_i <= (CW+1)'((left_product_i + right_product_i) >>> 8);
        h_mix_q <= (CW+1)'((left_product_q + right_product_q) >>> 8);
    end

    // Outputs, both registered at edge 4
    always_ff @(posedge clk) begin
        h0_i <= h_mix_i;
        h0_q <= h_mix_q;
    end

    assign h1_i    = h_mix_i;
    assign h1_q    = h_mix_q;
    assign h_valid = cell_valid[4];

    // -----------------------------------------------------------------------
    // Channel and sample lines
    // -----------------------------------------------------------------------

    // Both lines carry branch 0 and branch 1 in consecutive cycles. The
    // channel arrives at cycle 3 and is used at cycle 11, the samples arrive
    // at cycle 1 and are used at cycle 13.
    logic [11:4][2*CW+1:0] h_line;
    logic [15:0]           y_branch1;
    logic [13:2][15:0]     y_line;

    always_ff @(posedge clk) begin
        h_line[4] <= {h_mix_q, h_mix_i};
        for (int c = 5; c <= 11; c++) begin
            h_line[c] <= h_line[c - 1];
        end
    end

    always_ff @(posedge clk) begin
        y_branch1 <= cell_y[31:16];
        y_line[2] <= cell_valid[1] ? cell_y[15:0] : y_branch1;
        for (int c = 3; c <= 13; c++) begin
            y_line[c] <= y_line[c - 1];
        end
    end

    // -----------------------------------------------------------------------
    // Residual
    // -----------------------------------------------------------------------

    // The symbol level arrives at cycle 11 (cnt_valid) and holds for two
    // cycles. Index c of residual_valid marks the cell's branch-0 step in
    // cycle c, and branch 1 follows one cycle later on the same hardware.
    // The symbol is X = 64 L, so every product below is taken with L and
    // the factor 64 is taken out of the shifts.
    logic [21:12]          residual_valid;
    logic                  residual_busy;
    logic signed [CW:0]    h_operand_i;
    logic signed [CW:0]    h_operand_q;

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            residual_valid <= '0;
        end else begin
            residual_valid <= {residual_valid[20:12], cnt_valid};
        end
    end

    assign residual_busy = cnt_valid | (|residual_valid);
    assign {h_operand_q, h_operand_i} = h_line[11];

    // u >>> 6 = h L
    logic signed [CW+3:0] hl_ii;
    logic signed [CW+3:0] hl_qq;
    logic signed [CW+3:0] hl_iq;
    logic signed [CW+3:0] hl_qi;
    logic signed [CW+4:0] hl_i;
    logic signed [CW+4:0] hl_q;

    always_ff @(posedge clk) begin
        hl_ii <= h_operand_i * cnt_level_i;
        hl_qq <= h_operand_q * cnt_level_q;
        hl_iq <= h_operand_i * cnt_level_q;
        hl_qi <= h_operand_q * cnt_level_i;
    end

    always_ff @(posedge clk) begin
        hl_i <= (CW+5)'(hl_ii) - (CW+5)'(hl_qq);
        hl_q <= (CW+5)'(hl_iq) + (CW+5)'(hl_qi);
    end

    // r = sat_(CW+2)((y << F) - h L)
    localparam logic signed [CW+5:0] RESIDUAL_MAX = (CW+6)'((1 <<< (CW + 1)) - 1);
    localparam logic signed [CW+5:0] RESIDUAL_MIN = -(CW+6)'(1 <<< (CW + 1));

    logic signed [7:0]     y_i;
    logic signed [7:0]     y_q;
    logic signed [CW+5:0]  error_i;
    logic signed [CW+5:0]  error_q;
    logic signed [CW+1:0]  r_i;
    logic signed [CW+1:0]  r_q;

    assign {y_q, y_i} = y_line[13];
    assign error_i    = ((CW+6)'(y_i) <<< F) - (CW+6)'(hl_i);
    assign error_q    = ((CW+6)'(y_q) <<< F) - (CW+6)'(hl_q);

    always_ff @(posedge clk) begin
        if (error_i > RESIDUAL_MAX) begin
            r_i <= (CW+2)'(RESIDUAL_MAX);
        end else if (error_i < RESIDUAL_MIN) begin
            r_i <= (CW+2)'(RESIDUAL_MIN);
        end else begin
            r_i <= (CW+2)'(error_i);
        end
        if (error_q > RESIDUAL_MAX) begin
            r_q <= (CW+2)'(RESIDUAL_MAX);
        end else if (error_q < RESIDUAL_MIN) begin
            r_q <= (CW+2)'(RESIDUAL_MIN);
        end else begin
            r_q <= (CW+2)'(error_q);
        end
    end

    // Level and weight holds
    // L is used again at cycles 14 and 15 and w at cycles 16 and 17.
    logic [14:0]           symbol_mid;
    logic [14:0]           symbol_late;
    logic [6:0]            weight_late;
    logic signed [3:0]     level_late_i;
    logic signed [3:0]     level_late_q;

    always_ff @(posedge clk) begin
        if (residual_valid[12]) begin
            symbol_mid <= {cnt_w, cnt_level_q, cnt_level_i};
        end
        if (residual_valid[13]) begin
            symbol_late <= symbol_mid;
        end
        if (residual_valid[15]) begin
            weight_late <= symbol_late[14:8];
        end
    end

    assign {level_late_q, level_late_i} = symbol_late[7:0];

    // dw = (w (LI^2 + LQ^2)) >>> 2, at most 1,568
    logic [5:0]            square_i;
    logic [5:0]            square_q;
    logic [6:0]            square_sum;
    logic [10:0]           dw;
    logic [10:0]           dw_hold;
    logic [10:0]           dw_late;

    always_ff @(posedge clk) begin
        square_i   <= 6'(cnt_level_i * cnt_level_i);
        square_q   <= 6'(cnt_level_q * cnt_level_q);
        square_sum <= {1'b0, square_i} + {1'b0, square_q};
        dw         <= 11'((13'(symbol_mid[14:8]) * 13'(square_sum)) >> 2);
        if (residual_valid[15]) begin
            dw_hold <= dw;
        end
        if (residual_valid[17]) begin
            dw_late <= dw_hold;
        end
    end

    // v / 64 = conj(L) r
    logic signed [CW+4:0]  vp_ii;
    logic signed [CW+4:0]  vp_qq;
    logic signed [CW+4:0]  vp_iq;
    logic signed [CW+4:0]  vp_qi;
    logic signed [CW+5:0]  v_i;
    logic signed [CW+5:0]  v_q;

    always_ff @(posedge clk) begin
        vp_ii <= level_late_i * r_i;
        vp_qq <= level_late_q * r_q;
        vp_iq <= level_late_i * r_q;
        vp_qi <= level_late_q * r_i;
    end

    always_ff @(posedge clk) begin
        v_i <= (CW+6)'(vp_ii) + (CW+6)'(vp_qq);
        v_q <= (CW+6)'(vp_iq) - (CW+6)'(vp_qi);
    end

    // w v / 64 plus half of the shift step below, so that c rounds to nearest
    logic signed [CW+11:0] rounding;
    logic signed [CW+11:0] wv_i;
    logic signed [CW+11:0] wv_q;

    always_comb begin
        case (cfg_mod)
            2'd0:    rounding = (CW+12)'(1) <<< (4 + F);
            2'd1:    rounding = (CW+12)'(1) <<< (5 + F);
            default: rounding = (CW+12)'(1) <<< (6 + F);
        endcase
    end

    always_ff @(posedge clk) begin
        wv_i <= signed'({1'b0, weight_late}) * v_i + rounding;
        wv_q <= signed'({1'b0, weight_late}) * v_q + rounding;
    end

    // c = (w v + 2^(11 + F - G)) >>> (12 + F - G), clamped to 13 bits. The
    // clamp changes no saturated 12-bit sum, because N + 4095 and N - 4096
    // already reach the limits for every N.
    localparam logic signed [CW+11:0] CORRECTION_MAX = (CW+12)'(4095);
    localparam logic signed [CW+11:0] CORRECTION_MIN = -(CW+12)'(4096);

    logic signed [CW+11:0] shifted_i;
    logic signed [CW+11:0] shifted_q;
    logic signed [12:0]    correction_i;
    logic signed [12:0]    correction_q;

    always_comb begin
        case (cfg_mod)
            2'd0: begin
                shifted_i = wv_i >>> (5 + F);
                shifted_q = wv_q >>> (5 + F);
            end
            2'd1: begin
                shifted_i = wv_i >>> (6 + F);
                shifted_q = wv_q >>> (6 + F);
            end
            default: begin
                shifted_i = wv_i >>> (7 + F);
                shifted_q = wv_q >>> (7 + F);
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (shifted_i > CORRECTION_MAX) begin
            correction_i <= 13'sd4095;
        end else if (shifted_i < CORRECTION_MIN) begin
            correction_i <= -13'sd4096;
        end else begin
            correction_i <= 13'(shifted_i);
        end
        if (shifted_q > CORRECTION_MAX) begin
            correction_q <= 13'sd4095;
        end else if (shifted_q < CORRECTION_MIN) begin
            correction_q <= -13'sd4096;
        end else begin
            correction_q <= 13'(shifted_q);
        end
    end

    // -----------------------------------------------------------------------
    // Sums RAM
    // -----------------------------------------------------------------------

    // Word {j, k, b} holds {D byte b, N_b Q, N_b I}: D[7:0] sits in word 0
    // and D[15:8] in word 1, with the 12-bit sums below. A cell reads word 0
    // at edge 17 and word 1 at edge 18, and writes word 1 at edge 22 and
    // word 0 at edge 23. The same place returns 16 cycles later at the
    // earliest, so the loop needs no bypass.
    logic              sums_p0_cs;
    logic [8:0]        sums_p0_addr;
    logic [31:0]       sums_p0_wdata;
    logic              sums_p1_cs;
    logic [8:0]        sums_p1_addr;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]       sums_p0_rdata;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0]       sums_p1_rdata;
    logic [31:0]       sums_read;
    logic              sweep_active;
    logic              sweep_update;
    logic              sweep_trail;
    logic [5:0]        sweep_k;
    logic [1:0]        sweep_j;
    logic              sweep_word;

    sram_512x32 #(.USE_PORT1(1'b1)) u_sums_ram (
        .clk        (clk),
        .rst_n_sync (rst_n_sync),
        .test_mode  (test_mode),
        .p0_cs      (sums_p0_cs),
        .p0_we      (sums_p0_cs),
        .p0_wmask   (4'hf),
        .p0_addr    (sums_p0_addr),
        .p0_wdata   (sums_p0_wdata),
        .p0_rdata   (sums_p0_rdata),
        .p1_cs      (sums_p1_cs),
        .p1_addr    (sums_p1_addr),
        .p1_rdata   (sums_p1_rdata)
    );

    always_ff @(posedge clk) begin
        sums_read <= sums_p1_rdata;
    end

    // Accumulate
    localparam logic signed [13:0] SUM_MAX = 14'sd2047;
    localparam logic signed [13:0] SUM_MIN = -14'sd2048;

    logic signed [11:0] sum_old_i;
    logic signed [11:0] sum_old_q;
    logic signed [13:0] sum_wide_i;
    logic signed [13:0] sum_wide_q;
    logic [23:0]        sum_new;
    logic [23:0]        sum_word0;
    logic [8:0]         weight_low;
    logic [7:0]         weight_high;
    logic [15:0]        weight_new;

    assign {sum_old_q, sum_old_i} = sums_read[23:0];
    assign sum_wide_i  = 14'(sum_old_i) + 14'(correction_i);
    assign sum_wide_q  = 14'(sum_old_q) + 14'(correction_q);
    assign weight_high = sums_read[31:24] + {5'd0, dw_late[10:8]} + {7'd0, weight_low[8]};

    always_ff @(posedge clk) begin
        if (sum_wide_i > SUM_MAX) begin
            sum_new[11:0] <= 12'(SUM_MAX);
        end else if (sum_wide_i < SUM_MIN) begin
            sum_new[11:0] <= 12'(SUM_MIN);
        end else begin
            sum_new[11:0] <= 12'(sum_wide_i);
        end
        if (sum_wide_q > SUM_MAX) begin
            sum_new[23:12] <= 12'(SUM_MAX);
        end else if (sum_wide_q < SUM_MIN) begin
            sum_new[23:12] <= 12'(SUM_MIN);
        end else begin
            sum_new[23:12] <= 12'(sum_wide_q);
        end
    end

    // D needs no clamp at 65,535. A place takes at most 17 cells a pass and
    // dw is at most 1,568, so D stays below 26,657.
    always_ff @(posedge clk) begin
        if (residual_valid[18]) begin
            weight_low <= {1'b0, sums_read[31:24]} + {1'b0, dw_late[7:0]};
        end
        if (residual_valid[19]) begin
            sum_word0  <= sum_new;
            weight_new <= {weight_high, weight_low[7:0]};
        end
    end

    // Port 1 reads sums for cells and for the update. Port 0 writes them
    // back, or clears a word one cycle after the sweep has passed it, so the
    // two ports never meet on one address.
    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            sums_p1_cs <= 1'b0;
            sums_p0_cs <= 1'b0;
        end else begin
            sums_p1_cs <= residual_valid[15] | residual_valid[16] | (sweep_active & sweep_update);
            sums_p0_cs <= residual_valid[20] | residual_valid[21] | sweep_trail;
        end
    end

    always_ff @(posedge clk) begin
        if (residual_valid[15]) begin
            sums_p1_addr <= {cell_place[15], 1'b0};
        end else if (residual_valid[16]) begin
            sums_p1_addr <= {cell_place[16], 1'b1};
        end else begin
            sums_p1_addr <= {sweep_j, sweep_k, sweep_word};
        end

        if (residual_valid[20]) begin
            sums_p0_addr  <= {cell_place[20], 1'b1};
            sums_p0_wdata <= {weight_new[15:8], sum_new};
        end else if (residual_valid[21]) begin
            sums_p0_addr  <= {cell_place[21], 1'b0};
            sums_p0_wdata <= {weight_new[7:0], sum_word0};
        end else begin
            sums_p0_addr  <= sums_p1_addr;
            sums_p0_wdata <= '0;
        end
    end

    // -----------------------------------------------------------------------
    // Sweep
    // -----------------------------------------------------------------------

    // One pass over every place with k < NSC, word 0 then word 1. At load it
    // only clears. After a pass it reads each word for the update and clears
    // it behind the read. The update waits until the last cell has written
    // its sums.
    logic       update_pending;
    logic       sweep_last;
    logic [5:0] last_k;

    assign sweep_last = sweep_k == last_k && sweep_j == 2'd2 && sweep_word;

    always_comb begin
        case (cfg_bw)
            2'd0:    last_k = 6'd7;
            2'd1:    last_k = 6'd15;
            2'd2:    last_k = 6'd31;
            default: last_k = 6'd47;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            sweep_active   <= 1'b0;
            sweep_update   <= 1'b0;
            sweep_trail    <= 1'b0;
            sweep_k        <= '0;
            sweep_j        <= '0;
            sweep_word     <= 1'b0;
            update_pending <= 1'b0;
            ld_clear_done  <= 1'b0;
        end else begin
            sweep_trail <= sweep_active;

            if (upd_start) begin
                update_pending <= 1'b1;
            end

            if (ld_start) begin
                sweep_active  <= 1'b1;
                sweep_update  <= 1'b0;
                sweep_k       <= '0;
                sweep_j       <= '0;
                sweep_word    <= 1'b0;
                ld_clear_done <= 1'b0;
            end else if (update_pending && !residual_busy && !sweep_active) begin
                sweep_active   <= 1'b1;
                sweep_update   <= 1'b1;
                sweep_k        <= '0;
                sweep_j        <= '0;
                sweep_word     <= 1'b0;
                update_pending <= 1'b0;
            end else if (sweep_active) begin
                sweep_word <= ~sweep_word;
                if (sweep_word) begin
                    sweep_j <= sweep_j == 2'd2 ? 2'd0 : sweep_j + 2'd1;
                    if (sweep_j == 2'd2) begin
                        sweep_k <= sweep_k + 6'd1;
                    end
                end
                if (sweep_last) begin
                    sweep_active <= 1'b0;
                    if (!sweep_update) begin
                        ld_clear_done <= 1'b1;
                    end
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Anchor update
    // -----------------------------------------------------------------------

    // Index c of update_valid marks a place whose word 0 read left the sweep
    // c cycles earlier. Branch 0 runs one cycle ahead of branch 1 from the
    // multiply on.
    logic [8:0]        update_valid;
    logic [4:1][8:0]   update_line;
    logic [7:6][8:0]   update_write_line;
    logic [5:3][23:0]  update_sums;
    logic [7:0]        weight_byte0;
    logic [15:0]       weight_sum;
    logic [15:0]       weight_floor;
    logic [3:0]        lead;
    logic [7:0]        normalized_mantissa;
    logic [3:0]        lead_q;
    logic [7:0]        mantissa;
    logic              enough_weight;
    logic [8:0]        reciprocal;
    logic [4:0]        update_shift;
    logic [2:0]        shift_offset;
    logic              update_clock_on;
    logic              update_clk;

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            update_valid    <= '0;
            upd_done        <= 1'b0;
            update_clock_on <= 1'b0;
        end else begin
            update_valid    <= {update_valid[7:0], sweep_active & sweep_update & ~sweep_word};
            // Places follow each other every two cycles, so only the last one
            // has no successor two steps behind it.
            upd_done        <= update_valid[8] & ~update_valid[6];
            update_clock_on <= update_pending | (sweep_active & sweep_update) | (|update_valid);
        end
    end

    // Update clock
    // The update registers and the anchor write register are clocked from a
    // pending update until one edge after the last anchor write, and on
    // pilot writes. update_clock_on lags the update by an edge, which the
    // pending cycle before the sweep and the length of update_valid cover.
    clock_gate u_update_gate (
        .clk         (clk),
        .enable      (update_clock_on | ld_pilot_valid),
        .test_enable (test_mode),
        .gated_clk   (update_clk)
    );

    always_ff @(posedge update_clk) begin
        update_line[1] <= sums_p1_addr;
        for (int c = 2; c <= 4; c++) begin
            update_line[c] <= update_line[c - 1];
        end
        update_sums[3] <= sums_read[23:0];
        update_sums[4] <= update_sums[3];
        update_sums[5] <= update_sums[4];
    end

    // Anchor reads for the update, {b, j, k} from the sums address {j, k, b}
    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            update_read_valid <= 1'b0;
        end else begin
            update_read_valid <= update_valid[4] | update_valid[5];
        end
    end

    always_ff @(posedge update_clk) begin
        update_read_addr     <= {update_line[4][0], update_line[4][8:1]};
        update_write_line[6] <= update_read_addr;
        update_write_line[7] <= update_write_line[6];
    end

    // Leading one and mantissa of D
    assign weight_sum          = {sums_read[31:24], weight_byte0};
    assign weight_floor        = cfg_weight_floor == 16'd0 ? 16'd1 : cfg_weight_floor;
    assign normalized_mantissa = 8'((weight_sum << (4'd15 - lead)) >> 7);

    always_comb begin
        lead = 4'd0;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (weight_sum[bit_index]) begin
                lead = 4'(bit_index);
            end
        end
    end

    // s + 2 = e + 6 + G - F lies in 0 to 21, and (N R << 2) >>> (s + 2)
    // covers both signs of s with one right shift.
    always_comb begin
        case (cfg_mod)
            2'd0:    shift_offset = 3'(7 - F);
            2'd1:    shift_offset = 3'(6 - F);
            default: shift_offset = 3'(5 - F);
        endcase
    end

    // A place below the floor gets R = 0, so its anchors are written back
    // unchanged.
    always_ff @(posedge update_clk) begin
        if (update_valid[2]) begin
            weight_byte0 <= sums_read[31:24];
        end
        if (update_valid[3]) begin
            lead_q        <= lead;
            mantissa      <= normalized_mantissa;
            enough_weight <= weight_sum >= weight_floor;
        end
        if (update_valid[4]) begin
            reciprocal <= enough_weight ? RECIPROCAL_TABLE[9 * mantissa +: 9] : 9'd0;
        end
        if (update_valid[5]) begin
            update_shift <= 5'(lead_q) + 5'(shift_offset);
        end
    end

    // delta = (N R) >>> s
    logic signed [11:0]    update_n_i;
    logic signed [11:0]    update_n_q;
    logic signed [21:0]    update_product_i;
    logic signed [21:0]    update_product_q;
    logic signed [23:0]    delta_i;
    logic signed [23:0]    delta_q;

    assign {update_n_q, update_n_i} = update_sums[5];

    always_ff @(posedge update_clk) begin
        update_product_i <= update_n_i * signed'({1'b0, reciprocal});
        update_product_q <= update_n_q * signed'({1'b0, reciprocal});
    end

    always_ff @(posedge update_clk) begin
        delta_i <= (24'(update_product_i) <<< 2) >>> update_shift;
        delta_q <= (24'(update_product_q) <<< 2) >>> update_shift;
    end

    // New anchor, a = sat_CW(a + delta)
    localparam logic signed [24:0] ANCHOR_MAX = 25'((1 <<< (CW - 1)) - 1);
    localparam logic signed [24:0] ANCHOR_MIN = -25'(1 <<< (CW - 1));

    logic signed [24:0]    anchor_wide_i;
    logic signed [24:0]    anchor_wide_q;
    logic signed [CW-1:0]  anchor_new_i;
    logic signed [CW-1:0]  anchor_new_q;

    assign anchor_wide_i = 25'(right_i) + 25'(delta_i);
    assign anchor_wide_q = 25'(right_q) + 25'(delta_q);

    always_comb begin
        if (anchor_wide_i > ANCHOR_MAX) begin
            anchor_new_i = CW'(ANCHOR_MAX);
        end else if (anchor_wide_i < ANCHOR_MIN) begin
            anchor_new_i = CW'(ANCHOR_MIN);
        end else begin
            anchor_new_i = CW'(anchor_wide_i);
        end
        if (anchor_wide_q > ANCHOR_MAX) begin
            anchor_new_q = CW'(ANCHOR_MAX);
        end else if (anchor_wide_q < ANCHOR_MIN) begin
            anchor_new_q = CW'(ANCHOR_MIN);
        end else begin
            anchor_new_q = CW'(anchor_wide_q);
        end
    end

    // -----------------------------------------------------------------------
    // Pilot anchors
    // -----------------------------------------------------------------------

    // q = y conj(p) has 10 bits, since (-128) (-1) + (-128) (-1) = 256
    function automatic logic [19:0] pilot_product(input logic [15:0] y,
                                                  input logic        p_i_neg,
                                                  input logic        p_q_neg);
        logic signed [9:0] sample_i;
        logic signed [9:0] sample_q;
        logic signed [9:0] y_i_p_i;
        logic signed [9:0] y_q_p_i;
        logic signed [9:0] y_i_p_q;
        logic signed [9:0] y_q_p_q;
        sample_i = 10'(signed'(y[7:0]));
        sample_q = 10'(signed'(y[15:8]));
        y_i_p_i  = p_i_neg ? -sample_i : sample_i;
        y_q_p_i  = p_i_neg ? -sample_q : sample_q;
        y_i_p_q  = p_q_neg ? -sample_i : sample_i;
        y_q_p_q  = p_q_neg ? -sample_q : sample_q;
        return {y_q_p_i - y_i_p_q, y_i_p_i + y_q_p_q};
    endfunction

    function automatic logic [2*CW-1:0] pilot_anchor(input logic [19:0] q);
        logic signed [CW-1:0] a_i;
        logic signed [CW-1:0] a_q;
        a_i = CW'(signed'(q[9:0])) <<< (CW - 10);
        a_q = CW'(signed'(q[19:10])) <<< (CW - 10);
        return {a_q, a_i};
    endfunction

    logic        pilot_i_neg;
    logic        pilot_q_neg;

    pilot_rom u_pilot_rom (
        .k       (ld_k),
        .j       (ld_j),
        .p_i_neg (pilot_i_neg),
        .p_q_neg (pilot_q_neg)
    );

    assign pilot_anchor0 = pilot_anchor(pilot_product(ld_y[15:0], pilot_i_neg, pilot_q_neg));

    // -----------------------------------------------------------------------
    // Anchor writes
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= ld_pilot_valid | update_valid[7] | update_valid[8];
        end
    end

    always_ff @(posedge update_clk) begin
        if (ld_pilot_valid) begin
            write_addr <= {1'b1, ld_j, ld_k};
            write_data <= pilot_anchor(pilot_product(ld_y[31:16], pilot_i_neg, pilot_q_neg));
        end else begin
            write_addr <= update_write_line[7];
            write_data <= {anchor_new_q, anchor_new_i};
        end
    end

endmodule
