// Shared sizes and symbol codes of the Winkle-DL data link layer.
package dl_pkg;

  // LINK
  localparam int LANES = 8;
  localparam int SYMBOL_BITS = 17;
  localparam int LINK_BITS = LANES * SYMBOL_BITS;
  localparam int SEQ_BITS = 5;
  localparam int CREDIT_BITS = 8;

  // FRAMES AND BUFFERS
  localparam int FRAME_SYMBOLS_MAX = 144;
  localparam int WORD_SYMBOLS = 8;
  localparam int WORD_BITS = 128;
  localparam int SLOT_WORDS = 18;
  localparam int BUFFER_WORDS = 256;
  localparam int RX_SLOTS = 14;

  // SCAN CHAINS BY CLOCK
  localparam int SCAN_CHAINS_DL = 20;
  localparam int SCAN_CHAINS_CFG = 2;
  localparam int SCAN_CHAINS_FAB = 2;
  localparam int SCAN_CHAINS = SCAN_CHAINS_DL + SCAN_CHAINS_CFG + SCAN_CHAINS_FAB;

  // CONTROL SYMBOL KINDS (bits 15:12 when bit 16 is set)
  localparam logic [3:0] KIND_IDLE = 4'h0;
  localparam logic [3:0] KIND_SOF = 4'h1;
  localparam logic [3:0] KIND_EOF = 4'h2;
  localparam logic [3:0] KIND_AFC = 4'h3;
  localparam logic [3:0] KIND_NAC = 4'h4;
  localparam logic [3:0] KIND_INIT = 4'h5;

  // CRC-16, polynomial x^16 + x^15 + x^2 + 1
  localparam logic [15:0] CRC_POLY = 16'h8005;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // One symbol's 16 bits into the CRC, most significant bit first
  function automatic logic [15:0] crc16_symbol(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (next[15] ^ data[bit_index]) begin
        next = {next[14:0], 1'b0} ^ CRC_POLY;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

endpackage
