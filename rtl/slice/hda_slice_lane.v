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
    input  wire [7:0]   base_width_s7,
    input  wire [7:0]   widen_level_s8,
    input  wire [7:0]   pull_level_s8,
    input  wire         net_negative_s7,
    input  wire         net_nonzero_s7,
    output wire [31:0]  widths_s8,
    output wire [7:0]   actions_s9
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

    // Local gain copies
    // Each lane group keeps its own, so that a gain bit does not fan out
    // to every multiplier of the slice.
    reg [7:0] heat_gain_s4;
    reg [7:0] tilt_gain_s4;
    reg [7:0] heat_gain_s5;
    reg [7:0] tilt_gain_s5;

    always @(posedge stage_clock[4]) begin
        heat_gain_s4 <= heat_gain_s3;
        tilt_gain_s4 <= tilt_gain_s3;
    end

    always @(posedge stage_clock[5]) begin
        heat_gain_s5 <= heat_gain_s4;
        tilt_gain_s5 <= tilt_gain_s4;
    end

    // Window values, held for the heat multiplier
    reg [23:0] values_s6;

    always @(posedge stage_clock[6]) begin
        values_s6 <= values_s5;
    end

    // The heat term (|g| * v * heat_gain) >> 16 is formed as |g| * heat_gain
    // first and times v a stage later, so that each stage holds one small
    // multiplier.
    genvar strike;
    generate
        for (strike = 0; strike < 4; strike = strike + 1) begin : g_strike
            wire signed [15:0] delta = greeks_s4[32*strike +: 16];
            wire signed [15:0] gamma = greeks_s4[32*strike + 16 +: 16];
            wire        [5:0]  value = values_s6[6*strike +: 6];

            reg  [15:0] gamma_size_s5;
            reg  [15:0] delta_size_s5;
            reg         delta_negative_s5;
            reg  [22:0] gamma_scaled_s6;
            reg  [10:0] tilt_s6;
            reg         delta_negative_s6;
            reg  [12:0] heat_term_s7;
            reg  [10:0] tilt_s7;
            reg         delta_negative_s7;
            reg  [7:0]  width_s8;
            reg  [1:0]  action_s9;

            // Edge 5: magnitudes
            always @(posedge stage_clock[5]) begin
                gamma_size_s5     <= gamma[15] ? (16'd0 - gamma) : gamma;
                delta_size_s5     <= delta[15] ? (16'd0 - delta) : delta;
                delta_negative_s5 <= delta[15];
            end

            // Edge 6: gains
            wire [22:0] gamma_scaled = gamma_size_s5 * heat_gain_s5;
            wire [22:0] delta_scaled = delta_size_s5 * tilt_gain_s5;

            always @(posedge stage_clock[6]) begin
                gamma_scaled_s6   <= gamma_scaled;
                tilt_s6           <= delta_scaled[22:12];
                delta_negative_s6 <= delta_negative_s5;
            end

            // Edge 7: heat term
            wire [28:0] heat_raw = gamma_scaled_s6 * value;

            always @(posedge stage_clock[7]) begin
                heat_term_s7      <= heat_raw[28:16];
                tilt_s7           <= tilt_s6;
                delta_negative_s7 <= delta_negative_s6;
            end

            // Edge 8: width multiplier
            // Tilt counts only where the series delta adds to the net delta
            // after this fill. A zero series delta gives zero tilt anyway.
            wire        tilting = net_nonzero_s7 & (delta_negative_s7 == net_negative_s7);
            wire [13:0] total   = {6'd0, base_width_s7} + {1'b0, heat_term_s7} + (tilting ? {3'd0, tilt_s7} : 14'd0);

            always @(posedge stage_clock[8]) begin
                width_s8 <= (total > 14'd255) ? 8'd255 : total[7:0];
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

endmodule
