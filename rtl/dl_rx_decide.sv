// Acceptance of data frames, the discard state after an error, and receive events.
module dl_rx_decide
  import dl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // LANE ROLES ONE STAGE EARLY (stage E)
  input  logic [1:0][LANES-1:0] ahead_crc,
  input  logic [LANES-1:0]      ahead_tc0_open,

  // FRAME ENDS AND ERRORS, IN LANE ORDER (stage F)
  input  logic [1:0][LANES-1:0] end_first,        // first CRC lane of the class
  input  logic [1:0][LANES-1:0] end_second,       // second CRC lane of the class
  input  logic [1:0]            first_carried,    // first end closes the frame open at the start
  input  logic [1:0][LANES-1:0] crc_good,
  input  logic [1:0][LANES-1:0] crc_cut,
  input  logic [1:0][LANES-1:0] bad_length,
  input  logic [1:0][4:0]       seq_first,
  input  logic [1:0][4:0]       seq_second,
  input  logic [1:0][LANES-1:0] sof,
  input  logic [LANES-1:0]      tc0_open,         // a TC0 frame is open entering the lane
  input  logic [LANES-1:0]      framing_error,
  input  logic [LANES-1:0]      init_error,
  input  logic [LANES-1:0]      control_crc_error,

  // WRITE QUEUES AND BUFFERS
  input  logic [1:0]            space_ok,
  input  logic [1:0]            slot_freed,
  output logic [1:0][1:0]       accept,           // first and second frame end of each class

  // LINK
  input  logic                  link_up,          // state when the stage F symbols arrived
  input  logic                  link_restart,

  // EVENTS (stage G)
  output logic [1:0]            frame_accepted,
  output logic [1:0]            frame_duplicate,
  output logic [1:0][4:0]       next_seq,
  output logic                  crc_error_event,
  output logic                  sequence_error_event,
  output logic                  framing_error_event,
  output logic                  nac_request,
  output logic                  discarding
);

  // A duplicate is 1 to 16 below the expected number, which is the upper
  // half of seq - expected modulo 32.
  function automatic logic is_duplicate(input logic [4:0] expected, input logic [4:0] seq);
    return 5'(seq - expected) >= 5'd16;
  endfunction

  // The sequence check runs in stage F, where expected numbers and slot
  // counts must follow every accepted frame at once. NAC, discard state and
  // events are worked out from its registered verdicts in stage G, which
  // hands the discard state of the cycle back to stage F as it is formed.
  logic [1:0][4:0] expected;
  logic [1:0][3:0] stored;
  logic [1:0]      has_slot;      // open frame found a free slot at its SOF
  logic            doomed_now;    // open TC0 frame was open at an error that sent a NAC
  logic [1:0]      discarding_now;

  // TC1 END INSIDE A TC0 FRAME THAT ENDS IN THE SAME CYCLE
  // Such a TC1 end is always the first frame end of the cycle, since the
  // TC0 frame is open in every lane before it. Bit k marks the TC0 end k.
  // It depends on lane roles alone and is found a stage early.
  logic [1:0] inner;

  always_ff @(posedge clk) begin
    logic [LANES-1:0] preempting;
    logic             tc0_before;
    logic             tc0_after;
    logic [1:0]       found;

    found = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      preempting[lane] = ahead_crc[1][lane] & ~(|(ahead_crc[1] & ((8'd1 << lane) - 8'd1))) & ahead_tc0_open[lane];
      tc0_before = |(ahead_crc[0] & ((8'd1 << lane) - 8'd1));
      tc0_after = |(ahead_crc[0] >> (lane + 1));
      found[0] = found[0] | (preempting[lane] & tc0_after & ~tc0_before);
      found[1] = found[1] | (preempting[lane] & tc0_after & tc0_before);
    end
    if (rst) begin
      inner <= '0;
    end else begin
      inner <= found;
    end
  end

  // FRAME ENDS OF EACH CLASS
  // A cut frame is dropped with no error and leaves the discard state as it is.
  logic [1:0][1:0] crc_bad;
  logic [1:0][1:0] length_bad;
  logic [1:0][1:0] checked;

  always_comb begin
    logic [1:0] class_ending;
    logic [1:0] class_cut;
    logic [1:0] class_good;
    logic [1:0] class_length_bad;

    for (int class_index = 0; class_index < 2; class_index++) begin
      class_ending[0] = |end_first[class_index];
      class_ending[1] = |end_second[class_index];
      class_cut[0] = |(end_first[class_index] & crc_cut[class_index]);
      class_cut[1] = |(end_second[class_index] & crc_cut[class_index]);
      class_good[0] = |(end_first[class_index] & crc_good[class_index]);
      class_good[1] = |(end_second[class_index] & crc_good[class_index]);
      class_length_bad[0] = |(end_first[class_index] & bad_length[class_index]) & ~class_cut[0];
      class_length_bad[1] = |(end_second[class_index] & bad_length[class_index]) & ~class_cut[1];
      length_bad[class_index] = class_length_bad;
      crc_bad[class_index] = class_ending & ~class_cut & ~class_length_bad & ~class_good;
      checked[class_index] = class_ending & ~class_length_bad & class_good & {2{link_up}};
    end
  end

  // SEQUENCE CHECK (stage F)
  // Sums and slot comparisons that the verdicts pick from are formed from
  // the registers alone, so that the loops close through a select.
  logic [1:0][2:0]      below;           // bit j: fewer than RX_SLOTS - j frames stored
  logic [1:0][2:0][4:0] expected_steps;  // expected plus 0, 1 and 2
  logic [1:0][2:0][3:0] stored_steps;    // stored plus 0, 1 and 2, less a slot freed
  logic [1:0][2:0][2:0] below_steps;     // below, after each of those

  always_comb begin
    logic [2:0][4:0] class_expected;
    logic [2:0][3:0] class_stored;
    logic [2:0][2:0] class_below;
    logic [2:0]      margins;

    for (int class_index = 0; class_index < 2; class_index++) begin
      for (int step = 0; step < 3; step++) begin
        class_expected[step] = expected[class_index] + 5'(step);
        class_stored[step] = stored[class_index] + 4'(step) - {3'd0, slot_freed[class_index]};
        for (int margin = 0; margin < 3; margin++) begin
          margins[margin] = class_stored[step] < 4'(RX_SLOTS - margin);
        end
        class_below[step] = margins;
      end
      expected_steps[class_index] = class_expected;
      stored_steps[class_index] = class_stored;
      below_steps[class_index] = class_below;
    end
  end

  typedef struct packed {
    logic [1:0] accept;
    logic [1:0] repeated;
    logic [1:0] wrong;          // sequence error or no free slot
    logic [2:0] taken;          // one-hot count of frames accepted
    logic       has_slot_next;
  } verdict_t;

  function automatic verdict_t judge(
    input logic [1:0] judged,
    input logic       carried,
    input logic       slot_held,
    input logic [2:0] slots_below,
    input logic [4:0] next,
    input logic [4:0] seq0,
    input logic [4:0] seq1,
    input logic       room,
    input logic       sof_seen
  );
    verdict_t   verdict;
    logic [1:0] match;
    logic [1:0] behind;
    logic [1:0] slot_free;

    slot_free[0] = carried ? slot_held : slots_below[0];
    match[0] = seq0 == next;
    behind[0] = is_duplicate(next, seq0);
    verdict.accept[0] = judged[0] & match[0] & slot_free[0] & room;

    if (verdict.accept[0]) begin
      match[1] = seq1 == next + 5'd1;
      behind[1] = is_duplicate(next + 5'd1, seq1);
      slot_free[1] = slots_below[1];
    end else begin
      match[1] = seq1 == next;
      behind[1] = is_duplicate(next, seq1);
      slot_free[1] = slots_below[0];
    end
    verdict.accept[1] = judged[1] & match[1] & slot_free[1] & room;
    verdict.repeated = judged & ~verdict.accept & behind;
    verdict.wrong = judged & ~verdict.accept & ~behind;
    verdict.taken = {&verdict.accept, ^verdict.accept, ~(|verdict.accept)};

    // The frame open after lane 7 started after every frame end here
    verdict.has_slot_next = sof_seen ? |(verdict.taken & slots_below) : slot_held;
    return verdict;
  endfunction

  // TC0 is judged three ways at once, since one of its ends may be dropped
  // for an error that the TC1 verdict or the discard state decides late in
  // the cycle: none dropped, the first end dropped, the second end dropped.
  // The next counts of each way are formed before the choice.
  verdict_t            tc1_verdict;
  verdict_t [2:0]      tc0_verdicts;
  logic [2:0]          tc0_way;          // one-hot choice of the TC0 way
  logic [3:0][4:0]     expected_ways;    // TC0 ways 0 to 2, then TC1
  logic [3:0][3:0]     stored_ways;
  logic [3:0][2:0]     below_ways;
  logic [1:0][4:0]     expected_next;
  logic [1:0][3:0]     stored_next;
  logic [1:0][2:0]     below_next;
  logic [1:0]          has_slot_next;
  logic [1:0][1:0]     repeated;
  logic [1:0][1:0]     wrong;

  always_comb begin
    logic [1:0]      drop;
    logic            inner_error;
    logic [3:0][2:0] taken;
    logic [3:0]      way_class;
    logic [2:0]      way_taken;
    logic [2:0][4:0] way_expected;
    logic [2:0][3:0] way_stored;
    logic [2:0][2:0] way_below;

    tc1_verdict = judge(checked[1], first_carried[1], has_slot[1], below[1], expected[1],
                        seq_first[1], seq_second[1], space_ok[1], |sof[1]);
    for (int way = 0; way < 3; way++) begin
      tc0_verdicts[way] = judge(checked[0] & ~2'(way == 0 ? 0 : 1 << (way - 1)), first_carried[0],
                                has_slot[0], below[0], expected[0],
                                seq_first[0], seq_second[0], space_ok[0], |sof[0]);
    end

    taken = {tc1_verdict.taken, tc0_verdicts[2].taken, tc0_verdicts[1].taken, tc0_verdicts[0].taken};
    way_class = 4'b1000;
    for (int way = 0; way < 4; way++) begin
      way_taken = taken[way];
      way_expected = expected_steps[way_class[way]];
      way_stored = stored_steps[way_class[way]];
      way_below = below_steps[way_class[way]];
      expected_ways[way] = '0;
      stored_ways[way] = '0;
      below_ways[way] = '0;
      for (int step = 0; step < 3; step++) begin
        expected_ways[way] = expected_ways[way] | (way_expected[step] & {5{way_taken[step]}});
        stored_ways[way] = stored_ways[way] | (way_stored[step] & {4{way_taken[step]}});
        below_ways[way] = below_ways[way] | (way_below[step] & {3{way_taken[step]}});
      end
    end

    // The TC0 frame around a TC1 frame with a bad CRC or length is dropped
    // when that error sends a NAC, as is a TC0 frame open at an earlier such
    // error. A TC1 sequence error leaves the TC0 frame open.
    inner_error = link_up & ~(&discarding_now) & (crc_bad[1][0] | length_bad[1][0]);
    drop[0] = (first_carried[0] & doomed_now) | (inner[0] & inner_error);
    drop[1] = inner[1] & inner_error;
    tc0_way = {drop[1] & ~drop[0], drop[0], ~(|drop)};

    accept[1] = tc1_verdict.accept;
    repeated[1] = tc1_verdict.repeated;
    wrong[1] = tc1_verdict.wrong;
    has_slot_next[1] = tc1_verdict.has_slot_next;
    expected_next[1] = expected_ways[3];
    stored_next[1] = stored_ways[3];
    below_next[1] = below_ways[3];
    accept[0] = '0;
    repeated[0] = '0;
    wrong[0] = '0;
    has_slot_next[0] = 1'b0;
    expected_next[0] = '0;
    stored_next[0] = '0;
    below_next[0] = '0;
    for (int way = 0; way < 3; way++) begin
      accept[0] = accept[0] | (tc0_verdicts[way].accept & {2{tc0_way[way]}});
      repeated[0] = repeated[0] | (tc0_verdicts[way].repeated & {2{tc0_way[way]}});
      wrong[0] = wrong[0] | (tc0_verdicts[way].wrong & {2{tc0_way[way]}});
      has_slot_next[0] = has_slot_next[0] | (tc0_verdicts[way].has_slot_next & tc0_way[way]);
      expected_next[0] = expected_next[0] | (expected_ways[way] & {5{tc0_way[way]}});
      stored_next[0] = stored_next[0] | (stored_ways[way] & {4{tc0_way[way]}});
      below_next[0] = below_next[0] | (below_ways[way] & {3{tc0_way[way]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= '0;
      stored <= '0;
      below <= '1;
      has_slot <= '0;
    end else begin
      expected <= link_restart ? '0 : expected_next;
      stored <= stored_next;
      below <= below_next;
      has_slot <= has_slot_next;
    end
  end

  assign next_seq = expected;

  // ERRORS AND GOOD FRAMES BY LANE
  // A sequence error belongs to its class. The class of a frame with a bad CRC or length is
  // unknown, so those errors count for both classes, as do framing and control frame errors.
  logic [LANES-1:0]      lane_static_error;
  logic [1:0][LANES-1:0] lane_good;
  logic [1:0][LANES-1:0] lane_wrong;

  always_comb begin
    logic [1:0][LANES-1:0] class_ends;
    logic [1:0]            class_crc_bad;
    logic [1:0]            class_length_bad;
    logic [1:0]            class_accept;
    logic [1:0]            class_repeated;
    logic [1:0]            class_wrong;
    logic [LANES-1:0]      ends;
    logic [LANES-1:0]      good;
    logic [LANES-1:0]      wrong_lanes;

    lane_static_error = framing_error | control_crc_error | (init_error & {LANES{link_up}});
    for (int class_index = 0; class_index < 2; class_index++) begin
      class_ends = {end_second[class_index], end_first[class_index]};
      class_crc_bad = crc_bad[class_index];
      class_length_bad = length_bad[class_index];
      class_accept = accept[class_index];
      class_repeated = repeated[class_index];
      class_wrong = wrong[class_index];
      good = '0;
      wrong_lanes = '0;
      for (int index = 0; index < 2; index++) begin
        ends = class_ends[index];
        lane_static_error = lane_static_error | (ends & {LANES{class_crc_bad[index] | class_length_bad[index]}});
        good = good | (ends & {LANES{class_accept[index] | class_repeated[index]}});
        wrong_lanes = wrong_lanes | (ends & {LANES{class_wrong[index]}});
      end
      lane_good[class_index] = good;
      lane_wrong[class_index] = wrong_lanes;
    end
  end

  // TC0 REMAINDER AFTER A TC1 FRAME
  // A TC1 frame that opens on an error of unknown class, or after one with no SOF or frame end in
  // between, may have preempted a TC0 frame whose SOF was lost. The framing errors from its CRC to
  // the next SOF are then the rest of that TC0 frame, so they count for TC0 alone. TC0 is
  // discarding by then, so they send no second NAC. The verdict on the TC1 frame does not matter
  // here: a TC1 frame that is not good leaves TC1 discarding too.
  logic             stray;             // error since the last SOF or frame end
  logic             armed;             // TC1 frame open that started after such an error
  logic             remainder;         // armed TC1 frame has ended, no SOF since
  logic [LANES-1:0] remainder_error_g; // framing error counted for TC0 alone

  always_ff @(posedge clk) begin
    logic [LANES-1:0] ends;
    logic [LANES-1:0] tc1_ends;
    logic [LANES-1:0] charged;
    logic             stray_walk;
    logic             armed_walk;
    logic             remainder_walk;

    ends = end_first[0] | end_second[0] | end_first[1] | end_second[1];
    tc1_ends = end_first[1] | end_second[1];
    stray_walk = stray;
    armed_walk = armed;
    remainder_walk = remainder;
    for (int lane = 0; lane < LANES; lane++) begin
      charged[lane] = remainder_walk & framing_error[lane] & ~sof[0][lane] & ~sof[1][lane];
      if (sof[0][lane] | sof[1][lane]) begin
        armed_walk = sof[1][lane] & (stray_walk | framing_error[lane]);
        stray_walk = 1'b0;
        remainder_walk = 1'b0;
      end else if (ends[lane]) begin
        remainder_walk = armed_walk & tc1_ends[lane];
        stray_walk = 1'b0;
        armed_walk = 1'b0;
      end else if (framing_error[lane] | control_crc_error[lane] | init_error[lane]) begin
        stray_walk = 1'b1;
        armed_walk = 1'b0;
      end
    end

    if (rst | ~link_up | link_restart) begin
      stray <= 1'b0;
      armed <= 1'b0;
      remainder <= 1'b0;
      remainder_error_g <= '0;
    end else begin
      stray <= stray_walk;
      armed <= armed_walk;
      remainder <= remainder_walk;
      remainder_error_g <= charged;
    end
  end

  // REGISTER F TO G
  logic [LANES-1:0]      static_error_g;
  logic [1:0][LANES-1:0] good_g;
  logic [1:0][LANES-1:0] wrong_g;
  logic [LANES-1:0] doom_lane_g;     // TC1 end in error of unknown class, TC0 open over it to the end of the cycle
  logic             tc0_sof_g;
  logic             link_up_g;
  logic [1:0][1:0]  accept_g;
  logic [1:0]       repeated_g;
  logic             wrong_any_g;
  logic [3:0]       crc_errors_g;
  logic             framing_g;

  always_ff @(posedge clk) begin
    logic [3:0]       crc_errors;
    logic [1:0]       class_crc_bad;
    logic [LANES-1:0] tc0_sof_on;      // a TC0 SOF in the lane or a later one

    crc_errors = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      crc_errors = crc_errors + {3'd0, control_crc_error[lane]};
    end
    for (int class_index = 0; class_index < 2; class_index++) begin
      class_crc_bad = crc_bad[class_index];
      crc_errors = crc_errors + {3'd0, class_crc_bad[0]} + {3'd0, class_crc_bad[1]};
    end
    for (int lane = 0; lane < LANES; lane++) begin
      tc0_sof_on[lane] = |(sof[0] >> lane);
    end

    if (rst) begin
      static_error_g <= '0;
      good_g <= '0;
      wrong_g <= '0;
      doom_lane_g <= '0;
      tc0_sof_g <= 1'b0;
      link_up_g <= 1'b0;
      accept_g <= '0;
      repeated_g <= '0;
      wrong_any_g <= 1'b0;
      crc_errors_g <= '0;
      framing_g <= 1'b0;
    end else begin
      static_error_g <= lane_static_error;
      good_g <= lane_good;
      wrong_g <= lane_wrong;
      doom_lane_g <= (end_first[1] | end_second[1]) & tc0_open & ~tc0_sof_on & lane_static_error;
      tc0_sof_g <= |sof[0];
      link_up_g <= link_up;
      accept_g <= accept;
      repeated_g <= {|repeated[1], |repeated[0]};
      wrong_any_g <= |wrong;
      crc_errors_g <= crc_errors;
      framing_g <= (|framing_error) | (|length_bad) | (|init_error);
    end
  end

  // DISCARD STATE (stage G)
  // Each class discards on its own, and a good frame ends discarding in its own class only.
  // Frames of the damaged class that are still in flight when the NAC goes out then raise no
  // further NAC after a good frame of the other class. One NAC goes out for each error that
  // finds one of its classes not discarding. A TC1 frame with a bad CRC or length that sends a
  // NAC inside an open TC0 frame drops that frame, so TC1 is judged first. A TC1 sequence error
  // leaves the TC0 frame open, since it belongs to TC1 alone. In a class, lane i is discarding
  // if an error came after the last good frame before it, or if none came and the cycle started
  // discarding with no good frame since. Only a TC1 end can leave a frame open at such an error,
  // since every other error closes the frames or comes with none open.
  logic [1:0]            discard_state;
  logic                  doomed;
  logic [1:0][LANES-1:0] lane_error;
  logic [LANES-1:0]      nac_lane;

  always_comb begin
    logic             error_since_good;
    logic             good_before;
    logic             good_later;
    logic             error_last;
    logic [LANES-1:0] good;
    logic [LANES-1:0] error;

    nac_lane = '0;
    for (int class_index = 1; class_index >= 0; class_index--) begin
      good = good_g[class_index];
      error = static_error_g | wrong_g[class_index];
      if (class_index == 1) begin
        error = (static_error_g & ~remainder_error_g) | wrong_g[class_index];
      end
      if (class_index == 0) begin
        error = error | (nac_lane & doom_lane_g);
      end
      lane_error[class_index] = error;
      error_last = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        error_since_good = 1'b0;
        good_before = 1'b0;
        for (int earlier = 0; earlier < lane; earlier++) begin
          good_later = 1'b0;
          for (int between = earlier + 1; between < lane; between++) begin
            good_later = good_later | good[between];
          end
          error_since_good = error_since_good | (error[earlier] & ~good_later);
          good_before = good_before | good[earlier];
        end
        nac_lane[lane] = nac_lane[lane] | (link_up_g & error[lane] & ~error_since_good
                                           & (good_before | ~discard_state[class_index]));

        good_later = 1'b0;
        for (int later = lane + 1; later < LANES; later++) begin
          good_later = good_later | good[later];
        end
        error_last = error_last | (error[lane] & ~good_later);
      end
      discarding_now[class_index] = (link_up_g & error_last) | (discard_state[class_index] & ~(|good));
    end
    doomed_now = (doomed & ~tc0_sof_g) | (|(nac_lane & doom_lane_g));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_state <= '0;
      doomed <= 1'b0;
    end else begin
      discard_state <= discarding_now & {2{~link_restart}};
      doomed <= doomed_now;
    end
  end

  assign discarding = |discard_state;

  // EVENTS
  // Counters take one event a cycle, so accepted frames and CRC errors that
  // come two in a cycle are spread over the following cycles. Errors in
  // symbols that arrived while the link was down set no event.
  logic [1:0][2:0] accepted_pending;
  logic [3:0]      crc_pending;

  always_ff @(posedge clk) begin
    logic [3:0] accepted_total;
    logic [1:0] class_accept;
    logic [4:0] crc_total;

    if (rst) begin
      accepted_pending <= '0;
      crc_pending <= '0;
      frame_accepted <= '0;
      frame_duplicate <= '0;
      crc_error_event <= 1'b0;
      sequence_error_event <= 1'b0;
      framing_error_event <= 1'b0;
      nac_request <= 1'b0;
    end else begin
      for (int class_index = 0; class_index < 2; class_index++) begin
        class_accept = accept_g[class_index];
        accepted_total = {1'b0, accepted_pending[class_index]} + {3'd0, class_accept[0]} + {3'd0, class_accept[1]};
        frame_accepted[class_index] <= accepted_total != 4'd0;
        if (accepted_total != 4'd0) begin
          accepted_pending[class_index] <= 3'(accepted_total - 4'd1);
        end
      end
      frame_duplicate <= repeated_g;
      crc_total = {1'b0, crc_pending} + {1'b0, crc_errors_g & {4{link_up_g}}};
      crc_error_event <= crc_total != 5'd0;
      if (crc_total > 5'd16) begin
        crc_pending <= 4'd15;
      end else if (crc_total != 5'd0) begin
        crc_pending <= 4'(crc_total - 5'd1);
      end
      sequence_error_event <= wrong_any_g;
      framing_error_event <= framing_g & link_up_g;
      nac_request <= |nac_lane;
    end
  end

endmodule
