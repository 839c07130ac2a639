// UniPro data link layer between the PHY adapter and the network layer.
module winkle_dl
  import dl_pkg::*;
#(
  parameter int REPLAY_FRAMES = 8
) (
  // CLOCKS AND RESETS
  input  logic                   dl_clk,
  input  logic                   cfg_clk,
  input  logic                   fab_clk,
  input  logic                   dl_rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   fab_rst_n,

  // PHY ADAPTER
  output logic                   pa_tx_valid,
  output logic [LINK_BITS-1:0]   pa_tx_symbols,
  input  logic                   pa_rx_valid,
  input  logic [LINK_BITS-1:0]   pa_rx_symbols,

  // NETWORK LAYER, TRANSMIT STREAM
  input  logic                   nl_tx_valid,
  output logic                   nl_tx_ready,
  input  logic [WORD_BITS-1:0]   nl_tx_data,
  input  logic                   nl_tx_sof,
  input  logic                   nl_tx_eof,
  input  logic                   nl_tx_class,
  input  logic [2:0]             nl_tx_last,
  output logic [1:0]             nl_tx_full,

  // NETWORK LAYER, RECEIVE STREAM
  output logic                   nl_rx_valid,
  input  logic                   nl_rx_ready,
  output logic [WORD_BITS-1:0]   nl_rx_data,
  output logic                   nl_rx_sof,
  output logic                   nl_rx_eof,
  output logic                   nl_rx_class,
  output logic [2:0]             nl_rx_last,
  output logic                   nl_rx_bad,

  // AXI4-LITE
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic [2:0]             axi_awprot,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  input  logic [2:0]             axi_arprot,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,
  output logic                   irq_event,
  output logic                   irq_fatal,

  // PASS-THROUGH BUS
  input  logic                   pt_in_valid,
  input  logic [255:0]           pt_in_data,
  input  logic [31:0]            pt_in_side,
  output logic                   pt_out_valid,
  output logic [255:0]           pt_out_data,
  output logic [31:0]            pt_out_side,

  // SCAN
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic dl_rst;
  logic cfg_rst;
  logic fab_rst;

  dl_reset_sync u_dl_reset_sync (
    .clk       (dl_clk),
    .rst_n_in  (dl_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (dl_rst)
  );

  dl_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (cfg_rst)
  );

  dl_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (fab_rst)
  );

  // CONFIGURATION TO THE LINK (cfg_clk registers, read on dl_clk)
  logic        cfg_link_enable;
  logic [15:0] cfg_replay_timeout;
  logic [15:0] cfg_credit_timeout;
  logic [3:0]  cfg_afc_threshold;
  logic [3:0]  cfg_replay_limit;

  // RECEIVE SIDE TO ACK AND CREDIT
  logic        rx_init_valid;
  logic        rx_init_seen;
  logic [1:0]  rx_afc_valid;
  logic [9:0]  rx_afc_seq;
  logic [15:0] rx_afc_credit;
  logic        rx_nac_valid;
  logic        rx_nac_request;
  logic [1:0]  rx_frame_accepted;
  logic [1:0]  rx_frame_duplicate;
  logic [9:0]  rx_next_seq;
  logic        rx_crc_error;
  logic        rx_sequence_error;
  logic        rx_framing_error;
  logic [1:0]  rx_slot_freed;

  // LINK STATE TO THE RECEIVE SIDE
  logic        link_up;
  logic        link_restart;

  // EVENTS FOR STATUS AND COUNTERS
  logic [1:0]  tx_frame_sent;
  logic        tx_nac_sent;
  logic        tx_replay_started;
  logic        tx_replay_timeout;
  logic        tx_fatal;
  logic        tx_frame_dropped;
  logic        tx_replay_active;
  logic        rx_discarding;
  logic        integrity_error;

  // RECEIVE SIDE
  // -- region owned by the receive path: dl_rx_front, dl_rx_deframer, dl_rx_buffer x2, dl_rx_deliver --
  logic                           rx_lane_valid;
  logic [LANES-1:0][15:0]         rx_lane_data;
  logic [LANES-1:0]               rx_lane_control;
  logic [LANES-1:0]               rx_lane_payload;
  logic [1:0][LANES-1:0]          rx_lane_sof;
  logic [1:0][LANES-1:0]          rx_lane_eof;
  logic [LANES-1:0]               rx_lane_afc;
  logic [LANES-1:0]               rx_lane_nac;
  logic [LANES-1:0]               rx_lane_init;
  logic [LANES-1:0]               rx_lane_init_clear;
  logic                           rx_lane_init_full;
  logic [LANES-1:0]               rx_lane_reserved;
  logic [LANES-1:0]               rx_lane_misplaced;

  logic [1:0]                     rx_write_older;
  logic [1:0][1:0]                rx_write_valid;
  logic [1:0][1:0][WORD_BITS-1:0] rx_write_data;
  logic [1:0][1:0]                rx_write_first;
  logic [1:0][1:0]                rx_write_last;
  logic [1:0][1:0][2:0]           rx_write_last_symbol;
  logic [1:0][1:0]                rx_write_void;

  logic [1:0]                     rx_frame_ready;
  logic [1:0][6:0]                rx_frame_row;
  logic [1:0]                     rx_frame_bank;
  logic [1:0][4:0]                rx_frame_last_word;
  logic [1:0][2:0]                rx_frame_last_symbol;
  logic [1:0]                     rx_frame_start;
  logic [1:0][2:0]                rx_frame_withdraw;
  logic [1:0]                     rx_read_enable;
  logic                           rx_read_bank;
  logic [6:0]                     rx_read_row;
  logic [1:0][WORD_BITS-1:0]      rx_read_data;
  logic [1:0]                     rx_frame_done;

  dl_rx_front u_rx_front (
    .clk             (dl_clk),
    .rst             (dl_rst),
    .pa_rx_valid     (pa_rx_valid),
    .pa_rx_symbols   (pa_rx_symbols),
    .lane_valid      (rx_lane_valid),
    .lane_data       (rx_lane_data),
    .lane_control    (rx_lane_control),
    .lane_payload    (rx_lane_payload),
    .lane_sof        (rx_lane_sof),
    .lane_eof        (rx_lane_eof),
    .lane_afc        (rx_lane_afc),
    .lane_nac        (rx_lane_nac),
    .lane_init       (rx_lane_init),
    .lane_init_clear (rx_lane_init_clear),
    .lane_init_full  (rx_lane_init_full),
    .lane_reserved   (rx_lane_reserved),
    .lane_misplaced  (rx_lane_misplaced)
  );

  dl_rx_deframer u_rx_deframer (
    .clk               (dl_clk),
    .rst               (dl_rst),
    .scan_en           (scan_en),
    .lane_valid        (rx_lane_valid),
    .lane_data         (rx_lane_data),
    .lane_control      (rx_lane_control),
    .lane_payload      (rx_lane_payload),
    .lane_sof          (rx_lane_sof),
    .lane_eof          (rx_lane_eof),
    .lane_afc          (rx_lane_afc),
    .lane_nac          (rx_lane_nac),
    .lane_init         (rx_lane_init),
    .lane_init_clear   (rx_lane_init_clear),
    .lane_init_full    (rx_lane_init_full),
    .lane_reserved     (rx_lane_reserved),
    .lane_misplaced    (rx_lane_misplaced),
    .link_up           (link_up),
    .link_restart      (link_restart),
    .init_valid        (rx_init_valid),
    .init_seen         (rx_init_seen),
    .afc_valid         (rx_afc_valid),
    .afc_seq           (rx_afc_seq),
    .afc_credit        (rx_afc_credit),
    .nac_valid         (rx_nac_valid),
    .nac_request       (rx_nac_request),
    .frame_accepted    (rx_frame_accepted),
    .frame_duplicate   (rx_frame_duplicate),
    .next_seq          (rx_next_seq),
    .crc_error         (rx_crc_error),
    .sequence_error    (rx_sequence_error),
    .framing_error     (rx_framing_error),
    .discarding        (rx_discarding),
    .slot_freed        (rx_slot_freed),
    .write_older       (rx_write_older),
    .write_valid       (rx_write_valid),
    .write_data        (rx_write_data),
    .write_first       (rx_write_first),
    .write_last        (rx_write_last),
    .write_last_symbol (rx_write_last_symbol),
    .write_void        (rx_write_void)
  );

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_rx_buffer
    dl_rx_buffer u_rx_buffer (
      .clk               (dl_clk),
      .rst               (dl_rst),
      .scan_en           (scan_en),
      .write_older       (rx_write_older[class_index]),
      .write_valid       (rx_write_valid[class_index]),
      .write_data        (rx_write_data[class_index]),
      .write_first       (rx_write_first[class_index]),
      .write_last        (rx_write_last[class_index]),
      .write_last_symbol (rx_write_last_symbol[class_index]),
      .write_void        (rx_write_void[class_index]),
      .frame_ready       (rx_frame_ready[class_index]),
      .frame_row         (rx_frame_row[class_index]),
      .frame_bank        (rx_frame_bank[class_index]),
      .frame_last_word   (rx_frame_last_word[class_index]),
      .frame_last_symbol (rx_frame_last_symbol[class_index]),
      .frame_start       (rx_frame_start[class_index]),
      .frame_withdraw    (rx_frame_withdraw[class_index]),
      .read_enable       (rx_read_enable[class_index]),
      .read_bank         (rx_read_bank),
      .read_row          (rx_read_row),
      .read_data         (rx_read_data[class_index]),
      .frame_done        (rx_frame_done[class_index]),
      .slot_freed        (rx_slot_freed[class_index])
    );
  end

  dl_rx_deliver u_rx_deliver (
    .clk               (dl_clk),
    .rst               (dl_rst),
    .scan_en           (scan_en),
    .frame_ready       (rx_frame_ready),
    .frame_row         (rx_frame_row),
    .frame_bank        (rx_frame_bank),
    .frame_last_word   (rx_frame_last_word),
    .frame_last_symbol (rx_frame_last_symbol),
    .frame_start       (rx_frame_start),
    .frame_withdraw    (rx_frame_withdraw),
    .read_enable       (rx_read_enable),
    .read_bank         (rx_read_bank),
    .read_row          (rx_read_row),
    .read_data         (rx_read_data),
    .frame_done        (rx_frame_done),
    .nl_rx_valid       (nl_rx_valid),
    .nl_rx_ready       (nl_rx_ready),
    .nl_rx_data        (nl_rx_data),
    .nl_rx_sof         (nl_rx_sof),
    .nl_rx_eof         (nl_rx_eof),
    .nl_rx_class       (nl_rx_class),
    .nl_rx_last        (nl_rx_last),
    .nl_rx_bad         (nl_rx_bad)
  );

  // TRANSMIT SIDE
  // -- region owned by the transmit path: dl_tx_intake, dl_tx_replay x2, dl_tx_framer, dl_ack_credit --
  logic [1:0]                 tx_write_enable;
  logic [7:0]                 tx_write_address;
  logic [WORD_BITS-1:0]       tx_write_data;
  logic [1:0]                 tx_commit;
  logic [3:0]                 tx_commit_slot;
  logic [7:0]                 tx_commit_length;
  logic [1:0][3:0]            tx_slots_released;
  logic                       tx_slots_flushed;

  logic [1:0]                 tx_read_enable;
  logic [1:0][7:0]            tx_read_address;
  logic [1:0][WORD_BITS-1:0]  tx_read_data;
  logic [1:0][3:0]            tx_next_slot;
  logic [1:0][15:0]           tx_next_select;
  logic                       tx_hold_data;
  logic [1:0][4:0]            tx_next_seq;
  logic [1:0][7:0]            tx_next_span;
  logic [1:0][4:0]            tx_next_words;

  logic                       tx_init_seen;
  logic                       tx_sent_init_seen;
  logic                       tx_replay_start;
  logic [1:0]                 tx_replay_ready;
  logic [1:0]                 tx_new_ready;
  logic [1:0]                 tx_take;
  logic [1:0]                 tx_reading;
  logic [1:0][3:0]            tx_reading_slot;
  logic                       tx_nac_pending;
  logic [1:0]                 tx_afc_pending;
  logic [1:0][4:0]            tx_afc_seq;
  logic [1:0][7:0]            tx_afc_credit;
  logic [1:0][15:0]           tx_afc_crc;
  logic                       tx_nac_taken;
  logic [1:0]                 tx_afc_taken;

  dl_tx_intake #(
    .REPLAY_FRAMES (REPLAY_FRAMES)
  ) u_tx_intake (
    .clk            (dl_clk),
    .rst            (dl_rst),
    .nl_tx_valid    (nl_tx_valid),
    .nl_tx_ready    (nl_tx_ready),
    .nl_tx_data     (nl_tx_data),
    .nl_tx_sof      (nl_tx_sof),
    .nl_tx_eof      (nl_tx_eof),
    .nl_tx_class    (nl_tx_class),
    .nl_tx_last     (nl_tx_last),
    .nl_tx_full     (nl_tx_full),
    .slots_released (tx_slots_released),
    .slots_flushed  (tx_slots_flushed),
    .write_enable   (tx_write_enable),
    .write_address  (tx_write_address),
    .write_data     (tx_write_data),
    .commit         (tx_commit),
    .commit_slot    (tx_commit_slot),
    .commit_length  (tx_commit_length),
    .frame_dropped  (tx_frame_dropped)
  );

  // TC0 is class 0 and TC1 class 1
  for (genvar c = 0; c < 2; c++) begin : g_tx_replay
    dl_tx_replay #(
      .REPLAY_FRAMES (REPLAY_FRAMES)
    ) u_tx_replay (
      .clk           (dl_clk),
      .rst           (dl_rst),
      .scan_en       (scan_en),
      .write_enable  (tx_write_enable[c]),
      .write_address (tx_write_address),
      .write_data    (tx_write_data),
      .commit        (tx_commit[c]),
      .commit_slot   (tx_commit_slot),
      .commit_length (tx_commit_length),
      .lookup_select (tx_next_select[c]),
      .lookup_span   (tx_next_span[c]),
      .lookup_words  (tx_next_words[c]),
      .read_enable   (tx_read_enable[c]),
      .read_address  (tx_read_address[c]),
      .read_data     (tx_read_data[c])
    );
  end

  dl_tx_framer u_tx_framer (
    .clk            (dl_clk),
    .rst            (dl_rst),
    .link_up        (link_up),
    .init_seen      (tx_init_seen),
    .sent_init_seen (tx_sent_init_seen),
    .replay_start   (tx_replay_start),
    .replay_ready   (tx_replay_ready),
    .new_ready      (tx_new_ready),
    .next_slot      (tx_next_slot),
    .next_seq       (tx_next_seq),
    .next_span      (tx_next_span),
    .next_words     (tx_next_words),
    .hold_data      (tx_hold_data),
    .take           (tx_take),
    .reading        (tx_reading),
    .reading_slot   (tx_reading_slot),
    .nac_pending    (tx_nac_pending),
    .afc_pending    (tx_afc_pending),
    .afc_seq        (tx_afc_seq),
    .afc_credit     (tx_afc_credit),
    .afc_crc        (tx_afc_crc),
    .nac_taken      (tx_nac_taken),
    .afc_taken      (tx_afc_taken),
    .read_enable    (tx_read_enable),
    .read_address   (tx_read_address),
    .read_data      (tx_read_data),
    .pa_tx_valid    (pa_tx_valid),
    .pa_tx_symbols  (pa_tx_symbols)
  );

  dl_ack_credit #(
    .REPLAY_FRAMES (REPLAY_FRAMES)
  ) u_ack_credit (
    .clk                (dl_clk),
    .rst                (dl_rst),
    .cfg_link_enable    (cfg_link_enable),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_credit_timeout (cfg_credit_timeout),
    .cfg_afc_threshold  (cfg_afc_threshold),
    .cfg_replay_limit   (cfg_replay_limit),
    .rx_lane_valid      (rx_lane_valid),
    .rx_lane_no_init    (~|rx_lane_init),
    .rx_init_valid      (rx_init_valid),
    .rx_init_seen       (rx_init_seen),
    .rx_afc_valid       (rx_afc_valid),
    .rx_afc_seq         (rx_afc_seq),
    .rx_afc_credit      (rx_afc_credit),
    .rx_nac_valid       (rx_nac_valid),
    .rx_nac_request     (rx_nac_request),
    .rx_frame_duplicate (rx_frame_duplicate),
    .rx_next_seq        (rx_next_seq),
    .rx_slot_freed      (rx_slot_freed),
    .commit             (tx_commit),
    .slots_released     (tx_slots_released),
    .slots_flushed      (tx_slots_flushed),
    .link_up            (link_up),
    .link_restart       (link_restart),
    .init_seen          (tx_init_seen),
    .sent_init_seen     (tx_sent_init_seen),
    .replay_start       (tx_replay_start),
    .replay_ready       (tx_replay_ready),
    .new_ready          (tx_new_ready),
    .next_slot          (tx_next_slot),
    .next_select        (tx_next_select),
    .hold_data          (tx_hold_data),
    .next_seq           (tx_next_seq),
    .take               (tx_take),
    .reading            (tx_reading),
    .reading_slot       (tx_reading_slot),
    .nac_pending        (tx_nac_pending),
    .afc_pending        (tx_afc_pending),
    .afc_seq            (tx_afc_seq),
    .afc_credit         (tx_afc_credit),
    .afc_crc            (tx_afc_crc),
    .nac_taken          (tx_nac_taken),
    .afc_taken          (tx_afc_taken),
    .tx_frame_sent      (tx_frame_sent),
    .tx_nac_sent        (tx_nac_sent),
    .tx_replay_started  (tx_replay_started),
    .tx_replay_timeout  (tx_replay_timeout),
    .tx_fatal           (tx_fatal),
    .tx_replay_active   (tx_replay_active)
  );

  // STATUS, COUNTERS AND REGISTERS
  // -- region owned by the configuration path: dl_stats, dl_regs --
  logic [2:0]        link_status;
  logic [10:0]       link_events;
  logic [7:0][31:0]  link_counters;

  // The base revision has no buffer integrity check, so this event never
  // fires. The integrity revision drives it from the buffers.
  assign integrity_error = 1'b0;

  dl_stats u_stats (
    .clk               (dl_clk),
    .rst               (dl_rst),
    .tx_frame_sent     (tx_frame_sent),
    .rx_frame_accepted (rx_frame_accepted),
    .rx_nac_valid      (rx_nac_valid),
    .tx_nac_sent       (tx_nac_sent),
    .rx_crc_error      (rx_crc_error),
    .tx_replay_started (tx_replay_started),
    .tx_replay_timeout (tx_replay_timeout),
    .rx_sequence_error (rx_sequence_error),
    .rx_framing_error  (rx_framing_error),
    .tx_fatal          (tx_fatal),
    .integrity_error   (integrity_error),
    .tx_frame_dropped  (tx_frame_dropped),
    .link_up           (link_up),
    .tx_replay_active  (tx_replay_active),
    .rx_discarding     (rx_discarding),
    .status            (link_status),
    .irq_events        (link_events),
    .counters          (link_counters)
  );

  dl_regs u_regs (
    .clk            (cfg_clk),
    .rst            (cfg_rst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr[11:2]),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata[15:0]),
    .axi_wstrb      (axi_wstrb[1:0]),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr[11:2]),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .irq_event      (irq_event),
    .irq_fatal      (irq_fatal),
    .link_status    (link_status),
    .link_events    (link_events),
    .link_counters  (link_counters),
    .link_enable    (cfg_link_enable),
    .replay_timeout (cfg_replay_timeout),
    .credit_timeout (cfg_credit_timeout),
    .afc_threshold  (cfg_afc_threshold),
    .replay_limit   (cfg_replay_limit)
  );

  // PASS-THROUGH BUS
  // -- region owned by the configuration path: dl_pass_through --
  dl_pass_through u_pass_through (
    .clk       (fab_clk),
    .rst       (fab_rst),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .in_side   (pt_in_side),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data),
    .out_side  (pt_out_side)
  );

  // SCAN OUTPUTS
  // The chains are stitched in the layout, which drives these ports.
  assign scan_out = '0;

endmodule
