// ============================================================================
// hda_top_axil.v
// AXI4-Lite register block
// ============================================================================

module hda_top_axil (
    input  wire        aclk,
    input  wire        rst_n,
    input  wire        port_rst_n,
    input  wire        scan_en,
    input  wire        core_port_rst_n,
    input  wire        core_open,

    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [15:0] s_axil_awaddr,
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    output wire [1:0]  s_axil_bresp,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    input  wire [15:0] s_axil_araddr,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,
    output reg  [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,

    output reg         fill_enable,
    output reg  [5:0]  bump,
    output reg  [15:0] epoch_length,
    output reg         commit_request,
    output reg  [6:0]  commit_address,
    output wire [63:0] commit_data,

    input  wire        saturation_event,
    input  wire [31:0] fills,
    input  wire [31:0] requotes,
    input  wire [31:0] reports,
    input  wire [31:0] greeks
);

    localparam [31:0] BLOCK_ID = 32'h4844_4131;

    // Register word addresses
    localparam [13:0] ADDRESS_ID        = 14'h0000;
    localparam [13:0] ADDRESS_CTRL      = 14'h0001;
    localparam [13:0] ADDRESS_EPOCH_LEN = 14'h0002;
    localparam [13:0] ADDRESS_STATUS    = 14'h0003;
    localparam [13:0] ADDRESS_FILLS     = 14'h0004;
    localparam [13:0] ADDRESS_REQUOTES  = 14'h0005;
    localparam [13:0] ADDRESS_REPORTS   = 14'h0006;
    localparam [13:0] ADDRESS_GREEKS    = 14'h0007;

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // ------------------------------------------------------------------------
    // Port state
    // ------------------------------------------------------------------------
    // Readies fall as soon as either port reset is seen, ahead of the logic
    // resets, and stay low through a core reset and its clear walk. A
    // transaction already taken is completed and answered whatever the core
    // does; only the AXI4-Lite reset ends it.
    wire open = port_rst_n && core_port_rst_n && core_open;

    // ------------------------------------------------------------------------
    // Write channel
    // ------------------------------------------------------------------------
    reg         address_held;
    reg         data_held;
    reg  [13:0] write_word;
    reg  [31:0] write_value;
    reg  [3:0]  write_strobe;
    wire        write_address_clk;
    wire        write_data_clk;

    wire address_accept = s_axil_awvalid & s_axil_awready;
    wire data_accept    = s_axil_wvalid & s_axil_wready;
    wire write_now      = address_held & data_held;

    wire address_held_next = !write_now && (address_held || address_accept);
    wire data_held_next    = !write_now && (data_held || data_accept);
    wire response_next     = write_now || (s_axil_bvalid && !s_axil_bready);

    always @(posedge aclk) begin
        if (!rst_n) begin
            address_held   <= 1'b0;
            data_held      <= 1'b0;
            s_axil_bvalid  <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready  <= 1'b0;
        end else begin
            address_held   <= address_held_next;
            data_held      <= data_held_next;
            s_axil_bvalid  <= response_next;
            s_axil_awready <= open && !address_held_next && !response_next;
            s_axil_wready  <= open && !data_held_next && !response_next;
        end
    end

    hda_clock_gate u_write_address_gate (
        .clk         (aclk),
        .enable      (address_accept),
        .test_enable (scan_en),
        .gated_clk   (write_address_clk)
    );

    hda_clock_gate u_write_data_gate (
        .clk         (aclk),
        .enable      (data_accept),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always @(posedge write_address_clk) begin
        write_word <= s_axil_awaddr[15:2];
    end

    always @(posedge write_data_clk) begin
        write_value  <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
    end

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------
    wire param_word = (write_word[13:8] == 6'b000001);
    wire write_ctrl = write_now && (write_word == ADDRESS_CTRL);
    wire write_len  = write_now && (write_word == ADDRESS_EPOCH_LEN);
    wire write_stat = write_now && (write_word == ADDRESS_STATUS);
    wire write_low  = write_now && param_word && !write_word[0];
    wire write_high = write_now && param_word && write_word[0];

    // FILL_EN is cleared by either reset and held clear while the core is
    // closed, so that software must set it again after a core reset.
    always @(posedge aclk) begin
        if (!rst_n || !core_open) begin
            fill_enable <= 1'b0;
        end else if (write_ctrl && write_strobe[0]) begin
            fill_enable <= write_value[0];
        end
    end

    always @(posedge aclk) begin
        if (!rst_n) begin
            bump         <= 6'd0;
            epoch_length <= 16'h0400;
        end else begin
            if (write_ctrl && write_strobe[1]) begin
                bump <= write_value[13:8];
            end
            if (write_len && write_strobe[0]) begin
                epoch_length[7:0] <= write_value[7:0];
            end
            if (write_len && write_strobe[1]) begin
                epoch_length[15:8] <= write_value[15:8];
            end
        end
    end

    // Saturation flag, set ahead of a clear
    reg saturated;

    always @(posedge aclk) begin
        if (!rst_n) begin
            saturated <= 1'b0;
        end else if (saturation_event) begin
            saturated <= 1'b1;
        end else if (write_stat && write_strobe[0] && write_value[2]) begin
            saturated <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Parameter staging
    // ------------------------------------------------------------------------
    reg [63:0] staging;
    integer    lane;

    always @(posedge aclk) begin
        if (!rst_n) begin
            staging <= 64'd0;
        end else begin
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (write_low && write_strobe[lane]) begin
                    staging[lane*8 +: 8] <= write_value[lane*8 +: 8];
                end
                if (write_high && write_strobe[lane]) begin
                    staging[32+lane*8 +: 8] <= write_value[lane*8 +: 8];
                end
            end
        end
    end

    // The request is one register cycle long and is sent with the staged
    // word already complete.
    always @(posedge aclk) begin
        if (!rst_n) begin
            commit_request <= 1'b0;
            commit_address <= 7'd0;
        end else begin
            commit_request <= write_high;
            if (write_high) begin
                commit_address <= write_word[7:1];
            end
        end
    end

    assign commit_data = staging;

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------
    reg         read_held;
    reg  [13:0] read_word;
    wire        read_address_clk;
    wire        read_data_clk;

    wire read_accept   = s_axil_arvalid & s_axil_arready;
    wire read_valid_next = read_held || (s_axil_rvalid && !s_axil_rready);

    always @(posedge aclk) begin
        if (!rst_n) begin
            read_held      <= 1'b0;
            s_axil_rvalid  <= 1'b0;
            s_axil_arready <= 1'b0;
        end else begin
            read_held      <= read_accept;
            s_axil_rvalid  <= read_valid_next;
            s_axil_arready <= open && !read_accept && !read_valid_next;
        end
    end

    hda_clock_gate u_read_address_gate (
        .clk         (aclk),
        .enable      (read_accept),
        .test_enable (scan_en),
        .gated_clk   (read_address_clk)
    );

    always @(posedge read_address_clk) begin
        read_word <= s_axil_araddr[15:2];
    end

    reg [31:0] read_value;

    always @* begin
        case (read_word)
            ADDRESS_ID:        read_value = BLOCK_ID;
            ADDRESS_CTRL:      read_value = {18'd0, bump, 7'd0, fill_enable};
            ADDRESS_EPOCH_LEN: read_value = {16'd0, epoch_length};
            ADDRESS_STATUS:    read_value = {29'd0, saturated, fill_enable && core_open, !core_open};
            ADDRESS_FILLS:     read_value = fills;
            ADDRESS_REQUOTES:  read_value = requotes;
            ADDRESS_REPORTS:   read_value = reports;
            ADDRESS_GREEKS:    read_value = greeks;
            default:           read_value = 32'd0;
        endcase
    end

    hda_clock_gate u_read_data_gate (
        .clk         (aclk),
        .enable      (read_held),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        s_axil_rdata <= read_value;
    end

endmodule
