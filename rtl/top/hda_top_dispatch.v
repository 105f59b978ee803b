// ============================================================================
// hda_top_dispatch.v
// Fill dispatch, slice queues, credits and readies
// ============================================================================

module hda_top_dispatch #(
    parameter integer REQUOTE_CREDITS = 12,
    parameter integer HEDGE_CREDITS   = 14
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         fill_open,
    input  wire         commit_start,

    output reg          fill0_tready,
    output reg          fill1_tready,
    input  wire [1:0]   ingress_valid,
    input  wire [6:0]   ingress0_underlying,
    input  wire [6:0]   ingress0_index,
    input  wire [23:0]  ingress0_quantity,
    input  wire [6:0]   ingress1_underlying,
    input  wire [6:0]   ingress1_index,
    input  wire [23:0]  ingress1_quantity,
    input  wire [63:0]  param0,
    input  wire [63:0]  param1,

    input  wire         greeks_valid,
    input  wire [1:0]   greeks_slice,

    input  wire [3:0]   requote_return,
    input  wire [3:0]   hedge_return_quiet,
    input  wire [3:0]   hedge_return_sent,

    output wire [3:0]   slice_fill_valid,
    output wire [183:0] slice_fill,
    output wire [255:0] slice_param
);

    localparam [1:0] FROM_QUEUE  = 2'd0;
    localparam [1:0] FROM_FIRST  = 2'd1;
    localparam [1:0] FROM_SECOND = 2'd2;

    localparam [4:0] REQUOTE_FULL = REQUOTE_CREDITS[4:0];
    localparam [4:0] HEDGE_FULL   = HEDGE_CREDITS[4:0];

    // ------------------------------------------------------------------------
    // Sequence numbers
    // ------------------------------------------------------------------------
    reg  [9:0] sequence_next;
    wire [9:0] sequence_first  = sequence_next;
    wire [9:0] sequence_second = sequence_next + {9'd0, ingress_valid[0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            sequence_next <= 10'd0;
        end else begin
            sequence_next <= sequence_next + {9'd0, ingress_valid[0]} + {9'd0, ingress_valid[1]};
        end
    end

    // Fill record {sequence, quantity, index, underlying within the slice}
    wire [45:0] record_first  = {sequence_first, ingress0_quantity, ingress0_index, ingress0_underlying[6:2]};
    wire [45:0] record_second = {sequence_second, ingress1_quantity, ingress1_index, ingress1_underlying[6:2]};

    wire [1:0]  slice_first  = ingress0_underlying[1:0];
    wire [1:0]  slice_second = ingress1_underlying[1:0];

    // ------------------------------------------------------------------------
    // Parameter destinations
    // ------------------------------------------------------------------------
    // A queued fill gets its parameter word two cycles after its queue
    // write, when the word has left the table's read register.
    wire [3:0] push_first;
    wire [3:0] push_second;
    wire [7:0] first_entry;
    wire [7:0] second_entry;

    reg        destination_first_valid;
    reg  [1:0] destination_first_slice;
    reg  [1:0] destination_first_entry;
    reg        destination_second_valid;
    reg  [1:0] destination_second_slice;
    reg  [1:0] destination_second_entry;
    reg        write_first_valid;
    reg  [1:0] write_first_slice;
    reg  [1:0] write_first_entry;
    reg        write_second_valid;
    reg  [1:0] write_second_slice;
    reg  [1:0] write_second_entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            destination_first_valid  <= 1'b0;
            destination_second_valid <= 1'b0;
            write_first_valid        <= 1'b0;
            write_second_valid       <= 1'b0;
        end else begin
            destination_first_valid  <= |push_first;
            destination_second_valid <= |push_second;
            write_first_valid        <= destination_first_valid;
            write_second_valid       <= destination_second_valid;
        end
    end

    always @(posedge clk) begin
        destination_first_slice  <= slice_first;
        destination_first_entry  <= first_entry[slice_first*2 +: 2];
        destination_second_slice <= slice_second;
        destination_second_entry <= second_entry[slice_second*2 +: 2];
        write_first_slice        <= destination_first_slice;
        write_first_entry        <= destination_first_entry;
        write_second_slice       <= destination_second_slice;
        write_second_entry       <= destination_second_entry;
    end

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------
    wire [2:0] in_flight = {2'b00, fill0_tready} + {2'b00, fill1_tready};
    wire [3:0] fits;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slice
            localparam [1:0] SLICE = k;

            wire        for_first  = ingress_valid[0] && (slice_first == SLICE);
            wire        for_second = ingress_valid[1] && (slice_second == SLICE);
            wire        greeks     = greeks_valid && (greeks_slice == SLICE);

            reg  [4:0]  requote_credit;
            reg  [4:0]  hedge_credit;
            reg         credit;

            wire        queued;
            wire [1:0]  head_entry;
            wire [45:0] head_data;
            wire [2:0]  count;
            wire [63:0] queued_param;

            reg         fill_valid;
            reg  [45:0] fill;
            reg  [1:0]  fill_source;
            reg  [1:0]  fill_entry;
            reg  [1:0]  param_source;
            reg  [1:0]  param_entry;
            wire        issue_clk;

            // Issue
            // Greeks writes go first, then the oldest fill, while credits last.
            wire        issue         = !greeks && credit && (queued || for_first || for_second);
            wire        bypass        = issue && !queued;
            wire        bypass_first  = bypass && for_first;
            wire        bypass_second = bypass && !for_first;
            wire        pop           = issue && queued;

            assign push_first[k]  = for_first && !bypass_first;
            assign push_second[k] = for_second && !bypass_second;

            wire [1:0]  source = queued    ? FROM_QUEUE :
                                 for_first ? FROM_FIRST :
                                             FROM_SECOND;
            wire [45:0] record = queued    ? head_data :
                                 for_first ? record_first :
                                             record_second;

            hda_top_fill_queue u_queue (
                .clk              (clk),
                .rst_n            (rst_n),
                .scan_en          (scan_en),
                .push_first       (push_first[k]),
                .push_first_data  (record_first),
                .push_second      (push_second[k]),
                .push_second_data (record_second),
                .pop              (pop),
                .first_entry      (first_entry[k*2 +: 2]),
                .second_entry     (second_entry[k*2 +: 2]),
                .count            (count),
                .head_valid       (queued),
                .head_entry       (head_entry),
                .head_data        (head_data),
                .param_write_a    (write_first_valid && (write_first_slice == SLICE)),
                .param_entry_a    (write_first_entry),
                .param_data_a     (param0),
                .param_write_b    (write_second_valid && (write_second_slice == SLICE)),
                .param_entry_b    (write_second_entry),
                .param_data_b     (param1),
                .param_read_entry (param_entry),
                .param_read_data  (queued_param)
            );

            // Queue room
            // Every arriving fill that is not issued stays in the queue, so
            // the count after this edge is the count plus arrivals less one
            // issue. The queue has room when it can also take one fill from
            // each input on the next edge. Both outcomes are compared ahead
            // of the late issue.
            wire [3:0] held = {1'b0, count} + {3'd0, for_first} + {3'd0, for_second} + {1'b0, in_flight};

            assign fits[k] = issue ? (held <= 4'd3) : (held <= 4'd2);

            // Credits
            // The nonzero flag is kept in its own register to take the
            // counters off the issue path.
            wire [4:0] requote_following = requote_credit - {4'd0, issue} + {4'd0, requote_return[k]};
            wire [4:0] hedge_following   = hedge_credit - {4'd0, issue} + {4'd0, hedge_return_quiet[k]} + {4'd0, hedge_return_sent[k]};

            always @(posedge clk) begin
                if (!rst_n) begin
                    requote_credit <= REQUOTE_FULL;
                    hedge_credit   <= HEDGE_FULL;
                    credit         <= 1'b1;
                end else begin
                    requote_credit <= requote_following;
                    hedge_credit   <= hedge_following;
                    credit         <= (requote_following != 5'd0) && (hedge_following != 5'd0);
                end
            end

            // Issue register
            always @(posedge clk) begin
                if (!rst_n) begin
                    fill_valid <= 1'b0;
                end else begin
                    fill_valid <= issue;
                end
            end

            hda_clock_gate u_issue_gate (
                .clk         (clk),
                .enable      (issue),
                .test_enable (scan_en),
                .gated_clk   (issue_clk)
            );

            always @(posedge issue_clk) begin
                fill <= record;
            end

            // Parameter word one cycle behind the fill
            always @(posedge clk) begin
                fill_source  <= source;
                fill_entry   <= head_entry;
                param_source <= fill_source;
                param_entry  <= fill_entry;
            end

            // Parameter word register beside the slice
            // The tables and the queues lie up to a band's length from the
            // slice, so the selected word is registered once more here and
            // reaches the slice while its fill is in stage 3.
            reg [63:0] param_word;

            always @(posedge clk) begin
                param_word <= (param_source == FROM_FIRST)  ? param0 :
                              (param_source == FROM_SECOND) ? param1 :
                                                              queued_param;
            end

            assign slice_fill_valid[k]      = fill_valid;
            assign slice_fill[k*46 +: 46]   = fill;
            assign slice_param[k*64 +: 64]  = param_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fill readies
    // ------------------------------------------------------------------------
    // Ready cannot see which slice the next fill takes, so every queue must
    // hold the fills that may be accepted on the next two edges. Both readies
    // open and close together: a backlog left in one slice's queue then
    // drains while both inputs wait, and neither input waits on the other.
    wire       room = &fits;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill0_tready <= 1'b0;
            fill1_tready <= 1'b0;
        end else begin
            fill0_tready <= fill_open && !commit_start && room;
            fill1_tready <= fill_open && !commit_start && room;
        end
    end

endmodule
