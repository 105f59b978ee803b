// ============================================================================
// hda_slice_packer.v
// Request assembly and output register
// ============================================================================

module hda_slice_packer #(
    parameter integer WINDOW = 16
) (
    input  wire                clk,
    input  wire                test_enable,
    input  wire                valid_s8,
    input  wire                valid_s9,
    input  wire [8*WINDOW-1:0] widths_s8,
    input  wire [2*WINDOW-1:0] actions_s9,
    input  wire [4:0]          first_s9,
    input  wire [4:0]          underlying_s9,
    input  wire [9:0]          sequence_s9,
    output reg  [63:0]         req_data
);

    wire width_clock;
    wire request_clock;

    hda_clock_gate u_width_gate (
        .clk         (clk),
        .enable      (valid_s8),
        .test_enable (test_enable),
        .gated_clk   (width_clock)
    );

    hda_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (valid_s9),
        .test_enable (test_enable),
        .gated_clk   (request_clock)
    );

    // Largest width multiplier, pairwise over the window
    reg  [7:0] largest_s9;
    wire [7:0] level [0:2*WINDOW-2];

    genvar node;
    generate
        for (node = 0; node < WINDOW; node = node + 1) begin : g_leaf
            assign level[WINDOW - 1 + node] = widths_s8[8*node +: 8];
        end
        for (node = 0; node < WINDOW - 1; node = node + 1) begin : g_node
            wire [7:0] left  = level[2*node + 1];
            wire [7:0] right = level[2*node + 2];

            assign level[node] = (left > right) ? left : right;
        end
    endgenerate

    always @(posedge width_clock) begin
        largest_s9 <= level[0];
    end

    // Actions in window order
    // At the full window the lane groups follow the banks, so the group of
    // the window's first word is the first bank, first_s9[1:0].
    wire [31:0] ordered;

    generate
        if (WINDOW == 16) begin : g_rotate
            wire [63:0] doubled = {actions_s9, actions_s9};

            assign ordered = doubled[8*first_s9[1:0] +: 32];
        end else begin : g_direct
            assign ordered = {{(32 - 2*WINDOW){1'b0}}, actions_s9};
        end
    endgenerate

    // Request
    // The slice knows its underlyings only by their upper five bits. The two
    // low bits of the underlying field are sent as zero and filled in by the
    // top with the slice number.
    always @(posedge request_clock) begin
        req_data <= {sequence_s9, largest_s9, ordered, first_s9, 2'b00, underlying_s9, 2'b00};
    end

endmodule
