// Output register towards the PHY adapter, where the CRC symbols are put in.
module dl_tx_output
  import dl_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // PLACED CYCLE
  input  logic [LANES-1:0][SYMBOL_BITS-1:0] symbols,
  input  logic                              init,       // link down: INIT in every lane
  input  logic                              init_seen,  // bit 0 of the INIT symbols

  // CRC SYMBOLS
  input  logic [1:0][LANES-1:0]             insert,
  input  logic [1:0][15:0]                  insert_crc,
  input  logic                              insert_carry,
  input  logic [15:0]                       carry_crc,

  // PHY ADAPTER
  output logic                              pa_tx_valid,
  output logic [LINK_BITS-1:0]              pa_tx_symbols,
  output logic                              sent_init_seen  // pa_tx holds INIT with bit 0 set
);

  localparam logic [SYMBOL_BITS-1:0] INIT_CLEAR = {1'b1, KIND_INIT, 12'h000};
  localparam logic [SYMBOL_BITS-1:0] INIT_SET = {1'b1, KIND_INIT, 12'h001};

  // CRC STAGE COPY
  logic [LANES-1:0][SYMBOL_BITS-1:0] symbols_q;
  logic                              init_q;
  logic                              init_seen_q;

  always_ff @(posedge clk) begin
    symbols_q <= symbols;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_q <= 1'b1;
      init_seen_q <= 1'b0;
    end else begin
      init_q <= init;
      init_seen_q <= init_seen;
    end
  end

  // CRC INSERTION
  logic [LANES-1:0][SYMBOL_BITS-1:0] lanes;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (init_q) begin
        lanes[lane] = init_seen_q ? INIT_SET : INIT_CLEAR;
      end else if (insert[0][lane]) begin
        lanes[lane] = {1'b0, insert_crc[0]};
      end else if (insert[1][lane]) begin
        lanes[lane] = {1'b0, insert_crc[1]};
      end else if ((lane == 0) && insert_carry) begin
        lanes[lane] = {1'b0, carry_crc};
      end else begin
        lanes[lane] = symbols_q[lane];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      pa_tx_valid <= 1'b0;
      sent_init_seen <= 1'b0;
    end else begin
      pa_tx_valid <= 1'b1;
      sent_init_seen <= init_q & init_seen_q;
    end
  end

  always_ff @(posedge clk) begin
    pa_tx_symbols <= lanes;
  end

endmodule
