// Frame structure of one traffic class in a cycle, worked out ahead of the decision and packing.
module dl_rx_plan
  import dl_pkg::*;
  import dl_rx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // LANE ROLES OF THE CLASS, ONE STAGE EARLY FOR THE PAYLOAD KEPT
  input  logic [LANES-1:0]        ahead_payload,
  input  logic [LANES-1:0]        ahead_sof,
  input  logic [LANES-1:0]        ahead_crc,
  input  logic [LANES-1:0]        ahead_aborted,

  // LANE ROLES OF THE CLASS
  input  logic [LANES-1:0]        sof,
  input  logic [LANES-1:0]        crc,
  input  logic [LANES-1:0]        aborted,
  input  logic                    open_at_start,
  input  logic [LANES-1:0][15:0]  data,             // lanes one stage later

  // FOR THE DECISION
  output logic [LANES-1:0]        end_first,        // first CRC lane
  output logic [LANES-1:0]        end_second,       // second CRC lane
  output logic                    first_carried,    // first end closes the frame open at the start

  // FOR THE PACKER
  // X is the frame open at the start of the cycle. P1 and P2 are the first
  // and second frames with payload in this cycle that no error closes here;
  // there are never more than two.
  output logic                    x_open,
  output logic                    x_ends,
  output logic                    x_dropped,
  output logic                    p1_is_x,
  output logic                    p1_ends,
  output logic                    p1_late,          // P1 ends as the second frame end of the cycle
  output logic                    p2_ends,
  output logic [3:0]              count1,
  output logic [LANES:0]          count1_above,     // bit k: count1 > k
  output logic [2:0]              count2,
  output logic [LANES-1:0][15:0]  packed1,          // payload of group 1, from symbol 0 up
  output logic [3:0][15:0]        packed2,          // payload of group 2
  output logic                    ahead_p1_is_x,    // these one cycle early
  output logic                    ahead_three_ends, // X and P2 both end, with P1 being X
  output logic [LANES:0]          ahead_count1_above
);

  // Every scan below is written as prefix ORs of lane flags, so that it
  // maps to balanced trees rather than an eight-lane priority chain.

  // DECISION PLAN
  // Only the first two frame ends of a class are judged. A third end in the
  // same cycle can only close a frame with no payload, such as a cut frame
  // sent right after its SOF, so it puts nothing in the write queue. The
  // transmitter ends at most two data frames in a cycle, so a third end is
  // left out here and its frame is dropped with no event. Three ends over
  // both classes (a TC1 CRC, a TC0 EOF and CRC, and a whole TC1 frame) are
  // judged like any other.
  logic [LANES-1:0] next_end_first;
  logic [LANES-1:0] next_end_second;
  logic             next_first_carried;

  always_comb begin
    logic crc_seen;
    logic crc_twice;
    logic sof_seen;

    crc_seen = 1'b0;
    crc_twice = 1'b0;
    sof_seen = 1'b0;
    next_first_carried = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_end_first[lane] = crc[lane] & ~crc_seen;
      next_end_second[lane] = crc[lane] & crc_seen & ~crc_twice;
      next_first_carried = next_first_carried | (crc[lane] & ~crc_seen & ~sof_seen);
      crc_twice = crc_twice | (crc[lane] & crc_seen);
      crc_seen = crc_seen | crc[lane];
      sof_seen = sof_seen | sof[lane];
    end
  end

  // PAYLOAD KEPT
  // Payload of a frame that an error aborts later in the cycle is not kept:
  // a lane is dropped when the first boundary after it is an abort.
  logic [LANES-1:0] kept;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] candidate_before;    // a kept payload lane comes earlier

  always_comb begin
    logic clear;
    logic killed;

    for (int lane = 0; lane < LANES; lane++) begin
      killed = 1'b0;
      for (int later = lane + 1; later < LANES; later++) begin
        clear = 1'b1;
        for (int between = lane + 1; between < later; between++) begin
          clear = clear & ~ahead_crc[between] & ~ahead_sof[between] & ~ahead_aborted[between];
        end
        killed = killed | (clear & ahead_aborted[later]);
      end
      kept[lane] = ahead_payload[lane] & ~killed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= '0;
      candidate_before <= '0;
    end else begin
      candidate <= kept;
      for (int lane = 0; lane < LANES; lane++) begin
        candidate_before[lane] <= |(kept & ((8'd1 << lane) - 8'd1));
      end
    end
  end

  // PACKER PLAN
  logic             next_x_ends;
  logic             next_x_dropped;
  logic [LANES-1:0] next_group1;
  logic [LANES-1:0] next_group2;
  logic             next_p1_is_x;
  logic             next_p1_ends;
  logic             next_p1_late;
  logic             next_p2_ends;

  always_comb begin
    logic [LANES-1:0] group2_before;
    logic             closed;
    logic             end_seen;
    logic             sof_first;

    // End of X: the first CRC or aborted lane
    end_seen = 1'b0;
    next_x_ends = 1'b0;
    next_x_dropped = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_x_ends = next_x_ends | (open_at_start & ~end_seen & crc[lane]);
      next_x_dropped = next_x_dropped | (open_at_start & ~end_seen & aborted[lane]);
      end_seen = end_seen | crc[lane] | aborted[lane];
    end

    // Group 1 runs from the first kept payload lane to the next frame boundary
    sof_first = 1'b0;
    next_p1_ends = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      closed = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        closed = closed | ((crc[earlier] | sof[earlier]) & candidate_before[earlier]);
      end
      next_group1[lane] = candidate[lane] & ~closed;
      next_group2[lane] = candidate[lane] & closed;
      sof_first = sof_first | (sof[lane] & ~candidate_before[lane]);
      next_p1_ends = next_p1_ends | (crc[lane] & candidate_before[lane]);
    end
    next_p1_is_x = open_at_start & (|candidate) & ~sof_first;

    // A frame end before the first kept payload is X or a frame with no
    // payload, such as a cut frame sent right after its SOF
    next_p1_late = next_p1_ends & (|(crc & ~candidate_before));

    for (int lane = 0; lane < LANES; lane++) begin
      group2_before[lane] = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        group2_before[lane] = group2_before[lane] | next_group2[earlier];
      end
    end
    next_p2_ends = |(crc & group2_before);
  end

  // SLOT OF EACH PAYLOAD LANE WITHIN ITS HALF
  // The counts over eight lanes are split at lane 4, and the halves are
  // added in the next stage.
  logic [LANES-1:0][1:0] next_half_before1;
  logic [1:0][2:0]       next_half_count1;
  logic [3:0][1:0]       next_before2;
  logic [2:0]            next_count2;

  always_comb begin
    logic [3:0] lanes_below;   // earlier lanes of the same half

    for (int lane = 0; lane < LANES; lane++) begin
      lanes_below = 4'((4'd1 << (lane % 4)) - 4'd1);
      next_half_before1[lane] = 2'(half_ones(next_group1[4*(lane/4) +: 4] & lanes_below));
    end
    next_half_count1[0] = half_ones(next_group1[3:0]);
    next_half_count1[1] = half_ones(next_group1[7:4]);

    // The second frame starts at lane 4 at the earliest
    for (int lane = 4; lane < LANES; lane++) begin
      lanes_below = 4'((4'd1 << (lane - 4)) - 4'd1);
      next_before2[lane-4] = 2'(half_ones(next_group2[7:4] & lanes_below));
    end
    next_count2 = half_ones(next_group2[7:4]);
  end

  // FIRST PLAN REGISTER
  logic [LANES-1:0] early_end_first;
  logic [LANES-1:0] early_end_second;
  logic             early_first_carried;
  logic             early_x_open;
  logic             early_x_ends;
  logic             early_x_dropped;
  logic [LANES-1:0] early_group1;
  logic [LANES-1:0] early_group2;
  logic             early_p1_is_x;
  logic             early_p1_ends;
  logic             early_p1_late;
  logic             early_p2_ends;
  logic [LANES-1:0][1:0] early_half_before1;
  logic [1:0][2:0]       early_half_count1;
  logic [3:0][1:0]       early_before2;
  logic [2:0]            early_count2;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_end_first <= '0;
      early_end_second <= '0;
      early_first_carried <= 1'b0;
      early_x_open <= 1'b0;
      early_x_ends <= 1'b0;
      early_x_dropped <= 1'b0;
      early_group1 <= '0;
      early_group2 <= '0;
      early_p1_is_x <= 1'b0;
      early_p1_ends <= 1'b0;
      early_p1_late <= 1'b0;
      early_p2_ends <= 1'b0;
      early_half_count1 <= '0;
      early_count2 <= '0;
    end else begin
      early_end_first <= next_end_first;
      early_end_second <= next_end_second;
      early_first_carried <= next_first_carried;
      early_x_open <= open_at_start;
      early_x_ends <= next_x_ends;
      early_x_dropped <= next_x_dropped;
      early_group1 <= next_group1;
      early_group2 <= next_group2;
      early_p1_is_x <= next_p1_is_x;
      early_p1_ends <= next_p1_ends;
      early_p1_late <= next_p1_late;
      early_p2_ends <= next_p2_ends;
      early_half_count1 <= next_half_count1;
      early_count2 <= next_count2;
    end
  end

  always_ff @(posedge clk) begin
    early_half_before1 <= next_half_before1;
    early_before2 <= next_before2;
  end

  // COMPACTION
  // Symbol k of a group is the payload lane with k group lanes before it.
  // The packer then only rotates the result by its fill.
  logic [LANES-1:0][2:0]  before1;
  logic [3:0]             next_count1;
  logic [LANES:0]         next_count1_above;
  logic [LANES-1:0][15:0] next_packed1;
  logic [3:0][15:0]       next_packed2;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      before1[lane] = {1'b0, early_half_before1[lane]} + ((lane < 4) ? 3'd0 : early_half_count1[0]);
    end
    next_count1 = {1'b0, early_half_count1[0]} + {1'b0, early_half_count1[1]};
    for (int value = 0; value <= LANES; value++) begin
      next_count1_above[value] = next_count1 > 4'(value);
    end

    next_packed1 = '0;
    for (int symbol = 0; symbol < LANES; symbol++) begin
      for (int lane = symbol; lane < LANES; lane++) begin
        if (early_group1[lane] & (before1[lane] == 3'(symbol))) begin
          next_packed1[symbol] = next_packed1[symbol] | data[lane];
        end
      end
    end
    next_packed2 = '0;
    for (int symbol = 0; symbol < 4; symbol++) begin
      for (int lane = 4 + symbol; lane < LANES; lane++) begin
        if (early_group2[lane] & (early_before2[lane-4] == 2'(symbol))) begin
          next_packed2[symbol] = next_packed2[symbol] | data[lane];
        end
      end
    end
  end

  assign ahead_p1_is_x = early_p1_is_x;
  assign ahead_three_ends = early_p1_is_x & early_x_ends & early_p2_ends;
  assign ahead_count1_above = next_count1_above;

  // SECOND PLAN REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      end_first <= '0;
      end_second <= '0;
      first_carried <= 1'b0;
      x_open <= 1'b0;
      x_ends <= 1'b0;
      x_dropped <= 1'b0;
      p1_is_x <= 1'b0;
      p1_ends <= 1'b0;
      p1_late <= 1'b0;
      p2_ends <= 1'b0;
      count1 <= '0;
      count1_above <= '0;
      count2 <= '0;
    end else begin
      end_first <= early_end_first;
      end_second <= early_end_second;
      first_carried <= early_first_carried;
      x_open <= early_x_open;
      x_ends <= early_x_ends;
      x_dropped <= early_x_dropped;
      p1_is_x <= early_p1_is_x;
      p1_ends <= early_p1_ends;
      p1_late <= early_p1_late;
      p2_ends <= early_p2_ends;
      count1 <= next_count1;
      count1_above <= next_count1_above;
      count2 <= early_count2;
    end
  end

  always_ff @(posedge clk) begin
    packed1 <= next_packed1;
    packed2 <= next_packed2;
  end

endmodule
