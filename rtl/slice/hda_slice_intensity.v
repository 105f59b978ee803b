// ============================================================================
// hda_slice_intensity.v
// Intensity bank read, decay, bump and write
// ============================================================================

module hda_slice_intensity #(
    parameter integer WINDOW = 16
) (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        running,
    input  wire [5:2]  stage_valid,
    input  wire        period_advance,
    input  wire        in_window_s2,
    input  wire [6:0]  row_s2,
    input  wire        half_s2,
    input  wire [8:0]  epoch_s2,
    input  wire [8:0]  epoch_s3,
    input  wire [8:0]  epoch_s4,
    input  wire [44:0] past_epochs_s4,
    input  wire [5:0]  bump_s4,
    output wire [23:0] values_s5
);

    // Row layout: eight 6-bit values, then the 9-bit epoch stamp
    localparam integer STAMP = 48;
    localparam integer WIDTH = 57;

    wire [5:3] stage_clock;
    wire       flag_clock;

    wire             in_window_s4;
    wire             in_window_s5;
    reg  [6:0]       row_s3;
    reg  [6:0]       row_s4;
    reg  [6:0]       row_s5;
    reg              half_s3;
    reg              half_s4;
    reg              half_s5;
    reg  [3:0]       live_rows_s3;
    reg              live_s4;
    reg              forward_hit_s3;
    reg              forward_hit_s4;
    reg              chain_s4;
    reg  [6:0]       chain_shift_s4;
    reg  [6:0]       forward_shift_s3;
    reg  [6:0]       forward_shift_s4;
    reg  [47:0]      forward_s3;
    reg  [47:0]      forward_s4;
    reg  [WIDTH-1:0] stored_s4;
    reg  [WIDTH-1:0] row_data_s5;
    reg  [127:0]     current_period;
    reg  [127:0]     previous_period;

    // One-hot right shift for an age in epochs, at most six
    function [6:0] shift_select;
        input [8:0] age;
        begin
            shift_select = (age > 9'd6) ? 7'b1000000 : (7'b0000001 << age[2:0]);
        end
    endfunction

    // Value shifted right by a one-hot amount
    function [5:0] decay;
        input [5:0] level;
        input [6:0] shift;
        integer     amount;
        begin
            decay = 6'd0;
            for (amount = 0; amount < 6; amount = amount + 1) begin
                decay = decay | ({6{shift[amount]}} & (level >> amount));
            end
        end
    endfunction

    // Write of the fill in stage 5, on the next edge
    wire write_s5 = stage_valid[5] & in_window_s5;

    // Clock gates
    genvar stage;
    generate
        for (stage = 3; stage <= 5; stage = stage + 1) begin : g_gate
            hda_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[stage - 1]),
                .test_enable (test_enable),
                .gated_clk   (stage_clock[stage])
            );
        end
    endgenerate

    hda_clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (~running | period_advance | write_s5),
        .test_enable (test_enable),
        .gated_clk   (flag_clock)
    );

    // Period flags
    // A write on the edge of a period change is marked in the new period.
    // The stamp may then be one period older than its flag, and the age
    // below stays exact because any row that still reads as written is
    // less than 512 epochs old.
    wire [127:0] written = write_s5 ? ({127'd0, 1'b1} << row_s5) : 128'd0;

    always @(posedge flag_clock) begin
        if (!running) begin
            current_period  <= 128'd0;
            previous_period <= 128'd0;
        end else if (period_advance) begin
            current_period  <= written;
            previous_period <= current_period;
        end else begin
            current_period  <= current_period | written;
        end
    end

    // Bank
    // The read is dropped when the stage 5 fill writes the same row on the
    // read edge, because such a read is undefined. The forward at edge 3
    // then supplies the row.
    wire             read_conflict = write_s5 & (row_s5 == row_s2);
    wire [63:0]      read_data;

    hda_rf_128x64 u_ram (
        .clk           (clk),
        .read_enable   (stage_valid[2] & in_window_s2 & ~read_conflict),
        .read_address  (row_s2),
        .read_data     (read_data),
        .write_enable  (write_s5),
        .write_address (row_s5),
        .write_data    ({{(64 - WIDTH){1'b0}}, row_data_s5}),
        .write_mask    ({64{1'b1}})
    );

    // Window membership by stage
    // At the full window every bank holds a word of every window, so the
    // membership is constant and needs no register.
    generate
        if (WINDOW == 16) begin : g_full
            assign in_window_s4 = 1'b1;
            assign in_window_s5 = 1'b1;
        end else begin : g_partial
            reg member_s3;
            reg member_s4;
            reg member_s5;

            always @(posedge stage_clock[3]) begin
                member_s3 <= in_window_s2;
            end

            always @(posedge stage_clock[4]) begin
                member_s4 <= member_s3;
            end

            always @(posedge stage_clock[5]) begin
                member_s5 <= member_s4;
            end

            assign in_window_s4 = member_s4;
            assign in_window_s5 = member_s5;
        end
    endgenerate

    // Flags of the underlying's four rows
    // They are looked up by the underlying alone, which comes straight from
    // its register, and the window's word picks one of them a cycle later.
    wire [3:0] live_rows = current_period[{row_s2[6:2], 2'b00} +: 4] | previous_period[{row_s2[6:2], 2'b00} +: 4];

    // Edge 3
    always @(posedge stage_clock[3]) begin
        row_s3           <= row_s2;
        half_s3          <= half_s2;
        live_rows_s3     <= live_rows;
        forward_hit_s3   <= read_conflict;
        forward_s3       <= row_data_s5[47:0];
        forward_shift_s3 <= shift_select(epoch_s2 - row_data_s5[STAMP +: 9]);
    end

    // Edge 4
    // Rows forwarded from fills ahead carry those fills' epochs as stamps, so
    // their decay is found as they are taken, and only the stored row's
    // decay is found after the read.
    wire forward_match_s3 = write_s5 & (row_s5 == row_s3);

    always @(posedge stage_clock[4]) begin
        row_s4           <= row_s3;
        half_s4          <= half_s3;
        live_s4          <= live_rows_s3[row_s3[1:0]];
        stored_s4        <= read_data[WIDTH-1:0];
        forward_hit_s4   <= forward_hit_s3 | forward_match_s3;
        forward_s4       <= forward_match_s3 ? row_data_s5[47:0] : forward_s3;
        forward_shift_s4 <= forward_match_s3 ? shift_select(epoch_s3 - row_data_s5[STAMP +: 9]) : forward_shift_s3;
        chain_s4         <= stage_valid[4] & in_window_s4 & (row_s4 == row_s3);
        chain_shift_s4   <= shift_select(epoch_s3 - epoch_s4);
    end

    // Decay of the stored row
    // The stamp is compared with the fill's epoch and the five before it,
    // which gives the shift one-hot without a subtraction.
    wire [8:0] stored_stamp = stored_s4[STAMP +: 9];
    wire [6:0] stored_shift;

    assign stored_shift[0] = (stored_stamp == epoch_s4);

    genvar back;
    generate
        for (back = 1; back <= 5; back = back + 1) begin : g_back
            assign stored_shift[back] = (stored_stamp == past_epochs_s4[9*(back - 1) +: 9]);
        end
    endgenerate

    assign stored_shift[6] = ~|stored_shift[5:0];

    // Row before this fill
    // A row without either period flag was last written at least 128
    // epochs ago and reads as zero.
    wire [47:0] source = chain_s4 ? row_data_s5[47:0] : (forward_hit_s4 ? forward_s4 : (live_s4 ? stored_s4[47:0] : 48'd0));
    wire [6:0]  shift  = chain_s4 ? chain_shift_s4 : (forward_hit_s4 ? forward_shift_s4 : stored_shift);

    // Decay and bump
    wire [47:0] bumped;

    genvar value;
    generate
        for (value = 0; value < 8; value = value + 1) begin : g_value
            wire [5:0] level   = decay(source[6*value +: 6], shift);
            wire [6:0] raised  = {1'b0, level} + {1'b0, bump_s4};
            wire       touched = (half_s4 == value[2]);

            assign bumped[6*value +: 6] = !touched ? level : (raised[6] ? 6'd63 : raised[5:0]);
        end
    endgenerate

    // Edge 5
    always @(posedge stage_clock[5]) begin
        row_s5       <= row_s4;
        half_s5      <= half_s4;
        row_data_s5  <= {epoch_s4, bumped};
    end

    // Window half after the fill
    assign values_s5 = half_s5 ? row_data_s5[47:24] : row_data_s5[23:0];

endmodule
