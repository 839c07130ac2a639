// Data frame state through the eight lanes of a cycle, giving each lane its role.
module dl_rx_framing
  import dl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // CLASSIFIED LANES
  input  logic                  lane_valid,
  input  logic [LANES-1:0]      lane_payload,
  input  logic [1:0][LANES-1:0] lane_sof,
  input  logic [1:0][LANES-1:0] lane_eof,
  input  logic [LANES-1:0]      lane_afc,
  input  logic [LANES-1:0]      lane_nac,
  input  logic [LANES-1:0]      lane_init,
  input  logic [LANES-1:0]      lane_init_clear,
  input  logic                  lane_init_full,
  input  logic [LANES-1:0]      lane_reserved,
  input  logic [LANES-1:0]      lane_misplaced,

  // LANE ROLES, BY TRAFFIC CLASS
  output logic [1:0][LANES-1:0] role_sof,
  output logic [1:0][LANES-1:0] role_payload,
  output logic [1:0][LANES-1:0] role_eof,
  output logic [1:0][LANES-1:0] role_crc,        // CRC symbol that closes a frame
  output logic [1:0][LANES-1:0] role_abort,      // frame closed here without its CRC
  output logic [LANES-1:0]      role_tc0_open,   // TC0 frame open entering this lane
  output logic [1:0]            open_at_start,
  output logic [LANES-1:0]      framing_error,
  output logic [LANES-1:0]      init_error       // framing error that only counts while the link is up
);

  // FRAME STATE
  // One-hot, all clear when no frame is open:
  //   0 TC0 open          1 TC0 waiting for its CRC
  //   2 TC1 open          3 TC1 waiting for its CRC
  //   4 TC1 open over an open TC0 frame
  //   5 TC1 waiting for its CRC over an open TC0 frame
  //   6 TC0 open after its one preemption
  // A waiting state lasts one symbol, since the CRC follows the EOF at once,
  // and a cycle without symbols leaves the state as it is.
  // A frame with no payload passes here and is caught by the length check.
  localparam int STATES = 7;

  typedef struct packed {
    logic data;
    logic quiet;
    logic close;
    logic sof0;
    logic sof1;
    logic eof0;
    logic eof1;
  } symbol_t;

  // The waiting states lead nowhere on their own, so bits 1 and 3 of the
  // state are not read here.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [STATES-1:0] step(input logic [STATES-1:0] state, input symbol_t symbol);
    logic [STATES-1:0] next;
    logic              stay;

    stay = ~symbol.close & (symbol.quiet | symbol.data);
    next[0] = symbol.sof0 | (stay & state[0]);
    next[1] = ~symbol.close & symbol.eof0 & (state[0] | state[6]);
    next[2] = (symbol.sof1 & ~(state[0] & ~symbol.close)) | (stay & state[2]);
    next[3] = ~symbol.close & symbol.eof1 & state[2];
    next[4] = (symbol.sof1 & state[0] & ~symbol.close) | (stay & state[4]);
    next[5] = ~symbol.close & symbol.eof1 & state[4];
    next[6] = (stay & state[6]) | (~symbol.close & symbol.data & state[5]);
    return next;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // INIT symbols of a full cycle close every frame without an error. Other
  // INIT symbols with bit 0 set are ignored like IDLE, and those with bit 0
  // clear close every frame.
  logic [LANES-1:0] init_close;
  symbol_t [LANES-1:0] symbol;

  always_comb begin
    symbol_t one;

    for (int lane = 0; lane < LANES; lane++) begin
      init_close[lane] = lane_init[lane] & (lane_init_full | lane_init_clear[lane]);
      one.data = lane_payload[lane];
      one.quiet = ~lane_payload[lane] & ~lane_sof[0][lane] & ~lane_sof[1][lane] & ~lane_eof[0][lane]
                & ~lane_eof[1][lane] & ~lane_afc[lane] & ~lane_nac[lane] & ~init_close[lane]
                & ~lane_reserved[lane];
      one.close = init_close[lane] | lane_reserved[lane] | lane_misplaced[lane];
      one.sof0 = lane_sof[0][lane];
      one.sof1 = lane_sof[1][lane];
      one.eof0 = lane_eof[0][lane];
      one.eof1 = lane_eof[1][lane];
      symbol[lane] = one;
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
    logic [STATES-1:0]      walk;
    logic [4:0][STATES-1:0] row;
    logic [4:0][STATES-1:0] option;

    for (int start = 0; start <= STATES; start++) begin
      walk = (start == STATES) ? '0 : STATES'(1 << start);
      row[0] = walk;
      for (int lane = 4; lane < LANES; lane++) begin
        walk = step(walk, symbol[lane]);
        row[lane-3] = walk;
      end
      guess[start] = row;
    end
    pick = {~(|entering_low[4]), entering_low[4]};
    for (int lane = 5; lane <= LANES; lane++) begin
      entering_high[lane] = '0;
      for (int start = 0; start <= STATES; start++) begin
        option = guess[start];
        entering_high[lane] = entering_high[lane] | (option[lane-4] & {STATES{pick[start]}});
      end
    end
  end

  assign entering = {entering_high, entering_low};

  // ROLES
  logic [1:0][LANES-1:0] next_sof;
  logic [1:0][LANES-1:0] next_payload;
  logic [1:0][LANES-1:0] next_eof;
  logic [1:0][LANES-1:0] next_crc;
  logic [1:0][LANES-1:0] next_abort;
  logic [LANES-1:0]      next_tc0_open;
  logic [LANES-1:0]      next_error;
  logic [LANES-1:0]      next_init_error;
  logic                  init_restart;   // full cycle of INIT with bit 0 clear
  logic                  restart_last;   // the last valid cycle was such a cycle
  logic                  restart_before; // and so was the valid cycle before it

  assign init_restart = lane_init_full & lane_init_clear[0];

  always_comb begin
    logic [STATES-1:0] lane_state;
    logic              tc0_open;
    logic              tc0_running;
    logic              tc1_open;
    logic              tc1_running;
    logic              none_open;
    logic              waiting;
    logic              data;
    logic              error;

    for (int lane = 0; lane < LANES; lane++) begin
      lane_state = entering[lane];
      tc0_open = lane_state[0] | lane_state[1] | lane_state[4] | lane_state[5] | lane_state[6];
      tc0_running = lane_state[0] | lane_state[6];
      tc1_open = lane_state[2] | lane_state[3] | lane_state[4] | lane_state[5];
      tc1_running = lane_state[2] | lane_state[4];
      none_open = ~tc0_open & ~tc1_open;
      waiting = lane_state[1] | lane_state[3] | lane_state[5];
      data = lane_payload[lane];
      error = (data & none_open)
            | (lane_valid & ~data & waiting)
            | (lane_sof[0][lane] & ~none_open)
            | (lane_sof[1][lane] & ~none_open & ~lane_state[0])
            | (lane_eof[0][lane] & ~tc0_running)
            | (lane_eof[1][lane] & ~tc1_running)
            | ((lane_afc[lane] | lane_nac[lane]) & ~none_open)
            | lane_reserved[lane]
            | lane_misplaced[lane];
      next_sof[0][lane] = lane_sof[0][lane];
      next_sof[1][lane] = lane_sof[1][lane];
      next_payload[0][lane] = tc0_running & data;
      next_payload[1][lane] = tc1_running & data;
      next_eof[0][lane] = lane_eof[0][lane] & tc0_running;
      next_eof[1][lane] = lane_eof[1][lane] & tc1_running;
      next_crc[0][lane] = lane_state[1] & data;
      next_crc[1][lane] = (lane_state[3] | lane_state[5]) & data;
      next_abort[0][lane] = tc0_open & (error | init_close[lane]);
      next_abort[1][lane] = tc1_open & (error | init_close[lane]);
      next_tc0_open[lane] = tc0_open;

      // A full cycle of INIT makes no error, and any other INIT only an
      // error that the decision drops while the link is down.
      next_error[lane] = error & ~lane_init[lane];
      next_init_error[lane] = lane_init[lane] & ~lane_init_full & (error | lane_init_clear[lane]);
    end

    // A full cycle of INIT with bit 0 clear is an error only when neither
    // valid cycle beside it is another one. It is charged to lane 0 of the
    // next valid cycle, once that cycle shows it. The INIT cycle closed every
    // frame, so lane 0 still comes before any frame the error could touch.
    next_init_error[0] = next_init_error[0]
                       | (restart_last & ~restart_before & lane_valid & ~init_restart);
  end

  // LONE INIT CYCLE
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_last <= 1'b0;
      restart_before <= 1'b0;
    end else if (lane_valid) begin
      restart_last <= init_restart;
      restart_before <= restart_last;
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
      role_abort <= '0;
      role_tc0_open <= '0;
      open_at_start <= '0;
      framing_error <= '0;
      init_error <= '0;
    end else begin
      if (lane_valid) begin
        state <= entering[LANES];
      end
      role_sof <= next_sof;
      role_payload <= next_payload;
      role_eof <= next_eof;
      role_crc <= next_crc;
      role_abort <= next_abort;
      role_tc0_open <= next_tc0_open;
      open_at_start[0] <= state[0] | state[1] | state[4] | state[5] | state[6];
      open_at_start[1] <= state[2] | state[3] | state[4] | state[5];
      framing_error <= next_error;
      init_error <= next_init_error;
    end
  end

endmodule
