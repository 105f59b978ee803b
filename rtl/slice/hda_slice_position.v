// ============================================================================
// hda_slice_position.v
// Position update output register
// ============================================================================

module hda_slice_position (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        valid_s7,
    input  wire [4:0]  underlying_s7,
    input  wire [45:0] delta_s7,
    input  wire [45:0] gamma_s7,
    input  wire        delta_saturated_s7,
    input  wire        gamma_saturated_s7,
    input  wire [23:0] threshold_s7,
    output reg  [4:0]  pos_underlying,
    output reg  [45:0] pos_delta,
    output reg  [45:0] pos_gamma,
    output reg         pos_delta_sat,
    output reg         pos_gamma_sat,
    output reg  [23:0] pos_threshold
);

    wire update_clock;

    hda_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (valid_s7),
        .test_enable (test_enable),
        .gated_clk   (update_clock)
    );

    always @(posedge update_clock) begin
        pos_underlying <= underlying_s7;
        pos_delta      <= delta_s7;
        pos_gamma      <= gamma_s7;
        pos_delta_sat  <= delta_saturated_s7;
        pos_gamma_sat  <= gamma_saturated_s7;
        pos_threshold  <= threshold_s7;
    end

endmodule
