// ============================================================================
// hda_slice_product.v
// Fill quantity times its own Greek
// ============================================================================

module hda_slice_product #(
    parameter integer FIELD = 0
) (
    input  wire                 clk,
    input  wire                 test_enable,
    input  wire                 valid_s3,
    input  wire                 valid_s4,
    input  wire                 valid_s5,
    input  wire         [3:0]   index_s3,
    input  wire         [511:0] greeks_s4,
    input  wire         [23:0]  quantity_s4,
    input  wire         [26:0]  triple_s4,
    input  wire         [26:0]  quintuple_s4,
    input  wire         [26:0]  septuple_s4,
    output reg  signed  [39:0]  product_s6
);

    // Each inverted row sign adds 2^26 at its digit, and the bias takes the
    // four of them back, modulo 2^40.
    localparam [39:0] BIAS = 40'hBB_BC00_0000;

    wire select_clock;
    wire row_clock;
    wire sum_clock;

    hda_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (valid_s3),
        .test_enable (test_enable),
        .gated_clk   (select_clock)
    );

    hda_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (valid_s4),
        .test_enable (test_enable),
        .gated_clk   (row_clock)
    );

    hda_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (valid_s5),
        .test_enable (test_enable),
        .gated_clk   (sum_clock)
    );

    // One-hot select of the fill's own series among the 16 read
    // Each product keeps its own decoded copy, so that every select bit
    // drives only the 16 bits of one series.
    reg [15:0] own_select_s4;

    always @(posedge select_clock) begin
        own_select_s4 <= 16'd1 << index_s3;
    end

    // Own series of the fill
    reg [15:0] greek;
    integer    series;

    always @(*) begin
        greek = 16'd0;
        for (series = 0; series < 16; series = series + 1) begin
            greek = greek | ({16{own_select_s4[series]}} & greeks_s4[32*series + FIELD +: 16]);
        end
    end

    // Multiples of the quantity, 0 to 8
    wire [26:0] quantity_wide = {{3{quantity_s4[23]}}, quantity_s4};
    wire [26:0] multiple [0:8];

    assign multiple[0] = 27'd0;
    assign multiple[1] = quantity_wide;
    assign multiple[2] = {quantity_wide[25:0], 1'b0};
    assign multiple[3] = triple_s4;
    assign multiple[4] = {quantity_wide[24:0], 2'b00};
    assign multiple[5] = quintuple_s4;
    assign multiple[6] = {triple_s4[25:0], 1'b0};
    assign multiple[7] = septuple_s4;
    assign multiple[8] = {quantity_wide[23:0], 3'b000};

    // Radix-16 rows
    // The Greek is recoded into four digits of -8 to 8. A negative digit
    // takes the inverted multiple, and its +1 goes into the correction word.
    // Each row keeps its sign bit inverted in place of a sign extension.
    reg [26:0] row_s5 [0:3];
    reg [3:0]  negative_s5;

    wire [16:0] extended = {greek, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < 4; digit = digit + 1) begin : g_digit
            wire [4:0]  bits      = extended[4*digit +: 5];
            wire [3:0]  lower     = {1'b0, bits[3:1]} + {3'd0, bits[0]};
            wire        negative  = bits[4] & (lower != 4'd8);
            wire [3:0]  magnitude = bits[4] ? (4'd8 - lower) : lower;
            wire [26:0] row       = multiple[magnitude] ^ {27{negative}};

            always @(posedge row_clock) begin
                row_s5[digit]      <= {~row[26], row[25:0]};
                negative_s5[digit] <= negative;
            end
        end
    endgenerate

    // Sum of the rows
    wire [39:0] correction = BIAS | {27'd0, negative_s5[3], 3'd0, negative_s5[2], 3'd0, negative_s5[1], 3'd0, negative_s5[0]};
    wire [39:0] total      = {13'd0, row_s5[0]} + {9'd0, row_s5[1], 4'd0} + {5'd0, row_s5[2], 8'd0} + {1'd0, row_s5[3], 12'd0} + correction;

    always @(posedge sum_clock) begin
        product_s6 <= total;
    end

endmodule
