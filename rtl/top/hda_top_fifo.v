// ============================================================================
// hda_top_fifo.v
// Result queue with gated entry registers
// ============================================================================

module hda_top_fifo #(
    parameter integer WIDTH         = 64,
    parameter integer DEPTH         = 12,
    parameter integer POINTER_WIDTH = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data
);

    localparam integer             LAST_INDEX = DEPTH - 1;
    localparam [POINTER_WIDTH-1:0] LAST       = LAST_INDEX[POINTER_WIDTH-1:0];

    reg  [POINTER_WIDTH-1:0] write_pointer;
    reg  [POINTER_WIDTH-1:0] read_pointer;
    reg                      occupied;
    reg  [POINTER_WIDTH:0]   count;
    wire [WIDTH*DEPTH-1:0]   entries;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    wire [POINTER_WIDTH-1:0] write_following = (write_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
    wire [POINTER_WIDTH-1:0] read_following  = (read_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
    wire [POINTER_WIDTH:0]   count_up        = count + 1'b1;
    wire [POINTER_WIDTH:0]   count_down      = count - 1'b1;
    wire                     last_one        = (count == {{POINTER_WIDTH{1'b0}}, 1'b1});

    // The pop comes late in the cycle, so it only selects prepared values.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer  <= {POINTER_WIDTH{1'b0}};
            count         <= {(POINTER_WIDTH+1){1'b0}};
            occupied      <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_following;
            end
            if (pop) begin
                read_pointer <= read_following;
                count        <= push ? count : count_down;
                occupied     <= push || !last_one;
            end else begin
                count    <= push ? count_up : count;
                occupied <= push || occupied;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            hda_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && (write_pointer == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= push_data;
            end

            assign entries[e*WIDTH +: WIDTH] = data;
        end
    endgenerate

    assign head_valid = occupied;
    assign head_data  = entries[read_pointer*WIDTH +: WIDTH];

endmodule
