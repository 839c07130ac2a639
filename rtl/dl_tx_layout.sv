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

  logic [1:0] reads_q;
  logic       init_1;
  logic       init_seen_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_q <= 2'b00;
      init_1 <= 1'b1;
      init_seen_1 <= 1'b0;
    end else begin
      reads_q <= reads;
      init_1 <= init;
      init_seen_1 <= init_seen;
    end
  end

  // Each piece is bounded and decoded on its own. The pieces never share a
  // lane, so the lane results are merged by OR.
  logic [2:0][LANES-1:0]                  piece_lanes;
  logic [2:0][LANES-1:0]                  piece_payload;
  logic [2:0][LANES-1:0]                  piece_class_lanes;
  logic [2:0][LANES-1:0]                  piece_new;
  logic [2:0][LANES-1:0][SYMBOL_BITS-1:0] piece_symbol;
  logic [2:0][LANES-1:0]                  covered_next;
  logic [2:0]                             save_next;
  logic [2:0]                             eof_next;
  logic [2:0]                             shifts_tc0;     // TC0 placed again after a preemption
  logic [2:0]                             uses_new;
  logic [2:0][2:0]                        piece_rotate;
  logic [2:0]                             piece_is_tc1;
  logic [2:0][2:0]                        piece_start;

  for (genvar piece = 0; piece < 3; piece++) begin : g_piece
    piece_t  p;
    bounds_t next;
    bounds_t b;

    assign p = pieces[piece];

    always_comb begin
      logic [8:0] start;
      logic [8:0] first_payload;
      logic [8:0] eof_position;
      logic [2:0] phase;

      start = {6'd0, p.start};
      first_payload = start + {8'd0, p.fresh};
      phase = p.fresh ? 3'd0 : p.length_low + 3'd2 - p.remaining[2:0];
      if (p.cut) begin
        eof_position = start;
      end else if (p.remaining < 8'd2) begin
        eof_position = 9'd14;
      end else begin
        eof_position = start + {1'b0, p.remaining} - 9'd2;
      end

      next.kind = p.kind;
      next.frame_class = p.frame_class;
      next.fresh = p.fresh;
      next.cut = p.cut;
      next.crc_only = ~p.cut & (p.remaining < 8'd2);
      next.start = start[3:0];
      next.held_end = (phase == 3'd0) ? first_payload[3:0] : clip(first_payload + 9'd8 - {6'd0, phase});
      next.eof_position = clip(eof_position);
      next.rotate = first_payload[2:0] - phase;
      next.seq = p.seq;
      next.credit = p.credit;
      next.crc = p.crc;
      case (p.kind)
        PIECE_AFC: next.last = start[3:0] + 4'd2;
        PIECE_NAC: next.last = start[3:0] + 4'd1;
        PIECE_DATA: next.last = next.crc_only ? start[3:0] : clip(eof_position + 9'd1);
        default: next.last = 4'd0;
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        b.kind <= PIECE_NONE;
      end else begin
        b.kind <= next.kind;
      end
    end

    always_ff @(posedge clk) begin
      b.frame_class <= next.frame_class;
      b.fresh <= next.fresh;
      b.cut <= next.cut;
      b.crc_only <= next.crc_only;
      b.start <= next.start;
      b.held_end <= next.held_end;
      b.eof_position <= next.eof_position;
      b.last <= next.last;
      b.rotate <= next.rotate;
      b.seq <= next.seq;
      b.credit <= next.credit;
      b.crc <= next.crc;
    end

    // Lane decode
    logic data;

    assign data = (b.kind == PIECE_DATA);
    assign save_next[piece] = data & ~b.cut & ~b.crc_only & (b.eof_position > 4'd7);
    assign eof_next[piece] = data & (b.eof_position <= 4'd7);
    assign shifts_tc0[piece] = data & ~b.fresh & ~b.frame_class;
    assign uses_new[piece] = data & ~b.cut & ~b.crc_only & (b.held_end <= 4'd7) & (b.held_end < b.eof_position);
    assign piece_rotate[piece] = b.rotate;
    assign piece_is_tc1[piece] = b.frame_class;
    assign piece_start[piece] = b.start[2:0];

    always_comb begin
      piece_lanes[piece] = '0;
      piece_payload[piece] = '0;
      piece_class_lanes[piece] = '0;
      piece_new[piece] = '0;
      piece_symbol[piece] = '0;
      covered_next[piece] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0] position;
        position = 4'(lane);
        if ((b.kind != PIECE_NONE) & (position >= b.start) & (position <= b.last)) begin
          piece_lanes[piece][lane] = 1'b1;
          case (b.kind)
            PIECE_DATA: begin
              if (b.crc_only) begin
                piece_symbol[piece][lane] = '0;
              end else if (b.fresh & (position == b.start)) begin
                piece_symbol[piece][lane] = {1'b1, KIND_SOF, b.frame_class, 11'h000};
                covered_next[piece][lane] = 1'b1;
              end else if (position == b.eof_position) begin
                piece_symbol[piece][lane] = {1'b1, KIND_EOF, b.frame_class, 6'h00, b.seq};
                covered_next[piece][lane] = 1'b1;
              end else if (position == b.eof_position + 4'd1) begin
                piece_symbol[piece][lane] = '0;
              end else begin
                piece_payload[piece][lane] = 1'b1;
                piece_class_lanes[piece][lane] = b.frame_class;
                piece_new[piece][lane] = (position >= b.held_end);
                covered_next[piece][lane] = 1'b1;
              end
            end
            PIECE_AFC: begin
              case (position - b.start)
                4'd0: piece_symbol[piece][lane] = {1'b1, KIND_AFC, b.frame_class, 6'h00, b.seq};
                4'd1: piece_symbol[piece][lane] = {1'b0, 8'h00, b.credit};
                default: piece_symbol[piece][lane] = {1'b0, b.crc};
              endcase
            end
            default: begin
              if (position == b.start) begin
                piece_symbol[piece][lane] = {1'b1, KIND_NAC, 12'h000};
              end else begin
                piece_symbol[piece][lane] = {1'b0, NAC_CRC};
              end
            end
          endcase
        end
      end
    end

    // CRC controls, registered with the placement controls
    logic       fresh_q;
    logic       class_q;
    logic [2:0] start_q;
    logic [2:0] eof_lane_q;
    logic       invert_q;

    always_ff @(posedge clk) begin
      fresh_q <= b.fresh;
      class_q <= b.frame_class;
      start_q <= b.start[2:0];
      eof_lane_q <= b.eof_position[2:0];
      invert_q <= b.cut;
    end

    assign fresh[piece] = fresh_q;
    assign piece_class[piece] = class_q;
    assign start_lane[piece] = start_q;
    assign eof_lane[piece] = eof_lane_q;
    assign invert[piece] = invert_q;
  end

  // LANE MERGE
  logic [2:0]                        resume_shift_next;
  logic [1:0][2:0]                   rotate_new_next;
  logic [LANES-1:0]                  payload_next;
  logic [LANES-1:0]                  class_next;
  logic [LANES-1:0]                  new_next;
  logic [LANES-1:0][SYMBOL_BITS-1:0] symbol_next;

  always_comb begin
    payload_next = piece_payload[0] | piece_payload[1] | piece_payload[2];
    class_next = piece_class_lanes[0] | piece_class_lanes[1] | piece_class_lanes[2];
    new_next = piece_new[0] | piece_new[1] | piece_new[2];
    for (int lane = 0; lane < LANES; lane++) begin
      if (piece_lanes[0][lane] | piece_lanes[1][lane] | piece_lanes[2][lane]) begin
        symbol_next[lane] = piece_symbol[0][lane] | piece_symbol[1][lane] | piece_symbol[2][lane];
      end else begin
        symbol_next[lane] = IDLE;
      end
    end

    // Rotations, from the piece of each class that places new words
    resume_shift_next = '0;
    rotate_new_next = '0;
    for (int piece = 0; piece < 3; piece++) begin
      if (shifts_tc0[piece]) begin
        resume_shift_next = piece_start[piece];
      end
      if (uses_new[piece]) begin
        rotate_new_next[piece_is_tc1[piece]] = piece_rotate[piece];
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
  end

endmodule
