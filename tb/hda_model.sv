// ============================================================================
// hda_model.sv
// Untimed reference model of the hedge-delta accumulator
// ============================================================================

`timescale 1ns/1ps

package hda_model_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int     UNDERLYINGS     = 128;
  localparam int     LADDER          = 128;
  localparam int     SERIES          = UNDERLYINGS * LADDER;
  localparam longint NET_MAX         = (longint'(1) <<< 45) - 1;
  localparam longint NET_MIN         = -(longint'(1) <<< 45);

  localparam int     ADDR_ID         = 'h0000;
  localparam int     ADDR_CTRL       = 'h0004;
  localparam int     ADDR_EPOCH_LEN  = 'h0008;
  localparam int     ADDR_STATUS     = 'h000C;
  localparam int     ADDR_FILLS      = 'h0010;
  localparam int     ADDR_REQUOTES   = 'h0014;
  localparam int     ADDR_REPORTS    = 'h0018;
  localparam int     ADDR_GREEKS     = 'h001C;
  localparam int     ADDR_PARAM      = 'h0400;

  localparam bit [31:0] ID_VALUE     = 32'h4844_4131;
  localparam bit [31:0] CTRL_MASK    = 32'h0000_3F01;
  localparam bit [31:0] EPOCH_MASK   = 32'h0000_FFFF;
  localparam bit [31:0] STATUS_MASK  = 32'h0000_0007;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint sign_extend(longint value, int bits);
    longint top;
    longint field;
    top   = longint'(1) <<< (bits - 1);
    field = value & ((longint'(1) <<< bits) - 1);
    return (field ^ top) - top;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint saturate(longint value, output bit clipped);
    clipped = 1'b0;
    if (value > NET_MAX) begin
      clipped = 1'b1;
      return NET_MAX;
    end
    if (value < NET_MIN) begin
      clipped = 1'b1;
      return NET_MIN;
    end
    return value;
  endfunction

  function automatic int smaller(longint a, longint b);
    return int'((a < b) ? a : b);
  endfunction

  // ==========================================================================
  // One accepted fill and what it must produce
  // ==========================================================================

  class hda_fill;
    int unsigned number;
    int          port;
    int          underlying;
    int          index;
    longint      quantity;
    int          first;
    longint      net_delta;
    longint      net_gamma;
    bit          delta_sat;
    bit          gamma_sat;
    bit          report;
    bit [127:0]  report_data;
    bit [63:0]   param;
    int          bump;
    longint      window_delta [16];
    longint      window_gamma [16];

    // Context filled in by the bench
    longint      accept_edge;
    longint      epoch_origin;
    int          epoch_len;
    bit          epoch_exact;
    bit          timed;
    int          tag;
    bit          has_alt;
    bit [63:0]   param_alt;
    int          choice;
    bit          has_bump_alt;
    int          bump_alt;
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================

  class hda_model;

    int          window;

    // Greeks per series
    longint      delta      [SERIES];
    longint      gamma      [SERIES];

    // Intensity per series
    int          intensity  [SERIES];
    longint      stamp      [SERIES];
    bit          touched    [SERIES];
    bit          unknown    [SERIES];

    // Positions and parameters per underlying
    longint      net_delta  [UNDERLYINGS];
    longint      net_gamma  [UNDERLYINGS];
    longint      reported   [UNDERLYINGS];
    bit [63:0]   param      [UNDERLYINGS];
    bit [63:0]   staging;

    // Registers and counters
    bit          fill_en;
    int          bump;
    int          epoch_len;
    bit          saturated;
    int unsigned fills;
    int unsigned greeks;

    function new(int window_size);
      window = window_size;
      staging = '0;
      reset_axil();
      reset_core();
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void reset_core();
      for (int s = 0; s < SERIES; s++) begin
        delta[s]     = 0;
        gamma[s]     = 0;
        intensity[s] = 0;
        stamp[s]     = 0;
        touched[s]   = 1'b0;
        unknown[s]   = 1'b0;
      end
      for (int u = 0; u < UNDERLYINGS; u++) begin
        net_delta[u] = 0;
        net_gamma[u] = 0;
        reported[u]  = 0;
        param[u]     = '0;
      end
      fill_en = 1'b0;
      fills   = 0;
      greeks  = 0;
    endfunction

    function void reset_axil();
      fill_en   = 1'b0;
      bump      = 0;
      epoch_len = 'h400;
      saturated = 1'b0;
      staging   = '0;
    endfunction

    // ------------------------------------------------------------------------
    // Greeks port
    // ------------------------------------------------------------------------

    function void greeks_write(bit [143:0] data);
      int base;
      base = int'(data[11:5]) * LADDER + int'(data[4:0]) * 4;
      for (int k = 0; k < 4; k++) begin
        delta[base + k] = sign_extend(longint'(data[12 + 32 * k +: 16]), 16);
        gamma[base + k] = sign_extend(longint'(data[28 + 32 * k +: 16]), 16);
      end
      greeks++;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] result;
      result = old_value;
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          result[8 * b +: 8] = data[8 * b +: 8];
        end
      end
      return result;
    endfunction

    function bit [31:0] ctrl_value();
      return {18'd0, 6'(bump), 7'd0, fill_en};
    endfunction

    function bit is_param(int address);
      return (address >= ADDR_PARAM) && (address < ADDR_PARAM + 8 * UNDERLYINGS);
    endfunction

    function void register_write(int address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] value;
      int        u;
      if (address == ADDR_CTRL) begin
        value   = merge_bytes(ctrl_value(), data, strobe);
        fill_en = value[0];
        bump    = int'(value[13:8]);
      end else if (address == ADDR_EPOCH_LEN) begin
        value     = merge_bytes(32'(epoch_len), data, strobe);
        epoch_len = int'(value[15:0]);
      end else if (address == ADDR_STATUS) begin
        if (strobe[0] && data[2]) begin
          saturated = 1'b0;
        end
      end else if (is_param(address)) begin
        u = (address - ADDR_PARAM) / 8;
        if (address[2]) begin
          staging[63:32] = merge_bytes(staging[63:32], data, strobe);
          param[u]       = staging;
        end else begin
          staging[31:0]  = merge_bytes(staging[31:0], data, strobe);
        end
      end
    endfunction

    function bit [31:0] register_read(int address, int unsigned requotes, int unsigned reports);
      case (address)
        ADDR_ID:        return ID_VALUE;
        ADDR_CTRL:      return ctrl_value();
        ADDR_EPOCH_LEN: return 32'(epoch_len);
        ADDR_STATUS:    return {29'd0, saturated, fill_en, 1'b0};
        ADDR_FILLS:     return fills;
        ADDR_REQUOTES:  return requotes;
        ADDR_REPORTS:   return reports;
        ADDR_GREEKS:    return greeks;
        default:        return 32'd0;
      endcase
    endfunction

    function bit [31:0] register_mask(int address);
      case (address)
        ADDR_CTRL:      return CTRL_MASK;
        ADDR_EPOCH_LEN: return EPOCH_MASK;
        ADDR_STATUS:    return STATUS_MASK;
        default:        return 32'hFFFF_FFFF;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    function int window_first(int index);
      int word;
      if (index < window / 2 - 2) begin
        return 0;
      end
      word = (index - window / 2 + 2) / 4;
      if (word > 32 - window / 4) begin
        word = 32 - window / 4;
      end
      return 4 * word;
    endfunction

    // ------------------------------------------------------------------------
    // Fill: position and report, evaluated in acceptance order
    // ------------------------------------------------------------------------

    function hda_fill fill(int port, int underlying, int index, longint quantity);
      hda_fill   f;
      int        series;
      longint    threshold;
      longint    move;
      f            = new();
      f.number   = fills % 1024;
      f.port       = port;
      f.underlying = underlying;
      f.index      = index;
      f.quantity   = quantity;
      f.first      = window_first(index);
      f.param      = param[underlying];
      f.bump       = bump;
      for (int p = 0; p < 16; p++) begin
        f.window_delta[p] = 0;
        f.window_gamma[p] = 0;
        if (p < window) begin
          f.window_delta[p] = delta[underlying * LADDER + f.first + p];
          f.window_gamma[p] = gamma[underlying * LADDER + f.first + p];
        end
      end

      series = underlying * LADDER + index;
      net_delta[underlying] = saturate(net_delta[underlying] + quantity * delta[series], f.delta_sat);
      net_gamma[underlying] = saturate(net_gamma[underlying] + quantity * gamma[series], f.gamma_sat);
      f.net_delta = net_delta[underlying];
      f.net_gamma = net_gamma[underlying];
      if (f.delta_sat || f.gamma_sat) begin
        saturated = 1'b1;
      end

      threshold = longint'(f.param[23:0]) <<< 15;
      move      = magnitude(f.net_delta - reported[underlying]);
      f.report  = (move >= threshold);
      f.report_data = '0;
      if (f.report) begin
        reported[underlying]    = f.net_delta;
        f.report_data[6:0]      = 7'(underlying);
        f.report_data[52:7]     = 46'(f.net_delta);
        f.report_data[98:53]    = 46'(f.net_gamma);
        f.report_data[99]       = f.delta_sat;
        f.report_data[100]      = f.gamma_sat;
      end
      fills++;
      return f;
    endfunction

    // ------------------------------------------------------------------------
    // Requote request, evaluated per underlying in sequence order
    // ------------------------------------------------------------------------

    function int width(hda_fill f, int p, int level);
      longint heat;
      longint tilt;
      longint d;
      longint g;
      longint m;
      d    = f.window_delta[p];
      g    = f.window_gamma[p];
      heat = magnitude(g) * level;
      tilt = 0;
      if ((d != 0) && (f.net_delta != 0) && ((d > 0) == (f.net_delta > 0))) begin
        tilt = magnitude(d);
      end
      m = longint'(f.param[31:24])
        + ((heat * longint'(f.param[39:32])) >>> 16)
        + ((tilt * longint'(f.param[47:40])) >>> 12);
      return (m > 255) ? 255 : int'(m);
    endfunction

    function int action(hda_fill f, int m);
      if (m >= int'(f.param[63:56])) begin
        return 2;
      end
      if (m >= int'(f.param[55:48])) begin
        return 1;
      end
      return 0;
    endfunction

    // Intensity of window position p after the fill, or -1 when unknown
    function int level_after(hda_fill f, int p, longint epoch);
      int     series;
      int     level;
      longint age;
      series = f.underlying * LADDER + f.first + p;
      if (unknown[series]) begin
        return -1;
      end
      level = 0;
      if (touched[series]) begin
        age = epoch - stamp[series];
        if (age < 0) begin
          age = 0;
        end
        level = intensity[series] >> smaller(age, 6);
      end
      return smaller(63, level + f.bump);
    endfunction

    function void forget(hda_fill f, int p);
      unknown[f.underlying * LADDER + f.first + p] = 1'b1;
    endfunction

    // Returns the request for the fill issued in the given epoch. Bits that
    // depend on an intensity that the bench could not pin down are cleared
    // in known. With commit set, the window's intensity is updated.
    function bit [63:0] requote(hda_fill f, longint epoch, bit commit, output bit [63:0] known);
      bit [63:0] request;
      int        series;
      int        level_low;
      int        level_high;
      int        width_low;
      int        width_high;
      int        max_low;
      int        max_high;
      int        action_low;
      int        action_high;
      longint    age;
      request = '0;
      known   = '1;
      max_low  = 0;
      max_high = 0;

      for (int p = 0; p < window; p++) begin
        series = f.underlying * LADDER + f.first + p;

        // intensity after decay and bump
        if (unknown[series]) begin
          level_low  = smaller(63, f.bump);
          level_high = 63;
        end else begin
          level_low = 0;
          if (touched[series]) begin
            age = epoch - stamp[series];
            if (age < 0) begin
              age = 0;
            end
            level_low = intensity[series] >> smaller(age, 6);
          end
          level_low  = smaller(63, level_low + f.bump);
          level_high = level_low;
        end

        // width and action at both ends of the range
        width_low   = width(f, p, level_low);
        width_high  = width(f, p, level_high);
        action_low  = action(f, width_low);
        action_high = action(f, width_high);
        request[14 + 2 * p +: 2] = 2'(action_low);
        if (action_low != action_high) begin
          known[14 + 2 * p +: 2] = 2'b00;
        end
        if (width_low > max_low) begin
          max_low = width_low;
        end
        if (width_high > max_high) begin
          max_high = width_high;
        end

        if (commit && !unknown[series]) begin
          intensity[series] = level_low;
          stamp[series]     = epoch;
          touched[series]   = 1'b1;
        end
      end

      request[6:0]   = 7'(f.underlying);
      request[13:7]  = 7'(f.first);
      request[53:46] = 8'(max_low);
      request[63:54] = 10'(f.number);
      if (max_low != max_high) begin
        known[53:46] = 8'd0;
      end
      return request;
    endfunction

  endclass

endpackage
