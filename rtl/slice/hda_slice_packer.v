// ============================================================================
// hda_slice_packer.v
// Request assembly and output register
// ============================================================================

module hda_slice_packer #(
    parameter integer WINDOW = 16
) (
    input  wire                    clk,
    input  wire                    test_enable,
    input  wire                    valid_s9,
    input  wire [2*WINDOW-1:0]     actions_s9,
    input  wire [8*(WINDOW/4)-1:0] largest_s9,
    input  wire [4:0]              first_s9,
    input  wire [4:0]              underlying_s9,
    input  wire [9:0]              sequence_s9,
    output reg  [63:0]             req_data
);

    localparam integer GROUPS = WINDOW / 4;

    wire request_clock;

    hda_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (valid_s9),
        .test_enable (test_enable),
        .gated_clk   (request_clock)
    );

    // Largest width multiplier over the lane groups, every pair compared
    // at once
    reg [7:0] largest;
    reg       top;
    integer   candidate;
    integer   other;

    always @(*) begin
        largest = 8'd0;
        for (candidate = 0; candidate < GROUPS; candidate = candidate + 1) begin
            top = 1'b1;
            for (other = 0; other < GROUPS; other = other + 1) begin
                if (other != candidate) begin
                    top = top & (largest_s9[8*candidate +: 8] >= largest_s9[8*other +: 8]);
                end
            end
            largest = largest | ({8{top}} & largest_s9[8*candidate +: 8]);
        end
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
        req_data <= {sequence_s9, largest, ordered, first_s9, 2'b00, underlying_s9, 2'b00};
    end

endmodule
