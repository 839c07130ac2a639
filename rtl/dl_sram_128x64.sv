// One 128x64 register-file macro with its read data register.
module dl_sram_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // Whole words are written, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
