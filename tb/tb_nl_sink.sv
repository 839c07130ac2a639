// Network-layer sink on the receive stream of the block, with its scoreboard.
module tb_nl_sink
  import winkle_dl_tb_pkg::*;
(
  input  logic         clk,
  input  logic         nl_rx_valid,
  output logic         nl_rx_ready,
  input  logic [127:0] nl_rx_data,
  input  logic         nl_rx_sof,
  input  logic         nl_rx_eof,
  input  logic         nl_rx_class,
  input  logic [2:0]   nl_rx_last,
  input  logic         nl_rx_bad
);

  typedef struct packed {
    int         cycle;
    logic       cls;
    logic [7:0] len;
  } delivery_t;

  typedef struct packed {
    logic         valid;
    logic [127:0] data;
    logic         sof;
    logic         eof;
    logic         cls;
    logic [2:0]   last;
  } beat_t;

  // SETTINGS
  int          ready_percent = 100;
  logic        stall = 1'b0;
  logic        in_reset = 1'b1;
  logic        checking = 1'b0;
  tb_random    random = new(32'hbb67_ae85);

  // STATUS
  int          cycle = 0;
  int          errors = 0;
  int          delivered [2] = '{0, 0};
  longint      delivered_payload = 0;
  int          lost_frames = 0;
  expect_t     expect_q [2][$];
  delivery_t   delivery_log [$];
  logic        open = 1'b0;
  logic        open_class;
  int          count = 0;
  int          sof_cycle;
  logic [15:0] data [PAYLOAD_MAX];
  beat_t       held;

  initial begin
    nl_rx_ready = 1'b0;
    held = '0;
  end

  function automatic void error(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d sink: block output on nl_rx: %s", cycle, what);
    end
  endfunction

  // BENCH COMMANDS
  function automatic void expect_frame(input frame_t frame);
    expect_t entry;
    entry.frame = frame;
    entry.lossy = 1'b0;
    expect_q[frame.cls].push_back(entry);
  endfunction

  // Frames that the block has acknowledged are in its receive buffer and stay owed.
  logic acknowledged [frame_t];

  function automatic void acknowledge(input frame_t frame);
    acknowledged[frame] = 1'b1;
  endfunction

  function automatic void mark_lossy();
    for (int c = 0; c < 2; c++) begin
      foreach (expect_q[c][i]) begin
        expect_q[c][i].lossy = !acknowledged.exists(expect_q[c][i].frame);
      end
    end
  endfunction

  // A link reset clears the receive buffer, so no earlier frame may come out after it.
  function automatic void forget();
    expect_q[0].delete();
    expect_q[1].delete();
    acknowledged.delete();
  endfunction

  // A link reset ends the stream without an eof beat.
  function automatic void link_reset();
    open = 1'b0;
    held = '0;
  endfunction

  function automatic int waiting(input logic cls);
    int count_strict;
    count_strict = 0;
    foreach (expect_q[cls][i]) begin
      count_strict += !expect_q[cls][i].lossy;
    end
    return count_strict;
  endfunction

  // FRAME CHECK
  function automatic void finish_frame();
    delivery_t record;
    int        matched;
    matched = match_expected(expect_q[open_class], data, count);
    if (matched < 0) begin
      error($sformatf("TC%0d frame of %0d symbols is not the next frame sent by the peer (%0d waiting)%s",
                      open_class, count, expect_q[open_class].size(), expect_q[open_class].size() > 0
                      ? first_difference(expect_q[open_class][0].frame, data, count) : ""));
      // A damaged copy of the head frame stands for it, so later frames are still judged.
      if (expect_q[open_class].size() > 0 && int'(expect_q[open_class][0].frame.len) == count) begin
        void'(expect_q[open_class].pop_front());
      end
    end else begin
      lost_frames += matched;
      repeat (matched + 1) begin
        acknowledged.delete(expect_q[open_class].pop_front().frame);
      end
    end
    delivered[open_class]++;
    delivered_payload += count;
    record.cycle = sof_cycle;
    record.cls = open_class;
    record.len = 8'(count);
    delivery_log.push_back(record);
    open = 1'b0;
  endfunction

  function automatic void take_beat();
    int          symbols;
    logic [15:0] value;
    if (nl_rx_sof) begin
      if (open) begin
        error("sof beat inside a frame");
      end
      open = 1'b1;
      open_class = nl_rx_class;
      count = 0;
      sof_cycle = cycle;
    end else if (!open) begin
      error("beat without sof outside a frame");
      return;
    end
    if (nl_rx_class != open_class) begin
      error("nl_rx_class changed inside a frame");
    end
    if (nl_rx_bad) begin
      error("nl_rx_bad set in the base revision");
    end
    symbols = nl_rx_eof ? int'(nl_rx_last) + 1 : 8;
    for (int k = 0; k < 8; k++) begin
      value = nl_rx_data[16*k +: 16];
      if (k >= symbols) begin
        if (value != 16'h0000) begin
          error($sformatf("symbol %0d after nl_rx_last is %h, not zero", k, value));
        end
      end else if (count >= PAYLOAD_MAX) begin
        error("frame longer than 144 symbols");
      end else begin
        data[count] = value;
        count++;
      end
    end
    if (nl_rx_eof) begin
      finish_frame();
    end
  endfunction

  logic next_ready = 1'b0;

  always @(posedge clk) begin
    beat_t now;
    logic  ready;
    cycle++;
    now.valid = nl_rx_valid;
    now.data = nl_rx_data;
    now.sof = nl_rx_sof;
    now.eof = nl_rx_eof;
    now.cls = nl_rx_class;
    now.last = nl_rx_last;

    if (checking && !in_reset) begin
      if (held.valid && now != held) begin
        error("outputs changed while nl_rx_valid was high and nl_rx_ready low");
      end
      if (nl_rx_valid && nl_rx_ready) begin
        take_beat();
      end
    end
    held = nl_rx_valid && !nl_rx_ready ? now : '0;

    ready = random.percent(ready_percent);
    next_ready = !stall && ready;
  end

  // Inputs of the block change at the falling edge, away from its gated clocks.
  always @(negedge clk) begin
    nl_rx_ready = next_ready;
  end

endmodule
