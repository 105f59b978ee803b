// ============================================================================
// hda_tb.sv
// Self-checking top-level testbench of hda_top
// ============================================================================

`timescale 1ns/1ps

module hda_tb;

  import hda_model_pkg::*;
  import hda_bench_pkg::*;

  // ==========================================================================
  // Timing constants
  // ==========================================================================

  localparam int     LATENCY        = 12;
  localparam int     WALK_CYCLES    = 256;
  localparam int     CORE_SETTLE    = 8;
  localparam int     AXIL_SETTLE    = 12;
  localparam int     FILL_EN_GRACE  = 4;
  localparam int     RESET_MINIMUM  = 16;
  localparam real    SAMPLE_NS      = 0.010;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         s_axil_aclk;
  logic         scan_clk;
  logic         rst_n;
  logic         s_axil_aresetn;
  logic         scan_mode;
  logic         scan_en;
  logic [9:0]   scan_in;
  wire  [9:0]   scan_out;

  wire          fill0_tvalid;
  wire          fill0_tready;
  wire  [127:0] fill0_tdata;
  wire          fill1_tvalid;
  wire          fill1_tready;
  wire  [127:0] fill1_tdata;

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

  bit           fill_valid [2];
  bit   [127:0] fill_data  [2];

  assign fill0_tvalid = fill_valid[0];
  assign fill0_tdata  = fill_data[0];
  assign fill1_tvalid = fill_valid[1];
  assign fill1_tdata  = fill_data[1];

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
  // Bench state
  // ==========================================================================

  hda_model         model;
  string            test_name;
  real              period_ns;
  real              half_ns;
  int               window_size;
  int unsigned      seed;
  longint unsigned  random_state;
  longint           edge_count;
  longint           edge_limit;
  int               errors;
  int               error_kinds [string];
  int               error_lines;
  event             cycle_done;

  // Reset tracking
  bit               judge;
  bit               core_low;
  longint           core_low_edge;
  longint           core_release_edge;
  bit               core_walk;
  int               core_reset_count;
  bit               axil_low;
  bit [63:0]        staging_at_reset;
  int               bump_at_reset;
  longint           axil_low_edge;
  bit               watch_first [5];
  longint           first_ready_edge [5];
  bit               first_taken [5];

  // Fill gate and epochs
  bit               fill_open_pending;
  bit               fill_close_pending;
  longint           fill_close_until;
  bit               origin_armed;
  bit               await_origin;
  bit               await_open;
  longint           open_edge;
  longint           epoch_origin;
  int               epoch_len;
  bit               epoch_exact;

  // Fill drivers
  fill_item         fill_offer [2];
  bit               fill_taken [2];
  fill_item         fill_queue [2][$];
  int               gen_left [2];
  int               gen_rate [2];
  int               gen_under [2][$];
  int               gen_index_low;
  int               gen_index_high;
  longint           gen_qty_low;
  longint           gen_qty_high;
  int               next_tag;
  longint           last_accept_edge [2];
  longint           accepted_total;
  longint           accepted_port [2];
  bit               param_busy [UNDERLYINGS];
  bit               param_uncertain [UNDERLYINGS];
  bit [63:0]        param_alternative [UNDERLYINGS];
  int               probe_choice [2];

  // Greeks driver
  bit               gw_taken;
  bit [143:0]       gw_queue [$];
  int               gw_gen_left;
  int               gw_rate;
  int               gw_under [$];
  longint           gw_accepted;
  int               greeks_gamma_max;
  int               greeks_delta_max;

  // Ready patterns (0 low, 1 high, 2 random, 3 toggle, 4 bursts)
  int               rq_mode;
  int               rq_percent;
  int               rq_run;
  int               hr_mode;
  int               hr_percent;
  int               hr_run;
  int               axil_ready_percent;
  bit               axil_jitter;
  longint unsigned  idle_state;

  // Scoreboards
  hda_fill          rq_pending  [UNDERLYINGS][$];
  bit [127:0]       hr_expected [UNDERLYINGS][$];
  int               outstanding [UNDERLYINGS];
  int               pending_requests;
  int               pending_reports;
  longint           last_epoch [UNDERLYINGS];
  int unsigned      requote_count;
  int unsigned      report_count;
  int unsigned      report_sequence;
  longint           max_latency;
  int               timed_fills;
  longint           requests_seen;
  longint           reports_seen;

  // Output stability
  bit [276:0]       falling_outputs;
  bit [1:0]         falling_resets;
  bit               rq_hold;
  bit [127:0]       rq_hold_data;
  bit [15:0]        rq_hold_keep;
  bit               hr_hold;
  bit [127:0]       hr_hold_data;
  bit               b_hold;
  bit [1:0]         b_hold_resp;
  bit               r_hold;
  bit [31:0]        r_hold_data;
  bit [1:0]         r_hold_resp;

  // AXI4-Lite master
  hda_axil_op       write_queue [$];
  hda_axil_op       read_queue [$];
  hda_axil_op       write_op;
  hda_axil_op       write_waiting [$];
  bit               axil_pipelined;
  hda_axil_op       read_op;
  int               aw_wait;
  int               w_wait;

  // Register fields that a write around a core reset may have left either way
  bit               bump_free;
  int               bump_other;
  bit               epoch_free;
  int               epoch_other;
  bit               saturated_free;
  bit               saturated_other;
  bit               staging_free;
  bit [63:0]        staging_other;
  hda_axil_op       reset_commits [$];

  // ==========================================================================
  // Messages and random numbers
  // ==========================================================================

  // Errors are counted by their text up to the first number, and the first
  // few of each kind are printed.
  function automatic void error(string message);
    string kind;
    errors++;
    kind = "";
    for (int i = 0; i < message.len() && !(message[i] inside {["0":"9"]}); i++) begin
      kind = {kind, string'(message[i])};
    end
    if (!error_kinds.exists(kind)) begin
      error_kinds[kind] = 0;
    end
    error_kinds[kind]++;
    if (error_kinds[kind] <= error_lines) begin
      $display("BENCH ERROR edge %0d: %s", edge_count + 1, message);
    end
  endfunction

  function automatic void error_summary();
    foreach (error_kinds[kind]) begin
      $display("NOTE %0d errors of kind '%s'", error_kinds[kind], kind);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE edge %0d: %s", edge_count, message);
  endfunction

  function automatic int unsigned random32();
    longint unsigned product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  // Payload on a channel whose valid is low. It has its own stream, so that
  // the rest of the run draws the same numbers with it or without it.
  function automatic int unsigned idle_noise32();
    longint unsigned product;
    idle_state = idle_state ^ (idle_state >> 12);
    idle_state = idle_state ^ (idle_state << 25);
    idle_state = idle_state ^ (idle_state >> 27);
    product = idle_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic longint random_long(longint low, longint high);
    longint unsigned wide;
    wide = {random32(), random32()};
    return low + longint'(wide % longint'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Beat formats
  // ==========================================================================

  function automatic bit [127:0] fill_beat(int underlying, int index, longint quantity);
    bit [127:0] beat;
    beat          = '0;
    beat[6:0]     = 7'(index);
    beat[13:7]    = 7'(underlying);
    beat[37:14]   = 24'(quantity);
    beat[69:38]   = random32();
    beat[101:70]  = random32();
    beat[127:102] = 26'(random32());
    return beat;
  endfunction

  function automatic bit [143:0] greeks_beat(int underlying, int word,
                                             longint d0, longint g0, longint d1, longint g1,
                                             longint d2, longint g2, longint d3, longint g3);
    bit [143:0] beat;
    beat          = '0;
    beat[4:0]     = 5'(word);
    beat[11:5]    = 7'(underlying);
    beat[27:12]   = 16'(d0);
    beat[43:28]   = 16'(g0);
    beat[59:44]   = 16'(d1);
    beat[75:60]   = 16'(g1);
    beat[91:76]   = 16'(d2);
    beat[107:92]  = 16'(g2);
    beat[123:108] = 16'(d3);
    beat[139:124] = 16'(g3);
    beat[143:140] = 4'(random32());
    return beat;
  endfunction

  function automatic bit [143:0] random_greeks(int underlying, int word);
    return greeks_beat(underlying, word,
                       random_long(-greeks_delta_max, greeks_delta_max), random_long(-greeks_gamma_max, greeks_gamma_max),
                       random_long(-greeks_delta_max, greeks_delta_max), random_long(-greeks_gamma_max, greeks_gamma_max),
                       random_long(-greeks_delta_max, greeks_delta_max), random_long(-greeks_gamma_max, greeks_gamma_max),
                       random_long(-greeks_delta_max, greeks_delta_max), random_long(-greeks_gamma_max, greeks_gamma_max));
  endfunction

  function automatic bit [63:0] param_word(int threshold, int base_width, int heat_gain, int tilt_gain,
                                           int widen_level, int pull_level);
    return {8'(pull_level), 8'(widen_level), 8'(tilt_gain), 8'(heat_gain), 8'(base_width), 24'(threshold)};
  endfunction

  function automatic bit [63:0] random_param(int threshold_low, int threshold_high);
    int widen;
    int pull;
    widen = random_range(10, 90);
    pull  = widen + random_range(0, 120);
    if (pull > 255) begin
      pull = 255;
    end
    return param_word(random_range(threshold_low, threshold_high), random_range(0, 40),
                      random_range(0, 6), random_range(0, 20), widen, pull);
  endfunction

  // ==========================================================================
  // Initial state
  // ==========================================================================

  function automatic void clear_scoreboards();
    for (int u = 0; u < UNDERLYINGS; u++) begin
      rq_pending[u].delete();
      hr_expected[u].delete();
      outstanding[u]     = 0;
      last_epoch[u]      = 0;
      param_uncertain[u] = 1'b0;
    end
    pending_requests = 0;
    pending_reports  = 0;
    requote_count    = 0;
    report_count     = 0;
    report_sequence  = 0;
    rq_hold          = 1'b0;
    hr_hold          = 1'b0;
  endfunction

  function automatic void bench_init();
    errors            = 0;
    edge_count        = 0;
    judge             = 1'b0;
    core_low          = 1'b0;
    core_low_edge     = 0;
    core_release_edge = 0;
    core_walk         = 1'b0;
    core_reset_count  = 0;
    axil_low          = 1'b0;
    axil_low_edge     = 0;
    staging_at_reset  = '0;
    bump_at_reset     = 0;
    for (int k = 0; k < 5; k++) begin
      watch_first[k]      = 1'b0;
      first_ready_edge[k] = -1;
      first_taken[k]      = 1'b0;
    end
    fill_open_pending  = 1'b0;
    fill_close_pending = 1'b0;
    fill_close_until   = 0;
    origin_armed      = 1'b1;
    await_origin      = 1'b0;
    await_open        = 1'b0;
    open_edge         = -1;
    epoch_origin      = 0;
    epoch_len         = 1;
    epoch_exact       = 1'b0;
    for (int p = 0; p < 2; p++) begin
      fill_valid[p]       = 1'b0;
      fill_data[p]        = '0;
      fill_taken[p]       = 1'b0;
      fill_queue[p].delete();
      gen_left[p]         = 0;
      gen_rate[p]         = 100;
      gen_under[p].delete();
      last_accept_edge[p] = -1;
      accepted_port[p]    = 0;
      probe_choice[p]     = -1;
      fill_offer[p]       = '{default: 0};
    end
    gen_index_low  = 0;
    gen_index_high = 127;
    gen_qty_low    = -2000;
    gen_qty_high   = 2000;
    next_tag       = 1;
    accepted_total = 0;
    for (int u = 0; u < UNDERLYINGS; u++) begin
      param_busy[u]        = 1'b0;
      param_alternative[u] = '0;
    end
    gw_taken         = 1'b0;
    gw_queue.delete();
    gw_gen_left      = 0;
    gw_rate          = 0;
    gw_under.delete();
    gw_accepted      = 0;
    greeks_gamma_max = 32767;
    greeks_delta_max = 32767;
    rq_mode            = 1;
    rq_percent         = 50;
    rq_run             = 0;
    hr_mode            = 1;
    hr_percent         = 50;
    hr_run             = 0;
    axil_ready_percent = 100;
    axil_jitter        = 1'b0;
    max_latency        = 0;
    timed_fills        = 0;
    requests_seen      = 0;
    reports_seen       = 0;
    b_hold             = 1'b0;
    falling_outputs    = '0;
    falling_resets     = 2'b00;
    r_hold             = 1'b0;
    b_hold_resp        = '0;
    r_hold_data        = '0;
    r_hold_resp        = '0;
    rq_hold_data       = '0;
    rq_hold_keep       = '0;
    hr_hold_data       = '0;
    write_queue.delete();
    read_queue.delete();
    write_op = null;
    write_waiting.delete();
    axil_pipelined = 1'b0;
    read_op  = null;
    aw_wait  = 0;
    w_wait   = 0;
    clear_free_fields();
    reset_commits.delete();
    clear_scoreboards();

    clk            = 1'b0;
    s_axil_aclk    = 1'b0;
    scan_clk       = 1'b0;
    rst_n          = 1'b0;
    s_axil_aresetn = 1'b0;
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    rq_tready      = 1'b0;
    hr_tready      = 1'b0;
    gw_valid       = 1'b0;
    gw_data        = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
  endfunction

  // ==========================================================================
  // Fill gate
  // ==========================================================================

  function automatic bit fill_allowed(longint at_edge);
    return model.fill_en || fill_open_pending || fill_close_pending || (at_edge <= fill_close_until);
  endfunction

  // The AXI4-Lite reset has not acted yet in its first cycles
  function automatic bit axil_grace(longint at_edge);
    return axil_low && (at_edge - axil_low_edge < AXIL_SETTLE);
  endfunction

  function automatic bit offered_on(int underlying);
    for (int p = 0; p < 2; p++) begin
      if (fill_valid[p] && !fill_taken[p] && fill_offer[p].underlying == underlying) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Reset events seen by the monitor
  // ==========================================================================

  // Fills in flight when BUMP changes may use either value
  function automatic void bump_changed(int new_bump);
    if (new_bump == model.bump) begin
      return;
    end
    for (int u = 0; u < UNDERLYINGS; u++) begin
      foreach (rq_pending[u][k]) begin
        rq_pending[u][k].has_bump_alt = 1'b1;
        rq_pending[u][k].bump_alt     = new_bump;
      end
    end
  endfunction

  // A transaction under way when the AXI4-Lite reset has acted is dropped.
  // One that has not started yet stays posted and goes out once the port
  // opens. A core reset drops nothing.
  function automatic void drop_axil_ops(longint at_edge);
    if (!(axil_low && at_edge - axil_low_edge >= AXIL_SETTLE)) begin
      return;
    end
    foreach (write_waiting[k]) begin
      if (model.is_param(write_waiting[k].address) && write_waiting[k].address[2] && rst_n) begin
        param_uncertain[(write_waiting[k].address - ADDR_PARAM) / 8]   = 1'b1;
        param_alternative[(write_waiting[k].address - ADDR_PARAM) / 8] = write_waiting[k].commit_word;
      end
      write_waiting[k].dropped = 1'b1;
    end
    write_waiting.delete();
    if (write_op != null) begin
      if (write_op.started()) begin
        write_op.dropped = 1'b1;
        write_op = null;
      end
    end
    if (read_op != null) begin
      if (read_op.started()) begin
        read_op.dropped = 1'b1;
        read_op = null;
      end
    end
    b_hold = 1'b0;
    r_hold = 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Writes around a core reset
  // --------------------------------------------------------------------------

  function automatic void clear_free_fields();
    bump_free       = 1'b0;
    bump_other      = 0;
    epoch_free      = 1'b0;
    epoch_other     = 0;
    saturated_free  = 1'b0;
    saturated_other = 1'b0;
    staging_free    = 1'b0;
    staging_other   = '0;
  endfunction

  // A write is performed on the AXI4-Lite edge after its second half is
  // taken. One performed after rst_n falls and before the walk ends may or
  // may not take effect, so the model keeps the write and the field keeps
  // its old value as the other outcome.
  function automatic void leave_free(hda_axil_op op);
    if (op.uncertain) begin
      return;
    end
    op.uncertain = 1'b1;
    if (op.address == ADDR_CTRL && op.applied && !bump_free && int'(op.old_value[13:8]) != model.bump) begin
      bump_free  = 1'b1;
      bump_other = int'(op.old_value[13:8]);
    end
    if (model.is_param(op.address) && op.address[2]) begin
      reset_commits.push_back(op);
      if (!core_low) begin
        mark_reset_commits();
      end
    end
  endfunction

  // Register writes as the model applies them, with the other outcome kept
  // for an uncertain write and carried along by a certain one
  function automatic void apply_write(hda_axil_op op);
    int        previous_bump;
    int        previous_epoch;
    bit        previous_saturated;
    bit [63:0] previous_staging;
    bit [31:0] value;
    previous_bump      = model.bump;
    previous_epoch     = model.epoch_len;
    previous_saturated = model.saturated;
    previous_staging   = model.staging;
    model.register_write(op.address, op.data, op.strobe);
    op.applied = 1'b1;

    if (op.uncertain) begin
      if (!bump_free && model.bump != previous_bump) begin
        bump_free  = 1'b1;
        bump_other = previous_bump;
      end
      if (!epoch_free && model.epoch_len != previous_epoch) begin
        epoch_free  = 1'b1;
        epoch_other = previous_epoch;
      end
      if (!saturated_free && model.saturated != previous_saturated) begin
        saturated_free  = 1'b1;
        saturated_other = previous_saturated;
      end
      if (!staging_free && model.staging != previous_staging) begin
        staging_free  = 1'b1;
        staging_other = previous_staging;
      end
      return;
    end

    if (op.address == ADDR_CTRL && op.strobe[1]) begin
      bump_free = 1'b0;
    end
    if (op.address == ADDR_EPOCH_LEN && epoch_free) begin
      value       = model.merge_bytes(32'(epoch_other), op.data, op.strobe);
      epoch_other = int'(value[15:0]);
      epoch_free  = (epoch_other != model.epoch_len);
    end
    if (op.address == ADDR_STATUS && op.strobe[0] && op.data[2]) begin
      saturated_free = 1'b0;
    end
    if (model.is_param(op.address) && staging_free) begin
      if (op.address[2]) begin
        staging_other[63:32] = model.merge_bytes(staging_other[63:32], op.data, op.strobe);
      end else begin
        staging_other[31:0]  = model.merge_bytes(staging_other[31:0], op.data, op.strobe);
      end
      staging_free = (staging_other != model.staging);
    end
  endfunction

  // The walk clears both parameter tables after the reset, so a commit left
  // free by the reset gives either zero or its own word
  function automatic void mark_reset_commits();
    int u;
    foreach (reset_commits[k]) begin
      u = (reset_commits[k].address - ADDR_PARAM) / 8;
      param_uncertain[u]   = 1'b1;
      param_alternative[u] = reset_commits[k].commit_word;
    end
    reset_commits.delete();
  endfunction

  function automatic void on_core_assert(longint at_edge);
    core_reset_count++;
    foreach (write_waiting[k]) begin
      if (write_waiting[k].data_edge + 2 >= at_edge) begin
        leave_free(write_waiting[k]);
      end
    end
    model.reset_core();
    clear_scoreboards();
    fill_open_pending  = 1'b0;
    fill_close_pending = 1'b0;
    origin_armed       = 1'b1;
    await_origin       = 1'b0;
    await_open         = 1'b0;
    fill_close_until   = at_edge + CORE_SETTLE;
    for (int k = 0; k < 5; k++) begin
      watch_first[k] = 1'b0;
    end
  endfunction

  function automatic void on_core_release(longint at_edge);
    model.reset_core();
    clear_scoreboards();
    mark_reset_commits();
    fill_open_pending = 1'b0;
    origin_armed      = 1'b1;
    await_origin      = 1'b0;
    await_open        = 1'b0;
    core_walk         = 1'b1;
    for (int k = 0; k < 5; k++) begin
      watch_first[k]      = 1'b1;
      first_ready_edge[k] = -1;
      first_taken[k]      = 1'b0;
    end
  endfunction

  function automatic void on_axil_assert(longint at_edge);
    staging_at_reset = model.staging;
    bump_at_reset    = model.bump;
    bump_changed(0);
    model.reset_axil();
    clear_free_fields();
    fill_open_pending  = 1'b0;
    fill_close_pending = 1'b0;
    await_origin       = 1'b0;
    await_open         = 1'b0;
    if (fill_close_until < at_edge + AXIL_SETTLE) begin
      fill_close_until = at_edge + AXIL_SETTLE;
    end
  endfunction

  function automatic void on_axil_release(longint at_edge);
    model.reset_axil();
    clear_free_fields();
    for (int k = 2; k < 5; k++) begin
      watch_first[k]      = 1'b1;
      first_ready_edge[k] = -1;
      first_taken[k]      = 1'b0;
    end
  endfunction

  function automatic void track_resets(longint at_edge);
    if (!rst_n && !core_low) begin
      core_low      = 1'b1;
      core_low_edge = at_edge;
      core_walk     = 1'b0;
      on_core_assert(at_edge);
    end else if (rst_n && core_low) begin
      core_low          = 1'b0;
      core_release_edge = at_edge;
      on_core_release(at_edge);
    end
    if (!s_axil_aresetn && !axil_low) begin
      axil_low      = 1'b1;
      axil_low_edge = at_edge;
      on_axil_assert(at_edge);
    end else if (s_axil_aresetn && axil_low) begin
      axil_low = 1'b0;
      on_axil_release(at_edge);
    end
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic bit [276:0] stream_outputs();
    return {fill0_tready, fill1_tready, gw_ready, rq_tvalid, rq_tkeep, rq_tdata, hr_tvalid, hr_tdata};
  endfunction

  // Stream outputs come from registers, so nothing the bench drives at the
  // falling edge may move them before the next rising edge.
  function automatic void check_registered(longint at_edge);
    if (falling_resets == 2'b11 && rst_n && s_axil_aresetn && stream_outputs() !== falling_outputs) begin
      error($sformatf("stream output changed between the falling edge and the next rising edge (bits %h)",
                      stream_outputs() ^ falling_outputs));
    end
  endfunction

  function automatic void check_unknowns();
    if ($isunknown({fill0_tready, fill1_tready, gw_ready, rq_tvalid, hr_tvalid, scan_out})) begin
      error("unknown value on a stream control output or scan_out");
    end
    if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
      error("unknown value on an AXI4-Lite control output");
    end
    if (rq_tvalid === 1'b1 && $isunknown({rq_tdata, rq_tkeep})) begin
      error("unknown rq_tdata or rq_tkeep while rq_tvalid is high");
    end
    if (hr_tvalid === 1'b1 && $isunknown(hr_tdata)) begin
      error("unknown hr_tdata while hr_tvalid is high");
    end
    if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) begin
      error("unknown s_axil_bresp while s_axil_bvalid is high");
    end
    if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rdata, s_axil_rresp})) begin
      error("unknown s_axil_rdata or s_axil_rresp while s_axil_rvalid is high");
    end
    if (!scan_mode && scan_out !== 10'd0) begin
      error($sformatf("scan_out is %h in functional mode, expected 0", scan_out));
    end
  endfunction

  function automatic void check_quiet(longint at_edge);
    bit in_core_reset;
    bit in_axil_reset;
    in_core_reset = !rst_n && (at_edge - core_low_edge >= CORE_SETTLE);
    in_axil_reset = !s_axil_aresetn && (at_edge - axil_low_edge >= AXIL_SETTLE);

    // end of the walk
    if (rst_n && core_walk && (fill0_tready || fill1_tready || gw_ready || s_axil_awready || s_axil_wready || s_axil_arready)) begin
      core_walk = 1'b0;
      if (at_edge - core_release_edge < WALK_CYCLES) begin
        error($sformatf("a port opened %0d cycles after core reset release, before the clear walk",
                        at_edge - core_release_edge));
      end
      if (at_edge - core_release_edge > WALK_CYCLES + 32) begin
        error($sformatf("clear walk took %0d cycles", at_edge - core_release_edge));
      end
      note($sformatf("ports opened %0d cycles after core reset release", at_edge - core_release_edge));
    end

    // core reset and clear walk
    if (in_core_reset || (rst_n && core_walk)) begin
      if (fill0_tready || fill1_tready || gw_ready) begin
        error($sformatf("stream port ready during core %s (fill0 %b fill1 %b gw %b)",
                        in_core_reset ? "reset" : "clear walk", fill0_tready, fill1_tready, gw_ready));
      end
      if (s_axil_awready || s_axil_wready || s_axil_arready) begin
        error($sformatf("AXI4-Lite ready during core %s", in_core_reset ? "reset" : "clear walk"));
      end
      if (rq_tvalid || hr_tvalid) begin
        error($sformatf("rq_tvalid %b hr_tvalid %b during core %s", rq_tvalid, hr_tvalid,
                        in_core_reset ? "reset" : "clear walk"));
      end
    end

    // responses only to transactions taken, also through a core reset
    if (!axil_low) begin
      if (s_axil_bvalid && write_waiting.size() == 0) begin
        error("s_axil_bvalid high without a write whose address and data were taken");
      end
      if (s_axil_rvalid) begin
        if (read_op == null) begin
          error("s_axil_rvalid high without a read whose address was taken");
        end else if (!read_op.ar_done) begin
          error("s_axil_rvalid high without a read whose address was taken");
        end
      end
    end

    // AXI4-Lite reset
    if (in_axil_reset) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        error("AXI4-Lite ready or response valid during AXI4-Lite reset");
      end
      if (fill0_tready || fill1_tready) begin
        error("fill port ready during AXI4-Lite reset");
      end
    end

    // fill ports follow FILL_EN
    if ((fill0_tready || fill1_tready) && !fill_allowed(at_edge) && !await_open) begin
      error($sformatf("fill port ready while FILL_EN is clear (fill0 %b fill1 %b)", fill0_tready, fill1_tready));
    end
  endfunction

  // First transfer on each port after a reset: fill0, gw, aw, w, ar
  function automatic void watch_first_cycles(longint at_edge);
    bit ready [5];
    bit valid [5];
    string names [5];
    ready = '{fill0_tready, gw_ready, s_axil_awready, s_axil_wready, s_axil_arready};
    valid = '{fill_valid[0], gw_valid, s_axil_awvalid, s_axil_wvalid, s_axil_arvalid};
    names = '{"fill0", "gw", "aw", "w", "ar"};
    for (int k = 0; k < 5; k++) begin
      if (watch_first[k] && ready[k] && (k < 2 ? rst_n : (rst_n && s_axil_aresetn))) begin
        if (k < 2 || !s_axil_aclk) begin
          watch_first[k]      = 1'b0;
          first_ready_edge[k] = at_edge;
          first_taken[k]      = valid[k];
          if (valid[k]) begin
            note($sformatf("first-cycle access on %s accepted at edge %0d", names[k], at_edge));
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Transfers
  // ==========================================================================

  function automatic void accept_greeks(longint at_edge);
    gw_taken = 1'b1;
    gw_accepted++;
    if (!rst_n) begin
      return;
    end
    model.greeks_write(gw_data);
  endfunction

  function automatic void accept_fill(int p, longint at_edge);
    fill_item item;
    hda_fill  f;
    item          = fill_offer[p];
    fill_taken[p] = 1'b1;
    if (item.tag > 0 && item.expect_edge < 0 && last_accept_edge[p] >= 0 && at_edge != last_accept_edge[p] + 1) begin
      error($sformatf("back-to-back fill on port %0d stalled for %0d cycles", p, at_edge - last_accept_edge[p] - 1));
    end
    last_accept_edge[p] = at_edge;
    if (!rst_n) begin
      return;
    end
    if (core_walk) begin
      error($sformatf("fill accepted on port %0d during the clear walk", p));
      return;
    end
    if (!fill_allowed(at_edge)) begin
      error($sformatf("fill accepted on port %0d while FILL_EN is clear", p));
    end
    if (item.expect_edge > 0 && item.expect_edge != at_edge) begin
      error($sformatf("fill on port %0d accepted at edge %0d, planned for %0d", p, at_edge, item.expect_edge));
    end
    f = model.fill(p, item.underlying, item.index, item.quantity);
    f.accept_edge  = at_edge;
    f.epoch_origin = epoch_origin;
    f.epoch_len    = epoch_len;
    f.epoch_exact  = epoch_exact;
    f.timed        = item.timed || epoch_exact;
    f.tag          = item.tag;
    f.has_alt      = param_uncertain[item.underlying];
    if (axil_grace(at_edge) && bump_at_reset != f.bump) begin
      f.has_bump_alt = 1'b1;
      f.bump_alt     = bump_at_reset;
    end
    f.param_alt    = param_alternative[item.underlying];
    if (f.delta_sat || f.gamma_sat) begin
      saturated_free = 1'b0;
    end
    rq_pending[item.underlying].push_back(f);
    outstanding[item.underlying]++;
    pending_requests++;
    if (f.report) begin
      hr_expected[item.underlying].push_back(f.report_data);
      pending_reports++;
    end
    accepted_total++;
    accepted_port[p]++;
  endfunction

  // Names the epochs near the expected one that would explain the request
  function automatic string nearby_epochs(hda_fill f, bit [63:0] request, longint epoch);
    string     found;
    bit [63:0] expected;
    bit [63:0] known;
    found = "";
    for (longint e = epoch - 3; e <= epoch + 3; e++) begin
      if (e >= 0 && e != epoch) begin
        expected = model.requote(f, e, 1'b0, known);
        if (((expected ^ request) & known) == 64'd0) begin
          found = {found, $sformatf(" %0d", e)};
        end
      end
    end
    return (found == "") ? "" : {", matches epoch", found};
  endfunction

  function automatic void check_request(bit [63:0] request, longint at_edge);
    hda_fill   f;
    int        u;
    longint    cycle_low;
    longint    cycle_high;
    longint    epoch_low;
    longint    epoch_high;
    longint    chosen;
    longint    length;
    bit [63:0] expected;
    bit [63:0] known;
    bit [63:0] first_expected;
    bit [63:0] first_known;
    bit        matched;
    bit [63:0] base_param;
    int        base_bump;
    bit [63:0] chosen_param;
    int        chosen_bump;
    int        chosen_level [16];
    bit [15:0] ambiguous;

    u = int'(request[6:0]);
    requote_count++;
    requests_seen++;
    if (rq_pending[u].size() == 0) begin
      error($sformatf("unexpected request %h for underlying %0d", request, u));
      return;
    end
    f = rq_pending[u].pop_front();
    outstanding[u]--;
    pending_requests--;
    if (request[63:54] != 10'(f.number)) begin
      error($sformatf("request of underlying %0d carries sequence %0d, expected %0d", u, request[63:54], f.number));
    end

    // latency of an uncontended fill
    if (f.timed) begin
      timed_fills++;
      if (at_edge - f.accept_edge > max_latency) begin
        max_latency = at_edge - f.accept_edge;
      end
      if (at_edge - f.accept_edge != LATENCY) begin
        error($sformatf("uncontended fill %0d transferred %0d cycles after acceptance, expected %0d",
                        f.number, at_edge - f.accept_edge, LATENCY));
      end
    end

    // candidate epochs of the dispatch cycle
    length     = (f.epoch_len == 0) ? 1 : f.epoch_len;
    cycle_low  = f.accept_edge + 1 - f.epoch_origin;
    cycle_high = at_edge - (LATENCY - 1) - f.epoch_origin;
    epoch_low  = (cycle_low < 0) ? 0 : cycle_low / length;
    epoch_high = (cycle_high < 0) ? 0 : cycle_high / length;
    if (!f.epoch_exact && epoch_low < last_epoch[u]) begin
      epoch_low = last_epoch[u];
    end
    if (epoch_high < epoch_low) begin
      epoch_high = epoch_low;
    end
    if (epoch_high > epoch_low + 64) begin
      epoch_high = epoch_low + 64;
    end

    // parameter word and BUMP may each have an alternative
    matched = 1'b0;
    chosen  = epoch_low;
    base_param = f.param;
    base_bump  = f.bump;
    for (int variant = 0; variant < 4 && !matched; variant++) begin
      if ((variant[0] && !f.has_alt) || (variant[1] && !f.has_bump_alt)) begin
        continue;
      end
      f.param = variant[0] ? f.param_alt : base_param;
      f.bump  = variant[1] ? f.bump_alt : base_bump;
      for (longint e = epoch_low; e <= epoch_high && !matched; e++) begin
        expected = model.requote(f, e, 1'b0, known);
        if (variant == 0 && e == epoch_low) begin
          first_expected = expected;
          first_known    = known;
        end
        if (((expected ^ request) & known) == 64'd0) begin
          matched  = 1'b1;
          chosen   = e;
          f.choice = variant[0];
        end
      end
    end
    if (!matched) begin
      f.param = base_param;
      f.bump  = base_bump;
    end
    if (f.has_alt && f.port >= 0 && f.port < 2) begin
      probe_choice[f.port] = matched ? f.choice : -2;
    end
    if (!matched) begin
      error($sformatf("request mismatch for fill %0d (underlying %0d index %0d accepted in cycle %0d, epochs %0d..%0d): got %h expected %h known %h%s",
                      f.number, u, f.index, f.accept_edge - f.epoch_origin, epoch_low, epoch_high, request, first_expected, first_known,
                      nearby_epochs(f, request, epoch_low)));
    end
    // other candidates that explain the request too
    ambiguous = '0;
    if (matched) begin
      for (int p = 0; p < window_size; p++) begin
        chosen_level[p] = model.level_after(f, p, chosen);
      end
      chosen_param = f.param;
      chosen_bump  = f.bump;
      for (int variant = 0; variant < 4; variant++) begin
        if ((variant[0] && !f.has_alt) || (variant[1] && !f.has_bump_alt)) begin
          continue;
        end
        f.param = variant[0] ? f.param_alt : base_param;
        f.bump  = variant[1] ? f.bump_alt : base_bump;
        for (longint e = epoch_low; e <= epoch_high; e++) begin
          expected = model.requote(f, e, 1'b0, known);
          if (((expected ^ request) & known) == 64'd0) begin
            for (int p = 0; p < window_size; p++) begin
              if (model.level_after(f, p, e) != chosen_level[p]) begin
                ambiguous[p] = 1'b1;
              end
            end
          end
        end
      end
      f.param = chosen_param;
      f.bump  = chosen_bump;
    end
    expected = model.requote(f, chosen, 1'b1, known);
    for (int p = 0; p < window_size; p++) begin
      if (ambiguous[p]) begin
        model.forget(f, p);
      end
    end
    last_epoch[u] = chosen;
  endfunction

  function automatic void accept_beat(longint at_edge);
    if (rq_tkeep != 16'h00FF && rq_tkeep != 16'hFFFF) begin
      error($sformatf("rq_tkeep is %h", rq_tkeep));
      return;
    end
    if (rq_tkeep == 16'h00FF && rq_tdata[127:64] != 64'd0) begin
      error("unused half of a one-request beat is not zero");
    end
    check_request(rq_tdata[63:0], at_edge);
    if (rq_tkeep == 16'hFFFF) begin
      check_request(rq_tdata[127:64], at_edge);
    end
  endfunction

  function automatic void accept_report(longint at_edge);
    bit [127:0] expected;
    bit [127:0] mask;
    int         u;
    report_count++;
    reports_seen++;
    mask           = '1;
    mask[116:101]  = '0;
    if (hr_tdata[127:117] != '0) begin
      error("reserved bits of a hedge report are not zero");
    end
    if (hr_tdata[116:101] != 16'(report_sequence)) begin
      error($sformatf("report sequence %0d, expected %0d", hr_tdata[116:101], 16'(report_sequence)));
    end
    report_sequence = int'(hr_tdata[116:101]) + 1;
    u = int'(hr_tdata[6:0]);
    if (hr_expected[u].size() == 0) begin
      error($sformatf("unexpected report for underlying %0d: %h", u, hr_tdata));
      return;
    end
    expected = hr_expected[u].pop_front();
    pending_reports--;
    if (((expected ^ hr_tdata) & mask) != '0) begin
      error($sformatf("report mismatch for underlying %0d: got delta %0d gamma %0d flags %b%b, expected delta %0d gamma %0d flags %b%b",
                      u, sign_extend(longint'(hr_tdata[52:7]), 46), sign_extend(longint'(hr_tdata[98:53]), 46),
                      hr_tdata[100], hr_tdata[99],
                      sign_extend(longint'(expected[52:7]), 46), sign_extend(longint'(expected[98:53]), 46),
                      expected[100], expected[99]));
    end
  endfunction

  // ==========================================================================
  // AXI4-Lite monitor
  // ==========================================================================

  // CTRL takes effect with its data, since a fill may be accepted before
  // the response. A commit keeps the word it would write, and the word of
  // the other staging value while that is free.
  function automatic void write_data_done(hda_axil_op op, longint at_edge);
    bit [31:0] value;
    bit [63:0] staged;
    op.data_edge   = at_edge;
    op.core_resets = core_reset_count;
    if (model.is_param(op.address) && op.address[2]) begin
      staged          = axil_grace(at_edge) ? staging_at_reset : model.staging;
      op.commit_word  = {model.merge_bytes(staged[63:32], op.data, op.strobe), staged[31:0]};
      op.commit_other = op.commit_word;
      if (staging_free && !axil_grace(at_edge)) begin
        op.commit_other = {model.merge_bytes(staging_other[63:32], op.data, op.strobe), staging_other[31:0]};
      end
    end
    if (core_low || core_walk) begin
      leave_free(op);
    end
    if (op.address == ADDR_CTRL) begin
      op.old_value = model.ctrl_value();
      value        = model.merge_bytes(op.old_value, op.data, op.strobe);
      if (!op.uncertain) begin
        if (value[0] && !model.fill_en) begin
          fill_open_pending = 1'b1;
          await_open        = 1'b1;
          await_origin      = origin_armed;
        end
        if (!value[0] && model.fill_en) begin
          fill_close_pending = 1'b1;
        end
      end
      bump_changed(int'(value[13:8]));
      apply_write(op);
      if (op.uncertain) begin
        model.fill_en = 1'b0;
      end
    end
  endfunction

  function automatic void write_response(hda_axil_op op, longint at_edge);
    if (s_axil_bresp != 2'b00) begin
      error($sformatf("write to %h answered with response %0d", op.address, s_axil_bresp));
    end
    if (!op.applied) begin
      apply_write(op);
    end

    // A commit performed before a core reset was cleared by its walk, and
    // one left free by the reset is already marked.
    if (model.is_param(op.address) && op.address[2] && !op.uncertain && op.core_resets == core_reset_count) begin
      model.param[(op.address - ADDR_PARAM) / 8]       = op.commit_word;
      param_uncertain[(op.address - ADDR_PARAM) / 8]   = (op.commit_other != op.commit_word);
      param_alternative[(op.address - ADDR_PARAM) / 8] = op.commit_other;
    end
    fill_open_pending = 1'b0;
    if (fill_close_pending) begin
      fill_close_pending = 1'b0;
      fill_close_until   = at_edge + FILL_EN_GRACE;
    end
    op.response_edge = at_edge;
    op.done          = 1'b1;
  endfunction

  function automatic void monitor_axil(longint at_edge);
    // stability of held responses
    if (b_hold && (!s_axil_bvalid || s_axil_bresp != b_hold_resp)) begin
      error("s_axil_bvalid or s_axil_bresp changed before the handshake");
    end
    if (r_hold && (!s_axil_rvalid || s_axil_rdata != r_hold_data || s_axil_rresp != r_hold_resp)) begin
      error("s_axil_rvalid or s_axil_rdata changed before the handshake");
    end
    // first edge at which each response is valid
    if (s_axil_bvalid && write_waiting.size() != 0) begin
      if (write_waiting[0].valid_edge < 0) begin
        write_waiting[0].valid_edge = at_edge;
      end
    end
    if (s_axil_rvalid && read_op != null) begin
      if (read_op.valid_edge < 0) begin
        read_op.valid_edge = at_edge;
      end
    end

    b_hold      = s_axil_bvalid && !s_axil_bready && s_axil_aresetn;
    b_hold_resp = s_axil_bresp;
    r_hold      = s_axil_rvalid && !s_axil_rready && s_axil_aresetn;
    r_hold_data = s_axil_rdata;
    r_hold_resp = s_axil_rresp;

    // write response, then address and data
    if (s_axil_bvalid && s_axil_bready) begin
      if (write_waiting.size() != 0) begin
        write_response(write_waiting.pop_front(), at_edge);
      end else if (write_op != null) begin
        error("write response before the write's address and data");
      end else begin
        error("write response without an outstanding write");
      end
    end
    if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)) begin
      if (write_waiting.size() != 0 && write_op != null) begin
        error("second write accepted while one is outstanding");
      end
    end
    if (s_axil_awvalid && s_axil_awready && write_op != null) begin
      write_op.aw_done      = 1'b1;
      write_op.address_edge = at_edge;
    end
    if (s_axil_wvalid && s_axil_wready && write_op != null) begin
      write_op.w_done = 1'b1;
    end
    if (write_op != null) begin
      if (write_op.aw_done && write_op.w_done) begin
        write_data_done(write_op, at_edge);
        write_waiting.push_back(write_op);
        write_op = null;
      end
    end

    // read channels
    if (s_axil_arvalid && s_axil_arready && read_op != null) begin
      read_op.ar_done      = 1'b1;
      read_op.address_edge = at_edge;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      if (read_op == null) begin
        error("read data without an outstanding read");
      end else if (!read_op.ar_done) begin
        error("read data before the read address");
      end else begin
        if (s_axil_rresp != 2'b00) begin
          error($sformatf("read of %h answered with response %0d", read_op.address, s_axil_rresp));
        end
        read_op.read_data     = s_axil_rdata;
        read_op.response_edge = at_edge;
        read_op.fills_seen    = accepted_total;
        read_op.done          = 1'b1;
        read_op               = null;
      end
    end
  endfunction

  // ==========================================================================
  // Monitor, called just before every rising edge of clk
  // ==========================================================================

  function automatic void monitor();
    longint at_edge;
    bit     axil_edge;
    at_edge   = edge_count + 1;
    axil_edge = !s_axil_aclk;
    track_resets(at_edge);
    drop_axil_ops(at_edge);

    // outputs are judged only once both resets have acted
    if (!judge) begin
      if (!rst_n && !s_axil_aresetn && at_edge - core_low_edge >= CORE_SETTLE &&
          at_edge - axil_low_edge >= AXIL_SETTLE) begin
        judge = 1'b1;
      end else begin
        return;
      end
    end
    check_unknowns();
    check_registered(at_edge);
    check_quiet(at_edge);
    watch_first_cycles(at_edge);

    // fill ports open after FILL_EN, the first time after a core reset
    // also at the epoch origin
    if (await_open && rst_n && (fill0_tready || fill1_tready)) begin
      await_open = 1'b0;
      open_edge  = at_edge;
      if (await_origin) begin
        await_origin = 1'b0;
        origin_armed = 1'b0;
        epoch_origin = at_edge;
        epoch_len    = model.epoch_len;
        for (int u = 0; u < UNDERLYINGS; u++) begin
          last_epoch[u] = 0;
        end
        if (fill0_tready != fill1_tready) begin
          error("fill0_tready and fill1_tready did not rise together at the epoch origin");
        end
      end
    end

    // stream transfers, Greeks first, then fill0 ahead of fill1
    if (gw_valid && gw_ready) begin
      accept_greeks(at_edge);
    end
    for (int p = 0; p < 2; p++) begin
      if (fill_valid[p] && (p == 0 ? fill0_tready : fill1_tready)) begin
        accept_fill(p, at_edge);
      end
    end

    // requote port
    if (rq_hold && (!rq_tvalid || rq_tdata != rq_hold_data || rq_tkeep != rq_hold_keep) && rst_n) begin
      error("rq_tvalid, rq_tdata or rq_tkeep changed before the transfer");
    end
    rq_hold      = rq_tvalid && !rq_tready && rst_n;
    rq_hold_data = rq_tdata;
    rq_hold_keep = rq_tkeep;
    if (rq_tvalid && rq_tready && rst_n) begin
      accept_beat(at_edge);
    end

    // hedge port
    if (hr_hold && (!hr_tvalid || hr_tdata != hr_hold_data) && rst_n) begin
      error("hr_tvalid or hr_tdata changed before the transfer");
    end
    hr_hold      = hr_tvalid && !hr_tready && rst_n;
    hr_hold_data = hr_tdata;
    if (hr_tvalid && hr_tready && rst_n) begin
      accept_report(at_edge);
    end

    if (axil_edge) begin
      monitor_axil(at_edge);
    end
  endfunction

  // ==========================================================================
  // Drivers, called at every falling edge of clk
  // ==========================================================================

  function automatic void offer_fill(int p, fill_item item);
    fill_offer[p] = item;
    fill_valid[p] = 1'b1;
    fill_data[p]  = fill_beat(item.underlying, item.index, item.quantity);
  endfunction

  function automatic void drive_fill(int p);
    fill_item item;
    int       u;
    if (fill_valid[p] && !fill_taken[p]) begin
      return;
    end
    fill_taken[p] = 1'b0;
    fill_valid[p] = 1'b0;
    if (fill_queue[p].size() != 0) begin
      if (fill_queue[p][0].not_before <= edge_count + 1) begin
        item = fill_queue[p].pop_front();
        offer_fill(p, item);
      end
      return;
    end
    if (gen_left[p] > 0 && gen_under[p].size() != 0 && chance(gen_rate[p])) begin
      u = gen_under[p][random_range(0, gen_under[p].size() - 1)];
      if (param_busy[u] || (gw_valid && !gw_taken && int'(gw_data[11:5]) == u)) begin
        return;
      end
      item.underlying  = u;
      item.index       = random_range(gen_index_low, gen_index_high);
      item.quantity    = random_long(gen_qty_low, gen_qty_high);
      item.not_before  = 0;
      item.expect_edge = 0;
      item.tag         = 0;
      item.timed       = 1'b0;
      gen_left[p]--;
      offer_fill(p, item);
    end
  endfunction

  function automatic void drive_greeks();
    int u;
    if (gw_valid && !gw_taken) begin
      return;
    end
    gw_taken = 1'b0;
    gw_valid = 1'b0;
    if (gw_queue.size() != 0) begin
      gw_data  = gw_queue.pop_front();
      gw_valid = 1'b1;
      return;
    end
    if (gw_gen_left > 0 && gw_under.size() != 0 && chance(gw_rate)) begin
      u = gw_under[random_range(0, gw_under.size() - 1)];
      if (outstanding[u] != 0 || offered_on(u)) begin
        return;
      end
      gw_data  = random_greeks(u, random_range(0, 31));
      gw_valid = 1'b1;
      gw_gen_left--;
    end
  endfunction

  function automatic bit next_ready(int mode, int percent, inout int run, input bit current);
    case (mode)
      0:       return 1'b0;
      2:       return chance(percent);
      3:       return !current;
      4: begin
        if (run > 0) begin
          run--;
          return current;
        end
        run = random_range(1, 40);
        return !current;
      end
      default: return 1'b1;
    endcase
  endfunction

  // An address or data word means nothing while its valid is low, so the
  // bench changes it then. A slave must have taken it on the handshake.
  function automatic void scramble_idle_axil();
    if (!s_axil_awvalid) begin
      s_axil_awaddr = 16'(idle_noise32());
    end
    if (!s_axil_wvalid) begin
      s_axil_wdata = idle_noise32();
      s_axil_wstrb = 4'(idle_noise32());
    end
    if (!s_axil_arvalid) begin
      s_axil_araddr = 16'(idle_noise32());
    end
  endfunction

  function automatic void drive_axil();
    if (!s_axil_aresetn) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_bready  = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_rready  = 1'b0;
      scramble_idle_axil();
      return;
    end

    // write address and data
    if (write_op == null && write_queue.size() != 0 && (write_waiting.size() == 0 || axil_pipelined)) begin
      write_op = write_queue.pop_front();
      aw_wait  = write_op.aw_delay;
      w_wait   = write_op.w_delay;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    if (write_op != null) begin
      if (!write_op.aw_done) begin
        if (aw_wait > 0) begin
          aw_wait--;
        end else begin
          s_axil_awvalid = 1'b1;
          s_axil_awaddr  = 16'(write_op.address);
        end
      end
      if (!write_op.w_done) begin
        if (w_wait > 0) begin
          w_wait--;
        end else begin
          s_axil_wvalid = 1'b1;
          s_axil_wdata  = write_op.data;
          s_axil_wstrb  = write_op.strobe;
        end
      end
    end
    s_axil_bready = chance(axil_ready_percent);

    // read address
    if (read_op == null && read_queue.size() != 0) begin
      read_op = read_queue.pop_front();
    end
    s_axil_arvalid = 1'b0;
    if (read_op != null) begin
      if (!read_op.ar_done) begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = 16'(read_op.address);
      end
    end
    s_axil_rready = chance(axil_ready_percent);
    scramble_idle_axil();
  endfunction

  function automatic void drive();
    drive_fill(0);
    drive_fill(1);
    drive_greeks();
    rq_tready = next_ready(rq_mode, rq_percent, rq_run, rq_tready);
    hr_tready = next_ready(hr_mode, hr_percent, hr_run, hr_tready);
    if (s_axil_aclk) begin
      drive_axil();
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // s_axil_aclk toggles on every rising edge of clk, so its rising edges
  // coincide with every other rising edge of clk. Outputs are sampled just
  // before each rising edge and inputs change at the falling edge.
  initial begin : clocks
    wait (model != null);
    forever begin
      #(half_ns - SAMPLE_NS);
      monitor();
      #(SAMPLE_NS);
      clk         = 1'b1;
      s_axil_aclk = !s_axil_aclk;
      edge_count++;
      #(half_ns);
      clk = 1'b0;
      falling_outputs = stream_outputs();
      falling_resets  = {rst_n, s_axil_aresetn};
      drive();
      if (edge_count > edge_limit) begin
        error($sformatf("watchdog: %0d cycles without reaching the end of test %s", edge_limit, test_name));
        error_summary();
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
      -> cycle_done;
    end
  end

  initial begin : scan_clock
    wait (model != null);
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  // ==========================================================================
  // Sequences, kept in a class so that each task is compiled on its own
  // ==========================================================================

  class hda_runner;

    // =========================================================================
    // Sequencing tasks
    // =========================================================================

    task automatic tick(int cycles = 1);
      repeat (cycles) @(cycle_done);
    endtask

    task automatic fatal(string message);
      error(message);
      error_summary();
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask

    function automatic hda_axil_op axil_post(bit write, int address, bit [31:0] data = '0, bit [3:0] strobe = 4'hF);
      hda_axil_op op;
      op = new(write, address, data, strobe);
      if (axil_jitter) begin
        op.aw_delay = random_range(0, 2);
        op.w_delay  = random_range(0, 2);
      end
      if (write) begin
        write_queue.push_back(op);
      end else begin
        read_queue.push_back(op);
      end
      return op;
    endfunction

    task automatic axil_wait(hda_axil_op op, int limit = 1200);
      int waited;
      waited = 0;
      while (!op.done && !op.dropped) begin
        tick(1);
        waited++;
        if (waited > limit) begin
          fatal($sformatf("AXI4-Lite %s of %h timed out", op.write ? "write" : "read", op.address));
        end
      end
    endtask

    task automatic axil_write(int address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      hda_axil_op op;
      op = axil_post(1'b1, address, data, strobe);
      axil_wait(op);
      if (op.dropped) begin
        error($sformatf("write of %h dropped", address));
      end
    endtask

    task automatic axil_read(int address, output bit [31:0] data);
      hda_axil_op op;
      op = axil_post(1'b0, address);
      axil_wait(op);
      if (op.dropped) begin
        error($sformatf("read of %h dropped", address));
      end
      data = op.read_data;
    endtask

    task automatic read_expect(int address, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] value;
      axil_read(address, value);
      if (((value ^ expected) & mask) != 0) begin
        error($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
      end
    endtask

    // A field left free by a core reset may read either way, and the model
    // then follows the value read.
    task automatic read_model(int address);
      bit [31:0] expected;
      bit [31:0] other;
      bit [31:0] mask;
      bit [31:0] value;
      bit        free;
      expected = model.register_read(address, requote_count, report_count);
      mask     = model.register_mask(address);
      other    = expected;
      free     = 1'b0;
      if (address == ADDR_CTRL && bump_free) begin
        other[13:8] = 6'(bump_other);
        free        = 1'b1;
      end else if (address == ADDR_EPOCH_LEN && epoch_free) begin
        other[15:0] = 16'(epoch_other);
        free        = 1'b1;
      end else if (address == ADDR_STATUS && saturated_free) begin
        other[2] = saturated_other;
        free     = 1'b1;
      end
      if (!free) begin
        read_expect(address, expected, mask);
        return;
      end

      axil_read(address, value);
      if (((value ^ other) & mask) == 0 && ((value ^ expected) & mask) != 0) begin
        note($sformatf("register %h reads %h, the value before a write during a core reset", address, value));
        case (address)
          ADDR_CTRL:      model.bump      = bump_other;
          ADDR_EPOCH_LEN: model.epoch_len = epoch_other;
          default:        model.saturated = saturated_other;
        endcase
      end else if (((value ^ expected) & mask) != 0) begin
        error($sformatf("register %h reads %h, expected %h or %h (mask %h)", address, value, expected, other, mask));
      end
      case (address)
        ADDR_CTRL:      bump_free      = 1'b0;
        ADDR_EPOCH_LEN: epoch_free     = 1'b0;
        default:        saturated_free = 1'b0;
      endcase
    endtask

    task automatic set_param(int u, bit [63:0] word);
      axil_write(ADDR_PARAM + 8 * u, word[31:0]);
      axil_write(ADDR_PARAM + 8 * u + 4, word[63:32]);
    endtask

    // Keeps fills of the underlying off both ports while its word is committed,
    // so that no fill is accepted between the W transfer and the response.
    task automatic set_param_live(int u, bit [63:0] word);
      param_busy[u] = 1'b1;
      while (offered_on(u) || fill_queue[0].size() != 0 || fill_queue[1].size() != 0) begin
        tick(1);
      end
      set_param(u, word);
      param_busy[u] = 1'b0;
    endtask

    // Each half's data is taken ahead of its address, so the write data
    // register must hold the word while the address waits.
    task automatic set_param_data_first(int u, bit [63:0] word);
      hda_axil_op op;
      int         waited;
      for (int half = 0; half < 2; half++) begin
        op = axil_post(1'b1, ADDR_PARAM + 8 * u + 4 * half, half ? word[63:32] : word[31:0]);
        op.aw_delay = 3;
        op.w_delay  = 0;
        waited = 0;
        while (!op.w_done) begin
          tick(1);
          waited++;
          if (waited > 100) begin
            fatal($sformatf("parameter data of underlying %0d not taken", u));
          end
        end
        if (op.aw_done) begin
          error($sformatf("parameter address of underlying %0d taken with its data", u));
        end
        axil_wait(op);
      end
    endtask

    task automatic load_params(int list [$], int threshold_low, int threshold_high);
      foreach (list[k]) begin
        set_param(list[k], random_param(threshold_low, threshold_high));
      end
    endtask

    task automatic greeks_send(bit [143:0] beat);
      longint target;
      int     waited;
      target = gw_accepted + gw_queue.size() + ((gw_valid && !gw_taken) ? 1 : 0) + 1;
      gw_queue.push_back(beat);
      waited = 0;
      while (gw_accepted < target) begin
        tick(1);
        waited++;
        if (waited > 2000) begin
          fatal("Greeks write not accepted");
        end
      end
    endtask

    task automatic greeks_wait();
      int waited;
      waited = 0;
      while (gw_queue.size() != 0 || (gw_valid && !gw_taken) || gw_gen_left != 0) begin
        tick(1);
        waited++;
        if (waited > 20000) begin
          fatal("Greeks writes not accepted");
        end
      end
      tick(1);
    endtask

    task automatic load_greeks(int list [$], int words = 32);
      foreach (list[k]) begin
        for (int w = 0; w < words; w++) begin
          gw_queue.push_back(random_greeks(list[k], (w * 32 / words) % 32));
        end
      end
      greeks_wait();
    endtask

    function automatic void fill_push(int p, int u, int index, longint quantity, longint not_before = 0,
                                      longint expect_edge = 0, bit timed = 1'b0, bit chained = 1'b0);
      fill_item item;
      item.underlying  = u;
      item.index       = index;
      item.quantity    = quantity;
      item.not_before  = not_before;
      item.expect_edge = chained ? -1 : expect_edge;
      item.tag         = next_tag;
      item.timed       = timed;
      next_tag++;
      fill_queue[p].push_back(item);
    endfunction

    task automatic fills_sent(int limit = 20000);
      int waited;
      waited = 0;
      while (fill_queue[0].size() != 0 || fill_queue[1].size() != 0 ||
             (fill_valid[0] && !fill_taken[0]) || (fill_valid[1] && !fill_taken[1]) ||
             gen_left[0] != 0 || gen_left[1] != 0) begin
        tick(1);
        waited++;
        if (waited > limit) begin
          fatal("fills not accepted");
        end
      end
      tick(1);
    endtask

    task automatic settle(int limit = 4000);
      int waited;
      waited = 0;
      while (pending_requests != 0 || pending_reports != 0) begin
        tick(1);
        waited++;
        if (waited > limit) begin
          fatal($sformatf("drain timed out: %0d requests and %0d reports missing", pending_requests, pending_reports));
        end
      end
    endtask

    task automatic drain();
      gen_left[0] = 0;
      gen_left[1] = 0;
      gw_gen_left = 0;
      rq_mode     = 1;
      hr_mode     = 1;
      if (model.fill_en) begin
        fills_sent();
      end
      greeks_wait();
      settle();
      tick(24);
      if (pending_requests != 0 || pending_reports != 0) begin
        error("results outstanding after drain");
      end
    endtask

    task automatic check_registers();
      read_model(ADDR_ID);
      read_model(ADDR_CTRL);
      read_model(ADDR_EPOCH_LEN);
      read_model(ADDR_STATUS);
      read_model(ADDR_FILLS);
      read_model(ADDR_REQUOTES);
      read_model(ADDR_REPORTS);
      read_model(ADDR_GREEKS);
    endtask

    task automatic wait_open();
      bit [31:0] status;
      axil_read(ADDR_STATUS, status);
      if (status[0] != 1'b0) begin
        error("STATUS.CLEARING reads 1 at the first read after reset");
      end
      if (status[1] != 1'b0) begin
        error("STATUS.FILL_ACTIVE reads 1 after reset");
      end
    endtask

    // The epoch origin takes EPOCH_LEN, so a free value is read first
    task automatic enable_fills(int bump);
      int waited;
      if (epoch_free) begin
        read_model(ADDR_EPOCH_LEN);
      end
      axil_write(ADDR_CTRL, 32'(bump) << 8 | 32'd1);
      waited = 0;
      while (await_open) begin
        tick(1);
        waited++;
        if (waited > 200) begin
          fatal("fill ports did not open after FILL_EN was set");
        end
      end
    endtask

    task automatic disable_fills();
      axil_write(ADDR_CTRL, 32'(model.bump) << 8);
    endtask

    task automatic release_aligned();
      if (!s_axil_aclk) begin
        tick(1);
      end
    endtask

    // Both resets at their minimum length from the power-up state
    task automatic start_run();
      tick(RESET_MINIMUM);
      rst_n          = 1'b1;
      s_axil_aresetn = 1'b1;
      wait_open();
    endtask

    // Both resets at their minimum length between the parts of one run
    task automatic restart();
      drain();
      check_registers();
      rst_n          = 1'b0;
      s_axil_aresetn = 1'b0;
      tick(RESET_MINIMUM);
      rst_n          = 1'b1;
      s_axil_aresetn = 1'b1;
      wait_open();
    endtask

    task automatic core_reset(int cycles);
      rst_n = 1'b0;
      tick(cycles);
      rst_n = 1'b1;
    endtask

    function automatic void generate_fills(int p, int list [$], int count, int rate = 100);
      gen_under[p] = list;
      gen_left[p]  = count;
      gen_rate[p]  = rate;
    endfunction

    function automatic void first_access_summary(string what, bit core_too);
      string names [5];
      names = '{"fill0", "gw", "aw", "w", "ar"};
      for (int k = core_too ? 1 : 2; k < 5; k++) begin
        if (first_ready_edge[k] < 0) begin
          error($sformatf("%s: port %s never became ready", what, names[k]));
        end else if (!first_taken[k]) begin
          error($sformatf("%s: no access offered in the first ready cycle of %s", what, names[k]));
        end
      end
    endfunction

    task automatic finish_run();
      drain();
      check_registers();
      $display("FIGURE cycles %0d", edge_count);
      $display("NOTE requests %0d reports %0d fills %0d", requests_seen, reports_seen, accepted_total);
      error_summary();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
      $finish;
    endtask

    function automatic longint steady_rate(longint count, longint cycles);
      return (count * 1000 + cycles / 2) / cycles;
    endfunction

    // =========================================================================
    // Run workload: both inputs at full rate, Greeks in their own phase
    // =========================================================================

    task automatic test_workload();
      int     west [$];
      int     east [$];
      int     every [$];
      longint count;
      longint start;
      for (int u = 0; u < 32; u++) begin
        if (u % 4 < 2) begin
          west.push_back(u);
        end else begin
          east.push_back(u);
        end
        every.push_back(u);
      end
      axil_write(ADDR_EPOCH_LEN, 64);
      load_params(every, 600, 2500);

      // Greeks phase
      load_greeks(every);

      // fill phase
      enable_fills(6);
      gen_qty_low  = -2000;
      gen_qty_high = 2000;
      generate_fills(0, west, 3000);
      generate_fills(1, east, 3000);
      tick(200);
      count = accepted_total;
      start = edge_count;
      tick(2000);
      count = accepted_total - count;
      $display("FIGURE fills_per_kcycle %0d", steady_rate(count, edge_count - start));
      $display("FIGURE steady_start_ns %0d", longint'(real'(start) * period_ns));
      $display("FIGURE steady_end_ns %0d", longint'(real'(edge_count) * period_ns));
      fills_sent();
      settle();

      // second Greeks phase and fills
      for (int k = 0; k < 256; k++) begin
        gw_queue.push_back(random_greeks(every[k % 32], random_range(0, 31)));
      end
      greeks_wait();
      generate_fills(0, west, 1000);
      generate_fills(1, east, 1000);
      fills_sent();
      finish_run();
    endtask

    // =========================================================================
    // Run ladder_ends: uncontended single fills at both ladder ends (DR-11)
    // =========================================================================

    task automatic test_ladder_ends();
      int under [$];
      int index [$];
      int port;
      int u;
      int x;
      under = '{0, 1, 2, 3, 62, 65, 126, 127};
      for (int k = 0; k < 8; k++) begin
        index.push_back(k);
        index.push_back(120 + k);
      end
      for (int k = 0; k < 4; k++) begin
        index.push_back(random_range(8, 119));
      end
      axil_write(ADDR_EPOCH_LEN, 3);
      load_params(under, 0, 1500);
      load_greeks(under);
      enable_fills(5);
      epoch_exact = 1'b1;

      // one fill at a time
      port = 0;
      foreach (under[k]) begin
        foreach (index[j]) begin
          fill_push(port, under[k], index[j], random_long(-3000, 3000), 0, 0, 1'b1);
          fills_sent();
          settle();
          tick(random_range(0, 2));
          port = 1 - port;
        end
      end
      $display("FIGURE requote_latency_cycles %0d", max_latency);
      if (timed_fills != under.size() * index.size()) begin
        error($sformatf("%0d timed fills checked, expected %0d", timed_fills, under.size() * index.size()));
      end

      // a Greeks write accepted one cycle ahead of a fill on the same word
      epoch_exact = 1'b0;
      for (int k = 0; k < 16; k++) begin
        u = under[random_range(0, under.size() - 1)];
        x = random_range(0, 127);
        greeks_send(random_greeks(u, x / 4));
        fill_push(k % 2, u, x, random_long(-3000, 3000));
        fills_sent();
        settle();
      end
      finish_run();
    endtask

    // =========================================================================
    // Run same_underlying: fills on one underlying in every cycle
    // =========================================================================

    task automatic test_same_underlying();
      longint count;
      longint start;
      int     single [$];
      int     common [$];
      single = '{5};
      common = '{9};

      // one input, exact epochs
      axil_write(ADDR_EPOCH_LEN, 4);
      set_param(5, param_word(0, 10, 3, 12, 60, 140));
      load_greeks('{5});
      enable_fills(3);
      epoch_exact = 1'b1;
      generate_fills(0, single, 1300);
      tick(150);
      count = accepted_total;
      start = edge_count;
      tick(1000);
      count = accepted_total - count;
      $display("FIGURE same_underlying_fills_per_kcycle %0d", steady_rate(count, edge_count - start));
      fills_sent();
      settle();

      // both inputs on one underlying, two fills in one cycle included. The
      // epoch length only changes at the first enable after a core reset.
      epoch_exact = 1'b0;
      drain();
      core_reset(RESET_MINIMUM);
      wait_open();
      axil_write(ADDR_EPOCH_LEN, 16'hFFFF);
      set_param(9, param_word(0, 5, 2, 8, 50, 120));
      load_greeks('{9});
      enable_fills(3);
      generate_fills(0, common, 1200);
      generate_fills(1, common, 1200);
      tick(150);
      count = accepted_total;
      start = edge_count;
      tick(1000);
      count = accepted_total - count;
      $display("FIGURE same_underlying_two_input_fills_per_kcycle %0d", steady_rate(count, edge_count - start));
      fills_sent();
      finish_run();
    endtask

    // =========================================================================
    // Run forwarding: position and intensity forwarding (DR-1, DR-2)
    // =========================================================================

    task automatic distance_sweep(int pool [$], int sweeps);
      int u;
      for (int distance = 1; distance <= 6; distance++) begin
        for (int slot = 0; slot < sweeps * distance; slot++) begin
          u = (slot % distance == 0) ? pool[0] : pool[slot % distance];
          fill_push(0, u, random_range(0, 127), random_long(-4000, 4000), 0, 0, 1'b0, 1'b1);
        end
      end
      for (int slot = 0; slot < 120; slot++) begin
        u = pool[random_range(0, random_range(1, pool.size() - 1))];
        fill_push(0, u, random_range(0, 127), random_long(-4000, 4000), 0, 0, 1'b0, 1'b1);
      end
      fills_sent();
      settle();
      last_accept_edge[0] = -1;
    endtask

    task automatic index_sweep(int u);
      int x;
      for (int step = 4; step <= 16; step++) begin
        x = random_range(0, 127 - 3 * step);
        for (int k = 0; k < 4; k++) begin
          fill_push(0, u, x + k * step, random_long(-4000, 4000), 0, 0, 1'b0, 1'b1);
        end
        for (int k = 0; k < 4; k++) begin
          fill_push(0, u, x + (k % 2) * step, random_long(-4000, 4000), 0, 0, 1'b0, 1'b1);
        end
      end
      for (int k = 0; k < 6; k++) begin
        fill_push(0, u, (k % 2 == 0) ? 40 : 48, random_long(-4000, 4000), 0, 0, 1'b0, 1'b1);
      end
      fills_sent();
      settle();
      last_accept_edge[0] = -1;
    endtask

    task automatic test_forwarding();
      int pool [$];
      pool = '{0, 4, 8, 12, 16, 20, 24, 28};
      axil_write(ADDR_EPOCH_LEN, 2);
      foreach (pool[k]) begin
        set_param(pool[k], random_param(0, 0));
      end
      load_greeks(pool);
      enable_fills(7);
      epoch_exact = 1'b1;

      // net positions, every fill reported
      distance_sweep(pool, 12);

      // last-reported values at the hedge monitor
      foreach (pool[k]) begin
        set_param(pool[k], random_param(20, 300));
      end
      distance_sweep(pool, 12);

      // intensity rows of one underlying at growing distances
      index_sweep(0);
      index_sweep(12);
      finish_run();
    endtask

    // =========================================================================
    // Run epochs: short epochs across 128-epoch periods (DR-3, R2-2)
    // =========================================================================

    function automatic bit [63:0] heat_param();
      return param_word(300, 0, 2, 0, 30, 50);
    endfunction

    task automatic heat_greeks(int u);
      for (int w = 0; w < 32; w++) begin
        gw_queue.push_back(greeks_beat(u, w,
                                       random_long(-32767, 32767), 32767 - random_range(0, 600),
                                       random_long(-32767, 32767), -32767 + random_range(0, 600),
                                       random_long(-32767, 32767), 32767 - random_range(0, 600),
                                       random_long(-32767, 32767), -32767 + random_range(0, 600)));
      end
      greeks_wait();
    endtask

    // One row of each underlying written and read again six cycles later,
    // long enough that the write has left every forwarding path
    function automatic void period_pairs(int list [$], longint start);
      foreach (list[k]) begin
        fill_push(0, list[k], 60, 3,  start + 10 * k,     start + 10 * k);
        fill_push(0, list[k], 60, -5, start + 10 * k + 6, start + 10 * k + 6);
      end
    endfunction

    task automatic test_epochs();
      int     last_index;
      longint origin;
      int     probes [$];
      int     revisits [$];
      int     boundary [$];
      longint first_epoch;

      // EPOCH_LEN 0 is taken as 1, fills on one underlying every cycle
      axil_write(ADDR_EPOCH_LEN, 0);
      set_param(1, heat_param());
      heat_greeks(1);
      epoch_exact = 1'b1;
      last_index  = 0;
      for (int k = 0; k < 720; k++) begin
        if (k < 200) begin
          last_index = random_range(0, 40);
          fill_push(0, 1, last_index, random_long(-500, 500), 0, 0, 1'b0, k > 0);
        end else if (k < 456) begin
          fill_push(0, 1, random_range(64, 127), random_long(-500, 500), 0, 0, 1'b0, 1'b1);
        end else if (k == 456) begin
          fill_push(0, 1, last_index, random_long(-500, 500), 0, 0, 1'b0, 1'b1);
        end else begin
          fill_push(0, 1, random_range(0, 127), random_long(-500, 500), 0, 0, 1'b0, 1'b1);
        end
      end
      enable_fills(9);
      fills_sent();
      settle();
      last_accept_edge[0] = -1;

      // rows stamped 256 epochs apart, after a core reset
      drain();
      check_registers();
      core_reset(RESET_MINIMUM);
      wait_open();
      axil_write(ADDR_EPOCH_LEN, 2);
      probes = '{5, 9, 13, 17};
      revisits = '{20, 21, 22, 23};
      foreach (revisits[k]) begin
        probes.push_back(revisits[k]);
      end
      foreach (probes[k]) begin
        set_param(probes[k], heat_param());
        heat_greeks(probes[k]);
      end

      // A widen level of 40 tells a row decayed for at most five epochs
      // (width 41 or more after a bump of 40) from one read as zero (39).
      boundary = '{24, 25, 26, 27, 28, 29, 30, 31};
      foreach (boundary[k]) begin
        set_param(boundary[k], param_word(300, 0, 2, 0, 40, 60));
        heat_greeks(boundary[k]);
      end
      fill_push(0, 9, 100, 7, 0);
      enable_fills(40);
      origin = epoch_origin;

      // neither a new EPOCH_LEN nor FILL_EN set again moves the epochs,
      // seen in the decay of one row over three epochs
      axil_write(ADDR_EPOCH_LEN, 5);
      disable_fills();
      tick(10);
      enable_fills(40);
      fill_push(0, 20, 60, 3,  origin + 100, origin + 100);
      fill_push(0, 20, 60, -3, origin + 106, origin + 106);
      fill_push(0, 20, 60, 5,  origin + 113, origin + 113);

      // rows of every bank and slice written four epochs before the period
      // boundaries at epochs 128 and 256 and read four or five epochs later,
      // when only their previous-period flag keeps them, with the next row
      // unwritten. A fill issued in the boundary's first cycle still finds
      // the flags unmoved, so none is read there.
      fill_push(0, 24, 5,   3,  origin + 248, origin + 248);
      fill_push(1, 26, 5,   3,  origin + 248, origin + 248);
      fill_push(0, 25, 5,   3,  origin + 249, origin + 249);
      fill_push(1, 27, 5,   3,  origin + 249, origin + 249);
      fill_push(1, 24, 5,   -2, origin + 256, origin + 256);
      fill_push(1, 26, 5,   -2, origin + 257, origin + 257);
      fill_push(1, 27, 5,   -2, origin + 258, origin + 258);
      fill_push(1, 25, 5,   -2, origin + 259, origin + 259);
      fill_push(1, 30, 120, 3,  origin + 504, origin + 504);
      fill_push(1, 31, 120, 3,  origin + 505, origin + 505);
      fill_push(1, 28, 120, -2, origin + 512, origin + 512);
      fill_push(1, 30, 120, -2, origin + 513, origin + 513);
      fill_push(1, 31, 120, -2, origin + 514, origin + 514);
      fill_push(1, 29, 120, -2, origin + 515, origin + 515);

      // rows stamped near period ends, and in every slice rows read again
      // three epochs after their write in periods 1, 2 and 3
      fill_push(0, 17, 3,  11, origin + 253, origin + 253);
      fill_push(0, 5,  20, 13, origin + 254, origin + 254);
      fill_push(0, 13, 60, 17, origin + 255, origin + 255);
      period_pairs(revisits, origin + 300);
      fill_push(0, 28, 120, 3,  origin + 504, origin + 504);
      fill_push(0, 29, 120, 3,  origin + 505, origin + 505);
      fill_push(0, 17, 3,  19, origin + 509, origin + 509);
      fill_push(0, 9,  100, 23, origin + 511, origin + 511);
      period_pairs(revisits, origin + 600);
      fill_push(0, 5,  20, 29, origin + 765, origin + 765);
      fill_push(0, 5,  20, 31, origin + 766, origin + 766);
      fill_push(0, 13, 60, 37, origin + 767, origin + 767);
      period_pairs(revisits, origin + 840);
      fill_push(0, 17, 3,  41, origin + 1021, origin + 1021);
      fill_push(0, 17, 5,  43, origin + 1022, origin + 1022);
      fills_sent();

      // rows of every bank and slice revisited 512 and 515 epochs later,
      // with no fill on their slice in between, must read as decayed
      first_epoch = (edge_count - origin) / 2 + 8;
      foreach (revisits[k]) begin
        fill_push(0, revisits[k], 10,  -3, origin + 2 * (first_epoch + 8 * k), origin + 2 * (first_epoch + 8 * k));
        fill_push(0, revisits[k], 100, 5,  origin + 2 * (first_epoch + 8 * k + 1), origin + 2 * (first_epoch + 8 * k + 1));
      end
      foreach (revisits[k]) begin
        fill_push(0, revisits[k], 10,  7,  origin + 2 * (first_epoch + 8 * k + 512), origin + 2 * (first_epoch + 8 * k + 512));
        fill_push(0, revisits[k], 100, -9, origin + 2 * (first_epoch + 8 * k + 516), origin + 2 * (first_epoch + 8 * k + 516));
      end
      fills_sent(4000);
      finish_run();
    endtask

    // =========================================================================
    // Run backpressure: stalls, credits and live commits (DR-8)
    // =========================================================================

    // A read of FILLS under traffic returns a count that has been reached by
    // its response, and no read returns less than the one before it.
    task automatic check_counter_reads(hda_axil_op reads [$]);
      bit [31:0] previous;
      previous = '0;
      foreach (reads[k]) begin
        axil_wait(reads[k]);
        if (reads[k].dropped) begin
          error("FILLS read dropped without a reset");
        end else if (longint'(reads[k].read_data) > reads[k].fills_seen) begin
          error($sformatf("FILLS reads %0d, only %0d fills accepted by its response",
                          reads[k].read_data, reads[k].fills_seen));
        end else if (reads[k].read_data < previous) begin
          error($sformatf("FILLS reads %0d after %0d", reads[k].read_data, previous));
        end
        previous = reads[k].read_data;
      end
    endtask

    task automatic test_backpressure();
      hda_axil_op counter_reads [$];
      int     every [$];
      int     phase_cycles;
      longint count;
      int     u;
      for (int k = 0; k < 32; k++) begin
        every.push_back(k);
      end
      axil_write(ADDR_EPOCH_LEN, 16'hFFFF);
      load_params(every, 0, 1500);
      load_greeks(every, 16);
      enable_fills(4);
      phase_cycles = 600;
      generate_fills(0, every, 1000000);
      generate_fills(1, every, 1000000);
      gw_under    = every;
      gw_rate     = 8;
      gw_gen_left = 1000000;

      // random ready on both outputs, with live parameter commits
      rq_mode    = 2;
      rq_percent = 60;
      hr_mode    = 2;
      hr_percent = 60;
      for (int k = 0; k < 4; k++) begin
        tick(phase_cycles / 4);
        u = every[random_range(0, 31)];
        set_param_live(u, random_param(0, 1500));
      end

      // rq_tready toggling every cycle
      rq_mode = 3;
      hr_mode = 1;
      tick(phase_cycles);

      // long requote stall, the credits must hold the fills back
      rq_mode = 0;
      tick(200);
      count = accepted_total;
      tick(100);
      if (accepted_total != count) begin
        error($sformatf("%0d fills accepted late in a 300-cycle requote stall", accepted_total - count));
      end
      rq_mode = 1;
      tick(100);

      // long report stall with random requote ready
      rq_mode    = 2;
      rq_percent = 70;
      hr_mode    = 0;
      tick(300);
      hr_mode = 1;
      tick(100);

      // bursts on both, with FILLS read while it counts
      rq_mode = 4;
      hr_mode = 4;
      axil_ready_percent = 60;
      axil_jitter        = 1'b1;
      counter_reads.delete();
      for (int k = 0; k < 4; k++) begin
        for (int r = 0; r < 6; r++) begin
          counter_reads.push_back(axil_post(1'b0, ADDR_FILLS));
        end
        tick(phase_cycles / 4);
        u = every[random_range(0, 31)];
        set_param_live(u, random_param(0, 1500));
      end
      check_counter_reads(counter_reads);
      axil_ready_percent = 100;
      drain();

      // a parameter word written data first, then fills on it
      set_param_data_first(11, random_param(0, 1500));
      for (int k = 0; k < 8; k++) begin
        fill_push(k % 2, 11, random_range(0, 127), random_long(-2000, 2000));
      end
      fills_sent();
      settle();

      // a commit while accepted fills of that underlying wait behind a stall
      rq_mode = 0;
      for (int k = 0; k < 64; k++) begin
        fill_push(k % 2, 6, random_range(0, 127), random_long(-2000, 2000));
      end
      tick(120);
      param_busy[6] = 1'b1;
      set_param(6, param_word(0, 200, 0, 0, 90, 100));
      param_busy[6] = 1'b0;
      rq_mode = 1;
      finish_run();
    endtask

    // =========================================================================
    // Run limits: saturation, clipped widths and exact thresholds
    // =========================================================================

    localparam longint STEP_QUANTITY = 8388607;
    localparam longint STEP_MOVE     = STEP_QUANTITY * 32767;

    // Moves the net delta of u by the threshold less miss, counted from a
    // report made distance fills earlier in its slice. A miss of -1 picks
    // one from 1 to 16. The low bits of the reported value are chosen so
    // that bit 4 of the net delta after the move is clear whenever the miss
    // is 1 to 16, where a compare that is off by 16 would report.
    task automatic threshold_case(int u, int partner, int other, int distance, int miss, int direction,
                                  longint multiple);
      longint limit;
      longint reported;
      longint whole;
      longint rest;
      int     residue;
      int     filler;
      limit    = longint'(model.param[u][23:0]) <<< 15;
      reported = model.net_delta[u] + 2 * direction * STEP_MOVE;
      if (miss < 0) begin
        residue = random_range(1, 31);
        miss    = (residue <= 16) ? random_range(1, residue) : random_range(residue - 15, 16);
      end else if (miss == 0) begin
        residue = random_range(0, 31);
      end else begin
        residue = random_range(miss, miss + 15) % 32;
      end

      // two steps of at least the threshold, the second always reported
      fill_push(0, u, 1, ((longint'(residue) - reported) % 32 + 32) % 32);
      fill_push(0, u, 0, direction * STEP_QUANTITY, 0, 0, 1'b0, 1'b1);
      fill_push(0, u, 0, direction * STEP_QUANTITY, 0, 0, 1'b0, 1'b1);

      // the move, with fillers of the same slice and of another one
      if (distance == 1) begin
        if (miss == 0) begin
          fill_push(0, u, 2, -direction * longint'(model.param[u][23:0]), 0, 0, 1'b0, 1'b1);
        end else begin
          fill_push(0, u, 0, direction * (32768 * multiple + miss), 0, 0, 1'b0, 1'b1);
        end
      end else begin
        whole = (limit - miss) / 32767;
        rest  = (limit - miss) - whole * 32767;
        fill_push(0, u, 0, direction * whole, 0, 0, 1'b0, 1'b1);
        for (int k = 0; k < distance - 2; k++) begin
          filler = (k % 2 == 0) ? partner : other;
          fill_push(0, filler, random_range(0, 127), random_long(-100, 100), 0, 0, 1'b0, 1'b1);
        end
        fill_push(0, u, 1, direction * rest, 0, 0, 1'b0, 1'b1);
      end
      fills_sent();
      settle();
    endtask

    // The threshold is 32767 * multiple + near, so that one fill can also
    // miss it by near.
    task automatic threshold_sweep(int u, int partner, int other, longint multiple, int near);
      int misses [$];
      int direction;
      set_param(u, param_word(32767 * multiple + near, 20, 1, 3, 60, 120));
      greeks_send(greeks_beat(u, 0, 32767, 7, 1, -5, -32768, 3, -1, 1));

      // net delta near one end of its range
      for (int k = 0; k < 112; k++) begin
        fill_push(0, u, 0, ((u % 2 == 0) ? 1 : -1) * STEP_QUANTITY, 0, 0, 1'b0, k > 0);
      end
      fills_sent();
      settle();

      for (int distance = 1; distance <= 6; distance++) begin
        if (distance == 1) begin
          misses = '{0, near};
        end else begin
          misses = '{0, 1, -1, 16};
        end
        for (int round = 0; round < 2; round++) begin
          foreach (misses[k]) begin
            direction = ((k + round) % 2 == 0) ? 1 : -1;
            threshold_case(u, partner, other, distance, misses[k], direction, multiple);
          end
        end
      end
    endtask

    // Gamma magnitudes rise by 12 a strike, about 0.74 of a width step at
    // full intensity and a heat gain of 64, so base width plus heat term
    // steps through 254, 255 and the values above where the width clips.
    // One delta in every word is zero, so that strike never tilts.
    task automatic width_limits(int list [$]);
      longint delta [4];
      longint gamma [4];
      foreach (list[k]) begin
        set_param(list[k], param_word(0, 40 + 12 * k, 64, random_range(0, 255), 254, 255));
        for (int w = 0; w < 32; w++) begin
          for (int s = 0; s < 4; s++) begin
            delta[s] = (s == k % 4) ? 0 : random_long(-32767, 32767);
            gamma[s] = (2600 + 12 * (4 * w + s)) * (((w + s) % 2 == 0) ? 1 : -1);
          end
          if (w == 31) begin
            gamma = '{32767, -32768, -32768, 32767};
          end
          gw_queue.push_back(greeks_beat(list[k], w, delta[0], gamma[0], delta[1], gamma[1],
                                         delta[2], gamma[2], delta[3], gamma[3]));
        end
      end
      greeks_wait();

      // full intensity from the first fill on
      axil_write(ADDR_CTRL, 32'h0000_3F01);
      for (int n = 0; n < 16; n++) begin
        foreach (list[k]) begin
          fill_push(k % 2, list[k], (8 * n + 3 * k) % 128, random_long(-400, 400));
        end
      end
      fills_sent();
      settle();
      axil_write(ADDR_CTRL, 32'h0000_0201);
    endtask

    // Heat terms one below a multiple of 2^16 (4161 * 63 = 4 * 2^16 - 1)
    // and exactly on one, at full intensity, in every lane of every slice.
    // The widen level sits on the rounded term, so a lane that is off by one
    // in either direction changes its action. The two windows give every
    // lane both gamma signs.
    task automatic heat_rounding(int list [$]);
      int     gains [13];
      int     sizes [13];
      int     level;
      int     base;
      longint gamma [4];
      gains = '{1, 3, 19, 57, 73, 219, 2, 4, 8, 16, 32, 64, 128};
      sizes = '{4161, 1387, 219, 73, 57, 19, 32768, 16384, 8192, 4096, 2048, 1024, 512};
      axil_write(ADDR_CTRL, 32'h0000_3F01);
      for (int c = 0; c < 13; c++) begin
        level = (c < 6) ? 4 : 63;
        foreach (list[k]) begin
          base = random_range(0, 150);
          set_param(list[k], param_word(24'hFFFFFF, base, gains[c], 0, base + level, base + level + 1));
          for (int w = 0; w < 8; w++) begin
            for (int s = 0; s < 4; s++) begin
              gamma[s] = ((w / 4 + s) % 2 == 0 && sizes[c] < 32768) ? sizes[c] : -sizes[c];
            end
            gw_queue.push_back(greeks_beat(list[k], w,
                                           random_long(-32767, 32767), gamma[0], random_long(-32767, 32767), gamma[1],
                                           random_long(-32767, 32767), gamma[2], random_long(-32767, 32767), gamma[3]));
          end
        end
        greeks_wait();
        foreach (list[k]) begin
          fill_push(k % 2, list[k], 0, random_long(-400, 400));
          fill_push(k % 2, list[k], 22, random_long(-400, 400));
        end
        fills_sent();
        settle();
      end
      axil_write(ADDR_CTRL, 32'h0000_0201);
    endtask

    task automatic test_limits();
      bit [31:0] status;
      axil_write(ADDR_EPOCH_LEN, 16'hFFFF);
      set_param(1, param_word(0, 20, 1, 3, 60, 120));
      set_param(2, param_word(24'hFFFFFF, 20, 1, 3, 60, 120));
      set_param(3, param_word(1, 20, 1, 3, 60, 120));
      set_param(4, param_word(24'hFFFFFF, 20, 1, 3, 60, 120));
      greeks_send(greeks_beat(1, 2, 0, 0, -32768, 32767, 32767, -32768, 1, 1));
      greeks_send(greeks_beat(2, 2, 0, 0, -32768, 32767, 32767, -32768, 1, 1));
      greeks_send(greeks_beat(3, 0, 16384, 100, 32767, -100, 1, 1, -16384, 0));
      greeks_send(greeks_beat(4, 0, 16384, 16384, 0, 0, 0, 0, 0, 0));
      enable_fills(2);

      // clip both sums at each end, every fill reported
      for (int k = 0; k < 140; k++) begin
        fill_push(0, 1, 10, 8388607, 0, 0, 1'b0, k > 0);
      end
      for (int k = 0; k < 3; k++) begin
        fill_push(0, 1, 9, -8388608, 0, 0, 1'b0, 1'b1);
        fill_push(0, 1, 8, 8388607, 0, 0, 1'b0, 1'b1);
        fill_push(0, 1, 11, 0, 0, 0, 1'b0, 1'b1);
      end
      for (int k = 0; k < 5; k++) begin
        fill_push(0, 1, 10, -8388608, 0, 0, 1'b0, 1'b1);
      end
      for (int k = 0; k < 270; k++) begin
        fill_push(0, 1, 9, 8388607, 0, 0, 1'b0, 1'b1);
      end
      fill_push(0, 1, 10, -8388608, 0, 0, 1'b0, 1'b1);
      fill_push(0, 1, 8, -8388608, 0, 0, 1'b0, 1'b1);
      fills_sent();
      settle();
      last_accept_edge[0] = -1;

      // the same on another slice with the largest threshold
      for (int k = 0; k < 150; k++) begin
        fill_push(1, 2, 10, 8388607);
      end
      fills_sent();
      settle();

      // STATUS.SATURATED and its clear
      read_expect(ADDR_STATUS, 32'h6, 32'h6);
      axil_write(ADDR_STATUS, 32'h4, 4'h0);
      read_expect(ADDR_STATUS, 32'h4, 32'h4);
      axil_write(ADDR_STATUS, 32'h0);
      read_expect(ADDR_STATUS, 32'h4, 32'h4);
      axil_write(ADDR_STATUS, 32'hFFFF_FFFB);
      read_expect(ADDR_STATUS, 32'h4, 32'h4);
      axil_write(ADDR_STATUS, 32'h4, 4'h1);
      read_model(ADDR_STATUS);

      // thresholds met exactly and missed by one
      fill_push(0, 3, 0, 2);
      fill_push(0, 3, 1, 1);
      fill_push(0, 3, 2, 1);
      fill_push(0, 3, 3, 2);
      fill_push(0, 3, 2, -1);
      fill_push(0, 3, 2, -32767);
      fill_push(0, 3, 2, -1);
      for (int k = 0; k < 4; k++) begin
        fill_push(1, 4, 0, 8388607);
      end
      fill_push(1, 4, 0, 1);
      fill_push(1, 4, 0, 1);
      fill_push(1, 4, 0, -8388608);
      fills_sent();
      settle();

      // the same at every distance from the last report, in every slice
      for (int k = 0; k < 4; k++) begin
        threshold_sweep(96 + k, 100 + k, 104 + (k + 1) % 4, random_range(128, 255), random_range(1, 16));
      end
      last_accept_edge[0] = -1;

      // width multipliers clipped at 255, with and without tilt
      width_limits('{40, 41, 42, 43});

      // heat terms at the rounding of the width
      heat_rounding('{44, 45, 46, 47});

      // a saturation after the clear sets the flag again, and a core reset keeps it
      fill_push(0, 1, 9, 8388607);
      fills_sent();
      settle();
      read_model(ADDR_STATUS);
      drain();
      core_reset(RESET_MINIMUM);
      wait_open();
      read_expect(ADDR_STATUS, 32'h4, 32'h7);
      finish_run();
    endtask

    // =========================================================================
    // Run params: register map, parameter staging and field bits (DR-10)
    // =========================================================================

    // The second word of each slice inverts the first but for its base width.
    // Greeks are kept small, so that few widths reach 255 and hide a bit.
    task automatic field_bits();
      bit [63:0] word;
      for (int s = 0; s < 4; s++) begin
        word        = {random32(), random32()};
        word[31:24] = 8'(random_range(0, 100));
        set_param(64 + s, word);
        word        = ~word;
        word[31:24] = 8'(random_range(100, 190));
        set_param(68 + s, word);
      end
      for (int u = 64; u < 72; u++) begin
        for (int w = 0; w < 32; w++) begin
          gw_queue.push_back(greeks_beat(u, w,
                                         random_long(-400, 400), random_long(-200, 200),
                                         random_long(-400, 400), random_long(-200, 200),
                                         random_long(-400, 400), random_long(-200, 200),
                                         random_long(-400, 400), random_long(-200, 200)));
        end
      end
      greeks_wait();
      for (int n = 0; n < 6; n++) begin
        for (int u = 64; u < 72; u++) begin
          fill_push(u % 2, u, random_range(0, 127), random_long(-900, 900));
        end
      end
      fills_sent();
      settle();
    endtask

    task automatic test_params();
      hda_axil_op write;
      hda_axil_op read;
      int         unlisted [$];
      bit [63:0]  old_word;
      bit [63:0]  new_word;
      int         old_epoch;

      // reset values and byte strobes
      check_registers();
      axil_write(ADDR_CTRL, 32'h0000_3F00, 4'b0010);
      read_model(ADDR_CTRL);
      axil_write(ADDR_CTRL, 32'h0000_00FE, 4'b0001);
      read_model(ADDR_CTRL);
      axil_write(ADDR_CTRL, 32'h0000_1500, 4'b1101);
      read_model(ADDR_CTRL);
      axil_write(ADDR_EPOCH_LEN, 32'h1234_5678, 4'b0011);
      read_model(ADDR_EPOCH_LEN);
      axil_write(ADDR_EPOCH_LEN, 32'h0000_00AB, 4'b0001);
      read_model(ADDR_EPOCH_LEN);
      axil_write(ADDR_EPOCH_LEN, 32'h0000_CD00, 4'b0100);
      read_model(ADDR_EPOCH_LEN);

      // read-only and unlisted addresses
      axil_write(ADDR_ID, 32'h0);
      axil_write(ADDR_FILLS, 32'hFFFF_FFFF);
      axil_write(ADDR_GREEKS, 32'h1234_5678);
      unlisted = '{'h0020, 'h003C, 'h0100, 'h03FC, 'h0800, 'h0A00, 'h4000, 'hFFFC};
      foreach (unlisted[k]) begin
        axil_write(unlisted[k], 32'hFFFF_FFFF);
        read_expect(unlisted[k], 32'h0);
      end
      read_expect(ADDR_PARAM + 8 * 3, 32'h0);
      read_expect(ADDR_PARAM + 8 * 3 + 4, 32'h0);
      check_registers();

      // a read racing a write of the same register returns either value
      old_epoch = model.epoch_len;
      write = axil_post(1'b1, ADDR_EPOCH_LEN, 32'h0000_0077);
      read  = axil_post(1'b0, ADDR_EPOCH_LEN);
      axil_wait(write);
      axil_wait(read);
      if (read.read_data[15:0] != 16'h0077 && read.read_data[15:0] != 16'(old_epoch)) begin
        error($sformatf("EPOCH_LEN read during its write returned %h", read.read_data));
      end
      read_model(ADDR_EPOCH_LEN);

      // back-to-back writes offered before the first response
      axil_pipelined = 1'b1;
      write = axil_post(1'b1, ADDR_EPOCH_LEN, 32'h0000_0123);
      read  = axil_post(1'b1, ADDR_EPOCH_LEN, 32'h0000_0456);
      axil_wait(write);
      axil_wait(read);
      axil_pipelined = 1'b0;
      if (!(write.response_edge < read.response_edge)) begin
        error("write responses out of order");
      end
      read_model(ADDR_EPOCH_LEN);

      // Greeks and parameters for the fills below
      load_greeks('{9, 10, 3, 7, 30, 31});
      old_word = param_word(0, 12, 3, 10, 40, 90);
      new_word = param_word(0, 70, 5, 2, 30, 200);
      set_param(9, old_word);
      set_param(10, old_word);
      enable_fills(21);
      read_model(ADDR_STATUS);
      read_model(ADDR_CTRL);

      // halves written apart with fills in between
      axil_write(ADDR_PARAM + 8 * 9, new_word[31:0]);
      for (int k = 0; k < 6; k++) begin
        fill_push(k % 2, 9, random_range(0, 127), random_long(-900, 900));
      end
      fills_sent();
      settle();
      axil_write(ADDR_PARAM + 8 * 9 + 4, new_word[63:32]);
      for (int k = 0; k < 6; k++) begin
        fill_push(k % 2, 9, random_range(0, 127), random_long(-900, 900));
      end
      fills_sent();
      settle();

      // staging is shared between underlyings and kept after a commit
      axil_write(ADDR_PARAM + 8 * 3, 32'h2A00_0000 | 32'd5);
      axil_write(ADDR_PARAM + 8 * 7 + 4, 32'h80_40_05_02);
      axil_write(ADDR_PARAM + 8 * 10 + 4, 32'h90_30_04_01);
      axil_write(ADDR_PARAM + 8 * 30, 32'hFFFF_FFFF, 4'b0101);
      axil_write(ADDR_PARAM + 8 * 30 + 4, 32'h0000_C800, 4'b0010);
      axil_write(ADDR_PARAM + 8 * 31 + 4, 32'hA0_50_03_03, 4'b0000);
      for (int k = 0; k < 16; k++) begin
        fill_push(k % 2, (k % 4 == 0) ? 3 : (k % 4 == 1) ? 7 : (k % 4 == 2) ? 10 : 30,
                        random_range(0, 127), random_long(-900, 900));
      end
      fill_push(0, 31, 64, 100);
      fills_sent();
      settle();

      // two fills of one underlying in one cycle, fill0 first
      for (int k = 0; k < 8; k++) begin
        fill_push(0, 9, random_range(0, 127), random_long(-900, 900), edge_count + 3);
        fill_push(1, 9, random_range(0, 127), random_long(-900, 900), edge_count + 3);
        fills_sent();
        if (last_accept_edge[0] != last_accept_edge[1]) begin
          error("paired fills were not accepted in one cycle");
        end
        settle();
      end

      // every gain, level and threshold bit set and clear in each slice
      field_bits();

      // FILL_EN clear holds the fill ports
      disable_fills();
      read_model(ADDR_STATUS);
      fill_push(0, 9, 3, 5);
      tick(60);
      if (!fill_valid[0] || fill_taken[0]) begin
        error("a fill went through with FILL_EN clear");
      end
      enable_fills(21);
      fills_sent();
      finish_run();
    endtask

    // =========================================================================
    // Run resets, first part: core reset alone in mid-traffic (DR-4, DR-5,
    // R2-1, R2-3)
    // =========================================================================

    task automatic traffic_start(int list [$]);
      generate_fills(0, list, 1000000, 70);
      generate_fills(1, list, 1000000, 70);
      gw_under    = list;
      gw_rate     = 10;
      gw_gen_left = 1000000;
      rq_mode     = 2;
      rq_percent  = 80;
      hr_mode     = 2;
      hr_percent  = 80;
    endtask

    task automatic test_resets();
      int         list [$];
      int         lengths [3];
      bit [31:0]  staged;
      bit [63:0]  during_walk;
      bit [31:0]  value;
      hda_axil_op during [$];
      hda_axil_op walk_ops [$];
      longint     accepted_before;
      for (int u = 0; u < 16; u++) begin
        list.push_back(u);
      end
      lengths = '{RESET_MINIMUM, 40, 23};
      axil_write(ADDR_EPOCH_LEN, 1000);
      load_params(list, 300, 1500);
      load_greeks(list, 8);
      enable_fills(11);
      traffic_start(list);

      for (int round = 0; round < 3; round++) begin
        tick(250);
        staged = random32();
        axil_write(ADDR_PARAM + 8 * 0, staged);

        // assert in mid-traffic, with accesses posted before and during it
        during.delete();
        during.push_back(axil_post(1'b0, ADDR_FILLS));
        rst_n = 1'b0;
        tick(3);
        during.push_back(axil_post(1'b1, ADDR_PARAM + 8 * 5 + 4, 32'h6E_2D_07_03));
        during.push_back(axil_post(1'b0, ADDR_CTRL));
        tick(lengths[round] - 3);
        rst_n = 1'b1;
        gw_gen_left = 0;
        if (gw_queue.size() == 0 && !gw_valid) begin
          gw_queue.push_back(random_greeks(4, 3));
        end

        // parameter writes issued during the clear walk must survive
        tick(20);
        during_walk = param_word(0, 33, 4, 6, 70, 150);
        walk_ops.delete();
        walk_ops.push_back(axil_post(1'b1, ADDR_PARAM + 8 * 7, during_walk[31:0]));
        foreach (during[k]) begin
          axil_wait(during[k]);
        end
        walk_ops.push_back(axil_post(1'b1, ADDR_PARAM + 8 * 7 + 4, during_walk[63:32]));
        walk_ops.push_back(axil_post(1'b0, ADDR_CTRL));
        walk_ops.push_back(axil_post(1'b0, ADDR_EPOCH_LEN));
        walk_ops.push_back(axil_post(1'b0, ADDR_STATUS));
        foreach (walk_ops[k]) begin
          axil_wait(walk_ops[k]);
          if (walk_ops[k].dropped) begin
            error("an access posted during the clear walk was dropped");
          end
        end
        first_access_summary($sformatf("core reset %0d", round), 1'b1);

        // registers kept or cleared, counters at zero
        if (during[0].done) begin
          note("a FILLS read completed before the core reset acted");
        end
        if (during[2].dropped || during[2].read_data[0] != 1'b0 || during[2].read_data[13:8] != 6'd11) begin
          error($sformatf("CTRL read after the core reset returned %h, expected FILL_EN 0 and BUMP 11",
                          during[2].read_data));
        end
        if (walk_ops[3].read_data[15:0] != 16'd1000) begin
          error($sformatf("EPOCH_LEN after the core reset reads %h", walk_ops[2].read_data));
        end
        if (walk_ops[4].read_data[1:0] != 2'b00) begin
          error($sformatf("STATUS after the core reset reads %h", walk_ops[4].read_data));
        end
        greeks_wait();
        read_model(ADDR_FILLS);
        read_model(ADDR_REQUOTES);
        read_model(ADDR_REPORTS);
        read_model(ADDR_GREEKS);
        read_model(ADDR_STATUS);

        // fills stay blocked until software sets FILL_EN again
        accepted_before = accepted_total;
        tick(100);
        if (accepted_total != accepted_before || !fill_valid[0] || !fill_valid[1]) begin
          error("fill ports did not hold off after the core reset");
        end
        if (round != 2) begin
          load_params(list[0:3], 300, 1500);
        end
        enable_fills(11);
        if (first_ready_edge[0] < 0) begin
          first_ready_edge[0] = open_edge;
        end
        if (last_accept_edge[0] != open_edge) begin
          error("the waiting fill0 beat was not accepted in the first ready cycle");
        end
        fill_push(0, 5, 30, 1000);
        fill_push(1, 7, 30, 1000);
        fill_push(0, 0, 30, 1000);
        gw_gen_left = 1000000;
      end
    endtask

    // =========================================================================
    // Run resets, second part: AXI4-Lite reset alone in mid-traffic
    // =========================================================================

    task automatic test_axil_reset();
      int         list [$];
      int         lengths [3];
      longint     greeks_before;
      hda_axil_op after [$];
      bit [31:0]  staged;
      for (int u = 0; u < 16; u++) begin
        list.push_back(u);
      end
      lengths = '{RESET_MINIMUM, 40, 26};
      axil_write(ADDR_EPOCH_LEN, 500);
      load_params(list, 300, 1500);
      load_greeks(list, 8);
      enable_fills(13);
      traffic_start(list);

      for (int round = 0; round < 3; round++) begin
        tick(250);
        staged = random32();
        axil_write(ADDR_PARAM + 8 * 0, staged);
        void'(axil_post(1'b0, ADDR_FILLS));

        // the Greeks port keeps running through the reset
        tick(round);
        s_axil_aresetn = 1'b0;
        gw_gen_left = 0;
        greeks_before = gw_accepted;
        for (int w = 0; w < 4; w++) begin
          gw_queue.push_back(random_greeks(100, w));
        end
        after.delete();
        after.push_back(axil_post(1'b0, ADDR_CTRL));
        after.push_back(axil_post(1'b0, ADDR_EPOCH_LEN));
        after.push_back(axil_post(1'b0, ADDR_STATUS));
        after.push_back(axil_post(1'b1, ADDR_PARAM + 8 * 8 + 4, 32'h78_3C_04_02));
        tick(lengths[round]);
        if (gw_accepted - greeks_before < 4) begin
          error($sformatf("only %0d Greeks writes accepted during the AXI4-Lite reset", gw_accepted - greeks_before));
        end
        s_axil_aresetn = 1'b1;

        // first accesses after the reset see the reset values
        foreach (after[k]) begin
          axil_wait(after[k]);
        end
        first_access_summary($sformatf("AXI4-Lite reset %0d", round), 1'b0);
        if (after[0].read_data[13:0] != 14'd0) begin
          error($sformatf("CTRL after the AXI4-Lite reset reads %h", after[0].read_data));
        end
        if (after[1].read_data[15:0] != 16'h0400) begin
          error($sformatf("EPOCH_LEN after the AXI4-Lite reset reads %h", after[1].read_data));
        end
        if (after[2].read_data[2:0] != 3'd0) begin
          error($sformatf("STATUS after the AXI4-Lite reset reads %h", after[2].read_data));
        end
        settle();
        read_model(ADDR_FILLS);
        read_model(ADDR_GREEKS);

        // fills and traffic again, staging was cleared
        axil_write(ADDR_EPOCH_LEN, 500);
        enable_fills(13);
        for (int k = 0; k < 4; k++) begin
          fill_push(k % 2, 8, random_range(0, 127), random_long(-900, 900));
        end
        gw_gen_left = 1000000;
      end
      finish_run();
    endtask

    // =========================================================================
    // Run reset_min, first part: resets at their minimum length, alone and
    // together
    // =========================================================================

    // Accesses posted while a reset is low go out as soon as the port opens
    function automatic void post_first_accesses(ref hda_axil_op ops [$], input bit greeks);
      ops.push_back(axil_post(1'b1, ADDR_PARAM + 8 * 2, 32'h1F00_0000));
      ops.push_back(axil_post(1'b1, ADDR_PARAM + 8 * 2 + 4, 32'h60_20_02_01));
      ops.push_back(axil_post(1'b0, ADDR_STATUS));
      gw_gen_left = 0;
      if (greeks) begin
        if (gw_queue.size() == 0 && !(gw_valid && !gw_taken)) begin
          gw_queue.push_back(random_greeks(2, 7));
        end
      end
    endfunction

    task automatic reset_case(int kind);
      hda_axil_op ops [$];
      int         list [$];
      bit         core;
      list = '{0, 1, 2, 3, 4, 5, 6, 7};
      core = (kind != 1);
      tick(random_range(150, 250));
      ops.delete();
      case (kind)
        0: begin
          rst_n = 1'b0;
          tick(AXIL_SETTLE);
          post_first_accesses(ops, core);
          tick(RESET_MINIMUM - AXIL_SETTLE);
          rst_n = 1'b1;
        end
        1: begin
          s_axil_aresetn = 1'b0;
          tick(AXIL_SETTLE);
          post_first_accesses(ops, core);
          tick(RESET_MINIMUM - AXIL_SETTLE);
          s_axil_aresetn = 1'b1;
        end
        2: begin
          rst_n          = 1'b0;
          s_axil_aresetn = 1'b0;
          tick(AXIL_SETTLE);
          post_first_accesses(ops, core);
          tick(RESET_MINIMUM - AXIL_SETTLE);
          rst_n          = 1'b1;
          s_axil_aresetn = 1'b1;
        end
        3: begin
          rst_n = 1'b0;
          tick(5);
          s_axil_aresetn = 1'b0;
          tick(RESET_MINIMUM - 5);
          rst_n = 1'b1;
          tick(1);
          post_first_accesses(ops, core);
          tick(4);
          s_axil_aresetn = 1'b1;
        end
        default: begin
          s_axil_aresetn = 1'b0;
          tick(3);
          rst_n = 1'b0;
          tick(CORE_SETTLE + 1);
          post_first_accesses(ops, core);
          tick(RESET_MINIMUM - CORE_SETTLE - 4);
          s_axil_aresetn = 1'b1;
          tick(3);
          rst_n = 1'b1;
        end
      endcase

      foreach (ops[k]) begin
        axil_wait(ops[k]);
        if (ops[k].dropped) begin
          error($sformatf("reset case %0d: an access posted during the reset was dropped", kind));
        end
      end
      first_access_summary($sformatf("reset case %0d", kind), core);
      if (ops[2].read_data[1:0] != 2'b00) begin
        error($sformatf("STATUS after reset case %0d reads %h", kind, ops[2].read_data));
      end
      greeks_wait();
      settle();
      read_model(ADDR_CTRL);
      read_model(ADDR_FILLS);
      read_model(ADDR_GREEKS);
      load_params(list[0:1], 0, 1000);
      axil_write(ADDR_EPOCH_LEN, 300);
      enable_fills(8);
      if (last_accept_edge[0] != open_edge) begin
        error($sformatf("reset case %0d: waiting fill0 beat not accepted in the first ready cycle", kind));
      end
      gw_gen_left = 1000000;
    endtask

    // Outputs are not judged in shift mode. Both resets follow the exit.
    task automatic shift_case();
      drain();
      judge     = 1'b0;
      scan_mode = 1'b1;
      scan_en   = 1'b1;
      scan_in   = 10'(random32());
      tick(64);
      scan_en   = 1'b0;
      tick(16);
      scan_mode = 1'b0;
      tick(4);
      rst_n          = 1'b0;
      s_axil_aresetn = 1'b0;
      tick(RESET_MINIMUM);
      rst_n          = 1'b1;
      s_axil_aresetn = 1'b1;
      wait_open();
      if (!judge) begin
        error("outputs not judged again after leaving shift mode");
      end
      check_registers();
      set_param(3, random_param(0, 500));
      greeks_send(random_greeks(3, 2));
      enable_fills(8);
      for (int k = 0; k < 8; k++) begin
        fill_push(k % 2, 3, random_range(0, 15), random_long(-900, 900));
      end
      fills_sent();
      settle();
    endtask

    task automatic test_reset_min();
      int list [$];
      list = '{0, 1, 2, 3, 4, 5, 6, 7};
      load_params(list, 0, 1000);
      load_greeks(list, 8);
      axil_write(ADDR_EPOCH_LEN, 300);
      enable_fills(8);
      traffic_start(list);
      for (int kind = 0; kind < 5; kind++) begin
        reset_case(kind);
      end
      shift_case();
    endtask

    // =========================================================================
    // Run reset_min, second part: a reset in each cycle of a transfer
    // between clocks
    // =========================================================================

    localparam bit [63:0] OLD_WORD = 64'h64_05_00_00_0A_000000;
    localparam bit [63:0] NEW_WORD = 64'hC8_64_00_00_28_000000;

    task automatic probe_params(int u);
      probe_choice[0] = -1;
      probe_choice[1] = -1;
      fill_push(0, u, 50, 3);
      fills_sent();
      settle();
      fill_push(1, u, 51, 3);
      fills_sent();
      settle();
      if (param_uncertain[u]) begin
        if (probe_choice[0] < 0 || probe_choice[0] != probe_choice[1]) begin
          error($sformatf("parameter copies of underlying %0d disagree after a reset (fill0 %0d fill1 %0d)",
                          u, probe_choice[0], probe_choice[1]));
        end
        if (probe_choice[0] == 1) begin
          model.param[u] = param_alternative[u];
        end
        param_uncertain[u] = 1'b0;
      end
    endtask

    task automatic transfer_reset(bit core, bit is_read, int offset, int u, output longint span);
      hda_axil_op op;
      bit [31:0]  fills_before;
      longint     posted;
      bit         uncertain;
      string      which;
      string      what;
      string      outcome;
      span = 0;

      // known state: old word committed, new low half staged
      if (!model.fill_en) begin
        enable_fills(0);
      end
      set_param(u, OLD_WORD);
      axil_write(ADDR_PARAM + 8 * u, NEW_WORD[31:0]);
      fill_push(0, u, 20, 1);
      fills_sent();
      settle();
      fills_before = model.fills;

      // the transfer
      release_aligned();
      if (is_read) begin
        op = axil_post(1'b0, ADDR_FILLS);
      end else begin
        op = axil_post(1'b1, ADDR_PARAM + 8 * u + 4, NEW_WORD[63:32]);
      end
      posted = edge_count;
      if (offset < 0) begin
        axil_wait(op);
        span = op.response_edge - posted;
        return;
      end

      // the reset, asserted the given number of core cycles after posting
      tick(offset);
      if (core) begin
        rst_n = 1'b0;
      end else begin
        s_axil_aresetn = 1'b0;
      end
      tick(RESET_MINIMUM);
      rst_n          = 1'b1;
      s_axil_aresetn = 1'b1;
      if (core) begin
        wait_open();
      end else begin
        tick(8);
      end
      if (!op.done && !op.dropped) begin
        axil_wait(op);
      end
      if (is_read && op.done && op.read_data != fills_before && !(core && op.read_data == 0)) begin
        error($sformatf("FILLS read across a reset at offset %0d returned %0d, expected %0d",
                        offset, op.read_data, fills_before));
      end

      // outcome: FILL_EN clear, counters, both parameter copies alike
      uncertain = param_uncertain[u];
      read_expect(ADDR_CTRL, 32'h0, 32'h1);
      read_model(ADDR_FILLS);
      enable_fills(0);
      probe_params(u);
      which   = core ? "core" : "AXI4-Lite";
      what    = is_read ? "FILLS read" : "PARAM_HI write";
      outcome = "answered before the reset";
      if (op.dropped) begin
        outcome = "dropped";
      end else if (op.response_edge >= posted + offset + 1) begin
        outcome = "answered after the reset was asserted";
      end
      if (uncertain) begin
        outcome = {outcome, (probe_choice[0] == 1) ? ", commit done in both copies" : ", commit not done in either copy"};
      end
      note($sformatf("%s reset %0d cycles after posting a %s: %s", which, offset, what, outcome));
    endtask

    task automatic test_xfer_reset();
      longint write_span;
      longint read_span;
      longint span;
      int     u;
      axil_write(ADDR_EPOCH_LEN, 16'hFFFF);
      enable_fills(0);
      transfer_reset(1'b0, 1'b0, -1, 40, write_span);
      transfer_reset(1'b0, 1'b1, -1, 40, read_span);
      note($sformatf("PARAM_HI write takes %0d cycles, FILLS read %0d cycles", write_span, read_span));
      if (write_span <= 0 || read_span <= 0) begin
        error("calibration transfers did not complete");
      end
      u = 40;
      for (int offset = 0; offset <= write_span + 1; offset++) begin
        transfer_reset(1'b0, 1'b0, offset, u, span);
        transfer_reset(1'b1, 1'b0, offset, u, span);
      end
      for (int offset = 0; offset <= read_span + 1; offset++) begin
        transfer_reset(1'b0, 1'b1, offset, u, span);
        transfer_reset(1'b1, 1'b1, offset, u, span);
      end
      finish_run();
    endtask

    // =========================================================================
    // Run fill_rate: two fills per cycle, recovery after stalls, fair shares
    // =========================================================================

    localparam int GREEKS_TARGET  = 16;
    localparam int REPORTING      = 20;
    localparam int RATE_CYCLES    = 1000;

    // The bars sit 1% below the stated rates. That leaves room for a few
    // single-cycle closures, which the specification does not rule out,
    // while an input held off or a slice at half rate falls far below them.
    localparam int PAIR_BAR       = 1980;
    localparam int PAIR_INPUT_BAR = 990;
    localparam int SLICE_BAR      = 990;
    localparam int SHARE_BAR      = 400;

    // Fills taken on each input over the window, from 20 cycles after the event
    task automatic rate_window(string name, int total_bar, int input_bar);
      longint start [2];
      longint count [2];
      tick(20);
      start[0] = accepted_port[0];
      start[1] = accepted_port[1];
      tick(RATE_CYCLES);
      count[0] = accepted_port[0] - start[0];
      count[1] = accepted_port[1] - start[1];
      note($sformatf("fill rate %s: %0d fills per %0d cycles, fill0 %0d, fill1 %0d", name, count[0] + count[1],
                     RATE_CYCLES, count[0], count[1]));
      if (count[0] + count[1] < total_bar || count[0] < input_bar || count[1] < input_bar) begin
        error($sformatf("fill rate %s: %0d fills in %0d cycles (fill0 %0d, fill1 %0d), expected at least %0d, %0d on each input",
                        name, count[0] + count[1], RATE_CYCLES, count[0], count[1], total_bar, input_bar));
      end
    endtask

    task automatic greeks_burst(int writes);
      longint target;
      longint first_edge;
      int     waited;
      target = gw_accepted + writes;
      for (int k = 0; k < writes; k++) begin
        gw_queue.push_back(random_greeks(GREEKS_TARGET, random_range(0, 31)));
      end
      first_edge = -1;
      waited     = 0;
      while (gw_accepted < target) begin
        tick(1);
        if (first_edge < 0 && gw_accepted > target - writes) begin
          first_edge = edge_count;
        end
        waited++;
        if (waited > 200) begin
          fatal("Greeks writes not accepted under fill traffic");
        end
      end
      note($sformatf("%0d Greeks writes to slice 0 accepted over %0d cycles", writes, edge_count - first_edge + 1));
    endtask

    task automatic test_fill_rate();
      int first [$];
      int second [$];
      int every [$];
      first  = '{0, 4, 8, 12};
      second = '{1, 5, 9, 13};
      every  = {first, second, GREEKS_TARGET, REPORTING};
      axil_write(ADDR_EPOCH_LEN, 256);
      load_params(every, 24'hFFFFFF, 24'hFFFFFF);
      set_param(REPORTING, random_param(0, 0));
      load_greeks(every, 8);
      enable_fills(3);

      // slice 0 on fill0, slice 1 on fill1, in every cycle
      generate_fills(0, first, 1000000);
      generate_fills(1, second, 1000000);
      tick(200);

      // Greeks writes to slice 0
      greeks_burst(2);
      rate_window("greeks_2", PAIR_BAR, PAIR_INPUT_BAR);
      greeks_burst(1);
      rate_window("greeks_1", PAIR_BAR, PAIR_INPUT_BAR);

      // requote stalls
      for (int cycles = 2; cycles <= 6; cycles++) begin
        rq_mode = 0;
        tick(cycles);
        rq_mode = 1;
        rate_window($sformatf("rq_stall_%0d", cycles), PAIR_BAR, PAIR_INPUT_BAR);
      end

      // hedge stalls while slice 0 reports every fill
      gen_under[0] = '{REPORTING};
      tick(100);
      for (int cycles = 4; cycles <= 6; cycles++) begin
        hr_mode = 0;
        tick(cycles);
        hr_mode = 1;
        rate_window($sformatf("hr_stall_%0d", cycles), PAIR_BAR, PAIR_INPUT_BAR);
      end

      // both inputs on slice 0
      gen_under[0] = '{0};
      gen_under[1] = '{4};
      tick(100);
      rate_window("slice0_two_underlyings", SLICE_BAR, SHARE_BAR);
      gen_under[0] = '{8};
      gen_under[1] = '{8};
      tick(100);
      rate_window("slice0_one_underlying", SLICE_BAR, SHARE_BAR);

      queued_words();
      finish_run();
    endtask

    // Fills wait in slice 0's queue through a long Greeks burst while fill1
    // looks up other words. The gains are zero, so max_width is the base
    // width and a fill that took another underlying's word is seen at once.
    task automatic queued_words();
      gen_left[0] = 0;
      gen_left[1] = 0;
      fills_sent();
      set_param(0, param_word(24'hFFFFFF, 20, 0, 0, 200, 250));
      set_param(8, param_word(24'hFFFFFF, 45, 0, 0, 40, 250));
      set_param(1, param_word(24'hFFFFFF, 120, 0, 0, 100, 250));
      set_param(4, param_word(24'hFFFFFF, 70, 0, 0, 60, 65));

      // fill1 on slice 1
      generate_fills(0, '{0, 8}, 1000000);
      generate_fills(1, '{1}, 1000000);
      tick(20);
      greeks_burst(12);
      tick(40);

      // fill1 on slice 0
      gen_under[1] = '{4};
      tick(20);
      greeks_burst(12);
      tick(40);
    endtask

    // =========================================================================
    // Run axil_core_reset: AXI4-Lite transactions through a core reset
    // =========================================================================

    localparam int ANSWER_CYCLES = 200;

    // A core reset of the minimum length, then the walk and up to 200
    // cycles more for the response, whose ready stays low until it is seen
    task automatic reset_and_answer(hda_axil_op op, string what);
      longint walk_end;
      int     waited;
      waited = 0;
      rst_n  = 1'b0;
      while (waited < RESET_MINIMUM || core_low || core_walk) begin
        tick(1);
        waited++;
        if (waited == RESET_MINIMUM) begin
          rst_n = 1'b1;
        end
        if (waited > RESET_MINIMUM + WALK_CYCLES + 100) begin
          fatal($sformatf("%s: clear walk did not end", what));
        end
      end
      walk_end = edge_count;
      while (op.valid_edge < 0 && edge_count - walk_end <= ANSWER_CYCLES) begin
        tick(1);
      end
      if (op.valid_edge < 0) begin
        fatal($sformatf("%s: no response within %0d cycles after the clear walk", what, ANSWER_CYCLES));
      end
      note($sformatf("%s: rst_n low from edge %0d, response valid from edge %0d, walk over by edge %0d",
                     what, core_low_edge, op.valid_edge, walk_end));
      axil_ready_percent = 100;
      axil_wait(op);
      if (op.dropped || !op.done) begin
        error($sformatf("%s: transaction not completed", what));
      end
    endtask

    // AW and W (or AR) taken on one edge, then rst_n low from the given
    // number of cycles after that edge, with the response ready held low
    task automatic reset_after_transfer(bit is_read, int offset);
      hda_axil_op op;
      bit [31:0]  fills_before;
      longint     transfer;
      int         waited;
      string      what;
      what = $sformatf("EPOCH_LEN write, reset %0d cycles after the transfer", offset);
      if (is_read) begin
        what = $sformatf("FILLS read, reset %0d cycles after the transfer", offset);
        enable_fills(1);
        for (int k = 0; k < 4; k++) begin
          fill_push(k % 2, 2 + k, random_range(0, 127), random_long(-900, 900));
        end
        fills_sent();
        settle();
      end
      fills_before = model.fills;

      // the transfer edge is the AXI4-Lite edge after both are offered
      axil_ready_percent = 0;
      release_aligned();
      if (is_read) begin
        op = axil_post(1'b0, ADDR_FILLS);
      end else begin
        op = axil_post(1'b1, ADDR_EPOCH_LEN, 32'h0500 + 32'(offset));
      end
      waited = 0;
      while (!(s_axil_aclk && (is_read ? (s_axil_arvalid && s_axil_arready) :
                               (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)))) begin
        tick(1);
        waited++;
        if (waited > 100) begin
          fatal($sformatf("%s: not taken", what));
        end
      end
      transfer = edge_count + 2;
      tick(1 + offset);
      reset_and_answer(op, what);
      if ((is_read ? op.address_edge : op.data_edge) != transfer || core_low_edge != transfer + offset) begin
        error($sformatf("%s: transfer at edge %0d and reset at %0d, planned %0d and %0d", what,
                        is_read ? op.address_edge : op.data_edge, core_low_edge, transfer, transfer + offset));
      end
      if (is_read) begin
        note($sformatf("%s: returned %0d with %0d fills before the reset", what, op.read_data, fills_before));
        if (op.read_data != fills_before && op.read_data != 0) begin
          error($sformatf("%s: returned %0d, expected %0d or 0", what, op.read_data, fills_before));
        end
      end else begin
        read_model(ADDR_EPOCH_LEN);
      end
      read_model(ADDR_CTRL);
      read_model(ADDR_FILLS);
    endtask

    // One half of an EPOCH_LEN write taken, rst_n low from the next cycle,
    // the other half offered 80 cycles after the first. With a queued CTRL
    // write behind it, the two must not trade halves.
    task automatic reset_within_write(bit data_first, bit queued);
      hda_axil_op first;
      hda_axil_op second;
      bit [31:0]  value;
      int         waited;
      string      what;
      what = "AW taken first";
      if (data_first) begin
        what = "W taken first";
      end
      if (queued) begin
        what = {what, ", CTRL write queued"};
      end
      axil_write(ADDR_EPOCH_LEN, 32'h0321);
      axil_pipelined = queued;
      first = axil_post(1'b1, ADDR_EPOCH_LEN, 32'h0000_1234);
      if (data_first) begin
        first.aw_delay = 40;
      end else begin
        first.w_delay = 40;
      end
      if (queued) begin
        second = axil_post(1'b1, ADDR_CTRL, 32'h0000_2A00, 4'b0010);
      end

      waited = 0;
      while (!(data_first ? first.w_done : first.aw_done)) begin
        tick(1);
        waited++;
        if (waited > 100) begin
          fatal($sformatf("%s: first half not taken", what));
        end
      end
      rst_n = 1'b0;
      tick(RESET_MINIMUM);
      rst_n = 1'b1;

      axil_wait(first);
      if (first.dropped || !first.done) begin
        error($sformatf("%s: the split write was not answered", what));
      end else if (first.data_edge <= core_release_edge + WALK_CYCLES) begin
        error($sformatf("%s: its second half was taken %0d cycles after the reset release, inside the walk",
                        what, first.data_edge - core_release_edge));
      end
      if (queued) begin
        axil_wait(second);
        if (second.dropped || !second.done) begin
          error($sformatf("%s: the queued write was not answered", what));
        end else if (second.address_edge < first.response_edge || second.data_edge < first.response_edge) begin
          error($sformatf("%s: queued write taken at edge %0d, before the first response at %0d",
                          what, second.address_edge, first.response_edge));
        end
      end
      axil_pipelined = 1'b0;

      axil_read(ADDR_EPOCH_LEN, value);
      if (value == 32'h0000_2A00) begin
        error($sformatf("%s: EPOCH_LEN took the CTRL write's data", what));
      end else if (value != 32'h0000_0321 && value != 32'h0000_1234) begin
        error($sformatf("%s: EPOCH_LEN reads %h", what, value));
      end
      read_model(ADDR_EPOCH_LEN);
      if (queued) begin
        read_expect(ADDR_CTRL, 32'h0000_2A00);
      end
      read_model(ADDR_CTRL);
    endtask

    task automatic test_axil_core_reset();
      for (int offset = 0; offset <= 3; offset++) begin
        reset_after_transfer(1'b0, offset);
        reset_after_transfer(1'b1, offset);
      end
      reset_within_write(1'b0, 1'b0);
      reset_within_write(1'b0, 1'b1);
      reset_within_write(1'b1, 1'b1);
      finish_run();
    endtask

    task automatic run();
      start_run();
      case (test_name)
        "workload":        test_workload();
        "ladder_ends":     test_ladder_ends();
        "same_underlying": test_same_underlying();
        "forwarding":      test_forwarding();
        "epochs":          test_epochs();
        "backpressure":    test_backpressure();
        "limits":          test_limits();
        "params":          test_params();
        "resets": begin
          test_resets();
          restart();
          test_axil_reset();
        end
        "reset_min": begin
          test_reset_min();
          restart();
          test_xfer_reset();
        end
        "fill_rate":       test_fill_rate();
        "axil_core_reset": test_axil_core_reset();
        default:           fatal($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    hda_runner runner;
    bench_init();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    period_ns = 0.64;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if (!$value$plusargs("window=%d", window_size)) begin
      window_size = 16;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("error_lines=%d", error_lines)) begin
      error_lines = 6;
    end
    if (!$value$plusargs("max_cycles=%d", edge_limit)) begin
      edge_limit = 40000;
    end
    half_ns      = period_ns / 2.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(test_name.len());
    for (int k = 0; k < test_name.len(); k++) begin
      random_state = random_state * 31 + longint'(test_name[k]);
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    idle_state = random_state ^ 64'hD1B5_4A32_D192_ED03;
    if (idle_state == 0) begin
      idle_state = 1;
    end
    model = new(window_size);
    $display("NOTE test %s seed %0d window %0d period %0.3f ns", test_name, seed, window_size, period_ns);

    runner = new();
    runner.run();
  end

endmodule
