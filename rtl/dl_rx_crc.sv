// CRC check, length check and sequence field of the data frames of one traffic class.
module dl_rx_crc
  import dl_pkg::*;
  import dl_rx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // LANE ROLES OF THE CLASS, ONE SET PER PIPELINE STAGE
  input  logic [2:0][LANES-1:0][15:0] data,      // stages B, C and D
  input  logic [2:0][LANES-1:0][15:0] data_step, // T(d) of each lane
  input  logic [2:0][LANES-1:0][15:0] data_two,  // T2(d) of each lane
  input  logic [2:0][LANES-1:0]       sof,
  input  logic [2:0][LANES-1:0]       covered,
  input  logic [2:0][LANES-1:0]       crc,
  input  logic [2:0][LANES-1:0]       cut,
  input  logic [LANES-1:0]            payload,   // stage B
  input  logic [LANES-1:0]            eof,       // stage B
  input  logic                        open_at_start,

  // FRAME ENDS, THREE CYCLES AFTER STAGE B
  output logic [LANES-1:0]            crc_good,  // by CRC lane
  output logic [LANES-1:0]            bad_length,  // no payload or more than 144 symbols
  output logic [4:0]                  seq_first,
  output logic [4:0]                  seq_second
);

  // STAGE B: LANES 0 TO 2
  logic [15:0]      partial_b;
  logic             carried_b;
  logic [LANES:0]   count_b;
  logic [15:0]      captured_b;
  logic [15:0]      check_b;
  logic [LANES-1:0] end_lane_b;
  logic [LANES-1:0] good_b;

  dl_rx_crc_lanes #(.FIRST(0), .COUNT(3)) u_lanes_b (
    .data         (data[0]),
    .data_step    (data_step[0]),
    .data_two     (data_two[0]),
    .sof          (sof[0]),
    .covered      (covered[0]),
    .crc          (crc[0]),
    .cut          (cut[0]),
    .partial_in   (16'h0000),
    .carried_in   (open_at_start),
    .count_in     (9'd1),
    .captured_in  (16'h0000),
    .check_in     (16'h0000),
    .end_lane_in  ('0),
    .good_in      ('0),
    .partial_out  (partial_b),
    .carried_out  (carried_b),
    .count_out    (count_b),
    .captured_out (captured_b),
    .check_out    (check_b),
    .end_lane_out (end_lane_b),
    .good_out     (good_b)
  );

  // PAYLOAD LENGTH
  // Only a frame carried in from an earlier cycle can be too long, so one
  // running count is kept. Any frame can be empty, which is tracked per lane.
  logic [7:0]       length_count;
  logic [7:0]       length_next;
  logic [LANES-1:0] length_bad_b;
  logic             long_frame;

  always_comb begin
    logic [LANES-1:0] boundary;
    logic [LANES-1:0] carried_lane;   // lane still inside the frame carried in
    logic [LANES-1:0] tail_lane;      // no boundary in a later lane
    logic             carried;
    logic             seen;
    logic             sof_between;
    logic [8:0]       total;

    boundary = crc[0] | cut[0] | sof[0];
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
    carried = open_at_start & ~(|boundary);

    // A CRC lane closes an empty frame if no payload came since its SOF
    for (int lane = 0; lane < LANES; lane++) begin
      seen = 1'b0;
      sof_between = 1'b0;
      for (int earlier = lane - 1; earlier >= 0; earlier--) begin
        seen = seen | (payload[earlier] & ~sof_between);
        sof_between = sof_between | sof[0][earlier];
      end
      seen = seen | (~sof_between & (length_count != 8'd0));
      length_bad_b[lane] = crc[0][lane] & ~seen;
    end

    total = {1'b0, length_count} + {5'd0, ones(payload & carried_lane)};
    long_frame = total > 9'(FRAME_SYMBOLS_MAX);
    if (carried) begin
      length_next = total[8] ? 8'hFF : total[7:0];
    end else begin
      length_next = {4'd0, ones(payload & tail_lane)};
    end
  end

  // SEQUENCE FIELD OF THE EOF BEFORE EACH CRC LANE
  logic [4:0] seq_held;
  logic [4:0] seq_held_next;
  logic [4:0] seq_first_b;
  logic [4:0] seq_second_b;

  always_comb begin
    logic seen;

    seen = 1'b0;
    seq_held_next = seq_held;
    seq_first_b = seq_held;
    seq_second_b = seq_held;
    for (int lane = 0; lane < LANES; lane++) begin
      if (crc[0][lane]) begin
        if (seen) begin
          seq_second_b = seq_held_next;
        end else begin
          seq_first_b = seq_held_next;
        end
        seen = 1'b1;
      end
      if (eof[lane]) begin
        seq_held_next = data[0][lane][4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      length_count <= '0;
      seq_held <= '0;
    end else begin
      length_count <= length_next;
      seq_held <= seq_held_next;
    end
  end

  // REGISTER B TO C
  logic [15:0]      partial_c_in;
  logic             carried_c_in;
  logic [LANES:0]   count_c_in;
  logic [15:0]      captured_c_in;
  logic [15:0]      check_c_in;
  logic [LANES-1:0] end_lane_c_in;
  logic [LANES-1:0] good_c_in;
  logic             long_c;
  logic [LANES-1:0] empty_c;
  logic [4:0]       seq_first_c;
  logic [4:0]       seq_second_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      carried_c_in <= 1'b0;
      count_c_in <= 9'd1;
      end_lane_c_in <= '0;
      good_c_in <= '0;
      long_c <= 1'b0;
      empty_c <= '0;
    end else begin
      carried_c_in <= carried_b;
      count_c_in <= count_b;
      end_lane_c_in <= end_lane_b;
      good_c_in <= good_b;
      long_c <= long_frame;
      empty_c <= length_bad_b;
    end
  end

  always_ff @(posedge clk) begin
    partial_c_in <= partial_b;
    captured_c_in <= captured_b;
    check_c_in <= check_b;
    seq_first_c <= seq_first_b;
    seq_second_c <= seq_second_b;
  end

  // STAGE C: LANES 3 TO 5
  logic [15:0]      partial_c;
  logic             carried_c;
  logic [LANES:0]   count_c;
  logic [15:0]      captured_c;
  logic [15:0]      check_c;
  logic [LANES-1:0] end_lane_c;
  logic [LANES-1:0] good_c;

  dl_rx_crc_lanes #(.FIRST(3), .COUNT(3)) u_lanes_c (
    .data         (data[1]),
    .data_step    (data_step[1]),
    .data_two     (data_two[1]),
    .sof          (sof[1]),
    .covered      (covered[1]),
    .crc          (crc[1]),
    .cut          (cut[1]),
    .partial_in   (partial_c_in),
    .carried_in   (carried_c_in),
    .count_in     (count_c_in),
    .captured_in  (captured_c_in),
    .check_in     (check_c_in),
    .end_lane_in  (end_lane_c_in),
    .good_in      (good_c_in),
    .partial_out  (partial_c),
    .carried_out  (carried_c),
    .count_out    (count_c),
    .captured_out (captured_c),
    .check_out    (check_c),
    .end_lane_out (end_lane_c),
    .good_out     (good_c)
  );

  // REGISTER C TO D
  logic [15:0]      partial_d_in;
  logic             carried_d_in;
  logic [LANES:0]   count_d_in;
  logic [15:0]      captured_d_in;
  logic [15:0]      check_d_in;
  logic [LANES-1:0] end_lane_d_in;
  logic [LANES-1:0] good_d_in;
  logic             long_d;
  logic [LANES-1:0] empty_d;
  logic [4:0]       seq_first_d;
  logic [4:0]       seq_second_d;

  always_ff @(posedge clk) begin
    if (rst) begin
      carried_d_in <= 1'b0;
      count_d_in <= 9'd1;
      end_lane_d_in <= '0;
      good_d_in <= '0;
      long_d <= 1'b0;
      empty_d <= '0;
    end else begin
      carried_d_in <= carried_c;
      count_d_in <= count_c;
      end_lane_d_in <= end_lane_c;
      good_d_in <= good_c;
      long_d <= long_c;
      empty_d <= empty_c;
    end
  end

  always_ff @(posedge clk) begin
    partial_d_in <= partial_c;
    captured_d_in <= captured_c;
    check_d_in <= check_c;
    seq_first_d <= seq_first_c;
    seq_second_d <= seq_second_c;
  end

  // STAGE D: LANES 6 AND 7
  logic [15:0]      partial_d;
  logic             carried_d;
  logic [LANES:0]   count_d;
  logic [15:0]      captured_d;
  logic [15:0]      check_d;
  logic [LANES-1:0] end_lane_d;
  logic [LANES-1:0] good_d;

  dl_rx_crc_lanes #(.FIRST(6), .COUNT(2)) u_lanes_d (
    .data         (data[2]),
    .data_step    (data_step[2]),
    .data_two     (data_two[2]),
    .sof          (sof[2]),
    .covered      (covered[2]),
    .crc          (crc[2]),
    .cut          (cut[2]),
    .partial_in   (partial_d_in),
    .carried_in   (carried_d_in),
    .count_in     (count_d_in),
    .captured_in  (captured_d_in),
    .check_in     (check_d_in),
    .end_lane_in  (end_lane_d_in),
    .good_in      (good_d_in),
    .partial_out  (partial_d),
    .carried_out  (carried_d),
    .count_out    (count_d),
    .captured_out (captured_d),
    .check_out    (check_d),
    .end_lane_out (end_lane_d),
    .good_out     (good_d)
  );

  // RUNNING CRC OF THE FRAME CARRIED ACROSS CYCLES
  // This is the only loop in the check. The carried frame advances by as
  // many zero steps as it had symbols in the cycle. All nine step counts
  // are built at once and one is picked, to keep the loop short.
  function automatic logic [LANES:0][15:0][15:0] step_matrices();
    logic [LANES:0][15:0][15:0] matrices;

    for (int steps = 0; steps <= LANES; steps++) begin
      matrices[steps] = zero_matrix(steps);
    end
    return matrices;
  endfunction

  localparam logic [LANES:0][15:0][15:0] RUNNING_STEPS = step_matrices();

  logic [15:0]      running;
  logic [8:0][15:0] running_steps;
  logic [15:0]      running_shifted;
  logic             carried_good;

  always_comb begin
    running_shifted = '0;
    for (int steps = 0; steps <= LANES; steps++) begin
      running_steps[steps] = crc_apply(RUNNING_STEPS[steps], running);
      running_shifted = running_shifted | (running_steps[steps] & {16{count_d[steps]}});
    end
    carried_good = (running_shifted ^ captured_d) == check_d;
  end

  always_ff @(posedge clk) begin
    running <= carried_d ? running_shifted ^ partial_d : partial_d;
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      crc_good <= '0;
      bad_length <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        crc_good[lane] <= end_lane_d[lane] ? carried_good : good_d[lane];
        bad_length[lane] <= (end_lane_d[lane] & long_d) | empty_d[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    seq_first <= seq_first_d;
    seq_second <= seq_second_d;
  end

endmodule
