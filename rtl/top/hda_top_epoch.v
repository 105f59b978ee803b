// ============================================================================
// hda_top_epoch.v
// Intensity epoch counter
// ============================================================================

module hda_top_epoch (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fill_enable,
    input  wire        fill_ready,
    input  wire [15:0] epoch_length,
    output reg  [8:0]  epoch_issue
);

    reg        started;
    reg        armed;
    reg [15:0] length;
    reg [15:0] cycle;
    reg [8:0]  epoch;

    // ------------------------------------------------------------------------
    // Restart
    // ------------------------------------------------------------------------
    // Only the first FILL_EN after a core reset arms a restart, because an
    // AXI4-Lite reset clears FILL_EN and the epochs must run on through it.
    // Cycle 0 of epoch 0 is then the first cycle with a fill ready high, and
    // the length is sampled until then.
    wire restart = fill_enable && !started;

    // A length of 0 counts as 1
    wire [15:0] cycle_following = cycle + 16'd1;
    wire        epoch_end       = (cycle_following == length) || (length == 16'd0);
    wire counting = !armed || fill_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            started    <= 1'b0;
            armed      <= 1'b1;
            length     <= 16'd0;
            cycle      <= 16'd0;
            epoch      <= 9'd0;
        end else begin
            if (restart) begin
                started <= 1'b1;
                armed <= 1'b1;
                cycle <= 16'd0;
                epoch <= 9'd0;
            end else if (counting) begin
                armed <= 1'b0;
                if (epoch_end) begin
                    cycle <= 16'd0;
                    epoch <= epoch + 9'd1;
                end else begin
                    cycle <= cycle_following;
                end
            end
            if (restart || (armed && !fill_ready)) begin
                length <= epoch_length;
            end
        end
    end

    // A fill takes the epoch of its issue cycle, one cycle before the slice
    // sees it.
    always @(posedge clk) begin
        if (!rst_n) begin
            epoch_issue <= 9'd0;
        end else begin
            epoch_issue <= epoch;
        end
    end

endmodule
