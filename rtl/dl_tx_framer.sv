// Frame choice and the transmit pipeline from the replay buffers to the PHY adapter.
module dl_tx_framer
  import dl_pkg::*;
  import dl_tx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // LINK STATE
  input  logic                      link_up,
  input  logic                      init_seen,
  output logic                      sent_init_seen,

  // WINDOW AND CREDIT, PER CLASS
  input  logic                      replay_start,
  input  logic [1:0]                replay_ready,   // a frame is waiting to be sent again
  input  logic [1:0]                new_ready,      // a new frame has credit and window
  input  logic [1:0][3:0]           next_slot,
  input  logic [1:0][4:0]           next_seq,
  input  logic [1:0][7:0]           next_span,      // payload symbols of next_slot + 2
  input  logic [1:0][4:0]           next_words,     // words of next_slot
  input  logic                      hold_data,      // the candidates' lengths are a cycle late
  output logic [1:0]                take,           // the class's next frame is chosen
  output logic [1:0]                reading,        // a frame of the class is being read
  output logic [1:0][3:0]           reading_slot,

  // CONTROL FRAMES
  input  logic                      nac_pending,
  input  logic [1:0]                afc_pending,
  input  logic [1:0][4:0]           afc_seq,
  input  logic [1:0][7:0]           afc_credit,
  input  logic [1:0][15:0]          afc_crc,
  output logic                      nac_taken,
  output logic [1:0]                afc_taken,

  // REPLAY BUFFERS
  output logic [1:0]                read_enable,
  output logic [1:0][7:0]           read_address,
  input  logic [1:0][WORD_BITS-1:0] read_data,

  // PHY ADAPTER
  output logic                      pa_tx_valid,
  output logic [LINK_BITS-1:0]      pa_tx_symbols
);

  function automatic logic [7:0] slot_base(input logic [3:0] slot);
    return 8'(slot * SLOT_WORDS);
  endfunction

  // OPEN FRAMES
  // At most one frame of each class is open. An open TC1 frame is the one in
  // lane 0, and an open TC0 frame under it waits for its end. A frame is
  // tracked by the cycles left to its last one and the first free lane of
  // that cycle, so the choice loop holds no adder.
  typedef struct packed {
    logic       open;
    logic       last;         // this cycle holds the frame's CRC
    logic       more;         // a word is still to be read
    logic [4:0] cycles_left;
    logic [3:0] end_lane;     // first free lane of the last cycle, 1 to 8
    logic [4:0] words_left;
  } track_t;

  track_t [1:0]    track;
  logic [1:0][2:0] length_low;
  logic [1:0][4:0] frame_seq;
  logic [1:0][3:0] frame_slot;
  logic [1:0][7:0] word_address;  // next word to read
  logic            begun;         // TC0 frame has placed payload
  logic            preempted;     // TC0 frame was preempted once
  logic            replay_first;  // the first replayed frame is still to start

  assign reading = {track[1].open, track[0].open};
  assign reading_slot = frame_slot;

  function automatic logic [7:0] symbols_left(input logic [4:0] cycles, input logic [3:0] lane);
    return {cycles, 3'b000} + {4'd0, lane};
  endfunction

  // FRAME IN LANE 0
  logic       current;
  logic       active;
  logic       paused;
  logic [3:0] free_lane;

  assign current = track[1].open;
  assign active = track[1].open | track[0].open;
  assign paused = track[1].open & track[0].open;
  logic       current_last;
  logic       current_more;
  logic [4:0] current_cycles;
  logic [3:0] current_end;

  assign current_last = current ? track[1].last : track[0].last;
  assign current_more = current ? track[1].more : track[0].more;
  assign current_cycles = current ? track[1].cycles_left : track[0].cycles_left;
  assign current_end = current ? track[1].end_lane : track[0].end_lane;
  assign free_lane = ~active ? 4'd0 : current_last ? current_end : 4'd8;

  // NEW FRAME OF EACH CLASS
  // The frame's last symbol sits len + 2 positions after its SOF. With
  // len + 2 split into eighths and a remainder, the lane of the SOF only
  // adds a carry.
  logic [1:0][4:0] eighths;
  logic [1:0][2:0] remainder;
  logic [1:0][7:0] next_left;      // frame symbols, SOF to CRC
  logic [1:0][2:0] next_low;

  for (genvar c = 0; c < 2; c++) begin : g_new
    assign eighths[c] = next_span[c][7:3];
    assign remainder[c] = next_span[c][2:0];
    assign next_left[c] = next_span[c] + 8'd1;
    assign next_low[c] = next_span[c][2:0] - 3'd2;
  end

  function automatic track_t open_at(input logic c, input logic [3:0] lane);
    track_t     t;
    logic [3:0] sum;
    logic       carry;
    logic       reads;
    sum = {1'b0, remainder[c]} + {1'b0, lane[2:0]};
    carry = sum[3];
    reads = (lane <= 4'd6);
    t.open = (eighths[c] != 5'd0) | carry;
    t.last = carry ? (eighths[c] == 5'd0) : (eighths[c] == 5'd1);
    t.cycles_left = carry ? eighths[c] : eighths[c] - 5'd1;
    t.end_lane = {1'b0, sum[2:0]} + 4'd1;
    t.words_left = reads ? next_words[c] - 5'd1 : next_words[c];
    t.more = reads ? (next_words[c] != 5'd1) : 1'b1;
    return t;
  endfunction

  // TC0 AFTER ITS PREEMPTION
  // It resumes in the lane after the TC1 CRC and reads a word if the next
  // word boundary falls in this cycle.
  logic [2:0] resume_phase;
  logic       resume_reads;
  track_t     resume_track;

  assign resume_phase = length_low[0] + 3'd2 - track[0].end_lane[2:0];
  assign resume_reads = track[0].more & ((resume_phase == 3'd0) | (resume_phase > free_lane[2:0]));

  always_comb begin
    logic [3:0] shifted;
    shifted = free_lane + track[0].end_lane - 4'd1;
    resume_track = track[0];
    resume_track.cycles_left = shifted[3] ? track[0].cycles_left : track[0].cycles_left - 5'd1;
    resume_track.last = shifted[3] ? (track[0].cycles_left == 5'd0) : (track[0].cycles_left == 5'd1);
    resume_track.end_lane = {1'b0, shifted[2:0]} + 4'd1;
    resume_track.words_left = track[0].words_left - {4'd0, resume_reads};
    resume_track.more = resume_reads ? (track[0].words_left != 5'd1) : track[0].more;
  end

  // DATA CANDIDATES
  // Replays come first, TC1 before TC0, and new frames wait for both.
  logic       data_valid;
  logic       data_class;
  logic       preempt_ready;
  logic       cut;
  logic       preempt;

  assign data_valid = ~hold_data & (|replay_ready | |new_ready);
  assign data_class = replay_ready[1] | (~replay_ready[0] & new_ready[1]);
  assign preempt_ready = replay_ready[1] | new_ready[1];
  assign cut = link_up & replay_start;

  // A TC1 frame may cut into a TC0 frame once, between two payload symbols,
  // and only if it runs past its first cycle, so that the TC0 CRC is settled
  // before TC0 resumes.
  assign preempt = link_up & ~cut & ~hold_data & track[0].open & ~track[1].open & ~preempted & begun
                 & ~track[0].last & preempt_ready
                 & (next_span[1][7:3] != 5'd0);

  // PIECE BUILDERS
  function automatic piece_t data_piece(input logic [2:0] start, input logic frame_class,
                                        input logic [7:0] left, input logic [2:0] low,
                                        input logic is_fresh, input logic is_cut, input logic [4:0] seq);
    piece_t piece;
    piece = '0;
    piece.kind = PIECE_DATA;
    piece.start = start;
    piece.frame_class = frame_class;
    piece.remaining = left;
    piece.length_low = low;
    piece.fresh = is_fresh;
    piece.cut = is_cut;
    piece.seq = seq;
    return piece;
  endfunction

  function automatic piece_t control_piece(input piece_kind_t kind, input logic [2:0] start,
                                           input logic frame_class, input logic [4:0] seq,
                                           input logic [7:0] credit, input logic [15:0] crc);
    piece_t piece;
    piece = '0;
    piece.kind = kind;
    piece.start = start;
    piece.frame_class = frame_class;
    piece.seq = seq;
    piece.credit = credit;
    piece.crc = crc;
    return piece;
  endfunction

  function automatic piece_t new_piece(input logic c, input logic [2:0] lane);
    return data_piece(lane, c, next_left[c], next_low[c], 1'b1, 1'b0, next_seq[c]);
  endfunction

  // FRAME CHOICE
  typedef enum logic [2:0] {
    ITEM_NONE,
    ITEM_NAC,
    ITEM_AFC1,
    ITEM_AFC0,
    ITEM_DATA
  } item_t;

  // First pending item after 'after' at a frame boundary in lane 'lane'. A
  // control frame that does not fit the cycle waits for lane 0 rather than
  // let a later item pass it. A data frame whose first payload word would
  // share the read port with the ending frame also waits, and so does a
  // third piece that would end in its first cycle.
  function automatic item_t pick(input logic [3:0] lane, input item_t after, input logic short_frame);
    logic conflict;
    conflict = active & (current == data_class) & current_more & (lane <= 4'd6);
    if (replay_first & |replay_ready) begin
      if (data_valid & ~conflict) begin
        return ITEM_DATA;
      end
    end else if (nac_pending & (after < ITEM_NAC)) begin
      if (lane <= 4'd6) begin
        return ITEM_NAC;
      end
    end else if (afc_pending[1] & (after < ITEM_AFC1)) begin
      if (lane <= 4'd5) begin
        return ITEM_AFC1;
      end
    end else if (afc_pending[0] & (after < ITEM_AFC0)) begin
      if (lane <= 4'd5) begin
        return ITEM_AFC0;
      end
    end else if (data_valid & ~conflict & ~short_frame) begin
      return ITEM_DATA;
    end
    return ITEM_NONE;
  endfunction

  piece_t [2:0] pieces;
  logic [1:0]   opened;
  track_t       opened_track;   // one data frame opens in a cycle at most
  logic [1:0]   opened_reads;
  logic         resumed;
  item_t        first_item;
  item_t        second_item;

  // Lanes where a new frame can start in this cycle, each with its track
  logic [3:0]   cut_end;
  logic         replay_class;
  track_t       at_free;
  track_t       at_free_2;
  track_t       at_free_3;
  track_t       at_cut;
  track_t       at_zero;

  // Symbols left of the frame in lane 0 and of a paused TC0 frame. A frame
  // whose EOF went out in lane 7 has only its CRC left, and a replay does
  // not cut it.
  logic [7:0] current_left;
  logic [7:0] paused_left;
  logic       crc_only;

  assign current_left = symbols_left(current_cycles, current_end);
  assign paused_left = symbols_left(track[0].cycles_left, track[0].end_lane);
  assign crc_only = current_last & (current_end == 4'd1);

  assign replay_class = replay_ready[1];
  assign cut_end = (~active ? 4'd0 : crc_only ? 4'd1 : 4'd2) + (paused ? 4'd2 : 4'd0);
  assign at_free = open_at(data_class, free_lane);
  assign at_free_2 = open_at(data_class, free_lane + 4'd2);
  assign at_free_3 = open_at(data_class, free_lane + 4'd3);
  assign at_cut = open_at(replay_class, cut_end);
  assign at_zero = open_at(1'b1, 4'd0);

  // A frame started in lane p ends in that cycle when len + 2 is at most
  // 7 - p, which is tested without the adder of open_at.
  function automatic logic ends_at_once(input logic c, input logic [3:0] lane);
    return (eighths[c] == 5'd0) & ({1'b0, remainder[c]} + lane <= 4'd7);
  endfunction

  // The item after a control frame is picked for each possible first item
  // at once, so the two picks are not in series.
  item_t after_nac;
  item_t after_afc1;
  item_t after_afc0;

  logic short_2;
  logic short_3;

  assign short_2 = ends_at_once(data_class, free_lane + 4'd2);
  assign short_3 = ends_at_once(data_class, free_lane + 4'd3);
  always_comb begin
    after_nac = ITEM_NONE;
    after_afc1 = ITEM_NONE;
    after_afc0 = ITEM_NONE;
    if (free_lane <= 4'd5) begin
      after_nac = pick(free_lane + 4'd2, ITEM_NAC, short_2);
    end
    if (free_lane <= 4'd4) begin
      after_afc1 = pick(free_lane + 4'd3, ITEM_AFC1, short_3);
      after_afc0 = pick(free_lane + 4'd3, ITEM_AFC0, short_3);
    end
  end

  always_comb begin
    logic [3:0] second_lane;
    track_t     second_track;

    pieces = '0;
    opened = 2'b00;
    opened_track = at_free;
    opened_reads = 2'b00;
    resumed = 1'b0;
    first_item = ITEM_NONE;
    second_item = ITEM_NONE;
    second_lane = 4'd8;
    second_track = at_free_2;

    if (~link_up) begin
      // INIT only
    end else if (cut) begin
      // Cut frames, TC1 first, then the first replayed frame
      if (active) begin
        pieces[0] = data_piece(3'd0, current, current_left, length_low[current], 1'b0, ~crc_only, frame_seq[current]);
      end
      if (paused) begin
        pieces[1] = data_piece(cut_end[2:0] - 3'd2, 1'b0, paused_left, length_low[0], 1'b0, 1'b1, frame_seq[0]);
      end
      if (~hold_data & |replay_ready & (~paused | ~ends_at_once(replay_class, cut_end))) begin
        opened[replay_class] = 1'b1;
        opened_track = at_cut;
        opened_reads[replay_class] = (cut_end <= 4'd6);
        pieces[paused ? 2 : 1] = new_piece(replay_class, cut_end[2:0]);
      end
    end else if (preempt) begin
      opened[1] = 1'b1;
      opened_track = at_zero;
      opened_reads[1] = 1'b1;
      pieces[1] = new_piece(1'b1, 3'd0);
    end else begin
      if (active) begin
        pieces[0] = data_piece(3'd0, current, current_left, length_low[current], 1'b0, 1'b0, frame_seq[current]);
      end
      if (free_lane <= 4'd7) begin
        if (paused) begin
          resumed = 1'b1;
          pieces[1] = data_piece(free_lane[2:0], 1'b0, paused_left, length_low[0], 1'b0, 1'b0, frame_seq[0]);
        end else begin
          first_item = pick(free_lane, ITEM_NONE, 1'b0);
          case (first_item)
            ITEM_NAC: begin
              pieces[1] = control_piece(PIECE_NAC, free_lane[2:0], 1'b0, 5'd0, 8'd0, 16'd0);
              second_item = after_nac;
              second_lane = free_lane + 4'd2;
              second_track = at_free_2;
            end
            ITEM_AFC1: begin
              pieces[1] = control_piece(PIECE_AFC, free_lane[2:0], 1'b1, afc_seq[1], afc_credit[1], afc_crc[1]);
              second_item = after_afc1;
              second_lane = free_lane + 4'd3;
              second_track = at_free_3;
            end
            ITEM_AFC0: begin
              pieces[1] = control_piece(PIECE_AFC, free_lane[2:0], 1'b0, afc_seq[0], afc_credit[0], afc_crc[0]);
              second_item = after_afc0;
              second_lane = free_lane + 4'd3;
              second_track = at_free_3;
            end
            ITEM_DATA: begin
              opened[data_class] = 1'b1;
              opened_track = at_free;
              opened_reads[data_class] = (free_lane <= 4'd6);
              pieces[1] = new_piece(data_class, free_lane[2:0]);
            end
            default: begin
            end
          endcase

          case (second_item)
            ITEM_AFC1: begin
              pieces[2] = control_piece(PIECE_AFC, second_lane[2:0], 1'b1, afc_seq[1], afc_credit[1], afc_crc[1]);
            end
            ITEM_AFC0: begin
              pieces[2] = control_piece(PIECE_AFC, second_lane[2:0], 1'b0, afc_seq[0], afc_credit[0], afc_crc[0]);
            end
            ITEM_DATA: begin
              opened[data_class] = 1'b1;
              opened_track = second_track;
              opened_reads[data_class] = (second_lane <= 4'd6);
              pieces[2] = new_piece(data_class, second_lane[2:0]);
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  assign take = opened;
  assign nac_taken = (first_item == ITEM_NAC);
  assign afc_taken = {(first_item == ITEM_AFC1) | (second_item == ITEM_AFC1),
                      (first_item == ITEM_AFC0) | (second_item == ITEM_AFC0)};

  // READS
  // A word is read in the cycle before its first symbol is placed. The
  // first word of a new frame comes from the slot base, every other one
  // from the frame's running address.
  logic [1:0]      read_more;
  logic [1:0]      read_next;
  logic [1:0][7:0] address_next;
  logic [1:0][7:0] word_address_next;

  for (genvar c = 0; c < 2; c++) begin : g_read
    logic [7:0] base;

    assign base = slot_base(next_slot[c]);
    assign read_more[c] = (link_up & ~cut & ~preempt & active & (current == 1'(c)) & track[c].more)
                        | ((c == 0) & resumed & resume_reads);
    assign read_next[c] = opened_reads[c] | read_more[c];
    assign address_next[c] = opened_reads[c] ? base : word_address[c];
    assign word_address_next[c] = opened[c] ? base + {7'd0, opened_reads[c]} : word_address[c] + {7'd0, read_more[c]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 2'b00;
    end else begin
      read_enable <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= address_next;
  end

  // FRAME STATE
  // A replay whose first frame did not fit the cut cycle keeps that frame
  // ahead of a waiting NAC or AFC.
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_first <= 1'b0;
    end else if (~link_up | |opened) begin
      replay_first <= 1'b0;
    end else if (cut) begin
      replay_first <= |replay_ready;
    end
  end

  track_t [1:0] track_next;

  for (genvar c = 0; c < 2; c++) begin : g_track
    always_comb begin
      track_next[c] = track[c];
      if (~link_up | cut) begin
        track_next[c].open = 1'b0;
      end else if (active & ~preempt & (current == 1'(c))) begin
        if (track[c].last) begin
          track_next[c].open = 1'b0;
        end else begin
          track_next[c].cycles_left = track[c].cycles_left - 5'd1;
          track_next[c].last = (track[c].cycles_left == 5'd1);
          track_next[c].words_left = track[c].words_left - {4'd0, track[c].more};
          track_next[c].more = track[c].more & (track[c].words_left != 5'd1);
        end
      end else if (resumed & (c == 0)) begin
        track_next[c] = resume_track;
      end
      if (opened[c]) begin
        track_next[c] = opened_track;
      end
    end

    track_t     track_q;
    logic [2:0] length_low_q;
    logic [4:0] seq_q;
    logic [3:0] slot_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        track_q.open <= 1'b0;
      end else begin
        track_q.open <= track_next[c].open;
      end
    end

    always_ff @(posedge clk) begin
      track_q.last <= track_next[c].last;
      track_q.more <= track_next[c].more;
      track_q.cycles_left <= track_next[c].cycles_left;
      track_q.end_lane <= track_next[c].end_lane;
      track_q.words_left <= track_next[c].words_left;
      if (opened[c]) begin
        length_low_q <= next_low[c];
        seq_q <= next_seq[c];
        slot_q <= next_slot[c];
      end
    end

    assign track[c] = track_q;
    assign length_low[c] = length_low_q;
    assign frame_seq[c] = seq_q;
    assign frame_slot[c] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      preempted <= 1'b0;
      begun <= 1'b0;
    end else begin
      if (~link_up | cut | opened[0]) begin
        preempted <= 1'b0;
      end else if (preempt) begin
        preempted <= 1'b1;
      end
      if (opened[0]) begin
        begun <= opened_reads[0];
      end else if (active & ~current) begin
        begun <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    word_address <= word_address_next;
  end

  // CHOSEN CYCLE
  piece_t [2:0] pieces_q;
  logic         init_q;
  logic         init_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_q <= 1'b1;
      init_seen_q <= 1'b0;
    end else begin
      init_q <= ~link_up;
      init_seen_q <= init_seen;
    end
  end

  for (genvar piece = 0; piece < 3; piece++) begin : g_piece
    piece_t piece_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        piece_q.kind <= PIECE_NONE;
      end else begin
        piece_q.kind <= pieces[piece].kind;
      end
    end

    always_ff @(posedge clk) begin
      piece_q.start <= pieces[piece].start;
      piece_q.frame_class <= pieces[piece].frame_class;
      piece_q.remaining <= pieces[piece].remaining;
      piece_q.length_low <= pieces[piece].length_low;
      piece_q.fresh <= pieces[piece].fresh;
      piece_q.cut <= pieces[piece].cut;
      piece_q.seq <= pieces[piece].seq;
      piece_q.credit <= pieces[piece].credit;
      piece_q.crc <= pieces[piece].crc;
    end

    assign pieces_q[piece] = piece_q;
  end

  // LANE CONTROLS
  logic [1:0]                        word_arrives;
  logic [1:0][2:0]                   rotate_new;
  logic [2:0]                        resume_shift;
  logic [LANES-1:0]                  lane_payload;
  logic [LANES-1:0]                  lane_class;
  logic [LANES-1:0]                  lane_new;
  logic [LANES-1:0][SYMBOL_BITS-1:0] lane_symbol;
  logic [2:0][LANES-1:0]             covered;
  logic [2:0]                        fresh;
  logic [2:0]                        piece_class;
  logic [2:0][2:0]                   start_lane;
  logic [2:0]                        save;
  logic [2:0]                        eof;
  logic [2:0][2:0]                   eof_lane;
  logic [2:0]                        invert;
  logic                              init_placed;
  logic                              init_seen_placed;

  dl_tx_layout u_layout (
    .clk           (clk),
    .rst           (rst),
    .init          (init_q),
    .init_seen     (init_seen_q),
    .pieces        (pieces_q),
    .reads         (read_enable),
    .word_arrives  (word_arrives),
    .rotate_new    (rotate_new),
    .resume_shift  (resume_shift),
    .lane_payload  (lane_payload),
    .lane_class    (lane_class),
    .lane_new      (lane_new),
    .lane_symbol   (lane_symbol),
    .covered       (covered),
    .fresh         (fresh),
    .piece_class   (piece_class),
    .start_lane    (start_lane),
    .save          (save),
    .eof           (eof),
    .eof_lane      (eof_lane),
    .invert        (invert),
    .init_out      (init_placed),
    .init_seen_out (init_seen_placed)
  );

  // PLACEMENT
  logic [LANES-1:0][SYMBOL_BITS-1:0] placed;

  dl_tx_place u_place (
    .clk          (clk),
    .read_word    (read_data),
    .word_arrives (word_arrives),
    .rotate_new   (rotate_new),
    .resume_shift (resume_shift),
    .lane_payload (lane_payload),
    .lane_class   (lane_class),
    .lane_new     (lane_new),
    .lane_symbol  (lane_symbol),
    .placed       (placed)
  );

  // CRC
  logic [1:0][LANES-1:0] insert;
  logic [1:0][15:0]      insert_crc;
  logic                  insert_carry;
  logic [15:0]           carry_crc;

  dl_tx_crc u_crc (
    .clk          (clk),
    .rst          (rst),
    .covered      (covered),
    .fresh        (fresh),
    .piece_class  (piece_class),
    .start_lane   (start_lane),
    .save         (save),
    .eof          (eof),
    .eof_lane     (eof_lane),
    .invert       (invert),
    .symbols      (placed),
    .insert       (insert),
    .insert_crc   (insert_crc),
    .insert_carry (insert_carry),
    .carry_crc    (carry_crc)
  );

  // OUTPUT REGISTER
  dl_tx_output u_output (
    .clk            (clk),
    .rst            (rst),
    .symbols        (placed),
    .init           (init_placed),
    .init_seen      (init_seen_placed),
    .insert         (insert),
    .insert_crc     (insert_crc),
    .insert_carry   (insert_carry),
    .carry_crc      (carry_crc),
    .pa_tx_valid    (pa_tx_valid),
    .pa_tx_symbols  (pa_tx_symbols),
    .sent_init_seen (sent_init_seen)
  );

endmodule
