// Pass-through bus registered twice on fab_clk.
module dl_pass_through (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_side,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [31:0]  out_side
);

  // The first stage is placed along the north edge under the input pins and
  // the second along the south edge over the output pins, so the path between
  // them has the whole fab_clk cycle for the wire across the die.
  logic         first_valid;
  logic [255:0] first_data;
  logic [31:0]  first_side;

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_valid <= in_valid;
      out_valid <= first_valid;
    end
  end

  // DATA AND SIDEBAND
  always_ff @(posedge clk) begin
    first_data <= in_data;
    first_side <= in_side;
    out_data <= first_data;
    out_side <= first_side;
  end

endmodule
