// ============================================================================
// hda_top_counters.v
// Event counters read over AXI4-Lite
// ============================================================================

module hda_top_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  fills_accepted,
    input  wire [1:0]  requotes_sent,
    input  wire        report_sent,
    input  wire        greeks_accepted,
    output reg  [31:0] fills,
    output reg  [31:0] requotes,
    output reg  [31:0] reports,
    output reg  [31:0] greeks
);

    always @(posedge clk) begin
        if (!rst_n) begin
            fills    <= 32'd0;
            requotes <= 32'd0;
            reports  <= 32'd0;
            greeks   <= 32'd0;
        end else begin
            fills    <= fills + {31'd0, fills_accepted[0]} + {31'd0, fills_accepted[1]};
            requotes <= requotes + {30'd0, requotes_sent};
            reports  <= reports + {31'd0, report_sent};
            greeks   <= greeks + {31'd0, greeks_accepted};
        end
    end

endmodule
