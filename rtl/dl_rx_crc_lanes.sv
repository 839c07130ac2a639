// CRC-16 of one traffic class stepped through a group of lanes.
module dl_rx_crc_lanes
  import dl_pkg::*;
  import dl_rx_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int COUNT = 3
) (
  input  logic [LANES-1:0][15:0] data,
  input  logic [LANES-1:0][15:0] data_step,     // T(d) of each lane
  input  logic [LANES-1:0][15:0] data_two,      // T2(d) of each lane
  input  logic [LANES-1:0]       sof,
  input  logic [LANES-1:0]       covered,       // payload and EOF
  input  logic [LANES-1:0]       crc,
  input  logic [LANES-1:0]       cut,

  // WALK STATE BEFORE THE GROUP
  input  logic [15:0]            partial_in,
  input  logic                   carried_in,    // frame from an earlier cycle still running
  input  logic [LANES:0]         count_in,      // its symbols in this cycle, one-hot
  input  logic [15:0]            captured_in,
  input  logic [15:0]            check_in,
  input  logic [LANES-1:0]       end_lane_in,
  input  logic [LANES-1:0]       good_in,

  // WALK STATE AFTER THE GROUP
  output logic [15:0]            partial_out,
  output logic                   carried_out,
  output logic [LANES:0]         count_out,
  output logic [15:0]            captured_out,
  output logic [15:0]            check_out,
  output logic [LANES-1:0]       end_lane_out,
  output logic [LANES-1:0]       good_out
);

  localparam crc_matrix_t ONE_STEP = zero_matrix(1);
  localparam crc_matrix_t TWO_STEPS = zero_matrix(2);
  localparam logic [15:0] START = crc_apply(ONE_STEP, CRC_INIT);
  localparam logic [15:0] START_STEP = crc_apply(ONE_STEP, START);

  // WALK
  // A step is T(x ^ d) = T(x) ^ T(d), and two steps are T2(x) ^ T2(d0) ^ T(d1),
  // so the data terms, which both traffic classes share, do not wait for
  // the chain. A frame carried in from an earlier cycle starts from zero here and is
  // joined to its running CRC once the whole cycle is known. A frame that
  // starts in the cycle starts from 0xFFFF at its SOF and is checked here.
  // Lanes are taken two at a time, so each pair costs one XOR tree.
  always_comb begin
    logic [15:0] one;
    logic [15:0] two;
    logic [15:0] after_first;
    logic [15:0] after_second;
    int          second;

    partial_out = partial_in;
    carried_out = carried_in;
    count_out = count_in;
    captured_out = captured_in;
    check_out = check_in;
    end_lane_out = end_lane_in;
    good_out = good_in;
    for (int lane = FIRST; lane < FIRST + COUNT; lane += 2) begin
      second = (lane + 1 < FIRST + COUNT) ? lane + 1 : lane;
      one = crc_apply(ONE_STEP, partial_out);
      two = crc_apply(TWO_STEPS, partial_out);

      if (sof[lane]) begin
        after_first = START ^ data_step[lane];
      end else if (covered[lane]) begin
        after_first = one ^ data_step[lane];
      end else begin
        after_first = partial_out;
      end

      if (sof[second]) begin
        after_second = START ^ data_step[second];
      end else if (~covered[second]) begin
        after_second = after_first;
      end else if (sof[lane]) begin
        after_second = START_STEP ^ data_two[lane] ^ data_step[second];
      end else if (covered[lane]) begin
        after_second = two ^ data_two[lane] ^ data_step[second];
      end else begin
        after_second = one ^ data_step[second];
      end

      // First lane of the pair
      if (crc[lane]) begin
        if (carried_out) begin
          end_lane_out[lane] = 1'b1;
          captured_out = partial_out;
          check_out = data[lane];
        end else begin
          good_out[lane] = partial_out == data[lane];
        end
      end
      if (carried_out & covered[lane]) begin
        count_out = count_out << 1;
      end
      carried_out = carried_out & ~crc[lane] & ~cut[lane] & ~sof[lane];

      // Second lane of the pair
      if (second != lane) begin
        if (crc[second]) begin
          if (carried_out) begin
            end_lane_out[second] = 1'b1;
            captured_out = after_first;
            check_out = data[second];
          end else begin
            good_out[second] = after_first == data[second];
          end
        end
        if (carried_out & covered[second]) begin
          count_out = count_out << 1;
        end
        carried_out = carried_out & ~crc[second] & ~cut[second] & ~sof[second];
        partial_out = after_second;
      end else begin
        partial_out = after_first;
      end
    end
  end

endmodule
