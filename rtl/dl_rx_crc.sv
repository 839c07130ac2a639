// CRC check, length check and sequence field of the data frames of one traffic class.
module dl_rx_crc
  import dl_pkg::*;
  import dl_rx_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  // LANE ROLES OF THE CLASS, ONE SET PER PIPELINE STAGE
  input  logic [2:0][LANES-1:0][15:0]      data,            // stages B, C and D
  input  logic [2:0][LANES-1:0][2:0][15:0] data_power,      // T(d), T2(d) and T3(d) of each lane
  input  logic [2:0][LANES-1:0]            sof,
  input  logic [2:0][LANES-1:0]            covered,
  input  logic [2:0][LANES-1:0]            crc,
  input  logic [2:0][LANES-1:0]            aborted,
  input  logic [LANES-1:0]                 payload,         // stage B
  input  logic [LANES-1:0]                 eof,             // stage B
  input  logic                             open_at_start,

  // FRAME ENDS, FOUR CYCLES AFTER STAGE B
  output logic [LANES-1:0]                 crc_good,        // by CRC lane
  output logic [LANES-1:0]                 crc_cut,         // CRC is the inverse of the frame's own
  output logic [LANES-1:0]                 bad_length,      // no payload or more than 144 symbols
  output logic [4:0]                       seq_first,
  output logic [4:0]                       seq_second
);

  // STAGE B: LANES 0 TO 2
  logic [15:0]      partial_b;
  logic             carried_b;
  logic [15:0]      captured_b;
  logic [15:0]      check_b;
  logic [LANES-1:0] end_lane_b;
  logic [LANES-1:0] good_b;
  logic [LANES-1:0] inverse_b;

  dl_rx_crc_lanes #(.FIRST(group_first(0)), .COUNT(group_count(0))) u_lanes_b (
    .data         (data[0]),
    .data_power   (data_power[0]),
    .sof          (sof[0]),
    .covered      (covered[0]),
    .crc          (crc[0]),
    .aborted      (aborted[0]),
    .partial_in   (16'h0000),
    .carried_in   (open_at_start),
    .captured_in  (16'h0000),
    .check_in     (16'h0000),
    .end_lane_in  ('0),
    .good_in      ('0),
    .inverse_in   ('0),
    .partial_out  (partial_b),
    .carried_out  (carried_b),
    .captured_out (captured_b),
    .check_out    (check_b),
    .end_lane_out (end_lane_b),
    .good_out     (good_b),
    .inverse_out  (inverse_b)
  );

  // SYMBOLS OF THE FRAME CARRIED IN, AND WHERE EACH FRAME STARTS
  // Lane roles are all known here, so the symbol counts of the cycle are
  // taken now and the loops that use them run in later stages.
  logic [1:0][2:0]  carried_steps_b;   // covered symbols of the frame carried in, by half
  logic             carried_on_b;      // the frame carried in is still open after lane 7
  logic [1:0][2:0]  carried_payload_b; // by half
  logic [3:0]       tail_payload_b;
  logic [LANES-1:0] payload_seen_b;    // payload since the frame's SOF, before the lane
  logic [LANES-1:0] sof_seen_b;        // SOF before the lane

  always_comb begin
    logic [LANES-1:0] boundary;
    logic [LANES-1:0] carried_lane;   // lane still inside the frame carried in
    logic [LANES-1:0] tail_lane;      // no boundary in a later lane
    logic             seen;
    logic             sof_between;

    boundary = crc[0] | aborted[0] | sof[0];
    for (int lane = 0; lane < LANES; lane++) begin
      carried_lane[lane] = open_at_start;
      tail_lane[lane] = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          carried_lane[lane] = carried_lane[lane] & ~boundary[other];
        end
        if (other > lane) begin
          tail_lane[lane] = tail_lane[lane] & ~boundary[other];
        end
      end
    end
    carried_on_b = open_at_start & ~(|boundary);
    carried_steps_b[0] = half_ones(covered[0][3:0] & carried_lane[3:0]);
    carried_steps_b[1] = half_ones(covered[0][7:4] & carried_lane[7:4]);
    carried_payload_b[0] = half_ones(payload[3:0] & carried_lane[3:0]);
    carried_payload_b[1] = half_ones(payload[7:4] & carried_lane[7:4]);
    tail_payload_b = ones(payload & tail_lane);

    for (int lane = 0; lane < LANES; lane++) begin
      seen = 1'b0;
      sof_between = 1'b0;
      for (int earlier = lane - 1; earlier >= 0; earlier--) begin
        seen = seen | (payload[earlier] & ~sof_between);
        sof_between = sof_between | sof[0][earlier];
      end
      payload_seen_b[lane] = seen;
      sof_seen_b[lane] = sof_between;
    end
  end

  // SEQUENCE FIELD OF THE EOF BEFORE EACH CRC LANE
  logic [4:0] seq_held;
  logic [4:0] seq_held_next;
  logic [4:0] seq_first_b;
  logic [4:0] seq_second_b;

  always_comb begin
    logic seen;
    logic twice;

    seen = 1'b0;
    twice = 1'b0;
    seq_held_next = seq_held;
    seq_first_b = seq_held;
    seq_second_b = seq_held;
    for (int lane = 0; lane < LANES; lane++) begin
      if (crc[0][lane]) begin
        if (~seen) begin
          seq_first_b = seq_held_next;
        end else if (~twice) begin
          seq_second_b = seq_held_next;
        end
        twice = seen;
        seen = 1'b1;
      end
      if (eof[lane]) begin
        seq_held_next = 5'(data[0][lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_held <= '0;
    end else begin
      seq_held <= seq_held_next;
    end
  end

  // REGISTER B TO C
  logic [15:0]      partial_c_in;
  logic             carried_c_in;
  logic [15:0]      captured_c_in;
  logic [15:0]      check_c_in;
  logic [LANES-1:0] end_lane_c_in;
  logic [LANES-1:0] good_c_in;
  logic [LANES-1:0] inverse_c_in;
  logic [1:0][2:0]  carried_steps_c;
  logic             carried_on_c;
  logic [1:0][2:0]  carried_payload_c;
  logic [3:0]       tail_payload_c;
  logic [LANES-1:0] payload_seen_c;
  logic [LANES-1:0] sof_seen_c;
  logic [4:0]       seq_first_c;
  logic [4:0]       seq_second_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      carried_c_in <= 1'b0;
      end_lane_c_in <= '0;
      good_c_in <= '0;
      inverse_c_in <= '0;
      carried_on_c <= 1'b0;
    end else begin
      carried_c_in <= carried_b;
      end_lane_c_in <= end_lane_b;
      good_c_in <= good_b;
      inverse_c_in <= inverse_b;
      carried_on_c <= carried_on_b;
    end
  end

  always_ff @(posedge clk) begin
    partial_c_in <= partial_b;
    captured_c_in <= captured_b;
    check_c_in <= check_b;
    carried_steps_c <= carried_steps_b;
    carried_payload_c <= carried_payload_b;
    tail_payload_c <= tail_payload_b;
    payload_seen_c <= payload_seen_b;
    sof_seen_c <= sof_seen_b;
    seq_first_c <= seq_first_b;
    seq_second_c <= seq_second_b;
  end

  // STAGE C: LANES 3 TO 5
  logic [15:0]      partial_c;
  logic             carried_c;
  logic [15:0]      captured_c;
  logic [15:0]      check_c;
  logic [LANES-1:0] end_lane_c;
  logic [LANES-1:0] good_c;
  logic [LANES-1:0] inverse_c;

  dl_rx_crc_lanes #(.FIRST(group_first(1)), .COUNT(group_count(1))) u_lanes_c (
    .data         (data[1]),
    .data_power   (data_power[1]),
    .sof          (sof[1]),
    .covered      (covered[1]),
    .crc          (crc[1]),
    .aborted      (aborted[1]),
    .partial_in   (partial_c_in),
    .carried_in   (carried_c_in),
    .captured_in  (captured_c_in),
    .check_in     (check_c_in),
    .end_lane_in  (end_lane_c_in),
    .good_in      (good_c_in),
    .inverse_in   (inverse_c_in),
    .partial_out  (partial_c),
    .carried_out  (carried_c),
    .captured_out (captured_c),
    .check_out    (check_c),
    .end_lane_out (end_lane_c),
    .good_out     (good_c),
    .inverse_out  (inverse_c)
  );

  // PAYLOAD LENGTH (stage C)
  // Only a frame carried in from an earlier cycle can be too long, so one
  // running count is kept. Any frame can be empty, which is tracked per lane.
  logic [7:0]       length_count;
  logic [7:0]       length_next;
  logic [LANES-1:0] empty_c;
  logic             long_c;

  always_comb begin
    logic [8:0] total;

    for (int lane = 0; lane < LANES; lane++) begin
      empty_c[lane] = crc[1][lane] & ~payload_seen_c[lane] & (sof_seen_c[lane] | (length_count == 8'd0));
    end

    total = {1'b0, length_count} + {6'd0, carried_payload_c[0]} + {6'd0, carried_payload_c[1]};
    long_c = total > 9'(FRAME_SYMBOLS_MAX);
    if (carried_on_c) begin
      length_next = total[8] ? 8'hFF : total[7:0];
    end else begin
      length_next = {4'd0, tail_payload_c};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      length_count <= '0;
    end else begin
      length_count <= length_next;
    end
  end

  // REGISTER C TO D
  logic [15:0]      partial_d_in;
  logic             carried_d_in;
  logic [15:0]      captured_d_in;
  logic [15:0]      check_d_in;
  logic [LANES-1:0] end_lane_d_in;
  logic [LANES-1:0] good_d_in;
  logic [LANES-1:0] inverse_d_in;
  logic [LANES:0]   carried_steps_d;
  logic             long_d;
  logic [LANES-1:0] empty_d;
  logic [4:0]       seq_first_d;
  logic [4:0]       seq_second_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      carried_d_in <= 1'b0;
      end_lane_d_in <= '0;
      good_d_in <= '0;
      inverse_d_in <= '0;
      long_d <= 1'b0;
      empty_d <= '0;
    end else begin
      carried_d_in <= carried_c;
      end_lane_d_in <= end_lane_c;
      good_d_in <= good_c;
      inverse_d_in <= inverse_c;
      long_d <= long_c;
      empty_d <= empty_c;
    end
  end

  always_ff @(posedge clk) begin
    partial_d_in <= partial_c;
    captured_d_in <= captured_c;
    check_d_in <= check_c;
    carried_steps_d <= (LANES + 1)'(1) << ({1'b0, carried_steps_c[0]} + {1'b0, carried_steps_c[1]});
    seq_first_d <= seq_first_c;
    seq_second_d <= seq_second_c;
  end

  // STAGE D: LANES 6 AND 7
  logic [15:0]      partial_d;
  logic             carried_d;
  logic [15:0]      captured_d;
  logic [15:0]      check_d;
  logic [LANES-1:0] end_lane_d;
  logic [LANES-1:0] good_d;
  logic [LANES-1:0] inverse_d;

  dl_rx_crc_lanes #(.FIRST(group_first(2)), .COUNT(group_count(2))) u_lanes_d (
    .data         (data[2]),
    .data_power   (data_power[2]),
    .sof          (sof[2]),
    .covered      (covered[2]),
    .crc          (crc[2]),
    .aborted      (aborted[2]),
    .partial_in   (partial_d_in),
    .carried_in   (carried_d_in),
    .captured_in  (captured_d_in),
    .check_in     (check_d_in),
    .end_lane_in  (end_lane_d_in),
    .good_in      (good_d_in),
    .inverse_in   (inverse_d_in),
    .partial_out  (partial_d),
    .carried_out  (carried_d),
    .captured_out (captured_d),
    .check_out    (check_d),
    .end_lane_out (end_lane_d),
    .good_out     (good_d),
    .inverse_out  (inverse_d)
  );

  // RUNNING CRC OF THE FRAME CARRIED ACROSS CYCLES
  // The carried frame advances by as many zero steps as it had symbols in
  // the cycle. All nine step counts are built at once and one is picked by
  // the count from stage B.
  function automatic logic [MATRIX_BITS*(LANES+1)-1:0] step_matrices();
    logic [MATRIX_BITS*(LANES+1)-1:0] matrices;

    for (int steps = 0; steps <= LANES; steps++) begin
      matrices[MATRIX_BITS*steps +: MATRIX_BITS] = zero_matrix(steps);
    end
    return matrices;
  endfunction

  localparam logic [MATRIX_BITS*(LANES+1)-1:0] RUNNING_STEPS = step_matrices();

  logic [15:0] running;
  logic [15:0] running_shifted;

  always_comb begin
    running_shifted = '0;
    for (int steps = 0; steps <= LANES; steps++) begin
      running_shifted = running_shifted
                      | (crc_apply(RUNNING_STEPS[MATRIX_BITS*steps +: MATRIX_BITS], running) & {16{carried_steps_d[steps]}});
    end
  end

  always_ff @(posedge clk) begin
    running <= carried_d ? running_shifted ^ partial_d : partial_d;
  end

  // REGISTER D TO E
  // The frame carried in is checked in a stage of its own.
  logic [15:0]      carried_crc_e;
  logic [15:0]      check_e;
  logic [LANES-1:0] end_lane_e;
  logic [LANES-1:0] good_e;
  logic [LANES-1:0] inverse_e;
  logic             long_e;
  logic [LANES-1:0] empty_e;
  logic [4:0]       seq_first_e;
  logic [4:0]       seq_second_e;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_lane_e <= '0;
      good_e <= '0;
      inverse_e <= '0;
      long_e <= 1'b0;
      empty_e <= '0;
    end else begin
      end_lane_e <= end_lane_d;
      good_e <= good_d;
      inverse_e <= inverse_d;
      long_e <= long_d;
      empty_e <= empty_d;
    end
  end

  always_ff @(posedge clk) begin
    carried_crc_e <= running_shifted ^ captured_d;
    check_e <= check_d;
    seq_first_e <= seq_first_d;
    seq_second_e <= seq_second_d;
  end

  // STAGE E: RESULT REGISTER
  logic [15:0] difference;
  logic        carried_good;
  logic        carried_inverse;

  assign difference = carried_crc_e ^ check_e;
  assign carried_good = ~(|difference);
  assign carried_inverse = &difference;

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_good <= '0;
      crc_cut <= '0;
      bad_length <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        crc_good[lane] <= end_lane_e[lane] ? carried_good : good_e[lane];
        crc_cut[lane] <= end_lane_e[lane] ? carried_inverse : inverse_e[lane];
        bad_length[lane] <= (end_lane_e[lane] & long_e) | empty_e[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    seq_first <= seq_first_e;
    seq_second <= seq_second_e;
  end

endmodule
