// Receive input register and per-lane symbol classification.
module dl_rx_front
  import dl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // PHY ADAPTER
  input  logic                          pa_rx_valid,
  input  logic [LINK_BITS-1:0]          pa_rx_symbols,

  // CLASSIFIED LANES
  output logic                          lane_valid,
  output logic [LANES-1:0][15:0]        lane_data,
  output logic [LANES-1:0]              lane_control,
  output logic [LANES-1:0]              lane_payload,     // data symbol that no AFC or NAC owns
  output logic [1:0][LANES-1:0]         lane_sof,         // by traffic class
  output logic [1:0][LANES-1:0]         lane_eof,
  output logic [LANES-1:0]              lane_afc,
  output logic [LANES-1:0]              lane_nac,
  output logic [LANES-1:0]              lane_init,
  output logic [LANES-1:0]              lane_init_clear,  // INIT with bit 0 clear
  output logic                          lane_init_full,   // eight INIT symbols with the same bit 0
  output logic [LANES-1:0]              lane_reserved,
  output logic [LANES-1:0]              lane_misplaced    // control symbol where a credit or CRC belongs
);

  // INPUT REGISTER
  logic                 rx_valid;
  logic [LINK_BITS-1:0] rx_symbols;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= pa_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_symbols <= pa_rx_symbols;
  end

  // SYMBOL KINDS
  logic [LANES-1:0][15:0] data;
  logic [LANES-1:0]       control;
  logic [LANES-1:0][3:0]  kind;
  logic [LANES-1:0]       class_bit;
  logic [LANES-1:0]       is_afc;
  logic [LANES-1:0]       is_nac;
  logic [LANES-1:0]       is_init;
  logic [LANES-1:0]       init_clear;
  logic                   init_full;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      data[lane] = rx_symbols[SYMBOL_BITS*lane +: 16];
      control[lane] = rx_valid & rx_symbols[SYMBOL_BITS*lane + 16];
      kind[lane] = rx_symbols[SYMBOL_BITS*lane + 12 +: 4];
      class_bit[lane] = rx_symbols[SYMBOL_BITS*lane + 11];
      is_afc[lane] = control[lane] & (kind[lane] == KIND_AFC);
      is_nac[lane] = control[lane] & (kind[lane] == KIND_NAC);
      is_init[lane] = control[lane] & (kind[lane] == KIND_INIT);
      init_clear[lane] = is_init[lane] & ~rx_symbols[SYMBOL_BITS*lane];
    end
    init_full = (&is_init) & ((&init_clear) | ~(|init_clear));
  end

  // LAST TWO SYMBOLS OF THE PREVIOUS VALID CYCLE
  // AFC and NAC frames may straddle two cycles, so the owner test looks
  // back over lanes 6 and 7 of the last cycle that carried symbols.
  logic [1:0] history_control;
  logic [1:0] history_afc;
  logic       history_nac;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_control <= '0;
      history_afc <= '0;
      history_nac <= 1'b0;
    end else if (rx_valid) begin
      history_control <= control[7:6];
      history_afc <= is_afc[7:6];
      history_nac <= is_nac[7];
    end
  end

  // OWNERSHIP BY AFC AND NAC FRAMES
  // Index 0 and 1 of the extended arrays are the history, 2 to 9 the lanes.
  logic [LANES+1:0] wide_control;
  logic [LANES+1:0] wide_afc;
  logic [LANES+1:0] wide_nac;
  logic [LANES-1:0] owned;
  logic [LANES-1:0] misplaced;

  always_comb begin
    wide_control = {control, history_control};
    wide_afc = {is_afc, history_afc};
    wide_nac = {is_nac, history_nac, 1'b0};
    for (int lane = 0; lane < LANES; lane++) begin
      owned[lane] = ~wide_control[lane+2]
                  & (wide_afc[lane+1]
                     | (wide_afc[lane] & ~wide_control[lane+1])
                     | wide_nac[lane+1]);
      misplaced[lane] = wide_control[lane+2]
                      & (wide_afc[lane+1]
                         | (wide_afc[lane] & ~wide_control[lane+1])
                         | wide_nac[lane+1]);
    end
  end

  // CLASSIFIED LANE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_control <= '0;
      lane_payload <= '0;
      lane_sof <= '0;
      lane_eof <= '0;
      lane_afc <= '0;
      lane_nac <= '0;
      lane_init <= '0;
      lane_init_clear <= '0;
      lane_init_full <= 1'b0;
      lane_reserved <= '0;
      lane_misplaced <= '0;
    end else begin
      lane_valid <= rx_valid;
      lane_control <= control;
      lane_afc <= is_afc;
      lane_nac <= is_nac;
      lane_misplaced <= misplaced;
      lane_init <= is_init;
      lane_init_clear <= init_clear;
      lane_init_full <= init_full;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_payload[lane] <= rx_valid & ~control[lane] & ~owned[lane];
        lane_sof[0][lane] <= control[lane] & (kind[lane] == KIND_SOF) & ~class_bit[lane];
        lane_sof[1][lane] <= control[lane] & (kind[lane] == KIND_SOF) & class_bit[lane];
        lane_eof[0][lane] <= control[lane] & (kind[lane] == KIND_EOF) & ~class_bit[lane];
        lane_eof[1][lane] <= control[lane] & (kind[lane] == KIND_EOF) & class_bit[lane];
        lane_reserved[lane] <= control[lane] & (kind[lane] > KIND_INIT);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= data;
  end

endmodule
