// ============================================================================
// hda_clock_mux.v
// Clock root select between function and scan
// ============================================================================

module hda_clock_mux (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire scan_mode,
    output wire clk_out
);

    // scan_mode is static in each mode, so the select never switches a
    // running clock.
    assign clk_out = scan_mode ? scan_clk : func_clk;

endmodule
