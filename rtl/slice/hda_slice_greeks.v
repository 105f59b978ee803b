// ============================================================================
// hda_slice_greeks.v
// Greeks banks and their read registers
// ============================================================================

module hda_slice_greeks (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         valid_s3,
    input  wire         clear_s2,
    input  wire [3:0]   bank_enable,
    input  wire [3:0]   bank_write,
    input  wire [31:0]  bank_address,
    input  wire [127:0] write_data_s2,
    output reg  [511:0] greeks_s4
);

    wire         read_clock;
    wire [511:0] read_data;
    wire [127:0] write_data = write_data_s2 & {128{~clear_s2}};

    // Banks
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            hda_ram_256x128 u_ram (
                .clk          (clk),
                .enable       (bank_enable[bank]),
                .write_enable (bank_write[bank]),
                .address      (bank_address[8*bank +: 8]),
                .write_data   (write_data),
                .read_data    (read_data[128*bank +: 128])
            );
        end
    endgenerate

    // Read registers
    hda_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (valid_s3),
        .test_enable (test_enable),
        .gated_clk   (read_clock)
    );

    always @(posedge read_clock) begin
        greeks_s4 <= read_data;
    end

endmodule
