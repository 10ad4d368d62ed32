// Craton-GMP shared sizes and codes
package craton_pkg;

  // Sizing parameter, set once after the first synthesis
  localparam int ADAPT_BLOCKS = 4;

  localparam int CAUI_LANES = 4;
  localparam int PCS_LANES = 20;
  localparam int CAUI_WIDTH = 160;
  localparam int PCS_WIDTH = 32;
  localparam int BLOCK_WIDTH = 66;
  localparam int GMP_WIDTH = 128;

  // Deskew store: 25 blocks per logical lane, four SRAMs of 128 rows
  localparam int DESKEW_DEPTH = 25;
  localparam int DESKEW_RAMS = 4;

  // FIFO: 256 words of 128 bits in two banks of two 64-bit SRAMs
  localparam int FIFO_WORDS = 256;

  // ODU4 frame as seen at the line port
  localparam int FRAME_ROWS = 4;
  localparam int ROW_WORDS = 239;
  localparam int FRAME_WORDS = 956;
  localparam int PAYLOAD_WORDS = 950;

  // Register reset values
  localparam logic [13:0] AM_SPACING_RESET = 14'd16383;
  localparam logic [9:0] CM_BASE_RESET = 10'd941;
  localparam logic [9:0] CM_MIN_RESET = 10'd935;
  localparam logic [9:0] CM_MAX_RESET = 10'd947;
  localparam logic [2:0] LOOP_SHIFT_RESET = 3'd3;
  localparam logic [7:0] FILL_WINDOW_RESET = 8'd40;
  localparam logic [8:0] FILL_CENTRE = 9'd128;

  // Alignment marker bytes M0, M1, M2 by logical lane (IEEE 802.3 clause 82,
  // table 82-2); lane L is MARKER_TABLE[24*L +: 24]
  localparam logic [24*PCS_LANES-1:0] MARKER_TABLE = {
    24'hC0F0E5, 24'h5F662A, 24'hADD6B7, 24'hC4314C, 24'h3536CD,
    24'h83C7CA, 24'h1AF8BD, 24'h5CB9B2, 24'hB99155, 24'hFD6C99,
    24'h68C9FB, 24'hA02476, 24'h7B4566, 24'h9A4A26, 24'hDD14C2,
    24'hF50709, 24'h4D957B, 24'h594BE8, 24'h9D718E, 24'hC16821
  };

  // Sync headers, bit 0 first on the wire
  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  // Block type fields
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_ORDERED_SET = 8'h4B;

endpackage
