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
    reg  [98:0]       update3;
    reg  [98:0]       update4;
    reg  [98:0]       update5;
    reg  [50:0]       update6;
    reg  [45:0]       reported3;
    reg               moved_previous4;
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

    // Threshold bounds, exact on 48 bits
    wire [47:0] limit2 = {9'd0, update2[122:99], 15'd0};
    wire [47:0] wide2  = {{2{update2[50]}}, update2[50:5]};

    reg  [47:0] above3;
    reg  [47:0] below3;

    always @(posedge stage_clk[3]) begin
        update3   <= update2[98:0];
        reported3 <= read_data;
        above3    <= wide2 - limit2;
        below3    <= 48'd0 - wide2 - limit2;
    end

    // ------------------------------------------------------------------------
    // Last reported value with forwarding
    // ------------------------------------------------------------------------
    // The bank is read on the edge after arrival and written four edges
    // after arrival, so the three younger updates are forwarded. Each
    // candidate is compared with the threshold in parallel and only the
    // one-bit results are chosen, because a subtract and compare behind the
    // forward mux do not fit the cycle. The newest candidate, in stage 4, is
    // resolved one cycle later, which keeps the decision loop to one mux.
    wire [4:0]  underlying3 = update3[4:0];
    wire [4:0]  underlying4 = update4[4:0];
    wire [45:0] delta4      = update4[50:5];
    wire [4:0]  underlying5 = update5[4:0];
    wire [45:0] delta5      = update5[50:5];
    wire [4:0]  underlying6 = update6[4:0];
    wire [45:0] delta6      = update6[50:5];

    wire        match5 = valid[5] && sent5 && (underlying5 == underlying3);
    wire        match6 = valid[6] && sent6 && (underlying6 == underlying3);


    // |D - R| >= L is checked as (D - L) - R >= 0 or R + (-D - L) >= 0, with
    // both D terms registered a stage early, so each candidate needs one adder.
    function automatic moved;
        input [47:0] reported_above;
        input [47:0] reported_below;
        input [45:0] reported;
        reg   [47:0] wide;
        reg   [47:0] above;
        reg   [47:0] below;
        begin
            wide  = {{2{reported[45]}}, reported};
            above = reported_above - wide;
            below = reported_below + wide;
            moved = !above[47] || !below[47];
        end
    endfunction

    // Each candidate's result and match is registered on its own, so the
    // compares cannot be shared behind an operand mux.
    reg moved_bank4;
    reg moved_fifth4;
    reg moved_sixth4;
    reg match_fifth4;
    reg match_sixth4;

    always @(posedge stage_clk[4]) begin
        update4         <= update3;
        moved_bank4     <= moved(above3, below3, reported3);
        moved_fifth4    <= moved(above3, below3, delta5);
        moved_sixth4    <= moved(above3, below3, delta6);
        match_fifth4    <= match5;
        match_sixth4    <= match6;
        moved_previous4 <= moved(above3, below3, delta4);
        same_previous4  <= valid[4] && (underlying4 == underlying3);
    end

    wire moved_other4 = match_fifth4 ? moved_fifth4 :
                        match_sixth4 ? moved_sixth4 :
                                       moved_bank4;

    assign sent = valid[4] && ((same_previous4 && sent5) ? moved_previous4 : moved_other4);

    always @(posedge stage_clk[5]) begin
        update5 <= update4;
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
