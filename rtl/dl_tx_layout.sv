// Expands the pieces chosen for an output cycle into lane controls, over the macro read time.
module dl_tx_layout
  import dl_pkg::*;
  import dl_tx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // CHOSEN CYCLE
  input  logic                              init,
  input  logic                              init_seen,
  input  piece_t [2:0]                      pieces,
  input  logic [1:0]                        reads,          // a word of the class is read for this cycle

  // PLACEMENT, TWO CYCLES LATER
  output logic [1:0]                        word_arrives,
  output logic [1:0][2:0]                   rotate_new,
  output logic [2:0]                        resume_shift,
  output logic [LANES-1:0]                  lane_payload,
  output logic [LANES-1:0]                  lane_class,
  output logic [LANES-1:0]                  lane_new,
  output logic [LANES-1:0][SYMBOL_BITS-1:0] lane_symbol,

  // CRC, SAME CYCLE AS PLACEMENT
  output logic [2:0][LANES-1:0]             covered,
  output logic [2:0]                        fresh,
  output logic [2:0]                        piece_class,
  output logic [2:0][2:0]                   start_lane,
  output logic [2:0]                        save,
  output logic [2:0]                        eof,
  output logic [2:0][2:0]                   eof_lane,
  output logic [2:0]                        invert,

  // OUTPUT STAGE, ONE CYCLE AFTER PLACEMENT
  output logic                              init_out,
  output logic                              init_seen_out
);

  localparam logic [15:0] NAC_CRC = crc16_symbol(CRC_INIT, {KIND_NAC, 12'h000});
  localparam logic [SYMBOL_BITS-1:0] IDLE = {1'b1, KIND_IDLE, 12'h000};

  // Lane positions below run to 14 so that a frame end beyond lane 7 needs no
  // separate flag and the lane after it still fits in four bits.
  function automatic logic [3:0] clip(input logic [8:0] position);
    return (position > 9'd14) ? 4'd14 : position[3:0];
  endfunction

  // PIECE BOUNDS
  typedef struct packed {
    piece_kind_t kind;
    logic        frame_class;
    logic        fresh;
    logic        cut;
    logic        crc_only;      // the EOF went out in lane 7 of the cycle before
    logic [3:0]  start;
    logic [3:0]  held_end;      // payload lanes below this come from the held word
    logic [3:0]  eof_position;
    logic [3:0]  last;          // last lane of the piece
    logic [2:0]  rotate;
    logic [4:0]  seq;
    logic [7:0]  credit;
    logic [15:0] crc;
  } bounds_t;

  bounds_t [2:0] bounds;
  bounds_t [2:0] bounds_next;

  always_comb begin
    for (int piece = 0; piece < 3; piece++) begin
      logic [8:0] start;
      logic [8:0] first_payload;
      logic [8:0] eof_position;
      logic [2:0] phase;

      start = {6'd0, pieces[piece].start};
      first_payload = start + {8'd0, pieces[piece].fresh};
      phase = pieces[piece].fresh ? 3'd0 : pieces[piece].length_low + 3'd2 - pieces[piece].remaining[2:0];
      if (pieces[piece].cut) begin
        eof_position = start;
      end else if (pieces[piece].remaining < 8'd2) begin
        eof_position = 9'd14;
      end else begin
        eof_position = start + {1'b0, pieces[piece].remaining} - 9'd2;
      end

      bounds_next[piece].kind = pieces[piece].kind;
      bounds_next[piece].frame_class = pieces[piece].frame_class;
      bounds_next[piece].fresh = pieces[piece].fresh;
      bounds_next[piece].cut = pieces[piece].cut;
      bounds_next[piece].crc_only = ~pieces[piece].cut & (pieces[piece].remaining < 8'd2);
      bounds_next[piece].start = start[3:0];
      bounds_next[piece].held_end = (phase == 3'd0) ? first_payload[3:0]
                                                    : clip(first_payload + 9'd8 - {6'd0, phase});
      bounds_next[piece].eof_position = clip(eof_position);
      bounds_next[piece].rotate = first_payload[2:0] - phase;
      bounds_next[piece].seq = pieces[piece].seq;
      bounds_next[piece].credit = pieces[piece].credit;
      bounds_next[piece].crc = pieces[piece].crc;
      case (pieces[piece].kind)
        PIECE_AFC: bounds_next[piece].last = start[3:0] + 4'd2;
        PIECE_NAC: bounds_next[piece].last = start[3:0] + 4'd1;
        PIECE_DATA: bounds_next[piece].last = bounds_next[piece].crc_only ? start[3:0] : clip(eof_position + 9'd1);
        default: bounds_next[piece].last = 4'd0;
      endcase
    end
  end

  logic [1:0] reads_q;
  logic       init_1;
  logic       init_seen_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int piece = 0; piece < 3; piece++) begin
        bounds[piece].kind <= PIECE_NONE;
      end
      reads_q <= 2'b00;
      init_1 <= 1'b1;
      init_seen_1 <= 1'b0;
    end else begin
      for (int piece = 0; piece < 3; piece++) begin
        bounds[piece].kind <= bounds_next[piece].kind;
      end
      reads_q <= reads;
      init_1 <= init;
      init_seen_1 <= init_seen;
    end
  end

  always_ff @(posedge clk) begin
    for (int piece = 0; piece < 3; piece++) begin
      bounds[piece].frame_class <= bounds_next[piece].frame_class;
      bounds[piece].fresh <= bounds_next[piece].fresh;
      bounds[piece].cut <= bounds_next[piece].cut;
      bounds[piece].crc_only <= bounds_next[piece].crc_only;
      bounds[piece].start <= bounds_next[piece].start;
      bounds[piece].held_end <= bounds_next[piece].held_end;
      bounds[piece].eof_position <= bounds_next[piece].eof_position;
      bounds[piece].last <= bounds_next[piece].last;
      bounds[piece].rotate <= bounds_next[piece].rotate;
      bounds[piece].seq <= bounds_next[piece].seq;
      bounds[piece].credit <= bounds_next[piece].credit;
      bounds[piece].crc <= bounds_next[piece].crc;
    end
  end

  // LANE DECODE
  logic [2:0]                       resume_shift_next;
  logic [1:0][2:0]                  rotate_new_next;
  logic [LANES-1:0]                 payload_next;
  logic [LANES-1:0]                 class_next;
  logic [LANES-1:0]                 new_next;
  logic [LANES-1:0][SYMBOL_BITS-1:0] symbol_next;
  logic [2:0][LANES-1:0]            covered_next;
  logic [2:0]                       save_next;
  logic [2:0]                       eof_next;
  logic [2:0]                       data_piece;

  always_comb begin
    payload_next = '0;
    class_next = '0;
    new_next = '0;
    resume_shift_next = '0;
    rotate_new_next = '0;
    covered_next = '0;

    for (int lane = 0; lane < LANES; lane++) begin
      symbol_next[lane] = IDLE;
    end

    for (int piece = 0; piece < 3; piece++) begin
      bounds_t b;
      b = bounds[piece];
      data_piece[piece] = (b.kind == PIECE_DATA);
      save_next[piece] = data_piece[piece] & ~b.cut & ~b.crc_only & (b.eof_position > 4'd7);
      eof_next[piece] = data_piece[piece] & (b.eof_position <= 4'd7);

      // Rotations
      if (data_piece[piece] & ~b.fresh & ~b.frame_class) begin
        resume_shift_next = b.start[2:0];
      end
      if (data_piece[piece] & ~b.cut & ~b.crc_only & (b.held_end <= 4'd7) & (b.held_end < b.eof_position)) begin
        rotate_new_next[b.frame_class] = b.rotate;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0] position;
        position = 4'(lane);
        if ((position >= b.start) & (position <= b.last)) begin
          case (b.kind)
            PIECE_DATA: begin
              if (b.crc_only) begin
                symbol_next[lane] = '0;
              end else if (b.fresh & (position == b.start)) begin
                symbol_next[lane] = {1'b1, KIND_SOF, b.frame_class, 11'h000};
                covered_next[piece][lane] = 1'b1;
              end else if (position == b.eof_position) begin
                symbol_next[lane] = {1'b1, KIND_EOF, b.frame_class, 6'h00, b.seq};
                covered_next[piece][lane] = 1'b1;
              end else if (position == b.eof_position + 4'd1) begin
                symbol_next[lane] = '0;
              end else begin
                payload_next[lane] = 1'b1;
                class_next[lane] = b.frame_class;
                new_next[lane] = (position >= b.held_end);
                covered_next[piece][lane] = 1'b1;
              end
            end
            PIECE_AFC: begin
              case (position - b.start)
                4'd0: symbol_next[lane] = {1'b1, KIND_AFC, b.frame_class, 6'h00, b.seq};
                4'd1: symbol_next[lane] = {1'b0, 8'h00, b.credit};
                default: symbol_next[lane] = {1'b0, b.crc};
              endcase
            end
            PIECE_NAC: begin
              if (position == b.start) begin
                symbol_next[lane] = {1'b1, KIND_NAC, 12'h000};
              end else begin
                symbol_next[lane] = {1'b0, NAC_CRC};
              end
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // PLACEMENT AND CRC REGISTERS
  logic init_2;
  logic init_seen_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_arrives <= 2'b00;
      lane_payload <= '0;
      covered <= '0;
      save <= 3'b000;
      eof <= 3'b000;
      init_2 <= 1'b1;
      init_seen_2 <= 1'b0;
      init_out <= 1'b1;
      init_seen_out <= 1'b0;
    end else begin
      word_arrives <= reads_q;
      lane_payload <= payload_next;
      covered <= covered_next;
      save <= save_next;
      eof <= eof_next;
      init_2 <= init_1;
      init_seen_2 <= init_seen_1;
      init_out <= init_2;
      init_seen_out <= init_seen_2;
    end
  end

  always_ff @(posedge clk) begin
    resume_shift <= resume_shift_next;
    rotate_new <= rotate_new_next;
    lane_class <= class_next;
    lane_new <= new_next;
    lane_symbol <= symbol_next;
    for (int piece = 0; piece < 3; piece++) begin
      fresh[piece] <= bounds[piece].fresh;
      piece_class[piece] <= bounds[piece].frame_class;
      start_lane[piece] <= bounds[piece].start[2:0];
      eof_lane[piece] <= bounds[piece].eof_position[2:0];
      invert[piece] <= bounds[piece].cut;
    end
  end

endmodule
