// Frame structure of one traffic class in a cycle, worked out two stages ahead of the decision and packing.
module dl_rx_plan
  import dl_pkg::*;
  import dl_rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // LANE ROLES OF THE CLASS
  input  logic [LANES-1:0]      payload,
  input  logic [LANES-1:0]      sof,
  input  logic [LANES-1:0]      crc,
  input  logic [LANES-1:0]      cut,
  input  logic                  open_at_start,

  // FOR THE DECISION
  output logic [LANES-1:0]      end_first,       // first CRC lane
  output logic [LANES-1:0]      end_second,      // second CRC lane
  output logic                  first_carried,   // first end closes the frame open at the start
  output logic [LANES-1:0]      sof_later,       // a SOF follows in a later lane

  // FOR THE PACKER
  // X is the frame open at the start of the cycle. P1 and P2 are the first
  // and second frames with payload in this cycle that no error closes here;
  // there are never more than two.
  output logic                  x_open,
  output logic                  x_ends,
  output logic                  x_dropped,
  output logic [LANES-1:0]      group1,
  output logic [LANES-1:0]      group2,
  output logic                  p1_is_x,
  output logic                  p1_ends,
  output logic                  p2_ends,
  output logic                  three_ends,      // X and P2 both end, with P1 being X
  output logic [3:0]            count1,
  output logic [LANES:0]        count1_above,    // bit k: count1 > k
  output logic [2:0]            count2,
  output logic [LANES-1:0][2:0] before1,         // group 1 lanes before this one
  output logic [3:0][1:0]       before2          // group 2 lanes before lane 4 + index
);

  // Every scan below is written as prefix ORs of lane flags, so that it
  // maps to balanced trees rather than an eight-lane priority chain.

  // DECISION PLAN
  logic [LANES-1:0] next_end_first;
  logic [LANES-1:0] next_end_second;
  logic             next_first_carried;
  logic [LANES-1:0] next_sof_later;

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

    for (int lane = 0; lane < LANES; lane++) begin
      next_sof_later[lane] = 1'b0;
      for (int later = lane + 1; later < LANES; later++) begin
        next_sof_later[lane] = next_sof_later[lane] | sof[later];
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
  logic             next_p2_ends;
  logic [3:0]       next_count1;
  logic [LANES:0]   next_count1_above;
  logic [2:0]       next_count2;
  logic [LANES-1:0][2:0] next_before1;
  logic [3:0][1:0]  next_before2;

  always_comb begin
    logic [LANES-1:0] candidate;
    logic [LANES-1:0] candidate_before;
    logic [LANES-1:0] group2_before;
    logic             clear;
    logic             killed;
    logic             closed;
    logic             end_seen;
    logic             sof_first;

    // End of X: the first CRC or cut lane
    end_seen = 1'b0;
    next_x_ends = 1'b0;
    next_x_dropped = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      next_x_ends = next_x_ends | (open_at_start & ~end_seen & crc[lane]);
      next_x_dropped = next_x_dropped | (open_at_start & ~end_seen & cut[lane]);
      end_seen = end_seen | crc[lane] | cut[lane];
    end

    // Payload of a frame that an error cuts later in the cycle is not kept:
    // a lane is dropped when the first boundary after it is a cut.
    for (int lane = 0; lane < LANES; lane++) begin
      killed = 1'b0;
      for (int later = lane + 1; later < LANES; later++) begin
        clear = 1'b1;
        for (int between = lane + 1; between < later; between++) begin
          clear = clear & ~crc[between] & ~sof[between] & ~cut[between];
        end
        killed = killed | (clear & cut[later]);
      end
      candidate[lane] = payload[lane] & ~killed;
    end

    // Group 1 runs from the first kept payload lane to the next frame boundary
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_before[lane] = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        candidate_before[lane] = candidate_before[lane] | candidate[earlier];
      end
    end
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

    for (int lane = 0; lane < LANES; lane++) begin
      group2_before[lane] = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        group2_before[lane] = group2_before[lane] | next_group2[earlier];
      end
    end
    next_p2_ends = |(crc & group2_before);

  end

  // FIRST PLAN REGISTER
  logic [LANES-1:0] early_end_first;
  logic [LANES-1:0] early_end_second;
  logic             early_first_carried;
  logic [LANES-1:0] early_sof_later;
  logic             early_x_open;
  logic             early_x_ends;
  logic             early_x_dropped;
  logic [LANES-1:0] early_group1;
  logic [LANES-1:0] early_group2;
  logic             early_p1_is_x;
  logic             early_p1_ends;
  logic             early_p2_ends;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_end_first <= '0;
      early_end_second <= '0;
      early_first_carried <= 1'b0;
      early_sof_later <= '0;
      early_x_open <= 1'b0;
      early_x_ends <= 1'b0;
      early_x_dropped <= 1'b0;
      early_group1 <= '0;
      early_group2 <= '0;
      early_p1_is_x <= 1'b0;
      early_p1_ends <= 1'b0;
      early_p2_ends <= 1'b0;
    end else begin
      early_end_first <= next_end_first;
      early_end_second <= next_end_second;
      early_first_carried <= next_first_carried;
      early_sof_later <= next_sof_later;
      early_x_open <= open_at_start;
      early_x_ends <= next_x_ends;
      early_x_dropped <= next_x_dropped;
      early_group1 <= next_group1;
      early_group2 <= next_group2;
      early_p1_is_x <= next_p1_is_x;
      early_p1_ends <= next_p1_ends;
      early_p2_ends <= next_p2_ends;
    end
  end

  // SLOT OF EACH PAYLOAD LANE WITHIN ITS WORD, BEFORE THE FILL IS ADDED
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_before1[lane] = ones(early_group1 & ((8'd1 << lane) - 8'd1))[2:0];
    end
    next_count1 = ones(early_group1);
    for (int value = 0; value <= LANES; value++) begin
      next_count1_above[value] = next_count1 > 4'(value);
    end

    // The second frame starts at lane 4 at the earliest
    for (int lane = 4; lane < LANES; lane++) begin
      next_before2[lane-4] = ones(early_group2 & 8'(((8'd1 << lane) - 8'd1) & 8'hF0))[1:0];
    end
    next_count2 = ones(early_group2 & 8'hF0)[2:0];
  end

  // SECOND PLAN REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      end_first <= '0;
      end_second <= '0;
      first_carried <= 1'b0;
      sof_later <= '0;
      x_open <= 1'b0;
      x_ends <= 1'b0;
      x_dropped <= 1'b0;
      group1 <= '0;
      group2 <= '0;
      p1_is_x <= 1'b0;
      p1_ends <= 1'b0;
      p2_ends <= 1'b0;
      three_ends <= 1'b0;
      count1 <= '0;
      count1_above <= '0;
      count2 <= '0;
      before1 <= '0;
      before2 <= '0;
    end else begin
      end_first <= early_end_first;
      end_second <= early_end_second;
      first_carried <= early_first_carried;
      sof_later <= early_sof_later;
      x_open <= early_x_open;
      x_ends <= early_x_ends;
      x_dropped <= early_x_dropped;
      group1 <= early_group1;
      group2 <= early_group2;
      p1_is_x <= early_p1_is_x;
      p1_ends <= early_p1_ends;
      p2_ends <= early_p2_ends;
      three_ends <= early_p1_is_x & early_x_ends & early_p2_ends;
      count1 <= next_count1;
      count1_above <= next_count1_above;
      count2 <= next_count2;
      before1 <= next_before1;
      before2 <= next_before2;
    end
  end

endmodule
