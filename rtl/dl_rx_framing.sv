// Data frame state through the eight lanes of a cycle, giving each lane its role.
module dl_rx_framing
  import dl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // CLASSIFIED LANES
  input  logic [LANES-1:0]      lane_payload,
  input  logic [1:0][LANES-1:0] lane_sof,
  input  logic [1:0][LANES-1:0] lane_eof,
  input  logic [LANES-1:0]      lane_afc,
  input  logic [LANES-1:0]      lane_nac,
  input  logic [LANES-1:0]      lane_init,
  input  logic [LANES-1:0]      lane_reserved,
  input  logic [LANES-1:0]      lane_misplaced,

  // LANE ROLES, BY TRAFFIC CLASS
  output logic [1:0][LANES-1:0] role_sof,
  output logic [1:0][LANES-1:0] role_payload,
  output logic [1:0][LANES-1:0] role_eof,
  output logic [1:0][LANES-1:0] role_crc,        // CRC symbol that closes a frame
  output logic [1:0][LANES-1:0] role_cut,        // frame closed here without its CRC
  output logic [1:0][LANES-1:0] role_open,       // frame of the class open entering this lane
  output logic [1:0]            open_at_start,
  output logic [LANES-1:0]      framing_error
);

  // FRAME STATE
  // One-hot, all clear when no frame is open:
  //   0 TC0 open          1 TC0 waiting for its CRC
  //   2 TC1 open          3 TC1 waiting for its CRC
  //   4 TC1 open over an open TC0 frame
  //   5 TC1 waiting for its CRC over an open TC0 frame
  // A frame with no payload passes here and is caught by the length check.
  localparam int STATES = 6;

  typedef struct packed {
    logic data;
    logic quiet;
    logic close;
    logic sof0;
    logic sof1;
    logic eof0;
    logic eof1;
  } symbol_t;

  function automatic logic [STATES-1:0] step(input logic [STATES-1:0] state, input symbol_t symbol);
    logic [STATES-1:0] next;

    next[0] = symbol.sof0 | (~symbol.close & ((state[0] & (symbol.quiet | symbol.data)) | (state[5] & symbol.data)));
    next[1] = ~symbol.close & ((state[0] & symbol.eof0) | (state[1] & symbol.quiet));
    next[2] = (symbol.sof1 & ~(state[0] & ~symbol.close)) | (~symbol.close & state[2] & (symbol.quiet | symbol.data));
    next[3] = ~symbol.close & ((state[2] & symbol.eof1) | (state[3] & symbol.quiet));
    next[4] = (symbol.sof1 & state[0] & ~symbol.close) | (~symbol.close & state[4] & (symbol.quiet | symbol.data));
    next[5] = ~symbol.close & ((state[4] & symbol.eof1) | (state[5] & symbol.quiet));
    return next;
  endfunction

  symbol_t [LANES-1:0] symbol;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      symbol[lane].data = lane_payload[lane];
      symbol[lane].quiet = ~lane_payload[lane] & ~lane_sof[0][lane] & ~lane_sof[1][lane] & ~lane_eof[0][lane]
                         & ~lane_eof[1][lane] & ~lane_afc[lane] & ~lane_nac[lane] & ~lane_init[lane]
                         & ~lane_reserved[lane];
      symbol[lane].close = lane_init[lane] | lane_reserved[lane] | lane_misplaced[lane];
      symbol[lane].sof0 = lane_sof[0][lane];
      symbol[lane].sof1 = lane_sof[1][lane];
      symbol[lane].eof0 = lane_eof[0][lane];
      symbol[lane].eof1 = lane_eof[1][lane];
    end
  end

  logic [STATES-1:0] state;

  // LANES 0 TO 3 FROM THE STATE REGISTER
  logic [4:0][STATES-1:0]     entering_low;
  logic [LANES:5][STATES-1:0] entering_high;
  logic [LANES:0][STATES-1:0] entering;

  always_comb begin
    logic [STATES-1:0] walk;

    walk = state;
    entering_low[0] = walk;
    for (int lane = 0; lane < 4; lane++) begin
      walk = step(walk, symbol[lane]);
      entering_low[lane+1] = walk;
    end
  end

  // LANES 4 TO 7 FROM EVERY STATE, PICKED BY THE STATE AFTER LANE 3
  // This keeps the chain from the state register to itself at four lanes.
  logic [STATES:0][4:0][STATES-1:0] guess;
  logic [STATES:0]                  pick;

  always_comb begin
    for (int start = 0; start <= STATES; start++) begin
      guess[start][0] = (start == STATES) ? '0 : STATES'(1 << start);
      for (int lane = 4; lane < LANES; lane++) begin
        guess[start][lane-3] = step(guess[start][lane-4], symbol[lane]);
      end
    end
    pick = {~(|entering_low[4]), entering_low[4]};
    for (int lane = 5; lane <= LANES; lane++) begin
      entering_high[lane] = '0;
      for (int start = 0; start <= STATES; start++) begin
        entering_high[lane] = entering_high[lane] | (guess[start][lane-4] & {STATES{pick[start]}});
      end
    end
  end

  assign entering = {entering_high, entering_low};

  // ROLES
  logic [1:0][LANES-1:0] next_sof;
  logic [1:0][LANES-1:0] next_payload;
  logic [1:0][LANES-1:0] next_eof;
  logic [1:0][LANES-1:0] next_crc;
  logic [1:0][LANES-1:0] next_cut;
  logic [1:0][LANES-1:0] next_open;
  logic [LANES-1:0]      next_error;

  always_comb begin
    logic [STATES-1:0] lane_state;
    logic              tc0_open;
    logic              tc1_open;
    logic              tc1_running;
    logic              none_open;
    logic              data;
    logic              error;

    for (int lane = 0; lane < LANES; lane++) begin
      lane_state = entering[lane];
      tc0_open = lane_state[0] | lane_state[1] | lane_state[4] | lane_state[5];
      tc1_open = lane_state[2] | lane_state[3] | lane_state[4] | lane_state[5];
      tc1_running = lane_state[2] | lane_state[4];
      none_open = ~tc0_open & ~tc1_open;
      data = lane_payload[lane];
      error = (data & none_open)
            | (lane_sof[0][lane] & ~none_open)
            | (lane_sof[1][lane] & ~none_open & ~lane_state[0])
            | (lane_eof[0][lane] & ~lane_state[0])
            | (lane_eof[1][lane] & ~tc1_running)
            | ((lane_afc[lane] | lane_nac[lane]) & ~none_open)
            | lane_reserved[lane]
            | lane_misplaced[lane];
      next_sof[0][lane] = lane_sof[0][lane];
      next_sof[1][lane] = lane_sof[1][lane];
      next_payload[0][lane] = lane_state[0] & data;
      next_payload[1][lane] = tc1_running & data;
      next_eof[0][lane] = lane_eof[0][lane] & lane_state[0];
      next_eof[1][lane] = lane_eof[1][lane] & tc1_running;
      next_crc[0][lane] = lane_state[1] & data;
      next_crc[1][lane] = (lane_state[3] | lane_state[5]) & data;
      next_cut[0][lane] = tc0_open & (error | lane_init[lane]);
      next_cut[1][lane] = tc1_open & (error | lane_init[lane]);
      next_open[0][lane] = tc0_open;
      next_open[1][lane] = tc1_open;
      next_error[lane] = error;
    end
  end

  // ROLE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
      role_sof <= '0;
      role_payload <= '0;
      role_eof <= '0;
      role_crc <= '0;
      role_cut <= '0;
      role_open <= '0;
      open_at_start <= '0;
      framing_error <= '0;
    end else begin
      state <= entering[LANES];
      role_sof <= next_sof;
      role_payload <= next_payload;
      role_eof <= next_eof;
      role_crc <= next_crc;
      role_cut <= next_cut;
      role_open <= next_open;
      open_at_start[0] <= state[0] | state[1] | state[4] | state[5];
      open_at_start[1] <= state[2] | state[3] | state[4] | state[5];
      framing_error <= next_error;
    end
  end

endmodule
