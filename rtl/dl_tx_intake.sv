// Frame stream from the network layer into the replay buffers.
module dl_tx_intake
  import dl_pkg::*;
#(
  parameter int REPLAY_FRAMES = 8
) (
  input  logic                 clk,
  input  logic                 rst,

  // NETWORK LAYER
  input  logic                 nl_tx_valid,
  output logic                 nl_tx_ready,
  input  logic [WORD_BITS-1:0] nl_tx_data,
  input  logic                 nl_tx_sof,
  input  logic                 nl_tx_eof,
  input  logic                 nl_tx_class,
  input  logic [2:0]           nl_tx_last,
  output logic [1:0]           nl_tx_full,

  // SLOTS GIVEN BACK BY THE LINK
  input  logic [1:0][3:0]      slots_released,  // freed this cycle, per class
  input  logic                 slots_flushed,   // link went down, committed frames are gone

  // REPLAY BUFFER WRITE
  output logic [1:0]           write_enable,
  output logic [7:0]           write_address,
  output logic [WORD_BITS-1:0] write_data,

  // FRAME COMMIT
  output logic [1:0]           commit,
  output logic [3:0]           commit_slot,
  output logic [7:0]           commit_length,

  output logic                 frame_dropped
);

  localparam int SLOTS = REPLAY_FRAMES + 1;

  typedef struct packed {
    logic                 sof;
    logic                 eof;
    logic                 frame_class;
    logic [2:0]           last;
    logic [WORD_BITS-1:0] data;
  } beat_t;

  // First word of each slot
  function automatic logic [7:0] slot_base(input logic [3:0] slot);
    return 8'(slot * SLOT_WORDS);
  endfunction

  // PORT REGISTERS
  beat_t port_beat;
  logic  port_valid;
  logic  port_ready;  // nl_tx_ready in the cycle the beat was offered

  always_ff @(posedge clk) begin
    port_valid <= nl_tx_valid;
    port_beat.sof <= nl_tx_sof;
    port_beat.eof <= nl_tx_eof;
    port_beat.frame_class <= nl_tx_class;
    port_beat.last <= nl_tx_last;
    port_beat.data <= nl_tx_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= nl_tx_ready;
    end
  end

  logic port_taken;
  assign port_taken = port_valid & port_ready;

  // SKID QUEUE
  // A sof beat that finds no free slot waits here. The queue has room for
  // one more beat in case a slot count changes under a beat in flight.
  beat_t       held [2];
  logic [1:0]  held_count;
  logic [1:0]  held_count_next;
  beat_t       head;
  logic        head_valid;
  logic        head_from_port;
  logic        blocked;
  logic        consume;
  logic        push;
  logic        pop;
  logic        push_second;

  assign head_from_port = (held_count == 2'd0);
  assign head = head_from_port ? port_beat : held[0];
  assign head_valid = head_from_port ? port_taken : 1'b1;

  logic [1:0] slot_free;
  assign blocked = head_valid & head.sof & ~slot_free[head.frame_class];
  assign consume = head_valid & ~blocked;
  assign push = port_taken & ~(head_from_port & consume);
  assign pop = consume & ~head_from_port;
  assign push_second = pop ? (held_count == 2'd2) : (held_count == 2'd1);

  always_ff @(posedge clk) begin
    if (push & ~push_second) begin
      held[0] <= port_beat;
    end else if (pop) begin
      held[0] <= held[1];
    end
    if (push & push_second) begin
      held[1] <= port_beat;
    end
  end

  assign held_count_next = held_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= 2'd0;
    end else begin
      held_count <= held_count_next;
    end
  end

  // READY
  // nl_tx_ready must fall in the cycle after a sof beat of a class with no
  // free slot is taken, so its register also sees the sof, class and valid
  // ports, through two gates. nl_tx_full sees the eof beat the same way (see
  // NEXT COMMIT). Every other use of the ports goes through the port
  // registers.
  logic [1:0] slots_full_next;
  logic       full_sof_taken;

  assign full_sof_taken = nl_tx_valid & nl_tx_ready & nl_tx_sof & slots_full_next[nl_tx_class];

  always_ff @(posedge clk) begin
    if (rst) begin
      nl_tx_ready <= 1'b0;
    end else begin
      nl_tx_ready <= ~blocked & ~full_sof_taken;
    end
  end

  // FRAME ASSEMBLY
  logic              frame_open;
  logic              frame_class;
  logic [4:0]        beat_index;
  logic [7:0]        next_address;
  logic [1:0][3:0]   write_slot;
  logic [1:0][3:0]   slots_used_next;

  logic              start;
  logic              extend;
  logic              too_long;
  logic              finish;
  logic              target_class;
  logic [7:0]        target_address;
  logic [7:0]        start_base;
  logic [7:0]        length;
  logic [1:0]        committing;

  assign start = consume & head.sof;
  assign extend = consume & ~head.sof & frame_open & (beat_index != 5'(SLOT_WORDS));
  assign too_long = consume & ~head.sof & frame_open & (beat_index == 5'(SLOT_WORDS));
  assign finish = (start | extend) & head.eof;
  assign target_class = head.sof ? head.frame_class : frame_class;
  assign start_base = slot_base(write_slot[head.frame_class]);
  assign target_address = head.sof ? start_base : next_address;
  assign length = head.sof ? {5'd0, head.last} + 8'd1 : {beat_index, head.last} + 8'd1;

  always_comb begin
    committing = 2'b00;
    committing[target_class] = finish;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
    end else if (start) begin
      frame_open <= ~head.eof;
    end else if (extend & head.eof) begin
      frame_open <= 1'b0;
    end else if (too_long) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_class <= head.frame_class;
      beat_index <= 5'd1;
      next_address <= start_base + 8'd1;
    end else if (extend) begin
      beat_index <= beat_index + 5'd1;
      next_address <= next_address + 8'd1;
    end
  end

  // NEXT COMMIT
  // An eof beat taken now commits its frame in the next cycle unless beats
  // wait in the skid queue. nl_tx_full rises with the eof beat that takes
  // the last free slot, since a sof beat may follow it in the next cycle.
  logic       open_after;   // frame state once this cycle's beat is consumed
  logic       class_after;
  logic       room_after;
  logic       eof_taken;
  logic [1:0] eof_commits;

  assign open_after = start ? ~head.eof : frame_open & ~(extend & head.eof) & ~too_long;
  assign class_after = start ? head.frame_class : frame_class;
  assign room_after = start | (extend ? (beat_index != 5'(SLOT_WORDS - 1)) : (beat_index != 5'(SLOT_WORDS)));
  assign eof_taken = nl_tx_valid & nl_tx_ready & nl_tx_eof & (held_count_next == 2'd0);

  for (genvar c = 0; c < 2; c++) begin : g_eof
    assign eof_commits[c] = eof_taken & (nl_tx_sof ? (nl_tx_class == 1'(c))
                                                   : (open_after & room_after & (class_after == 1'(c))));
  end

  // SLOT ACCOUNTING
  for (genvar c = 0; c < 2; c++) begin : g_class
    logic [3:0] write_slot_q;
    logic [3:0] used_q;
    logic       full_q;

    assign slot_free[c] = (used_q < 4'(SLOTS));

    always_ff @(posedge clk) begin
      if (rst) begin
        write_slot_q <= 4'd0;
      end else if (committing[c]) begin
        write_slot_q <= (write_slot_q == 4'(SLOTS - 1)) ? 4'd0 : write_slot_q + 4'd1;
      end
    end

    // The link side drops the committed frames it has counted when the link
    // goes down. It counts a commit one cycle after this unit, so the frame
    // committed in the cycle before stays, as does the one committed now.
    assign slots_used_next[c] = slots_flushed ? 4'(committing[c]) + 4'(commit[c])
                                              : used_q + 4'(committing[c]) - slots_released[c];

    assign slots_full_next[c] = (slots_used_next[c] == 4'(SLOTS));

    always_ff @(posedge clk) begin
      if (rst) begin
        used_q <= 4'd0;
        full_q <= 1'b0;
      end else begin
        used_q <= slots_used_next[c];
        full_q <= slots_full_next[c] | (eof_commits[c] & (slots_used_next[c] == 4'(SLOTS - 1)));
      end
    end

    assign write_slot[c] = write_slot_q;
    assign nl_tx_full[c] = full_q;
  end

  // WRITE AND COMMIT
  always_comb begin
    write_enable = 2'b00;
    write_enable[target_class] = start | extend;
  end
  assign write_address = target_address;
  assign write_data = head.data;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 2'b00;
      frame_dropped <= 1'b0;
    end else begin
      commit <= committing;
      frame_dropped <= too_long;
    end
  end

  always_ff @(posedge clk) begin
    commit_slot <= write_slot[target_class];
    commit_length <= length;
  end

endmodule
