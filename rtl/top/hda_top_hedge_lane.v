// ============================================================================
// hda_top_hedge_lane.v
// Threshold check of one slice's positions
// ============================================================================

module hda_top_hedge_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        clearing,
    input  wire [7:0]  clear_row,

    input  wire        pos_valid,
    input  wire [4:0]  pos_underlying,
    input  wire [45:0] pos_delta,
    input  wire [45:0] pos_gamma,
    input  wire        pos_delta_sat,
    input  wire        pos_gamma_sat,
    input  wire [23:0] pos_threshold,

    output wire        saturated,
    output wire        report_valid,
    output wire        quiet,
    output wire [98:0] report
);

    // Update record {threshold, gamma_sat, delta_sat, gamma, delta, underlying}
    localparam integer RECORD = 123;

    reg  [6:1]        valid;
    reg  [RECORD-1:0] update1;
    reg  [RECORD-1:0] update2;
    reg  [RECORD-1:0] update3;
    reg  [RECORD-1:0] update4;
    reg  [98:0]       update5;
    reg  [50:0]       update6;
    reg  [45:0]       reported3;
    reg  [46:0]       change_other4;
    reg  [46:0]       change_previous4;
    reg               same_previous4;
    reg               sent5;
    reg               sent6;
    wire [45:0]       read_data;
    wire              sent;

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= 6'd0;
            sent5 <= 1'b0;
            sent6 <= 1'b0;
        end else begin
            valid <= {valid[5:1], pos_valid};
            sent5 <= sent;
            sent6 <= sent5;
        end
    end

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------
    wire [6:1] stage_clk;
    wire [5:0] stage_enable = {valid[5:1], pos_valid};

    genvar s;
    generate
        for (s = 1; s <= 6; s = s + 1) begin : g_stage
            hda_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_enable[s-1]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk[s])
            );
        end
    endgenerate

    always @(posedge stage_clk[1]) begin
        update1 <= {pos_threshold, pos_gamma_sat, pos_delta_sat, pos_gamma, pos_delta, pos_underlying};
    end

    always @(posedge stage_clk[2]) begin
        update2 <= update1;
    end

    always @(posedge stage_clk[3]) begin
        update3   <= update2;
        reported3 <= read_data;
    end

    // ------------------------------------------------------------------------
    // Last reported value with forwarding
    // ------------------------------------------------------------------------
    // The bank is read on the edge after arrival and written four edges
    // after arrival, so the three younger updates are forwarded. The newest
    // one, in stage 4, is resolved one cycle later by choosing between two
    // precomputed changes, which keeps its decision loop to one mux.
    wire [4:0]  underlying3 = update3[4:0];
    wire [45:0] delta3      = update3[50:5];
    wire [4:0]  underlying4 = update4[4:0];
    wire [45:0] delta4      = update4[50:5];
    wire [4:0]  underlying5 = update5[4:0];
    wire [45:0] delta5      = update5[50:5];
    wire [4:0]  underlying6 = update6[4:0];
    wire [45:0] delta6      = update6[50:5];

    wire        match5 = valid[5] && sent5 && (underlying5 == underlying3);
    wire        match6 = valid[6] && sent6 && (underlying6 == underlying3);

    // Each candidate is subtracted in parallel and the choice is made last,
    // because a subtract behind the forward mux does not fit the cycle.
    wire [46:0] wide3         = {delta3[45], delta3};
    wire [46:0] change_bank   = wide3 - {reported3[45], reported3};
    wire [46:0] change_fifth  = wide3 - {delta5[45], delta5};
    wire [46:0] change_sixth  = wide3 - {delta6[45], delta6};
    wire [46:0] change_other  = match5 ? change_fifth :
                                match6 ? change_sixth :
                                         change_bank;

    always @(posedge stage_clk[4]) begin
        update4          <= update3;
        change_other4    <= change_other;
        change_previous4 <= wide3 - {delta4[45], delta4};
        same_previous4   <= valid[4] && (underlying4 == underlying3);
    end

    // ------------------------------------------------------------------------
    // Threshold compare
    // ------------------------------------------------------------------------
    wire [47:0] limit = {9'd0, update4[122:99], 15'd0};

    wire [47:0] other_wide     = {change_other4[46], change_other4};
    wire [47:0] previous_wide  = {change_previous4[46], change_previous4};
    wire [47:0] other_above    = other_wide - limit;
    wire [47:0] other_below    = 48'd0 - other_wide - limit;
    wire [47:0] previous_above = previous_wide - limit;
    wire [47:0] previous_below = 48'd0 - previous_wide - limit;
    wire        other_moved    = !other_above[47] || !other_below[47];
    wire        previous_moved = !previous_above[47] || !previous_below[47];

    assign sent = valid[4] && ((same_previous4 && sent5) ? previous_moved : other_moved);

    always @(posedge stage_clk[5]) begin
        update5 <= update4[98:0];
    end

    always @(posedge stage_clk[6]) begin
        update6 <= update5[50:0];
    end

    // ------------------------------------------------------------------------
    // Last-reported bank
    // ------------------------------------------------------------------------
    wire clear_write = clearing && (clear_row[7:5] == 3'd0);

    hda_rf_32x46 u_bank (
        .clk           (clk),
        .read_enable   (valid[1]),
        .read_address  (update1[4:0]),
        .read_data     (read_data),
        .write_enable  (sent || clear_write),
        .write_address (clearing ? clear_row[4:0] : underlying4),
        .write_data    (clearing ? 46'd0 : delta4),
        .write_mask    ({46{1'b1}})
    );

    assign saturated    = valid[1] && (update1[97] || update1[98]);
    assign report_valid = valid[5] && sent5;
    assign quiet        = valid[5] && !sent5;
    assign report       = update5;

endmodule
