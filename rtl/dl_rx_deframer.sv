// Receive deframer: frame assembly, CRC and sequence checks, control frame decode and payload packing.
module dl_rx_deframer
  import dl_pkg::*;
  import dl_rx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // CLASSIFIED LANES
  input  logic                           lane_valid,
  input  logic [LANES-1:0][15:0]         lane_data,
  input  logic [LANES-1:0]               lane_control,
  input  logic [LANES-1:0]               lane_payload,
  input  logic [1:0][LANES-1:0]          lane_sof,
  input  logic [1:0][LANES-1:0]          lane_eof,
  input  logic [LANES-1:0]               lane_afc,
  input  logic [LANES-1:0]               lane_nac,
  input  logic [LANES-1:0]               lane_init,
  input  logic [LANES-1:0]               lane_reserved,
  input  logic [LANES-1:0]               lane_misplaced,

  // LINK STATE
  input  logic                           link_up,
  input  logic                           link_restart,

  // TO ACK AND CREDIT
  output logic                           init_valid,
  output logic                           init_seen,
  output logic [1:0]                     afc_valid,
  output logic [1:0][4:0]                afc_seq,
  output logic [1:0][7:0]                afc_credit,
  output logic                           nac_valid,
  output logic                           nac_request,
  output logic [1:0]                     frame_accepted,
  output logic [1:0]                     frame_duplicate,
  output logic [1:0][4:0]                next_seq,
  output logic                           crc_error,
  output logic                           sequence_error,
  output logic                           framing_error,
  output logic                           discarding,

  // WRITE QUEUES TO THE BUFFERS
  input  logic [1:0]                     slot_freed,
  output logic [1:0]                     write_older,        // by class
  output logic [1:0][1:0]                write_valid,        // by class, then bank
  output logic [1:0][1:0][WORD_BITS-1:0] write_data,
  output logic [1:0][1:0]                write_first,
  output logic [1:0][1:0]                write_last,
  output logic [1:0][1:0][2:0]           write_last_symbol,
  output logic [1:0][1:0]                write_void
);

  // FRAME STATE (stage A)
  logic [1:0][LANES-1:0] role_sof;
  logic [1:0][LANES-1:0] role_payload;
  logic [1:0][LANES-1:0] role_eof;
  logic [1:0][LANES-1:0] role_crc;
  logic [1:0][LANES-1:0] role_cut;
  logic [1:0][LANES-1:0] role_open;
  logic [1:0]            open_at_start;
  logic [LANES-1:0]      role_error;

  dl_rx_framing u_framing (
    .clk            (clk),
    .rst            (rst),
    .lane_payload   (lane_payload),
    .lane_sof       (lane_sof),
    .lane_eof       (lane_eof),
    .lane_afc       (lane_afc),
    .lane_nac       (lane_nac),
    .lane_init      (lane_init),
    .lane_reserved  (lane_reserved),
    .lane_misplaced (lane_misplaced),
    .role_sof       (role_sof),
    .role_payload   (role_payload),
    .role_eof       (role_eof),
    .role_crc       (role_crc),
    .role_cut       (role_cut),
    .role_open      (role_open),
    .open_at_start  (open_at_start),
    .framing_error  (role_error)
  );

  logic                   valid_b;
  logic [LANES-1:0][15:0] data_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_b <= lane_data;
  end

  // CONTROL FRAMES
  logic [LANES-1:0] control_crc_error;

  dl_rx_control u_control (
    .clk          (clk),
    .rst          (rst),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .lane_control (lane_control),
    .lane_afc     (lane_afc),
    .lane_nac     (lane_nac),
    .lane_init    (lane_init),
    .late_valid   (valid_b),
    .late_data    (data_b),
    .init_valid   (init_valid),
    .init_seen    (init_seen),
    .afc_valid    (afc_valid),
    .afc_seq      (afc_seq),
    .afc_credit   (afc_credit),
    .nac_valid    (nac_valid),
    .crc_error    (control_crc_error)
  );

  // LANE PIPELINE (stages B to E)
  // Lane data and roles wait here for the CRC result, so that a frame is
  // judged before its last word enters the write queue.
  localparam int STAGES = 4;

  logic [STAGES-1:0][LANES-1:0][15:0] data_pipe;
  logic [STAGES-1:0][1:0][LANES-1:0]  sof_pipe;
  logic [1:0][1:0][LANES-1:0]         payload_pipe;
  logic [STAGES-2:0][1:0][LANES-1:0]  covered_pipe;
  logic [STAGES-2:0][1:0][LANES-1:0]  crc_pipe;
  logic [STAGES-2:0][1:0][LANES-1:0]  cut_pipe;
  logic [STAGES-1:0][1:0][LANES-1:0]  open_pipe;
  logic [STAGES-1:0][LANES-1:0]       error_pipe;
  logic [STAGES-1:0][LANES-1:0]       control_error_pipe;
  logic [1:0][1:0]                    open_start_pipe;

  assign data_pipe[0] = data_b;
  assign sof_pipe[0] = role_sof;
  assign payload_pipe[0] = role_payload;
  assign covered_pipe[0] = role_payload | role_eof;
  assign crc_pipe[0] = role_crc;
  assign cut_pipe[0] = role_cut;
  assign open_pipe[0] = role_open;
  assign error_pipe[0] = role_error;
  assign control_error_pipe[0] = control_crc_error;
  assign open_start_pipe[0] = open_at_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      sof_pipe[STAGES-1:1] <= '0;
      payload_pipe[1] <= '0;
      covered_pipe[STAGES-2:1] <= '0;
      crc_pipe[STAGES-2:1] <= '0;
      cut_pipe[STAGES-2:1] <= '0;
      open_pipe[STAGES-1:1] <= '0;
      error_pipe[STAGES-1:1] <= '0;
      control_error_pipe[STAGES-1:1] <= '0;
      open_start_pipe[1] <= '0;
    end else begin
      sof_pipe[STAGES-1:1] <= sof_pipe[STAGES-2:0];
      payload_pipe[1] <= payload_pipe[0];
      covered_pipe[STAGES-2:1] <= covered_pipe[STAGES-3:0];
      crc_pipe[STAGES-2:1] <= crc_pipe[STAGES-3:0];
      cut_pipe[STAGES-2:1] <= cut_pipe[STAGES-3:0];
      open_pipe[STAGES-1:1] <= open_pipe[STAGES-2:0];
      error_pipe[STAGES-1:1] <= error_pipe[STAGES-2:0];
      control_error_pipe[STAGES-1:1] <= control_error_pipe[STAGES-2:0];
      open_start_pipe[1] <= open_start_pipe[0];
    end
  end

  always_ff @(posedge clk) begin
    data_pipe[STAGES-1:1] <= data_pipe[STAGES-2:0];
  end

  // CRC CHECK (stages B to D)
  // The data terms of the CRC steps are built once for both classes. Each
  // stage uses its own lanes only, and the rest is trimmed in synthesis.
  localparam crc_matrix_t ONE_STEP = zero_matrix(1);
  localparam crc_matrix_t TWO_STEPS = zero_matrix(2);

  logic [2:0][LANES-1:0][15:0] data_step;
  logic [2:0][LANES-1:0][15:0] data_two;

  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        data_step[stage][lane] = crc_apply(ONE_STEP, data_pipe[stage][lane]);
        data_two[stage][lane] = crc_apply(TWO_STEPS, data_pipe[stage][lane]);
      end
    end
  end

  logic [1:0][LANES-1:0] crc_good;
  logic [1:0][LANES-1:0] bad_length;
  logic [1:0][4:0]       seq_first;
  logic [1:0][4:0]       seq_second;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_crc
    dl_rx_crc u_crc (
      .clk           (clk),
      .rst           (rst),
      .data          (data_pipe[2:0]),
      .data_step     (data_step),
      .data_two      (data_two),
      .sof           ({sof_pipe[2][class_index], sof_pipe[1][class_index], sof_pipe[0][class_index]}),
      .covered       ({covered_pipe[2][class_index], covered_pipe[1][class_index], covered_pipe[0][class_index]}),
      .crc           ({crc_pipe[2][class_index], crc_pipe[1][class_index], crc_pipe[0][class_index]}),
      .cut           ({cut_pipe[2][class_index], cut_pipe[1][class_index], cut_pipe[0][class_index]}),
      .payload       (role_payload[class_index]),
      .eof           (role_eof[class_index]),
      .open_at_start (open_at_start[class_index]),
      .crc_good      (crc_good[class_index]),
      .bad_length    (bad_length[class_index]),
      .seq_first     (seq_first[class_index]),
      .seq_second    (seq_second[class_index])
    );
  end

  // PLAN (stages C and D)
  // Frame structure that depends on lane roles alone is worked out ahead,
  // so that the decision and the packing start from registers.
  logic [1:0][LANES-1:0]      end_first;
  logic [1:0][LANES-1:0]      end_second;
  logic [1:0]                 first_carried;
  logic [1:0][LANES-1:0]      sof_later;
  logic [1:0]                 x_open;
  logic [1:0]                 x_ends;
  logic [1:0]                 x_dropped;
  logic [1:0][LANES-1:0]      group1;
  logic [1:0][LANES-1:0]      group2;
  logic [1:0]                 p1_is_x;
  logic [1:0]                 p1_ends;
  logic [1:0]                 p2_ends;
  logic [1:0]                 three_ends;
  logic [1:0][3:0]            count1;
  logic [1:0][LANES:0]        count1_above;
  logic [1:0][2:0]            count2;
  logic [1:0][LANES-1:0][2:0] before1;
  logic [1:0][3:0][1:0]       before2;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_plan
    dl_rx_plan u_plan (
      .clk           (clk),
      .rst           (rst),
      .payload       (payload_pipe[1][class_index]),
      .sof           (sof_pipe[1][class_index]),
      .crc           (crc_pipe[1][class_index]),
      .cut           (cut_pipe[1][class_index]),
      .open_at_start (open_start_pipe[1][class_index]),
      .end_first     (end_first[class_index]),
      .end_second    (end_second[class_index]),
      .first_carried (first_carried[class_index]),
      .sof_later     (sof_later[class_index]),
      .x_open        (x_open[class_index]),
      .x_ends        (x_ends[class_index]),
      .x_dropped     (x_dropped[class_index]),
      .group1        (group1[class_index]),
      .group2        (group2[class_index]),
      .p1_is_x       (p1_is_x[class_index]),
      .p1_ends       (p1_ends[class_index]),
      .p2_ends       (p2_ends[class_index]),
      .three_ends    (three_ends[class_index]),
      .count1        (count1[class_index]),
      .count1_above  (count1_above[class_index]),
      .count2        (count2[class_index]),
      .before1       (before1[class_index]),
      .before2       (before2[class_index])
    );
  end

  // DECISION (stage E)
  logic [1:0]            space_ok;
  logic [1:0][1:0]       accept;

  dl_rx_decide u_decide (
    .clk                  (clk),
    .rst                  (rst),
    .end_first            (end_first),
    .end_second           (end_second),
    .first_carried        (first_carried),
    .sof_later            (sof_later),
    .crc_good             (crc_good),
    .bad_length           (bad_length),
    .seq_first            (seq_first),
    .seq_second           (seq_second),
    .sof                  (sof_pipe[3]),
    .open                 (open_pipe[3]),
    .framing_error        (error_pipe[3]),
    .control_crc_error    (control_error_pipe[3]),
    .space_ok             (space_ok),
    .slot_freed           (slot_freed),
    .accept               (accept),
    .link_up              (link_up),
    .link_restart         (link_restart),
    .frame_accepted       (frame_accepted),
    .frame_duplicate      (frame_duplicate),
    .next_seq             (next_seq),
    .crc_error_event      (crc_error),
    .sequence_error_event (sequence_error),
    .framing_error_event  (framing_error),
    .nac_request          (nac_request),
    .discarding           (discarding)
  );

  // PACKING AND WRITE QUEUES (stage E)
  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_packer
    dl_rx_packer u_packer (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .data              (data_pipe[3]),
      .x_open            (x_open[class_index]),
      .x_ends            (x_ends[class_index]),
      .x_dropped         (x_dropped[class_index]),
      .group1            (group1[class_index]),
      .group2            (group2[class_index]),
      .p1_is_x           (p1_is_x[class_index]),
      .p1_ends           (p1_ends[class_index]),
      .p2_ends           (p2_ends[class_index]),
      .three_ends        (three_ends[class_index]),
      .count1            (count1[class_index]),
      .count1_above      (count1_above[class_index]),
      .count2            (count2[class_index]),
      .before1           (before1[class_index]),
      .before2           (before2[class_index]),
      .accept            (accept[class_index]),
      .space_ok          (space_ok[class_index]),
      .write_older       (write_older[class_index]),
      .write_valid       (write_valid[class_index]),
      .write_data        (write_data[class_index]),
      .write_first       (write_first[class_index]),
      .write_last        (write_last[class_index]),
      .write_last_symbol (write_last_symbol[class_index]),
      .write_void        (write_void[class_index])
    );
  end

endmodule
