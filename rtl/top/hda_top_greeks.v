// ============================================================================
// hda_top_greeks.v
// Greeks write input and slice router
// ============================================================================

module hda_top_greeks (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         port_open,

    input  wire         gw_valid,
    output reg          gw_ready,
    input  wire [139:0] gw_data,

    output reg          pending_valid,
    output wire [1:0]   pending_slice,

    output reg  [3:0]   gwr_valid,
    output wire [9:0]   gwr_address,
    output wire [127:0] gwr_data
);

    wire         accept = gw_valid & gw_ready;
    wire         input_clk;
    wire         issue_clk;
    reg  [139:0] pending;
    reg  [137:0] issued;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    // A write is always issued in the cycle after it is accepted, so the
    // input register is the whole queue and the port needs no room check.
    always @(posedge clk) begin
        if (!rst_n) begin
            gw_ready      <= 1'b0;
            pending_valid <= 1'b0;
        end else begin
            gw_ready      <= port_open;
            pending_valid <= accept;
        end
    end

    hda_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        pending <= gw_data;
    end

    assign pending_slice = pending[6:5];

    // ------------------------------------------------------------------------
    // Slice issue register
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            gwr_valid <= 4'd0;
        end else begin
            gwr_valid <= {4{pending_valid}} & (4'd1 << pending_slice);
        end
    end

    hda_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (pending_valid),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    // Address within the slice is {underlying[6:2], word}
    always @(posedge issue_clk) begin
        issued <= {pending[11:7], pending[4:0], pending[139:12]};
    end

    assign gwr_address = issued[137:128];
    assign gwr_data    = issued[127:0];

endmodule
