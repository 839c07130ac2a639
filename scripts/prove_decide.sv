// Receive front and deframer with free inputs, and the properties bound into them for the decide proof.
module prove_decide
  import dl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 pa_rx_valid,
  input  logic [LINK_BITS-1:0] pa_rx_symbols,
  input  logic                 link_up,
  input  logic                 link_restart,
  input  logic [1:0]           slot_freed
);

  // CLASSIFIED LANES
  // The lane flags are taken from dl_rx_front, whose symbol kinds exclude each other. With free
  // flags at the deframer, a lane can carry SOF0 and SOF1 at once and the framing state leaves
  // one-hot, so the property does not hold at that boundary.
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

  // DEFRAMER
  // Only the cone of the bound properties is kept, so the CRC, plan and packer logic drops out.
  dl_rx_deframer u_rx_deframer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_control      (lane_control),
    .lane_payload      (lane_payload),
    .lane_sof          (lane_sof),
    .lane_eof          (lane_eof),
    .lane_afc          (lane_afc),
    .lane_nac          (lane_nac),
    .lane_init         (lane_init),
    .lane_init_clear   (lane_init_clear),
    .lane_init_full    (lane_init_full),
    .lane_reserved     (lane_reserved),
    .lane_misplaced    (lane_misplaced),
    .link_up           (link_up),
    .link_restart      (link_restart),
    .init_valid        (),
    .init_seen         (),
    .afc_valid         (),
    .afc_seq           (),
    .afc_credit        (),
    .nac_valid         (),
    .nac_request       (),
    .frame_accepted    (),
    .frame_duplicate   (),
    .next_seq          (),
    .crc_error         (),
    .sequence_error    (),
    .framing_error     (),
    .discarding        (),
    .slot_freed        (slot_freed),
    .write_older       (),
    .write_valid       (),
    .write_data        (),
    .write_first       (),
    .write_last        (),
    .write_last_symbol (),
    .write_void        ()
  );

endmodule

// FRAMING STATE
// The state is one-hot or clear. Induction needs this as a property of its own, since the state
// register holds its value through cycles without symbols and could otherwise start anywhere.
module prove_decide_framing (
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

// PREEMPTING TC1 END AFTER A TC0 END
// The term is the one dl_rx_decide forms for the inner TC1 end, less its tc0_after factor. When it
// is clear in lanes 1 to 3, inverting tc0_after in those lanes cannot change inner.
module prove_decide_inner
  import dl_pkg::*;
(
  input  logic                  clk,
  input  logic [1:0][LANES-1:0] ahead_crc,
  input  logic [LANES-1:0]      ahead_tc0_open
);

  logic primed = 1'b0;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
  end

  always_comb begin
    logic preempting;
    logic tc0_before;

    for (int lane = 1; lane < 4; lane++) begin
      preempting = ahead_crc[1][lane] & ~(|(ahead_crc[1] & ((8'd1 << lane) - 8'd1))) & ahead_tc0_open[lane];
      tc0_before = |(ahead_crc[0] & ((8'd1 << lane) - 8'd1));
      if (primed) begin
        assert (!(preempting & tc0_before));
      end
    end
  end

endmodule

bind dl_rx_framing prove_decide_framing u_prove_framing (
  .clk   (clk),
  .rst   (rst),
  .state (state)
);

bind dl_rx_decide prove_decide_inner u_prove_inner (
  .clk            (clk),
  .ahead_crc      (ahead_crc),
  .ahead_tc0_open (ahead_tc0_open)
);
