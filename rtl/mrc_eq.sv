// ===========================================================================
// mrc_eq.sv : two-branch MRC, max-log demapper and LLR queue
// ===========================================================================

module mrc_eq #(
    parameter int CHEST_WIDTH = 12
) (
    input  logic                        clk,
    input  logic                        pipe_clk,
    input  logic                        rst_n_sync,

    // Slot configuration
    input  logic [1:0]                  cfg_mod,
    input  logic [7:0]                  cfg_scale,
    input  logic [4:0]                  cfg_shift,
    input  logic [1:0]                  slot_carrier,
    input  logic [1:0]                  pass_index,

    // Issue bundle
    input  logic                        iss_valid,
    input  logic                        iss_pilot,
    input  logic                        iss_last_data,

    // Cell samples (cycle 1) and channel (cycle 4)
    input  logic [31:0]                 cell_y,
    input  logic signed [CHEST_WIDTH:0] h0_i,
    input  logic signed [CHEST_WIDTH:0] h0_q,
    input  logic signed [CHEST_WIDTH:0] h1_i,
    input  logic signed [CHEST_WIDTH:0] h1_q,

    // Cell LLRs to the soft remapper (cycle 9)
    output logic                        llr_cell_valid,
    output logic [35:0]                 llr_cell,

    // LLR output port
    output logic                        llr_valid,
    input  logic                        llr_ready,
    output logic [35:0]                 llr_data,
    output logic                        llr_last,
    output logic [1:0]                  llr_carrier,
    output logic [1:0]                  llr_pass,
    output logic                        llr_sent
);

    // =======================================================================
    // Widths
    // =======================================================================

    localparam int CW     = CHEST_WIDTH;
    localparam int F      = CW - 9;
    localparam int HW     = CW + 1;        // interpolated channel
    localparam int LOW    = HW + 9;        // h times the low byte of y SCALE
    localparam int HIGHW  = HW + 8;        // h times the high byte of y SCALE
    localparam int HIW    = HW - 7;        // upper part of a split h
    localparam int OUTERW = 2 * HIW + 14;  // upper square above lower square
    localparam int CROSSW = HIW + 8;       // upper part times lower part
    localparam int RHOW   = 2 * CW + 4;    // sum of four squares, signed
    localparam int RHOSW  = CW + 12;       // rho_s, unsigned
    localparam int XSW    = CW + 18;       // z times SCALE
    localparam int RSW    = CW + 19;       // rho_s times SCALE
    localparam int PW     = CW + 23;       // demapper output times SCALE
    localparam int STAGES = 9;

    // =======================================================================
    // Cell flags
    // =======================================================================

    // Bit c holds the cell issued c edges earlier. Only data cells reach
    // the queue.
    logic [STAGES-1:0] data_stage;
    logic [STAGES-1:0] last_stage;

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            data_stage <= '0;
            last_stage <= '0;
        end else begin
            data_stage <= {data_stage[STAGES-2:0], iss_valid & ~iss_pilot};
            last_stage <= {last_stage[STAGES-2:0], iss_last_data};
        end
    end

    // =======================================================================
    // Cycles 2 to 4: scaled samples
    // =======================================================================

    // The demapper is linear in z and rho_s, and SCALE is not negative, so
    // it runs on z SCALE and rho_s SCALE. SCALE is applied to y here, while
    // the channel is still on its way, which keeps that multiply out of the
    // cycles after cycle 4.
    logic [31:0]        y_stage2;
    logic signed [15:0] ys_stage3 [4];
    logic signed [15:0] ys_stage4 [4];

    always_ff @(posedge pipe_clk) begin
        y_stage2 <= cell_y;
        for (int c = 0; c < 4; c++) begin
            ys_stage3[c] <= signed'(y_stage2[8*c +: 8]) * signed'({1'b0, cfg_scale});
            ys_stage4[c] <= ys_stage3[c];
        end
    end

    // =======================================================================
    // Cycle 5: products
    // =======================================================================

    // Word c of the sample and channel arrays is y0 I, y0 Q, y1 I, y1 Q
    logic signed [HW-1:0] h_part [4];

    assign h_part[0] = h0_i;
    assign h_part[1] = h0_q;
    assign h_part[2] = h1_i;
    assign h_part[3] = h1_q;

    // Each scaled sample is split as 256 high + low with low unsigned, so
    // every product is no larger than h times a byte.
    logic signed [LOW-1:0]   low_ii [2];
    logic signed [LOW-1:0]   low_qq [2];
    logic signed [LOW-1:0]   low_iq [2];
    logic signed [LOW-1:0]   low_qi [2];
    logic signed [HIGHW-1:0] high_ii [2];
    logic signed [HIGHW-1:0] high_qq [2];
    logic signed [HIGHW-1:0] high_iq [2];
    logic signed [HIGHW-1:0] high_qi [2];

    always_ff @(posedge pipe_clk) begin
        for (int b = 0; b < 2; b++) begin
            low_ii[b]  <= h_part[2*b]     * low_byte(ys_stage4[2*b][7:0]);
            low_qq[b]  <= h_part[2*b + 1] * low_byte(ys_stage4[2*b + 1][7:0]);
            low_iq[b]  <= h_part[2*b]     * low_byte(ys_stage4[2*b + 1][7:0]);
            low_qi[b]  <= h_part[2*b + 1] * low_byte(ys_stage4[2*b][7:0]);
            high_ii[b] <= h_part[2*b]     * signed'(ys_stage4[2*b][15:8]);
            high_qq[b] <= h_part[2*b + 1] * signed'(ys_stage4[2*b + 1][15:8]);
            high_iq[b] <= h_part[2*b]     * signed'(ys_stage4[2*b + 1][15:8]);
            high_qi[b] <= h_part[2*b + 1] * signed'(ys_stage4[2*b][15:8]);
        end
    end

    function automatic logic signed [8:0] low_byte(input logic [7:0] value);
        return signed'({1'b0, value});
    endfunction

    // Squares in two cycles
    // Each component is split as h = 128 hi + lo with lo unsigned, so that
    // h^2 = (hi^2 << 14) + (hi lo << 8) + lo^2. A whole square does not fit
    // one cycle at ss, the three small products do, and hi^2 and lo^2 do not
    // overlap, so they leave this stage as one word.
    logic        [OUTERW-1:0] square_outer [4];
    logic signed [CROSSW-1:0] square_cross [4];

    always_ff @(posedge pipe_clk) begin
        for (int c = 0; c < 4; c++) begin
            square_outer[c] <= {square_hi(h_part[c][HW-1:7]), square_lo(h_part[c][6:0])};
            square_cross[c] <= signed'(h_part[c][HW-1:7]) * signed'({1'b0, h_part[c][6:0]});
        end
    end

    function automatic logic [2*HIW-1:0] square_hi(input logic signed [HIW-1:0] hi);
        logic signed [2*HIW-1:0] product;
        product = hi * hi;
        return product;
    endfunction

    function automatic logic [13:0] square_lo(input logic [6:0] lo);
        return lo * lo;
    endfunction

    // =======================================================================
    // Cycle 6: combining
    // =======================================================================

    logic signed [LOW+1:0]   low_sum_i;
    logic signed [LOW+1:0]   low_sum_q;
    logic signed [HIGHW+1:0] high_sum_i;
    logic signed [HIGHW+1:0] high_sum_q;
    logic signed [RHOW-1:0]  rho;
    logic signed [RHOW-1:0]  rho_sum;

    always_comb begin
        rho_sum = '0;
        for (int c = 0; c < 4; c++) begin
            rho_sum = rho_sum + signed'({1'b0, square_outer[c]}) + (RHOW'(square_cross[c]) <<< 8);
        end
    end

    // z = conj(h0) y0 + conj(h1) y1, in low and high halves
    always_ff @(posedge pipe_clk) begin
        low_sum_i  <= (LOW+2)'(low_ii[0]) + (LOW+2)'(low_qq[0]) + (LOW+2)'(low_ii[1]) + (LOW+2)'(low_qq[1]);
        low_sum_q  <= (LOW+2)'(low_iq[0]) - (LOW+2)'(low_qi[0]) + (LOW+2)'(low_iq[1]) - (LOW+2)'(low_qi[1]);
        high_sum_i <= (HIGHW+2)'(high_ii[0]) + (HIGHW+2)'(high_qq[0]) + (HIGHW+2)'(high_ii[1]) + (HIGHW+2)'(high_qq[1]);
        high_sum_q <= (HIGHW+2)'(high_iq[0]) - (HIGHW+2)'(high_qi[0]) + (HIGHW+2)'(high_iq[1]) - (HIGHW+2)'(high_qi[1]);
        rho        <= rho_sum;
    end

    // =======================================================================
    // Cycle 7: scaled z and rho_s
    // =======================================================================

    logic [RHOSW-1:0]      rho_s;
    logic signed [XSW-1:0] xs_i;
    logic signed [XSW-1:0] xs_q;
    logic [RSW-1:0]        rs;

    assign rho_s = RHOSW'(rho >>> F);

    always_ff @(posedge pipe_clk) begin
        xs_i <= XSW'(low_sum_i) + (XSW'(high_sum_i) <<< 8);
        xs_q <= XSW'(low_sum_q) + (XSW'(high_sum_q) <<< 8);
        rs   <= rho_s * cfg_scale;
    end

    // =======================================================================
    // Cycle 8: max-log demapper
    // =======================================================================

    logic signed [PW-1:0] metric_i [3];
    logic signed [PW-1:0] metric_q [3];
    logic [PW-1:0]        r2;
    logic [PW-1:0]        r4;
    logic [PW-1:0]        r_inner;

    assign r2      = PW'({rs, 1'b0});
    assign r4      = PW'({rs, 2'b00});
    assign r_inner = (cfg_mod == 2'd1) ? r2 : r4;

    always_ff @(posedge pipe_clk) begin
        metric_i[0] <= PW'(xs_i);
        metric_q[0] <= PW'(xs_q);
        {metric_i[1], metric_i[2]} <= demap(xs_i);
        {metric_q[1], metric_q[2]} <= demap(xs_q);
    end

    // lambda1 = K R - |X| and lambda2 = 2 R - |4 R - |X||, with K = 2 at
    // 16-QAM and 4 otherwise. lambda2 is 6 R - |X| where lambda1 is negative
    // and |X| - 2 R elsewhere. All three sums are formed at once, and -|X| is
    // written as an inversion and a carry, so that each is a single adder.
    function automatic logic [2*PW-1:0] demap(input logic signed [XSW-1:0] x);
        logic                 negative;
        logic                 positive;
        logic [PW-1:0]        x_wide;
        logic [PW-1:0]        minus_abs;
        logic [PW-1:0]        plus_abs;
        logic signed [PW-1:0] inner;
        logic signed [PW-1:0] beyond;
        logic signed [PW-1:0] between;
        negative  = x[XSW-1];
        positive  = ~negative;
        x_wide    = PW'(x);
        minus_abs = x_wide ^ {PW{positive}};
        plus_abs  = x_wide ^ {PW{negative}};
        inner     = signed'(r_inner + minus_abs + PW'(positive));
        beyond    = signed'(r4 + r2 + minus_abs + PW'(positive));
        between   = signed'(plus_abs + ~r2 + PW'(negative) + PW'(1));
        return {inner, inner[PW-1] ? beyond : between};
    endfunction

    // =======================================================================
    // Cycle 9: shift, saturation and LLR word
    // =======================================================================

    logic [2:0]  slot_used;
    logic [35:0] llr_word;

    always_comb begin
        case (cfg_mod)
            2'd0:    slot_used = 3'b001;
            2'd1:    slot_used = 3'b011;
            default: slot_used = 3'b111;
        endcase
    end

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            llr_word[6*s +: 6]     = slot_used[s] ? shift_saturate(metric_i[s], cfg_shift) : 6'd0;
            llr_word[6*s + 18 +: 6] = slot_used[s] ? shift_saturate(metric_q[s], cfg_shift) : 6'd0;
        end
    end

    function automatic logic [5:0] shift_saturate(input logic signed [PW-1:0] value,
                                                  input logic [4:0] shift);
        logic signed [PW-1:0] shifted;
        shifted = value >>> shift;
        if (shifted > 31) begin
            return 6'd31;
        end else if (shifted < -31) begin
            return 6'h21;
        end
        return shifted[5:0];
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            llr_cell_valid <= 1'b0;
        end else begin
            llr_cell_valid <= data_stage[STAGES-1];
        end
    end

    always_ff @(posedge pipe_clk) begin
        llr_cell <= llr_word;
    end

    // =======================================================================
    // LLR queue
    // =======================================================================

    // The head register drives the port and seven entries wait behind it, so
    // the queue holds eight cells. The sequencer never issues a data cell
    // without room for it. llr_ready enables the head directly, because a
    // registered ready would send a word twice.
    localparam int DEPTH  = 7;
    localparam int ENTRYW = 41;

    logic [ENTRYW-1:0] entry_in;
    logic [ENTRYW-1:0] entry [DEPTH];
    logic [2:0]        read_pointer;
    logic [2:0]        write_pointer;
    logic [2:0]        count;
    logic              word_in;
    logic              head_free;
    logic              pop;
    logic              push;

    assign entry_in  = {pass_index, slot_carrier, last_stage[STAGES-1], llr_word};
    assign word_in   = data_stage[STAGES-1];
    assign head_free = ~llr_valid | llr_ready;
    assign pop       = head_free & (count != 3'd0);
    assign push      = word_in & ~(head_free & (count == 3'd0));

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            llr_valid   <= 1'b0;
            llr_pass    <= 2'd0;
            llr_carrier <= 2'd0;
            llr_last    <= 1'b0;
            llr_data    <= 36'd0;
        end else if (head_free) begin
            llr_valid <= pop | word_in;
            if (pop) begin
                {llr_pass, llr_carrier, llr_last, llr_data} <= entry[read_pointer];
            end else if (word_in) begin
                {llr_pass, llr_carrier, llr_last, llr_data} <= entry_in;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= entry_in;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            read_pointer  <= 3'd0;
            write_pointer <= 3'd0;
            count         <= 3'd0;
            llr_sent      <= 1'b0;
        end else begin
            if (pop) begin
                read_pointer <= wrap(read_pointer);
            end
            if (push) begin
                write_pointer <= wrap(write_pointer);
            end
            count    <= count + 3'(push) - 3'(pop);
            llr_sent <= llr_valid & llr_ready;
        end
    end

    function automatic logic [2:0] wrap(input logic [2:0] pointer);
        return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
    endfunction

endmodule
