// ============================================================================
// hda_top_hedge.v
// Hedge monitor, report queues and north port
// ============================================================================

module hda_top_hedge #(
    parameter integer DEPTH = 14
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clearing,
    input  wire [7:0]   clear_row,

    input  wire [3:0]   pos_valid,
    input  wire [19:0]  pos_underlying,
    input  wire [183:0] pos_delta,
    input  wire [183:0] pos_gamma,
    input  wire [3:0]   pos_delta_sat,
    input  wire [3:0]   pos_gamma_sat,
    input  wire [95:0]  pos_threshold,

    output reg          hr_tvalid,
    input  wire         hr_tready,
    output wire [127:0] hr_tdata,

    output wire [3:0]   return_quiet,
    output reg  [3:0]   return_sent,
    output reg          sent_report,
    output wire         saturated
);

    // ------------------------------------------------------------------------
    // Lanes and report queues
    // ------------------------------------------------------------------------
    wire [3:0]   lane_saturated;
    wire [3:0]   head_valid;
    wire [395:0] head_data;
    wire [3:0]   pop;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slice
            wire        report_valid;
            wire [98:0] report;

            hda_top_hedge_lane u_lane (
                .clk            (clk),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .clearing       (clearing),
                .clear_row      (clear_row),
                .pos_valid      (pos_valid[k]),
                .pos_underlying (pos_underlying[k*5 +: 5]),
                .pos_delta      (pos_delta[k*46 +: 46]),
                .pos_gamma      (pos_gamma[k*46 +: 46]),
                .pos_delta_sat  (pos_delta_sat[k]),
                .pos_gamma_sat  (pos_gamma_sat[k]),
                .pos_threshold  (pos_threshold[k*24 +: 24]),
                .saturated      (lane_saturated[k]),
                .report_valid   (report_valid),
                .quiet          (return_quiet[k]),
                .report         (report)
            );

            hda_top_fifo #(
                .WIDTH         (99),
                .DEPTH         (DEPTH),
                .POINTER_WIDTH (4)
            ) u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (report_valid),
                .push_data  (report),
                .pop        (pop[k]),
                .head_valid (head_valid[k]),
                .head_data  (head_data[k*99 +: 99])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Report select
    // ------------------------------------------------------------------------
    // Round robin with a one-hot turn, so that the grant is two gate levels
    // from registers and only the wide data mux follows it.
    reg  [3:0] turn;
    wire [3:0] grant;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_grant
            localparam integer BEFORE1 = (g + 3) % 4;
            localparam integer BEFORE2 = (g + 2) % 4;
            localparam integer BEFORE3 = (g + 1) % 4;

            assign grant[g] = head_valid[g] && (turn[g] ||
                              (turn[BEFORE1] && !head_valid[BEFORE1]) ||
                              (turn[BEFORE2] && !head_valid[BEFORE2] && !head_valid[BEFORE1]) ||
                              (turn[BEFORE3] && !head_valid[BEFORE3] && !head_valid[BEFORE2] && !head_valid[BEFORE1]));
        end
    endgenerate

    wire found = |head_valid;

    wire [98:0] head = ({99{grant[0]}} & head_data[0 +: 99]) |
                       ({99{grant[1]}} & head_data[99 +: 99]) |
                       ({99{grant[2]}} & head_data[198 +: 99]) |
                       ({99{grant[3]}} & head_data[297 +: 99]);

    wire [1:0] chosen = {grant[3] | grant[2], grant[3] | grant[1]};

    // ------------------------------------------------------------------------
    // North report register
    // ------------------------------------------------------------------------
    reg  [15:0]  report_sequence;
    reg  [15:0]  following_sequence;
    reg  [116:0] report_data;
    wire         report_clk;
    // hr_tready only selects between values prepared from registers
    wire         load = !hr_tvalid || hr_tready;
    wire         next = load && found;

    assign pop = {4{next}} & grant;

    always @(posedge clk) begin
        if (!rst_n) begin
            hr_tvalid          <= 1'b0;
            turn               <= 4'b0001;
            report_sequence    <= 16'd0;
            following_sequence <= 16'd1;
            return_sent        <= 4'd0;
            sent_report        <= 1'b0;
        end else begin
            return_sent <= pop;
            sent_report <= hr_tvalid & hr_tready;
            if (load) begin
                hr_tvalid <= found;
            end
            if (next) begin
                turn               <= {grant[2:0], grant[3]};
                report_sequence    <= following_sequence;
                following_sequence <= following_sequence + 16'd1;
            end
        end
    end

    hda_clock_gate u_report_gate (
        .clk         (clk),
        .enable      (next),
        .test_enable (scan_en),
        .gated_clk   (report_clk)
    );

    // Report {sequence, gamma_sat, delta_sat, gamma, delta, underlying}
    always @(posedge report_clk) begin
        report_data <= {report_sequence, head[98:5], head[4:0], chosen};
    end

    assign hr_tdata = {11'd0, report_data};

    // ------------------------------------------------------------------------
    // Saturation event
    // ------------------------------------------------------------------------
    // The event is held for two core cycles, so that the slower register
    // clock samples it on one of its edges.
    reg saturated_now;
    reg saturated_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            saturated_now  <= 1'b0;
            saturated_last <= 1'b0;
        end else begin
            saturated_now  <= |lane_saturated;
            saturated_last <= saturated_now;
        end
    end

    assign saturated = saturated_now | saturated_last;

endmodule
