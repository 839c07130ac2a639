// Link start-up, acknowledgement window, credits, timers and the AFC and NAC requests.
module dl_ack_credit
  import dl_pkg::*;
#(
  parameter int REPLAY_FRAMES = 8
) (
  input  logic                clk,
  input  logic                rst,

  // CONFIGURATION
  input  logic                cfg_link_enable,
  input  logic [15:0]         cfg_replay_timeout,
  input  logic [15:0]         cfg_credit_timeout,
  input  logic [3:0]          cfg_afc_threshold,
  input  logic [3:0]          cfg_replay_limit,

  // RECEIVE SIDE
  input  logic                rx_lane_valid,   // symbols received, two cycles ahead of rx_init_valid
  input  logic                rx_lane_no_init, // no lane holds INIT, with rx_lane_valid
  input  logic                rx_init_valid,
  input  logic                rx_init_seen,
  input  logic [1:0]          rx_afc_valid,
  input  logic [9:0]          rx_afc_seq,
  input  logic [15:0]         rx_afc_credit,
  input  logic                rx_nac_valid,
  input  logic                rx_nac_request,
  input  logic [1:0]          rx_frame_duplicate,
  input  logic [9:0]          rx_next_seq,
  input  logic [1:0]          rx_slot_freed,

  // INTAKE
  input  logic [1:0]          commit,
  output logic [1:0][3:0]     slots_released,
  output logic                slots_flushed,

  // FRAMER
  output logic                link_up,
  output logic                link_restart,
  output logic                init_seen,
  input  logic                sent_init_seen,
  output logic                replay_start,
  output logic [1:0]          replay_ready,
  output logic [1:0]          new_ready,
  output logic [1:0][3:0]     next_slot,
  output logic [1:0][15:0]    next_select,   // next_slot as one bit per slot, for the descriptor lookup
  output logic                hold_data,     // next_select is a cycle late, choose no data frame
  output logic [1:0][4:0]     next_seq,
  input  logic [1:0]          take,
  input  logic [1:0]          reading,
  input  logic [1:0][3:0]     reading_slot,
  output logic                nac_pending,
  output logic [1:0]          afc_pending,
  output logic [1:0][4:0]     afc_seq,
  output logic [1:0][7:0]     afc_credit,
  output logic [1:0][15:0]    afc_crc,
  input  logic                nac_taken,
  input  logic [1:0]          afc_taken,

  // EVENTS
  output logic [1:0]          tx_frame_sent,
  output logic                tx_nac_sent,
  output logic                tx_replay_started,
  output logic                tx_replay_timeout,
  output logic                tx_fatal,
  output logic                tx_replay_active
);

  localparam int SLOTS = REPLAY_FRAMES + 1;

  // CONFIGURATION
  // The settings come from the cfg_clk registers and are taken into a
  // dl_clk register first, which keeps the clock crossing off the frame
  // choice loop. A write takes effect a cycle later.
  logic        link_enable;
  logic [15:0] replay_timeout;
  logic [15:0] credit_timeout;
  logic [3:0]  afc_threshold;
  logic [3:0]  replay_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable <= 1'b0;
    end else begin
      link_enable <= cfg_link_enable;
    end
  end

  always_ff @(posedge clk) begin
    replay_timeout <= cfg_replay_timeout;
    credit_timeout <= cfg_credit_timeout;
    afc_threshold <= cfg_afc_threshold;
    replay_limit <= cfg_replay_limit;
  end

  function automatic logic [3:0] slot_add(input logic [3:0] slot, input logic [3:0] count);
    logic [4:0] sum;
    sum = {1'b0, slot} + {1'b0, count};
    return (sum >= 5'(SLOTS)) ? 4'(sum - 5'(SLOTS)) : sum[3:0];
  endfunction

  // Written as compares, so that synthesis does not share one shifter
  // between the pointers behind the late take select.
  function automatic logic [15:0] one_hot(input logic [3:0] slot);
    logic [15:0] bits;
    for (int index = 0; index < 16; index++) begin
      bits[index] = (slot == 4'(index));
    end
    return bits;
  endfunction

  // One-hot slot moved on by a count, around the ring of SLOTS slots
  function automatic logic [15:0] one_hot_add(input logic [15:0] bits, input logic [3:0] count);
    logic [15:0] value;
    logic [15:0] moved;
    value = bits;
    for (int stage = 0; stage < 4; stage++) begin
      moved = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        moved[(slot + (1 << stage)) % SLOTS] = value[slot];
      end
      if (count[stage]) begin
        value = moved;
      end
    end
    return value;
  endfunction

  function automatic logic [3:0] slot_distance(input logic [3:0] from, input logic [3:0] to);
    return (to >= from) ? to - from : 4'(5'(SLOTS) + {1'b0, to} - {1'b0, from});
  endfunction

  // LINK START-UP
  // Two INIT cycles with the same bit 0 are needed to go up or down, and
  // any other cycle with symbols starts the count again. Bit 0 stays clear
  // for 512 cycles after the link goes down, longer than any round trip, so
  // that old INIT symbols of the peer cannot bring the link up again.
  // A down link that sends INIT(1) and receives two cycles with no INIT
  // symbol has missed the peer's last INIT(1) pair, since the peer is up.
  // It starts again as if it had gone down, and its INIT(0) cycles then
  // take the peer down too.
  localparam int INIT_HOLD = 512;

  logic       link_down_pulse;
  logic [1:0] rx_valid_late;   // rx_lane_valid in step with rx_init_valid
  logic [1:0] rx_no_init_late;
  logic       no_init_count;
  logic       starting_again;
  logic [9:0] init_hold;
  logic       init_received;
  logic [1:0] init_set_count;
  logic [1:0] init_clear_count;
  logic [1:0] sent_count;
  logic       going_up;
  logic       going_down;

  assign going_up = ~link_up & link_enable & rx_init_valid & rx_init_seen
                  & (init_set_count != 2'd0) & (sent_count == 2'd2);
  assign going_down = link_up & (~link_enable
                               | (rx_init_valid & ~rx_init_seen & (init_clear_count != 2'd0)));
  assign starting_again = init_seen & rx_no_init_late[1] & no_init_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_late <= 2'b00;
      rx_no_init_late <= 2'b00;
    end else begin
      rx_valid_late <= {rx_valid_late[0], rx_lane_valid};
      rx_no_init_late <= {rx_no_init_late[0], rx_lane_valid & rx_lane_no_init};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_hold <= 10'(INIT_HOLD);
    end else if (going_down | starting_again) begin
      init_hold <= 10'(INIT_HOLD);
    end else if (~link_up & (init_hold != 10'd0)) begin
      init_hold <= init_hold - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up <= 1'b0;
      link_restart <= 1'b0;
      link_down_pulse <= 1'b0;
      init_received <= 1'b0;
      init_set_count <= 2'd0;
      init_clear_count <= 2'd0;
      no_init_count <= 1'b0;
      sent_count <= 2'd0;
    end else begin
      link_restart <= going_up;
      link_down_pulse <= going_down;
      if (going_up) begin
        link_up <= 1'b1;
      end else if (going_down) begin
        link_up <= 1'b0;
      end

      // The INIT that takes the link down counts as received.
      if (~link_enable | starting_again) begin
        init_received <= 1'b0;
      end else if (rx_init_valid & (~link_up | going_down)) begin
        init_received <= 1'b1;
      end

      if (rx_init_valid) begin
        init_set_count <= rx_init_seen ? ((init_set_count == 2'd2) ? 2'd2 : init_set_count + 2'd1) : 2'd0;
        init_clear_count <= ~rx_init_seen ? ((init_clear_count == 2'd2) ? 2'd2 : init_clear_count + 2'd1) : 2'd0;
      end else if (rx_valid_late[1]) begin
        init_set_count <= 2'd0;
        init_clear_count <= 2'd0;
      end

      if (rx_valid_late[1]) begin
        no_init_count <= rx_no_init_late[1] & ~starting_again;
      end

      if (link_up | ~init_seen) begin
        sent_count <= 2'd0;
      end else if (sent_init_seen & (sent_count != 2'd2)) begin
        sent_count <= sent_count + 2'd1;
      end
    end
  end

  assign init_seen = init_received & link_enable & ~link_up & (init_hold == 10'd0);
  assign slots_flushed = link_down_pulse;

  // REPLAY TRIGGERS
  logic       nac_start;
  logic [1:0] timer_expired;
  logic       start_now;

  // A NAC or an expiry while a replay still waits for its first frame joins
  // that replay, and one with no frame in flight has nothing to replay.
  // Neither starts a replay or counts as a retry, but both are counted as
  // replays started, so that REPLAYS keeps up with NAC_RECEIVED.
  logic       replay_waiting;
  logic       replay_trigger;
  logic [1:0] in_flight;

  assign nac_start = link_up & rx_nac_valid;
  assign replay_trigger = nac_start | (link_up & |timer_expired);
  assign start_now = replay_trigger & ~replay_waiting & |in_flight;

  // The same start, seen before the acknowledgements of this cycle. With no
  // frame in flight before them it starts nothing. Where an AFC in this
  // cycle acknowledges every frame in flight, the one-hot copy below is a
  // cycle late.
  logic replay_opening;

  assign replay_opening = replay_trigger & ~replay_waiting;

  // WINDOW PER CLASS
  typedef struct packed {
    logic [3:0] head;          // oldest frame not acknowledged
    logic [4:0] head_seq;
    logic [3:0] outstanding;   // sent and not acknowledged
    logic [3:0] waiting;       // committed and not sent
    logic [3:0] send;          // next new frame
    logic [4:0] send_seq;
    logic [3:0] replay;        // next frame to send again
    logic [4:0] replay_seq;
    logic [3:0] replay_left;
    logic [3:0] commit;        // next slot the intake commits
    logic [7:0] credit_limit;  // credit from the last AFC
    logic [7:0] new_sent;      // first transmissions since link up
  } window_t;

  window_t [1:0] window;
  window_t [1:0] window_next;
  logic    [1:0] acknowledged;
  logic    [1:0] replay_fresh;   // replay under way with no frame sent again yet
  logic          flight_idle;    // no frame in flight before this cycle's acknowledgements

  assign flight_idle = (window[0].outstanding == 4'd0) & (window[1].outstanding == 4'd0);

  // An AFC credit 1 to 128 below the credit held is stale
  function automatic logic stale(input logic [7:0] held, input logic [7:0] credit);
    logic [7:0] behind;
    behind = held - credit;
    return (behind != 8'd0) & (behind <= 8'd128);
  endfunction

  // Number of frames an AFC acknowledges, zero when it acknowledges none in flight
  function automatic logic [4:0] acked_count(input logic [4:0] head_seq, input logic [3:0] outstanding,
                                             input logic afc, input logic [4:0] afc_number);
    logic [4:0] count;
    count = afc_number + 5'd1 - head_seq;
    return (afc & (count <= {1'b0, outstanding})) ? count : 5'd0;
  endfunction

  // Credit is usable while the spare credit is 1 to 127
  function automatic logic usable(input logic [7:0] spare);
    return (spare != 8'd0) & ~spare[7];
  endfunction

  // The frame choice may take a class's frame in the same cycle as an AFC
  // or a NAC arrives. Every outcome is formed from the registers, AFC
  // first, and the late take only selects, so the choice adds one mux to
  // this path. A frame chosen in this cycle cannot be acknowledged in it.
  for (genvar c = 0; c < 2; c++) begin : g_window
    window_t    w;
    logic       replaying;
    logic       take_new;
    logic [4:0] count;
    logic [3:0] head_acked;
    logic [4:0] head_seq_acked;
    logic [3:0] outstanding_acked;
    logic [3:0] replayed;
    logic       use_credit;
    logic [7:0] spare_held;
    logic [7:0] spare_new;
    logic [7:0] spare_held_used;   // after one more first transmission
    logic [7:0] spare_new_used;
    logic       credit_ok_next;

    assign w = window[c];
    assign replaying = (w.replay_left != 4'd0);
    assign take_new = take[c] & ~replaying;

    // AFC
    assign count = acked_count(w.head_seq, w.outstanding, rx_afc_valid[c], rx_afc_seq[5*c +: 5]);
    assign acknowledged[c] = (count != 5'd0);
    assign head_acked = slot_add(w.head, count[3:0]);
    assign head_seq_acked = w.head_seq + count;
    assign outstanding_acked = w.outstanding - count[3:0];
    assign in_flight[c] = (outstanding_acked != 4'd0);

    // A replay skips the frames acknowledged before they are sent again
    assign replayed = w.outstanding - w.replay_left;

    // Next state with and without a frame chosen in this cycle
    window_t after [2];

    for (genvar taking = 0; taking < 2; taking++) begin : g_after
      always_comb begin
        window_t n;
        logic    taking_new;
        logic    taking_replay;
        logic    jump;
        taking_new = (taking == 1) & ~replaying;
        taking_replay = (taking == 1) & replaying;
        jump = acknowledged[c] & replaying & (taking_replay ? ({1'b0, count[3:0]} > {1'b0, replayed})
                                                            : (count[3:0] >= replayed));
        n = w;
        n.head = head_acked;
        n.head_seq = head_seq_acked;
        n.outstanding = outstanding_acked + 4'(taking_new);
        n.waiting = w.waiting + 4'(commit[c]) - 4'(taking_new);
        n.commit = slot_add(w.commit, 4'(commit[c]));
        if (taking_new) begin
          n.send = slot_add(w.send, 4'd1);
          n.send_seq = w.send_seq + 5'd1;
          n.new_sent = w.new_sent + 8'd1;
        end
        if (use_credit) begin
          n.credit_limit = rx_afc_credit[8*c +: 8];
        end

        if (start_now | jump) begin
          n.replay = head_acked;
          n.replay_seq = head_seq_acked;
          n.replay_left = outstanding_acked + 4'(taking_new);
        end else if (taking_replay) begin
          n.replay = slot_add(w.replay, 4'd1);
          n.replay_seq = w.replay_seq + 5'd1;
          n.replay_left = w.replay_left - 4'd1;
        end

        // Link down drops every committed frame but the one whose commit
        // arrives now, which the intake still counts. Link up restarts the
        // numbers.
        if (link_down_pulse) begin
          n.head = w.commit;
          n.send = w.commit;
          n.replay = w.commit;
          n.outstanding = 4'd0;
          n.waiting = 4'(commit[c]);
          n.replay_left = 4'd0;
        end
        if (going_up | link_down_pulse) begin
          n.head_seq = 5'd0;
          n.send_seq = 5'd0;
          n.replay_seq = 5'd0;
          n.credit_limit = 8'd0;
          n.new_sent = 8'd0;
        end
        after[taking] = n;
      end
    end

    window_t after_idle;
    window_t after_take;

    assign after_idle = after[0];
    assign after_take = after[1];
    assign window_next[c] = take[c] ? after_take : after_idle;

    // Credit left after this cycle, with and without the AFC credit and a
    // first transmission, formed in parallel
    assign use_credit = rx_afc_valid[c] & ~stale(w.credit_limit, rx_afc_credit[8*c +: 8]);
    assign spare_held = w.credit_limit - w.new_sent;
    assign spare_new = rx_afc_credit[8*c +: 8] - w.new_sent;
    assign spare_held_used = w.credit_limit + ~w.new_sent;
    assign spare_new_used = rx_afc_credit[8*c +: 8] + ~w.new_sent;

    always_comb begin
      if (going_up | link_down_pulse) begin
        credit_ok_next = 1'b0;
      end else if (take_new) begin
        credit_ok_next = use_credit ? usable(spare_new_used) : usable(spare_held_used);
      end else begin
        credit_ok_next = use_credit ? usable(spare_new) : usable(spare_held);
      end
    end

    window_t window_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        window_q <= '0;
      end else begin
        window_q <= window_next[c];
      end
    end

    assign window[c] = window_q;

    // Candidate for the frame choice, registered so that the choice cycle
    // starts from flops. The window test counts a first transmission at
    // once and an acknowledgement one cycle late, which is safe.
    logic replay_next;
    logic waiting_next;
    logic window_open;

    logic replay_idle;
    logic replay_take;

    assign replay_idle = (after_idle.replay_left != 4'd0);
    assign replay_take = (after_take.replay_left != 4'd0);
    assign replay_next = take[c] ? replay_take : replay_idle;
    assign waiting_next = commit[c] | (take_new ? (w.waiting > 4'd1) : (w.waiting != 4'd0));
    assign window_open = take_new ? (w.outstanding < 4'(REPLAY_FRAMES - 1)) : (w.outstanding < 4'(REPLAY_FRAMES));

    logic replay_ready_q;
    logic new_ready_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        replay_ready_q <= 1'b0;
        new_ready_q <= 1'b0;
      end else begin
        replay_ready_q <= replay_next;
        new_ready_q <= ~link_down_pulse & credit_ok_next & waiting_next & window_open;
      end
    end

    assign replay_ready[c] = replay_ready_q;
    assign new_ready[c] = new_ready_q;

    // The one-hot copy is formed from the pointer registers and the AFC
    // count alone. A replay that has sent nothing again yet goes on from the
    // acknowledged head, as a replay starting now does. Where an AFC moves a
    // replay further on, the copy takes the old head, and the frame choice
    // waits a cycle for the right one.
    logic [15:0] select_send;
    logic [15:0] select_send_taken;
    logic [15:0] select_replay;
    logic [15:0] select_replay_taken;
    logic [15:0] select_head;
    logic [15:0] select_head_moved;
    logic [15:0] select_head_acked;
    logic [15:0] select_head_taken;
    logic [15:0] select_idle;
    logic [15:0] select_take;
    logic        head_taken;
    logic        fresh_taken;

    assign replay_fresh[c] = replaying & (w.replay_left == w.outstanding);

    assign select_send = one_hot(w.send);
    assign select_send_taken = one_hot(slot_add(w.send, 4'd1));
    assign select_replay = one_hot(w.replay);
    assign select_replay_taken = one_hot(slot_add(w.replay, 4'd1));
    assign select_head = one_hot(w.head);

    // The head moves by count bits 3:1 first and by bit 0 last. A replay
    // that has sent nothing again yet and sends its frame now must move one
    // slot past a head that the AFC leaves in place. That case is decided
    // per slot in the last stage from the head alone, so that it waits for
    // no test of the count.
    assign head_taken = replay_opening & (replaying | ~flight_idle);
    assign fresh_taken = replay_fresh[c] & ~head_taken;
    assign select_head_moved = one_hot_add(select_head, {count[3:1], 1'b0});
    assign select_head_acked = one_hot_add(select_head_moved, {3'd0, count[0]});

    always_comb begin
      select_head_taken = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (count[0] | (fresh_taken & select_head[slot])) begin
          select_head_taken[(slot + 1) % SLOTS] = select_head_taken[(slot + 1) % SLOTS] | select_head_moved[slot];
        end else begin
          select_head_taken[slot] = select_head_taken[slot] | select_head_moved[slot];
        end
      end
    end

    assign select_idle = (replay_opening | replay_fresh[c]) ? select_head_acked
                       : ~replaying ? select_send
                       : rx_afc_valid[c] ? select_head : select_replay;
    assign select_take = (head_taken | replay_fresh[c]) ? select_head_taken
                       : ~replaying ? select_send_taken
                       : rx_afc_valid[c] ? select_head
                       : (w.replay_left == 4'd1) ? select_send : select_replay_taken;

    logic [3:0]  next_slot_q;
    logic [15:0] next_select_q;
    logic [4:0]  next_seq_q;

    always_ff @(posedge clk) begin
      if (take[c]) begin
        next_slot_q <= replay_take ? after_take.replay : after_take.send;
        next_select_q <= select_take;
        next_seq_q <= replay_take ? after_take.replay_seq : after_take.send_seq;
      end else begin
        next_slot_q <= replay_idle ? after_idle.replay : after_idle.send;
        next_select_q <= select_idle;
        next_seq_q <= replay_idle ? after_idle.replay_seq : after_idle.send_seq;
      end
    end

    assign next_slot[c] = next_slot_q;
    assign next_select[c] = next_select_q;
    assign next_seq[c] = next_seq_q;
  end

  // An AFC during a replay that has sent a frame again may leave
  // next_select a cycle late, and so may a NAC or an expiry that starts no
  // replay because an AFC in the same cycle acknowledges every frame in
  // flight.
  logic [2:0] select_late;

  for (genvar c = 0; c < 2; c++) begin : g_select_late
    assign select_late[c] = rx_afc_valid[c] & ~replay_opening & (window[c].replay_left != 4'd0) & ~replay_fresh[c];
  end

  assign select_late[2] = replay_opening & ~flight_idle & ~|in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_data <= 1'b0;
    end else begin
      hold_data <= |select_late;
    end
  end

  // SLOT RELEASE
  // Acknowledged slots go back to the intake, except the slot of a frame
  // still being read, which is held until that frame ends. The release runs
  // every other cycle over two cycles, one to measure and one to move,
  // since a slot freed a cycle late costs nothing.
  logic [1:0][3:0] released_to;
  logic            release_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_phase <= 1'b0;
    end else begin
      release_phase <= ~release_phase;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_release
    logic [3:0] reading_distance;
    logic [3:0] head_distance;
    logic [3:0] limit;

    assign reading_distance = slot_distance(released_to[c], reading_slot[c]);
    assign head_distance = slot_distance(released_to[c], window[c].head);

    always_ff @(posedge clk) begin
      if (rst) begin
        limit <= 4'd0;
      end else begin
        limit <= (release_phase | link_down_pulse) ? 4'd0
               : (reading[c] & (reading_distance < head_distance)) ? reading_distance : head_distance;
      end
    end

    logic [3:0] released_q;
    logic [3:0] freed_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        released_q <= 4'd0;
        freed_q <= 4'd0;
      end else if (link_down_pulse) begin
        released_q <= window_next[c].head;
        freed_q <= 4'd0;
      end else begin
        released_q <= slot_add(released_q, limit);
        freed_q <= limit;
      end
    end

    assign released_to[c] = released_q;
    assign slots_released[c] = freed_q;
  end

  // REPLAY TIMERS
  logic [15:0] replay_load;

  assign replay_load = (replay_timeout == 16'd0) ? 16'd1 : replay_timeout;

  for (genvar c = 0; c < 2; c++) begin : g_replay_timer
    logic [15:0] count;

    assign timer_expired[c] = (window[c].outstanding != 4'd0) & (count == 16'd1);

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 16'd1;
      end else if (~link_up | (window[c].outstanding == 4'd0) | acknowledged[c] | replay_trigger) begin
        count <= replay_load;
      end else begin
        count <= count - 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_waiting <= 1'b0;
    end else if (~link_up | |(take & replay_ready)) begin
      replay_waiting <= 1'b0;
    end else if (start_now) begin
      replay_waiting <= (window_next[0].replay_left != 4'd0) | (window_next[1].replay_left != 4'd0);
    end else if (~|replay_ready) begin
      replay_waiting <= 1'b0;
    end
  end

  // RETRIES
  logic [3:0] retry_count;
  logic [3:0] retry_limit;
  logic [3:0] retry_next;

  assign retry_limit = (replay_limit == 4'd0) ? 4'd1 : replay_limit;

  always_comb begin
    retry_next = retry_count;
    if (|acknowledged) begin
      retry_next = 4'd0;
    end
    if (start_now & (retry_next != 4'hF)) begin
      retry_next = retry_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_count <= 4'd0;
      replay_start <= 1'b0;
      tx_replay_started <= 1'b0;
      tx_replay_timeout <= 1'b0;
      tx_fatal <= 1'b0;
    end else begin
      retry_count <= link_up ? retry_next : 4'd0;
      replay_start <= start_now;
      tx_replay_started <= replay_trigger;
      tx_replay_timeout <= link_up & |timer_expired;
      tx_fatal <= start_now & (retry_next == retry_limit);
    end
  end

  assign tx_replay_active = |replay_ready;

  // RECEIVER ACKNOWLEDGEMENT AND CREDIT
  logic [3:0] threshold;

  assign threshold = (afc_threshold == 4'd0) ? 4'd1 : afc_threshold;

  logic [15:0] credit_load;

  assign credit_load = (credit_timeout == 16'd0) ? 16'd1 : credit_timeout;

  for (genvar c = 0; c < 2; c++) begin : g_receiver
    logic [4:0]  last_seq;        // last sequence number accepted
    logic [4:0]  seen_seq;        // last_seq one cycle ago, to count acceptances
    logic [4:0]  reported_seq;
    logic [3:0]  occupied;        // receive slots holding frames
    logic [7:0]  credit;
    logic        startup_due;
    logic        duplicate_due;
    logic        timer_due;
    logic [15:0] timer;
    logic [3:0]  accepted_now;
    logic [4:0]  unreported;

    assign last_seq = rx_next_seq[5*c +: 5] - 5'd1;
    assign accepted_now = 4'(last_seq - seen_seq);
    assign unreported = last_seq - reported_seq;

    always_ff @(posedge clk) begin
      if (rst) begin
        seen_seq <= 5'd31;
        reported_seq <= 5'd31;
        occupied <= 4'd0;
        credit <= 8'd0;
        startup_due <= 1'b0;
        duplicate_due <= 1'b0;
        timer_due <= 1'b0;
        timer <= 16'd1;
      end else begin
        // Receive slots in use, for the credit at link up
        seen_seq <= link_restart ? 5'd31 : last_seq;
        occupied <= occupied + (link_restart ? 4'd0 : accepted_now) - 4'(rx_slot_freed[c]);

        if (going_up) begin
          credit <= 8'(RX_SLOTS) - {4'd0, occupied};
        end else if (rx_slot_freed[c]) begin
          credit <= credit + 8'd1;
        end

        if (going_up) begin
          startup_due <= 1'b1;
          reported_seq <= 5'd31;
        end else if (afc_taken[c]) begin
          startup_due <= 1'b0;
          reported_seq <= last_seq;
        end

        if (~link_up | afc_taken[c]) begin
          duplicate_due <= 1'b0;
        end else if (rx_frame_duplicate[c]) begin
          duplicate_due <= 1'b1;
        end

        if (~link_up | afc_taken[c]) begin
          timer <= credit_load;
          timer_due <= 1'b0;
        end else if (timer == 16'd1) begin
          timer_due <= 1'b1;
        end else begin
          timer <= timer - 16'd1;
        end
      end
    end

    // The request is registered, so it drops for one cycle after an AFC is
    // taken and then follows the conditions again.
    logic pending_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_q <= 1'b0;
      end else begin
        pending_q <= link_up & ~afc_taken[c]
                   & (startup_due | duplicate_due | timer_due
                      | (({1'b0, unreported} >= {2'b00, threshold}) & ~unreported[4]));
      end
    end

    assign afc_pending[c] = pending_q;

    assign afc_seq[c] = startup_due ? 5'd31 : last_seq;
    assign afc_credit[c] = credit;
    assign afc_crc[c] = crc16_symbol(crc16_symbol(CRC_INIT, {KIND_AFC, 1'(c), 6'd0, afc_seq[c]}),
                                     {8'd0, credit});
  end

  // NAC REQUEST
  always_ff @(posedge clk) begin
    if (rst) begin
      nac_pending <= 1'b0;
    end else if (~link_up | nac_taken) begin
      nac_pending <= 1'b0;
    end else if (rx_nac_request) begin
      nac_pending <= 1'b1;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_frame_sent <= 2'b00;
      tx_nac_sent <= 1'b0;
    end else begin
      tx_frame_sent <= take & ~replay_ready;
      tx_nac_sent <= nac_taken;
    end
  end

endmodule
