// ============================================================================
// hda_top_fill_queue.v
// Per-slice fill queue with late parameter words
// ============================================================================

module hda_top_fill_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        push_first,
    input  wire [45:0] push_first_data,
    input  wire        push_second,
    input  wire [45:0] push_second_data,
    input  wire        pop,
    output wire [1:0]  first_entry,
    output wire [1:0]  second_entry,
    output wire [2:0]  count,
    output wire        head_valid,
    output wire [1:0]  head_entry,
    output wire [45:0] head_data,

    input  wire        param_write_a,
    input  wire [1:0]  param_entry_a,
    input  wire [63:0] param_data_a,
    input  wire        param_write_b,
    input  wire [1:0]  param_entry_b,
    input  wire [63:0] param_data_b,
    input  wire [1:0]  param_read_entry,
    output wire [63:0] param_read_data
);

    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   occupancy;
    wire [183:0] fill_entries;
    wire [255:0] param_entries;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------
    // Both pushes of a cycle keep arrival order, the first at the write pointer.
    assign first_entry  = write_pointer;
    assign second_entry = write_pointer + {1'b0, push_first};

    wire [1:0] push_count = {1'b0, push_first} + {1'b0, push_second};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            occupancy     <= 3'd0;
        end else begin
            write_pointer <= write_pointer + push_count;
            read_pointer  <= read_pointer + {1'b0, pop};
            occupancy     <= occupancy + {1'b0, push_count} - {2'b00, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            localparam [1:0] INDEX = e;

            wire        fill_write_first  = push_first && (first_entry == INDEX);
            wire        fill_write_second = push_second && (second_entry == INDEX);
            wire        param_write_first = param_write_a && (param_entry_a == INDEX);
            wire        param_write_other = param_write_b && (param_entry_b == INDEX);
            wire        fill_clk;
            wire        param_clk;
            reg  [45:0] fill;
            reg  [63:0] param;

            hda_clock_gate u_fill_gate (
                .clk         (clk),
                .enable      (fill_write_first | fill_write_second),
                .test_enable (scan_en),
                .gated_clk   (fill_clk)
            );

            hda_clock_gate u_param_gate (
                .clk         (clk),
                .enable      (param_write_first | param_write_other),
                .test_enable (scan_en),
                .gated_clk   (param_clk)
            );

            always @(posedge fill_clk) begin
                fill <= fill_write_first ? push_first_data : push_second_data;
            end

            always @(posedge param_clk) begin
                param <= param_write_first ? param_data_a : param_data_b;
            end

            assign fill_entries[e*46 +: 46]  = fill;
            assign param_entries[e*64 +: 64] = param;
        end
    endgenerate

    assign count           = occupancy;
    assign head_valid      = (occupancy != 3'd0);
    assign head_entry      = read_pointer;
    assign head_data       = fill_entries[read_pointer*46 +: 46];
    assign param_read_data = param_entries[param_read_entry*64 +: 64];

endmodule
