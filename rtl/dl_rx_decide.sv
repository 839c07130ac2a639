// Acceptance of data frames, the discard state after an error, and receive events.
module dl_rx_decide
  import dl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // FRAME ENDS AND ERRORS, IN LANE ORDER
  input  logic [1:0][LANES-1:0] end_first,        // first CRC lane of the class
  input  logic [1:0][LANES-1:0] end_second,       // second CRC lane of the class
  input  logic [1:0]            first_carried,    // first end closes the frame open at the start
  input  logic [1:0][LANES-1:0] sof_later,        // a SOF of the class follows in a later lane
  input  logic [1:0][LANES-1:0] crc_good,
  input  logic [1:0][LANES-1:0] bad_length,
  input  logic [1:0][4:0]       seq_first,
  input  logic [1:0][4:0]       seq_second,
  input  logic [1:0][LANES-1:0] sof,
  input  logic [1:0][LANES-1:0] open,
  input  logic [LANES-1:0]      framing_error,
  input  logic [LANES-1:0]      control_crc_error,

  // WRITE QUEUES AND BUFFERS
  input  logic [1:0]            space_ok,
  input  logic [1:0]            slot_freed,
  output logic [1:0][1:0]       accept,           // first and second frame end of each class

  // LINK
  input  logic                  link_up,
  input  logic                  link_restart,

  // EVENTS
  output logic [1:0]            frame_accepted,
  output logic [1:0]            frame_duplicate,
  output logic [1:0][4:0]       next_seq,
  output logic                  crc_error_event,
  output logic                  sequence_error_event,
  output logic                  framing_error_event,
  output logic                  nac_request,
  output logic                  discarding
);

  function automatic logic is_duplicate(input logic [4:0] expected, input logic [4:0] seq);
    logic [4:0] distance;
    distance = expected - seq;
    return (distance != 5'd0) && (distance <= 5'd16);
  endfunction

  logic [1:0][4:0] expected;
  logic [1:0][3:0] stored;
  logic [1:0]      doomed;        // open frame was open at an error that sent a NAC
  logic [1:0]      has_slot;      // open frame found a free slot at its SOF

  // FRAME ENDS OF EACH CLASS
  logic [1:0][1:0]       repeated;
  logic [1:0][1:0]       wrong;        // sequence error or no free slot
  logic [1:0][1:0]       crc_bad;
  logic [1:0][1:0]       length_bad;
  logic [1:0]            has_slot_next;

  always_comb begin
    logic [1:0] ending;
    logic [1:0] checked;
    logic [1:0] good;
    logic [1:0] match;
    logic [1:0] behind;
    logic [1:0] slot_free;

    for (int class_index = 0; class_index < 2; class_index++) begin
      ending[0] = |end_first[class_index];
      ending[1] = |end_second[class_index];
      good[0] = |(end_first[class_index] & crc_good[class_index]);
      good[1] = |(end_second[class_index] & crc_good[class_index]);
      length_bad[class_index][0] = |(end_first[class_index] & bad_length[class_index]);
      length_bad[class_index][1] = |(end_second[class_index] & bad_length[class_index]);

      checked[0] = ending[0] & ~length_bad[class_index][0] & good[0] & link_up
                 & ~(first_carried[class_index] & doomed[class_index]);
      checked[1] = ending[1] & ~length_bad[class_index][1] & good[1] & link_up;
      slot_free[0] = first_carried[class_index] ? has_slot[class_index] : (stored[class_index] < 4'(RX_SLOTS));

      match[0] = seq_first[class_index] == expected[class_index];
      behind[0] = is_duplicate(expected[class_index], seq_first[class_index]);
      accept[class_index][0] = checked[0] & match[0] & slot_free[0] & space_ok[class_index];

      if (accept[class_index][0]) begin
        match[1] = seq_second[class_index] == expected[class_index] + 5'd1;
        behind[1] = is_duplicate(expected[class_index] + 5'd1, seq_second[class_index]);
        slot_free[1] = stored[class_index] < 4'(RX_SLOTS - 1);
      end else begin
        match[1] = seq_second[class_index] == expected[class_index];
        behind[1] = is_duplicate(expected[class_index], seq_second[class_index]);
        slot_free[1] = stored[class_index] < 4'(RX_SLOTS);
      end
      accept[class_index][1] = checked[1] & match[1] & slot_free[1] & space_ok[class_index];

      for (int index = 0; index < 2; index++) begin
        repeated[class_index][index] = checked[index] & ~accept[class_index][index] & behind[index];
        wrong[class_index][index] = checked[index] & ~accept[class_index][index] & ~behind[index];
        crc_bad[class_index][index] = ending[index] & ~length_bad[class_index][index] & ~good[index];
      end

      // The frame open after lane 7 started after every frame end here
      has_slot_next[class_index] = (|sof[class_index])
                                 ? ({2'b00, stored[class_index]} + {5'd0, accept[class_index][0]}
                                    + {5'd0, accept[class_index][1]}) < 6'(RX_SLOTS)
                                 : has_slot[class_index];
    end
  end

  // ERRORS AND GOOD FRAMES BY LANE
  logic [LANES-1:0] lane_error;
  logic [LANES-1:0] lane_good;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_error[lane] = framing_error[lane] | control_crc_error[lane];
      lane_good[lane] = 1'b0;
      for (int class_index = 0; class_index < 2; class_index++) begin
        for (int index = 0; index < 2; index++) begin
          if (index == 0 ? end_first[class_index][lane] : end_second[class_index][lane]) begin
            lane_error[lane] = lane_error[lane] | wrong[class_index][index] | crc_bad[class_index][index]
                             | length_bad[class_index][index];
            lane_good[lane] = lane_good[lane] | accept[class_index][index] | repeated[class_index][index];
          end
        end
      end
    end
  end

  // DISCARD STATE
  // One NAC for each error that finds the receiver not discarding. Lane i
  // is discarding if an error came after the last good frame before it, or
  // if none came and the cycle started discarding with no good frame since.
  logic [LANES-1:0] nac_lane;
  logic             discard_next;
  logic [1:0]       doomed_next;

  always_comb begin
    logic error_since_good;
    logic good_before;

    for (int lane = 0; lane < LANES; lane++) begin
      error_since_good = 1'b0;
      good_before = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (lane_good[earlier]) begin
          error_since_good = 1'b0;
        end
        error_since_good = error_since_good | lane_error[earlier];
        good_before = good_before | lane_good[earlier];
      end
      nac_lane[lane] = link_up & lane_error[lane] & ~error_since_good & (good_before | ~discarding);
    end

    discard_next = discarding;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_good[lane]) begin
        discard_next = 1'b0;
      end else if (lane_error[lane] & link_up) begin
        discard_next = 1'b1;
      end
    end

    // A frame that is open at such an error is dropped when it ends. The
    // mark takes effect from the next cycle.
    for (int class_index = 0; class_index < 2; class_index++) begin
      doomed_next[class_index] = doomed[class_index] & ~(|sof[class_index]);
      for (int lane = 0; lane < LANES; lane++) begin
        doomed_next[class_index] = doomed_next[class_index]
                                 | (nac_lane[lane] & open[class_index][lane] & ~sof_later[class_index][lane]);
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      expected <= '0;
      stored <= '0;
      doomed <= '0;
      has_slot <= '0;
      discarding <= 1'b0;
    end else begin
      for (int class_index = 0; class_index < 2; class_index++) begin
        if (link_restart) begin
          expected[class_index] <= '0;
        end else begin
          expected[class_index] <= expected[class_index] + {4'd0, accept[class_index][0]}
                                 + {4'd0, accept[class_index][1]};
        end
        stored[class_index] <= stored[class_index] + {3'd0, accept[class_index][0]}
                             + {3'd0, accept[class_index][1]} - {3'd0, slot_freed[class_index]};
      end
      doomed <= doomed_next;
      has_slot <= has_slot_next;
      discarding <= discard_next & ~link_restart;
    end
  end

  assign next_seq = expected;

  // EVENTS
  // Counters take one event a cycle, so accepted frames and CRC errors that
  // come two in a cycle are spread over the following cycles.
  logic [1:0][2:0] accepted_pending;
  logic [3:0]      crc_pending;
  logic [3:0]      crc_errors;

  always_comb begin
    crc_errors = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      crc_errors = crc_errors + {3'd0, control_crc_error[lane]};
    end
    for (int class_index = 0; class_index < 2; class_index++) begin
      crc_errors = crc_errors + {3'd0, crc_bad[class_index][0]} + {3'd0, crc_bad[class_index][1]};
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] accepted_total;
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
        accepted_total = {1'b0, accepted_pending[class_index]} + {3'd0, accept[class_index][0]}
                       + {3'd0, accept[class_index][1]};
        frame_accepted[class_index] <= accepted_total != 4'd0;
        if (accepted_total != 4'd0) begin
          accepted_pending[class_index] <= 3'(accepted_total - 4'd1);
        end
        frame_duplicate[class_index] <= |repeated[class_index];
      end
      crc_total = {1'b0, crc_pending} + {1'b0, crc_errors};
      crc_error_event <= crc_total != 5'd0;
      if (crc_total > 5'd16) begin
        crc_pending <= 4'd15;
      end else if (crc_total != 5'd0) begin
        crc_pending <= 4'(crc_total - 5'd1);
      end
      sequence_error_event <= |wrong;
      framing_error_event <= (|framing_error) | (|length_bad);
      nac_request <= |nac_lane;
    end
  end

endmodule
