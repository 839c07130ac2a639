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
  input  logic [LANES-1:0]               lane_init_clear,
  input  logic                           lane_init_full,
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
  logic [1:0][LANES-1:0] role_abort;
  logic [LANES-1:0]      role_tc0_open;
  logic [1:0]            open_at_start;
  logic [LANES-1:0]      role_error;
  logic [LANES-1:0]      role_init_error;

  dl_rx_framing u_framing (
    .clk             (clk),
    .rst             (rst),
    .lane_valid      (lane_valid),
    .lane_payload    (lane_payload),
    .lane_sof        (lane_sof),
    .lane_eof        (lane_eof),
    .lane_afc        (lane_afc),
    .lane_nac        (lane_nac),
    .lane_init       (lane_init),
    .lane_init_clear (lane_init_clear),
    .lane_init_full  (lane_init_full),
    .lane_reserved   (lane_reserved),
    .lane_misplaced  (lane_misplaced),
    .role_sof        (role_sof),
    .role_payload    (role_payload),
    .role_eof        (role_eof),
    .role_crc        (role_crc),
    .role_abort      (role_abort),
    .role_tc0_open   (role_tc0_open),
    .open_at_start   (open_at_start),
    .framing_error   (role_error),
    .init_error      (role_init_error)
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
    .clk            (clk),
    .rst            (rst),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .lane_control   (lane_control),
    .lane_afc       (lane_afc),
    .lane_nac       (lane_nac),
    .lane_init_full (lane_init_full),
    .late_valid     (valid_b),
    .late_data      (data_b),
    .init_valid     (init_valid),
    .init_seen      (init_seen),
    .afc_valid      (afc_valid),
    .afc_seq        (afc_seq),
    .afc_credit     (afc_credit),
    .nac_valid      (nac_valid),
    .crc_error      (control_crc_error)
  );

  // LANE PIPELINE (stages B to F)
  // Lane data and roles wait here for the CRC result, so that a frame is
  // judged before its last word enters the write queue. Data goes as far
  // as stage E, where the plan packs it.
  localparam int STAGES = 5;

  logic [STAGES-2:0][LANES-1:0][15:0] data_pipe;
  logic [STAGES-1:0][1:0][LANES-1:0]  sof_pipe;
  logic [1:0][1:0][LANES-1:0]         payload_pipe;
  logic [2:0][1:0][LANES-1:0]         covered_pipe;
  logic [3:0][1:0][LANES-1:0]         crc_pipe;
  logic [2:0][1:0][LANES-1:0]         abort_pipe;
  logic [STAGES-1:0][LANES-1:0]       tc0_open_pipe;
  logic [STAGES-1:0][LANES-1:0]       error_pipe;
  logic [STAGES-1:0][LANES-1:0]       init_error_pipe;
  logic [STAGES-1:0][LANES-1:0]       control_error_pipe;
  logic [2:0][1:0]                    open_start_pipe;

  // Stage 0 of each pipe is the unit output itself. The registered stages
  // are kept in their own signals because Icarus rejects a packed array
  // that is written both by an assign and by a process.
  logic [STAGES-2:1][LANES-1:0][15:0] data_held;
  logic [STAGES-1:1][1:0][LANES-1:0]  sof_held;
  logic [1:1][1:0][LANES-1:0]         payload_held;
  logic [2:1][1:0][LANES-1:0]         covered_held;
  logic [3:1][1:0][LANES-1:0]         crc_held;
  logic [2:1][1:0][LANES-1:0]         abort_held;
  logic [STAGES-1:1][LANES-1:0]       tc0_open_held;
  logic [STAGES-1:1][LANES-1:0]       error_held;
  logic [STAGES-1:1][LANES-1:0]       init_error_held;
  logic [STAGES-1:1][LANES-1:0]       control_error_held;
  logic [2:1][1:0]                    open_start_held;

  assign data_pipe = {data_held, data_b};
  assign sof_pipe = {sof_held, role_sof};
  assign payload_pipe = {payload_held, role_payload};
  assign covered_pipe = {covered_held, role_payload | role_eof};
  assign crc_pipe = {crc_held, role_crc};
  assign abort_pipe = {abort_held, role_abort};
  assign tc0_open_pipe = {tc0_open_held, role_tc0_open};
  assign error_pipe = {error_held, role_error};
  assign init_error_pipe = {init_error_held, role_init_error};
  assign control_error_pipe = {control_error_held, control_crc_error};
  assign open_start_pipe = {open_start_held, open_at_start};

  always_ff @(posedge clk) begin
    if (rst) begin
      sof_held <= '0;
      payload_held <= '0;
      covered_held <= '0;
      crc_held <= '0;
      abort_held <= '0;
      tc0_open_held <= '0;
      error_held <= '0;
      init_error_held <= '0;
      control_error_held <= '0;
      open_start_held <= '0;
    end else begin
      sof_held <= sof_pipe[STAGES-2:0];
      payload_held <= payload_pipe[0];
      covered_held <= covered_pipe[1:0];
      crc_held <= crc_pipe[2:0];
      abort_held <= abort_pipe[1:0];
      tc0_open_held <= tc0_open_pipe[STAGES-2:0];
      error_held <= error_pipe[STAGES-2:0];
      init_error_held <= init_error_pipe[STAGES-2:0];
      control_error_held <= control_error_pipe[STAGES-2:0];
      open_start_held <= open_start_pipe[1:0];
    end
  end

  always_ff @(posedge clk) begin
    data_held <= data_pipe[STAGES-3:0];
  end

  // CRC CHECK (stages B to E)
  // The symbol terms of the CRC steps are built once for both classes.
  function automatic logic [3*MATRIX_BITS-1:0] symbol_matrices();
    logic [3*MATRIX_BITS-1:0] matrices;

    for (int steps = 1; steps <= 3; steps++) begin
      matrices[MATRIX_BITS*(steps-1) +: MATRIX_BITS] = zero_matrix(steps);
    end
    return matrices;
  endfunction

  localparam logic [3*MATRIX_BITS-1:0] SYMBOL_STEPS = symbol_matrices();

  // Every stage takes the terms of its lanes from a register, built a
  // stage ahead from the same symbols, so that its walk starts at once.
  logic [GROUPS-1:0][LANES-1:0][2:0][15:0] data_power;

  always_ff @(posedge clk) begin
    logic [2:0][15:0] terms;

    data_power <= '0;
    for (int lane = group_first(0); lane < group_first(0) + group_count(0); lane++) begin
      terms = '0;
      for (int steps = 0; steps < group_count(0); steps++) begin
        terms[steps] = crc_apply(SYMBOL_STEPS[MATRIX_BITS*steps +: MATRIX_BITS], lane_data[lane]);
      end
      data_power[0][lane] <= terms;
    end
    for (int lane = group_first(1); lane < group_first(1) + group_count(1); lane++) begin
      terms = '0;
      for (int steps = 0; steps < group_count(1); steps++) begin
        terms[steps] = crc_apply(SYMBOL_STEPS[MATRIX_BITS*steps +: MATRIX_BITS], data_pipe[0][lane]);
      end
      data_power[1][lane] <= terms;
    end
    for (int lane = group_first(2); lane < group_first(2) + group_count(2); lane++) begin
      terms = '0;
      for (int steps = 0; steps < group_count(2); steps++) begin
        terms[steps] = crc_apply(SYMBOL_STEPS[MATRIX_BITS*steps +: MATRIX_BITS], data_pipe[1][lane]);
      end
      data_power[2][lane] <= terms;
    end
  end

  logic [1:0][LANES-1:0] crc_good;
  logic [1:0][LANES-1:0] crc_cut;
  logic [1:0][LANES-1:0] bad_length;
  logic [1:0][4:0]       seq_first;
  logic [1:0][4:0]       seq_second;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_crc
    dl_rx_crc u_crc (
      .clk           (clk),
      .rst           (rst),
      .data          (data_pipe[2:0]),
      .data_power    (data_power),
      .sof           ({sof_pipe[2][class_index], sof_pipe[1][class_index], sof_pipe[0][class_index]}),
      .covered       ({covered_pipe[2][class_index], covered_pipe[1][class_index], covered_pipe[0][class_index]}),
      .crc           ({crc_pipe[2][class_index], crc_pipe[1][class_index], crc_pipe[0][class_index]}),
      .aborted       ({abort_pipe[2][class_index], abort_pipe[1][class_index], abort_pipe[0][class_index]}),
      .payload       (role_payload[class_index]),
      .eof           (role_eof[class_index]),
      .open_at_start (open_at_start[class_index]),
      .crc_good      (crc_good[class_index]),
      .crc_cut       (crc_cut[class_index]),
      .bad_length    (bad_length[class_index]),
      .seq_first     (seq_first[class_index]),
      .seq_second    (seq_second[class_index])
    );
  end

  // PLAN (stages C to E)
  // Frame structure that depends on lane roles alone is worked out ahead,
  // so that the decision and the packing start from registers.
  logic [1:0][LANES-1:0]       end_first;
  logic [1:0][LANES-1:0]       end_second;
  logic [1:0]                  first_carried;
  logic [1:0]                  x_open;
  logic [1:0]                  x_ends;
  logic [1:0]                  x_dropped;
  logic [1:0]                  p1_is_x;
  logic [1:0]                  p1_ends;
  logic [1:0]                  p1_late;
  logic [1:0]                  p2_ends;
  logic [1:0][3:0]             count1;
  logic [1:0][LANES:0]         count1_above;
  logic [1:0][2:0]             count2;
  logic [1:0][LANES-1:0][15:0] packed1;
  logic [1:0][3:0][15:0]       packed2;
  logic [1:0]                  ahead_p1_is_x;
  logic [1:0]                  ahead_three_ends;
  logic [1:0][LANES:0]         ahead_count1_above;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_plan
    dl_rx_plan u_plan (
      .clk                (clk),
      .rst                (rst),
      .ahead_payload      (payload_pipe[1][class_index]),
      .ahead_sof          (sof_pipe[1][class_index]),
      .ahead_crc          (crc_pipe[1][class_index]),
      .ahead_aborted      (abort_pipe[1][class_index]),
      .sof                (sof_pipe[2][class_index]),
      .crc                (crc_pipe[2][class_index]),
      .aborted            (abort_pipe[2][class_index]),
      .open_at_start      (open_start_pipe[2][class_index]),
      .data               (data_pipe[3]),
      .end_first          (end_first[class_index]),
      .end_second         (end_second[class_index]),
      .first_carried      (first_carried[class_index]),
      .x_open             (x_open[class_index]),
      .x_ends             (x_ends[class_index]),
      .x_dropped          (x_dropped[class_index]),
      .p1_is_x            (p1_is_x[class_index]),
      .p1_ends            (p1_ends[class_index]),
      .p1_late            (p1_late[class_index]),
      .p2_ends            (p2_ends[class_index]),
      .count1             (count1[class_index]),
      .count1_above       (count1_above[class_index]),
      .count2             (count2[class_index]),
      .packed1            (packed1[class_index]),
      .packed2            (packed2[class_index]),
      .ahead_p1_is_x      (ahead_p1_is_x[class_index]),
      .ahead_three_ends   (ahead_three_ends[class_index]),
      .ahead_count1_above (ahead_count1_above[class_index])
    );
  end

  // LINK STATE AT ARRIVAL
  // An INIT cycle that takes the link up or down moves link_up four edges
  // after pa_rx. Sampled beside stage 2 of the lane pipeline, link_up is
  // therefore the state in which the symbols of that stage arrived, and the
  // decision judges each cycle by it.
  logic [STAGES-1:2] arrived_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived_up <= '0;
    end else begin
      arrived_up <= {arrived_up[STAGES-2:2], link_up};
    end
  end

  // DECISION (stage F)
  logic [1:0]            space_ok;
  logic [1:0][1:0]       accept;

  dl_rx_decide u_decide (
    .clk                  (clk),
    .rst                  (rst),
    .ahead_crc            (crc_pipe[3]),
    .ahead_tc0_open       (tc0_open_pipe[3]),
    .end_first            (end_first),
    .end_second           (end_second),
    .first_carried        (first_carried),
    .crc_good             (crc_good),
    .crc_cut              (crc_cut),
    .bad_length           (bad_length),
    .seq_first            (seq_first),
    .seq_second           (seq_second),
    .sof                  (sof_pipe[4]),
    .tc0_open             (tc0_open_pipe[4]),
    .framing_error        (error_pipe[4]),
    .init_error           (init_error_pipe[4]),
    .control_crc_error    (control_error_pipe[4]),
    .space_ok             (space_ok),
    .slot_freed           (slot_freed),
    .accept               (accept),
    .link_up              (arrived_up[STAGES-1]),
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

  // PACKING AND WRITE QUEUES (stage F)
  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_packer
    dl_rx_packer u_packer (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .x_open             (x_open[class_index]),
      .x_ends             (x_ends[class_index]),
      .x_dropped          (x_dropped[class_index]),
      .p1_is_x            (p1_is_x[class_index]),
      .p1_ends            (p1_ends[class_index]),
      .p1_late            (p1_late[class_index]),
      .p2_ends            (p2_ends[class_index]),
      .count1             (count1[class_index]),
      .count1_above       (count1_above[class_index]),
      .count2             (count2[class_index]),
      .packed1            (packed1[class_index]),
      .packed2            (packed2[class_index]),
      .ahead_p1_is_x      (ahead_p1_is_x[class_index]),
      .ahead_three_ends   (ahead_three_ends[class_index]),
      .ahead_count1_above (ahead_count1_above[class_index]),
      .accept             (accept[class_index]),
      .space_ok           (space_ok[class_index]),
      .write_older        (write_older[class_index]),
      .write_valid        (write_valid[class_index]),
      .write_data         (write_data[class_index]),
      .write_first        (write_first[class_index]),
      .write_last         (write_last[class_index]),
      .write_last_symbol  (write_last_symbol[class_index]),
      .write_void         (write_void[class_index])
    );
  end

endmodule
