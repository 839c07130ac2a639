// AFC, NAC and INIT decode with the CRC of every AFC and NAC ending in a cycle.
module dl_rx_control
  import dl_pkg::*;
  import dl_rx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // CLASSIFIED LANES
  input  logic                   lane_valid,
  input  logic [LANES-1:0][15:0] lane_data,
  input  logic [LANES-1:0]       lane_control,
  input  logic [LANES-1:0]       lane_afc,
  input  logic [LANES-1:0]       lane_nac,
  input  logic                   lane_init_full,

  // SAME LANES ONE CYCLE LATER, FOR THE FIELDS
  input  logic                   late_valid,
  input  logic [LANES-1:0][15:0] late_data,

  // DECODED FRAMES, FOUR CYCLES AFTER THE LAST SYMBOL AT THE PORT
  output logic                   init_valid,
  output logic                   init_seen,
  output logic [1:0]             afc_valid,
  output logic [1:0][4:0]        afc_seq,
  output logic [1:0][7:0]        afc_credit,
  output logic                   nac_valid,

  // BAD CRC AT THE LAST LANE OF AN AFC OR NAC
  output logic [LANES-1:0]       crc_error
);

  // CRC CONSTANTS
  // An AFC checks T2(0xFFFF ^ a) ^ T(b) and a NAC T(0xFFFF ^ n), where T
  // is one zero symbol through the CRC. The all-ones start folds into a
  // constant, so only T and T2 of each symbol are built.
  localparam crc_matrix_t SINGLE = zero_matrix(1);
  localparam crc_matrix_t DOUBLE = zero_matrix(2);
  localparam logic [15:0] NAC_START = crc_apply(SINGLE, CRC_INIT);
  localparam logic [15:0] AFC_START = crc_apply(DOUBLE, CRC_INIT);

  // PRODUCTS OF EACH LANE
  logic [LANES-1:0][15:0] single;
  logic [LANES-1:0][15:0] double;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      single[lane] = crc_apply(SINGLE, lane_data[lane]);
      double[lane] = crc_apply(DOUBLE, lane_data[lane]);
    end
  end

  // LANES 6 AND 7 OF THE PREVIOUS VALID CYCLE
  logic [15:0] history_double6;
  logic [15:0] history_single7;
  logic [15:0] history_double7;
  logic [1:0]  history_control;
  logic [1:0]  history_afc;
  logic        history_nac;

  always_ff @(posedge clk) begin
    if (rst) begin
      history_control <= '0;
      history_afc <= '0;
      history_nac <= 1'b0;
    end else if (lane_valid) begin
      history_control <= lane_control[7:6];
      history_afc <= lane_afc[7:6];
      history_nac <= lane_nac[7];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      history_double6 <= double[6];
      history_single7 <= single[7];
      history_double7 <= double[7];
    end
  end

  // WINDOWS ENDING IN EACH LANE
  // Index 0 and 1 of the extended arrays are the history, 2 to 9 the lanes.
  logic [LANES+1:0][15:0] wide_single;
  logic [LANES+1:0][15:0] wide_double;
  logic [LANES+1:0]       wide_control;
  logic [LANES+1:0]       wide_afc;
  logic [LANES+1:0]       wide_nac;
  logic [LANES-1:0]       afc_good;
  logic [LANES-1:0]       afc_bad;
  logic [LANES-1:0]       nac_good;
  logic [LANES-1:0]       nac_bad;

  always_comb begin
    logic window;
    logic match;

    wide_single = {single, history_single7, 16'h0000};
    wide_double = {double, history_double7, history_double6};
    wide_control = {lane_control, history_control};
    wide_afc = {lane_afc, history_afc};
    wide_nac = {lane_nac, history_nac, 1'b0};
    for (int lane = 0; lane < LANES; lane++) begin
      window = lane_valid & wide_afc[lane] & ~wide_control[lane+1] & ~wide_control[lane+2];
      match = (wide_double[lane] ^ wide_single[lane+1] ^ AFC_START) == lane_data[lane];
      afc_good[lane] = window & match;
      afc_bad[lane] = window & ~match;

      window = lane_valid & wide_nac[lane+1] & ~wide_control[lane+2];
      match = (wide_single[lane+1] ^ NAC_START) == lane_data[lane];
      nac_good[lane] = window & match;
      nac_bad[lane] = window & ~match;
    end
  end

  // FIRST REGISTER
  logic [LANES-1:0] afc_good_late;
  logic             nac_late;
  logic             init_full_late;
  logic             init_bit_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      afc_good_late <= '0;
      nac_late <= 1'b0;
      init_full_late <= 1'b0;
      init_bit_late <= 1'b0;
      crc_error <= '0;
    end else begin
      afc_good_late <= afc_good;
      nac_late <= |nac_good;
      init_full_late <= lane_init_full;
      init_bit_late <= lane_data[0][0];
      crc_error <= afc_bad | nac_bad;
    end
  end

  // FIELDS OF THE LAST GOOD AFC OF EACH CLASS
  // A later AFC of a class carries newer acknowledgement and credit, so it
  // replaces an earlier one in the same cycle.
  logic [15:0]             late_history6;
  logic [15:0]             late_history7;
  logic [16*(LANES+2)-1:0] late_wide;
  logic [1:0]              pick_valid;
  logic [1:0][4:0]         pick_seq;
  logic [1:0][7:0]         pick_credit;

  always_ff @(posedge clk) begin
    if (late_valid) begin
      late_history6 <= late_data[6];
      late_history7 <= late_data[7];
    end
  end

  always_comb begin
    late_wide = {late_data, late_history7, late_history6};
    pick_valid = '0;
    pick_seq = '0;
    pick_credit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int class_index = 0; class_index < 2; class_index++) begin
        if (afc_good_late[lane] & (late_wide[16*lane + 11] == class_index[0])) begin
          pick_valid[class_index] = 1'b1;
          pick_seq[class_index] = late_wide[16*lane +: 5];
          pick_credit[class_index] = late_wide[16*(lane+1) +: 8];
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      afc_valid <= '0;
      nac_valid <= 1'b0;
      init_valid <= 1'b0;
      init_seen <= 1'b0;
    end else begin
      afc_valid <= pick_valid;
      nac_valid <= nac_late;
      init_valid <= init_full_late;
      init_seen <= init_bit_late;
    end
  end

  always_ff @(posedge clk) begin
    afc_seq <= pick_seq;
    afc_credit <= pick_credit;
  end

endmodule
