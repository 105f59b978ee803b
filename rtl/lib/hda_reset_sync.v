// ============================================================================
// hda_reset_sync.v
// Two-stage reset synchronizer with staged release
// ============================================================================

module hda_reset_sync #(
    parameter integer LAG = 2
) (
    input  wire clk,
    input  wire async_rst_n,
    input  wire scan_mode,
    output wire port_rst_n,
    output wire logic_rst_n
);

    reg [1:0]     sync_stage;
    reg [LAG-1:0] lag_stage;

    // Synchronizer
    always @(posedge clk) begin
        sync_stage <= {sync_stage[0], async_rst_n};
    end

    // Logic reset follows the port reset by LAG cycles, so that every port
    // ready has fallen before the logic behind it is reset.
    always @(posedge clk) begin
        lag_stage <= {lag_stage[LAG-2:0], sync_stage[1]};
    end

    // Shift mode holds both resets inactive
    assign port_rst_n  = sync_stage[1] | scan_mode;
    assign logic_rst_n = lag_stage[LAG-1] | scan_mode;

endmodule
