// CRC-16 of one traffic class stepped through a group of up to three lanes.
module dl_rx_crc_lanes
  import dl_pkg::*;
  import dl_rx_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int COUNT = 3
) (
  input  logic [LANES-1:0][15:0]      data,
  input  logic [LANES-1:0][2:0][15:0] data_power,    // T(d), T2(d) and T3(d) of each lane
  input  logic [LANES-1:0]            sof,
  input  logic [LANES-1:0]            covered,       // payload and EOF
  input  logic [LANES-1:0]            crc,
  input  logic [LANES-1:0]            aborted,

  // WALK STATE BEFORE THE GROUP
  input  logic [15:0]                 partial_in,
  input  logic                        carried_in,    // frame from an earlier cycle still running
  input  logic [15:0]                 captured_in,
  input  logic [15:0]                 check_in,
  input  logic [LANES-1:0]            end_lane_in,
  input  logic [LANES-1:0]            good_in,
  input  logic [LANES-1:0]            inverse_in,

  // WALK STATE AFTER THE GROUP
  output logic [15:0]                 partial_out,
  output logic                        carried_out,
  output logic [15:0]                 captured_out,
  output logic [15:0]                 check_out,
  output logic [LANES-1:0]            end_lane_out,
  output logic [LANES-1:0]            good_out,
  output logic [LANES-1:0]            inverse_out    // CRC symbol is the inverse, a cut frame
);

  // STEP CONSTANTS
  // One step is T(x ^ d) = T(x) ^ T(d), so the CRC entering a lane is a sum
  // of independent terms: T^k of the state before the group, or T^k of
  // 0xFFFF after a SOF, and T^j of each symbol counted since. The powers
  // are picked by lane roles alone, so no lane waits for the one before.
  function automatic logic [MATRIX_BITS*(COUNT+1)-1:0] power_matrices();
    logic [MATRIX_BITS*(COUNT+1)-1:0] matrices;

    for (int steps = 0; steps <= COUNT; steps++) begin
      matrices[MATRIX_BITS*steps +: MATRIX_BITS] = zero_matrix(steps);
    end
    return matrices;
  endfunction

  function automatic logic [16*COUNT-1:0] start_values();
    logic [16*COUNT-1:0] values;

    for (int steps = 1; steps <= COUNT; steps++) begin
      values[16*(steps-1) +: 16] = crc_apply(zero_matrix(steps), CRC_INIT);
    end
    return values;
  endfunction

  localparam logic [MATRIX_BITS*(COUNT+1)-1:0] POWERS = power_matrices();
  localparam logic [16*COUNT-1:0] STARTS = start_values();   // T^k of 0xFFFF in slice k-1

  logic [COUNT:0][15:0] partial_power;

  always_comb begin
    for (int steps = 0; steps <= COUNT; steps++) begin
      partial_power[steps] = crc_apply(POWERS[MATRIX_BITS*steps +: MATRIX_BITS], partial_in);
    end
  end

  // CRC ENTERING EACH POSITION OF THE GROUP, AND AFTER IT
  logic [COUNT:0][15:0] entering;

  always_comb begin
    logic [15:0] value;
    logic        restart_later;   // a SOF between this lane and the target
    logic        restarted;       // a SOF before the target
    logic [2:0][15:0] lane_powers;
    int          counted;         // symbols counted between this lane and the target

    for (int target = 0; target <= COUNT; target++) begin
      value = '0;
      restarted = 1'b0;
      for (int position = 0; position < target; position++) begin
        restart_later = 1'b0;
        counted = 0;
        for (int between = position + 1; between < target; between++) begin
          restart_later = restart_later | sof[FIRST+between];
          counted = counted + int'(covered[FIRST+between]);
        end
        restarted = restarted | sof[FIRST+position];
        lane_powers = data_power[FIRST+position];

        // Symbol term of a lane counted since the last SOF
        for (int steps = 1; steps <= target - position; steps++) begin
          if ((covered[FIRST+position] | sof[FIRST+position]) & ~restart_later & (counted == steps - 1)) begin
            value = value ^ lane_powers[steps-1];
          end
        end

        // Start term of the last SOF
        for (int steps = 1; steps <= target - position; steps++) begin
          if (sof[FIRST+position] & ~restart_later & (counted == steps - 1)) begin
            value = value ^ STARTS[16*(steps-1) +: 16];
          end
        end
      end

      // State term when no SOF came before the target
      counted = 0;
      for (int position = 0; position < target; position++) begin
        counted = counted + int'(covered[FIRST+position]);
      end
      for (int steps = 0; steps <= target; steps++) begin
        if (~restarted & (counted == steps)) begin
          value = value ^ partial_power[steps];
        end
      end
      entering[target] = value;
    end
  end

  // FRAME ENDS IN THE GROUP
  // A CRC lane of the frame carried in from an earlier cycle passes its
  // partial CRC on, to be joined to the running CRC. Any other CRC lane
  // closes a frame that started in this cycle and is checked here.
  always_comb begin
    logic carried;

    carried = carried_in;
    captured_out = captured_in;
    check_out = check_in;
    end_lane_out = end_lane_in;
    good_out = good_in;
    inverse_out = inverse_in;
    for (int position = 0; position < COUNT; position++) begin
      if (crc[FIRST+position]) begin
        if (carried) begin
          end_lane_out[FIRST+position] = 1'b1;
          captured_out = entering[position];
          check_out = data[FIRST+position];
        end else begin
          good_out[FIRST+position] = entering[position] == data[FIRST+position];
          inverse_out[FIRST+position] = entering[position] == ~data[FIRST+position];
        end
      end
      carried = carried & ~crc[FIRST+position] & ~aborted[FIRST+position] & ~sof[FIRST+position];
    end
    carried_out = carried;
    partial_out = entering[COUNT];
  end

endmodule
