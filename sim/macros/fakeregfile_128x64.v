// ============================================================================
// fakeregfile_128x64.v
// Behavioural model of the 128x64 two-port register file
// ============================================================================

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    integer row;

    wire read_address_known  = (^raddr_in !== 1'bx);
    wire write_address_known = (^waddr_in !== 1'bx);
    wire clean_write         = (wen_in === 1'b1) && write_address_known;

    // Read of the row written on the same edge
    // Both clocks are one net in the design, so a high wclk at the rising
    // edge of rclk marks a write on the same edge. An unknown write address
    // counts as a match.
    wire same_row  = ((waddr_in == raddr_in) !== 1'b0);
    wire collision = (wclk === 1'b1) && (wen_in !== 1'b0) && same_row;

    // Read port
    always @(posedge rclk) begin
        if ((ren_in === 1'b1) && read_address_known && !collision)
            rdata_out <= memory[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

    // Masked write port
    always @(posedge wclk) begin
        if (clean_write) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end else if (wen_in !== 1'b0) begin
            for (row = 0; row < 128; row = row + 1)
                memory[row] <= {64{1'bx}};
        end
    end

endmodule
