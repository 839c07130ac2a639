module prove_decide_lane4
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
    // False, since CRC0, SOF0, SOF1 and EOF1 in lanes 0 to 3 put the preempting TC1 CRC in lane 4
    if (primed) begin
      assert (!(ahead_crc[1][4] & ~(|ahead_crc[1][3:0]) & ahead_tc0_open[4] & (|ahead_crc[0][3:0])));
    end
  end

endmodule

bind dl_rx_decide prove_decide_lane4 u_prove_lane4 (
  .clk            (clk),
  .ahead_crc      (ahead_crc),
  .ahead_tc0_open (ahead_tc0_open)
);
