// ============================================================================
// slice_four_state_tb.sv
// Known control outputs of hda_slice after reset
// ============================================================================

`timescale 1ns/1ps

module slice_four_state_tb;

  localparam real HALF_NS     = 0.32;
  localparam real SAMPLE_NS   = 0.010;
  localparam int  WALK_ROWS   = 256;
  localparam int  DRAIN_LIMIT = 40;

  // ==========================================================================
  // Ports
  // ==========================================================================

  bit           clk;
  logic         rst_n;
  logic         fill_valid;
  logic [4:0]   fill_underlying;
  logic [6:0]   fill_index;
  logic [23:0]  fill_quantity;
  logic [9:0]   fill_sequence;
  logic [63:0]  prm_word;
  logic         gwr_valid;
  logic [9:0]   gwr_address;
  logic [127:0] gwr_data;
  logic [5:0]   cfg_bump;
  logic [8:0]   cfg_epoch;
  logic         cfg_clear;
  logic [7:0]   cfg_clear_row;
  wire  [1:0]   scan_out;
  wire          req_valid;
  wire  [63:0]  req_data;
  wire          pos_valid;
  wire  [4:0]   pos_underlying;
  wire  [45:0]  pos_delta;
  wire  [45:0]  pos_gamma;
  wire          pos_delta_sat;
  wire          pos_gamma_sat;
  wire  [23:0]  pos_threshold;

  hda_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'bxx),
    .scan_out        (scan_out),
    .fill_valid      (fill_valid),
    .fill_underlying (fill_underlying),
    .fill_index      (fill_index),
    .fill_quantity   (fill_quantity),
    .fill_sequence   (fill_sequence),
    .prm_word        (prm_word),
    .gwr_valid       (gwr_valid),
    .gwr_address     (gwr_address),
    .gwr_data        (gwr_data),
    .cfg_bump        (cfg_bump),
    .cfg_epoch       (cfg_epoch),
    .cfg_clear       (cfg_clear),
    .cfg_clear_row   (cfg_clear_row),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .pos_valid       (pos_valid),
    .pos_underlying  (pos_underlying),
    .pos_delta       (pos_delta),
    .pos_gamma       (pos_gamma),
    .pos_delta_sat   (pos_delta_sat),
    .pos_gamma_sat   (pos_gamma_sat),
    .pos_threshold   (pos_threshold)
  );

  initial begin : clock
    forever begin
      #(HALF_NS);
      clk = !clk;
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  int errors;
  int error_lines;
  int cycle;
  bit checking;
  int requests;
  int positions;

  int unknown_cycles [string];
  int first_unknown [string];

  function automatic void error(string message);
    errors++;
    if (errors <= error_lines) begin
      $display("FOUR-STATE ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void known(string name, logic [63:0] value, int width);
    bit [63:0] mask;
    string      bits;
    mask = '1;
    mask = mask >> (64 - width);
    if (!$isunknown(value & mask)) begin
      return;
    end
    bits = "";
    for (int b = width - 1; b >= 0; b--) begin
      bits = {bits, $sformatf("%b", value[b])};
    end
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name]  = cycle;
    end
    unknown_cycles[name]++;
    error($sformatf("%s is %s", name, bits));
  endfunction

  // Payloads are checked only while their valid is high
  function automatic void check_outputs();
    known("req_valid", req_valid, 1);
    known("pos_valid", pos_valid, 1);
    known("scan_out",  scan_out,  2);
    if (req_valid === 1'b1) begin
      known("req_data", req_data, 64);
    end
    if (pos_valid === 1'b1) begin
      known("pos_underlying", pos_underlying, 5);
      known("pos_delta",      pos_delta,      46);
      known("pos_gamma",      pos_gamma,      46);
      known("pos_delta_sat",  pos_delta_sat,  1);
      known("pos_gamma_sat",  pos_gamma_sat,  1);
      known("pos_threshold",  pos_threshold,  24);
    end
  endfunction

  always @(negedge clk) begin
    #(HALF_NS - SAMPLE_NS);
    if (checking) begin
      check_outputs();
      requests  += req_valid === 1'b1;
      positions += pos_valid === 1'b1;
      cycle++;
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // cfg_epoch is sampled every cycle, as from the top's epoch counter, and
  // the other fields only with their valid.
  function automatic void idle_inputs();
    fill_valid      = 1'b0;
    fill_underlying = 'x;
    fill_index      = 'x;
    fill_quantity   = 'x;
    fill_sequence   = 'x;
    cfg_bump        = 'x;
    gwr_valid       = 1'b0;
    gwr_address     = 'x;
    gwr_data        = 'x;
    prm_word        = 'x;
  endfunction

  // Fills on consecutive edges, each parameter word two edges behind its fill
  task automatic send_fills(int underlying, int first_index, int count, int first_number);
    for (int k = 0; k <= count + 1; k++) begin
      idle_inputs();
      if (k < count) begin
        fill_valid      = 1'b1;
        fill_underlying = 5'(underlying);
        fill_index      = 7'(first_index + 3 * k);
        fill_quantity   = 24'(100 - 70 * k);
        fill_sequence   = 10'(first_number + k);
        cfg_bump        = 6'd5;
      end
      if (k > 1) begin
        prm_word = {8'd200, 8'd20, 8'd4, 8'd2, 8'd10, 24'(k - 2)};
      end
      @(negedge clk);
    end
    idle_inputs();
  endtask

  task automatic greeks_write(int underlying, int word);
    gwr_valid   = 1'b1;
    gwr_address = {5'(underlying), 5'(word)};
    for (int k = 0; k < 4; k++) begin
      gwr_data[32*k +: 16]    = 16'(900 * (k + 1));
      gwr_data[32*k+16 +: 16] = 16'(30 * (k + 1));
    end
    @(negedge clk);
    idle_inputs();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int reset_cycles;
    int check_cycles;
    int sent;
    int waited;

    errors    = 0;
    cycle     = 0;
    checking  = 1'b0;
    requests  = 0;
    positions = 0;
    if (!$value$plusargs("error_lines=%d", error_lines)) begin
      error_lines = 20;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 400;
    end

    // The top holds the walk at row 0 through the reset
    rst_n         = 1'b0;
    cfg_epoch     = 9'd0;
    cfg_clear     = 1'b1;
    cfg_clear_row = 8'd0;
    idle_inputs();
    repeat (reset_cycles) @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;
    $display("FOUR-STATE NOTE reset held for %0d cycles, checking %0d cycles after release", reset_cycles, check_cycles);

    for (int row = 0; row < WALK_ROWS; row++) begin
      cfg_clear_row = 8'(row);
      @(negedge clk);
    end
    cfg_clear     = 1'b0;
    cfg_clear_row = 'x;
    repeat (2) @(negedge clk);

    greeks_write(3, 2);
    greeks_write(3, 3);
    @(negedge clk);
    send_fills(3, 9, 4, 0);
    repeat (3) @(negedge clk);
    cfg_epoch = 9'd1;
    send_fills(7, 40, 1, 4);
    sent = 5;

    waited = 0;
    while (requests < sent) begin
      @(negedge clk);
      if (++waited > DRAIN_LIMIT) begin
        error($sformatf("%0d requests and %0d position updates after %0d fills", requests, positions, sent));
        break;
      end
    end

    while (cycle < check_cycles) begin
      @(negedge clk);
    end

    $display("FOUR-STATE NOTE %0d cycles checked, %0d requests, %0d position updates", cycle, requests, positions);
    foreach (unknown_cycles[name]) begin
      $display("FOUR-STATE NOTE %s unknown in %0d cycles, first at cycle %0d", name, unknown_cycles[name], first_unknown[name]);
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d errors", errors);
    $fatal(1);
  end

endmodule
