// ============================================================================
// hda_top.v
// Cofferdam-HDA top level
// ============================================================================

module hda_top (
    // West
    input  wire         fill0_tvalid,
    output wire         fill0_tready,
    input  wire [127:0] fill0_tdata,
    input  wire         fill1_tvalid,
    output wire         fill1_tready,
    input  wire [127:0] fill1_tdata,

    // East
    output wire         rq_tvalid,
    input  wire         rq_tready,
    output wire [127:0] rq_tdata,
    output wire [15:0]  rq_tkeep,

    // South
    input  wire         gw_valid,
    output wire         gw_ready,
    input  wire [143:0] gw_data,

    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [15:0]  s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [15:0]  s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,

    input  wire         clk,
    input  wire         rst_n,
    input  wire         s_axil_aclk,
    input  wire         s_axil_aresetn,
    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [9:0]   scan_in,
    output wire [9:0]   scan_out,

    // North
    output wire         hr_tvalid,
    input  wire         hr_tready,
    output wire [127:0] hr_tdata
);

    // Result queue depths, one entry for each cycle of the credit loop. A
    // reported fill holds its hedge credit for 15 cycles, from issue to the
    // credit return after the north register takes it, and one more entry
    // covers a report that waits one cycle for another slice's.
    localparam integer REQUOTE_DEPTH = 12;
    localparam integer HEDGE_DEPTH   = 16;

    // ========================================================================
    // Clocks and resets
    // ========================================================================
    wire core_clk;
    wire axil_clk;
    wire core_port_rst_n;
    wire core_rst_n;
    wire axil_port_rst_n;
    wire axil_rst_n;

    hda_clock_mux u_core_clock (
        .func_clk  (clk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (core_clk)
    );

    hda_clock_mux u_axil_clock (
        .func_clk  (s_axil_aclk),
        .scan_clk  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (axil_clk)
    );

    hda_reset_sync u_core_reset (
        .clk         (core_clk),
        .async_rst_n (rst_n),
        .scan_mode   (scan_mode),
        .port_rst_n  (core_port_rst_n),
        .logic_rst_n (core_rst_n)
    );

    hda_reset_sync u_axil_reset (
        .clk         (axil_clk),
        .async_rst_n (s_axil_aresetn),
        .scan_mode   (scan_mode),
        .port_rst_n  (axil_port_rst_n),
        .logic_rst_n (axil_rst_n)
    );

    // ========================================================================
    // Clear walk and port state
    // ========================================================================
    wire       clearing;
    wire [7:0] clear_row;

    hda_top_clear u_clear (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .clearing (clearing),
        .row      (clear_row)
    );

    wire core_open = !clearing;
    wire port_open = core_port_rst_n && core_open;

    // ========================================================================
    // Register block
    // ========================================================================
    wire        fill_enable;
    wire [5:0]  bump;
    wire [15:0] epoch_length;
    wire        commit_request;
    wire [6:0]  commit_address;
    wire [63:0] commit_data;
    wire        saturation_event;
    wire [31:0] fills;
    wire [31:0] requotes;
    wire [31:0] reports;
    wire [31:0] greeks;

    hda_top_axil u_axil (
        .aclk             (axil_clk),
        .rst_n            (axil_rst_n),
        .port_rst_n       (axil_port_rst_n),
        .scan_en          (scan_en),
        .core_port_rst_n  (core_port_rst_n),
        .core_open        (core_open),
        .s_axil_awvalid   (s_axil_awvalid),
        .s_axil_awready   (s_axil_awready),
        .s_axil_awaddr    (s_axil_awaddr),
        .s_axil_wvalid    (s_axil_wvalid),
        .s_axil_wready    (s_axil_wready),
        .s_axil_wdata     (s_axil_wdata),
        .s_axil_wstrb     (s_axil_wstrb),
        .s_axil_bvalid    (s_axil_bvalid),
        .s_axil_bready    (s_axil_bready),
        .s_axil_bresp     (s_axil_bresp),
        .s_axil_arvalid   (s_axil_arvalid),
        .s_axil_arready   (s_axil_arready),
        .s_axil_araddr    (s_axil_araddr),
        .s_axil_rvalid    (s_axil_rvalid),
        .s_axil_rready    (s_axil_rready),
        .s_axil_rdata     (s_axil_rdata),
        .s_axil_rresp     (s_axil_rresp),
        .fill_enable      (fill_enable),
        .bump             (bump),
        .epoch_length     (epoch_length),
        .commit_request   (commit_request),
        .commit_address   (commit_address),
        .commit_data      (commit_data),
        .saturation_event (saturation_event),
        .fills            (fills),
        .requotes         (requotes),
        .reports          (reports),
        .greeks           (greeks)
    );

    // ========================================================================
    // West ingress
    // ========================================================================
    wire [1:0]  ingress_valid;
    wire [6:0]  ingress0_underlying;
    wire [6:0]  ingress0_index;
    wire [23:0] ingress0_quantity;
    wire [6:0]  ingress1_underlying;
    wire [6:0]  ingress1_index;
    wire [23:0] ingress1_quantity;

    hda_top_ingress u_ingress0 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .tvalid     (fill0_tvalid),
        .tready     (fill0_tready),
        .tdata      (fill0_tdata[37:0]),
        .valid      (ingress_valid[0]),
        .underlying (ingress0_underlying),
        .index      (ingress0_index),
        .quantity   (ingress0_quantity)
    );

    hda_top_ingress u_ingress1 (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .tvalid     (fill1_tvalid),
        .tready     (fill1_tready),
        .tdata      (fill1_tdata[37:0]),
        .valid      (ingress_valid[1]),
        .underlying (ingress1_underlying),
        .index      (ingress1_index),
        .quantity   (ingress1_quantity)
    );

    // ========================================================================
    // Parameter tables
    // ========================================================================
    wire [63:0] param0;
    wire [63:0] param1;
    wire        commit_start;

    hda_top_param u_param (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .lookup_valid       (ingress_valid),
        .lookup_underlying0 (ingress0_underlying),
        .lookup_underlying1 (ingress1_underlying),
        .param0             (param0),
        .param1             (param1),
        .commit_request     (commit_request),
        .commit_address     (commit_address),
        .commit_data        (commit_data),
        .commit_start       (commit_start),
        .clearing           (clearing),
        .clear_row          (clear_row)
    );

    // ========================================================================
    // Greeks router
    // ========================================================================
    wire         greeks_valid;
    wire [1:0]   greeks_slice;
    wire [3:0]   gwr_valid;
    wire [9:0]   gwr_address;
    wire [127:0] gwr_data;

    hda_top_greeks u_greeks (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .port_open     (port_open),
        .gw_valid      (gw_valid),
        .gw_ready      (gw_ready),
        .gw_data       (gw_data[139:0]),
        .pending_valid (greeks_valid),
        .pending_slice (greeks_slice),
        .gwr_valid     (gwr_valid),
        .gwr_address   (gwr_address),
        .gwr_data      (gwr_data)
    );

    // ========================================================================
    // Dispatch
    // ========================================================================
    wire [3:0]   requote_return;
    wire [3:0]   hedge_return_quiet;
    wire [3:0]   hedge_return_sent;
    wire [3:0]   slice_fill_valid;
    wire [183:0] slice_fill;
    wire [255:0] slice_param;

    hda_top_dispatch #(
        .REQUOTE_CREDITS (REQUOTE_DEPTH),
        .HEDGE_CREDITS   (HEDGE_DEPTH)
    ) u_dispatch (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .fill_open           (port_open && fill_enable),
        .commit_start        (commit_start),
        .fill0_tready        (fill0_tready),
        .fill1_tready        (fill1_tready),
        .ingress_valid       (ingress_valid),
        .ingress0_underlying (ingress0_underlying),
        .ingress0_index      (ingress0_index),
        .ingress0_quantity   (ingress0_quantity),
        .ingress1_underlying (ingress1_underlying),
        .ingress1_index      (ingress1_index),
        .ingress1_quantity   (ingress1_quantity),
        .param0              (param0),
        .param1              (param1),
        .greeks_valid        (greeks_valid),
        .greeks_slice        (greeks_slice),
        .requote_return      (requote_return),
        .hedge_return_quiet  (hedge_return_quiet),
        .hedge_return_sent   (hedge_return_sent),
        .slice_fill_valid    (slice_fill_valid),
        .slice_fill          (slice_fill),
        .slice_param         (slice_param)
    );

    // ========================================================================
    // Epoch
    // ========================================================================
    wire [8:0] epoch;

    hda_top_epoch u_epoch (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .fill_enable  (fill_enable),
        .fill_ready   (fill0_tready | fill1_tready),
        .epoch_length (epoch_length),
        .epoch_issue  (epoch)
    );

    // ========================================================================
    // Slices
    // ========================================================================
    wire [3:0]   req_valid;
    wire [255:0] req_data;
    wire [3:0]   pos_valid;
    wire [19:0]  pos_underlying;
    wire [183:0] pos_delta;
    wire [183:0] pos_gamma;
    wire [3:0]   pos_delta_sat;
    wire [3:0]   pos_gamma_sat;
    wire [95:0]  pos_threshold;

    assign scan_out[1:0] = 2'b00;

    hda_slice u_slice0 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2]),
        .fill_valid      (slice_fill_valid[0]),
        .fill_underlying (slice_fill[4:0]),
        .fill_index      (slice_fill[11:5]),
        .fill_quantity   (slice_fill[35:12]),
        .fill_sequence   (slice_fill[45:36]),
        .prm_word        (slice_param[63:0]),
        .gwr_valid       (gwr_valid[0]),
        .gwr_address     (gwr_address),
        .gwr_data        (gwr_data),
        .cfg_bump        (bump),
        .cfg_epoch       (epoch),
        .cfg_clear       (clearing),
        .cfg_clear_row   (clear_row),
        .req_valid       (req_valid[0]),
        .req_data        (req_data[63:0]),
        .pos_valid       (pos_valid[0]),
        .pos_underlying  (pos_underlying[4:0]),
        .pos_delta       (pos_delta[45:0]),
        .pos_gamma       (pos_gamma[45:0]),
        .pos_delta_sat   (pos_delta_sat[0]),
        .pos_gamma_sat   (pos_gamma_sat[0]),
        .pos_threshold   (pos_threshold[23:0])
    );

    hda_slice u_slice1 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4]),
        .fill_valid      (slice_fill_valid[1]),
        .fill_underlying (slice_fill[50:46]),
        .fill_index      (slice_fill[57:51]),
        .fill_quantity   (slice_fill[81:58]),
        .fill_sequence   (slice_fill[91:82]),
        .prm_word        (slice_param[127:64]),
        .gwr_valid       (gwr_valid[1]),
        .gwr_address     (gwr_address),
        .gwr_data        (gwr_data),
        .cfg_bump        (bump),
        .cfg_epoch       (epoch),
        .cfg_clear       (clearing),
        .cfg_clear_row   (clear_row),
        .req_valid       (req_valid[1]),
        .req_data        (req_data[127:64]),
        .pos_valid       (pos_valid[1]),
        .pos_underlying  (pos_underlying[9:5]),
        .pos_delta       (pos_delta[91:46]),
        .pos_gamma       (pos_gamma[91:46]),
        .pos_delta_sat   (pos_delta_sat[1]),
        .pos_gamma_sat   (pos_gamma_sat[1]),
        .pos_threshold   (pos_threshold[47:24])
    );

    hda_slice u_slice2 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6]),
        .fill_valid      (slice_fill_valid[2]),
        .fill_underlying (slice_fill[96:92]),
        .fill_index      (slice_fill[103:97]),
        .fill_quantity   (slice_fill[127:104]),
        .fill_sequence   (slice_fill[137:128]),
        .prm_word        (slice_param[191:128]),
        .gwr_valid       (gwr_valid[2]),
        .gwr_address     (gwr_address),
        .gwr_data        (gwr_data),
        .cfg_bump        (bump),
        .cfg_epoch       (epoch),
        .cfg_clear       (clearing),
        .cfg_clear_row   (clear_row),
        .req_valid       (req_valid[2]),
        .req_data        (req_data[191:128]),
        .pos_valid       (pos_valid[2]),
        .pos_underlying  (pos_underlying[14:10]),
        .pos_delta       (pos_delta[137:92]),
        .pos_gamma       (pos_gamma[137:92]),
        .pos_delta_sat   (pos_delta_sat[2]),
        .pos_gamma_sat   (pos_gamma_sat[2]),
        .pos_threshold   (pos_threshold[71:48])
    );

    hda_slice u_slice3 (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out[9:8]),
        .fill_valid      (slice_fill_valid[3]),
        .fill_underlying (slice_fill[142:138]),
        .fill_index      (slice_fill[149:143]),
        .fill_quantity   (slice_fill[173:150]),
        .fill_sequence   (slice_fill[183:174]),
        .prm_word        (slice_param[255:192]),
        .gwr_valid       (gwr_valid[3]),
        .gwr_address     (gwr_address),
        .gwr_data        (gwr_data),
        .cfg_bump        (bump),
        .cfg_epoch       (epoch),
        .cfg_clear       (clearing),
        .cfg_clear_row   (clear_row),
        .req_valid       (req_valid[3]),
        .req_data        (req_data[255:192]),
        .pos_valid       (pos_valid[3]),
        .pos_underlying  (pos_underlying[19:15]),
        .pos_delta       (pos_delta[183:138]),
        .pos_gamma       (pos_gamma[183:138]),
        .pos_delta_sat   (pos_delta_sat[3]),
        .pos_gamma_sat   (pos_gamma_sat[3]),
        .pos_threshold   (pos_threshold[95:72])
    );

    // ========================================================================
    // Requote merge
    // ========================================================================
    wire [1:0] requotes_sent;

    hda_top_requote #(
        .DEPTH (REQUOTE_DEPTH)
    ) u_requote (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .req_valid     (req_valid),
        .req_data      (req_data),
        .rq_tvalid     (rq_tvalid),
        .rq_tready     (rq_tready),
        .rq_tdata      (rq_tdata),
        .rq_tkeep      (rq_tkeep),
        .credit_return (requote_return),
        .sent_requests (requotes_sent)
    );

    // ========================================================================
    // Hedge monitor
    // ========================================================================
    wire report_sent;

    hda_top_hedge #(
        .DEPTH (HEDGE_DEPTH)
    ) u_hedge (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .clearing       (clearing),
        .clear_row      (clear_row),
        .pos_valid      (pos_valid),
        .pos_underlying (pos_underlying),
        .pos_delta      (pos_delta),
        .pos_gamma      (pos_gamma),
        .pos_delta_sat  (pos_delta_sat),
        .pos_gamma_sat  (pos_gamma_sat),
        .pos_threshold  (pos_threshold),
        .hr_tvalid      (hr_tvalid),
        .hr_tready      (hr_tready),
        .hr_tdata       (hr_tdata),
        .return_quiet   (hedge_return_quiet),
        .return_sent    (hedge_return_sent),
        .sent_report    (report_sent),
        .saturated      (saturation_event)
    );

    // ========================================================================
    // Counters
    // ========================================================================
    hda_top_counters u_counters (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .fills_accepted  (ingress_valid),
        .requotes_sent   (requotes_sent),
        .report_sent     (report_sent),
        .greeks_accepted (greeks_valid),
        .fills           (fills),
        .requotes        (requotes),
        .reports         (reports),
        .greeks          (greeks)
    );

endmodule
