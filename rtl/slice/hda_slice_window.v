// ============================================================================
// hda_slice_window.v
// Window placement and bank addresses
// ============================================================================

module hda_slice_window #(
    parameter integer WINDOW = 16
) (
    input  wire [4:0]  underlying_s2,
    input  wire [6:0]  index_s2,
    input  wire        valid_s2,
    input  wire        gwr_valid_s2,
    input  wire        clear_s2,
    input  wire [9:0]  write_address_s2,

    output wire [4:0]  first_s2,
    output wire [3:0]  in_window_s2,
    output wire [3:0]  greeks_enable,
    output wire [3:0]  greeks_write,
    output wire [31:0] greeks_address,
    output wire [27:0] intensity_row_s2,
    output wire [3:0]  intensity_half_s2
);

    localparam integer WORDS = WINDOW / 4;
    localparam integer LEAD  = WINDOW / 2 - 2;
    localparam integer LAST  = 32 - WORDS;

    // First word of the window
    wire [6:0] offset   = index_s2 - LEAD[6:0];
    wire       at_start = (index_s2 < LEAD[6:0]);
    wire       at_end   = (offset[6:2] > LAST[4:0]);

    assign first_s2 = at_start ? 5'd0 : (at_end ? LAST[4:0] : offset[6:2]);

    // Per-bank word, Greeks row and intensity row
    wire writing = gwr_valid_s2 | clear_s2;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [1:0] slot = bank[1:0] - first_s2[1:0];
            wire [4:0] word = first_s2 + {3'd0, slot};
            wire       write_here = clear_s2 | (gwr_valid_s2 & (write_address_s2[1:0] == bank[1:0]));

            assign in_window_s2[bank]      = ({1'b0, slot} < WORDS[2:0]);
            assign greeks_enable[bank]     = (valid_s2 & in_window_s2[bank]) | write_here;
            assign greeks_write[bank]      = write_here;
            assign greeks_address[8*bank +: 8] = writing ? write_address_s2[9:2] : {underlying_s2, word[4:2]};
            assign intensity_row_s2[7*bank +: 7] = {underlying_s2, word[4:3]};
            assign intensity_half_s2[bank] = word[2];
        end
    endgenerate

endmodule
