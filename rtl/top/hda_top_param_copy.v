// ============================================================================
// hda_top_param_copy.v
// One parameter table copy and its read register
// ============================================================================

module hda_top_param_copy (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        lookup,
    input  wire [6:0]  lookup_row,
    input  wire        read_done,
    input  wire        write,
    input  wire [6:0]  write_row,
    input  wire [63:0] write_word,
    output reg  [63:0] param
);

    wire [63:0] read_data;
    wire        read_clk;

    // A lookup and a write never meet, because the fill readies make room
    // for every commit and stay low during the clear walk.
    hda_ram_128x64 u_table (
        .clk          (clk),
        .enable       (lookup | write),
        .write_enable (write),
        .address      (write ? write_row : lookup_row),
        .write_data   (write_word),
        .read_data    (read_data)
    );

    hda_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        param <= read_data;
    end

endmodule
