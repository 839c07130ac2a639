// Receive front and framing with free inputs, and the abort property bound into the framing.
module prove_abort
  import dl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pa_rx_valid,
  input  logic [LINK_BITS-1:0] pa_rx_symbols
);

  // CLASSIFIED LANES
  logic                   lane_valid;
  logic [LANES-1:0][15:0] lane_data;
  logic [LANES-1:0]       lane_control;
  logic [LANES-1:0]       lane_payload;
  logic [1:0][LANES-1:0]  lane_sof;
  logic [1:0][LANES-1:0]  lane_eof;
  logic [LANES-1:0]       lane_afc;
  logic [LANES-1:0]       lane_nac;
  logic [LANES-1:0]       lane_init;
  logic [LANES-1:0]       lane_init_clear;
  logic                   lane_init_full;
  logic [LANES-1:0]       lane_reserved;
  logic [LANES-1:0]       lane_misplaced;

  dl_rx_front u_rx_front (
    .clk             (clk),
    .rst             (rst),
    .pa_rx_valid     (pa_rx_valid),
    .pa_rx_symbols   (pa_rx_symbols),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_control    (lane_control),
    .lane_payload    (lane_payload),
    .lane_sof        (lane_sof),
    .lane_eof        (lane_eof),
    .lane_afc        (lane_afc),
    .lane_nac        (lane_nac),
    .lane_init       (lane_init),
    .lane_init_clear (lane_init_clear),
    .lane_init_full  (lane_init_full),
    .lane_reserved   (lane_reserved),
    .lane_misplaced  (lane_misplaced)
  );

  // FRAMING
  dl_rx_framing u_framing (
    .clk             (clk),
    .rst             (rst),
    .lane_valid      (lane_valid),
    .lane_payload    (lane_payload),
    .lane_sof        (lane_sof),
    .lane_eof        (lane_eof),
    .lane_afc        (lane_afc),
    .lane_nac        (lane_nac),
    .lane_init       (lane_init),
    .lane_init_clear (lane_init_clear),
    .lane_init_full  (lane_init_full),
    .lane_reserved   (lane_reserved),
    .lane_misplaced  (lane_misplaced),
    .role_sof        (),
    .role_payload    (),
    .role_eof        (),
    .role_crc        (),
    .role_abort      (),
    .role_tc0_open   (),
    .open_at_start   (),
    .framing_error   (),
    .init_error      ()
  );

endmodule

// FRAMING STATE
// The state is one-hot or clear. Induction needs this as a property of its own, since the state
// register holds its value through cycles without symbols and could otherwise start anywhere.
module prove_abort_state (
  input  logic       clk,
  input  logic       rst,
  input  logic [6:0] state
);

  // Registers hold any value before the first edge, so the first cycle is reset and not checked.
  logic primed = 1'b0;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
  end

  always_comb begin
    if (!primed) begin
      assume (rst);
    end else begin
      assert ((state & (state - 7'd1)) == 7'd0);
    end
  end

endmodule

// FRAME CARRIED PAST AN ABORTED LANE
// The CRC walk of a class carries the frame open at the start of the cycle from lane to lane
// until a CRC, abort or SOF lane. The walk is formed here twice, with and without the abort
// term. The two must agree at every CRC lane, and where they differ after lane 7 the class must
// start the next cycle closed, so that the running CRC they leave behind is never read.
module prove_abort_walk
  import dl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0][LANES-1:0] role_sof,
  input  logic [1:0][LANES-1:0] role_crc,
  input  logic [1:0][LANES-1:0] role_abort,
  input  logic [1:0]            open_at_start
);

  logic       primed = 1'b0;
  logic [1:0] differs;
  logic [1:0] differed;   // the two walks left the last cycle apart

  always_ff @(posedge clk) begin
    primed <= 1'b1;
  end

  always_comb begin
    logic walk;
    logic walk_free;   // without the abort term

    for (int c = 0; c < 2; c++) begin
      walk = open_at_start[c];
      walk_free = open_at_start[c];
      for (int lane = 0; lane < LANES; lane++) begin
        if (primed & role_crc[c][lane]) begin
          assert (walk == walk_free);
        end
        walk = walk & ~role_crc[c][lane] & ~role_abort[c][lane] & ~role_sof[c][lane];
        walk_free = walk_free & ~role_crc[c][lane] & ~role_sof[c][lane];
      end
      differs[c] = walk != walk_free;
      if (primed) begin
        assert (!(differed[c] & open_at_start[c]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      differed <= 2'b00;
    end else begin
      differed <= differs;
    end
  end

endmodule

bind dl_rx_framing prove_abort_state u_prove_state (
  .clk   (clk),
  .rst   (rst),
  .state (state)
);

bind dl_rx_framing prove_abort_walk u_prove_walk (
  .clk           (clk),
  .rst           (rst),
  .role_sof      (role_sof),
  .role_crc      (role_crc),
  .role_abort    (role_abort),
  .open_at_start (open_at_start)
);
