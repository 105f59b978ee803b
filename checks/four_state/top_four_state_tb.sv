// ============================================================================
// top_four_state_tb.sv
// Known control outputs of hda_top after reset
// ============================================================================

`timescale 1ns/1ps

module top_four_state_tb;

  localparam real HALF_NS     = 0.32;
  localparam real SAMPLE_NS   = 0.010;
  localparam int  OPEN_LIMIT  = 1000;
  localparam int  DRAIN_LIMIT = 200;
  localparam int  FILL_PAIRS  = 4;
  localparam int  STALL       = 20;

  // ==========================================================================
  // Ports
  // ==========================================================================

  bit           clk;
  bit           s_axil_aclk;
  bit           scan_clk;
  logic         rst_n;
  logic         s_axil_aresetn;
  logic         scan_mode;
  logic         scan_en;
  logic [9:0]   scan_in;
  wire  [9:0]   scan_out;

  logic         fill0_tvalid;
  wire          fill0_tready;
  logic [127:0] fill0_tdata;
  logic         fill1_tvalid;
  wire          fill1_tready;
  logic [127:0] fill1_tdata;

  wire          rq_tvalid;
  logic         rq_tready;
  wire  [127:0] rq_tdata;
  wire  [15:0]  rq_tkeep;

  logic         gw_valid;
  wire          gw_ready;
  logic [143:0] gw_data;

  wire          hr_tvalid;
  logic         hr_tready;
  wire  [127:0] hr_tdata;

  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  logic [15:0]  s_axil_araddr;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  hda_top dut (
    .clk            (clk),
    .s_axil_aclk    (s_axil_aclk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fill0_tvalid   (fill0_tvalid),
    .fill0_tready   (fill0_tready),
    .fill0_tdata    (fill0_tdata),
    .fill1_tvalid   (fill1_tvalid),
    .fill1_tready   (fill1_tready),
    .fill1_tdata    (fill1_tdata),
    .rq_tvalid      (rq_tvalid),
    .rq_tready      (rq_tready),
    .rq_tdata       (rq_tdata),
    .rq_tkeep       (rq_tkeep),
    .gw_valid       (gw_valid),
    .gw_ready       (gw_ready),
    .gw_data        (gw_data),
    .hr_tvalid      (hr_tvalid),
    .hr_tready      (hr_tready),
    .hr_tdata       (hr_tdata),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // s_axil_aclk rises with every other rising edge of clk
  initial begin : clocks
    forever begin
      #(HALF_NS);
      clk = !clk;
      if (clk) begin
        s_axil_aclk = !s_axil_aclk;
      end
    end
  end

  initial begin : shift_clock
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  int     errors;
  int     error_lines;
  int     cycle;
  bit     checking;
  int     rq_beats;
  int     hr_beats;
  int     b_beats;
  int     r_beats;

  int unknown_cycles [string];
  int first_unknown [string];

  function automatic void error(string message);
    errors++;
    if (errors <= error_lines) begin
      $display("FOUR-STATE ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void known(string name, logic [127:0] value, int width);
    bit [127:0] mask;
    string       bits;
    mask = '1;
    mask = mask >> (128 - width);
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
    known("fill0_tready",   fill0_tready,   1);
    known("fill1_tready",   fill1_tready,   1);
    known("rq_tvalid",      rq_tvalid,      1);
    known("gw_ready",       gw_ready,       1);
    known("hr_tvalid",      hr_tvalid,      1);
    known("s_axil_awready", s_axil_awready, 1);
    known("s_axil_wready",  s_axil_wready,  1);
    known("s_axil_bvalid",  s_axil_bvalid,  1);
    known("s_axil_bresp",   s_axil_bresp,   2);
    known("s_axil_arready", s_axil_arready, 1);
    known("s_axil_rvalid",  s_axil_rvalid,  1);
    known("s_axil_rresp",   s_axil_rresp,   2);
    known("scan_out",       scan_out,       10);
    if (rq_tvalid === 1'b1) begin
      known("rq_tkeep", rq_tkeep, 16);
      known("rq_tdata", rq_tdata, 128);
    end
    if (hr_tvalid === 1'b1) begin
      known("hr_tdata", hr_tdata, 128);
    end
    if (s_axil_rvalid === 1'b1) begin
      known("s_axil_rdata", s_axil_rdata, 32);
    end
  endfunction

  // Sampled just ahead of each rising edge, after the inputs have moved
  always @(negedge clk) begin
    #(HALF_NS - SAMPLE_NS);
    if (checking) begin
      check_outputs();
      rq_beats += (rq_tvalid === 1'b1) && rq_tready;
      hr_beats += (hr_tvalid === 1'b1) && hr_tready;
      b_beats  += !s_axil_aclk && (s_axil_bvalid === 1'b1) && s_axil_bready;
      r_beats  += !s_axil_aclk && (s_axil_rvalid === 1'b1) && s_axil_rready;
      cycle++;
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  function automatic void idle_inputs();
    fill0_tvalid   = 1'b0;
    fill0_tdata    = 'x;
    fill1_tvalid   = 1'b0;
    fill1_tdata    = 'x;
    gw_valid       = 1'b0;
    gw_data        = 'x;
    rq_tready      = 1'b1;
    hr_tready      = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = 'x;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 'x;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
    s_axil_rready  = 1'b1;
  endfunction

  function automatic bit [127:0] fill_beat(int underlying, int index, int quantity, int id);
    bit [127:0] beat;
    beat         = '0;
    beat[6:0]    = 7'(index);
    beat[13:7]   = 7'(underlying);
    beat[37:14]  = 24'(quantity);
    beat[101:70] = 32'(id);
    return beat;
  endfunction

  // Every task starts and ends on a falling edge of clk. Handshakes are
  // judged just ahead of the rising edge that takes them.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ahead_of_edge();
    #(HALF_NS - SAMPLE_NS);
  endtask

  task automatic fail(string message);
    error(message);
    $display("FOUR-STATE FAIL: %0d errors", errors);
    $fatal(1);
  endtask

  // s_axil_aclk is low ahead of each of its own rising edges
  task automatic axil_write(bit [15:0] address, bit [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    waited         = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      ahead_of_edge();
      address_taken = !s_axil_aclk && s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken    = !s_axil_aclk && s_axil_wvalid && s_axil_wready === 1'b1;
      @(negedge clk);
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = 'x;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata  = 'x;
        s_axil_wstrb  = 'x;
      end
      if (++waited > OPEN_LIMIT) fail($sformatf("write of %h not accepted", address));
    end
    waited = 0;
    do begin
      ahead_of_edge();
      @(negedge clk);
      if (++waited > DRAIN_LIMIT) fail($sformatf("no response to the write of %h", address));
    end while (s_axil_bvalid !== 1'b1);
  endtask

  task automatic axil_read(bit [15:0] address, output bit [31:0] data);
    int waited;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    waited         = 0;
    forever begin
      ahead_of_edge();
      if (!s_axil_aclk && s_axil_arready === 1'b1) break;
      @(negedge clk);
      if (++waited > OPEN_LIMIT) fail($sformatf("read of %h not accepted", address));
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
    waited         = 0;
    forever begin
      ahead_of_edge();
      if (s_axil_rvalid === 1'b1) break;
      @(negedge clk);
      if (++waited > DRAIN_LIMIT) fail($sformatf("no data for the read of %h", address));
    end
    data = s_axil_rdata;
    @(negedge clk);
  endtask

  task automatic greeks_write(int underlying, int word);
    bit [143:0] beat;
    int         waited;
    beat        = '0;
    beat[4:0]   = 5'(word);
    beat[11:5]  = 7'(underlying);
    for (int k = 0; k < 4; k++) begin
      beat[12+32*k +: 16] = 16'(1000 * (k + 1));
      beat[28+32*k +: 16] = 16'(40 * (k + 1));
    end
    gw_valid = 1'b1;
    gw_data  = beat;
    waited   = 0;
    forever begin
      ahead_of_edge();
      if (gw_ready === 1'b1) break;
      @(negedge clk);
      if (++waited > OPEN_LIMIT) fail("Greeks write not accepted");
    end
    @(negedge clk);
    gw_valid = 1'b0;
    gw_data  = 'x;
  endtask

  // Two fills a cycle, one on each input, each to another slice
  task automatic send_fills(int pairs);
    int waited;
    for (int p = 0; p < pairs; p++) begin
      fill0_tvalid = 1'b1;
      fill0_tdata  = fill_beat(4 * p + 1, 8 + p, 10 + p, 2 * p);
      fill1_tvalid = 1'b1;
      fill1_tdata  = fill_beat(4 * p + 2, 60 - p, -20 - p, 2 * p + 1);
      waited       = 0;
      forever begin
        ahead_of_edge();
        if (fill0_tready === 1'b1 && fill1_tready === 1'b1) break;
        @(negedge clk);
        if (++waited > OPEN_LIMIT) fail("fills not accepted");
      end
      @(negedge clk);
    end
    fill0_tvalid = 1'b0;
    fill0_tdata  = 'x;
    fill1_tvalid = 1'b0;
    fill1_tdata  = 'x;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    int         reset_cycles;
    int         check_cycles;
    int         waited;
    bit [31:0]  fills;

    errors   = 0;
    cycle    = 0;
    checking = 1'b0;
    rq_beats = 0;
    hr_beats = 0;
    b_beats  = 0;
    r_beats  = 0;
    if (!$value$plusargs("error_lines=%d", error_lines)) begin
      error_lines = 20;
    end
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    if (!$value$plusargs("check_cycles=%d", check_cycles)) begin
      check_cycles = 600;
    end

    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = 'x;
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    idle_inputs();

    wait_cycles(reset_cycles);
    rst_n          = 1'b1;
    s_axil_aresetn = 1'b1;
    checking       = 1'b1;
    $display("FOUR-STATE NOTE both resets held for %0d core cycles, checking %0d cycles after release", reset_cycles, check_cycles);

    waited = 0;
    while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1 && gw_ready === 1'b1)) begin
      @(negedge clk);
      if (++waited > OPEN_LIMIT) fail("ports did not open after the clear walk");
    end
    $display("FOUR-STATE NOTE ports open at cycle %0d", cycle);

    // CTRL: FILL_EN and a bump of 5
    axil_write(16'h0004, 32'h0000_0501);
    greeks_write(1, 2);
    greeks_write(2, 15);
    wait_cycles(4);

    // Both outputs are held off while the first results arrive
    rq_tready = 1'b0;
    hr_tready = 1'b0;
    send_fills(FILL_PAIRS);
    wait_cycles(STALL);
    rq_tready = 1'b1;
    hr_tready = 1'b1;

    waited = 0;
    while (rq_beats < 2 || hr_beats < 2 * FILL_PAIRS) begin
      @(negedge clk);
      if (++waited > DRAIN_LIMIT) fail($sformatf("%0d requote beats and %0d of %0d reports after the fills", rq_beats, hr_beats, 2 * FILL_PAIRS));
    end

    // FILLS counter
    axil_read(16'h0010, fills);
    $display("FOUR-STATE NOTE FILLS reads %0d at cycle %0d", fills, cycle);
    if (fills != 2 * FILL_PAIRS) begin
      error($sformatf("FILLS reads %0d after %0d fills", fills, 2 * FILL_PAIRS));
    end

    while (cycle < check_cycles) begin
      @(negedge clk);
    end

    $display("FOUR-STATE NOTE %0d cycles checked, %0d requote beats, %0d reports, %0d write and %0d read responses",
             cycle, rq_beats, hr_beats, b_beats, r_beats);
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
