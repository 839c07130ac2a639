// Types shared by the transmit units.
package dl_tx_pkg;

  // A piece is the part of one frame placed in one output cycle. Piece A
  // starts in lane 0 and continues a frame, pieces B and C follow it.
  typedef enum logic [1:0] {
    PIECE_NONE,
    PIECE_DATA,
    PIECE_AFC,
    PIECE_NAC
  } piece_kind_t;

  typedef struct packed {
    piece_kind_t kind;
    logic [2:0]  start;        // lane of the first symbol
    logic        frame_class;
    logic [7:0]  remaining;    // frame symbols still to send, EOF and CRC included
    logic [2:0]  length_low;   // payload length modulo 8
    logic        fresh;        // starts with the SOF
    logic        cut;          // only the EOF and the inverted CRC are left
    logic [4:0]  seq;          // of the EOF or the AFC
    logic [7:0]  credit;       // AFC only
    logic [15:0] crc;          // AFC only
  } piece_t;

endpackage
