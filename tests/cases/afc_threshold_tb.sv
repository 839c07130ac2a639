// Testbench of winkle_dl built with 13 replay frames, for AFC_THRESHOLD values above 8.
module afc_threshold_tb;
  import winkle_dl_tb_pkg::*;

  localparam int BUILT_FRAMES = 13;

  // CLOCKS AND RESETS
  logic dl_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic dl_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // cfg_clk toggles on every dl_clk rising edge, so it rises on every second one.
  initial begin
    forever begin
      #0.4444445;
      dl_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.4444445;
      dl_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #0.5;
      fab_clk = ~fab_clk;
    end
  end

  // PORTS
  logic                 pa_tx_valid;
  logic [LINK_BITS-1:0] pa_tx_symbols;
  logic                 pa_rx_valid;
  logic [LINK_BITS-1:0] pa_rx_symbols;
  logic                 nl_tx_valid;
  logic                 nl_tx_ready;
  logic [127:0]         nl_tx_data;
  logic                 nl_tx_sof;
  logic                 nl_tx_eof;
  logic                 nl_tx_class;
  logic [2:0]           nl_tx_last;
  logic [1:0]           nl_tx_full;
  logic                 nl_rx_valid;
  logic                 nl_rx_ready;
  logic [127:0]         nl_rx_data;
  logic                 nl_rx_sof;
  logic                 nl_rx_eof;
  logic                 nl_rx_class;
  logic [2:0]           nl_rx_last;
  logic                 nl_rx_bad;
  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [11:0]          axi_awaddr;
  logic [2:0]           axi_awprot;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [31:0]          axi_wdata;
  logic [3:0]           axi_wstrb;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [1:0]           axi_bresp;
  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [11:0]          axi_araddr;
  logic [2:0]           axi_arprot;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 irq_event;
  logic                 irq_fatal;
  logic                 pt_in_valid = 1'b0;
  logic [255:0]         pt_in_data = '0;
  logic [31:0]          pt_in_side = '0;
  logic                 pt_out_valid;
  logic [255:0]         pt_out_data;
  logic [31:0]          pt_out_side;
  logic                 scan_en = 1'b0;
  logic                 scan_mode = 1'b0;
  logic [23:0]          scan_in = '0;
  logic [23:0]          scan_out;

  winkle_dl #(
    .REPLAY_FRAMES (BUILT_FRAMES)
  ) dut (.*);

  // OUTPUTS AS SEEN BY THE BENCH
  // Sampled at the falling edge, as in the project's testbench.
  logic                 seen_pa_tx_valid;
  logic [LINK_BITS-1:0] seen_pa_tx_symbols;
  logic                 seen_nl_tx_ready;
  logic [1:0]           seen_nl_tx_full;
  logic                 seen_nl_rx_valid;
  logic [127:0]         seen_nl_rx_data;
  logic                 seen_nl_rx_sof;
  logic                 seen_nl_rx_eof;
  logic                 seen_nl_rx_class;
  logic [2:0]           seen_nl_rx_last;
  logic                 seen_nl_rx_bad;
  logic                 seen_axi_awready;
  logic                 seen_axi_wready;
  logic                 seen_axi_bvalid;
  logic [1:0]           seen_axi_bresp;
  logic                 seen_axi_arready;
  logic                 seen_axi_rvalid;
  logic [31:0]          seen_axi_rdata;
  logic [1:0]           seen_axi_rresp;

  always @(negedge dl_clk) begin
    seen_pa_tx_valid = pa_tx_valid;
    seen_pa_tx_symbols = pa_tx_symbols;
    seen_nl_tx_ready = nl_tx_ready;
    seen_nl_tx_full = nl_tx_full;
    seen_nl_rx_valid = nl_rx_valid;
    seen_nl_rx_data = nl_rx_data;
    seen_nl_rx_sof = nl_rx_sof;
    seen_nl_rx_eof = nl_rx_eof;
    seen_nl_rx_class = nl_rx_class;
    seen_nl_rx_last = nl_rx_last;
    seen_nl_rx_bad = nl_rx_bad;
  end

  always @(negedge cfg_clk) begin
    seen_axi_awready = axi_awready;
    seen_axi_wready = axi_wready;
    seen_axi_bvalid = axi_bvalid;
    seen_axi_bresp = axi_bresp;
    seen_axi_arready = axi_arready;
    seen_axi_rvalid = axi_rvalid;
    seen_axi_rdata = axi_rdata;
    seen_axi_rresp = axi_rresp;
  end

  // MODELS
  // The peer is built like a block of 8 replay frames, so it has at most 8 frames in flight.
  tb_peer_link #(
    .NAME ("peer")
  ) peer (
    .clk        (dl_clk),
    .tx_valid   (pa_rx_valid),
    .tx_symbols (pa_rx_symbols),
    .rx_valid   (seen_pa_tx_valid),
    .rx_symbols (seen_pa_tx_symbols)
  );

  tb_nl_source source (
    .clk         (dl_clk),
    .nl_tx_ready (seen_nl_tx_ready),
    .nl_tx_full  (seen_nl_tx_full),
    .*
  );

  tb_nl_sink sink (
    .clk         (dl_clk),
    .nl_rx_valid (seen_nl_rx_valid),
    .nl_rx_data  (seen_nl_rx_data),
    .nl_rx_sof   (seen_nl_rx_sof),
    .nl_rx_eof   (seen_nl_rx_eof),
    .nl_rx_class (seen_nl_rx_class),
    .nl_rx_last  (seen_nl_rx_last),
    .nl_rx_bad   (seen_nl_rx_bad),
    .*
  );

  tb_axi_master axi (
    .clk         (cfg_clk),
    .axi_awready (seen_axi_awready),
    .axi_wready  (seen_axi_wready),
    .axi_bvalid  (seen_axi_bvalid),
    .axi_bresp   (seen_axi_bresp),
    .axi_arready (seen_axi_arready),
    .axi_rvalid  (seen_axi_rvalid),
    .axi_rdata   (seen_axi_rdata),
    .axi_rresp   (seen_axi_rresp),
    .*
  );

  // RUN STATE
  int cycle = 0;
  int errors = 0;
  int next_id = 0;

  function automatic void error(input string what);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  // Registers see a reset one edge after the two-flop synchronizer, as in the project's testbench.
  logic [1:0] dl_sync = 2'b00;
  logic       dl_flops_reset = 1'b1;
  logic [1:0] cfg_sync = 2'b00;
  logic       cfg_flops_reset = 1'b1;

  always @(posedge dl_clk) begin
    cycle++;
    dl_flops_reset = !dl_sync[1];
    dl_sync = {dl_sync[0], dl_rst_n};
    while (source.taken_log.size() > 0) begin
      peer.expect_frame(source.taken_log.pop_front());
    end
    while (peer.taken_log.size() > 0) begin
      sink.expect_frame(peer.taken_log.pop_front());
    end
    while (peer.acked_log.size() > 0) begin
      sink.acknowledge(peer.acked_log.pop_front());
    end
  end

  always @(posedge cfg_clk) begin
    cfg_flops_reset = !cfg_sync[1];
    cfg_sync = {cfg_sync[0], cfg_rst_n};
  end

  always @(negedge dl_clk) begin
    source.in_reset = dl_flops_reset;
    sink.in_reset = dl_flops_reset;
    sink.checking = !dl_flops_reset;
    peer.listen = !dl_flops_reset;
  end

  always @(negedge cfg_clk) begin
    axi.in_reset = cfg_flops_reset;
    axi.checking = !cfg_flops_reset;
  end

  // TASKS
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge dl_clk);
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    axi.write(address, value, 4'hF, 0, response);
    if (response != RESP_OKAY) begin
      error($sformatf("write of %03h answered %0d", address, response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic [1:0]  response;
    axi.read(address, value, response);
    if (response != RESP_OKAY || value !== expected) begin
      error($sformatf("register %03h (%s) reads %08h, %08h expected", address, what, value, expected));
    end
  endtask

  function automatic void peer_frame(input int length);
    frame_t frame;
    frame.stream = 1'b1;
    frame.cls = 1'b0;
    frame.id = 22'(next_id);
    frame.len = 8'(length);
    next_id++;
    peer.send_frame(frame);
  endfunction

  // AFCs of the block for TC0 after a cycle: how many, and the number the first acknowledges.
  function automatic void block_afcs(input int after, output int count, output logic [4:0] first_seq);
    count = 0;
    first_seq = '0;
    foreach (peer.received_control_log[i]) begin
      if (!peer.received_control_log[i].nac && !peer.received_control_log[i].cls
          && peer.received_control_log[i].cycle > after) begin
        if (count == 0) begin
          first_seq = peer.received_control_log[i].seq;
        end
        count++;
      end
    end
  endfunction

  // Frames sent one at a time; the block's AFC must follow the eighth frame and no earlier one.
  task automatic one_at_a_time(input int value);
    int         count;
    logic [4:0] afc_seq;
    logic [4:0] first;
    int         start;
    for (int i = 0; i < REPLAY_FRAMES; i++) begin
      first = peer.tx_next_seq[0];
      start = cycle;
      peer.received_control_log.delete();
      peer_frame(16);
      wait_cycles(60);
      block_afcs(start, count, afc_seq);
      if (i == REPLAY_FRAMES - 1) begin
        if (count != 1 || afc_seq != first) begin
          error($sformatf("AFC_THRESHOLD %0d: %0d AFCs after frame %0d of TC0, one acknowledging it expected", value,
                          count, i + 1));
        end
      end else if (count != 0) begin
        error($sformatf("AFC_THRESHOLD %0d: AFC of TC0 after only %0d frames", value, i + 1));
      end
    end
  endtask

  // Frames queued at once: the peer stops with 8 in flight, so an AFC must come after 8.
  task automatic back_to_back(input int value);
    int start;
    int accepted;
    accepted = sink.delivered[0];
    repeat (3 * REPLAY_FRAMES) begin
      peer_frame(16);
    end
    start = cycle;
    while (!(peer.idle() && sink.waiting(1'b0) == 0) && cycle - start < 1500) begin
      @(negedge dl_clk);
    end
    if (sink.delivered[0] - accepted != 3 * REPLAY_FRAMES) begin
      error($sformatf("AFC_THRESHOLD %0d: %0d of %0d TC0 frames delivered in %0d cycles, the peer waits for an AFC",
                      value, sink.delivered[0] - accepted, 3 * REPLAY_FRAMES, cycle - start));
    end
  endtask

  // RUN
  initial begin
    int total;
    $display("run afc_threshold, REPLAY_FRAMES %0d", BUILT_FRAMES);
    wait_cycles(20);
    dl_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    while (!(peer.link_up && peer.frames_since_up >= 2) && cycle < 3000) begin
      @(negedge dl_clk);
    end
    if (!peer.link_up) begin
      error("the link did not come up");
    end

    // Only the threshold sends AFCs once the credit timer has restarted at its new value.
    reg_write(REG_CREDIT_TIMEOUT, 32'h0000_7FFF);
    wait_cycles(200);
    for (int value = 9; value <= 15; value++) begin
      reg_write(REG_AFC_THRESHOLD, 32'(value));
      reg_expect(REG_AFC_THRESHOLD, 32'(value), "AFC_THRESHOLD reads back as written");
      wait_cycles(20);
      one_at_a_time(value);
      back_to_back(value);
      wait_cycles(100);
    end

    total = errors + peer.errors + source.errors + sink.errors + axi.errors;
    $display("run afc_threshold: %0d cycles, frames from the peer %0d, errors %0d", cycle, sink.delivered[0], total);
    if (total == 0) begin
      $display("AFC THRESHOLD PASS");
    end else begin
      $display("AFC THRESHOLD FAIL");
    end
    $finish;
  end

endmodule
