// ============================================================================
// hda_slice.v
// Slice partition of 32 underlyings
// ============================================================================

module hda_slice #(
    parameter integer WINDOW = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,

    input  wire         fill_valid,
    input  wire [4:0]   fill_underlying,
    input  wire [6:0]   fill_index,
    input  wire [23:0]  fill_quantity,
    input  wire [9:0]   fill_sequence,
    input  wire [63:0]  prm_word,

    input  wire         gwr_valid,
    input  wire [9:0]   gwr_address,
    input  wire [127:0] gwr_data,

    input  wire [5:0]   cfg_bump,
    input  wire [8:0]   cfg_epoch,
    input  wire         cfg_clear,
    input  wire [7:0]   cfg_clear_row,

    output wire         req_valid,
    output wire [63:0]  req_data,

    output wire         pos_valid,
    output wire [4:0]   pos_underlying,
    output wire [45:0]  pos_delta,
    output wire [45:0]  pos_gamma,
    output wire         pos_delta_sat,
    output wire         pos_gamma_sat,
    output wire [23:0]  pos_threshold
);

    // Scan chains are stitched after synthesis
    assign scan_out = 2'b00;

    wire test_enable = scan_en | scan_mode;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    wire         running;
    wire [10:2]  stage_valid;
    wire         gwr_valid_s2;
    wire         clear_s2;
    wire         period_advance;
    wire [8:0]   epoch_s2;

    hda_slice_control u_control (
        .clk            (clk),
        .rst_n          (rst_n),
        .fill_valid     (fill_valid),
        .gwr_valid      (gwr_valid),
        .cfg_clear      (cfg_clear),
        .period_s2      (epoch_s2[8:7]),
        .running        (running),
        .stage_valid    (stage_valid),
        .gwr_valid_s2   (gwr_valid_s2),
        .clear_s2       (clear_s2),
        .period_advance (period_advance)
    );

    assign req_valid = stage_valid[10];
    assign pos_valid = stage_valid[8];

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    wire [4:0]   underlying_s2;
    wire [6:0]   index_s2;
    wire [23:0]  quantity_s2;
    wire [9:0]   sequence_s2;
    wire [5:0]   bump_s2;
    wire [9:0]   write_address_s2;
    wire [127:0] write_data_s2;

    hda_slice_input u_input (
        .clk              (clk),
        .test_enable      (test_enable),
        .fill_valid       (fill_valid),
        .fill_underlying  (fill_underlying),
        .fill_index       (fill_index),
        .fill_quantity    (fill_quantity),
        .fill_sequence    (fill_sequence),
        .gwr_valid        (gwr_valid),
        .gwr_address      (gwr_address),
        .gwr_data         (gwr_data),
        .cfg_bump         (cfg_bump),
        .cfg_epoch        (cfg_epoch),
        .cfg_clear        (cfg_clear),
        .cfg_clear_row    (cfg_clear_row),
        .underlying_s2    (underlying_s2),
        .index_s2         (index_s2),
        .quantity_s2      (quantity_s2),
        .sequence_s2      (sequence_s2),
        .bump_s2          (bump_s2),
        .epoch_s2         (epoch_s2),
        .write_address_s2 (write_address_s2),
        .write_data_s2    (write_data_s2)
    );

    // ------------------------------------------------------------------------
    // Window and bank addresses
    // ------------------------------------------------------------------------
    wire [4:0]   first_s2;
    wire [3:0]   in_window_s2;
    wire [3:0]   greeks_enable;
    wire [3:0]   greeks_write;
    wire [31:0]  greeks_address;
    wire [27:0]  intensity_row_s2;
    wire [3:0]   intensity_half_s2;

    hda_slice_window #(
        .WINDOW (WINDOW)
    ) u_window (
        .underlying_s2     (underlying_s2),
        .index_s2          (index_s2),
        .valid_s2          (stage_valid[2]),
        .gwr_valid_s2      (gwr_valid_s2),
        .clear_s2          (clear_s2),
        .write_address_s2  (write_address_s2),
        .first_s2          (first_s2),
        .in_window_s2      (in_window_s2),
        .greeks_enable     (greeks_enable),
        .greeks_write      (greeks_write),
        .greeks_address    (greeks_address),
        .intensity_row_s2  (intensity_row_s2),
        .intensity_half_s2 (intensity_half_s2)
    );

    // ------------------------------------------------------------------------
    // Fill fields by stage
    // ------------------------------------------------------------------------
    wire [4:0]   underlying_s3;
    wire [4:0]   underlying_s4;
    wire [4:0]   underlying_s5;
    wire [4:0]   underlying_s6;
    wire [4:0]   underlying_s7;
    wire [4:0]   underlying_s9;
    wire [3:0]   index_s3;
    wire [7:0]   heat_gain_s3;
    wire [7:0]   tilt_gain_s3;
    wire [23:0]  quantity_s4;
    wire [26:0]  triple_s4;
    wire [26:0]  quintuple_s4;
    wire [26:0]  septuple_s4;
    wire [5:0]   bump_s4;
    wire [8:0]   epoch_s3;
    wire [8:0]   epoch_s4;
    wire [44:0]  past_epochs_s4;
    wire [1:0]   first_bank_s4;
    wire [1:0]   first_bank_s5;
    wire [4:0]   first_s9;
    wire [9:0]   sequence_s9;
    wire [7:0]   base_width_s5;
    wire [7:0]   widen_level_s8;
    wire [7:0]   pull_level_s8;
    wire [23:0]  threshold_s7;

    hda_slice_pipeline u_pipeline (
        .clk            (clk),
        .test_enable    (test_enable),
        .stage_valid    (stage_valid[8:2]),
        .underlying_s2  (underlying_s2),
        .index_s2       (index_s2[3:0]),
        .quantity_s2    (quantity_s2),
        .sequence_s2    (sequence_s2),
        .bump_s2        (bump_s2),
        .epoch_s2       (epoch_s2),
        .first_s2       (first_s2),
        .prm_word       (prm_word),
        .underlying_s3  (underlying_s3),
        .underlying_s4  (underlying_s4),
        .underlying_s5  (underlying_s5),
        .underlying_s6  (underlying_s6),
        .underlying_s7  (underlying_s7),
        .underlying_s9  (underlying_s9),
        .index_s3       (index_s3),
        .heat_gain_s3   (heat_gain_s3),
        .tilt_gain_s3   (tilt_gain_s3),
        .quantity_s4    (quantity_s4),
        .triple_s4      (triple_s4),
        .quintuple_s4   (quintuple_s4),
        .septuple_s4    (septuple_s4),
        .bump_s4        (bump_s4),
        .epoch_s3       (epoch_s3),
        .epoch_s4       (epoch_s4),
        .past_epochs_s4 (past_epochs_s4),
        .first_bank_s4  (first_bank_s4),
        .first_bank_s5  (first_bank_s5),
        .first_s9       (first_s9),
        .sequence_s9    (sequence_s9),
        .base_width_s5  (base_width_s5),
        .widen_level_s8 (widen_level_s8),
        .pull_level_s8  (pull_level_s8),
        .threshold_s7   (threshold_s7)
    );

    // ------------------------------------------------------------------------
    // Greeks banks
    // ------------------------------------------------------------------------
    wire [511:0] greeks_s4;

    hda_slice_greeks u_greeks (
        .clk           (clk),
        .test_enable   (test_enable),
        .valid_s3      (stage_valid[3]),
        .clear_s2      (clear_s2),
        .bank_enable   (greeks_enable),
        .bank_write    (greeks_write),
        .bank_address  (greeks_address),
        .write_data_s2 (write_data_s2),
        .greeks_s4     (greeks_s4)
    );

    // ------------------------------------------------------------------------
    // Net delta and net gamma
    // ------------------------------------------------------------------------
    wire signed [39:0] delta_product_s6;
    wire signed [39:0] gamma_product_s6;
    wire signed [45:0] delta_sum_s7;
    wire signed [45:0] gamma_sum_s7;
    wire               delta_saturated_s7;
    wire               gamma_saturated_s7;
    wire               net_nonzero_s7;
    wire               net_negative_s7;

    hda_slice_product #(
        .FIELD (0)
    ) u_delta_product (
        .clk          (clk),
        .test_enable  (test_enable),
        .valid_s3     (stage_valid[3]),
        .valid_s4     (stage_valid[4]),
        .valid_s5     (stage_valid[5]),
        .index_s3     (index_s3),
        .greeks_s4    (greeks_s4),
        .quantity_s4  (quantity_s4),
        .triple_s4    (triple_s4),
        .quintuple_s4 (quintuple_s4),
        .septuple_s4  (septuple_s4),
        .product_s6   (delta_product_s6)
    );

    hda_slice_product #(
        .FIELD (16)
    ) u_gamma_product (
        .clk          (clk),
        .test_enable  (test_enable),
        .valid_s3     (stage_valid[3]),
        .valid_s4     (stage_valid[4]),
        .valid_s5     (stage_valid[5]),
        .index_s3     (index_s3),
        .greeks_s4    (greeks_s4),
        .quantity_s4  (quantity_s4),
        .triple_s4    (triple_s4),
        .quintuple_s4 (quintuple_s4),
        .septuple_s4  (septuple_s4),
        .product_s6   (gamma_product_s6)
    );

    hda_slice_accum #(
        .SIGNS (1)
    ) u_delta_accum (
        .clk           (clk),
        .test_enable   (test_enable),
        .stage_valid   (stage_valid[7:2]),
        .underlying_s2 (underlying_s2),
        .underlying_s3 (underlying_s3),
        .underlying_s4 (underlying_s4),
        .underlying_s5 (underlying_s5),
        .underlying_s6 (underlying_s6),
        .underlying_s7 (underlying_s7),
        .product_s6    (delta_product_s6),
        .clear_s2      (clear_s2),
        .clear_row_s2  (write_address_s2[9:2]),
        .sum_s7        (delta_sum_s7),
        .saturated_s7  (delta_saturated_s7),
        .nonzero_s7    (net_nonzero_s7),
        .negative_s7   (net_negative_s7)
    );

    hda_slice_accum u_gamma_accum (
        .clk           (clk),
        .test_enable   (test_enable),
        .stage_valid   (stage_valid[7:2]),
        .underlying_s2 (underlying_s2),
        .underlying_s3 (underlying_s3),
        .underlying_s4 (underlying_s4),
        .underlying_s5 (underlying_s5),
        .underlying_s6 (underlying_s6),
        .underlying_s7 (underlying_s7),
        .product_s6    (gamma_product_s6),
        .clear_s2      (clear_s2),
        .clear_row_s2  (write_address_s2[9:2]),
        .sum_s7        (gamma_sum_s7),
        .saturated_s7  (gamma_saturated_s7),
        .nonzero_s7    (),
        .negative_s7   ()
    );

    hda_slice_position u_position (
        .clk                (clk),
        .test_enable        (test_enable),
        .valid_s7           (stage_valid[7]),
        .underlying_s7      (underlying_s7),
        .delta_s7           (delta_sum_s7),
        .gamma_s7           (gamma_sum_s7),
        .delta_saturated_s7 (delta_saturated_s7),
        .gamma_saturated_s7 (gamma_saturated_s7),
        .threshold_s7       (threshold_s7),
        .pos_underlying     (pos_underlying),
        .pos_delta          (pos_delta),
        .pos_gamma          (pos_gamma),
        .pos_delta_sat      (pos_delta_sat),
        .pos_gamma_sat      (pos_gamma_sat),
        .pos_threshold      (pos_threshold)
    );

    // ------------------------------------------------------------------------
    // Intensity banks
    // ------------------------------------------------------------------------
    wire [95:0] values_s5;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_intensity
            hda_slice_intensity #(
                .WINDOW (WINDOW)
            ) u_intensity (
                .clk            (clk),
                .test_enable    (test_enable),
                .running        (running),
                .stage_valid    (stage_valid[5:2]),
                .period_advance (period_advance),
                .in_window_s2   (in_window_s2[bank]),
                .row_s2         (intensity_row_s2[7*bank +: 7]),
                .half_s2        (intensity_half_s2[bank]),
                .epoch_s2       (epoch_s2),
                .epoch_s3       (epoch_s3),
                .epoch_s4       (epoch_s4),
                .past_epochs_s4 (past_epochs_s4),
                .bump_s4        (bump_s4),
                .values_s5      (values_s5[24*bank +: 24])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes and request
    // ------------------------------------------------------------------------
    wire [2*WINDOW-1:0]     actions_s9;
    wire [8*(WINDOW/4)-1:0] largest_s9;

    hda_slice_lanes #(
        .WINDOW (WINDOW)
    ) u_lanes (
        .clk             (clk),
        .test_enable     (test_enable),
        .stage_valid     (stage_valid[8:3]),
        .heat_gain_s3    (heat_gain_s3),
        .tilt_gain_s3    (tilt_gain_s3),
        .greeks_s4       (greeks_s4),
        .values_s5       (values_s5),
        .first_bank_s4   (first_bank_s4),
        .first_bank_s5   (first_bank_s5),
        .base_width_s5   (base_width_s5),
        .widen_level_s8  (widen_level_s8),
        .pull_level_s8   (pull_level_s8),
        .net_nonzero_s7  (net_nonzero_s7),
        .net_negative_s7 (net_negative_s7),
        .actions_s9      (actions_s9),
        .largest_s9      (largest_s9)
    );

    hda_slice_packer #(
        .WINDOW (WINDOW)
    ) u_packer (
        .clk           (clk),
        .test_enable   (test_enable),
        .valid_s9      (stage_valid[9]),
        .actions_s9    (actions_s9),
        .largest_s9    (largest_s9),
        .first_s9      (first_s9),
        .underlying_s9 (underlying_s9),
        .sequence_s9   (sequence_s9),
        .req_data      (req_data)
    );

endmodule
