// ============================================================================
// fakeram7_128x64.v
// Behavioural model of the 128x64 single-port SRAM
// ============================================================================

module fakeram7_128x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [6:0]  addr_in,
    input  wire [63:0] wd_in,
    output reg  [63:0] rd_out
);

    reg [63:0] memory [0:127];
    integer row;

    wire address_known = (^addr_in !== 1'bx);
    wire clean_read    = (ce_in === 1'b1) && (we_in === 1'b0) && address_known;
    wire clean_write   = (ce_in === 1'b1) && (we_in === 1'b1) && address_known;

    // Read port
    // A write cycle, an idle cycle or an unknown control returns X, because
    // the design must never use the output of such a cycle.
    always @(posedge clk) begin
        if (clean_read)
            rd_out <= memory[addr_in];
        else
            rd_out <= {64{1'bx}};
    end

    // Write port
    always @(posedge clk) begin
        if (clean_write) begin
            memory[addr_in] <= wd_in;
        end else if ((ce_in !== 1'b0) && (we_in !== 1'b0)) begin
            for (row = 0; row < 128; row = row + 1)
                memory[row] <= {64{1'bx}};
        end
    end

endmodule
