// ============================================================================
// hda_slice_input.v
// Slice port registers
// ============================================================================

module hda_slice_input (
    input  wire         clk,
    input  wire         test_enable,

    input  wire         fill_valid,
    input  wire [4:0]   fill_underlying,
    input  wire [6:0]   fill_index,
    input  wire [23:0]  fill_quantity,
    input  wire [9:0]   fill_sequence,
    input  wire         gwr_valid,
    input  wire [9:0]   gwr_address,
    input  wire [127:0] gwr_data,
    input  wire [5:0]   cfg_bump,
    input  wire [8:0]   cfg_epoch,
    input  wire         cfg_clear,
    input  wire [7:0]   cfg_clear_row,

    output reg  [4:0]   underlying_s2,
    output reg  [6:0]   index_s2,
    output reg  [23:0]  quantity_s2,
    output reg  [9:0]   sequence_s2,
    output reg  [5:0]   bump_s2,
    output reg  [8:0]   epoch_s2,
    output reg  [9:0]   write_address_s2,
    output reg  [127:0] write_data_s2
);

    wire fill_clock;
    wire write_clock;

    // Clock gates
    hda_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_valid),
        .test_enable (test_enable),
        .gated_clk   (fill_clock)
    );

    hda_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (gwr_valid | cfg_clear),
        .test_enable (test_enable),
        .gated_clk   (write_clock)
    );

    // Fill
    always @(posedge fill_clock) begin
        underlying_s2 <= fill_underlying;
        index_s2      <= fill_index;
        quantity_s2   <= fill_quantity;
        sequence_s2   <= fill_sequence;
        bump_s2       <= cfg_bump;
    end

    // Epoch, sampled every cycle for the period flags
    always @(posedge clk) begin
        epoch_s2 <= cfg_epoch;
    end

    // Greeks write or clear row
    // A clear row is held as word 0 of that row, so the Greeks banks take
    // both through one path. The data is zeroed behind this register, to
    // keep the clear off the 128 data inputs.
    always @(posedge write_clock) begin
        write_address_s2 <= cfg_clear ? {cfg_clear_row, 2'b00} : gwr_address;
        write_data_s2    <= gwr_data;
    end

endmodule
