// ============================================================================
// hda_top_clear.v
// Clear walk after a core reset
// ============================================================================

module hda_top_clear (
    input  wire       clk,
    input  wire       rst_n,
    output reg        clearing,
    output reg  [7:0] row
);

    // The walk is held at row 0 through the reset and runs 256 cycles once
    // it ends. CLEARING therefore also reads 1 during the reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            row      <= 8'd0;
        end else if (clearing) begin
            row <= row + 8'd1;
            if (row == 8'd255) begin
                clearing <= 1'b0;
            end
        end
    end

endmodule
