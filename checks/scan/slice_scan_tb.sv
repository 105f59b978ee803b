// ============================================================================
// slice_scan_tb.sv
// Scan shift of the slice netlist
// ============================================================================

`timescale 1ns/1ps

module slice_scan_tb;

  bit         shift_clk;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;

  scan_shift #(
    .CHAINS (2)
  ) u_shift (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Functional inputs are unknown, so that the shift path is shown not to
  // depend on them.
  hda_slice dut (
    .clk             (shift_clk),
    .rst_n           (1'bx),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fill_valid      (1'bx),
    .fill_underlying ('x),
    .fill_index      ('x),
    .fill_quantity   ('x),
    .fill_sequence   ('x),
    .prm_word        ('x),
    .gwr_valid       (1'bx),
    .gwr_address     ('x),
    .gwr_data        ('x),
    .cfg_bump        ('x),
    .cfg_epoch       ('x),
    .cfg_clear       (1'bx),
    .cfg_clear_row   ('x),
    .req_valid       (),
    .req_data        (),
    .pos_valid       (),
    .pos_underlying  (),
    .pos_delta       (),
    .pos_gamma       (),
    .pos_delta_sat   (),
    .pos_gamma_sat   (),
    .pos_threshold   ()
  );

endmodule
