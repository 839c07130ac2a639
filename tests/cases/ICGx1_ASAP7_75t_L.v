module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Enable latch, open while CLK is low. ENA is in the sensitivity list because the latch is
  // transparent, not because it sets or resets anything, so Verilator's SYNCASYNCNET on the
  // registered enable that drives it is waived here.
  /* verilator lint_off SYNCASYNCNET */
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  /* verilator lint_on SYNCASYNCNET */

  assign GCLK = CLK & enable_latched;

endmodule
