// ============================================================================
// hda_slice_lanes.v
// Lane groups and their bank selection
// ============================================================================

module hda_slice_lanes #(
    parameter integer WINDOW = 16
) (
    input  wire                    clk,
    input  wire                    test_enable,
    input  wire [8:3]              stage_valid,
    input  wire [511:0]            greeks_s4,
    input  wire [95:0]             values_s5,
    input  wire [1:0]              first_bank_s4,
    input  wire [1:0]              first_bank_s5,
    input  wire [7:0]              heat_gain_s3,
    input  wire [7:0]              tilt_gain_s3,
    input  wire [7:0]              base_width_s5,
    input  wire [7:0]              widen_level_s8,
    input  wire [7:0]              pull_level_s8,
    input  wire                    net_nonzero_s7,
    input  wire                    net_negative_s7,
    output wire [2*WINDOW-1:0]     actions_s9,
    output wire [8*(WINDOW/4)-1:0] largest_s9
);

    localparam integer GROUPS = WINDOW / 4;

    // Lane group g serves bank g at the full window, so the Greeks and
    // intensity outputs need no crossbar there. A narrower window has g
    // serve its g-th word, taken from whichever bank holds it.
    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire [127:0] greeks;
            wire [23:0]  values;

            if (WINDOW == 16) begin : g_fixed
                assign greeks = greeks_s4[128*group +: 128];
                assign values = values_s5[24*group +: 24];
            end else begin : g_selected
                wire [1:0] bank_s4 = first_bank_s4 + group[1:0];
                wire [1:0] bank_s5 = first_bank_s5 + group[1:0];

                assign greeks = greeks_s4[128*bank_s4 +: 128];
                assign values = values_s5[24*bank_s5 +: 24];
            end

            hda_slice_lane u_lane (
                .clk             (clk),
                .test_enable     (test_enable),
                .stage_valid     (stage_valid),
                .heat_gain_s3    (heat_gain_s3),
                .tilt_gain_s3    (tilt_gain_s3),
                .greeks_s4       (greeks),
                .values_s5       (values),
                .base_width_s5   (base_width_s5),
                .widen_level_s8  (widen_level_s8),
                .pull_level_s8   (pull_level_s8),
                .net_negative_s7 (net_negative_s7),
                .net_nonzero_s7  (net_nonzero_s7),
                .actions_s9      (actions_s9[8*group +: 8]),
                .largest_s9      (largest_s9[8*group +: 8])
            );
        end
    endgenerate

endmodule
