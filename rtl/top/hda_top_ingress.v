// ============================================================================
// hda_top_ingress.v
// West fill input register
// ============================================================================

module hda_top_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        tvalid,
    input  wire        tready,
    input  wire [37:0] tdata,
    output reg         valid,
    output wire [6:0]  underlying,
    output wire [6:0]  index,
    output wire [23:0] quantity
);

    wire        accept = tvalid & tready;
    wire        data_clk;
    reg  [37:0] fill;

    // Accepted flag
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 1'b0;
        end else begin
            valid <= accept;
        end
    end

    // Fill fields
    // Price and fill identifier are not used, so only bits 37:0 are kept.
    hda_clock_gate u_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        fill <= tdata;
    end

    assign index      = fill[6:0];
    assign underlying = fill[13:7];
    assign quantity   = fill[37:14];

endmodule
