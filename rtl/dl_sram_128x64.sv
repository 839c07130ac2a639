// One 128x64 register-file macro with its read data register.
module dl_sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        write_clk;
  logic        read_clk;

  // PORT CLOCK GATES
  // Each port is clocked only in a cycle that uses it. The macro's power is almost all in its
  // two clock pins, and a free-running clock drew 6.1 mW a macro on the workload, most of the
  // static IR drop over the macro field (run r07). A port that is not enabled ignores its clock
  // edge, so the gates change no function: the read port keeps its data either way.
  dl_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  dl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .reset       (1'b0),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  // Whole words are written, so the bit mask is tied high.
  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data)
  );

  // READ DATA REGISTER
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
