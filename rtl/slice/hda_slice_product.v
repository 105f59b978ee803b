// ============================================================================
// hda_slice_product.v
// Fill quantity times its own Greek
// ============================================================================

module hda_slice_product #(
    parameter integer FIELD = 0
) (
    input  wire                clk,
    input  wire                test_enable,
    input  wire                valid_s3,
    input  wire                valid_s4,
    input  wire                valid_s5,
    input  wire         [3:0]  index_s3,
    input  wire         [511:0] greeks_s4,
    input  wire         [23:0] quantity_s4,
    output reg  signed  [39:0] product_s6
);

    wire select_clock;
    wire first_clock;
    wire second_clock;

    hda_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (valid_s3),
        .test_enable (test_enable),
        .gated_clk   (select_clock)
    );

    hda_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (valid_s4),
        .test_enable (test_enable),
        .gated_clk   (first_clock)
    );

    hda_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (valid_s5),
        .test_enable (test_enable),
        .gated_clk   (second_clock)
    );

    // One-hot selects of the fill's own series
    // Each product keeps its own decoded copy, so that the select reaches
    // the 512 Greek bits through a shallow buffer tree.
    reg [3:0] bank_select_s4;
    reg [3:0] strike_select_s4;

    always @(posedge select_clock) begin
        bank_select_s4   <= 4'b0001 << index_s3[3:2];
        strike_select_s4 <= 4'b0001 << index_s3[1:0];
    end

    // Own series of the fill
    reg [127:0] word;
    reg [15:0]  greek;
    integer     bank;
    integer     strike;

    always @(*) begin
        word = 128'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            word = word | ({128{bank_select_s4[bank]}} & greeks_s4[128*bank +: 128]);
        end
        greek = 16'd0;
        for (strike = 0; strike < 4; strike = strike + 1) begin
            greek = greek | ({16{strike_select_s4[strike]}} & word[32*strike + FIELD +: 16]);
        end
    end

    // Partial products on three-bit slices of the quantity
    // The top slice carries the sign, the others are unsigned.
    reg signed [19:0] partial_s5 [0:7];

    genvar part;
    generate
        for (part = 0; part < 8; part = part + 1) begin : g_part
            wire signed [3:0]  digit = (part == 7) ? {quantity_s4[23], quantity_s4[23:21]} : {1'b0, quantity_s4[3*part +: 3]};
            wire signed [19:0] partial = digit * $signed(greek);

            always @(posedge first_clock) begin
                partial_s5[part] <= partial;
            end
        end
    endgenerate

    // Final sum
    reg signed [39:0] total;
    integer           term;

    always @(*) begin
        total = 40'sd0;
        for (term = 0; term < 8; term = term + 1) begin
            total = total + ($signed({{20{partial_s5[term][19]}}, partial_s5[term]}) <<< (3*term));
        end
    end

    always @(posedge second_clock) begin
        product_s6 <= total;
    end

endmodule
