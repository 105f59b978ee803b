// ============================================================================
// hda_slice_accum.v
// Net position accumulate and forward
// ============================================================================

module hda_slice_accum #(
    parameter integer SIGNS = 0
) (
    input  wire               clk,
    input  wire               test_enable,
    input  wire [7:2]         stage_valid,
    input  wire [4:0]         underlying_s2,
    input  wire [4:0]         underlying_s3,
    input  wire [4:0]         underlying_s4,
    input  wire [4:0]         underlying_s5,
    input  wire [4:0]         underlying_s6,
    input  wire [4:0]         underlying_s7,
    input  wire signed [39:0] product_s6,
    input  wire               clear_s2,
    input  wire [7:0]         clear_row_s2,
    output reg  signed [45:0] sum_s7,
    output reg                saturated_s7,
    output wire               nonzero_s7,
    output wire               negative_s7
);

    localparam signed [45:0] SUM_MAX = {1'b0, {45{1'b1}}};
    localparam signed [45:0] SUM_MIN = {1'b1, {45{1'b0}}};

    wire [7:4] stage_clock;

    genvar stage;
    generate
        for (stage = 4; stage <= 7; stage = stage + 1) begin : g_gate
            hda_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[stage - 1]),
                .test_enable (test_enable),
                .gated_clk   (stage_clock[stage])
            );
        end
    endgenerate

    reg  signed [45:0] stored_s4;
    reg  signed [45:0] forward_s4;
    reg                forward_hit_s4;
    reg  signed [45:0] operand_s5;
    reg  signed [45:0] operand_s6;
    reg                chain_s6;

    // Sum of the newest fill, valid in the cycle after edge 7
    wire newest_s7 = stage_valid[7];
    wire newest_s6 = stage_valid[6];

    // Adder, saturation and loop mux
    wire signed [45:0] addend  = chain_s6 ? sum_s7 : operand_s6;
    wire signed [46:0] total   = {addend[45], addend} + {{7{product_s6[39]}}, product_s6};
    wire               clipped = (total[46] != total[45]);
    wire signed [45:0] sum_next = clipped ? (total[46] ? SUM_MIN : SUM_MAX) : total[45:0];

    // Accumulator row
    // The write of the fill in stage 6 lands on the edge at which the fill
    // in stage 2 reads. The read is dropped on a match, because a read of
    // the row written on the same edge is undefined, and the stage 4
    // forward supplies the value instead.
    wire        clear_write   = clear_s2 & (clear_row_s2[7:5] == 3'd0);
    wire        read_conflict = newest_s6 & (underlying_s6 == underlying_s2);
    wire [45:0] read_data;

    hda_rf_32x46 u_ram (
        .clk           (clk),
        .read_enable   (stage_valid[2] & ~read_conflict),
        .read_address  (underlying_s2),
        .read_data     (read_data),
        .write_enable  (newest_s6 | clear_write),
        .write_address (clear_s2 ? clear_row_s2[4:0] : underlying_s6),
        .write_data    (clear_s2 ? 46'd0 : sum_next),
        .write_mask    ({46{1'b1}})
    );

    // Edge 4: stored value and the sum written on the read edge
    always @(posedge stage_clock[4]) begin
        stored_s4      <= read_data;
        forward_s4     <= sum_s7;
        forward_hit_s4 <= newest_s7 & (underlying_s7 == underlying_s3);
    end

    // Edge 5
    always @(posedge stage_clock[5]) begin
        if (newest_s7 && (underlying_s7 == underlying_s4)) begin
            operand_s5 <= sum_s7;
        end else if (forward_hit_s4) begin
            operand_s5 <= forward_s4;
        end else begin
            operand_s5 <= stored_s4;
        end
    end

    // Edge 6
    always @(posedge stage_clock[6]) begin
        if (newest_s7 && (underlying_s7 == underlying_s5)) begin
            operand_s6 <= sum_s7;
        end else begin
            operand_s6 <= operand_s5;
        end
        chain_s6 <= newest_s6 & (underlying_s6 == underlying_s5);
    end

    // Edge 7
    always @(posedge stage_clock[7]) begin
        sum_s7       <= sum_next;
        saturated_s7 <= clipped;
    end

    // Sign flags of the new sum
    // The lanes take the sign from these copies, so that their fan-out stays
    // off the loop, and the zero test is done before the edge.
    generate
        if (SIGNS != 0) begin : g_signs
            reg nonzero;
            reg negative;

            always @(posedge stage_clock[7]) begin
                nonzero  <= |sum_next;
                negative <= sum_next[45];
            end

            assign nonzero_s7  = nonzero;
            assign negative_s7 = negative;
        end else begin : g_no_signs
            assign nonzero_s7  = 1'b0;
            assign negative_s7 = 1'b0;
        end
    endgenerate

endmodule
