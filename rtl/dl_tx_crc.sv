// Lane-parallel CRC-16 of the data frames placed in one output cycle.
module dl_tx_crc
  import dl_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // FRAME PIECES, ONE CYCLE BEFORE THEIR SYMBOLS
  // Piece A starts in lane 0, piece B and piece C follow it in lane order.
  // A piece that is not fresh continues the CRC held for its class.
  input  logic [2:0][LANES-1:0]             covered,         // lanes under the CRC, per piece
  input  logic [2:0]                        fresh,         // piece starts with its SOF
  input  logic [2:0]                        piece_class,
  input  logic [2:0][2:0]                   start_lane,    // lane of the first symbol
  input  logic [2:0]                        save,          // frame still open after lane 7
  input  logic [2:0]                        eof,           // EOF of the piece in this cycle
  input  logic [2:0][2:0]                   eof_lane,
  input  logic [2:0]                        invert,        // frame closed by a replay

  // PLACED SYMBOLS
  input  logic [LANES-1:0][SYMBOL_BITS-1:0] symbols,

  // CRC SYMBOLS, ONE CYCLE AFTER THEIR FRAMES
  output logic [1:0][LANES-1:0]             insert,        // CRC lane of pieces A and B
  output logic [1:0][15:0]                  insert_crc,
  output logic                              insert_carry,  // CRC in lane 0 after an EOF in lane 7
  output logic [15:0]                       carry_crc
);

  // CRC ARITHMETIC
  // A zero symbol multiplies the state by a fixed matrix that has an
  // inverse, so a CRC taken up to lane 7 with zeros after the EOF can be
  // stepped back to the EOF lane. Every map is linear and is built as masks.
  function automatic logic [15:0] zero_steps(input logic [15:0] state, input int count);
    logic [15:0] value;
    value = state;
    for (int step = 0; step < count; step++) begin
      value = crc16_symbol(value, 16'h0000);
    end
    return value;
  endfunction

  function automatic logic [15:0] back_steps(input logic [15:0] state, input int count);
    logic [15:0] value;
    logic        top;
    value = state;
    for (int step = 0; step < 16 * count; step++) begin
      top = value[0];
      value = value ^ (top ? CRC_POLY : 16'h0000);
      value = {top, value[15:1]};
    end
    return value;
  endfunction

  function automatic logic [15:0] lane_mask(input int lane, input logic [3:0] bit_index);
    logic [15:0] mask;
    logic [15:0] image;
    for (int input_bit = 0; input_bit < 16; input_bit++) begin
      image = zero_steps(crc16_symbol(16'h0000, 16'h0001 << input_bit), LANES - 1 - lane);
      mask[input_bit] = image[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [15:0] forward_mask(input int count, input logic [3:0] bit_index);
    logic [15:0] mask;
    logic [15:0] image;
    for (int input_bit = 0; input_bit < 16; input_bit++) begin
      image = zero_steps(16'h0001 << input_bit, count);
      mask[input_bit] = image[bit_index];
    end
    return mask;
  endfunction

  // A^(8-a) applied to the initial value, for start lane a
  function automatic logic [15:0] fresh_term(input logic [2:0] start);
    case (start)
      3'd0: return zero_steps(CRC_INIT, 8);
      3'd1: return zero_steps(CRC_INIT, 7);
      3'd2: return zero_steps(CRC_INIT, 6);
      3'd3: return zero_steps(CRC_INIT, 5);
      3'd4: return zero_steps(CRC_INIT, 4);
      3'd5: return zero_steps(CRC_INIT, 3);
      3'd6: return zero_steps(CRC_INIT, 2);
      default: return zero_steps(CRC_INIT, 1);
    endcase
  endfunction

  function automatic logic [15:0] back_mask(input int count, input logic [3:0] bit_index);
    logic [15:0] mask;
    logic [15:0] image;
    for (int input_bit = 0; input_bit < 16; input_bit++) begin
      image = back_steps(16'h0001 << input_bit, count);
      mask[input_bit] = image[bit_index];
    end
    return mask;
  endfunction

  // CLASS STATES
  logic [1:0][15:0] state;

  // START TERMS, ONE CYCLE EARLY
  // A piece starting in lane a with state s adds A^(8-a) s to the CRC at
  // lane 7. Pieces B and C get this term a cycle early from the class state,
  // which is safe because a class that resumes in piece B was last placed two
  // or more cycles before.
  logic [7:0][15:0] resume_term;
  logic [15:0]      resume_state;
  logic [15:0]      start_term_b;
  logic [15:0]      start_term_c;

  assign resume_state = state[piece_class[1]];

  for (genvar start = 0; start < LANES; start++) begin : g_start
    for (genvar b = 0; b < 16; b++) begin : g_bit
      localparam logic [15:0] MASK = forward_mask(LANES - start, b);
      assign resume_term[start][b] = ^(resume_state & MASK);
    end
  end

  assign start_term_b = fresh[1] ? fresh_term(start_lane[1]) : resume_term[start_lane[1]];
  assign start_term_c = fresh_term(start_lane[2]);

  // STAGE REGISTERS
  logic [2:0][LANES-1:0] covered_q;
  logic                  fresh_a_q;
  logic                  class_a_q;
  logic [15:0]           start_term_b_q;
  logic [15:0]           start_term_c_q;
  logic [2:0]            save_q;
  logic [2:0]            piece_class_q;
  logic [2:0]            eof_q;
  logic [2:0][2:0]       eof_lane_q;
  logic [2:0]            invert_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      covered_q <= '0;
      save_q <= 3'b000;
      eof_q <= 3'b000;
    end else begin
      covered_q <= covered;
      save_q <= save;
      eof_q <= eof;
    end
  end

  always_ff @(posedge clk) begin
    fresh_a_q <= fresh[0];
    class_a_q <= piece_class[0];
    start_term_b_q <= start_term_b;
    start_term_c_q <= start_term_c;
    piece_class_q <= piece_class;
    eof_lane_q <= eof_lane;
    invert_q <= invert;
  end

  // LANE TERMS
  // Each lane's contribution to the CRC at lane 7, from a zero state.
  logic [LANES-1:0][15:0] lane_term;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar b = 0; b < 16; b++) begin : g_bit
      localparam logic [15:0] MASK = lane_mask(lane, b);
      assign lane_term[lane][b] = ^(symbols[lane][15:0] & MASK);
    end
  end

  // PIECE A START TERM
  logic [15:0] continue_state;
  logic [15:0] continue_term;
  logic [15:0] start_term_a;

  assign continue_state = state[class_a_q];

  for (genvar b = 0; b < 16; b++) begin : g_continue
    localparam logic [15:0] MASK = forward_mask(LANES, b);
    assign continue_term[b] = ^(continue_state & MASK);
  end

  assign start_term_a = fresh_a_q ? fresh_term(3'd0) : continue_term;

  // CRC AT LANE 7
  logic [2:0][15:0] at_lane_7;

  logic [2:0][15:0] start_term;

  assign start_term = {start_term_c_q, start_term_b_q, start_term_a};

  for (genvar piece = 0; piece < 3; piece++) begin : g_piece
    logic [LANES-1:0] lanes;

    assign lanes = covered_q[piece];

    always_comb begin
      at_lane_7[piece] = start_term[piece];
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane]) begin
          at_lane_7[piece] = at_lane_7[piece] ^ lane_term[lane];
        end
      end
    end
  end

  // Only one piece can reach lane 7, so at most one state is written.
  for (genvar c = 0; c < 2; c++) begin : g_state
    logic [2:0] saves;

    assign saves = save_q & {piece_class_q[2] == 1'(c), piece_class_q[1] == 1'(c), piece_class_q[0] == 1'(c)};

    logic [15:0] state_q;

    always_ff @(posedge clk) begin
      if (saves[0]) begin
        state_q <= at_lane_7[0];
      end else if (saves[1]) begin
        state_q <= at_lane_7[1];
      end else if (saves[2]) begin
        state_q <= at_lane_7[2];
      end
    end

    assign state[c] = state_q;
  end

  // FINISHED FRAMES
  logic [1:0][15:0] ended_crc;
  logic [1:0][2:0]  ended_lane;
  logic [1:0]       ended;
  logic [1:0]       ended_invert;
  logic [15:0]      carry_next;
  logic             carry_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ended <= 2'b00;
    end else begin
      ended <= {eof_q[1] & (eof_lane_q[1] != 3'd7), eof_q[0] & (eof_lane_q[0] != 3'd7)};
    end
  end

  always_ff @(posedge clk) begin
    ended_crc <= {at_lane_7[1], at_lane_7[0]};
    ended_lane <= {eof_lane_q[1], eof_lane_q[0]};
    ended_invert <= invert_q[1:0];
  end

  // An EOF in lane 7 puts its CRC in lane 0 of the next cycle. Piece C never
  // ends before lane 7 in the cycle it starts.
  always_comb begin
    if (eof_q[0] & (eof_lane_q[0] == 3'd7)) begin
      carry_next = at_lane_7[0] ^ {16{invert_q[0]}};
    end else if (eof_q[1] & (eof_lane_q[1] == 3'd7)) begin
      carry_next = at_lane_7[1] ^ {16{invert_q[1]}};
    end else begin
      carry_next = at_lane_7[2] ^ {16{invert_q[2]}};
    end
  end

  assign carry_valid = |(eof_q & {eof_lane_q[2] == 3'd7, eof_lane_q[1] == 3'd7, eof_lane_q[0] == 3'd7});

  logic [15:0] carry_held;
  logic        carry_held_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_held_valid <= 1'b0;
      insert_carry <= 1'b0;
    end else begin
      carry_held_valid <= carry_valid;
      insert_carry <= carry_held_valid;
    end
  end

  always_ff @(posedge clk) begin
    carry_held <= carry_next;
    carry_crc <= carry_held;
  end

  // STEP BACK TO THE EOF LANE
  for (genvar piece = 0; piece < 2; piece++) begin : g_end
    logic [7:0][15:0] stepped;

    for (genvar count = 0; count < LANES; count++) begin : g_count
      for (genvar b = 0; b < 16; b++) begin : g_bit
        localparam logic [15:0] MASK = back_mask(count, b);
        assign stepped[count][b] = ^(ended_crc[piece] & MASK);
      end
    end

    assign insert_crc[piece] = stepped[3'd7 - ended_lane[piece]] ^ {16{ended_invert[piece]}};

    always_comb begin
      insert[piece] = '0;
      insert[piece][ended_lane[piece] + 3'd1] = ended[piece];
    end
  end

  // PIECE RULES
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(eof_q[2] && eof_lane_q[2] != 3'd7));
      assert (!(|covered[0]) || start_lane[0] == 3'd0);
      assert (!(|covered[2]) || fresh[2]);
    end
  end

endmodule
