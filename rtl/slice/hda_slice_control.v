// ============================================================================
// hda_slice_control.v
// Slice reset, stage valids and epoch periods
// ============================================================================

module hda_slice_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fill_valid,
    input  wire        gwr_valid,
    input  wire        cfg_clear,
    input  wire [1:0]  period_s2,
    output reg         running,
    output reg  [10:2] stage_valid,
    output reg         gwr_valid_s2,
    output reg         clear_s2,
    output wire        period_advance
);

    reg [1:0] period_seen;

    // Local reset copy
    always @(posedge clk) begin
        running <= rst_n;
    end

    // Input stage
    // These flops take the port reset directly, so that a clear walk that
    // starts in the first cycle after the top leaves reset is not missed.
    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid[2] <= 1'b0;
            gwr_valid_s2   <= 1'b0;
            clear_s2       <= 1'b0;
        end else begin
            stage_valid[2] <= fill_valid;
            gwr_valid_s2   <= gwr_valid;
            clear_s2       <= cfg_clear;
        end
    end

    // Fill valid chain
    always @(posedge clk) begin
        if (!running) begin
            stage_valid[10:3] <= 8'd0;
        end else begin
            stage_valid[10:3] <= stage_valid[9:2];
        end
    end

    // Epoch period tracking
    always @(posedge clk) begin
        if (!running) begin
            period_seen <= 2'd0;
        end else begin
            period_seen <= period_s2;
        end
    end

    assign period_advance = running && (period_s2 != period_seen);

endmodule
