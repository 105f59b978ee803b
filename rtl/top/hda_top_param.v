// ============================================================================
// hda_top_param.v
// Parameter table copies, lookup and commit
// ============================================================================

module hda_top_param (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [1:0]  lookup_valid,
    input  wire [6:0]  lookup_underlying0,
    input  wire [6:0]  lookup_underlying1,
    output wire [63:0] param0,
    output wire [63:0] param1,

    input  wire        commit_request,
    input  wire [6:0]  commit_address,
    input  wire [63:0] commit_data,
    output wire        commit_start,

    input  wire        clearing,
    input  wire [7:0]  clear_row
);

    reg         commit_seen;
    reg         commit_pending;
    reg         commit_go;
    reg  [1:0]  read_done;
    reg  [6:0]  commit_row;
    reg  [63:0] commit_word;
    wire        commit_clk;

    // ------------------------------------------------------------------------
    // Commit sequence
    // ------------------------------------------------------------------------
    // The request is high for one AXI4-Lite cycle, two core cycles, so only
    // its rising edge starts a commit. The fill readies fall for the cycle
    // after the start, which leaves both lookup ports idle for the write.
    assign commit_start = commit_request & ~commit_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            commit_seen    <= 1'b0;
            commit_pending <= 1'b0;
            commit_go      <= 1'b0;
            read_done      <= 2'b00;
        end else begin
            commit_seen    <= commit_request;
            commit_pending <= commit_start;
            commit_go      <= commit_pending;
            read_done      <= lookup_valid;
        end
    end

    // The word is copied at the start, so that a register reset on the other
    // side can never split it.
    hda_clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (commit_start),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
    );

    always @(posedge commit_clk) begin
        commit_row  <= commit_address;
        commit_word <= commit_data;
    end

    // ------------------------------------------------------------------------
    // Table copies
    // ------------------------------------------------------------------------
    wire        clear_write = clearing & ~clear_row[7];
    wire        write       = commit_go | clear_write;
    wire [63:0] write_word  = clearing ? 64'd0 : commit_word;
    wire [6:0]  write_row   = clearing ? clear_row[6:0] : commit_row;

    hda_top_param_copy u_copy0 (
        .clk            (clk),
        .scan_en        (scan_en),
        .lookup         (lookup_valid[0]),
        .lookup_row     (lookup_underlying0),
        .read_done      (read_done[0]),
        .write          (write),
        .write_row      (write_row),
        .write_word     (write_word),
        .param          (param0)
    );

    hda_top_param_copy u_copy1 (
        .clk            (clk),
        .scan_en        (scan_en),
        .lookup         (lookup_valid[1]),
        .lookup_row     (lookup_underlying1),
        .read_done      (read_done[1]),
        .write          (write),
        .write_row      (write_row),
        .write_word     (write_word),
        .param          (param1)
    );

endmodule
