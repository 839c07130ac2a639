// Integrated clock gate, also open while its domain is in reset.
module dl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate so that every register behind it sees the reset.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
