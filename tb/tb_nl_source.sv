// Network-layer source on the transmit stream of the block.
module tb_nl_source
  import winkle_dl_tb_pkg::*;
(
  input  logic         clk,
  output logic         nl_tx_valid,
  input  logic         nl_tx_ready,
  output logic [127:0] nl_tx_data,
  output logic         nl_tx_sof,
  output logic         nl_tx_eof,
  output logic         nl_tx_class,
  output logic [2:0]   nl_tx_last,
  input  logic [1:0]   nl_tx_full
);

  typedef struct packed {
    frame_t     frame;
    logic [1:0] shape;
    logic [4:0] beats;
  } item_t;

  // SETTINGS
  int          gap_percent = 0;
  logic        honor_full = 1'b1;
  logic        in_reset = 1'b1;
  tb_random    random = new(32'h6a09_e667);

  // STATUS
  int          cycle = 0;
  int          errors = 0;
  item_t       item_q [2][$];
  frame_t      taken_log [$];
  int          taken [2] = '{0, 0};
  int          sof_cycle = -10;
  logic [1:0]  sof_full = 2'b00;
  logic        sof_class = 1'b0;
  logic        ready_before = 1'b0;
  logic        busy = 1'b0;
  logic        restart_request = 1'b0;
  item_t       current;
  int          beat = 0;
  int          last_class = 0;

  initial begin
    nl_tx_valid = 1'b0;
    nl_tx_data = '0;
    nl_tx_sof = 1'b0;
    nl_tx_eof = 1'b0;
    nl_tx_class = 1'b0;
    nl_tx_last = '0;
  end

  function automatic void error(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d source: %s", cycle, what);
    end
  endfunction

  // BENCH COMMANDS
  function automatic void send(input frame_t frame, input logic [1:0] shape, input int beats);
    item_t item;
    item.frame = frame;
    item.shape = shape;
    item.beats = 5'(shape == SHAPE_FRAME ? frame_beats(frame) : shape == SHAPE_LONG ? BEATS_MAX + 1 : beats);
    item_q[frame.cls].push_back(item);
  endfunction

  function automatic void send_frame(input frame_t frame);
    send(frame, SHAPE_FRAME, 0);
  endfunction

  // The frame in progress is offered again from its sof beat.
  function automatic void restart();
    restart_request = 1'b1;
  endfunction

  function automatic int queued(input logic cls);
    return item_q[cls].size() + (busy && current.frame.cls == cls);
  endfunction

  function automatic logic idle();
    return !busy && item_q[0].size() == 0 && item_q[1].size() == 0;
  endfunction

  // BEATS
  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic         sof;
    logic         eof;
    logic         cls;
    logic [2:0]   last;
  } beat_t;

  function automatic beat_t make_beat();
    beat_t       next;
    logic [15:0] value;
    int          index;
    int          length;
    length = int'(current.frame.len);
    next.valid = 1'b1;
    next.sof = beat == 0 && current.shape != SHAPE_STRAY;
    next.eof = beat == int'(current.beats) - 1 && current.shape inside {SHAPE_FRAME, SHAPE_LONG};
    // The class is read with sof only, and the last index with eof only, so other beats carry
    // random ones.
    next.cls = random.percent(50);
    next.last = 3'(random.next());
    if (beat == 0) begin
      next.cls = current.frame.cls;
    end
    if (current.shape == SHAPE_FRAME && beat == int'(current.beats) - 1) begin
      next.last = 3'((length - 1) % 8);
    end
    for (int k = 0; k < 8; k++) begin
      index = 8 * beat + k;
      value = 16'(random.next());
      if (index < length || current.shape != SHAPE_FRAME) begin
        value = payload_symbol(current.frame, index);
      end
      next.data[16*k +: 16] = value;
    end
    return next;
  endfunction

  function automatic logic pick_next();
    logic [1:0] open;
    int         cls;
    for (int c = 0; c < 2; c++) begin
      open[c] = item_q[c].size() > 0 && (!honor_full || !nl_tx_full[c]);
    end
    if (open == 2'b00) begin
      return 1'b0;
    end
    cls = open == 2'b11 ? 1 - last_class : open[1];
    current = item_q[cls].pop_front();
    last_class = cls;
    beat = 0;
    busy = 1'b1;
    return 1'b1;
  endfunction

  beat_t next_beat = '0;

  always @(posedge clk) begin
    logic  taken_now;
    logic  gap;
    beat_t offered;
    cycle++;
    taken_now = nl_tx_valid && nl_tx_ready;

    // READY CHECK
    if (!in_reset && ready_before && !nl_tx_ready && sof_cycle != cycle - 1) begin
      error($sformatf("nl_tx_ready fell in a cycle that does not follow a sof beat; last sof beat of TC%0d taken in cycle %0d with nl_tx_full %b, now %b",
                      sof_class, sof_cycle, sof_full, nl_tx_full));
    end
    ready_before = nl_tx_ready;

    // TAKEN BEAT
    if (taken_now && busy) begin
      if (nl_tx_sof) begin
        sof_cycle = cycle;
        sof_full = nl_tx_full;
        sof_class = nl_tx_class;
      end
      if (current.shape == SHAPE_FRAME && beat == int'(current.beats) - 1) begin
        taken_log.push_back(current.frame);
        taken[current.frame.cls]++;
      end
      beat++;
      busy = beat < int'(current.beats);
    end
    // NEXT BEAT
    // A beat once offered stays until it is taken.
    offered = '{valid: nl_tx_valid, data: nl_tx_data, sof: nl_tx_sof, eof: nl_tx_eof, cls: nl_tx_class, last: nl_tx_last};
    if (restart_request) begin
      restart_request = 1'b0;
      beat = 0;
      if (busy) begin
        offered = make_beat();
      end
    end else if (!nl_tx_valid || taken_now) begin
      if (!busy) begin
        void'(pick_next());
      end
      gap = random.percent(gap_percent);
      gap = gap && !in_reset;
      offered = busy && !gap ? make_beat() : '0;
    end
    next_beat = offered;
  end

  // Inputs of the block change at the falling edge, away from its gated clocks.
  always @(negedge clk) begin
    nl_tx_valid = next_beat.valid;
    nl_tx_data = next_beat.data;
    nl_tx_sof = next_beat.sof;
    nl_tx_eof = next_beat.eof;
    nl_tx_class = next_beat.cls;
    nl_tx_last = next_beat.last;
  end

endmodule
