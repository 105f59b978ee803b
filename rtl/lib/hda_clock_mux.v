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

    wire scan_mode_n;

    // scan_mode is static in each mode, so the select never switches a
    // running clock. The select is built from kit cells because synthesis
    // otherwise adds the consensus term and puts func_clk on two pins of one
    // gate, whose early and late arcs then differ on every path through the
    // root.
    INVx2_ASAP7_75t_R u_select (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (func_clk),
        .A2 (scan_mode_n),
        .B1 (scan_clk),
        .B2 (scan_mode),
        .Y  (clk_out)
    );

endmodule
