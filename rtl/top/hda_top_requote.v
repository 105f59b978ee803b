// ============================================================================
// hda_top_requote.v
// Requote queues, merge and east output buffer
// ============================================================================

module hda_top_requote #(
    parameter integer DEPTH = 12
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   req_valid,
    input  wire [255:0] req_data,

    output wire         rq_tvalid,
    input  wire         rq_tready,
    output wire [127:0] rq_tdata,
    output wire [15:0]  rq_tkeep,

    output reg  [3:0]   credit_return,
    output wire [1:0]   sent_requests
);

    // ------------------------------------------------------------------------
    // Slice queues
    // ------------------------------------------------------------------------
    // A request waits in its slice queue only when the merge cannot take it
    // in the cycle it arrives.
    wire [3:0]   head_valid;
    wire [255:0] head_data;
    wire [3:0]   take;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_slice
            localparam [1:0] SLICE = k;

            wire        queued;
            wire [63:0] queued_data;
            wire [63:0] arriving = {req_data[k*64+2 +: 62], SLICE};

            hda_top_fifo #(
                .WIDTH         (64),
                .DEPTH         (DEPTH),
                .POINTER_WIDTH (4)
            ) u_queue (
                .clk        (clk),
                .rst_n      (rst_n),
                .scan_en    (scan_en),
                .push       (req_valid[k] && !(take[k] && !queued)),
                .push_data  (arriving),
                .pop        (take[k] && queued),
                .head_valid (queued),
                .head_data  (queued_data)
            );

            assign head_valid[k]         = queued || req_valid[k];
            assign head_data[k*64 +: 64] = queued ? queued_data : arriving;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------
    reg  [1:0] turn;
    reg  [1:0] first_slice;
    reg  [1:0] second_slice;
    reg  [1:0] candidate;
    reg        first_found;
    reg        second_found;
    integer    step;

    // Round robin over the heads, two per beat
    always @* begin
        first_found  = 1'b0;
        second_found = 1'b0;
        first_slice  = turn;
        second_slice = turn;
        for (step = 0; step < 4; step = step + 1) begin
            candidate = turn + step[1:0];
            if (head_valid[candidate]) begin
                if (!first_found) begin
                    first_found = 1'b1;
                    first_slice = candidate;
                end else if (!second_found) begin
                    second_found = 1'b1;
                    second_slice = candidate;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------
    reg  [1:0]   entry_valid;
    reg          read_pointer;
    reg          write_pointer;
    reg          read_pointer_last;
    wire [255:0] entry_data;
    wire [1:0]   entry_double;
    wire [15:0]  entry_keep;

    // The merge sees only registered state, never rq_tready.
    wire       free  = !entry_valid[write_pointer];
    wire       write = free && first_found;

    assign take = {4{write}} & (((4'd1 << first_slice)) | ({4{second_found}} & (4'd1 << second_slice)));

    wire [127:0] beat = {second_found ? head_data[second_slice*64 +: 64] : 64'd0,
                         head_data[first_slice*64 +: 64]};

    always @(posedge clk) begin
        if (!rst_n) begin
            turn          <= 2'd0;
            write_pointer <= 1'b0;
            credit_return <= 4'd0;
        end else begin
            credit_return <= take;
            if (write) begin
                turn          <= (second_found ? second_slice : first_slice) + 2'd1;
                write_pointer <= !write_pointer;
            end
        end
    end

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_entry
            localparam [0:0] ENTRY = e;

            wire         entry_clk;
            reg  [127:0] data;
            reg  [8:0]   pair;

            hda_clock_gate u_gate (
                .clk         (clk),
                .enable      (write && (write_pointer == ENTRY)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data   <= beat;
                pair   <= {9{second_found}};
            end

            assign entry_data[e*128 +: 128] = data;
            assign entry_double[e]          = pair[8];
            assign entry_keep[e*8 +: 8]     = pair[7:0];
        end
    endgenerate

    // Ready path
    // rq_tready reaches only the read pointer and the two valid bits. The
    // pointer is kept in copies of each polarity, one pair for every eight
    // output bits, and the valid bits and the pair flag have output copies,
    // so that each output bit is a single gate from lightly loaded flops.
    wire transfer = (read_pointer ? entry_valid[1] : entry_valid[0]) & rq_tready;

    reg [17:0] show_upper;
    reg [17:0] show_lower;
    reg [1:0]  shown_valid;

    wire [1:0] valid_following;

    assign valid_following[0] = entry_valid[0] ? !(transfer && !read_pointer) : (write && !write_pointer);
    assign valid_following[1] = entry_valid[1] ? !(transfer && read_pointer) : (write && write_pointer);

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid  <= 2'b00;
            shown_valid  <= 2'b00;
            read_pointer <= 1'b0;
            show_upper   <= 18'h00000;
            show_lower   <= 18'h3FFFF;
        end else begin
            entry_valid  <= valid_following;
            shown_valid  <= valid_following;
            read_pointer <= read_pointer ^ transfer;
            show_upper   <= show_upper ^ {18{transfer}};
            show_lower   <= show_lower ^ {18{transfer}};
        end
    end

    assign rq_tvalid = (show_upper[17] & shown_valid[1]) | (show_lower[17] & shown_valid[0]);

    genvar c;
    generate
        for (c = 0; c < 16; c = c + 1) begin : g_output
            assign rq_tdata[c*8 +: 8] = ({8{show_upper[c]}} & entry_data[128+c*8 +: 8]) |
                                        ({8{show_lower[c]}} & entry_data[c*8 +: 8]);
        end
    endgenerate

    assign rq_tkeep = {({8{show_upper[16]}} & entry_keep[15:8]) | ({8{show_lower[16]}} & entry_keep[7:0]), 8'hFF};

    // ------------------------------------------------------------------------
    // Transfer count
    // ------------------------------------------------------------------------
    // A transfer shows as a move of the read pointer one cycle later, and the
    // sent entry is not rewritten before the following edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer_last <= 1'b0;
        end else begin
            read_pointer_last <= read_pointer;
        end
    end

    wire moved = read_pointer ^ read_pointer_last;

    assign sent_requests = moved ? (entry_double[read_pointer_last] ? 2'd2 : 2'd1) : 2'd0;

endmodule
