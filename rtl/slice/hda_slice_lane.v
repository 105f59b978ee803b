// ============================================================================
// hda_slice_lane.v
// Width multipliers and actions of four series
// ============================================================================

module hda_slice_lane (
    input  wire         clk,
    input  wire         test_enable,
    input  wire [8:3]   stage_valid,
    input  wire [7:0]   heat_gain_s3,
    input  wire [7:0]   tilt_gain_s3,
    input  wire [127:0] greeks_s4,
    input  wire [23:0]  values_s5,
    input  wire [7:0]   base_width_s5,
    input  wire [7:0]   widen_level_s8,
    input  wire [7:0]   pull_level_s8,
    input  wire         net_negative_s7,
    input  wire         net_nonzero_s7,
    output wire [7:0]   actions_s9,
    output reg  [7:0]   largest_s9
);

    wire [9:4] stage_clock;

    genvar stage;
    generate
        for (stage = 4; stage <= 9; stage = stage + 1) begin : g_gate
            hda_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[stage - 1]),
                .test_enable (test_enable),
                .gated_clk   (stage_clock[stage])
            );
        end
    endgenerate

    // Three rows to two, bit by bit
    function [63:0] compress;
        input [31:0] first;
        input [31:0] second;
        input [31:0] third;
        begin
            compress[31:0]  = first ^ second ^ third;
            compress[63:32] = ((first & second) | (first & third) | (second & third)) << 1;
        end
    endfunction

    // Largest of four widths, every pair compared at once
    function [7:0] largest_of_four;
        input [31:0] widths;
        integer      candidate;
        integer      other;
        reg          top;
        begin
            largest_of_four = 8'd0;
            for (candidate = 0; candidate < 4; candidate = candidate + 1) begin
                top = 1'b1;
                for (other = 0; other < 4; other = other + 1) begin
                    if (other != candidate) begin
                        top = top & (widths[8*candidate +: 8] >= widths[8*other +: 8]);
                    end
                end
                largest_of_four = largest_of_four | ({8{top}} & widths[8*candidate +: 8]);
            end
        end
    endfunction

    // Local parameter copies
    // The gains are copied once per series, where each bit drives a whole
    // row of partial products, and the base width once per lane group.
    reg [7:0] tilt_gain_s4;
    reg [7:0] base_width_s6;
    reg [7:0] base_width_s7;

    always @(posedge stage_clock[4]) begin
        tilt_gain_s4 <= tilt_gain_s3;
    end

    always @(posedge stage_clock[6]) begin
        base_width_s6 <= base_width_s5;
    end

    always @(posedge stage_clock[7]) begin
        base_width_s7 <= base_width_s6;
    end

    // The heat term (|g| * v * heat_gain) >> 16 is built as |g| * heat_gain
    // in carry-save form at edge 5, added at edge 6, and times v in
    // carry-save form at edge 7, which the width stage adds. The tilt term
    // (|d| * tilt_gain) >> 12 is in carry-save form at edge 6 and added to
    // the base width at edge 7. The four lowest bits of every carry-save
    // pair never carry out, and some carry bits are always zero (scale
    // carry bits 0, 1 and 22, tilt carry bit 4, heat sum bit 28), so none
    // of these is kept.
    wire [31:0] widths_s8;

    genvar strike;
    generate
        for (strike = 0; strike < 4; strike = strike + 1) begin : g_strike
            wire [15:0] delta = greeks_s4[32*strike +: 16];
            wire [15:0] gamma = greeks_s4[32*strike + 16 +: 16];
            wire [5:0]  value = values_s5[6*strike +: 6];

            reg  [7:0]  heat_gain_s4;
            reg  [7:0]  tilt_gain_s5;
            reg  [22:0] scale_sum_s5;
            reg  [21:2] scale_carry_s5;
            reg  [15:0] delta_size_s5;
            reg         delta_negative_s5;
            reg  [22:0] scaled_s6;
            reg  [5:0]  value_s6;
            reg  [22:4] tilt_sum_s6;
            reg  [22:5] tilt_carry_s6;
            reg         delta_negative_s6;
            reg  [27:4] heat_sum_s7;
            reg  [28:4] heat_carry_s7;
            reg  [11:0] base_tilt_s7;
            reg         delta_negative_s7;
            reg  [7:0]  width_s8;
            reg  [1:0]  action_s9;

            // Edge 4: gain copy
            always @(posedge stage_clock[4]) begin
                heat_gain_s4 <= heat_gain_s3;
            end

            // Edge 5: |g| * heat_gain as (g ^ sign) * heat_gain + sign * heat_gain
            wire        gamma_negative = gamma[15];
            wire [14:0] gamma_folded   = gamma[14:0] ^ {15{gamma_negative}};
            wire [31:0] scale_row [0:8];

            genvar bit_index;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_scale_row
                assign scale_row[bit_index] = {17'd0, gamma_folded & {15{heat_gain_s4[bit_index]}}} << bit_index;
            end

            assign scale_row[8] = {24'd0, heat_gain_s4 & {8{gamma_negative}}};

            wire [63:0] scale_a = compress(scale_row[0], scale_row[1], scale_row[2]);
            wire [63:0] scale_b = compress(scale_row[3], scale_row[4], scale_row[5]);
            wire [63:0] scale_c = compress(scale_row[6], scale_row[7], scale_row[8]);
            wire [63:0] scale_d = compress(scale_a[31:0], scale_a[63:32], scale_b[31:0]);
            wire [63:0] scale_e = compress(scale_b[63:32], scale_c[31:0], scale_c[63:32]);
            wire [63:0] scale_f = compress(scale_d[31:0], scale_d[63:32], scale_e[31:0]);
            wire [63:0] scale_g = compress(scale_f[31:0], scale_f[63:32], scale_e[63:32]);

            always @(posedge stage_clock[5]) begin
                scale_sum_s5      <= scale_g[22:0];
                scale_carry_s5    <= scale_g[53:34];
                delta_size_s5     <= delta[15] ? (16'd0 - delta) : delta;
                delta_negative_s5 <= delta[15];
                tilt_gain_s5      <= tilt_gain_s4;
            end

            // Edge 6: scaled gamma, and |d| * tilt_gain in carry-save form
            wire [31:0] tilt_row [0:7];

            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_tilt_row
                assign tilt_row[bit_index] = {16'd0, delta_size_s5 & {16{tilt_gain_s5[bit_index]}}} << bit_index;
            end

            wire [63:0] tilt_a = compress(tilt_row[0], tilt_row[1], tilt_row[2]);
            wire [63:0] tilt_b = compress(tilt_row[3], tilt_row[4], tilt_row[5]);
            wire [63:0] tilt_c = compress(tilt_a[31:0], tilt_a[63:32], tilt_b[31:0]);
            wire [63:0] tilt_d = compress(tilt_b[63:32], tilt_row[6], tilt_row[7]);
            wire [63:0] tilt_e = compress(tilt_c[31:0], tilt_c[63:32], tilt_d[31:0]);
            wire [63:0] tilt_f = compress(tilt_e[31:0], tilt_e[63:32], tilt_d[63:32]);

            always @(posedge stage_clock[6]) begin
                scaled_s6         <= scale_sum_s5 + {1'b0, scale_carry_s5, 2'b00};
                value_s6          <= value;
                tilt_sum_s6       <= tilt_f[22:4];
                tilt_carry_s6     <= tilt_f[54:37];
                delta_negative_s6 <= delta_negative_s5;
            end

            // Edge 7: heat in carry-save form, and base width plus tilt
            wire [31:0] heat_row [0:5];

            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin : g_heat_row
                assign heat_row[bit_index] = {9'd0, scaled_s6 & {23{value_s6[bit_index]}}} << bit_index;
            end

            wire [63:0] heat_a = compress(heat_row[0], heat_row[1], heat_row[2]);
            wire [63:0] heat_b = compress(heat_row[3], heat_row[4], heat_row[5]);
            wire [63:0] heat_c = compress(heat_a[31:0], heat_a[63:32], heat_b[31:0]);
            wire [63:0] heat_d = compress(heat_c[31:0], heat_c[63:32], heat_b[63:32]);

            wire [19:0] tilt_total = {1'b0, tilt_sum_s6} + {1'b0, tilt_carry_s6, 1'b0} + {4'd0, base_width_s6, 8'd0};

            always @(posedge stage_clock[7]) begin
                heat_sum_s7       <= heat_d[27:4];
                heat_carry_s7     <= heat_d[60:36];
                base_tilt_s7      <= tilt_total[19:8];
                delta_negative_s7 <= delta_negative_s6;
            end

            // Edge 8: width multiplier
            // Tilt counts only where the series delta adds to the net delta
            // after this fill, which is known only now, so both sums are
            // formed and the sign picks one. A zero series delta gives zero
            // tilt anyway.
            wire        tilting      = net_nonzero_s7 & (delta_negative_s7 == net_negative_s7);
            wire [26:0] plain        = {3'd0, heat_sum_s7} + {2'd0, heat_carry_s7} + {7'd0, base_width_s7, 12'd0};
            wire [26:0] tilted       = {3'd0, heat_sum_s7} + {2'd0, heat_carry_s7} + {3'd0, base_tilt_s7, 12'd0};
            wire [7:0]  plain_width  = (plain[26:20] != 7'd0) ? 8'd255 : plain[19:12];
            wire [7:0]  tilted_width = (tilted[26:20] != 7'd0) ? 8'd255 : tilted[19:12];

            always @(posedge stage_clock[8]) begin
                width_s8 <= tilting ? tilted_width : plain_width;
            end

            // Edge 9: action
            always @(posedge stage_clock[9]) begin
                if (width_s8 >= pull_level_s8) begin
                    action_s9 <= 2'd2;
                end else if (width_s8 >= widen_level_s8) begin
                    action_s9 <= 2'd1;
                end else begin
                    action_s9 <= 2'd0;
                end
            end

            assign widths_s8[8*strike +: 8]  = width_s8;
            assign actions_s9[2*strike +: 2] = action_s9;
        end
    endgenerate

    // Largest width multiplier of the group
    always @(posedge stage_clock[9]) begin
        largest_s9 <= largest_of_four(widths_s8);
    end

endmodule
