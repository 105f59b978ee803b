// ============================================================================
// hda_slice_pipeline.v
// Fill fields carried stage by stage
// ============================================================================

module hda_slice_pipeline (
    input  wire        clk,
    input  wire        test_enable,
    input  wire [8:2]  stage_valid,

    input  wire [4:0]  underlying_s2,
    input  wire [3:0]  index_s2,
    input  wire [23:0] quantity_s2,
    input  wire [9:0]  sequence_s2,
    input  wire [5:0]  bump_s2,
    input  wire [8:0]  epoch_s2,
    input  wire [4:0]  first_s2,
    input  wire [63:0] prm_word,

    output reg  [4:0]  underlying_s3,
    output reg  [4:0]  underlying_s4,
    output reg  [4:0]  underlying_s5,
    output reg  [4:0]  underlying_s6,
    output reg  [4:0]  underlying_s7,
    output reg  [4:0]  underlying_s9,
    output reg  [3:0]  index_s3,
    output wire [7:0]  heat_gain_s3,
    output wire [7:0]  tilt_gain_s3,
    output reg  [23:0] quantity_s4,
    output reg  [26:0] triple_s4,
    output reg  [26:0] quintuple_s4,
    output reg  [26:0] septuple_s4,
    output reg  [5:0]  bump_s4,
    output reg  [8:0]  epoch_s3,
    output reg  [8:0]  epoch_s4,
    output reg  [44:0] past_epochs_s4,
    output wire [1:0]  first_bank_s4,
    output wire [1:0]  first_bank_s5,
    output reg  [4:0]  first_s9,
    output reg  [9:0]  sequence_s9,
    output reg  [7:0]  base_width_s5,
    output reg  [7:0]  widen_level_s8,
    output reg  [7:0]  pull_level_s8,
    output reg  [23:0] threshold_s7
);

    // Parameter word fields
    // The top sends each fill's parameter word while the fill is in stage 3,
    // from a register beside the slice, and the stage-4 copies register it
    // straight from the pins.
    wire [23:0] threshold_s3   = prm_word[23:0];
    wire [7:0]  base_width_s3  = prm_word[31:24];

    assign heat_gain_s3 = prm_word[39:32];
    assign tilt_gain_s3 = prm_word[47:40];

    wire [7:0]  widen_level_s3 = prm_word[55:48];
    wire [7:0]  pull_level_s3  = prm_word[63:56];

    reg  [23:0] quantity_s3;
    reg  [5:0]  bump_s3;
    reg  [4:0]  first_s3;
    reg  [4:0]  first_s4;
    reg  [4:0]  first_s5;
    reg  [9:0]  sequence_s3;
    reg  [9:0]  sequence_s4;
    reg  [9:0]  sequence_s5;
    reg  [9:0]  sequence_s6;
    reg  [9:0]  sequence_s7;
    reg  [9:0]  sequence_s8;
    reg  [4:0]  first_s6;
    reg  [4:0]  first_s7;
    reg  [4:0]  first_s8;
    reg  [4:0]  underlying_s8;
    reg  [7:0]  base_width_s4;
    reg  [7:0]  widen_level_s4;
    reg  [7:0]  widen_level_s5;
    reg  [7:0]  widen_level_s6;
    reg  [7:0]  widen_level_s7;
    reg  [7:0]  pull_level_s4;
    reg  [7:0]  pull_level_s5;
    reg  [7:0]  pull_level_s6;
    reg  [7:0]  pull_level_s7;
    reg  [23:0] threshold_s4;
    reg  [23:0] threshold_s5;
    reg  [23:0] threshold_s6;

    assign first_bank_s4 = first_s4[1:0];
    assign first_bank_s5 = first_s5[1:0];

    // Stage clock gates
    wire [9:3] stage_clock;

    genvar stage;
    generate
        for (stage = 3; stage <= 9; stage = stage + 1) begin : g_gate
            hda_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[stage - 1]),
                .test_enable (test_enable),
                .gated_clk   (stage_clock[stage])
            );
        end
    endgenerate

    // Edge 3
    always @(posedge stage_clock[3]) begin
        underlying_s3 <= underlying_s2;
        index_s3      <= index_s2;
        quantity_s3   <= quantity_s2;
        bump_s3       <= bump_s2;
        epoch_s3      <= epoch_s2;
        first_s3      <= first_s2;
        sequence_s3   <= sequence_s2;
    end

    // Odd multiples of the quantity for the radix-16 products
    wire [26:0] quantity_wide = {{3{quantity_s3[23]}}, quantity_s3};
    wire [26:0] triple        = quantity_wide + {quantity_wide[25:0], 1'b0};
    wire [26:0] quintuple     = quantity_wide + {quantity_wide[24:0], 2'b00};
    wire [26:0] septuple      = {quantity_wide[23:0], 3'b000} - quantity_wide;

    // The five epochs before the fill's own, for the intensity decay
    wire [44:0] past_epochs;

    genvar back;
    generate
        for (back = 1; back <= 5; back = back + 1) begin : g_past
            assign past_epochs[9*(back - 1) +: 9] = epoch_s3 - back[8:0];
        end
    endgenerate

    // Edge 4
    always @(posedge stage_clock[4]) begin
        underlying_s4  <= underlying_s3;
        quantity_s4    <= quantity_s3;
        triple_s4      <= triple;
        quintuple_s4   <= quintuple;
        septuple_s4    <= septuple;
        past_epochs_s4 <= past_epochs;
        bump_s4        <= bump_s3;
        epoch_s4       <= epoch_s3;
        first_s4       <= first_s3;
        sequence_s4    <= sequence_s3;
        base_width_s4  <= base_width_s3;
        widen_level_s4 <= widen_level_s3;
        pull_level_s4  <= pull_level_s3;
        threshold_s4   <= threshold_s3;
    end

    // Edge 5
    always @(posedge stage_clock[5]) begin
        underlying_s5  <= underlying_s4;
        first_s5       <= first_s4;
        sequence_s5    <= sequence_s4;
        base_width_s5  <= base_width_s4;
        widen_level_s5 <= widen_level_s4;
        pull_level_s5  <= pull_level_s4;
        threshold_s5   <= threshold_s4;
    end

    // Edge 6
    always @(posedge stage_clock[6]) begin
        underlying_s6  <= underlying_s5;
        first_s6       <= first_s5;
        sequence_s6    <= sequence_s5;
        widen_level_s6 <= widen_level_s5;
        pull_level_s6  <= pull_level_s5;
        threshold_s6   <= threshold_s5;
    end

    // Edge 7
    always @(posedge stage_clock[7]) begin
        underlying_s7  <= underlying_s6;
        first_s7       <= first_s6;
        sequence_s7    <= sequence_s6;
        widen_level_s7 <= widen_level_s6;
        pull_level_s7  <= pull_level_s6;
        threshold_s7   <= threshold_s6;
    end

    // Edge 8
    always @(posedge stage_clock[8]) begin
        underlying_s8  <= underlying_s7;
        first_s8       <= first_s7;
        sequence_s8    <= sequence_s7;
        widen_level_s8 <= widen_level_s7;
        pull_level_s8  <= pull_level_s7;
    end

    // Edge 9
    always @(posedge stage_clock[9]) begin
        underlying_s9 <= underlying_s8;
        first_s9      <= first_s8;
        sequence_s9   <= sequence_s8;
    end

endmodule
