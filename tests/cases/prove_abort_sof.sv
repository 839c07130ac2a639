module prove_abort_sof
  import dl_pkg::*;
(
  input  logic                  clk,
  input  logic [1:0][LANES-1:0] role_sof,
  input  logic [1:0][LANES-1:0] role_crc,
  input  logic [1:0][LANES-1:0] role_abort,
  input  logic [1:0]            open_at_start
);

  logic primed = 1'b0;

  always_ff @(posedge clk) begin
    primed <= 1'b1;
  end

  // False without the SOF term as well, since a SOF that aborts the open frame starts one that
  // can end in the same cycle
  always_comb begin
    logic walk;
    logic walk_free;

    for (int c = 0; c < 2; c++) begin
      walk = open_at_start[c];
      walk_free = open_at_start[c];
      for (int lane = 0; lane < LANES; lane++) begin
        if (primed & role_crc[c][lane]) begin
          assert (walk == walk_free);
        end
        walk = walk & ~role_crc[c][lane] & ~role_abort[c][lane] & ~role_sof[c][lane];
        walk_free = walk_free & ~role_crc[c][lane];
      end
    end
  end

endmodule

bind dl_rx_framing prove_abort_sof u_prove_sof (
  .clk           (clk),
  .role_sof      (role_sof),
  .role_crc      (role_crc),
  .role_abort    (role_abort),
  .open_at_start (open_at_start)
);
