// ===========================================================================
// axi_regs.sv : AXI4-Lite register file and interrupt
// ===========================================================================

module axi_regs (
    input  logic        aclk,
    input  logic        axi_rst_n_sync,

    // Address bits 1:0, data bits 31:21 and strobe bit 3 select nothing
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [7:0]  s_axi_awaddr,

    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,

    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        irq,

    output logic [3:0]  carrier_en,
    output logic [20:0] carrier_cfg0,
    output logic [20:0] carrier_cfg1,
    output logic [20:0] carrier_cfg2,
    output logic [20:0] carrier_cfg3,
    output logic [15:0] weight_floor,
    output logic [5:1]  irq_en,
    output logic        w1c_pulse,
    output logic [5:1]  w1c_mask,

    input  logic [6:0]  status,
    input  logic [15:0] drop_count
);

    // =======================================================================
    // Register map
    // =======================================================================

    // Word addresses (byte address bits 7:2)
    localparam logic [5:0]  ADDR_ID            = 6'h00;
    localparam logic [5:0]  ADDR_CARRIER_EN    = 6'h01;
    localparam logic [5:0]  ADDR_STATUS        = 6'h02;
    localparam logic [5:0]  ADDR_IRQ_EN        = 6'h03;
    localparam logic [5:0]  ADDR_DROP_COUNT    = 6'h04;
    localparam logic [5:0]  ADDR_WEIGHT_FLOOR  = 6'h05;
    localparam logic [5:0]  ADDR_CARRIER_CFG0  = 6'h08;
    localparam logic [5:0]  ADDR_CARRIER_CFG1  = 6'h09;
    localparam logic [5:0]  ADDR_CARRIER_CFG2  = 6'h0A;
    localparam logic [5:0]  ADDR_CARRIER_CFG3  = 6'h0B;

    localparam logic [31:0] ID_VALUE           = 32'h7ED5_0100;
    localparam logic [15:0] WEIGHT_FLOOR_RESET = 16'd16;
    localparam logic [1:0]  RESP_OKAY          = 2'b00;

    // =======================================================================
    // Port registers
    // =======================================================================

    logic        aw_port_valid;
    logic [5:0]  aw_port_addr;
    logic        w_port_valid;
    logic [20:0] w_port_data;
    logic [2:0]  w_port_strb;
    logic        ar_port_valid;
    logic [5:0]  ar_port_addr;

    logic        aw_ready_last;
    logic        w_ready_last;
    logic        ar_ready_last;

    logic        aw_take;
    logic        w_take;
    logic        ar_take;

    // Request pins
    // These flops take the pins every cycle with no reset or enable, so each
    // request input reaches its port register through at most a buffer.
    always_ff @(posedge aclk) begin
        aw_port_valid <= s_axi_awvalid;
        aw_port_addr  <= s_axi_awaddr[7:2];
        w_port_valid  <= s_axi_wvalid;
        w_port_data   <= s_axi_wdata[20:0];
        w_port_strb   <= s_axi_wstrb[2:0];
        ar_port_valid <= s_axi_arvalid;
        ar_port_addr  <= s_axi_araddr[7:2];
    end

    // Ready seen at the last edge
    always_ff @(posedge aclk) begin
        if (!axi_rst_n_sync) begin
            aw_ready_last <= 1'b0;
            w_ready_last  <= 1'b0;
            ar_ready_last <= 1'b0;
        end else begin
            aw_ready_last <= s_axi_awready;
            w_ready_last  <= s_axi_wready;
            ar_ready_last <= s_axi_arready;
        end
    end

    assign aw_take = aw_port_valid & aw_ready_last;
    assign w_take  = w_port_valid & w_ready_last;
    assign ar_take = ar_port_valid & ar_ready_last;

    // =======================================================================
    // Request queues
    // =======================================================================

    // Each channel holds a head entry and one skid entry. Ready is registered
    // from the head being empty after this edge, so it falls one cycle late
    // and the transfer that it still allows lands in the skid entry.

    logic        aw_head_valid;
    logic [5:0]  aw_head_addr;
    logic        aw_skid_valid;
    logic [5:0]  aw_skid_addr;
    logic        aw_head_valid_next;
    logic        aw_skid_valid_next;

    logic        w_head_valid;
    logic [20:0] w_head_data;
    logic [2:0]  w_head_strb;
    logic        w_skid_valid;
    logic [20:0] w_skid_data;
    logic [2:0]  w_skid_strb;
    logic        w_head_valid_next;
    logic        w_skid_valid_next;

    logic        ar_head_valid;
    logic [5:0]  ar_head_addr;
    logic        ar_skid_valid;
    logic [5:0]  ar_skid_addr;
    logic        ar_head_valid_next;
    logic        ar_skid_valid_next;

    logic        write_fire;
    logic        read_fire;

    // Write address queue
    always_comb begin
        aw_head_valid_next = aw_head_valid;
        aw_skid_valid_next = aw_skid_valid;
        if (write_fire) begin
            aw_head_valid_next = aw_skid_valid | aw_take;
            aw_skid_valid_next = aw_skid_valid & aw_take;
        end else if (aw_take) begin
            aw_head_valid_next = 1'b1;
            aw_skid_valid_next = aw_head_valid;
        end
    end

    always_ff @(posedge aclk) begin
        if (write_fire || !aw_head_valid) begin
            aw_head_addr <= aw_skid_valid ? aw_skid_addr : aw_port_addr;
        end
        if (aw_take) begin
            aw_skid_addr <= aw_port_addr;
        end
    end

    // Write data queue
    always_comb begin
        w_head_valid_next = w_head_valid;
        w_skid_valid_next = w_skid_valid;
        if (write_fire) begin
            w_head_valid_next = w_skid_valid | w_take;
            w_skid_valid_next = w_skid_valid & w_take;
        end else if (w_take) begin
            w_head_valid_next = 1'b1;
            w_skid_valid_next = w_head_valid;
        end
    end

    always_ff @(posedge aclk) begin
        if (write_fire || !w_head_valid) begin
            w_head_data <= w_skid_valid ? w_skid_data : w_port_data;
            w_head_strb <= w_skid_valid ? w_skid_strb : w_port_strb;
        end
        if (w_take) begin
            w_skid_data <= w_port_data;
            w_skid_strb <= w_port_strb;
        end
    end

    // Read address queue
    always_comb begin
        ar_head_valid_next = ar_head_valid;
        ar_skid_valid_next = ar_skid_valid;
        if (read_fire) begin
            ar_head_valid_next = ar_skid_valid | ar_take;
            ar_skid_valid_next = ar_skid_valid & ar_take;
        end else if (ar_take) begin
            ar_head_valid_next = 1'b1;
            ar_skid_valid_next = ar_head_valid;
        end
    end

    always_ff @(posedge aclk) begin
        if (read_fire || !ar_head_valid) begin
            ar_head_addr <= ar_skid_valid ? ar_skid_addr : ar_port_addr;
        end
        if (ar_take) begin
            ar_skid_addr <= ar_port_addr;
        end
    end

    // Queue state and ready
    always_ff @(posedge aclk) begin
        if (!axi_rst_n_sync) begin
            aw_head_valid <= 1'b0;
            aw_skid_valid <= 1'b0;
            w_head_valid  <= 1'b0;
            w_skid_valid  <= 1'b0;
            ar_head_valid <= 1'b0;
            ar_skid_valid <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            aw_head_valid <= aw_head_valid_next;
            aw_skid_valid <= aw_skid_valid_next;
            w_head_valid  <= w_head_valid_next;
            w_skid_valid  <= w_skid_valid_next;
            ar_head_valid <= ar_head_valid_next;
            ar_skid_valid <= ar_skid_valid_next;
            s_axi_awready <= !aw_head_valid_next;
            s_axi_wready  <= !w_head_valid_next;
            s_axi_arready <= !ar_head_valid_next;
        end
    end

    // =======================================================================
    // Write and read order
    // =======================================================================

    // A write commits once its address and data are both at the head and the
    // last response has been taken. A read waits while a complete write is at
    // the head, so a write and a read accepted at the same edge return the
    // written value.
    assign write_fire = aw_head_valid && w_head_valid && !s_axi_bvalid;
    assign read_fire  = ar_head_valid && !s_axi_rvalid && !(aw_head_valid && w_head_valid);

    // =======================================================================
    // Registers
    // =======================================================================

    logic [5:0]  carrier_format [4];
    logic [7:0]  carrier_scale  [4];
    logic [4:0]  carrier_shift  [4];
    logic [20:0] carrier_cfg    [4];

    logic        write_carrier_en;
    logic        write_status;
    logic        write_irq_en;
    logic        write_weight_floor;
    logic [3:0]  write_carrier_cfg;

    assign write_carrier_en     = write_fire && aw_head_addr == ADDR_CARRIER_EN;
    assign write_status         = write_fire && aw_head_addr == ADDR_STATUS;
    assign write_irq_en         = write_fire && aw_head_addr == ADDR_IRQ_EN;
    assign write_weight_floor   = write_fire && aw_head_addr == ADDR_WEIGHT_FLOOR;
    assign write_carrier_cfg[0] = write_fire && aw_head_addr == ADDR_CARRIER_CFG0;
    assign write_carrier_cfg[1] = write_fire && aw_head_addr == ADDR_CARRIER_CFG1;
    assign write_carrier_cfg[2] = write_fire && aw_head_addr == ADDR_CARRIER_CFG2;
    assign write_carrier_cfg[3] = write_fire && aw_head_addr == ADDR_CARRIER_CFG3;

    // Control registers
    always_ff @(posedge aclk) begin
        if (!axi_rst_n_sync) begin
            carrier_en   <= 4'd0;
            irq_en       <= 5'd0;
            weight_floor <= WEIGHT_FLOOR_RESET;
        end else begin
            if (write_carrier_en && w_head_strb[0]) begin
                carrier_en <= w_head_data[3:0];
            end
            if (write_irq_en && w_head_strb[0]) begin
                irq_en <= w_head_data[5:1];
            end
            if (write_weight_floor && w_head_strb[0]) begin
                weight_floor[7:0] <= w_head_data[7:0];
            end
            if (write_weight_floor && w_head_strb[1]) begin
                weight_floor[15:8] <= w_head_data[15:8];
            end
        end
    end

    // Carrier configuration
    // The three fields are stored apart, so that bits 7:6, which are not
    // stored and read 0, leave no gap in the register names.
    always_ff @(posedge aclk) begin
        for (int c = 0; c < 4; c++) begin
            if (!axi_rst_n_sync) begin
                carrier_format[c] <= 6'd0;
                carrier_scale[c]  <= 8'd0;
                carrier_shift[c]  <= 5'd0;
            end else begin
                if (write_carrier_cfg[c] && w_head_strb[0]) begin
                    carrier_format[c] <= w_head_data[5:0];
                end
                if (write_carrier_cfg[c] && w_head_strb[1]) begin
                    carrier_scale[c] <= w_head_data[15:8];
                end
                if (write_carrier_cfg[c] && w_head_strb[2]) begin
                    carrier_shift[c] <= w_head_data[20:16];
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            carrier_cfg[c] = {carrier_shift[c], carrier_scale[c], 2'b00, carrier_format[c]};
        end
    end

    assign carrier_cfg0 = carrier_cfg[0];
    assign carrier_cfg1 = carrier_cfg[1];
    assign carrier_cfg2 = carrier_cfg[2];
    assign carrier_cfg3 = carrier_cfg[3];

    // Status clear request
    // The core applies the clear at the one clk edge that ends this aclk
    // cycle and lets a set at that edge win.
    always_ff @(posedge aclk) begin
        if (!axi_rst_n_sync) begin
            w1c_pulse <= 1'b0;
        end else begin
            w1c_pulse <= write_status;
        end
    end

    always_ff @(posedge aclk) begin
        if (write_status) begin
            w1c_mask <= w_head_strb[0] ? w_head_data[5:1] : 5'd0;
        end
    end

    // =======================================================================
    // Read data
    // =======================================================================

    logic [5:1]  status_clear;
    logic [6:0]  status_view;
    logic [31:0] read_value;

    // A read that follows a STATUS write by one cycle samples the status
    // before the core has applied the clear, so the pending clear is masked
    // here to return the written value.
    assign status_clear = w1c_pulse ? w1c_mask : 5'd0;
    assign status_view  = {status[6], status[5:1] & ~status_clear, status[0]};

    always_comb begin
        case (ar_head_addr)
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_CARRIER_EN:   read_value = {28'd0, carrier_en};
            ADDR_STATUS:       read_value = {25'd0, status_view};
            ADDR_IRQ_EN:       read_value = {26'd0, irq_en, 1'b0};
            ADDR_DROP_COUNT:   read_value = {16'd0, drop_count};
            ADDR_WEIGHT_FLOOR: read_value = {16'd0, weight_floor};
            ADDR_CARRIER_CFG0: read_value = {11'd0, carrier_cfg[0]};
            ADDR_CARRIER_CFG1: read_value = {11'd0, carrier_cfg[1]};
            ADDR_CARRIER_CFG2: read_value = {11'd0, carrier_cfg[2]};
            ADDR_CARRIER_CFG3: read_value = {11'd0, carrier_cfg[3]};
            default:           read_value = 32'd0;
        endcase
    end

    always_ff @(posedge aclk) begin
        if (read_fire) begin
            s_axi_rdata <= read_value;
        end
    end

    // =======================================================================
    // Responses and interrupt
    // =======================================================================

    // bready and rready only release the valid flops, with no register of
    // their own, because a registered ready would take a response twice.
    always_ff @(posedge aclk) begin
        if (!axi_rst_n_sync) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            irq          <= 1'b0;
        end else begin
            s_axi_bvalid <= write_fire || (s_axi_bvalid && !s_axi_bready);
            s_axi_rvalid <= read_fire || (s_axi_rvalid && !s_axi_rready);
            irq          <= |(status[5:1] & irq_en);
        end
    end

    assign s_axi_bresp = RESP_OKAY;
    assign s_axi_rresp = RESP_OKAY;

endmodule
