// ============================================================================
// top_scan_tb.sv
// Scan shift of the top netlist with its slices
// ============================================================================

`timescale 1ns/1ps

module top_scan_tb;

  bit         shift_clk;
  logic [9:0] scan_in;
  wire  [9:0] scan_out;
  bit         clk;
  bit         s_axil_aclk;

  scan_shift #(
    .CHAINS (10)
  ) u_shift (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional clocks keep running, so that the root multiplexers are shown
  // to pass only scan_clk in shift mode.
  initial begin : functional_clocks
    forever begin
      #0.32;
      clk = !clk;
      if (clk) begin
        s_axil_aclk = !s_axil_aclk;
      end
    end
  end

  // Every other input is unknown, so that the shift path is shown not to
  // depend on it.
  hda_top dut (
    .clk            (clk),
    .s_axil_aclk    (s_axil_aclk),
    .scan_clk       (shift_clk),
    .rst_n          (1'bx),
    .s_axil_aresetn (1'bx),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fill0_tvalid   (1'bx),
    .fill0_tready   (),
    .fill0_tdata    ('x),
    .fill1_tvalid   (1'bx),
    .fill1_tready   (),
    .fill1_tdata    ('x),
    .rq_tvalid      (),
    .rq_tready      (1'bx),
    .rq_tdata       (),
    .rq_tkeep       (),
    .gw_valid       (1'bx),
    .gw_ready       (),
    .gw_data        ('x),
    .hr_tvalid      (),
    .hr_tready      (1'bx),
    .hr_tdata       (),
    .s_axil_awvalid (1'bx),
    .s_axil_awready (),
    .s_axil_awaddr  ('x),
    .s_axil_wvalid  (1'bx),
    .s_axil_wready  (),
    .s_axil_wdata   ('x),
    .s_axil_wstrb   ('x),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'bx),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'bx),
    .s_axil_arready (),
    .s_axil_araddr  ('x),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'bx),
    .s_axil_rdata   (),
    .s_axil_rresp   ()
  );

endmodule
