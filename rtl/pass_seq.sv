// ===========================================================================
// pass_seq.sv : slot and pass sequencer with port handshakes
// ===========================================================================

module pass_seq (
    input  logic        clk,
    input  logic        rst_n_sync,
    input  logic        axi_rst_n_sync,
    input  logic        aclk_tick,

    // Front end
    input  logic        fe_valid,
    output logic        fe_ready,
    input  logic [31:0] fe_data,
    input  logic        fe_first,
    input  logic        fe_last,
    input  logic [1:0]  fe_carrier,

    // Decoder upload and abort
    input  logic        apri_valid,
    output logic        apri_ready,
    input  logic [29:0] apri_data,
    input  logic        apri_last,
    input  logic        apri_stop,
    input  logic        apri_abort_ack,
    output logic        llr_abort,

    // Register file
    input  logic [3:0]  carrier_en,
    input  logic [20:0] carrier_cfg0,
    input  logic [20:0] carrier_cfg1,
    input  logic [20:0] carrier_cfg2,
    input  logic [20:0] carrier_cfg3,
    input  logic [15:0] weight_floor,
    input  logic        w1c_pulse,
    input  logic [5:1]  w1c_mask,
    output logic [6:0]  status,
    output logic [15:0] drop_count,

    // Grid load
    output logic        load_write,
    output logic [10:0] load_n,
    output logic [31:0] load_data,
    output logic        load_pilot,
    output logic [5:0]  load_k,
    output logic [1:0]  load_j,
    output logic        load_start,

    // Issue bundle
    output logic        iss_valid,
    output logic [10:0] iss_n,
    output logic [5:0]  iss_t,
    output logic [5:0]  iss_k,
    output logic [10:0] iss_d,
    output logic        iss_pilot,
    output logic        iss_last_data,
    output logic        iss_first_pass,

    // Slot configuration
    output logic [1:0]  cfg_bw,
    output logic [1:0]  cfg_mod,
    output logic [7:0]  cfg_scale,
    output logic [4:0]  cfg_shift,
    output logic [15:0] cfg_weight_floor,
    output logic [1:0]  slot_carrier,
    output logic [1:0]  pass_index,

    // Pass control
    input  logic        llr_sent,
    output logic        upd_start,
    input  logic        upd_done,
    output logic        pipe_active,

    // A-priori store
    output logic        apri_wr_valid,
    output logic [10:0] apri_wr_d,
    output logic [29:0] apri_wr_data
);

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        SKIP,
        START,
        RUN,
        DRAIN,
        UPDATE,
        UPLOAD
    } state_t;

    localparam logic [4:0] UPDATE_DELAY = 5'd16;
    localparam logic [3:0] QUEUE_DEPTH  = 4'd8;

    state_t state;
    state_t state_next;

    // =======================================================================
    // Port registers
    // =======================================================================

    // The pins are taken every cycle with no reset or enable. A transfer is
    // recognized one cycle later from the ready that was driven with it.
    logic        fe_valid_pin;
    logic [31:0] fe_data_pin;
    logic        fe_first_pin;
    logic        fe_last_pin;
    logic [1:0]  fe_carrier_pin;
    logic        apri_valid_pin;
    logic [29:0] apri_data_pin;
    logic        apri_last_pin;
    logic        apri_stop_pin;
    logic        abort_ack_pin;
    logic        fe_ready_last;
    logic        apri_ready_last;
    logic        fe_take;
    logic        apri_take;

    always_ff @(posedge clk) begin
        fe_valid_pin   <= fe_valid;
        fe_data_pin    <= fe_data;
        fe_first_pin   <= fe_first;
        fe_last_pin    <= fe_last;
        fe_carrier_pin <= fe_carrier;
        apri_valid_pin <= apri_valid;
        apri_data_pin  <= apri_data;
        apri_last_pin  <= apri_last;
        apri_stop_pin  <= apri_stop;
        abort_ack_pin  <= apri_abort_ack;
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            fe_ready_last   <= 1'b0;
            apri_ready_last <= 1'b0;
        end else begin
            fe_ready_last   <= fe_ready;
            apri_ready_last <= apri_ready;
        end
    end

    assign fe_take   = fe_valid_pin & fe_ready_last;
    assign apri_take = apri_valid_pin & apri_ready_last;

    // =======================================================================
    // Slot geometry
    // =======================================================================

    logic [5:0]  subcarrier_last;
    logic [10:0] data_last;

    always_comb begin
        case (cfg_bw)
            2'd0:    subcarrier_last = 6'd7;
            2'd1:    subcarrier_last = 6'd15;
            2'd2:    subcarrier_last = 6'd31;
            default: subcarrier_last = 6'd47;
        endcase
    end

    always_comb begin
        case (cfg_bw)
            2'd0:    data_last = 11'd247;
            2'd1:    data_last = 11'd495;
            2'd2:    data_last = 11'd991;
            default: data_last = 11'd1487;
        endcase
    end

    function automatic logic pilot_symbol(input logic [5:0] t);
        return t == 6'd0 || t == 6'd17 || t == 6'd33;
    endfunction

    // =======================================================================
    // Load
    // =======================================================================

    // The load cursor is the index of the next cell from the front end.
    // Cells past 34 NSC are counted as beyond and never written.
    logic [10:0] cell_n;
    logic [5:0]  cell_t;
    logic [5:0]  cell_k;
    logic        cell_beyond;
    logic [10:0] cell_n_next;
    logic [5:0]  cell_t_next;
    logic [5:0]  cell_k_next;
    logic        cell_beyond_next;

    logic        slot_begin;
    logic        begin_enabled;
    logic        frame_error;
    logic        cell_taken;
    logic        cell_final;
    logic        load_end;
    logic        count_ok;
    logic        skipping;

    assign slot_begin    = state == IDLE && fe_take && fe_first_pin;
    assign frame_error   = state == IDLE && fe_take && !fe_first_pin;
    assign begin_enabled = carrier_en[fe_carrier_pin];
    assign skipping      = state == SKIP || (slot_begin && !begin_enabled);
    assign cell_taken    = slot_begin || (fe_take && (state == LOAD || state == SKIP));
    assign cell_final    = cell_t == 6'd33 && cell_k == subcarrier_last;
    assign load_end      = cell_taken && fe_last_pin;
    assign count_ok      = cell_final && !cell_beyond;

    assign load_write = cell_taken && !skipping && !cell_beyond;
    assign load_start = slot_begin && begin_enabled;
    assign load_n     = cell_n;
    assign load_k     = cell_k;
    assign load_data  = fe_data_pin;
    assign load_pilot = pilot_symbol(cell_t);

    always_comb begin
        if (cell_t == 6'd0) begin
            load_j = 2'd0;
        end else if (cell_t == 6'd17) begin
            load_j = 2'd1;
        end else begin
            load_j = 2'd2;
        end
    end

    always_comb begin
        cell_n_next      = cell_n;
        cell_t_next      = cell_t;
        cell_k_next      = cell_k;
        cell_beyond_next = cell_beyond;
        if (load_end) begin
            cell_n_next      = 11'd0;
            cell_t_next      = 6'd0;
            cell_k_next      = 6'd0;
            cell_beyond_next = 1'b0;
        end else if (cell_taken && !cell_beyond) begin
            if (cell_final) begin
                cell_beyond_next = 1'b1;
            end else if (cell_k == subcarrier_last) begin
                cell_n_next = cell_n + 11'd1;
                cell_t_next = cell_t + 6'd1;
                cell_k_next = 6'd0;
            end else begin
                cell_n_next = cell_n + 11'd1;
                cell_k_next = cell_k + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            cell_n      <= 11'd0;
            cell_t      <= 6'd0;
            cell_k      <= 6'd0;
            cell_beyond <= 1'b0;
        end else begin
            cell_n      <= cell_n_next;
            cell_t      <= cell_t_next;
            cell_k      <= cell_k_next;
            cell_beyond <= cell_beyond_next;
        end
    end

    // =======================================================================
    // Slot configuration
    // =======================================================================

    logic [20:0] carrier_cfg [4];
    logic [1:0]  cfg_passes;

    // Bits 7:6 of a carrier configuration hold nothing
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] begin_cfg;
    /* verilator lint_on UNUSEDSIGNAL */

    assign carrier_cfg[0] = carrier_cfg0;
    assign carrier_cfg[1] = carrier_cfg1;
    assign carrier_cfg[2] = carrier_cfg2;
    assign carrier_cfg[3] = carrier_cfg3;
    assign begin_cfg      = carrier_cfg[fe_carrier_pin];

    // A disabled slot still takes its bandwidth, which sets its pilot pauses
    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            cfg_bw           <= 2'd0;
            cfg_mod          <= 2'd0;
            cfg_passes       <= 2'd0;
            cfg_scale        <= 8'd0;
            cfg_shift        <= 5'd0;
            cfg_weight_floor <= 16'd0;
            slot_carrier     <= 2'd0;
        end else if (slot_begin) begin
            cfg_bw           <= begin_cfg[1:0];
            cfg_mod          <= begin_cfg[3:2];
            cfg_passes       <= begin_cfg[5:4];
            cfg_scale        <= begin_cfg[15:8];
            cfg_shift        <= begin_cfg[20:16];
            cfg_weight_floor <= weight_floor;
            slot_carrier     <= fe_carrier_pin;
        end
    end

    // =======================================================================
    // Pass issue
    // =======================================================================

    // Cells leave one every two cycles at most. A data cell also needs a
    // queue entry for itself and for every data cell still in flight, so
    // reserved counts issued data cells whose words have not left the port.
    logic [10:0] run_n;
    logic [5:0]  run_t;
    logic [5:0]  run_k;
    logic [10:0] run_d;
    logic        run_pilot;
    logic        run_final;
    logic        run_last_data;
    logic        issue_gap;
    logic        issue;
    logic        room;
    logic [3:0]  reserved;
    logic [4:0]  drain_count;

    assign run_pilot     = pilot_symbol(run_t);
    assign run_final     = run_t == 6'd33 && run_k == subcarrier_last;
    assign run_last_data = run_t == 6'd32 && run_k == subcarrier_last;
    assign room          = reserved != QUEUE_DEPTH || llr_sent;
    assign issue         = state == RUN && !issue_gap && (run_pilot || room);

    always_ff @(posedge clk) begin
        if (!rst_n_sync || state == START) begin
            run_n <= 11'd0;
            run_t <= 6'd0;
            run_k <= 6'd0;
            run_d <= 11'd0;
        end else if (issue) begin
            run_n <= run_n + 11'd1;
            if (run_k == subcarrier_last) begin
                run_t <= run_t + 6'd1;
                run_k <= 6'd0;
            end else begin
                run_k <= run_k + 6'd1;
            end
            if (!run_pilot) begin
                run_d <= run_d + 11'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            iss_valid     <= 1'b0;
            iss_n         <= 11'd0;
            iss_t         <= 6'd0;
            iss_k         <= 6'd0;
            iss_d         <= 11'd0;
            iss_pilot     <= 1'b0;
            iss_last_data <= 1'b0;
            issue_gap     <= 1'b0;
        end else begin
            iss_valid <= issue;
            issue_gap <= issue;
            if (issue) begin
                iss_n         <= run_n;
                iss_t         <= run_t;
                iss_k         <= run_k;
                iss_d         <= run_d;
                iss_pilot     <= run_pilot;
                iss_last_data <= run_last_data;
            end
        end
    end

    assign iss_first_pass = pass_index == 2'd0;

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            reserved <= 4'd0;
        end else begin
            reserved <= reserved + 4'(issue && !run_pilot) - 4'(llr_sent);
        end
    end

    // Anchor update start, 16 cycles after the last issue edge
    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            drain_count <= 5'd0;
            upd_start   <= 1'b0;
        end else begin
            drain_count <= (state == DRAIN) ? drain_count + 5'd1 : 5'd0;
            upd_start   <= state == DRAIN && drain_count == UPDATE_DELAY;
        end
    end

    assign pipe_active = state == START || state == RUN || state == DRAIN;

    // =======================================================================
    // Upload
    // =======================================================================

    logic [10:0] upload_count;
    logic        upload_over;
    logic        upload_end;
    logic        length_ok;
    logic        last_pass;
    logic        slot_continues;

    assign upload_end     = state == UPLOAD && apri_take && apri_last_pin;
    assign length_ok      = !upload_over && upload_count == data_last;
    assign last_pass      = pass_index == cfg_passes;
    assign slot_continues = !last_pass && !apri_stop_pin && length_ok;

    assign apri_wr_valid = state == UPLOAD && apri_take && !upload_over;
    assign apri_wr_d     = upload_count;
    assign apri_wr_data  = apri_data_pin;

    always_ff @(posedge clk) begin
        if (!rst_n_sync || state != UPLOAD) begin
            upload_count <= 11'd0;
            upload_over  <= 1'b0;
        end else if (apri_take) begin
            if (upload_count == data_last) begin
                upload_over <= 1'b1;
            end else begin
                upload_count <= upload_count + 11'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync || slot_begin) begin
            pass_index <= 2'd0;
        end else if (upload_end && slot_continues) begin
            pass_index <= pass_index + 2'd1;
        end
    end

    // =======================================================================
    // Slot state
    // =======================================================================

    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (slot_begin && !fe_last_pin && begin_enabled) begin
                    state_next = LOAD;
                end else if (slot_begin && !fe_last_pin) begin
                    state_next = SKIP;
                end
            end
            LOAD: begin
                if (load_end && count_ok) begin
                    state_next = START;
                end else if (load_end) begin
                    state_next = IDLE;
                end
            end
            SKIP: begin
                if (load_end) begin
                    state_next = IDLE;
                end
            end
            START: begin
                state_next = RUN;
            end
            RUN: begin
                if (issue && run_final) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (drain_count == UPDATE_DELAY) begin
                    state_next = UPDATE;
                end
            end
            UPDATE: begin
                if (upd_done) begin
                    state_next = UPLOAD;
                end
            end
            UPLOAD: begin
                if (upload_end && slot_continues) begin
                    state_next = START;
                end else if (upload_end) begin
                    state_next = IDLE;
                end
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    // =======================================================================
    // Ready outputs and abort
    // =======================================================================

    // Each ready flop also sees its valid pin through one gate. fe_ready must
    // be low in the very cycle after a pilot or fe_last transfer, and
    // apri_ready right after apri_last, which a registered valid would show
    // one cycle too late.
    logic core_live;
    logic fe_ready_flop;
    logic apri_ready_flop;
    logic llr_abort_next;
    logic fe_open;
    logic fe_pause;
    logic pilot_next;

    assign llr_abort_next = llr_abort && !(core_live && abort_ack_pin);
    assign pilot_next     = pilot_symbol(cell_t_next) && !cell_beyond_next;
    assign fe_pause       = (state_next == IDLE) ? fe_first : (pilot_next || fe_last);
    assign fe_open        = (state_next == IDLE || state_next == LOAD || state_next == SKIP)
                            && axi_rst_n_sync && !llr_abort_next;

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            core_live       <= 1'b0;
            llr_abort       <= 1'b1;
            fe_ready_flop   <= 1'b0;
            apri_ready_flop <= 1'b0;
        end else begin
            core_live       <= 1'b1;
            llr_abort       <= llr_abort_next;
            fe_ready_flop   <= fe_open && !(fe_valid && fe_ready && fe_pause);
            apri_ready_flop <= llr_abort_next || (state_next == UPLOAD && !(apri_valid && apri_ready && apri_last));
        end
    end

    // A ready flop cleared with the core would still be high at the edge where
    // the core enters reset, so the port also closes on the synchronized reset
    // itself, one edge earlier. The gate follows the last synchronizer stage.
    assign fe_ready   = fe_ready_flop & rst_n_sync;
    assign apri_ready = apri_ready_flop & rst_n_sync;

    // =======================================================================
    // Status
    // =======================================================================

    // A clear from the register file is applied at the one clk edge that
    // ends its aclk cycle, and a set at that edge wins.
    logic [5:1] sticky;
    logic [5:1] sticky_set;
    logic [5:1] sticky_clear;
    logic       drop;

    assign sticky_set[1] = upload_end && (last_pass || apri_stop_pin);
    assign sticky_set[2] = load_end && skipping;
    assign sticky_set[3] = load_end && !skipping && !count_ok;
    assign sticky_set[4] = upload_end && !last_pass && !apri_stop_pin && !length_ok;
    assign sticky_set[5] = frame_error;
    assign sticky_clear  = w1c_mask & {5{w1c_pulse && aclk_tick}};
    assign drop          = sticky_set[2] || sticky_set[3];

    always_ff @(posedge clk) begin
        if (!rst_n_sync) begin
            sticky     <= 5'd0;
            drop_count <= 16'd0;
        end else begin
            sticky <= (sticky & ~sticky_clear) | sticky_set;
            if (drop && drop_count != 16'hFFFF) begin
                drop_count <= drop_count + 16'd1;
            end
        end
    end

    assign status = {llr_abort, sticky, state != IDLE};

endmodule
