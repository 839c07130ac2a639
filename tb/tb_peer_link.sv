// Far end of the link with error injection on its side of the PHY.
module tb_peer_link
  import winkle_dl_tb_pkg::*;
#(
  parameter string NAME = "peer"
) (
  input  logic                 clk,
  output logic                 tx_valid,
  output logic [LINK_BITS-1:0] tx_symbols,
  input  logic                 rx_valid,
  input  logic [LINK_BITS-1:0] rx_symbols
);

  // SETTINGS
  logic        link_enable = 1'b1;
  int          afc_threshold = 2;
  int          credit_timeout = 64;
  int          replay_timeout = 1024;
  int          window = REPLAY_FRAMES;
  logic        afc_enable = 1'b1;
  logic        preempt_enable = 1'b1;
  int          preempt_percent = 100;
  logic [1:0]  deliver_stall = 2'b00;
  int          idle_inside_percent = 0;
  int          idle_between_percent = 0;
  int          valid_gap_percent = 0;
  logic        init_broken = 1'b0;  // every second INIT cycle has IDLE in lane 7
  logic        init_damage = 1'b0;  // every second INIT cycle with bit 0 set loses a symbol, until up
  int          init_blank = 0;      // INIT cycles still to be sent as IDLE in all lanes
  int          out_delay = 0;
  int          in_delay = 0;
  logic        listen = 1'b0;  // set once the block is out of its first reset
  tb_random    random = new(32'h2545_f491);

  typedef struct packed {
    logic [3:0] kind;
    logic       any_class;
    logic       cls;
    logic [7:0] index;
  } fault_t;

  // LOG RECORDS
  typedef struct packed {
    int         sof_cycle;
    int         end_cycle;
    logic [2:0] sof_lane;
    logic [2:0] end_lane;
    logic       cls;
    logic [4:0] seq;
    logic [2:0] outcome;
    logic [7:0] len;
    logic       preempting;
    logic       discarding;
  } frame_record_t;

  typedef struct packed {
    int         cycle;
    logic [2:0] lane;
    logic       nac;
    logic       cls;
    logic [4:0] seq;
    logic [7:0] credit;
  } control_record_t;

  typedef struct packed {
    frame_t     frame;
    logic [4:0] seq;
  } sent_t;

  typedef struct packed {
    logic                 valid;
    logic [LINK_BITS-1:0] symbols;
    logic                 nac_end;
    logic [1:0]           afc_end;
    logic [9:0]           afc_seqs;  // TC1 in 9:5, TC0 in 4:0
    logic                 frame_symbols;
  } wire_cycle_t;

  localparam int INIT_HOLD = 512;
  // The block may show a few cycles fewer at the port, since frames already in its output stage
  // still leave after it went down.
  localparam int INIT_HOLD_SEEN = INIT_HOLD - 8;
  // The block goes up at the earliest once its second cycle of INIT with bit 0 set is on pa_tx.
  // It chooses its first frames in the next cycle, and they reach pa_tx five cycles after that.
  localparam int INIT_TO_FRAMES = 6;

  localparam int PHASE_SOF = 0;
  localparam int PHASE_PAYLOAD = 1;
  localparam int PHASE_EOF = 2;
  localparam int PHASE_CRC = 3;

  // STATUS AND LOGS
  int              cycle = 0;
  int              errors = 0;
  int              grace_until = 0;
  logic            link_up = 1'b0;
  int              link_ups = 0;
  int              link_downs = 0;
  int              block_downs = 0;
  int              frames_since_up = 0;
  int              accepted [2] = '{0, 0};
  int              duplicates [2] = '{0, 0};
  longint          accepted_payload = 0;
  int              crc_errors = 0;
  int              sequence_errors = 0;
  int              framing_errors = 0;
  int              closures = 0;
  int              empty_closures = 0;
  int              nacs_received = 0;
  int              nacs_sent = 0;
  int              replays = 0;
  int              replay_timeouts = 0;
  int              lost_frames = 0;
  frame_record_t   frame_log [$];
  frame_record_t   sent_frame_log [$];
  control_record_t received_control_log [$];
  control_record_t sent_control_log [$];
  frame_t          taken_log [$];
  frame_t          acked_log [$];
  expect_t         expect_q [2][$];

  // SENDING SIDE STATE
  frame_t      source_q [2][$];
  sent_t       unacked_q [2][$];
  logic [4:0]  tx_next_seq [2];
  logic [7:0]  tx_sent [2];
  logic [7:0]  tx_credit [2];
  logic [1:0]  replay_pending = 2'b00;
  int          replay_index [2] = '{0, 0};
  int          replay_timer [2] = '{0, 0};
  logic [1:0]  open_active = 2'b00;
  sent_t       open_entry [2];
  int          open_phase [2];
  int          open_index [2];
  logic [15:0] open_crc [2];
  logic [1:0]  open_close = 2'b00;
  logic        open_preempted = 1'b0;
  fault_t      open_fault [2];
  int          open_sof_cycle [2];
  logic [2:0]  open_sof_lane [2];
  int          tx_lane = 0;
  fault_t      fault_q [$];
  symbol_t     control_q [$];
  int          control_end = 0;
  logic [4:0]  control_sent_seq;
  logic        nac_pending = 1'b0;
  logic        replay_first = 1'b0;
  logic [2:0]  cycle_controls = 3'b000;  // NAC, AFC TC1, AFC TC0 chosen in this cycle
  logic [1:0]  afc_pending = 2'b00;
  symbol_t     burst_q [$];
  int          burst_mark_q [$];
  logic        burst_active = 1'b0;
  logic        drop_request = 1'b0;
  int          garble_lane = -1;  // lane of the next TC0 SOF to garble, -1 for none
  symbol_t     garble_into;
  int          garble_cycle = -1;  // cycle of the last garbled symbol at pa_rx
  int          garble_tc1_skip = -1;  // TC1 SOFs to pass before garbling one, -1 for none
  symbol_t     garble_tc1_into;
  int          rx_fault_request = 0;
  int          rx_fault_class = -1;  // class of the frame to corrupt, -1 for any
  logic [1:0]  rx_afc_fault = 2'b00;  // the next AFC of the class from the block is taken as corrupted
  int          rx_afc_fault_cycle = -1;
  logic        init_received = 1'b0;
  int          init_hold = 0;
  int          init_ready_sent = 0;
  int          init_ready_run = 0;
  int          init_clear_run = 0;
  int          init_quiet_run = 0;
  int          init_restarts = 0;
  int          init_damage_cycles = 0;  // INIT cycles with bit 0 set sent under init_damage
  int          init_damage_first = -1;
  int          block_ready_cycles = 0;
  int          block_clear_cycles = 0;
  int          block_second_ready = 0;
  logic        block_in_init = 1'b1;
  wire_cycle_t out_q [$];
  wire_cycle_t in_q [$];

  // RECEIVING SIDE STATE
  logic [4:0]  rx_expected [2];
  int          rx_used [2] = '{0, 0};
  int          rx_waiting [2][$];
  logic [7:0]  rx_delivered [2];
  int          accepted_length [2][32];
  logic [15:0] accepted_data [2][32][PAYLOAD_MAX];
  int          deliver_busy = 0;
  int          deliver_class = 0;
  int          accepted_since_afc [2] = '{0, 0};
  int          credit_timer [2] = '{0, 0};
  logic [1:0]  discarding = 2'b00;  // one bit for each class
  logic [1:0]  parse_open = 2'b00;
  logic [1:0]  parse_at_crc = 2'b00;
  logic [1:0]  parse_doomed = 2'b00;
  int          parse_count [2];
  logic [15:0] parse_crc [2];
  logic [4:0]  parse_seq [2];
  int          parse_sof_cycle [2];
  logic [2:0]  parse_sof_lane [2];
  int          rx_lane = 0;
  logic        parse_preempting = 1'b0;
  logic [15:0] parse_data [2][PAYLOAD_MAX];
  int          control_kind = 0;  // 1 AFC, 2 NAC
  int          control_position = 0;
  logic [15:0] control_crc;
  logic        control_cls;
  logic [4:0]  control_seq;
  logic [15:0] control_credit;
  logic        parse_preempted = 1'b0;
  logic [7:0]  first_credit [2];
  int          data_ends = 0;
  int          nac_ends = 0;
  int          afc_ends [2] = '{0, 0};

  initial begin
    tx_valid = 1'b0;
    tx_symbols = '0;
    for (int c = 0; c < 2; c++) begin
      tx_next_seq[c] = '0;
      tx_sent[c] = '0;
      tx_credit[c] = '0;
      rx_expected[c] = '0;
      rx_delivered[c] = '0;
    end
  end

  // REPORTING
  // Faults of the block are errors, unless they follow an injected fault on the receiving side.
  // A strict error is counted in the grace time too.
  function automatic void block_error(input string what, input logic strict = 1'b0);
    if (cycle > grace_until || strict) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d %s: block output on pa_tx: %s", cycle, NAME, what);
      end
    end
  endfunction

  function automatic void bench_error(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d %s: %s", cycle, NAME, what);
    end
  endfunction

  // BENCH COMMANDS
  function automatic void send_frame(input frame_t frame);
    source_q[frame.cls].push_back(frame);
  endfunction

  function automatic void expect_frame(input frame_t frame);
    expect_t entry;
    entry.frame = frame;
    entry.lossy = 1'b0;
    expect_q[frame.cls].push_back(entry);
  endfunction

  // Frames in flight when a link goes down may be lost.
  function automatic void mark_lossy();
    for (int c = 0; c < 2; c++) begin
      foreach (expect_q[c][i]) begin
        expect_q[c][i].lossy = 1'b1;
      end
    end
  endfunction

  function automatic void inject(input int kind, input logic any_class, input logic cls, input int index);
    fault_t fault;
    fault.kind = 4'(kind);
    fault.any_class = any_class;
    fault.cls = cls;
    fault.index = 8'(index);
    fault_q.push_back(fault);
  endfunction

  function automatic void drop_next_cycle();
    drop_request = 1'b1;
  endfunction

  // The next TC0 SOF sent in the lane reaches pa_rx as the given symbol. The peer goes on as if
  // the SOF had arrived, as it would after an error on the wire.
  function automatic void garble_sof(input int lane, input symbol_t into);
    garble_lane = lane;
    garble_into = into;
  endfunction

  // A later TC1 SOF in any lane reaches pa_rx as the given symbol, after skip TC1 SOFs have
  // passed whole.
  function automatic void garble_tc1_sof(input int skip, input symbol_t into);
    garble_tc1_skip = skip;
    garble_tc1_into = into;
  endfunction

  function automatic void corrupt_received(input int grace, input int cls = -1);
    rx_fault_request++;
    rx_fault_class = cls;
    grace_until = cycle + grace;
  endfunction

  // Acts as if the receiving side had found an error.
  function automatic void force_nac();
    void'(error_nac(2'b11));
  endfunction

  function automatic void force_afc(input logic cls);
    afc_pending[cls] = 1'b1;
  endfunction

  function automatic void release_one(input logic cls);
    if (rx_waiting[cls].size() > 0) begin
      void'(rx_waiting[cls].pop_front());
      rx_used[cls]--;
      rx_delivered[cls]++;
    end
  endfunction

  function automatic void restart();
    link_down();
  endfunction

  function automatic logic idle();
    return open_active == 2'b00 && control_q.size() == 0 && !burst_active && burst_q.size() == 0
           && replay_pending == 2'b00 && !nac_pending && afc_pending == 2'b00
           && source_q[0].size() == 0 && source_q[1].size() == 0
           && unacked_q[0].size() == 0 && unacked_q[1].size() == 0;
  endfunction

  function automatic logic [7:0] own_credit(input logic cls);
    return 8'(RX_SLOTS) + rx_delivered[cls];
  endfunction

  // BURSTS
  // A burst is placed from lane 0 of the first cycle with no frame open, with every
  // symbol in consecutive positions, so lane patterns can be set exactly.
  function automatic void burst_symbol(input symbol_t symbol, input int mark);
    burst_q.push_back(symbol);
    burst_mark_q.push_back(mark);
  endfunction

  function automatic void burst_frame(input logic cls, input logic bad_crc = 1'b0);
    sent_t       entry;
    logic [15:0] crc;
    symbol_t     symbol;
    if (source_q[cls].size() == 0) begin
      bench_error("burst_frame with no frame to send");
      return;
    end
    if (!credit_available(cls)) begin
      bench_error("burst_frame with no credit");
    end
    entry.frame = source_q[cls].pop_front();
    entry.seq = take_new(entry.frame);
    symbol = sof_symbol(cls);
    crc = crc_step(16'hFFFF, symbol[15:0]);
    burst_symbol(symbol, 0);
    for (int i = 0; i < int'(entry.frame.len); i++) begin
      crc = crc_step(crc, payload_symbol(entry.frame, i));
      burst_symbol(data_symbol(payload_symbol(entry.frame, i)), 0);
    end
    symbol = eof_symbol(cls, entry.seq);
    crc = crc_step(crc, symbol[15:0]);
    burst_symbol(symbol, 0);
    burst_symbol(data_symbol(bad_crc ? crc ^ 16'h0100 : crc), 0);
  endfunction

  // A TC0 frame with a whole TC1 frame after its first payload symbols. A cut TC0 frame ends
  // right after the TC1 CRC and stays first in line, to be sent whole under the same number.
  function automatic void burst_preempted(input int split, input logic inner_bad_crc, input logic outer_cut = 1'b0);
    sent_t       outer;
    sent_t       inner;
    logic [15:0] outer_crc;
    logic [15:0] inner_crc;
    symbol_t     symbol;
    if (source_q[0].size() == 0 || source_q[1].size() == 0) begin
      bench_error("burst_preempted with no frame to send");
      return;
    end
    if (outer_cut) begin
      outer.frame = source_q[0][0];
      outer.seq = tx_next_seq[0];
    end else begin
      outer.frame = source_q[0].pop_front();
      outer.seq = take_new(outer.frame);
    end
    inner.frame = source_q[1].pop_front();
    inner.seq = take_new(inner.frame);

    symbol = sof_symbol(1'b0);
    outer_crc = crc_step(16'hFFFF, symbol[15:0]);
    burst_symbol(symbol, 0);
    for (int i = 0; i < split; i++) begin
      outer_crc = crc_step(outer_crc, payload_symbol(outer.frame, i));
      burst_symbol(data_symbol(payload_symbol(outer.frame, i)), 0);
    end

    symbol = sof_symbol(1'b1);
    inner_crc = crc_step(16'hFFFF, symbol[15:0]);
    burst_symbol(symbol, 0);
    for (int i = 0; i < int'(inner.frame.len); i++) begin
      inner_crc = crc_step(inner_crc, payload_symbol(inner.frame, i));
      burst_symbol(data_symbol(payload_symbol(inner.frame, i)), 0);
    end
    symbol = eof_symbol(1'b1, inner.seq);
    inner_crc = crc_step(inner_crc, symbol[15:0]);
    burst_symbol(symbol, 0);
    burst_symbol(data_symbol(inner_bad_crc ? inner_crc ^ 16'h0100 : inner_crc), 0);

    if (outer_cut) begin
      symbol = eof_symbol(1'b0, outer.seq);
      burst_symbol(symbol, 0);
      burst_symbol(data_symbol(~crc_step(outer_crc, symbol[15:0])), 0);
      return;
    end
    for (int i = split; i < int'(outer.frame.len); i++) begin
      outer_crc = crc_step(outer_crc, payload_symbol(outer.frame, i));
      burst_symbol(data_symbol(payload_symbol(outer.frame, i)), 0);
    end
    symbol = eof_symbol(1'b0, outer.seq);
    outer_crc = crc_step(outer_crc, symbol[15:0]);
    burst_symbol(symbol, 0);
    burst_symbol(data_symbol(outer_crc), 0);
  endfunction

  // A TC0 frame with an empty TC1 frame after its payload and right before its EOF. The TC1
  // frame carries its good CRC, so it is not cut but a frame with no payload.
  function automatic void burst_empty_inside();
    sent_t       outer;
    logic [15:0] outer_crc;
    logic [15:0] inner_crc;
    symbol_t     symbol;
    if (source_q[0].size() == 0) begin
      bench_error("burst_empty_inside with no frame to send");
      return;
    end
    outer.frame = source_q[0].pop_front();
    outer.seq = take_new(outer.frame);

    symbol = sof_symbol(1'b0);
    outer_crc = crc_step(16'hFFFF, symbol[15:0]);
    burst_symbol(symbol, 0);
    for (int i = 0; i < int'(outer.frame.len); i++) begin
      outer_crc = crc_step(outer_crc, payload_symbol(outer.frame, i));
      burst_symbol(data_symbol(payload_symbol(outer.frame, i)), 0);
    end

    symbol = sof_symbol(1'b1);
    inner_crc = crc_step(16'hFFFF, symbol[15:0]);
    burst_symbol(symbol, 0);
    symbol = eof_symbol(1'b1, tx_next_seq[1]);
    inner_crc = crc_step(inner_crc, symbol[15:0]);
    burst_symbol(symbol, 0);
    burst_symbol(data_symbol(inner_crc), 0);

    symbol = eof_symbol(1'b0, outer.seq);
    outer_crc = crc_step(outer_crc, symbol[15:0]);
    burst_symbol(symbol, 0);
    burst_symbol(data_symbol(outer_crc), 0);
  endfunction

  // An AFC with its own credit and number, or with the given ones.
  function automatic void burst_afc(input logic cls, input int credit = -1, input int seq = -1,
                                    input logic bad_crc = 1'b0);
    symbol_t     symbols [3];
    logic [15:0] crc;
    build_afc(cls, symbols);
    if (seq >= 0) begin
      symbols[0] = afc_symbol(cls, 5'(seq));
    end
    if (credit >= 0) begin
      symbols[1] = data_symbol({8'h00, 8'(credit)});
    end
    crc = crc_step(crc_step(16'hFFFF, symbols[0][15:0]), symbols[1][15:0]);
    symbols[2] = data_symbol(bad_crc ? crc ^ 16'h0100 : crc);
    burst_symbol(symbols[0], 0);
    burst_symbol(symbols[1], 0);

    // An AFC with a bad CRC is not logged as sent, since the block drops it.
    burst_symbol(symbols[2], bad_crc ? 0 : (cls ? 3 : 2) + 4 * int'(symbols[0][4:0]));
  endfunction

  // A NAC with discard clear comes from a clean link, so the receiving side stays strict.
  function automatic void burst_nac(input logic discard = 1'b1);
    symbol_t symbols [2];
    build_nac(symbols);
    if (discard) begin
      void'(start_discarding(2'b11));
    end
    burst_symbol(symbols[0], 0);
    burst_symbol(symbols[1], 1);
  endfunction

  // SENDING SIDE FUNCTIONS
  function automatic logic credit_available(input logic cls);
    logic [7:0] difference;
    difference = tx_credit[cls] - tx_sent[cls];
    return difference != 0 && difference <= 8'd128;
  endfunction

  function automatic logic [4:0] take_new(input frame_t frame);
    sent_t entry;
    entry.frame = frame;
    entry.seq = tx_next_seq[frame.cls];
    unacked_q[frame.cls].push_back(entry);
    taken_log.push_back(frame);
    tx_next_seq[frame.cls]++;
    tx_sent[frame.cls]++;
    return entry.seq;
  endfunction

  function automatic logic replay_ready(input logic cls);
    if (replay_pending[cls] && replay_index[cls] >= unacked_q[cls].size()) begin
      replay_pending[cls] = 1'b0;
    end
    return replay_pending[cls];
  endfunction

  function automatic logic new_ready(input logic cls);
    return replay_pending == 2'b00 && source_q[cls].size() > 0 && unacked_q[cls].size() < window
           && credit_available(cls);
  endfunction

  function automatic void open_frame(input logic cls, input logic replay);
    fault_t none;
    none = '0;
    if (replay) begin
      open_entry[cls] = unacked_q[cls][replay_index[cls]];
      replay_index[cls]++;
    end else begin
      open_entry[cls].frame = source_q[cls].pop_front();
      open_entry[cls].seq = take_new(open_entry[cls].frame);
    end
    open_active[cls] = 1'b1;
    open_preempted = open_preempted && cls;
    open_phase[cls] = PHASE_SOF;
    open_index[cls] = 0;
    open_close[cls] = 1'b0;
    open_fault[cls] = none;
    if (fault_q.size() > 0 && (fault_q[0].any_class || fault_q[0].cls == cls)) begin
      open_fault[cls] = fault_q.pop_front();
      if (int'(open_fault[cls].index) >= int'(open_entry[cls].frame.len)) begin
        open_fault[cls].index = open_entry[cls].frame.len - 8'd1;
      end
    end
  endfunction

  function automatic void build_afc(input logic cls, output symbol_t symbols [3]);
    logic [15:0] crc;
    logic [4:0]  seq;
    logic [7:0]  credit;
    seq = rx_expected[cls] - 5'd1;
    credit = own_credit(cls);
    symbols[0] = afc_symbol(cls, seq);
    symbols[1] = data_symbol({8'h00, credit});
    crc = crc_step(crc_step(16'hFFFF, symbols[0][15:0]), symbols[1][15:0]);
    symbols[2] = data_symbol(crc);
    accepted_since_afc[cls] = 0;
    credit_timer[cls] = 0;
  endfunction

  function automatic void build_nac(output symbol_t symbols [2]);
    symbols[0] = NAC_SYMBOL;
    symbols[1] = data_symbol(crc_step(16'hFFFF, NAC_SYMBOL[15:0]));
    nacs_sent++;
  endfunction

  function automatic void start_replay();
    replays++;
    replay_first = 1'b1;
    for (int c = 0; c < 2; c++) begin
      replay_timer[c] = 0;
      replay_index[c] = 0;
      replay_pending[c] = unacked_q[c].size() > 0;
      if (open_active[c]) begin
        open_close[c] = 1'b1;
      end
    end
  endfunction

  // Own data frames as they reach pa_rx, for traces. Bursts are not logged.
  function automatic void log_sent(input logic cls, input logic [2:0] outcome);
    frame_record_t record;
    record = '0;
    record.sof_cycle = open_sof_cycle[cls];
    record.sof_lane = open_sof_lane[cls];
    record.end_cycle = cycle + 1 + out_delay;
    record.end_lane = 3'(tx_lane);
    record.cls = cls;
    record.seq = open_entry[cls].seq;
    record.outcome = outcome;
    record.len = open_entry[cls].frame.len;
    record.preempting = cls && open_active[0];
    sent_frame_log.push_back(record);
  endfunction

  // Next symbol of an open data frame, closing it with the inverse CRC when cut.
  function automatic symbol_t frame_symbol(input logic cls);
    symbol_t     symbol;
    logic [15:0] value;
    logic [4:0]  seq;
    int          payload_end;
    if (open_phase[cls] == PHASE_SOF) begin
      symbol = sof_symbol(cls);
      open_sof_cycle[cls] = cycle + 1 + out_delay;
      open_sof_lane[cls] = 3'(tx_lane);
      open_crc[cls] = crc_step(16'hFFFF, symbol[15:0]);
      open_phase[cls] = PHASE_PAYLOAD;
      return symbol;
    end

    // A cut frame ends at once, with no payload if only its SOF has been sent.
    if (open_phase[cls] == PHASE_PAYLOAD && !open_close[cls]) begin
      if (open_fault[cls].kind inside {FAULT_SOF_INSIDE, FAULT_AFC_INSIDE, FAULT_NAC_INSIDE, FAULT_RESERVED, FAULT_INIT_INSIDE}
          && int'(open_fault[cls].index) == open_index[cls]) begin
        case (int'(open_fault[cls].kind))
          FAULT_SOF_INSIDE: symbol = sof_symbol(cls);
          FAULT_AFC_INSIDE: symbol = afc_symbol(cls, 5'd0);
          FAULT_NAC_INSIDE: symbol = NAC_SYMBOL;
          FAULT_INIT_INSIDE: symbol = init_symbol(1'b0);
          default: symbol = control_symbol(4'(6 + open_index[cls] % 10), 12'd0);
        endcase
        open_fault[cls].kind = '0;
        return symbol;
      end
      value = payload_symbol(open_entry[cls].frame, open_index[cls]);
      open_crc[cls] = crc_step(open_crc[cls], value);
      if (open_fault[cls].kind == FAULT_PAYLOAD && int'(open_fault[cls].index) == open_index[cls]) begin
        value[open_index[cls] % 16] = ~value[open_index[cls] % 16];
      end
      open_index[cls]++;
      payload_end = int'(open_entry[cls].frame.len) + (open_fault[cls].kind == FAULT_LONG ? 145 - int'(open_entry[cls].frame.len) : 0);
      if (open_index[cls] >= payload_end) begin
        open_phase[cls] = PHASE_EOF;
      end
      return data_symbol(value);
    end

    if (open_phase[cls] != PHASE_CRC) begin
      seq = open_entry[cls].seq;
      if (open_fault[cls].kind == FAULT_SEQUENCE) begin
        seq = seq + 5'd3;
      end
      symbol = eof_symbol(cls, seq);
      open_crc[cls] = crc_step(open_crc[cls], symbol[15:0]);
      open_phase[cls] = PHASE_CRC;
      return symbol;
    end

    value = open_crc[cls];
    if (open_close[cls]) begin
      value = ~value;
    end
    if (open_fault[cls].kind == FAULT_CRC) begin
      value = value ^ 16'h0100;
    end
    open_active[cls] = 1'b0;
    log_sent(cls, open_close[cls] ? OUTCOME_CLOSURE
                  : open_fault[cls].kind inside {FAULT_PAYLOAD, FAULT_CRC} ? OUTCOME_CRC_ERROR : OUTCOME_ACCEPTED);
    if (open_fault[cls].kind == FAULT_CONTROL_AT_CRC) begin
      return afc_symbol(cls, 5'd0);
    end
    return data_symbol(value);
  endfunction

  // Choice at a frame boundary, in the order of the transmit priority.
  function automatic logic choose_next(input int lane);
    symbol_t symbols [3];
    symbol_t nac_symbols [2];
    logic    idle;
    if (burst_q.size() > 0) begin
      burst_active = lane == 0;
      return burst_active;
    end
    idle = random.percent(idle_between_percent);
    if (idle) begin
      return 1'b0;
    end

    // The first replayed frame goes ahead of a waiting NAC or AFC.
    if (replay_first) begin
      replay_first = 1'b0;
      if (replay_ready(1'b1)) begin
        open_frame(1'b1, 1'b1);
        return 1'b1;
      end
      if (replay_ready(1'b0)) begin
        open_frame(1'b0, 1'b1);
        return 1'b1;
      end
    end
    // At most one NAC and one AFC of each class end in one cycle.
    if (nac_pending && !cycle_controls[2]) begin
      nac_pending = 1'b0;
      cycle_controls[2] = 1'b1;
      build_nac(nac_symbols);
      control_q.push_back(nac_symbols[0]);
      control_q.push_back(nac_symbols[1]);
      control_end = 1;
      return 1'b1;
    end
    for (int c = 1; c >= 0; c--) begin
      if (afc_pending[c] && afc_enable && !cycle_controls[c]) begin
        afc_pending[c] = 1'b0;
        cycle_controls[c] = 1'b1;
        build_afc(c[0], symbols);
        control_sent_seq = symbols[0][4:0];
        control_q.push_back(symbols[0]);
        control_q.push_back(symbols[1]);
        control_q.push_back(symbols[2]);
        control_end = c == 1 ? 3 : 2;
        return 1'b1;
      end
    end
    if (replay_ready(1'b1)) begin
      open_frame(1'b1, 1'b1);
    end else if (replay_ready(1'b0)) begin
      open_frame(1'b0, 1'b1);
    end else if (new_ready(1'b1)) begin
      open_frame(1'b1, 1'b0);
    end else if (new_ready(1'b0)) begin
      open_frame(1'b0, 1'b0);
    end else begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic symbol_t next_symbol(input int lane, inout wire_cycle_t meta);
    symbol_t symbol;
    int      mark;
    logic    cls;
    logic    preempt;
    logic    idle;
    tx_lane = lane;

    if (!burst_active && control_q.size() == 0 && open_active == 2'b00) begin
      if (!choose_next(lane)) begin
        return IDLE_SYMBOL;
      end
    end

    // BURST
    if (burst_active) begin
      symbol = burst_q.pop_front();
      mark = burst_mark_q.pop_front();
      burst_active = burst_q.size() > 0;
      meta.frame_symbols = 1'b1;
      meta.nac_end = meta.nac_end | (mark == 1);
      if (mark >= 2) begin
        meta.afc_end[mark % 4 - 2] = 1'b1;
        meta.afc_seqs[5 * (mark % 4 - 2) +: 5] = 5'(mark / 4);
      end
      return symbol;
    end

    // AFC OR NAC
    if (control_q.size() > 0) begin
      symbol = control_q.pop_front();
      if (control_q.size() == 0) begin
        meta.nac_end = meta.nac_end | (control_end == 1);
        if (control_end >= 2) begin
          meta.afc_end[control_end - 2] = 1'b1;
          meta.afc_seqs[5 * (control_end - 2) +: 5] = control_sent_seq;
        end
      end
      return symbol;
    end

    // DATA FRAMES, WITH TC1 PREEMPTING TC0
    meta.frame_symbols = 1'b1;
    // One TC1 frame at most inside each TC0 frame, so that AFCs are not held back.
    preempt = random.percent(preempt_percent);
    if (open_active == 2'b01 && open_phase[0] == PHASE_PAYLOAD && open_index[0] > 0 && !open_close[0]
        && !open_preempted && preempt_enable && preempt && (replay_ready(1'b1) || new_ready(1'b1))) begin
      open_frame(1'b1, replay_ready(1'b1));
      open_preempted = 1'b1;
    end
    cls = open_active[1];
    idle = random.percent(idle_inside_percent);
    if (open_phase[cls] == PHASE_PAYLOAD && !open_close[cls] && idle) begin
      return IDLE_SYMBOL;
    end
    return frame_symbol(cls);
  endfunction

  function automatic wire_cycle_t transmit_cycle();
    wire_cycle_t sent;
    symbol_t     symbol;
    sent = '0;
    sent.valid = 1'b1;
    if (!link_up) begin
      init_hold++;
      symbol = init_symbol(init_received && link_enable && init_hold > INIT_HOLD);
      for (int lane = 0; lane < LANES; lane++) begin
        sent.symbols[17*lane +: 17] = symbol;
      end
      if (init_broken && init_hold % 2 == 0) begin
        sent.symbols[17*(LANES-1) +: 17] = IDLE_SYMBOL;
      end
      damage_init(sent);
      return sent;
    end
    cycle_controls = 3'b000;
    if (control_q.size() > 0) begin
      cycle_controls[control_end == 1 ? 2 : control_end - 2] = 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      sent.symbols[17*lane +: 17] = next_symbol(lane, sent);
    end
    return sent;
  endfunction

  // LINK STATE
  function automatic void clear_parse();
    parse_open = 2'b00;
    parse_at_crc = 2'b00;
    parse_doomed = 2'b00;
    parse_preempting = 1'b0;
    control_kind = 0;
  endfunction

  function automatic void link_down();
    if (link_up) begin
      link_downs++;
      lost_frames += unacked_q[0].size() + unacked_q[1].size();
    end
    link_up = 1'b0;
    init_received = 1'b0;
    init_hold = 0;
    init_ready_sent = 0;
    init_ready_run = 0;
    init_clear_run = 0;
    for (int c = 0; c < 2; c++) begin
      unacked_q[c].delete();
      rx_waiting[c].delete();
      rx_used[c] = 0;
    end
    deliver_busy = 0;
    open_active = 2'b00;
    control_q.delete();
    burst_active = 1'b0;
    replay_pending = 2'b00;
    nac_pending = 1'b0;
    afc_pending = 2'b00;
    discarding = 2'b00;
    clear_parse();
  endfunction

  function automatic void link_come_up();
    link_up = 1'b1;
    link_ups++;
    frames_since_up = 0;
    init_damage = 1'b0;
    for (int c = 0; c < 2; c++) begin
      tx_next_seq[c] = '0;
      tx_sent[c] = '0;
      tx_credit[c] = '0;
      rx_expected[c] = '0;
      rx_delivered[c] = '0;
      replay_timer[c] = 0;
      accepted_length[c] = '{default: -1};
      credit_timer[c] = 0;
      accepted_since_afc[c] = 0;
    end
    afc_pending = 2'b11;
    discarding = 2'b00;
    clear_parse();
  endfunction

  // RECEIVING SIDE
  // An error starts its classes discarding, and the frames open in a class that starts are
  // dropped. It is a new error, which sends a NAC, unless all its classes were discarding.
  function automatic logic start_discarding(input logic [1:0] classes);
    logic fresh;
    fresh = (classes & ~discarding) != 2'b00;
    parse_doomed = parse_doomed | (parse_open & classes & ~discarding);
    discarding = discarding | classes;
    return fresh;
  endfunction

  function automatic logic error_nac(input logic [1:0] classes);
    logic fresh;
    fresh = start_discarding(classes);
    nac_pending = nac_pending | fresh;
    return fresh;
  endfunction

  // Framing errors count for both classes.
  function automatic void framing_error(input string what);
    framing_errors++;
    if (error_nac(2'b11)) begin
      block_error({"framing error: ", what});
    end
    clear_parse();
  endfunction

  function automatic void check_first_frames(input logic nac, input logic cls, input logic [4:0] seq,
                                             input logic [7:0] credit);
    frames_since_up++;
    if (frames_since_up <= 2) begin
      if (nac || cls != (frames_since_up == 1) || seq != 5'd31 || credit > 8'(RX_SLOTS)) begin
        block_error($sformatf("frame %0d after link up is not AFC TC%0d with number 31 and a credit of at most %0d",
                              frames_since_up, frames_since_up == 1, RX_SLOTS));
      end
      first_credit[cls] = credit;
    end
  endfunction

  function automatic void check_arrival(input logic cls, input int length);
    int matched;
    matched = match_expected(expect_q[cls], parse_data[cls], length);
    if (matched < 0) begin
      block_error($sformatf("TC%0d frame of %0d symbols accepted but it is not the next frame taken on nl_tx (%0d waiting)%s",
                            cls, length, expect_q[cls].size(), expect_q[cls].size() > 0
                            ? first_difference(expect_q[cls][0].frame, parse_data[cls], length) : ""));
      // A damaged copy of the head frame stands for it, so later frames are still judged.
      if (expect_q[cls].size() > 0 && int'(expect_q[cls][0].frame.len) == length) begin
        void'(expect_q[cls].pop_front());
      end
      return;
    end
    lost_frames += matched;
    repeat (matched + 1) begin
      void'(expect_q[cls].pop_front());
    end
  endfunction

  function automatic void log_frame(input logic cls, input logic [2:0] outcome);
    frame_record_t record;
    record.sof_cycle = parse_sof_cycle[cls];
    record.end_cycle = cycle - in_delay;
    record.sof_lane = parse_sof_lane[cls];
    record.end_lane = 3'(rx_lane);
    record.cls = cls;
    record.seq = parse_seq[cls];
    record.outcome = outcome;
    record.len = 8'(parse_count[cls]);
    record.preempting = cls && parse_preempting;
    record.discarding = discarding[cls];
    frame_log.push_back(record);
  endfunction

  // A frame sent again under an accepted number must carry the accepted payload. Numbers not
  // accepted since the link went up have nothing to compare.
  function automatic void check_copy(input logic cls);
    int length;
    int differs;
    length = accepted_length[cls][parse_seq[cls]];
    if (length < 0) begin
      return;
    end
    differs = -1;
    for (int k = 0; k < length && k < parse_count[cls] && differs < 0; k++) begin
      if (parse_data[cls][k] != accepted_data[cls][parse_seq[cls]][k]) begin
        differs = k;
      end
    end
    if (parse_count[cls] != length) begin
      block_error($sformatf("TC%0d frame %0d sent again with %0d payload symbols, %0d when it was accepted", cls,
                            parse_seq[cls], parse_count[cls], length), 1'b1);
    end else if (differs >= 0) begin
      block_error($sformatf("TC%0d frame %0d sent again with payload symbol %0d %h, %h when it was accepted", cls,
                            parse_seq[cls], differs, parse_data[cls][differs],
                            accepted_data[cls][parse_seq[cls]][differs]), 1'b1);
    end
  endfunction

  function automatic void end_frame(input logic cls, input logic [15:0] value);
    logic       good;
    logic       closure;
    logic [4:0] distance;
    data_ends++;
    parse_open[cls] = 1'b0;
    parse_at_crc[cls] = 1'b0;
    good = value == parse_crc[cls];
    closure = value == ~parse_crc[cls];
    check_first_frames(1'b0, cls, 5'd0, 8'd0);
    if (closure) begin
      closures++;
      empty_closures += parse_count[cls] == 0;
      parse_doomed[cls] = 1'b0;
      log_frame(cls, OUTCOME_CLOSURE);
      return;
    end

    // Every good copy of an accepted frame must be that frame, discarded copies included.
    distance = rx_expected[cls] - parse_seq[cls];
    if (good && distance >= 5'd1 && distance <= 5'd16) begin
      check_copy(cls);
    end
    if (parse_doomed[cls]) begin
      parse_doomed[cls] = 1'b0;
      crc_errors += !good;
      log_frame(cls, OUTCOME_DISCARDED);
      return;
    end
    // A bad CRC leaves the class unknown, so it counts for both.
    if (!good) begin
      crc_errors++;
      log_frame(cls, OUTCOME_CRC_ERROR);
      if (error_nac(2'b11)) begin
        block_error($sformatf("TC%0d frame %0d has a bad CRC %h, %h expected", cls, parse_seq[cls], value, parse_crc[cls]));
      end
      return;
    end
    if (parse_count[cls] == 0) begin
      framing_error("data frame with no payload");
      return;
    end

    if (distance == 5'd0 && rx_used[cls] < RX_SLOTS) begin
      rx_expected[cls]++;
      rx_used[cls]++;
      rx_waiting[cls].push_back(parse_count[cls]);
      accepted[cls]++;
      accepted_payload += parse_count[cls];
      accepted_since_afc[cls]++;
      if (accepted_since_afc[cls] >= (afc_threshold < 1 ? 1 : afc_threshold)) begin
        afc_pending[cls] = 1'b1;
      end
      check_arrival(cls, parse_count[cls]);
      accepted_length[cls][parse_seq[cls]] = parse_count[cls];
      accepted_data[cls][parse_seq[cls]] = parse_data[cls];
      log_frame(cls, OUTCOME_ACCEPTED);
      discarding[cls] = 1'b0;
    end else if (distance >= 5'd1 && distance <= 5'd16) begin
      duplicates[cls]++;
      afc_pending[cls] = 1'b1;
      log_frame(cls, OUTCOME_DUPLICATE);
      discarding[cls] = 1'b0;
    end else begin
      // A sequence error belongs to the class of its frame.
      sequence_errors++;
      log_frame(cls, OUTCOME_SEQUENCE_ERROR);
      if (error_nac(cls ? 2'b10 : 2'b01)) begin
        if (distance == 5'd0) begin
          block_error($sformatf("TC%0d frame %0d sent with no credit left", cls, parse_seq[cls]));
        end else begin
          block_error($sformatf("TC%0d frame %0d out of sequence, %0d expected", cls, parse_seq[cls], rx_expected[cls]));
        end
      end
    end
  endfunction

  function automatic void apply_afc(input logic cls, input logic [4:0] seq, input logic [15:0] credit_symbol);
    control_record_t record;
    logic [4:0]      oldest;
    logic [4:0]      count;
    logic [7:0]      credit;
    logic [7:0]      advance;
    record.cycle = cycle - in_delay;
    record.lane = 3'(rx_lane);
    record.nac = 1'b0;
    record.cls = cls;
    record.seq = seq;
    record.credit = credit_symbol[7:0];
    received_control_log.push_back(record);
    check_first_frames(1'b0, cls, seq, credit_symbol[7:0]);
    if (credit_symbol[15:8] != 8'h00) begin
      block_error("AFC credit symbol has bits 15:8 set");
    end

    oldest = unacked_q[cls].size() > 0 ? unacked_q[cls][0].seq : tx_next_seq[cls];
    count = seq + 5'd1 - oldest;
    if (int'(count) > unacked_q[cls].size()) begin
      block_error($sformatf("AFC TC%0d acknowledges frame %0d, which was not sent", cls, seq));
    end else if (count != 5'd0) begin
      repeat (int'(count)) begin
        acked_log.push_back(unacked_q[cls].pop_front().frame);
      end
      replay_index[cls] = replay_index[cls] > int'(count) ? replay_index[cls] - int'(count) : 0;
      replay_timer[cls] = 0;
    end

    credit = credit_symbol[7:0];
    advance = credit - tx_credit[cls];
    if (advance >= 8'd128) begin
      block_error($sformatf("AFC TC%0d credit %0d is behind the credit %0d already given", cls, credit, tx_credit[cls]));
    end else begin
      tx_credit[cls] = credit;
    end
  endfunction

  function automatic void end_control(input logic [15:0] value);
    control_record_t record;
    logic            good;
    good = value == control_crc;
    if (control_kind == 1 && rx_afc_fault[control_cls]) begin
      rx_afc_fault[control_cls] = 1'b0;
      rx_afc_fault_cycle = cycle - in_delay;
      grace_until = cycle + 200;
      good = 1'b0;
    end
    if (!good) begin
      crc_errors++;
      if (error_nac(2'b11)) begin
        block_error($sformatf("%s frame has a bad CRC", control_kind == 1 ? "AFC" : "NAC"));
      end
      control_kind = 0;
      return;
    end
    if (control_kind == 1) begin
      afc_ends[control_cls]++;
      apply_afc(control_cls, control_seq, control_credit);
    end else begin
      nac_ends++;
      check_first_frames(1'b1, 1'b0, 5'd0, 8'd0);
      nacs_received++;
      record = '0;
      record.cycle = cycle - in_delay;
      record.lane = 3'(rx_lane);
      record.nac = 1'b1;
      received_control_log.push_back(record);
      start_replay();
    end
    control_kind = 0;
  endfunction

  function automatic void check_fields(input symbol_t symbol);
    logic [11:0] fields;
    fields = symbol[11:0];
    case (symbol[15:12])
      KIND_IDLE, KIND_NAC: if (fields != 0) block_error($sformatf("symbol %h has fields set that must be zero", symbol));
      KIND_SOF: if (fields[10:0] != 0) block_error($sformatf("SOF %h has fields set that must be zero", symbol));
      KIND_EOF, KIND_AFC: if (fields[10:5] != 0) block_error($sformatf("symbol %h has fields set that must be zero", symbol));
      KIND_INIT: if (fields[11:1] != 0) block_error($sformatf("INIT %h has fields set that must be zero", symbol));
      default: ;
    endcase
  endfunction

  function automatic void receive_symbol(input symbol_t symbol);
    logic [3:0] kind;
    logic       cls;
    kind = symbol[15:12];
    cls = symbol[11];
    if (symbol[16]) begin
      check_fields(symbol);
    end

    if (is_kind(symbol, KIND_INIT)) begin
      if (!symbol[0]) begin
        framing_error("INIT with bit 0 clear among other symbols while the link is up");
      end
      return;
    end

    // CONTROL FRAME BODY
    if (control_kind != 0) begin
      if (symbol[16]) begin
        framing_error($sformatf("control symbol %h in the place of a credit or CRC symbol", symbol));
        return;
      end
      if (control_kind == 1 && control_position == 1) begin
        control_credit = symbol[15:0];
        control_crc = crc_step(control_crc, symbol[15:0]);
        control_position = 2;
      end else begin
        end_control(symbol[15:0]);
      end
      return;
    end

    // The CRC of a data frame follows its EOF directly.
    if (symbol[16] && parse_open != 2'b00 && parse_at_crc[parse_open[1]]) begin
      framing_error($sformatf("control symbol %h in the place of a CRC symbol", symbol));
      return;
    end

    // DATA SYMBOLS
    if (!symbol[16]) begin
      if (parse_open == 2'b00) begin
        framing_error("data symbol outside a frame");
      end else begin
        cls = parse_open[1];
        if (parse_at_crc[cls]) begin
          end_frame(cls, symbol[15:0]);
        end else if (parse_count[cls] >= PAYLOAD_MAX) begin
          framing_error("data frame with more than 144 payload symbols");
        end else begin
          parse_data[cls][parse_count[cls]] = symbol[15:0];
          parse_count[cls]++;
          parse_crc[cls] = crc_step(parse_crc[cls], symbol[15:0]);
        end
      end
      return;
    end

    // CONTROL SYMBOLS
    case (kind)
      KIND_IDLE: ;
      KIND_SOF: begin
        // A SOF that is a framing error still starts a new frame.
        if (!cls && parse_open != 2'b00) begin
          framing_error("SOF of TC0 while a frame is open");
        end else if (cls && parse_open[1]) begin
          framing_error("SOF of TC1 while a TC1 frame is open");
        end else if (cls && parse_open[0] && parse_preempted) begin
          framing_error("second SOF of TC1 inside one TC0 frame");
        end
        parse_open[cls] = 1'b1;
        parse_at_crc[cls] = 1'b0;
        parse_doomed[cls] = 1'b0;
        parse_count[cls] = 0;
        parse_crc[cls] = crc_step(16'hFFFF, symbol[15:0]);
        parse_sof_cycle[cls] = cycle - in_delay;
        parse_sof_lane[cls] = 3'(rx_lane);
        parse_preempting = cls && parse_open[0];
        parse_preempted = cls ? parse_preempted | parse_open[0] : 1'b0;
      end
      KIND_EOF: begin
        if (!parse_open[cls]) begin
          framing_error("EOF with no open frame of its class");
        end else if (!cls && parse_open[1]) begin
          framing_error("EOF of TC0 inside a TC1 frame");
        end else begin
          parse_seq[cls] = symbol[4:0];
          parse_at_crc[cls] = 1'b1;
          parse_crc[cls] = crc_step(parse_crc[cls], symbol[15:0]);
        end
      end
      // An AFC or NAC inside a data frame is a framing error, but is still applied if good.
      KIND_AFC, KIND_NAC: begin
        if (parse_open != 2'b00) begin
          framing_error("AFC or NAC while a data frame is open");
        end
        control_kind = kind == KIND_AFC ? 1 : 2;
        control_position = 1;
        control_crc = crc_step(16'hFFFF, symbol[15:0]);
        control_cls = cls;
        control_seq = symbol[4:0];
      end
      default: framing_error($sformatf("reserved kind %0d", kind));
    endcase
  endfunction

  function automatic void receive_cycle(input logic [LINK_BITS-1:0] symbols);
    int      init_lanes;
    int      ready_lanes;
    logic    all_ready;
    logic    all_clear;
    symbol_t symbol;
    init_lanes = 0;
    ready_lanes = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      symbol = symbols[17*lane +: 17];
      init_lanes += is_kind(symbol, KIND_INIT);
      ready_lanes += is_kind(symbol, KIND_INIT) && symbol[0];
    end
    all_ready = ready_lanes == LANES;
    all_clear = init_lanes == LANES && ready_lanes == 0;
    if (init_lanes != 0 && !all_ready && !all_clear) begin
      block_error("INIT symbols do not fill all eight lanes alike");
    end

    // The block holds bit 0 clear after going down, and leaves INIT only after two cycles with it set.
    if (all_clear) begin
      block_ready_cycles = 0;
    end
    if (all_ready && block_ready_cycles == 0 && block_clear_cycles < INIT_HOLD_SEEN) begin
      block_error($sformatf("INIT with bit 0 set after only %0d cycles of INIT with bit 0 clear, at least %0d expected",
                            block_clear_cycles, INIT_HOLD));
    end
    block_clear_cycles = all_clear ? block_clear_cycles + 1 : init_lanes != 0 ? block_clear_cycles : 0;
    block_ready_cycles += all_ready;
    if (all_ready && block_ready_cycles == 2) begin
      block_second_ready = cycle;
    end
    if (block_in_init && init_lanes == 0 && block_ready_cycles < 2) begin
      block_error($sformatf("link went up after %0d cycles of INIT with bit 0 set, two needed", block_ready_cycles));
    end else if (block_in_init && init_lanes == 0 && cycle - block_second_ready < INIT_TO_FRAMES) begin
      block_error($sformatf("first frames %0d cycles after the second cycle of INIT with bit 0 set, at least %0d expected",
                            cycle - block_second_ready, INIT_TO_FRAMES));
    end
    block_downs += !block_in_init && init_lanes != 0;
    block_in_init = init_lanes != 0;

    // LINK START-UP
    if (!link_up) begin
      init_received = init_received | (init_lanes == LANES && link_enable);
      init_ready_run = all_ready ? init_ready_run + 1 : 0;
      if (init_restart_due(init_lanes)) begin
        return;
      end
      if (init_ready_run >= 2 && init_ready_sent >= 2 && link_enable) begin
        link_come_up();
      end
      return;
    end

    // Two whole cycles of INIT with bit 0 clear take the link down, and a single one is a framing error.
    if (all_clear) begin
      init_clear_run++;
      if (init_clear_run >= 2) begin
        link_down();
      end
      return;
    end
    if (init_clear_run != 0) begin
      framing_error("one cycle of INIT with bit 0 clear while the link is up");
    end
    init_clear_run = 0;

    // One received payload symbol can be altered to make the far end send a NAC.
    data_ends = 0;
    nac_ends = 0;
    afc_ends = '{0, 0};
    for (int lane = 0; lane < LANES; lane++) begin
      symbol = symbols[17*lane +: 17];
      rx_lane = lane;
      if (rx_fault_request > 0 && !symbol[16] && parse_open != 2'b00 && !parse_at_crc[parse_open[1]]
          && (rx_fault_class < 0 || rx_fault_class == int'(parse_open[1]))) begin
        symbol[3] = ~symbol[3];
        rx_fault_request--;
      end
      receive_symbol(symbol);
    end
    if (data_ends > 2 || nac_ends > 1 || afc_ends[0] > 1 || afc_ends[1] > 1) begin
      block_error($sformatf("one cycle ends %0d data frames, %0d NACs and %0d and %0d AFCs", data_ends, nac_ends,
                            afc_ends[0], afc_ends[1]));
    end
  endfunction

  // DAMAGED START-UP
  function automatic logic init_ready_now();
    return init_received && link_enable && init_hold > INIT_HOLD;
  endfunction

  // Every second INIT cycle with bit 0 set loses one symbol, to INIT with bit 0 clear or to
  // IDLE, in a lane that moves on each time. The far end then never receives two clean cycles in
  // a row, while this end can still go up on its INIT cycles.
  function automatic void damage_init(inout wire_cycle_t sent);
    int lane;
    if (init_blank > 0) begin
      init_blank--;
      sent.symbols = {LANES{IDLE_SYMBOL}};
      return;
    end
    if (!init_damage || !init_ready_now()) begin
      return;
    end
    init_damage_cycles++;
    if (init_damage_cycles % 2 == 0) begin
      return;
    end
    lane = (init_damage_cycles / 2) % LANES;
    sent.symbols[17*lane +: 17] = (init_damage_cycles / 2) % 2 == 0 ? init_symbol(1'b0) : IDLE_SYMBOL;
    if (init_damage_first < 0) begin
      init_damage_first = cycle + 1 + out_delay;
    end
  endfunction

  // A link that is down and sends INIT with bit 0 set starts again after two valid cycles in a
  // row with no INIT symbol, since the far end is then up and sends no more INIT.
  function automatic logic init_restart_due(input int init_lanes);
    init_quiet_run = init_lanes == 0 && init_ready_now() ? init_quiet_run + 1 : 0;
    if (init_quiet_run < 2) begin
      return 1'b0;
    end
    init_quiet_run = 0;
    init_restarts++;
    link_down();
    return 1'b1;
  endfunction

  // TIMERS AND DELIVERY TO THE OWN NETWORK LAYER
  function automatic void tick();
    if (!link_up) begin
      return;
    end
    if (deliver_busy > 0) begin
      deliver_busy--;
      if (deliver_busy == 0) begin
        rx_used[deliver_class]--;
        rx_delivered[deliver_class]++;
      end
    end
    if (deliver_busy == 0) begin
      for (int c = 1; c >= 0; c--) begin
        if (!deliver_stall[c] && rx_waiting[c].size() > 0) begin
          deliver_class = c;
          deliver_busy = (rx_waiting[c].pop_front() + 7) / 8;
          break;
        end
      end
    end

    for (int c = 0; c < 2; c++) begin
      credit_timer[c]++;
      if (credit_timer[c] >= credit_timeout) begin
        afc_pending[c] = 1'b1;
      end
      if (unacked_q[c].size() > 0) begin
        replay_timer[c]++;
        if (replay_timer[c] >= replay_timeout) begin
          replay_timeouts++;
          start_replay();
        end
      end else begin
        replay_timer[c] = 0;
      end
    end
  endfunction

  // CYCLE
  wire_cycle_t next_cycle = '0;

  always @(posedge clk) begin
    wire_cycle_t now;
    wire_cycle_t sent;
    control_record_t record;
    logic        gap;
    cycle++;

    // A cycle is judged only if it left the block after its first reset, also when it comes
    // out of the delay line later.
    now = '0;
    now.valid = rx_valid && listen;
    now.symbols = rx_symbols;
    in_q.push_back(now);
    if (in_q.size() > in_delay) begin
      now = in_q.pop_front();
      if (now.valid) begin
        receive_cycle(now.symbols);
      end
    end

    tick();

    sent = '0;
    gap = random.percent(valid_gap_percent);
    if (!(link_up && gap)) begin
      sent = transmit_cycle();
    end
    if (drop_request && sent.frame_symbols) begin
      drop_request = 1'b0;
      sent = '0;
    end
    if (garble_lane >= 0 && sent.valid && sent.symbols[17*garble_lane +: 17] == sof_symbol(1'b0)) begin
      sent.symbols[17*garble_lane +: 17] = garble_into;
      garble_lane = -1;
      garble_cycle = cycle + 1 + out_delay;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (garble_tc1_skip >= 0 && sent.valid && sent.symbols[17*lane +: 17] == sof_symbol(1'b1)) begin
        if (garble_tc1_skip == 0) begin
          sent.symbols[17*lane +: 17] = garble_tc1_into;
          garble_cycle = cycle + 1 + out_delay;
        end
        garble_tc1_skip--;
      end
    end
    out_q.push_back(sent);
    sent = '0;
    if (out_q.size() > out_delay) begin
      sent = out_q.pop_front();
    end
    // INIT cycles count as sent once they leave for the wire.
    init_ready_sent += sent.valid && sent.symbols == {LANES{init_symbol(1'b1)}};
    for (int c = 0; c < 3; c++) begin
      if (c == 2 ? sent.nac_end : sent.afc_end[c]) begin
        record = '0;
        record.cycle = cycle + 1;
        record.nac = c == 2;
        record.cls = c == 1;
        record.seq = c == 2 ? 5'd0 : sent.afc_seqs[5*c +: 5];
        sent_control_log.push_back(record);
      end
    end
    next_cycle = sent;
  end

  // Inputs of the block change at the falling edge, away from its gated clocks.
  always @(negedge clk) begin
    tx_valid = next_cycle.valid;
    tx_symbols = next_cycle.symbols;
  end

endmodule
