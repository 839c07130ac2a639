// Self-checking testbench of winkle_dl against a peer link model.
module winkle_dl_tb;
  import winkle_dl_tb_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns = 0.888889;
  logic dl_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic dl_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // PHY ADAPTER
  logic                 pa_tx_valid;
  logic [LINK_BITS-1:0] pa_tx_symbols;
  logic                 pa_rx_valid;
  logic [LINK_BITS-1:0] pa_rx_symbols;

  // NETWORK LAYER
  logic         nl_tx_valid;
  logic         nl_tx_ready;
  logic [127:0] nl_tx_data;
  logic         nl_tx_sof;
  logic         nl_tx_eof;
  logic         nl_tx_class;
  logic [2:0]   nl_tx_last;
  logic [1:0]   nl_tx_full;
  logic         nl_rx_valid;
  logic         nl_rx_ready;
  logic [127:0] nl_rx_data;
  logic         nl_rx_sof;
  logic         nl_rx_eof;
  logic         nl_rx_class;
  logic [2:0]   nl_rx_last;
  logic         nl_rx_bad;

  // AXI4-LITE AND INTERRUPTS
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        irq_event;
  logic        irq_fatal;

  // PASS-THROUGH AND SCAN
  logic         pt_in_valid;
  logic [255:0] pt_in_data;
  logic [31:0]  pt_in_side;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic [31:0]  pt_out_side;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  winkle_dl dut (.*);

  // OUTPUTS AS SEEN BY THE BENCH
  // Outputs are sampled at the falling edge of their clock, so that the units of the bench
  // never depend on the order in which the simulator runs the block's clocked logic.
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
  logic                 seen_irq_event;
  logic                 seen_irq_fatal;
  logic                 seen_pt_out_valid;
  logic [255:0]         seen_pt_out_data;
  logic [31:0]          seen_pt_out_side;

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
    seen_irq_event = irq_event;
    seen_irq_fatal = irq_fatal;
  end

  always @(negedge fab_clk) begin
    seen_pt_out_valid = pt_out_valid;
    seen_pt_out_data = pt_out_data;
    seen_pt_out_side = pt_out_side;
  end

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

  tb_pass_through_check pass_through (
    .clk          (fab_clk),
    .rst_n        (fab_rst_n),
    .pt_out_valid (seen_pt_out_valid),
    .pt_out_data  (seen_pt_out_data),
    .pt_out_side  (seen_pt_out_side),
    .*
  );

  // RUN STATE
  string       test = "workload";
  int          seed = 1;
  tb_random    random = new(32'h9e37_79b9);
  int          cycle = 0;
  int          errors = 0;
  int          watchdog_cycles = 20000;
  int          watchdog_start = 0;     // cycle at which the test that follows (+then) began
  int          next_id [2][2] = '{'{0, 0}, '{0, 0}};
  int          nac_worst = -1000;
  int          afc_worst = -1000;
  real         payload_gbps = -1.0;
  int          crc_errors_sent = 0;
  int          crc_errors_extra = 0;
  logic [31:0] irq_required = 32'h0000_0001;
  logic [31:0] irq_allowed = 32'h0000_0001;
  logic        counters_exact = 1'b1;
  logic        afc_credit_exact = 1'b1;

  function automatic void phase(input string what);
    $display("cycle %0d: %s", cycle, what);
  endfunction

  function automatic void error(input string what);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  logic [2:0] failing = 3'b000;

  function automatic void report_once(input int check, input logic failed, input string what);
    if (failed && !failing[check]) begin
      error(what);
    end
    failing[check] = failed;
  endfunction

  // CLOCK GENERATION
  // cfg_clk toggles on every dl_clk rising edge, so it rises on every second one.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      dl_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      dl_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #0.5;
      fab_clk = ~fab_clk;
    end
  end

  // RESET MODELS
  // Registers see a reset one edge after the two-flop synchronizer, and
  // registered outputs show it one edge later.
  logic [1:0] dl_sync = 2'b00;
  logic       dl_flops_reset = 1'b1;
  logic       dl_outputs_reset = 1'b1;
  logic       dl_checking = 1'b0;
  int         dl_release_cycle = 0;
  logic [1:0] cfg_sync = 2'b00;
  logic       cfg_flops_reset = 1'b1;
  logic       cfg_outputs_reset = 1'b1;
  logic       cfg_checking = 1'b0;

  always @(posedge dl_clk) begin
    logic was_reset;
    cycle++;
    if (cycle - watchdog_start > watchdog_cycles) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      finish_run();
    end

    was_reset = dl_outputs_reset;
    dl_outputs_reset = dl_flops_reset;
    dl_flops_reset = !dl_sync[1];
    dl_sync = {dl_sync[0], dl_rst_n};
    if (was_reset && !dl_outputs_reset) begin
      dl_checking = 1'b1;
      dl_release_cycle = cycle;
    end
    // Each check reports the first cycle of a run of failing cycles.
    if (dl_checking) begin
      report_once(0, dl_outputs_reset && (seen_pa_tx_valid || seen_nl_tx_ready || seen_nl_rx_valid),
                  "pa_tx_valid, nl_tx_ready or nl_rx_valid is high while the link domain is in reset");
      report_once(1, !dl_outputs_reset && seen_pa_tx_valid !== 1'b1, "pa_tx_valid is low outside a link reset");
      if (was_reset && !dl_outputs_reset && seen_nl_tx_ready !== 1'b1) begin
        error("nl_tx_ready is not high at the fourth edge after dl_rst_n rises");
      end
    end
  end

  always @(posedge cfg_clk) begin
    logic was_reset;
    was_reset = cfg_outputs_reset;
    cfg_outputs_reset = cfg_flops_reset;
    cfg_flops_reset = !cfg_sync[1];
    cfg_sync = {cfg_sync[0], cfg_rst_n};
    if (was_reset && !cfg_outputs_reset) begin
      cfg_checking = 1'b1;
    end
    if (cfg_checking) begin
      report_once(2, cfg_outputs_reset && (seen_irq_event || seen_irq_fatal),
                  "irq_event or irq_fatal is high while the configuration domain is in reset");
    end
  end

  // Flags for the next edge are set at the falling edge, so that no unit reads them in a race.
  always @(negedge dl_clk) begin
    if (dl_flops_reset && !source.in_reset && dl_checking) begin
      peer.mark_lossy();
      sink.forget();
      sink.link_reset();
      source.restart();
    end
    source.in_reset = dl_flops_reset;
    sink.in_reset = dl_flops_reset;
    sink.checking = dl_checking;
    peer.listen = dl_checking;
  end

  always @(negedge cfg_clk) begin
    axi.in_reset = cfg_flops_reset;
    axi.checking = cfg_checking;
  end

  // SCOREBOARD FEED
  int link_downs_seen = 0;

  always @(posedge dl_clk) begin
    while (source.taken_log.size() > 0) begin
      peer.expect_frame(source.taken_log.pop_front());
    end
    while (peer.taken_log.size() > 0) begin
      sink.expect_frame(peer.taken_log.pop_front());
    end
    while (peer.acked_log.size() > 0) begin
      sink.acknowledge(peer.acked_log.pop_front());
    end
    // Either end going down may drop the frames in flight.
    if (peer.link_downs + peer.block_downs != link_downs_seen) begin
      link_downs_seen = peer.link_downs + peer.block_downs;
      peer.mark_lossy();
      sink.mark_lossy();
    end
  end

  // FRAMES
  function automatic frame_t make_frame(input logic stream, input logic cls, input int length);
    frame_t frame;
    frame.stream = stream;
    frame.cls = cls;
    frame.id = 22'(next_id[stream][cls]);
    frame.len = 8'(length);
    next_id[stream][cls]++;
    return frame;
  endfunction

  // Frames that enter the block on nl_tx and leave on pa_tx.
  function automatic void block_frame(input logic cls, input int length);
    source.send_frame(make_frame(1'b0, cls, length));
  endfunction

  // Frames that the peer sends into pa_rx.
  function automatic void peer_frame(input logic cls, input int length);
    peer.send_frame(make_frame(1'b1, cls, length));
  endfunction

  function automatic int peer_waiting(input logic cls);
    int count;
    count = 0;
    foreach (peer.expect_q[cls][i]) begin
      count += !peer.expect_q[cls][i].lossy;
    end
    return count;
  endfunction

  // The peer must hold credit for count new frames of the class before a burst.
  task automatic wait_peer_credit(input logic cls, input int count, input string where);
    int start;
    start = cycle;
    while (int'(8'(peer.tx_credit[cls] - peer.tx_sent[cls])) < count && cycle - start < 500) begin
      @(negedge dl_clk);
    end
    if (int'(8'(peer.tx_credit[cls] - peer.tx_sent[cls])) < count) begin
      error($sformatf("%s: bench fault, the peer holds credit for %0d TC%0d frames, %0d needed", where,
                      8'(peer.tx_credit[cls] - peer.tx_sent[cls]), cls, count));
    end
  endtask

  // TRAFFIC
  logic       traffic_on = 1'b0;
  logic [1:0] traffic_block = 2'b11;
  logic [1:0] traffic_peer = 2'b11;
  int         traffic_length_min = PAYLOAD_MAX;
  int         traffic_length_max = PAYLOAD_MAX;
  int         traffic_depth = 3;
  int         traffic_percent = 100;

  // The peer sends new TC1 frames before new TC0 frames, so its classes are fed in turn.
  logic peer_class = 1'b0;

  always @(negedge dl_clk) begin
    logic offer;
    int   length;
    if (traffic_on) begin
      for (int c = 0; c < 2; c++) begin
        offer = random.percent(traffic_percent);
        length = random.range(traffic_length_min, traffic_length_max);
        if (traffic_block[c] && source.queued(c[0]) < traffic_depth && offer) begin
          block_frame(c[0], length);
        end
      end
      offer = random.percent(traffic_percent);
      length = random.range(traffic_length_min, traffic_length_max);
      if (traffic_peer != 2'b00 && peer.source_q[0].size() + peer.source_q[1].size() < traffic_depth && offer) begin
        peer_class = traffic_peer == 2'b11 ? !peer_class : traffic_peer[1];
        peer_frame(peer_class, length);
      end
    end
  end

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge dl_clk);
    end
  endtask

  // Waits for the link to come up after link_ups_before earlier link-ups seen by the peer.
  task automatic wait_link_up(input int link_ups_before);
    int start;
    start = cycle;
    while (!(peer.link_ups > link_ups_before && peer.link_up && peer.frames_since_up >= 2) && cycle - start < 3000) begin
      @(negedge dl_clk);
    end
    if (peer.link_ups <= link_ups_before || !peer.link_up) begin
      error("the link did not come up: no two cycles of INIT with bit 0 set seen on pa_tx after the peer sent its own");
    end else if (peer.frames_since_up < 2) begin
      error("no AFC of each class seen on pa_tx after the link went up");
    end
  endtask

  function automatic logic drained();
    return source.idle() && peer.idle() && sink.waiting(1'b0) == 0 && sink.waiting(1'b1) == 0
           && peer_waiting(1'b0) == 0 && peer_waiting(1'b1) == 0 && !source.nl_tx_valid;
  endfunction

  task automatic wait_drained(input int limit, input string where);
    int start;
    start = cycle;
    while (!drained() && cycle - start < limit) begin
      @(negedge dl_clk);
    end
    if (!drained()) begin
      error($sformatf("%s: traffic did not drain in %0d cycles: nl_tx queued %0d/%0d, peer unacked %0d/%0d, to peer %0d/%0d, to nl_rx %0d/%0d",
                      where, limit, source.queued(1'b0), source.queued(1'b1), peer.unacked_q[0].size(),
                      peer.unacked_q[1].size(), peer_waiting(1'b0), peer_waiting(1'b1), sink.waiting(1'b0),
                      sink.waiting(1'b1)));
      $display("  nl_tx_valid %b nl_tx_ready %b nl_tx_full %b, frames taken %0d/%0d", nl_tx_valid, nl_tx_ready, nl_tx_full,
               source.taken[0], source.taken[1]);
    end
  endtask

  // REGISTERS
  // Address bits 1:0 are ignored.
  function automatic logic mapped(input logic [11:0] address);
    return {address[11:2], 2'b00} inside {REG_ID, REG_CONTROL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE,
                                          REG_REPLAY_TIMEOUT, REG_CREDIT_TIMEOUT, REG_AFC_THRESHOLD,
                                          REG_REPLAY_LIMIT, REG_TX_FRAMES_TC0, REG_TX_FRAMES_TC1,
                                          REG_RX_FRAMES_TC0, REG_RX_FRAMES_TC1, REG_NAC_RECEIVED, REG_NAC_SENT,
                                          REG_CRC_ERRORS, REG_REPLAYS};
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    axi.write(address, value, 4'hF, random.range(0, 2), response);
    if (response != (mapped(address) ? RESP_OKAY : RESP_SLVERR)) begin
      error($sformatf("write of %03h answered %0d", address, response));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi.read(address, value, response);
    if (response != (mapped(address) ? RESP_OKAY : RESP_SLVERR)) begin
      error($sformatf("read of %03h answered %0d", address, response));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      error($sformatf("register %03h (%s) reads %08h, %08h expected", address, what, value, expected));
    end
  endtask

  task automatic irq_clear();
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
  endtask

  // START AND END OF A RUN
  task automatic start_run();
    fab_rst_n = 1'b0;
    wait_cycles(20);
    dl_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    wait_link_up(0);
  endtask

  // Registers, counters and the last AFCs are checked once the link is quiet.
  task automatic check_quiet_link();
    logic [31:0] value;
    logic [31:0] counts [8];
    logic [11:0] counters [8];
    counters = '{REG_TX_FRAMES_TC0, REG_TX_FRAMES_TC1, REG_RX_FRAMES_TC0, REG_RX_FRAMES_TC1, REG_NAC_RECEIVED,
                 REG_NAC_SENT, REG_CRC_ERRORS, REG_REPLAYS};
    wait_cycles(300);
    for (int i = 0; i < 8; i++) begin
      reg_read(counters[i], counts[i]);
    end
    if (counters_exact) begin
      for (int c = 0; c < 2; c++) begin
        if (counts[c] != 32'(peer.accepted[c])) begin
          error($sformatf("TX_FRAMES_TC%0d is %0d, but the peer accepted %0d new frames", c, counts[c], peer.accepted[c]));
        end
        if (counts[2 + c] != 32'(sink.delivered[c])) begin
          error($sformatf("RX_FRAMES_TC%0d is %0d, but nl_rx delivered %0d frames", c, counts[2 + c], sink.delivered[c]));
        end
      end
      if (counts[4] != 32'(peer.nacs_sent)) begin
        error($sformatf("NAC_RECEIVED is %0d, but the peer sent %0d NACs", counts[4], peer.nacs_sent));
      end
      if (counts[5] != 32'(peer.nacs_received)) begin
        error($sformatf("NAC_SENT is %0d, but the peer received %0d NACs", counts[5], peer.nacs_received));
      end
      if (counts[6] < 32'(crc_errors_sent) || counts[6] > 32'(crc_errors_sent + crc_errors_extra)) begin
        error($sformatf("CRC_ERRORS is %0d, but %0d to %0d frames with a bad CRC were sent", counts[6], crc_errors_sent,
                        crc_errors_sent + crc_errors_extra));
      end
      if (counts[7] < counts[4]) begin
        error($sformatf("REPLAYS is %0d, below NAC_RECEIVED %0d", counts[7], counts[4]));
      end
    end
    reg_expect(REG_STATUS, 32'h0000_0001, "STATUS with the link up and quiet");
    reg_read(REG_IRQ_STATUS, value);
    if ((value & irq_required) != irq_required || (value & ~irq_allowed) != 0) begin
      error($sformatf("IRQ_STATUS is %08h, bits %08h must be set and only %08h may be", value, irq_required, irq_allowed));
    end

    // The credit timer repeats the AFCs, so the latest ones carry the final state.
    if (afc_credit_exact && peer.link_ups == 1) begin
      for (int c = 0; c < 2; c++) begin
        check_last_afc(c[0]);
      end
    end
  endtask

  function automatic void check_last_afc(input logic cls);
    logic [7:0] credit;
    logic [4:0] seq;
    logic       found;
    found = 1'b0;
    for (int i = peer.received_control_log.size() - 1; i >= 0 && !found; i--) begin
      if (!peer.received_control_log[i].nac && peer.received_control_log[i].cls == cls) begin
        found = 1'b1;
        credit = peer.received_control_log[i].credit;
        seq = peer.received_control_log[i].seq;
      end
    end
    if (!found) begin
      error($sformatf("no AFC of TC%0d seen", cls));
    end else begin
      if (credit != 8'(RX_SLOTS + sink.delivered[cls])) begin
        error($sformatf("last AFC of TC%0d carries credit %0d, but 14 plus %0d frames delivered on nl_rx is %0d",
                        cls, credit, sink.delivered[cls], 8'(RX_SLOTS + sink.delivered[cls])));
      end
      if (seq != peer.tx_next_seq[cls] - 5'd1) begin
        error($sformatf("last AFC of TC%0d acknowledges frame %0d, but frame %0d was the last sent", cls, seq,
                        peer.tx_next_seq[cls] - 5'd1));
      end
    end
  endfunction

  // The latest AFC of a class must carry the given credit.
  function automatic void check_credit(input logic cls, input int credit, input string where);
    for (int i = peer.received_control_log.size() - 1; i >= 0; i--) begin
      if (!peer.received_control_log[i].nac && peer.received_control_log[i].cls == cls) begin
        if (peer.received_control_log[i].credit != 8'(credit)) begin
          error($sformatf("%s: last AFC of TC%0d carries credit %0d, %0d expected", where, cls,
                          peer.received_control_log[i].credit, credit));
        end
        return;
      end
    end
    error($sformatf("%s: no AFC of TC%0d seen", where, cls));
  endfunction

  task automatic finish_run();
    int total;
    if (nac_worst > -1000) begin
      $display("FIGURE nac_replay_cycles %0d", nac_worst);
      if (nac_worst > 12) begin
        error($sformatf("NAC to first replayed SOF took %0d cycles, limit 12", nac_worst));
      end
    end
    if (afc_worst > -1000) begin
      $display("FIGURE afc_credit_cycles %0d", afc_worst);
      if (afc_worst > 6) begin
        error($sformatf("AFC to usable credit took %0d cycles, limit 6", afc_worst));
      end
    end
    if (payload_gbps >= 0.0) begin
      $display("FIGURE payload_gbps %0.2f", payload_gbps);
      if (payload_gbps < 137.0) begin
        error($sformatf("payload rate %0.2f Gb/s, limit 137.0", payload_gbps));
      end
    end
    total = errors + peer.errors + source.errors + sink.errors + axi.errors + pass_through.errors;
    $display("run %s: %0d cycles, frames to the peer %0d/%0d, from the peer %0d/%0d, lost at link restarts %0d, NACs %0d/%0d, cut frames %0d, pass-through words %0d, errors %0d",
             test, cycle, peer.accepted[0], peer.accepted[1], sink.delivered[0], sink.delivered[1],
             peer.lost_frames + sink.lost_frames, peer.nacs_received, peer.nacs_sent, peer.closures, pass_through.words,
             total);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ROUND TRIP
  // A round trip runs from the frame choice, 5 cycles before the SOF on pa_tx, to the credit of
  // the acknowledging AFC being usable, 6 cycles after the AFC. One class alone holds full rate
  // up to (REPLAY_FRAMES + 1) frame times less 25 cycles from SOF to applied AFC, which is
  // WINDOW_LIMIT counted this way.
  localparam real FRAME_TIME = real'(PAYLOAD_MAX + 3) / real'(LANES);
  localparam real WINDOW_LIMIT = real'(REPLAY_FRAMES + 1) * FRAME_TIME - 20.0;

  // Round trips of every frame of the class accepted by the peer and acknowledged in the logs.
  function automatic void round_trips(input logic cls, output real mean, output int worst, output int count);
    logic [4:0] waiting_seq [$];
    int         waiting_sof [$];
    int         frame;
    int         trip;
    real        total;
    frame = 0;
    total = 0.0;
    worst = 0;
    count = 0;
    foreach (peer.sent_control_log[i]) begin
      // Frames that reached the peer before it built this AFC
      while (frame < peer.frame_log.size()
             && peer.frame_log[frame].end_cycle + peer.in_delay < peer.sent_control_log[i].cycle - peer.out_delay) begin
        if (peer.frame_log[frame].cls == cls && peer.frame_log[frame].outcome == OUTCOME_ACCEPTED) begin
          waiting_seq.push_back(peer.frame_log[frame].seq);
          waiting_sof.push_back(peer.frame_log[frame].sof_cycle);
        end
        frame++;
      end
      if (!peer.sent_control_log[i].nac && peer.sent_control_log[i].cls == cls) begin
        while (waiting_seq.size() > 0 && 5'(peer.sent_control_log[i].seq - waiting_seq[0]) < 5'd16) begin
          void'(waiting_seq.pop_front());
          trip = peer.sent_control_log[i].cycle - waiting_sof.pop_front() + 11;
          total += real'(trip);
          worst = trip > worst ? trip : worst;
          count++;
        end
      end
    end
    mean = count > 0 ? total / real'(count) : 0.0;
  endfunction

  // RUNS
  // WORKLOAD
  // Frames of 144 symbols in both classes and both directions at full rate.
  task automatic run_workload();
    longint payload_start;
    longint received_start;
    int     cycle_start;
    real    mean;
    int     worst;
    int     trips;
    watchdog_cycles = 30000;
    start_run();
    traffic_on = 1'b1;
    wait_cycles(1000);
    payload_start = peer.accepted_payload;
    received_start = sink.delivered_payload;
    cycle_start = cycle;
    wait_cycles(8000);
    payload_gbps = real'(peer.accepted_payload - payload_start) * 16.0 / (real'(cycle - cycle_start) * period_ns);
    $display("payload from pa_rx to nl_rx: %0.2f Gb/s",
             real'(sink.delivered_payload - received_start) * 16.0 / (real'(cycle - cycle_start) * period_ns));

    // The payload figure stands for the window only while every round trip is inside it.
    for (int c = 0; c < 2; c++) begin
      round_trips(c[0], mean, worst, trips);
      $display("round trip of TC%0d: mean %0.1f cycles, longest %0d, over %0d frames, window %0.1f", c, mean, worst,
               trips, WINDOW_LIMIT);
      if (trips == 0 || real'(worst) > WINDOW_LIMIT) begin
        error($sformatf("bench fault: a round trip of TC%0d took %0d cycles, outside the window of %0.1f", c, worst,
                        WINDOW_LIMIT));
      end
    end
    traffic_on = 1'b0;
    wait_drained(3000, "workload");
    check_quiet_link();
  endtask

  // A new CREDIT_TIMEOUT applies from the next start of the timer, and an AFC sent for
  // AFC_THRESHOLD restarts it.
  task automatic restart_credit_timers();
    repeat (2) begin
      peer_frame(1'b0, 4);
      peer_frame(1'b1, 4);
    end
    wait_cycles(100);
  endtask

  // NAC
  localparam int NAC_TC0 = 0;
  localparam int NAC_PREEMPT = 1;
  localparam int NAC_TC1 = 2;
  localparam int NAC_WITH_AFC = 3;
  localparam int NAC_IDLE = 4;
  localparam int NAC_BUSY = 5;

  // What the block owes when the NAC arrives.
  localparam int OWES_NOTHING = 0;
  localparam int OWES_AFCS = 1;
  localparam int OWES_NAC_AND_AFCS = 2;

  int nac_both_cut = 0;

  function automatic int position(input int at_cycle, input logic [2:0] lane);
    return 8 * at_cycle + int'(lane);
  endfunction

  function automatic int last_nac_cycle();
    for (int i = peer.sent_control_log.size() - 1; i >= 0; i--) begin
      if (peer.sent_control_log[i].nac) begin
        return peer.sent_control_log[i].cycle;
      end
    end
    return -1;
  endfunction

  // Frames seen on pa_tx, as a trace for a failed case.
  function automatic void show_frames(input int from_cycle);
    string outcome [6] = '{"accepted", "duplicate", "cut", "bad CRC", "out of sequence", "discarded"};
    foreach (peer.frame_log[i]) begin
      if (peer.frame_log[i].end_cycle >= from_cycle) begin
        $display("  TC%0d frame %0d, %0d symbols, SOF cycle %0d lane %0d, CRC cycle %0d lane %0d, %s%s", peer.frame_log[i].cls,
                 peer.frame_log[i].seq, peer.frame_log[i].len, peer.frame_log[i].sof_cycle, peer.frame_log[i].sof_lane,
                 peer.frame_log[i].end_cycle, peer.frame_log[i].end_lane, outcome[peer.frame_log[i].outcome],
                 peer.frame_log[i].preempting ? ", inside TC0" : "");
      end
    end
    foreach (peer.received_control_log[i]) begin
      if (peer.received_control_log[i].cycle >= from_cycle) begin
        $display("  %s ends in cycle %0d lane %0d", peer.received_control_log[i].nac ? "NAC"
                 : $sformatf("AFC TC%0d", peer.received_control_log[i].cls), peer.received_control_log[i].cycle,
                 peer.received_control_log[i].lane);
      end
    end
  endfunction

  // Frames of the peer as they reach pa_rx, as a trace for a failed case.
  function automatic void show_sent(input int from_cycle);
    string outcome [6] = '{"good", "", "cut", "bad CRC", "", ""};
    foreach (peer.sent_frame_log[i]) begin
      if (peer.sent_frame_log[i].end_cycle >= from_cycle) begin
        $display("  pa_rx: TC%0d frame %0d, %0d symbols, SOF cycle %0d lane %0d, CRC cycle %0d lane %0d, %s%s",
                 peer.sent_frame_log[i].cls, peer.sent_frame_log[i].seq, peer.sent_frame_log[i].len,
                 peer.sent_frame_log[i].sof_cycle, peer.sent_frame_log[i].sof_lane, peer.sent_frame_log[i].end_cycle,
                 peer.sent_frame_log[i].end_lane, outcome[peer.sent_frame_log[i].outcome],
                 peer.sent_frame_log[i].preempting ? string'(", inside TC0") : string'(""));
      end
    end
  endfunction

  // Judges the frames on pa_tx after a NAC in cycle nac_cycle.
  function automatic void check_replay(input string where, input int nac_cycle, input logic replay_class,
                                       input logic [4:0] replay_seq, input logic expect_cut, input logic owed_after);
    int first;
    int latency;
    int replay_sof;
    int replay_end;
    int cut_tc0;
    int cut_tc1;
    int control_end;
    first = -1;
    for (int i = 0; i < peer.frame_log.size() && first < 0; i++) begin
      if (peer.frame_log[i].sof_cycle > nac_cycle && peer.frame_log[i].outcome != OUTCOME_CLOSURE) begin
        first = i;
      end
    end
    if (first < 0) begin
      error($sformatf("%s: no replayed frame on pa_tx after the NAC in cycle %0d", where, nac_cycle));
      show_frames(nac_cycle - 40);
      return;
    end
    latency = peer.frame_log[first].sof_cycle - nac_cycle;
    nac_worst = latency > nac_worst ? latency : nac_worst;
    if (latency > 12) begin
      error($sformatf("%s: NAC in cycle %0d, first replayed SOF on pa_tx in cycle %0d, %0d cycles, limit 12", where,
                      nac_cycle, peer.frame_log[first].sof_cycle, latency));
      show_frames(nac_cycle - 40);
    end
    if (peer.frame_log[first].cls != replay_class || peer.frame_log[first].seq != replay_seq) begin
      error($sformatf("%s: first frame after the NAC in cycle %0d is TC%0d frame %0d, TC%0d frame %0d expected (oldest unacknowledged, TC1 first)",
                      where, nac_cycle, peer.frame_log[first].cls, peer.frame_log[first].seq, replay_class, replay_seq));
      show_frames(nac_cycle - 40);
    end

    // CUT FRAMES BEFORE THE REPLAY
    // A frame still open when the replay starts is cut; none may run on past the replayed SOF.
    replay_sof = position(peer.frame_log[first].sof_cycle, peer.frame_log[first].sof_lane);
    replay_end = position(peer.frame_log[first].end_cycle, peer.frame_log[first].end_lane);
    for (int i = 0; i < peer.frame_log.size(); i++) begin
      if (position(peer.frame_log[i].sof_cycle, peer.frame_log[i].sof_lane) < replay_sof
          && position(peer.frame_log[i].end_cycle, peer.frame_log[i].end_lane) > replay_sof) begin
        error($sformatf("%s: TC%0d frame %0d was still open when the replayed SOF was sent in cycle %0d", where,
                        peer.frame_log[i].cls, peer.frame_log[i].seq, peer.frame_log[first].sof_cycle));
        show_frames(nac_cycle - 40);
      end
    end
    cut_tc0 = -1;
    cut_tc1 = -1;
    for (int i = 0; i < first; i++) begin
      if (peer.frame_log[i].outcome == OUTCOME_CLOSURE && peer.frame_log[i].end_cycle >= nac_cycle) begin
        if (peer.frame_log[i].cls) begin
          cut_tc1 = position(peer.frame_log[i].end_cycle, peer.frame_log[i].end_lane);
        end else begin
          cut_tc0 = position(peer.frame_log[i].end_cycle, peer.frame_log[i].end_lane);
        end
      end
    end
    if (expect_cut && cut_tc0 < 0 && cut_tc1 < 0) begin
      error($sformatf("%s: the frame open at the NAC in cycle %0d was not ended with its EOF and an inverted CRC before the replay",
                      where, nac_cycle));
      show_frames(nac_cycle - 40);
    end
    if (cut_tc0 >= 0 && cut_tc1 >= 0) begin
      nac_both_cut++;
      if (cut_tc0 < cut_tc1) begin
        error($sformatf("%s: the cut TC0 frame was ended before the cut TC1 frame that preempted it", where));
      end
    end

    // The block's own NAC and AFCs wait until the first replayed frame has been sent.
    if (owed_after) begin
      foreach (peer.received_control_log[i]) begin
        control_end = position(peer.received_control_log[i].cycle, peer.received_control_log[i].lane);
        if (peer.received_control_log[i].cycle > nac_cycle && control_end < replay_end) begin
          error($sformatf("%s: own %s ended in cycle %0d, before the first replayed frame ended in cycle %0d", where,
                          peer.received_control_log[i].nac ? "NAC" : "AFC", peer.received_control_log[i].cycle,
                          peer.frame_log[first].end_cycle));
          show_frames(nac_cycle - 40);
        end
      end
    end
  endfunction

  task automatic nac_case(input int kind, input int offset, input int owes);
    logic [4:0] first_seq [2];
    logic       cls;
    logic       reached;
    int         start;
    int         nac_cycle;
    int         acked;
    string      where;
    where = $sformatf("NAC case %0d offset %0d owes %0d", kind, offset, owes);
    peer.frame_log.delete();
    peer.sent_control_log.delete();
    peer.received_control_log.delete();
    first_seq[0] = peer.rx_expected[0];
    first_seq[1] = peer.rx_expected[1];
    cls = kind == NAC_TC1;
    case (kind)
      NAC_PREEMPT: begin
        block_frame(1'b0, PAYLOAD_MAX);
        wait_cycles(1);
        block_frame(1'b1, 128);
      end
      NAC_IDLE: begin
        block_frame(1'b0, 40);
        block_frame(1'b0, 40);
      end
      default: begin
        repeat (3) begin
          block_frame(cls, PAYLOAD_MAX);
        end
      end
    endcase

    // MOMENT OF THE NAC
    reached = 1'b0;
    start = cycle;
    while (!reached && cycle - start < 400) begin
      @(negedge dl_clk);
      case (kind)
        NAC_PREEMPT: reached = peer.parse_open == 2'b11;
        NAC_IDLE: reached = peer.rx_expected[0] == first_seq[0] + 5'd2;
        default: reached = peer.parse_open[cls] && peer.rx_expected[cls] == first_seq[cls] + 5'd1;
      endcase
    end
    if (!reached) begin
      error($sformatf("%s: %s", where, kind == NAC_PREEMPT ? "the TC1 frame did not preempt the open TC0 frame on pa_tx"
                                                              : "the frames did not start on pa_tx"));
    end else begin
      wait_cycles(kind == NAC_IDLE ? 20 + offset : offset);
      if (kind == NAC_WITH_AFC) begin
        peer.burst_afc(1'b0);
        peer.burst_nac();
      end else if (owes != OWES_NOTHING) begin
        // Short frames of each class just ahead of the NAC leave the block with AFCs to send,
        // and a frame with a bad CRC with a NAC as well.
        peer_frame(1'b0, 1);
        peer.burst_frame(1'b0);
        peer_frame(1'b1, 1);
        peer.burst_frame(1'b1);
        if (owes == OWES_NAC_AND_AFCS) begin
          peer_frame(1'b0, 1);
          peer.burst_frame(1'b0, 1'b1);
          crc_errors_sent++;
        end
        peer.burst_nac();
      end else begin
        peer.force_nac();
      end
      start = cycle;
      while (last_nac_cycle() < 0 && cycle - start < 20) begin
        @(negedge dl_clk);
      end
      nac_cycle = last_nac_cycle();
      wait_cycles(60);
      acked = kind == NAC_WITH_AFC;
      check_replay(where, nac_cycle, kind == NAC_PREEMPT || cls, first_seq[kind == NAC_PREEMPT || cls] + 5'(acked),
                   kind inside {NAC_TC0, NAC_TC1, NAC_WITH_AFC, NAC_BUSY},
                   owes != OWES_NOTHING && kind inside {NAC_TC0, NAC_TC1, NAC_PREEMPT});
    end

    traffic_on = 1'b0;
    wait_drained(2000, where);
    peer.force_afc(1'b0);
    peer.force_afc(1'b1);
    wait_cycles(40);
  endtask

  // An AFC acknowledges the frame being replayed while the intake waits for a slot.
  task automatic nac_ack_during_replay();
    logic [4:0] first_seq;
    int         start;
    first_seq = peer.rx_expected[0];
    peer.frame_log.delete();
    repeat (REPLAY_FRAMES + 4) begin
      block_frame(1'b0, PAYLOAD_MAX);
    end
    start = cycle;
    while (peer.rx_expected[0] != first_seq + 5'(REPLAY_FRAMES) && cycle - start < 1000) begin
      @(negedge dl_clk);
    end
    wait_cycles(20);
    peer.force_nac();
    start = cycle;
    while (!(peer.parse_open[0] && peer.frame_log.size() > 0 && peer.parse_sof_cycle[0] > peer.frame_log[$].end_cycle)
           && cycle - start < 100) begin
      @(negedge dl_clk);
    end
    peer.burst_afc(1'b0);
    wait_drained(4000, "AFC during a replay with the intake waiting");
    peer.force_afc(1'b0);
    wait_cycles(40);
  endtask

  // First frame after a cycle with its SOF after that cycle, and not a cut frame.
  function automatic int first_sent_after(input int after);
    foreach (peer.frame_log[i]) begin
      if (peer.frame_log[i].sof_cycle > after && peer.frame_log[i].outcome != OUTCOME_CLOSURE) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A replayed TC0 frame is preempted by a TC1 frame, and an AFC for it arrives during the TC1
  // frame, with every TC0 slot in use and a TC0 frame waiting on nl_tx. The slot must stay in use
  // until the frame has ended, so the rest of the frame is still its own payload.
  task automatic nac_slot_in_replay(input logic honor_full, input logic ack_all);
    logic [4:0] first_seq;
    logic       full_at_afc;
    int         waiting_at_afc;
    int         start;
    int         nac_cycle;
    int         afc_cycle;
    int         free_cycle;
    int         replayed;
    int         inner;
    int         nacs;
    int         block_nacs;
    string      where;
    where = "AFC for a replayed frame inside its preemption";
    where = {where, honor_full ? string'(", sof held while full") : string'(", sof offered while full")};
    where = {where, ack_all ? string'(", all frames acknowledged") : string'(", that frame acknowledged")};
    peer.frame_log.delete();
    peer.received_control_log.delete();
    peer.sent_control_log.delete();
    nacs = peer.nacs_sent;
    block_nacs = peer.nacs_received;

    // NO TC1 CREDIT LEFT
    // TC1 frames held in the peer's receive buffer keep the credit from growing, so the TC1
    // frame below waits in the block until the peer gives one more credit.
    wait_cycles(20);
    peer.deliver_stall[1] = 1'b1;
    repeat (RX_SLOTS - peer.rx_used[1]) begin
      block_frame(1'b1, 8);
    end
    start = cycle;
    while (!(peer.rx_used[1] == RX_SLOTS && source.queued(1'b1) == 0) && cycle - start < 1000) begin
      wait_cycles(40);
      peer.force_afc(1'b1);
    end
    peer.force_afc(1'b1);
    wait_cycles(40);
    if (peer.rx_used[1] != RX_SLOTS) begin
      error($sformatf("%s: bench fault, %0d TC1 frames held by the peer, %0d needed", where, peer.rx_used[1], RX_SLOTS));
    end

    // TC0 SLOTS FULL
    peer.afc_enable = 1'b0;
    source.honor_full = honor_full;
    first_seq = peer.rx_expected[0];
    block_frame(1'b1, PAYLOAD_MAX);
    repeat (REPLAY_FRAMES + 2) begin
      block_frame(1'b0, PAYLOAD_MAX);
    end
    start = cycle;
    while (!(peer.rx_expected[0] == first_seq + 5'(REPLAY_FRAMES) && seen_nl_tx_full[0] && source.queued(1'b0) == 1
             && source.queued(1'b1) == 0) && cycle - start < 1500) begin
      @(negedge dl_clk);
    end
    wait_cycles(20);
    if (peer.rx_expected[0] != first_seq + 5'(REPLAY_FRAMES) || !seen_nl_tx_full[0] || source.queued(1'b0) != 1
        || source.queued(1'b1) != 0 || peer.parse_open[1]) begin
      error($sformatf("%s: set-up not reached, TC0 frames sent %0d, nl_tx_full %b, TC0 and TC1 frames on nl_tx %0d and %0d",
                      where, 5'(peer.rx_expected[0] - first_seq), seen_nl_tx_full, source.queued(1'b0),
                      source.queued(1'b1)));
    end

    // NAC, THEN THE TC1 CREDIT TWO CYCLES LATER
    // The replay of TC0 is chosen first, and the TC1 frame preempts it once it has credit.
    peer.burst_nac(1'b0);
    repeat (2 * LANES - 2) begin
      peer.burst_symbol(IDLE_SYMBOL, 0);
    end
    peer.release_one(1'b1);
    peer.burst_afc(1'b1);
    start = cycle;
    while (last_nac_cycle() < 0 && cycle - start < 20) begin
      @(negedge dl_clk);
    end
    nac_cycle = last_nac_cycle();

    // AFC WHILE THE TC1 FRAME IS OPEN
    start = cycle;
    while (peer.parse_open != 2'b11 && cycle - start < 100) begin
      @(negedge dl_clk);
    end
    if (peer.parse_open != 2'b11) begin
      error($sformatf("%s: no TC1 frame preempted the replayed TC0 frame on pa_tx", where));
      show_frames(nac_cycle - 10);
    end else begin
      full_at_afc = seen_nl_tx_full[0];
      waiting_at_afc = source.queued(1'b0);
      peer.burst_afc(1'b0, -1, ack_all ? -1 : int'(first_seq));
      afc_cycle = cycle;
      free_cycle = -1;
      while (peer.parse_open[0] && cycle - start < 200) begin
        @(negedge dl_clk);
        if (free_cycle < 0 && !seen_nl_tx_full[0]) begin
          free_cycle = cycle;
        end
      end

      replayed = -1;
      inner = -1;
      foreach (peer.frame_log[i]) begin
        if (replayed < 0 && !peer.frame_log[i].cls && peer.frame_log[i].seq == first_seq
            && peer.frame_log[i].sof_cycle > nac_cycle) begin
          replayed = i;
        end
        if (inner < 0 && peer.frame_log[i].cls && peer.frame_log[i].preempting && peer.frame_log[i].sof_cycle > nac_cycle) begin
          inner = i;
        end
      end
      if (replayed < 0 || inner < 0 || !full_at_afc || waiting_at_afc != 1) begin
        error($sformatf("%s: set-up not reached, replayed frame %0d, TC1 frame inside it %0d, nl_tx_full[0] %b and %0d TC0 frames on nl_tx at the AFC",
                        where, replayed >= 0, inner >= 0, full_at_afc, waiting_at_afc));
        show_frames(nac_cycle - 10);
      end else begin
        $display("%s: NAC cycle %0d, TC0 frame %0d replayed from cycle %0d, TC1 inside from cycle %0d to %0d, AFC sent in cycle %0d, TC0 frame ended in cycle %0d, nl_tx_full[0] fell in cycle %0d",
                 where, nac_cycle, first_seq, peer.frame_log[replayed].sof_cycle, peer.frame_log[inner].sof_cycle,
                 peer.frame_log[inner].end_cycle, afc_cycle, peer.frame_log[replayed].end_cycle, free_cycle);
        if (peer.frame_log[replayed].outcome != OUTCOME_DUPLICATE) begin
          error($sformatf("%s: the replayed TC0 frame %0d ended in cycle %0d with a bad CRC or out of sequence", where,
                          first_seq, peer.frame_log[replayed].end_cycle));
          show_frames(nac_cycle - 10);
        end
        // With every frame acknowledged other slots are free, so nl_tx_full[0] may fall at once.
        if (!ack_all && free_cycle >= 0 && free_cycle <= peer.frame_log[inner].end_cycle) begin
          error($sformatf("%s: nl_tx_full[0] fell in cycle %0d, while the TC1 frame was still inside the replayed TC0 frame (to cycle %0d)",
                          where, free_cycle, peer.frame_log[inner].end_cycle));
        end
      end
    end

    // RELEASE
    peer.afc_enable = 1'b1;
    peer.deliver_stall[1] = 1'b0;
    source.honor_full = 1'b1;
    peer.force_afc(1'b0);
    peer.force_afc(1'b1);
    wait_drained(3000, where);
    peer.force_afc(1'b0);
    peer.force_afc(1'b1);
    wait_cycles(40);
    if (peer.nacs_sent != nacs + 1 || peer.nacs_received != block_nacs) begin
      error($sformatf("%s: %0d NACs from the peer and %0d from the block, one and none expected", where,
                      peer.nacs_sent - nacs, peer.nacs_received - block_nacs));
    end
  endtask

  // A NAC reaches the transmitter while a TC1 frame is inside an open TC0 frame. Both must be
  // cut, TC1 first, before the first replayed SOF, and both delivered once in the replay. The
  // peer sends the NAC with no error of its own, so every framing error on pa_tx counts.
  // A TC1 frame of 128 symbols is stored in time to preempt the TC0 frame taken just before it.
  localparam int INNER_LENGTH = 128;

  task automatic nac_inside_preemption(input int offset);
    int    nacs;
    int    framing_errors;
    int    accepted [2];
    int    inner_sof;
    int    inner_cycle;
    int    nac_cycle;
    int    first;
    int    cut [2];
    int    replay_sof;
    int    start;
    string where;
    where = $sformatf("NAC inside a preempting TC1 frame, offset %0d", offset);
    peer.frame_log.delete();
    peer.received_control_log.delete();
    peer.sent_control_log.delete();
    nacs = peer.nacs_received;
    framing_errors = peer.framing_errors;
    accepted = peer.accepted;
    block_frame(1'b0, PAYLOAD_MAX);
    wait_cycles(1);
    block_frame(1'b1, INNER_LENGTH);
    start = cycle;
    while (peer.parse_open != 2'b11 && cycle - start < 400) begin
      @(negedge dl_clk);
    end
    if (peer.parse_open != 2'b11) begin
      error($sformatf("%s: the TC1 frame did not preempt the TC0 frame on pa_tx", where));
    end else begin
      inner_cycle = peer.parse_sof_cycle[1];
      inner_sof = position(inner_cycle, peer.parse_sof_lane[1]);
      wait_cycles(offset);
      peer.burst_nac(1'b0);
      start = cycle;
      while (last_nac_cycle() < 0 && cycle - start < 20) begin
        @(negedge dl_clk);
      end
      nac_cycle = last_nac_cycle();
      wait_cycles(60);

      // The TC1 frame would have run past the first replayed SOF, 11 cycles after the NAC.
      if (position(nac_cycle + 11, 3'd0) >= inner_sof + INNER_LENGTH + 2) begin
        error($sformatf("%s: bench fault, the NAC in cycle %0d came too late for the TC1 frame from cycle %0d", where,
                        nac_cycle, inner_cycle));
      end
      first = first_sent_after(nac_cycle);
      cut = '{-1, -1};
      foreach (peer.frame_log[i]) begin
        if (peer.frame_log[i].outcome == OUTCOME_CLOSURE && peer.frame_log[i].end_cycle >= nac_cycle) begin
          cut[peer.frame_log[i].cls] = position(peer.frame_log[i].end_cycle, peer.frame_log[i].end_lane);
        end
      end
      replay_sof = first < 0 ? 1 << 30 : position(peer.frame_log[first].sof_cycle, peer.frame_log[first].sof_lane);
      if (first < 0 || cut[0] < 0 || cut[1] < 0 || cut[1] > cut[0] || cut[0] > replay_sof) begin
        error($sformatf("%s: NAC in cycle %0d, the open TC1 and TC0 frames were not both cut, TC1 first, before the first replayed SOF",
                        where, nac_cycle));
        show_frames(nac_cycle - 10);
      end else begin
        $display("%s: NAC cycle %0d, TC1 cut ends at symbol %0d, TC0 cut at %0d, replayed SOF at %0d", where, nac_cycle,
                 cut[1], cut[0], replay_sof);
      end
    end
    wait_drained(2000, where);
    if (peer.framing_errors != framing_errors) begin
      error($sformatf("%s: %0d framing errors on pa_tx", where, peer.framing_errors - framing_errors));
    end
    if (peer.accepted[0] != accepted[0] + 1 || peer.accepted[1] != accepted[1] + 1) begin
      error($sformatf("%s: the peer accepted %0d TC0 and %0d TC1 frames, one of each expected", where,
                      peer.accepted[0] - accepted[0], peer.accepted[1] - accepted[1]));
    end
    if (peer.nacs_received != nacs) begin
      error($sformatf("%s: the block sent %0d NACs", where, peer.nacs_received - nacs));
    end
    peer.force_afc(1'b0);
    peer.force_afc(1'b1);
    wait_cycles(40);
  endtask

  task automatic run_nac();
    watchdog_cycles = 50000;
    start_run();
    reg_write(REG_CREDIT_TIMEOUT, 32'h0000_FFFF);
    reg_write(REG_AFC_THRESHOLD, 32'd1);
    peer.afc_threshold = 12;
    peer.credit_timeout = 1 << 30;
    for (int offset = 1; offset <= 16; offset += 5) begin
      nac_case(NAC_TC0, offset, OWES_NOTHING);
    end
    for (int offset = 0; offset <= 6; offset++) begin
      nac_case(NAC_PREEMPT, offset, OWES_NOTHING);
    end
    nac_case(NAC_TC1, 3, OWES_NOTHING);
    nac_case(NAC_TC1, 12, OWES_NOTHING);
    nac_case(NAC_WITH_AFC, 2, OWES_NOTHING);
    nac_case(NAC_WITH_AFC, 9, OWES_NOTHING);
    nac_case(NAC_IDLE, 0, OWES_NOTHING);

    // THE BLOCK OWES A NAC OR AFCS
    phase("NAC with own NAC and AFCs waiting");
    nac_case(NAC_TC0, 4, OWES_AFCS);
    nac_case(NAC_TC1, 4, OWES_AFCS);
    nac_case(NAC_IDLE, 0, OWES_AFCS);
    for (int offset = 0; offset <= 2; offset++) begin
      nac_case(NAC_PREEMPT, offset, OWES_NAC_AND_AFCS);
    end

    // SHORT PEER FRAMES IN EVERY CYCLE
    phase("NAC among short peer frames");
    traffic_block = 2'b00;
    traffic_peer = 2'b11;
    traffic_length_min = 1;
    traffic_length_max = 1;
    traffic_on = 1'b1;
    wait_cycles(100);
    nac_case(NAC_TC0, 5, OWES_NOTHING);
    traffic_on = 1'b1;
    wait_cycles(50);
    nac_case(NAC_BUSY, 9, OWES_NOTHING);
    traffic_block = 2'b11;
    traffic_length_min = PAYLOAD_MAX;
    traffic_length_max = PAYLOAD_MAX;

    // ACKNOWLEDGEMENT DURING A REPLAY
    phase("AFC for the frame being replayed, with the intake waiting");
    nac_ack_during_replay();
    if (nac_both_cut == 0) begin
      error("no NAC arrived while a TC1 frame preempting a TC0 frame was open, so cutting both was not seen");
    end

    // SLOT OF A REPLAYED FRAME
    phase("AFC for a replayed TC0 frame while a TC1 frame preempts it");
    nac_slot_in_replay(1'b1, 1'b0);
    nac_slot_in_replay(1'b0, 1'b1);

    // NAC INSIDE A PREEMPTION
    phase("NAC while a TC1 frame preempts a TC0 frame");
    for (int offset = 0; offset < 3; offset++) begin
      nac_inside_preemption(offset);
    end
    phase("frame chosen as a NAC arrives with nothing to replay");
    nac_take_lengths();
    phase("NAC and then an AFC with two frames to cut");
    for (int offset = 0; offset < 3; offset++) begin
      nac_afc_two_cuts(offset, 1, 1'b1);
      nac_afc_two_cuts(offset, 1, 1'b0);
      nac_afc_two_cuts(offset, 20, 1'b1);
      nac_afc_two_cuts(offset, 20, 1'b0);
    end

    peer.afc_threshold = 2;
    peer.credit_timeout = 64;
    reg_write(REG_CREDIT_TIMEOUT, 32'd64);
    reg_write(REG_AFC_THRESHOLD, 32'd2);
    restart_credit_timers();
    wait_drained(3000, "nac");
    irq_required = 32'h0000_0005;
    irq_allowed = 32'h0000_002D;
    check_quiet_link();
  endtask

  // AFC
  localparam int AFC_PLAIN = 0;
  localparam int AFC_LANES = 1;
  localparam int AFC_SPAN = 2;

  function automatic int afc_end_cycle(input logic cls);
    for (int i = peer.sent_control_log.size() - 1; i >= 0; i--) begin
      if (!peer.sent_control_log[i].nac && peer.sent_control_log[i].cls == cls) begin
        return peer.sent_control_log[i].cycle;
      end
    end
    return -1;
  endfunction

  function automatic int new_frame_record(input logic cls, input int after);
    for (int i = 0; i < peer.frame_log.size(); i++) begin
      if (peer.frame_log[i].cls == cls && peer.frame_log[i].sof_cycle > after
          && peer.frame_log[i].outcome == OUTCOME_ACCEPTED) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Frames of the classes in waiting wait for credit; AFCs of the classes in afcs return it.
  task automatic afc_case(input logic [1:0] waiting, input logic [1:0] afcs, input int pattern);
    int    cycle0;
    int    start;
    int    record [2];
    int    latency;
    logic  done;
    string where;
    where = $sformatf("AFC case waiting %b, AFCs %b, pattern %0d", waiting, afcs, pattern);
    peer.frame_log.delete();
    peer.sent_control_log.delete();
    for (int c = 0; c < 2; c++) begin
      if (waiting[c]) begin
        block_frame(c[0], 8);
      end
    end
    wait_cycles(60);
    if (peer.frame_log.size() != 0) begin
      error($sformatf("%s: a data frame was sent on pa_tx with no credit", where));
    end

    for (int c = 0; c < 2; c++) begin
      if (waiting[c]) begin
        peer.release_one(c[0]);
      end
    end
    case (pattern)
      AFC_LANES: begin
        // Data CRC in lane 0, AFC TC1 in lanes 1-3, AFC TC0 in lanes 4-6, SOF in lane 7.
        peer_frame(1'b0, 6);
        peer.burst_frame(1'b0);
        peer.burst_afc(1'b1);
        peer.burst_afc(1'b0);
        peer_frame(waiting[0], 20);
        peer.burst_frame(waiting[0]);
      end
      AFC_SPAN: begin
        repeat (6) begin
          peer.burst_symbol(IDLE_SYMBOL, 0);
        end
        peer.burst_afc(1'b0);
      end
      default: begin
        for (int c = 1; c >= 0; c--) begin
          if (afcs[c]) begin
            peer.burst_afc(c[0]);
          end
        end
      end
    endcase

    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < 60) begin
      @(negedge dl_clk);
      done = (!afcs[0] || afc_end_cycle(1'b0) >= 0) && (!afcs[1] || afc_end_cycle(1'b1) >= 0);
    end
    if (!done) begin
      error($sformatf("%s: the peer did not send its AFCs", where));
      return;
    end
    cycle0 = afcs[0] ? afc_end_cycle(1'b0) : afc_end_cycle(1'b1);
    if (afcs == 2'b11 && afc_end_cycle(1'b0) != afc_end_cycle(1'b1)) begin
      error($sformatf("%s: bench fault, the two AFCs are not in one cycle", where));
    end

    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < 60) begin
      @(negedge dl_clk);
      done = (!waiting[0] || new_frame_record(1'b0, cycle0) >= 0) && (!waiting[1] || new_frame_record(1'b1, cycle0) >= 0);
    end
    if (!done) begin
      error($sformatf("%s: the frame waiting for credit was not sent after the AFC in cycle %0d", where, cycle0));
      return;
    end
    record[0] = new_frame_record(1'b0, cycle0);
    record[1] = new_frame_record(1'b1, cycle0);
    latency = peer.frame_log[record[waiting[1]]].sof_cycle - cycle0 - 5;
    afc_worst = latency > afc_worst ? latency : afc_worst;
    if (latency > 6) begin
      error($sformatf("%s: AFC in cycle %0d, SOF of the waiting TC%0d frame in cycle %0d, credit latency %0d, limit 6",
                      where, cycle0, waiting[1], peer.frame_log[record[waiting[1]]].sof_cycle, latency));
    end
    if (waiting == 2'b11 && peer.frame_log[record[0]].sof_cycle > peer.frame_log[record[1]].end_cycle + 1) begin
      error($sformatf("%s: TC0 frame waited until cycle %0d, not sent right after the TC1 frame that ended in cycle %0d",
                      where, peer.frame_log[record[0]].sof_cycle, peer.frame_log[record[1]].end_cycle));
    end
    wait_cycles(60);
  endtask

  // The peer gives TC0 credits of 14, 16 and then 15, which is stale.
  task automatic afc_stale_credit();
    int   credits [3] = '{14, 16, 15};
    int   sent [3] = '{REPLAY_FRAMES, 16, 16};
    int   start;
    logic done;
    repeat (20) begin
      block_frame(1'b0, 8);
    end
    wait_cycles(60);
    if (peer.accepted[0] != 0) begin
      error("TC0 frames were sent before any credit was given");
    end
    for (int i = 0; i < 3; i++) begin
      peer.burst_afc(1'b0, credits[i]);
      start = cycle;
      done = 1'b0;
      while (!done && cycle - start < 300) begin
        @(negedge dl_clk);
        done = peer.accepted[0] == sent[i];
      end
      wait_cycles(100);
    end
    if (peer.accepted[0] != 16) begin
      error($sformatf("%0d TC0 frames sent with credits of 14, 16 and then 15, exactly 16 expected", peer.accepted[0]));
    end

    // Short TC1 frames queued back to back must stop at the last credit.
    repeat (8) begin
      block_frame(1'b1, 1);
    end
    wait_cycles(60);
    peer.burst_afc(1'b1, 5);
    start = cycle;
    while (peer.accepted[1] < 5 && cycle - start < 300) begin
      @(negedge dl_clk);
    end
    wait_cycles(100);
    if (peer.accepted[1] != 5) begin
      error($sformatf("%0d TC1 frames sent with a credit of 5, exactly 5 expected", peer.accepted[1]));
    end
    peer.afc_enable = 1'b1;
    wait_drained(2000, "stale credit");
  endtask

  task automatic run_afc();
    logic filled;
    watchdog_cycles = 20000;

    // STALE CREDIT
    // No AFC of the peer's own, so that the block holds only the credit given here.
    peer.afc_enable = 1'b0;
    start_run();
    phase("stale AFC credit");
    afc_stale_credit();

    // LATENCY
    phase("AFC latency");

    // The transmitter stays idle: no AFCs of the block's own, and every credit used.
    reg_write(REG_CREDIT_TIMEOUT, 32'h0000_FFFF);
    reg_write(REG_AFC_THRESHOLD, 32'd12);
    peer.deliver_stall = 2'b11;
    peer.credit_timeout = 1 << 30;
    peer.replay_timeout = 1 << 30;
    peer.afc_threshold = 1;
    repeat (RX_SLOTS) begin
      block_frame(1'b0, 8);
      block_frame(1'b1, 8);
    end
    filled = 1'b0;
    for (int i = 0; i < 2000 && !filled; i++) begin
      @(negedge dl_clk);
      filled = peer.rx_used[0] == RX_SLOTS && peer.rx_used[1] == RX_SLOTS;
    end
    if (!filled) begin
      error("the block did not send 14 frames of each class with the credit given at link up");
    end
    wait_cycles(100);

    afc_case(2'b01, 2'b01, AFC_PLAIN);
    afc_case(2'b10, 2'b10, AFC_PLAIN);
    afc_case(2'b01, 2'b11, AFC_PLAIN);
    afc_case(2'b10, 2'b11, AFC_PLAIN);
    afc_case(2'b11, 2'b11, AFC_PLAIN);
    afc_case(2'b01, 2'b11, AFC_LANES);
    afc_case(2'b10, 2'b11, AFC_LANES);
    afc_case(2'b01, 2'b01, AFC_SPAN);

    peer.deliver_stall = 2'b00;
    peer.credit_timeout = 64;
    peer.replay_timeout = 1024;
    peer.afc_threshold = 2;
    reg_write(REG_CREDIT_TIMEOUT, 32'd64);
    reg_write(REG_AFC_THRESHOLD, 32'd2);
    restart_credit_timers();
    wait_drained(3000, "afc");
    check_quiet_link();
  endtask

  // PREEMPTION
  task automatic run_preempt();
    int   preempted;
    int   order [$];
    int   start;
    logic done;
    watchdog_cycles = 30000;
    start_run();

    // TC1 frames from nl_tx preempt TC0 frames on pa_tx, once each.
    peer.frame_log.delete();
    for (int i = 0; i < 16; i++) begin
      block_frame(1'b0, PAYLOAD_MAX);
      wait_cycles(1);
      block_frame(1'b1, random.range(1, 96));
      wait_drained(1000, "preemption on pa_tx");
    end
    preempted = 0;
    foreach (peer.frame_log[i]) begin
      preempted += peer.frame_log[i].preempting && peer.frame_log[i].outcome == OUTCOME_ACCEPTED;
    end
    $display("TC1 frames that preempted a TC0 frame on pa_tx: %0d of 16", preempted);
    if (preempted < 12) begin
      error($sformatf("only %0d of 16 TC1 frames taken during a TC0 frame preempted it on pa_tx", preempted));
    end

    phase("TC1 frame preempting a TC0 frame whose SOF is in lane 7");
    preempt_late_sof();

    // ONE PREEMPTION, THEN THE OWN AFC
    phase("TC1 frames waiting through a TC0 frame with an AFC due");
    reg_write(REG_AFC_THRESHOLD, 32'd1);
    for (int offset = 0; offset < 4; offset++) begin
      preempt_then_afc(offset);
    end
    if (afc_due_cases == 0) begin
      error("no TC0 frame ended late enough after the peer frame for the AFC to be due at its end");
    end
    reg_write(REG_AFC_THRESHOLD, 32'd2);

    // The peer preempts at random into pa_rx, with IDLE symbols inside frames.
    peer.idle_inside_percent = 10;
    peer.preempt_percent = 60;
    sink.ready_percent = 70;
    traffic_block = 2'b11;
    traffic_peer = 2'b11;
    traffic_length_min = 1;
    traffic_length_max = PAYLOAD_MAX;
    traffic_on = 1'b1;
    wait_cycles(4000);
    traffic_on = 1'b0;
    wait_drained(3000, "preemption on pa_rx");
    peer.idle_inside_percent = 0;
    sink.ready_percent = 100;

    // A complete TC1 frame is delivered before a waiting TC0 frame.
    peer.preempt_enable = 1'b0;
    sink.stall = 1'b1;
    sink.delivery_log.delete();
    peer_frame(1'b0, 64);
    peer_frame(1'b0, 64);
    peer_frame(1'b1, 64);
    start = cycle;
    done = 1'b0;
    while (!done && cycle - start < 400) begin
      @(negedge dl_clk);
      done = peer.unacked_q[0].size() == 0 && peer.unacked_q[1].size() == 0 && peer.source_q[0].size() == 0
             && peer.source_q[1].size() == 0;
    end
    wait_cycles(20);
    sink.stall = 1'b0;
    wait_drained(1000, "delivery order");
    foreach (sink.delivery_log[i]) begin
      order.push_back(sink.delivery_log[i].cls);
    end
    if (order.size() != 3 || (order[0] == 0 && order[1] != 1)) begin
      error("the TC1 frame complete in the receive buffer was not delivered before the waiting TC0 frame");
    end
    held_order(80, 1'b0);
    held_order(200, 1'b0);
    held_order(120, 1'b1);
    peer.preempt_enable = 1'b1;
    check_quiet_link();
  endtask

  // A TC0 frame of 140 symbols leaves lane 7 free in its last cycle, and the TC0 frame queued
  // behind it places its SOF there and no payload. It can be preempted from its second cycle on.
  // The TC1 frame is queued once the peer sees that SOF, to keep it out of the first frame.
  // nl_tx stores the second frame more slowly than pa_tx sends the first, and 136 symbols is the
  // longest that still follows in lane 7. At 120 symbols two beats are in hand, and the TC1 frame
  // of 8 symbols preempts 11 cycles after the SOF, four cycles before the TC0 frame's last.
  localparam int LATE_SOF_FIRST = 140;
  localparam int LATE_SOF_SECOND = 120;
  localparam int LATE_SOF_INNER = 8;

  task automatic preempt_late_sof();
    int outer;
    int inner;
    int start;
    peer.frame_log.delete();
    block_frame(1'b0, LATE_SOF_FIRST);
    block_frame(1'b0, LATE_SOF_SECOND);
    start = cycle;
    while (!(peer.frame_log.size() > 0 && peer.parse_open[0]) && cycle - start < 400) begin
      @(negedge dl_clk);
    end
    block_frame(1'b1, LATE_SOF_INNER);
    wait_drained(1000, "preemption of a TC0 frame with its SOF in lane 7");

    outer = -1;
    inner = -1;
    foreach (peer.frame_log[i]) begin
      if (!peer.frame_log[i].cls && peer.frame_log[i].len == LATE_SOF_SECOND) begin
        outer = i;
      end else if (peer.frame_log[i].cls) begin
        inner = i;
      end
    end
    if (outer < 0 || inner < 0) begin
      error("SOF in lane 7: frames missing on pa_tx");
      show_frames(start);
    end else if (peer.frame_log[outer].sof_lane != 3'd7) begin
      error($sformatf("SOF in lane 7: bench fault, the second TC0 frame started in lane %0d",
                      peer.frame_log[outer].sof_lane));
      show_frames(start);
    end else if (!peer.frame_log[inner].preempting) begin
      error($sformatf("the TC1 frame did not preempt the TC0 frame with its SOF in cycle %0d lane 7, and was sent in cycle %0d",
                      peer.frame_log[outer].sof_cycle, peer.frame_log[inner].sof_cycle));
      show_frames(start);
    end else begin
      $display("SOF in lane 7: TC0 SOF in cycle %0d, preempted by TC1 in cycle %0d, TC0 CRC in cycle %0d",
               peer.frame_log[outer].sof_cycle, peer.frame_log[inner].sof_cycle, peer.frame_log[outer].end_cycle);
    end
  endtask

  // New TC1 frames wait in every cycle during a long TC0 frame while the block owes an AFC.
  // One TC1 frame preempts, the TC0 frame ends, and the AFC goes ahead of the next TC1 frame.
  // The interface gives no latency for accepting a data frame, so the AFC counts as due only
  // when the peer frame ended AFC_DUE_CYCLES before the TC0 frame.
  localparam int AFC_DUE_CYCLES = 20;

  int afc_due_cases = 0;

  task automatic preempt_then_afc(input int offset);
    int start;
    int peer_frame_cycle;
    int tc0;
    int next_tc1;
    int afc_end;
    peer.frame_log.delete();
    peer.received_control_log.delete();
    block_frame(1'b0, PAYLOAD_MAX);
    wait_cycles(1);
    repeat (6) begin
      block_frame(1'b1, 64);
    end
    start = cycle;
    while (!peer.parse_open[0] && cycle - start < 200) begin
      @(negedge dl_clk);
    end
    wait_cycles(offset);
    peer_frame(1'b0, 1);
    peer.burst_frame(1'b0);
    peer_frame_cycle = cycle + 1;
    wait_drained(2000, "one preemption then the AFC");

    tc0 = -1;
    next_tc1 = -1;
    foreach (peer.frame_log[i]) begin
      if (tc0 < 0 && !peer.frame_log[i].cls && peer.frame_log[i].len == PAYLOAD_MAX) begin
        tc0 = i;
      end
    end
    foreach (peer.frame_log[i]) begin
      if (tc0 >= 0 && next_tc1 < 0 && peer.frame_log[i].cls
          && position(peer.frame_log[i].sof_cycle, peer.frame_log[i].sof_lane)
             > position(peer.frame_log[tc0].end_cycle, peer.frame_log[tc0].end_lane)) begin
        next_tc1 = i;
      end
    end
    afc_end = -1;
    foreach (peer.received_control_log[i]) begin
      if (afc_end < 0 && !peer.received_control_log[i].nac && !peer.received_control_log[i].cls
          && peer.received_control_log[i].cycle > peer_frame_cycle) begin
        afc_end = position(peer.received_control_log[i].cycle, peer.received_control_log[i].lane);
      end
    end
    if (tc0 < 0 || next_tc1 < 0 || afc_end < 0) begin
      error($sformatf("preemption with an AFC due (offset %0d): frames or AFC missing on pa_tx", offset));
      show_frames(0);
    end else if (peer.frame_log[tc0].end_cycle - peer_frame_cycle >= AFC_DUE_CYCLES) begin
      afc_due_cases++;
      if (afc_end > position(peer.frame_log[next_tc1].sof_cycle, peer.frame_log[next_tc1].sof_lane)) begin
        error($sformatf("AFC due since cycle %0d went after the next TC1 frame, not at the end of the TC0 frame in cycle %0d",
                        peer_frame_cycle, peer.frame_log[tc0].end_cycle));
        show_frames(0);
      end
    end
  endtask

  // LANE PATTERNS
  // Two data frames of one class end in one cycle, at every lane offset they can.
  task automatic lanes_pair(input logic cls, input int first_length, input int offset);
    repeat (offset) begin
      peer.burst_symbol(IDLE_SYMBOL, 0);
    end
    peer_frame(cls, first_length);
    peer.burst_frame(cls);
    peer_frame(cls, 1);
    peer.burst_frame(cls);
    wait_cycles(30);
  endtask

  // LEGAL BURSTS INTO PA_RX
  localparam logic [31:0] IRQ_ERRORS = (32'h1 << IRQ_NAC_SENT) | (32'h1 << IRQ_CRC_ERROR)
                                       | (32'h1 << IRQ_SEQUENCE_ERROR) | (32'h1 << IRQ_FRAMING_ERROR);

  task automatic clean_start(output int nacs, output int replays, output logic [31:0] crc_errors);
    reg_write(REG_IRQ_STATUS, IRQ_ERRORS);
    reg_read(REG_CRC_ERRORS, crc_errors);
    nacs = peer.nacs_received;
    replays = peer.replays;
  endtask

  // Every frame of a legal burst must reach nl_rx at once, with no NAC and no error event. A
  // replay by the peer means that its replay timer found a frame dropped with no NAC.
  task automatic clean_check(input string where, input int frames, input int delivered, input int nacs,
                             input int replays, input logic [31:0] crc_errors, input int from_cycle);
    logic [31:0] value;
    int          start;
    start = cycle;
    while (sink.delivered[0] + sink.delivered[1] < delivered + frames && cycle - start < 200) begin
      @(negedge dl_clk);
    end
    if (sink.delivered[0] + sink.delivered[1] != delivered + frames) begin
      error($sformatf("%s: %0d of %0d frames reached nl_rx within 200 cycles", where,
                      sink.delivered[0] + sink.delivered[1] - delivered, frames));
    end
    wait_drained(2000, where);
    if (peer.nacs_received != nacs || peer.replays != replays) begin
      error($sformatf("%s: the block sent %0d NACs and the peer replayed %0d times", where, peer.nacs_received - nacs,
                      peer.replays - replays));
      show_sent(from_cycle);
      show_frames(from_cycle);
    end
    reg_read(REG_CRC_ERRORS, value);
    if (value != crc_errors) begin
      error($sformatf("%s: CRC_ERRORS went from %0d to %0d", where, crc_errors, value));
    end
    reg_read(REG_IRQ_STATUS, value);
    if ((value & IRQ_ERRORS) != 0) begin
      error($sformatf("%s: IRQ_STATUS is %08h, no NAC or error event expected", where, value));
    end
  endtask

  // Twelve frames of one payload symbol back to back, two ending in every cycle for six cycles,
  // in the classes given by bits 0 to 11.
  task automatic lanes_back_to_back(input logic [11:0] classes, input string where);
    int          nacs;
    int          replays;
    int          delivered;
    int          from_cycle;
    logic [31:0] crc_errors;
    wait_peer_credit(1'b0, 12, where);
    wait_peer_credit(1'b1, 12, where);
    clean_start(nacs, replays, crc_errors);
    delivered = sink.delivered[0] + sink.delivered[1];
    from_cycle = cycle;
    for (int i = 0; i < 12; i++) begin
      peer_frame(classes[i], 1);
      peer.burst_frame(classes[i]);
    end
    clean_check(where, 12, delivered, nacs, replays, crc_errors, from_cycle);
  endtask

  // Three data frames end in one cycle: the CRC of a TC1 frame that preempted a TC0 frame in
  // lane 0, the last payload symbol, EOF and CRC of that TC0 frame in lanes 1 to 3, and a whole
  // frame of one payload symbol in lanes 4 to 7.
  task automatic lanes_three_ends(input int outer_length, input int inner_length, input logic last_class);
    int          nacs;
    int          replays;
    int          delivered;
    int          from_cycle;
    logic [31:0] crc_errors;
    string       where;
    where = $sformatf("three frames ending in one cycle (TC0 of %0d, TC1 of %0d, then TC%0d)", outer_length,
                      inner_length, last_class);
    if ((outer_length + inner_length + 2) % LANES != 0) begin
      error($sformatf("%s: bench fault, the TC1 CRC is not in lane 0", where));
    end
    wait_peer_credit(1'b0, 2, where);
    wait_peer_credit(1'b1, 2, where);
    clean_start(nacs, replays, crc_errors);
    delivered = sink.delivered[0] + sink.delivered[1];
    from_cycle = cycle;
    peer_frame(1'b0, outer_length);
    peer_frame(1'b1, inner_length);
    peer.burst_preempted(outer_length - 1, 1'b0);
    peer_frame(last_class, 1);
    peer.burst_frame(last_class);
    clean_check(where, 3, delivered, nacs, replays, crc_errors, from_cycle);
  endtask

  task automatic run_lanes();
    int duplicates;
    watchdog_cycles = 30000;
    start_run();
    reg_write(REG_REPLAY_TIMEOUT, 32'd400);
    peer.afc_threshold = 12;
    peer.credit_timeout = 1 << 30;

    // Short frames ending together: the first ends in lane 0 to 3, a 4-symbol frame follows.
    for (int lane = 0; lane < 4; lane++) begin
      for (int c = 0; c < 2; c++) begin
        lanes_pair(c[0], (lane + 6) % 8 + 8, 0);
      end
    end
    lanes_pair(1'b0, 1, 0);
    lanes_pair(1'b1, 1, 0);

    // SHORT FRAMES BACK TO BACK
    phase("twelve frames of one payload symbol back to back");
    lanes_back_to_back(12'h000, "twelve short TC0 frames");
    lanes_back_to_back(12'hFFF, "twelve short TC1 frames");
    lanes_back_to_back(12'b1001_1100_0110, "twelve short frames of both classes");

    // THREE DATA FRAMES END IN ONE CYCLE
    // The framing rules allow a transmitter at most two data frames ending in a cycle, but the
    // receiver has no framing error for a third, so all three must be taken.
    phase("three data frames ending in one cycle");
    lanes_three_ends(4, 2, 1'b0);
    lanes_three_ends(4, 2, 1'b1);
    lanes_three_ends(11, 3, 1'b0);
    lanes_three_ends(12, 10, 1'b1);

    // Data CRC in lane 0, AFC TC1 in lanes 1-3, AFC TC0 in lanes 4-6, next SOF in lane 7,
    // with frames of the block in flight so that both AFCs acknowledge something.
    for (int i = 0; i < 4; i++) begin
      block_frame(1'b0, 40);
      block_frame(1'b1, 40);
      wait_cycles(80);
      peer_frame(1'b0, 6);
      peer.burst_frame(1'b0);
      peer.burst_afc(1'b1);
      peer.burst_afc(1'b0);
      peer_frame(i[0], 30 + i);
      peer.burst_frame(i[0]);
      wait_cycles(40);
    end

    // Frames of every length class at every lane offset, AFC and NAC across a cycle boundary.
    for (int offset = 0; offset < 8; offset++) begin
      repeat (offset) begin
        peer.burst_symbol(IDLE_SYMBOL, 0);
      end
      peer_frame(offset[0], 1 + offset * 19);
      peer.burst_frame(offset[0]);
      peer.burst_afc(offset[1]);
      wait_cycles(30);
    end

    // Frames with IDLE inside, valid gaps and TC1 preempting, from the normal sender.
    peer.afc_threshold = 2;
    peer.credit_timeout = 64;
    peer.idle_inside_percent = 15;
    peer.idle_between_percent = 30;
    peer.valid_gap_percent = 10;
    traffic_block = 2'b00;
    traffic_peer = 2'b11;
    traffic_length_min = 1;
    traffic_length_max = 24;
    traffic_on = 1'b1;
    wait_cycles(2500);
    traffic_on = 1'b0;
    wait_drained(2000, "lanes");
    peer.idle_inside_percent = 0;
    peer.idle_between_percent = 0;
    peer.valid_gap_percent = 0;

    // The AFCs in the lane patterns must have been applied, so no replay timer expired.
    duplicates = peer.duplicates[0] + peer.duplicates[1];
    if (duplicates != 0) begin
      error($sformatf("%0d frames were replayed on pa_tx although every frame was acknowledged in time", duplicates));
    end
    if (peer.nacs_received != 0) begin
      error($sformatf("the block sent %0d NACs for legal lane patterns", peer.nacs_received));
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0400);
    check_quiet_link();
  endtask

  // REPLAY WINDOW
  // One class with a round trip just inside the replay window must hold full rate. Without
  // delay lines the loop is 11 cycles in the block, a frame time to the CRC at the peer and a
  // cycle to build the AFC. The delays put it half a frame time below the limit.
  localparam int WINDOW_DELAY = int'((WINDOW_LIMIT - FRAME_TIME / 2.0 - 12.0 - FRAME_TIME) / 2.0);

  task automatic run_window();
    longint payload_start;
    int     cycle_start;
    real    round_trip;
    int     worst;
    int     trips;
    watchdog_cycles = 30000;
    peer.out_delay = WINDOW_DELAY;
    peer.in_delay = WINDOW_DELAY;
    start_run();
    peer.afc_threshold = 1;
    traffic_block = 2'b01;
    traffic_peer = 2'b00;
    traffic_on = 1'b1;
    wait_cycles(1500);
    peer.frame_log.delete();
    peer.sent_control_log.delete();
    payload_start = peer.accepted_payload;
    cycle_start = cycle;
    wait_cycles(5000);

    round_trips(1'b0, round_trip, worst, trips);
    $display("window: %0.2f Gb/s with delay lines of %0d cycles and a mean round trip of %0.1f cycles (%0.2f frame times, longest %0d, %0d frames), window %0.1f",
             real'(peer.accepted_payload - payload_start) * 16.0 / (real'(cycle - cycle_start) * period_ns), WINDOW_DELAY,
             round_trip, round_trip / FRAME_TIME, worst, trips, WINDOW_LIMIT);
    if (trips == 0 || round_trip < WINDOW_LIMIT - FRAME_TIME || round_trip > WINDOW_LIMIT) begin
      error($sformatf("bench fault: mean round trip of %0.1f cycles over %0d frames is outside %0.1f to %0.1f", round_trip,
                      trips, WINDOW_LIMIT - FRAME_TIME, WINDOW_LIMIT));
    end
    if (real'(peer.accepted_payload - payload_start) * 16.0 / (real'(cycle - cycle_start) * period_ns) < 137.0) begin
      error("one class with a round trip inside the replay window does not hold 137 Gb/s");
    end
    traffic_on = 1'b0;
    wait_drained(3000, "window");
    window_full();
    full_at_last_eof();
    peer.afc_threshold = 2;
    check_quiet_link();
  endtask

  // A full replay buffer holds back its own class only.
  task automatic window_full();
    int start;
    int taken_start;
    int afc_cycle;
    // The last AFCs are still in the delay line when the traffic has drained.
    wait_cycles(peer.out_delay + 50);
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_FFFF);
    peer.afc_enable = 1'b0;

    // Frames go in one at a time, so that no TC0 sof is offered as the buffer fills.
    taken_start = source.taken[0];
    while (!nl_tx_full[0] && source.taken[0] - taken_start < REPLAY_FRAMES + 4) begin
      block_frame(1'b0, 16);
      start = cycle;
      while (!source.idle() && cycle - start < 100) begin
        @(negedge dl_clk);
      end
      wait_cycles(4);
    end
    if (!nl_tx_full[0]) begin
      error("nl_tx_full[0] did not rise with acknowledgements held back");
    end else if (source.taken[0] - taken_start < REPLAY_FRAMES) begin
      error($sformatf("nl_tx_full[0] rose with only %0d TC0 frames held, but up to %0d may be in flight",
                      source.taken[0] - taken_start, REPLAY_FRAMES));
    end

    // TC1 still flows, and a TC0 sof taken while full holds nl_tx_ready low.
    start = source.taken[1];
    block_frame(1'b1, 16);
    block_frame(1'b1, 16);
    wait_cycles(100);
    if (source.taken[1] != start + 2) begin
      error("TC1 frames were not taken while only TC0 had no free replay slot");
    end
    source.honor_full = 1'b0;
    block_frame(1'b0, 16);
    wait_cycles(60);
    if (nl_tx_ready) begin
      error("nl_tx_ready is high after a TC0 sof beat was taken with no free TC0 slot");
    end
    peer.afc_enable = 1'b1;
    peer.sent_control_log.delete();
    peer.force_afc(1'b0);
    start = cycle;
    while (afc_end_cycle(1'b0) < 0 && cycle - start < 400) begin
      @(negedge dl_clk);
    end
    afc_cycle = afc_end_cycle(1'b0);
    while (!nl_tx_ready && cycle - start < 800) begin
      @(negedge dl_clk);
    end
    if (!nl_tx_ready || cycle - afc_cycle > 20) begin
      error($sformatf("nl_tx_ready rose in cycle %0d, more than 20 cycles after the AFC that freed TC0 slots (cycle %0d)",
                      cycle, afc_cycle));
    end
    source.honor_full = 1'b1;
    wait_drained(3000, "full replay buffer");
    if (nl_tx_full != 2'b00) begin
      error("nl_tx_full is still set with every frame acknowledged");
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0400);
  endtask

  // TIMERS
  function automatic int sof_cycle_of(input logic cls, input logic [4:0] seq, input int occurrence);
    int seen;
    seen = 0;
    foreach (peer.frame_log[i]) begin
      if (peer.frame_log[i].cls == cls && peer.frame_log[i].seq == seq) begin
        if (seen == occurrence) begin
          return peer.frame_log[i].sof_cycle;
        end
        seen++;
      end
    end
    return -1;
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

  task automatic run_timers();
    logic [4:0]  seq;
    logic [31:0] value;
    int          sent_cycle;
    int          replay_cycle [5];
    int          spacing [$];
    int          previous;
    int          repeated;
    watchdog_cycles = 30000;

    // LOST LINK-UP AFC
    // The credit timer must send the TC0 AFC again, so that peer frames can flow.
    peer.rx_afc_fault = 2'b01;
    start_run();
    phase("link-up AFC lost on the way to the peer");
    repeated = -1;
    foreach (peer.received_control_log[i]) begin
      if (repeated < 0 && !peer.received_control_log[i].nac && !peer.received_control_log[i].cls) begin
        repeated = peer.received_control_log[i].cycle;
      end
    end
    if (peer.rx_afc_fault_cycle < 0 || repeated < 0 || repeated - peer.rx_afc_fault_cycle > 64 + 8) begin
      error($sformatf("the TC0 AFC lost in cycle %0d was sent again in cycle %0d, CREDIT_TIMEOUT is 64",
                      peer.rx_afc_fault_cycle, repeated));
    end
    // The NAC that the peer sent for the lost AFC started a retry, which an acknowledgement clears.
    repeat (3) begin
      peer_frame(1'b0, 20);
      block_frame(1'b0, 20);
    end
    wait_drained(1000, "lost link-up AFC");

    // REPLAY TIMER AND RETRY LIMIT
    phase("replay timer and retry limit");
    reg_write(REG_REPLAY_TIMEOUT, 32'd300);
    reg_write(REG_IRQ_ENABLE, 32'h0000_07FF);
    irq_clear();
    peer.afc_enable = 1'b0;
    peer.frame_log.delete();
    seq = peer.rx_expected[0];
    block_frame(1'b0, 32);
    block_frame(1'b0, 32);
    wait_cycles(1050);
    if (irq_fatal) begin
      error("irq_fatal is high after three replays with REPLAY_LIMIT 4");
    end
    wait_cycles(350);
    sent_cycle = sof_cycle_of(1'b0, seq, 0);
    for (int i = 1; i <= 4; i++) begin
      replay_cycle[i] = sof_cycle_of(1'b0, seq, i);
      previous = i == 1 ? sent_cycle : replay_cycle[i - 1];
      if (replay_cycle[i] < 0) begin
        error($sformatf("replay %0d of TC0 frame %0d not seen with the replay timer at 300 cycles", i, seq));
      end else if (replay_cycle[i] - previous < 300 - 8 || replay_cycle[i] - previous > 300 + 20) begin
        error($sformatf("replay %0d of TC0 frame %0d came %0d cycles after the previous send, REPLAY_TIMEOUT is 300",
                        i, seq, replay_cycle[i] - previous));
      end
    end
    wait_cycles(20);
    if (!irq_fatal) begin
      error("irq_fatal is low after four replays with no acknowledgement and REPLAY_LIMIT 4");
    end
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_FATAL] || !value[IRQ_REPLAY_TIMEOUT]) begin
      error($sformatf("IRQ_STATUS is %08h after replay timeouts up to the retry limit", value));
    end
    reg_expect(REG_STATUS, 32'h0000_0001, "STATUS, the link stays up at the retry limit");

    // An acknowledgement clears the retry count, but FATAL stays until written.
    peer.afc_enable = 1'b1;
    peer.force_afc(1'b0);
    wait_drained(2000, "replay timer");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_FATAL] || !irq_fatal) begin
      error("IRQ_STATUS.FATAL or irq_fatal cleared without a write");
    end
    reg_write(REG_IRQ_STATUS, 32'h0000_0100);
    wait_cycles(8);
    if (irq_fatal) begin
      error("irq_fatal still high after IRQ_STATUS.FATAL was cleared");
    end

    // A REPLAY_LIMIT of 0 acts as 1.
    reg_write(REG_REPLAY_LIMIT, 32'd0);
    peer.afc_enable = 1'b0;
    block_frame(1'b0, 16);
    wait_cycles(400);
    if (!irq_fatal) begin
      error("irq_fatal is low after one replay with REPLAY_LIMIT 0");
    end
    peer.afc_enable = 1'b1;
    peer.force_afc(1'b0);
    wait_drained(2000, "retry limit 0");
    reg_write(REG_REPLAY_LIMIT, 32'd4);
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0400);
    irq_clear();

    // CREDIT TIMER
    phase("credit timer");
    reg_write(REG_CREDIT_TIMEOUT, 32'd200);
    wait_cycles(300);
    peer.received_control_log.delete();
    wait_cycles(1300);
    previous = -1;
    foreach (peer.received_control_log[i]) begin
      if (!peer.received_control_log[i].nac && !peer.received_control_log[i].cls) begin
        if (previous >= 0) begin
          spacing.push_back(peer.received_control_log[i].cycle - previous);
        end
        previous = peer.received_control_log[i].cycle;
      end
    end
    if (spacing.size() < 4) begin
      error($sformatf("only %0d AFCs of TC0 in 1300 cycles with CREDIT_TIMEOUT 200", spacing.size() + 1));
    end
    foreach (spacing[i]) begin
      if (spacing[i] < 200 - 2 || spacing[i] > 200 + 6) begin
        error($sformatf("AFCs of TC0 %0d cycles apart on an idle link, CREDIT_TIMEOUT is 200", spacing[i]));
      end
    end

    // AFC THRESHOLD
    phase("AFC_THRESHOLD");
    reg_write(REG_CREDIT_TIMEOUT, 32'h0000_7FFF);
    reg_write(REG_AFC_THRESHOLD, 32'd3);
    wait_cycles(300);
    timers_threshold(3, 3);
    reg_write(REG_AFC_THRESHOLD, 32'd0);
    timers_threshold(1, 2);
    // Values above 8 act as 8, the most frames a peer like this block has in flight.
    reg_write(REG_AFC_THRESHOLD, 32'd9);
    timers_threshold(REPLAY_FRAMES, REPLAY_FRAMES);
    reg_write(REG_AFC_THRESHOLD, 32'd15);
    timers_threshold(REPLAY_FRAMES, REPLAY_FRAMES);
    reg_write(REG_AFC_THRESHOLD, 32'd2);
    reg_write(REG_CREDIT_TIMEOUT, 32'd64);
    restart_credit_timers();
    wait_drained(2000, "timers");
    irq_required = 32'h0;
    irq_allowed = 32'h0;
    check_quiet_link();
  endtask

  // Frames sent one at a time; the block's AFC must follow the threshold-th frame and no earlier one.
  task automatic timers_threshold(input int threshold, input int frames);
    int         count;
    logic [4:0] afc_seq;
    logic [4:0] first;
    int         start;
    string      where;
    where = $sformatf("AFC_THRESHOLD %0d", threshold);
    for (int i = 0; i < frames; i++) begin
      first = peer.tx_next_seq[0];
      start = cycle;
      peer.received_control_log.delete();
      peer_frame(1'b0, 16);
      wait_cycles(60);
      block_afcs(start, count, afc_seq);
      if ((i + 1) % threshold == 0) begin
        if (count != 1 || afc_seq != first) begin
          error($sformatf("%s: %0d AFCs after frame %0d of TC0, one acknowledging it expected", where, count, i + 1));
        end
      end else if (count != 0) begin
        error($sformatf("%s: AFC of TC0 after only %0d frames", where, (i % threshold) + 1));
      end
    end
  endtask

  // ERRORS
  localparam int RAW_DATA_OUTSIDE = 0;
  localparam int RAW_EOF_ALONE = 1;
  localparam int RAW_EMPTY = 2;
  localparam int RAW_CONTROL_AT_CREDIT = 3;
  localparam int RAW_RESERVED = 4;
  localparam int RAW_INIT_ONCE = 5;
  localparam int RAW_SECOND_PREEMPTION = 6;


  // The block must answer one error, and anything after it, with exactly one NAC.
  task automatic expect_one_nac(input string where, input int nacs_before, input int irq_bit,
                                input int irq_absent = -1);
    logic [31:0] value;
    wait_drained(4000, where);
    wait_cycles(50);
    if (peer.nacs_received - nacs_before != 1) begin
      error($sformatf("%s: the block sent %0d NACs, exactly one expected", where, peer.nacs_received - nacs_before));
    end
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_NAC_SENT] || (irq_bit >= 0 && !value[irq_bit])) begin
      error($sformatf("%s: IRQ_STATUS is %08h, NAC_SENT and bit %0d expected", where, value, irq_bit));
    end
    if (irq_absent >= 0 && value[irq_absent]) begin
      error($sformatf("%s: IRQ_STATUS is %08h, bit %0d must stay clear", where, value, irq_absent));
    end
    irq_clear();
  endtask

  // A good frame of each class given ends its discarding, so that the next fault is a new error.
  task automatic end_discarding(input logic [1:0] classes, input string where);
    for (int c = 0; c < 2; c++) begin
      if (classes[c]) begin
        peer_frame(c[0], 12);
      end
    end
    wait_drained(2000, where);
  endtask

  // A sequence error in a class that is still discarding brings no NAC, so the frames come
  // through only when the replay timer of the peer expires.
  task automatic quiet_sequence_error(input logic cls);
    int          nacs;
    int          timeouts;
    logic [31:0] value;
    string       where;
    where = $sformatf("sequence error in TC%0d while TC%0d is discarding", cls, cls);
    nacs = peer.nacs_received;
    timeouts = peer.replay_timeouts;
    reg_read(REG_STATUS, value);
    if (!value[2]) begin
      error($sformatf("%s: bench fault, STATUS is %08h with no class discarding", where, value));
    end
    peer.inject(FAULT_SEQUENCE, 1'b0, cls, 0);
    repeat (3) begin
      peer_frame(cls, 40);
    end
    wait_drained(4000, where);
    wait_cycles(50);
    if (peer.nacs_received != nacs) begin
      error($sformatf("%s: the block sent %0d NACs, none expected", where, peer.nacs_received - nacs));
    end else if (peer.replay_timeouts == timeouts) begin
      error($sformatf("%s: the frames came through with no NAC and no replay timeout", where));
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_NAC_SENT]) begin
      error($sformatf("%s: IRQ_STATUS is %08h, NAC_SENT must stay clear", where, value));
    end
    irq_clear();
  endtask

  task automatic error_case(input int kind, input logic cls, input int irq_bit, input int crc_errors,
                            input int crc_extra);
    int nacs;
    nacs = peer.nacs_received;
    peer.inject(kind, 1'b0, cls, random.range(0, 39));
    repeat (3) begin
      peer_frame(cls, 40);
    end
    crc_errors_sent += crc_errors;
    crc_errors_extra += crc_extra;
    expect_one_nac($sformatf("fault %0d in a TC%0d frame", kind, cls), nacs, irq_bit);
  endtask

  task automatic raw_case(input int kind);
    int          nacs;
    logic [15:0] crc;
    symbol_t     symbol;
    nacs = peer.nacs_received;
    case (kind)
      RAW_DATA_OUTSIDE: peer.burst_symbol(data_symbol(16'h1234), 0);
      RAW_EOF_ALONE: begin
        peer.burst_symbol(eof_symbol(1'b0, 5'd7), 0);
        peer.burst_symbol(data_symbol(16'h0000), 0);
      end
      RAW_EMPTY: begin
        symbol = sof_symbol(1'b0);
        crc = crc_step(16'hFFFF, symbol[15:0]);
        symbol = eof_symbol(1'b0, peer.tx_next_seq[0]);
        crc = crc_step(crc, symbol[15:0]);
        peer.burst_symbol(sof_symbol(1'b0), 0);
        peer.burst_symbol(symbol, 0);
        peer.burst_symbol(data_symbol(crc), 0);
      end
      RAW_CONTROL_AT_CREDIT: begin
        peer.burst_symbol(afc_symbol(1'b0, peer.rx_expected[0] - 5'd1), 0);
        peer.burst_symbol(IDLE_SYMBOL, 0);
      end
      RAW_RESERVED: peer.burst_symbol(control_symbol(4'hB, 12'h000), 0);
      RAW_INIT_ONCE: begin
        repeat (LANES) begin
          peer.burst_symbol(init_symbol(1'b0), 0);
        end
      end
      default: begin
        // A second TC1 frame inside one TC0 frame. The first is a duplicate, so only the second is wrong.
        peer.burst_symbol(sof_symbol(1'b0), 0);
        peer.burst_symbol(data_symbol(16'h0001), 0);
        symbol = sof_symbol(1'b1);
        crc = crc_step(16'hFFFF, symbol[15:0]);
        peer.burst_symbol(symbol, 0);
        crc = crc_step(crc, 16'h0002);
        peer.burst_symbol(data_symbol(16'h0002), 0);
        symbol = eof_symbol(1'b1, peer.tx_next_seq[1] - 5'd1);
        crc = crc_step(crc, symbol[15:0]);
        peer.burst_symbol(symbol, 0);
        peer.burst_symbol(data_symbol(crc), 0);
        peer.burst_symbol(data_symbol(16'h0003), 0);
        peer.burst_symbol(sof_symbol(1'b1), 0);
        peer.burst_symbol(data_symbol(16'h0004), 0);
      end
    endcase
    wait_cycles(40);
    if (kind == RAW_DATA_OUTSIDE) begin
      reg_expect(REG_STATUS, 32'h0000_0005, "STATUS while discarding after a NAC");
    end
    // A good TC0 frame ends the discarding of TC0.
    peer_frame(1'b0, 12);
    crc_errors_extra += 1;
    expect_one_nac($sformatf("framing error %0d", kind), nacs, IRQ_FRAMING_ERROR);
  endtask

  // FRAMING ERRORS AT CHOSEN LANES
  // An AFC with an IDLE in the place of its CRC is a framing error and no CRC error.
  task automatic afc_idle_at_crc(input int offset);
    int          nacs;
    logic [31:0] crc_errors;
    string       where;
    where = $sformatf("AFC with IDLE in its CRC place in lane %0d", (offset + 2) % LANES);
    reg_read(REG_CRC_ERRORS, crc_errors);
    nacs = peer.nacs_received;
    repeat (offset) begin
      peer.burst_symbol(IDLE_SYMBOL, 0);
    end
    peer.burst_symbol(afc_symbol(1'b0, peer.rx_expected[0] - 5'd1), 0);
    peer.burst_symbol(data_symbol({8'h00, peer.own_credit(1'b0)}), 0);
    peer.burst_symbol(IDLE_SYMBOL, 0);
    wait_cycles(40);
    peer_frame(1'b0, 12);
    expect_one_nac(where, nacs, IRQ_FRAMING_ERROR, IRQ_CRC_ERROR);
    reg_expect(REG_CRC_ERRORS, crc_errors, {"CRC_ERRORS after an ", where});
  endtask

  // A TC1 SOF in the given lane of an open TC1 frame starts a frame with no payload, which
  // must be dropped even though its CRC and number are good.
  task automatic empty_after_sof(input int lane);
    int          nacs;
    logic [15:0] crc;
    symbol_t     symbol;
    nacs = peer.nacs_received;
    peer.burst_symbol(sof_symbol(1'b1), 0);
    for (int i = 1; i < lane; i++) begin
      peer.burst_symbol(data_symbol(16'(i * 16'h1357)), 0);
    end
    symbol = sof_symbol(1'b1);
    crc = crc_step(16'hFFFF, symbol[15:0]);
    peer.burst_symbol(symbol, 0);
    repeat (LANES - 1 - lane) begin
      peer.burst_symbol(IDLE_SYMBOL, 0);
    end
    symbol = eof_symbol(1'b1, peer.tx_next_seq[1]);
    crc = crc_step(crc, symbol[15:0]);
    peer.burst_symbol(symbol, 0);
    peer.burst_symbol(data_symbol(crc), 0);
    wait_cycles(40);
    peer_frame(1'b1, 12);
    crc_errors_extra += 1;
    expect_one_nac($sformatf("empty TC1 frame after a SOF in lane %0d", lane), nacs, IRQ_FRAMING_ERROR);
  endtask

  // A reserved kind in the given lane aborts the TC1 frame open since the cycle before, and
  // a good TC1 frame of the given length follows at once. None of the aborted payload may reach
  // nl_rx, and the good frame must be delivered.
  task automatic aborted_payload(input int lane, input int length = 5);
    int nacs;
    nacs = peer.nacs_received;
    repeat (LANES - 1) begin
      peer.burst_symbol(IDLE_SYMBOL, 0);
    end
    peer.burst_symbol(sof_symbol(1'b1), 0);
    for (int i = 0; i < lane; i++) begin
      peer.burst_symbol(data_symbol(16'(16'hA5A5 ^ i)), 0);
    end
    peer.burst_symbol(control_symbol(4'hC, 12'h000), 0);
    peer_frame(1'b1, length);
    peer.burst_frame(1'b1);
    crc_errors_extra += 1;
    expect_one_nac($sformatf("TC1 frame aborted in lane %0d, then a frame of %0d symbols", lane, length), nacs,
                   IRQ_FRAMING_ERROR);
  endtask

  // A preempting TC1 frame with a bad CRC ends in the given lane, and the TC0 frame around it
  // ends later in the same cycle. The TC0 frame was open at the error, so it is discarded and
  // comes again in the replay, after the TC1 frame.
  task automatic inner_crc_error(input int lane);
    int    nacs;
    int    inner;
    int    outer;
    string where;
    where = $sformatf("TC1 frame with a bad CRC in lane %0d inside a TC0 frame", lane);
    end_discarding(2'b11, where);
    nacs = peer.nacs_received;
    sink.delivery_log.delete();
    peer_frame(1'b0, 2);
    peer_frame(1'b1, lane + 4);
    peer.burst_preempted(1, 1'b1);
    crc_errors_sent++;
    expect_one_nac(where, nacs, IRQ_CRC_ERROR);
    inner = -1;
    outer = -1;
    foreach (sink.delivery_log[i]) begin
      if (sink.delivery_log[i].cls && inner < 0) begin
        inner = i;
      end
      if (!sink.delivery_log[i].cls && outer < 0) begin
        outer = i;
      end
    end
    if (inner < 0 || outer < 0) begin
      error($sformatf("%s: both frames were not delivered", where));
    end else if (outer < inner) begin
      error($sformatf("%s: the TC0 frame reached nl_rx in cycle %0d, before the replayed TC1 frame in cycle %0d",
                      where, sink.delivery_log[outer].cycle, sink.delivery_log[inner].cycle));
    end
  endtask

  // A TC0 frame ends in lane 0, and the next one ends in lane 7 of the same cycle around an empty
  // TC1 frame in lanes 3 to 5 that is not cut. That framing error drops the open TC0 frame, which
  // then reaches nl_rx only from the replay. The long round trip keeps the replay well behind a
  // first copy accepted by mistake.
  task automatic empty_inner_frame();
    int    nacs;
    int    from_cycle;
    int    replay_cycle;
    int    delivery_cycle;
    string where;
    where = "empty TC1 frame inside a TC0 frame ending in lane 7 after a TC0 end in lane 0";
    end_discarding(2'b11, where);
    wait_peer_credit(1'b0, 2, where);
    nacs = peer.nacs_received;
    from_cycle = cycle;
    sink.delivery_log.delete();
    peer_frame(1'b0, 6);
    peer.burst_frame(1'b0);
    peer_frame(1'b0, 1);
    peer.burst_empty_inside();
    crc_errors_extra += 1;
    expect_one_nac(where, nacs, IRQ_FRAMING_ERROR);

    // Bursts stay out of the log of sent frames, so its one-symbol TC0 frame is the replay.
    replay_cycle = -1;
    foreach (peer.sent_frame_log[i]) begin
      if (replay_cycle < 0 && !peer.sent_frame_log[i].cls && peer.sent_frame_log[i].len == 8'd1
          && peer.sent_frame_log[i].sof_cycle > from_cycle) begin
        replay_cycle = peer.sent_frame_log[i].sof_cycle;
      end
    end
    delivery_cycle = -1;
    foreach (sink.delivery_log[i]) begin
      if (delivery_cycle < 0 && !sink.delivery_log[i].cls && sink.delivery_log[i].len == 8'd1) begin
        delivery_cycle = sink.delivery_log[i].cycle;
      end
    end
    if (delivery_cycle < 0) begin
      error($sformatf("%s: the TC0 frame around it never reached nl_rx", where));
    end else if (replay_cycle < 0) begin
      error($sformatf("%s: the TC0 frame around it reached nl_rx in cycle %0d and was acknowledged before any replay",
                      where, delivery_cycle));
    end else if (delivery_cycle < replay_cycle) begin
      error($sformatf("%s: the TC0 frame around it reached nl_rx in cycle %0d, before its replay reached pa_rx in cycle %0d",
                      where, delivery_cycle, replay_cycle));
    end
    end_discarding(2'b10, where);
  endtask

  // The peer cuts its open frames, as on a replay, with both classes streaming and the block not
  // discarding: TC0 alone, TC1 inside TC0, and TC1 alone. Cut frames bring no NAC and no error.
  task automatic cut_both_classes();
    logic [1:0]  patterns [3] = '{2'b01, 2'b11, 2'b10};
    logic [31:0] crc_errors;
    logic [31:0] value;
    int          nacs;
    int          cuts;
    int          start;
    int          from_cycle;
    irq_clear();
    reg_read(REG_CRC_ERRORS, crc_errors);
    nacs = peer.nacs_received;
    from_cycle = cycle;
    cuts = 0;
    traffic_block = 2'b00;
    traffic_peer = 2'b11;
    traffic_length_min = 24;
    traffic_length_max = PAYLOAD_MAX;
    traffic_on = 1'b1;
    foreach (patterns[i]) begin
      wait_cycles(100);
      reg_read(REG_STATUS, value);
      if (value[2]) begin
        error($sformatf("cut frames of both classes: STATUS is %08h before cut %0d, the receiver is discarding", value, i));
      end
      // A TC1 frame stands alone only when the peer does not preempt.
      peer.preempt_enable = patterns[i] != 2'b10;
      start = cycle;
      while (!(peer.open_active == patterns[i] && (peer.open_close & patterns[i]) == 2'b00
               && (!patterns[i][0] || peer.open_index[0] > 0)) && cycle - start < 2000) begin
        @(negedge dl_clk);
      end
      if (peer.open_active != patterns[i]) begin
        error($sformatf("cut frames of both classes: bench fault, the peer never had open frames %b", patterns[i]));
      end else begin
        cuts += patterns[i][0] + patterns[i][1];
        peer.start_replay();
      end
    end
    traffic_on = 1'b0;
    peer.preempt_enable = 1'b1;
    wait_drained(3000, "cut frames of both classes");
    wait_cycles(50);
    $display("cut frames of both classes: %0d frames cut by the peer", cuts);
    if (peer.nacs_received != nacs) begin
      error($sformatf("cut frames of both classes: the block sent %0d NACs", peer.nacs_received - nacs));
      show_sent(from_cycle);
      show_frames(from_cycle);
    end
    reg_expect(REG_CRC_ERRORS, crc_errors, "CRC_ERRORS after cut frames of both classes");
    reg_read(REG_IRQ_STATUS, value);
    if ((value & IRQ_ERRORS) != 0) begin
      error($sformatf("cut frames of both classes: IRQ_STATUS is %08h, no NAC or error event expected", value));
    end
    traffic_block = 2'b11;
    traffic_length_min = PAYLOAD_MAX;
  endtask

  // SOF, EOF and the inverse CRC, under the number of the next new frame of the class.
  function automatic void burst_empty_cut(input logic cls);
    symbol_t     symbol;
    logic [15:0] crc;
    symbol = sof_symbol(cls);
    crc = crc_step(16'hFFFF, symbol[15:0]);
    peer.burst_symbol(symbol, 0);
    symbol = eof_symbol(cls, peer.tx_next_seq[cls]);
    crc = crc_step(crc, symbol[15:0]);
    peer.burst_symbol(symbol, 0);
    peer.burst_symbol(data_symbol(~crc), 0);
  endfunction

  // Cut frames of the peer in the shapes a replay can leave, among good frames: a TC1 and a TC0
  // frame with no payload, a TC0 frame cut right after the CRC of a good TC1 frame inside it,
  // and a TC0 frame cut right after an empty cut TC1 frame inside it.
  task automatic cut_shapes();
    int          nacs;
    int          replays;
    int          delivered;
    int          from_cycle;
    logic [31:0] crc_errors;
    logic [15:0] crc;
    symbol_t     symbol;
    string       where;
    where = "cut frames of every shape";
    wait_peer_credit(1'b0, 3, where);
    wait_peer_credit(1'b1, 2, where);
    clean_start(nacs, replays, crc_errors);
    delivered = sink.delivered[0] + sink.delivered[1];
    from_cycle = cycle;

    // NO PAYLOAD
    for (int c = 1; c >= 0; c--) begin
      burst_empty_cut(c[0]);
      peer_frame(c[0], 3);
      peer.burst_frame(c[0]);
    end

    // TC0 CUT AFTER THE TC1 CRC
    peer_frame(1'b0, 9);
    peer_frame(1'b1, 5);
    peer.burst_preempted(4, 1'b0, 1'b1);
    peer.burst_frame(1'b0);

    // TC0 CUT AFTER AN EMPTY CUT TC1 FRAME
    symbol = sof_symbol(1'b0);
    crc = crc_step(16'hFFFF, symbol[15:0]);
    peer.burst_symbol(symbol, 0);
    crc = crc_step(crc, 16'h2468);
    peer.burst_symbol(data_symbol(16'h2468), 0);
    burst_empty_cut(1'b1);
    symbol = eof_symbol(1'b0, peer.tx_next_seq[0]);
    crc = crc_step(crc, symbol[15:0]);
    peer.burst_symbol(symbol, 0);
    peer.burst_symbol(data_symbol(~crc), 0);
    peer_frame(1'b0, 2);
    peer.burst_frame(1'b0);

    clean_check(where, 5, delivered, nacs, replays, crc_errors, from_cycle);
  endtask

  // One CRC error on a TC1 frame with both classes busy in both directions and a round trip of
  // about 60 cycles. The error is on a peer frame or, with from_block, on a block frame, whose
  // transmitter is then cut and replayed. One error gives exactly one NAC, and no cut frame
  // makes a CRC error at either end. With preempt clear the bad TC1 frame of the peer stands
  // between frames, so the next TC0 frame is accepted before the replay comes.
  task automatic nac_storm(input logic from_block, input logic preempt);
    logic [31:0] crc_errors;
    logic [31:0] irq_status;
    logic [31:0] value;
    int          block_nacs;
    int          peer_nacs;
    int          peer_crc_errors;
    int          peer_framing_errors;
    int          cuts_seen;
    int          empty_cuts;
    int          from_cycle;
    string       where;
    where = from_block ? "one bad TC1 frame from the block" : "one bad TC1 frame from the peer";
    where = {where, preempt ? string'(", long round trip") : string'(" between frames, long round trip")};
    peer.preempt_enable = preempt;
    traffic_block = 2'b11;
    traffic_peer = 2'b11;
    traffic_length_min = 1;
    traffic_length_max = 32;
    traffic_on = 1'b1;
    wait_cycles(300);
    irq_clear();
    reg_read(REG_CRC_ERRORS, crc_errors);
    block_nacs = peer.nacs_received;
    peer_nacs = peer.nacs_sent;
    peer_crc_errors = peer.crc_errors;
    peer_framing_errors = peer.framing_errors;
    cuts_seen = peer.closures;
    empty_cuts = peer.empty_closures;
    from_cycle = cycle;
    if (from_block) begin
      peer.corrupt_received(400, 1);
    end else begin
      peer.inject(FAULT_CRC, 1'b0, 1'b1, 0);
      crc_errors_sent++;
    end
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_drained(6000, where);
    peer.preempt_enable = 1'b1;
    wait_cycles(100);
    reg_read(REG_IRQ_STATUS, irq_status);
    reg_read(REG_CRC_ERRORS, value);
    $display("%s: NACs from the block %0d, from the peer %0d, cut frames seen by the peer %0d (%0d with no payload), CRC_ERRORS up by %0d, IRQ_STATUS %08h",
             where, peer.nacs_received - block_nacs, peer.nacs_sent - peer_nacs, peer.closures - cuts_seen,
             peer.empty_closures - empty_cuts, value - crc_errors, irq_status);

    // Both ends discard by class, so frames of the damaged class in flight raise no second NAC.
    if (peer.nacs_received - block_nacs != int'(!from_block) || peer.nacs_sent - peer_nacs != int'(from_block)) begin
      error($sformatf("%s: the block sent %0d NACs and the peer %0d, %0d and %0d expected", where,
                      peer.nacs_received - block_nacs, peer.nacs_sent - peer_nacs, !from_block, from_block));
      show_sent(from_cycle);
      show_frames(from_cycle);
    end
    if (value - crc_errors != 32'(!from_block)) begin
      error($sformatf("%s: CRC_ERRORS went up by %0d, %0d expected", where, value - crc_errors, !from_block));
    end
    if (peer.crc_errors - peer_crc_errors != int'(from_block) || peer.framing_errors != peer_framing_errors) begin
      error($sformatf("%s: the peer saw %0d CRC errors and %0d framing errors, %0d and none expected", where,
                      peer.crc_errors - peer_crc_errors, peer.framing_errors - peer_framing_errors, from_block));
    end
  endtask

  task automatic run_errors();
    int          nacs;
    int          replays;
    int          link_downs;
    logic [31:0] value;
    watchdog_cycles = 60000;
    start_run();

    // FRAMES DROPPED AT THE INTAKE
    // Only the frames between the dropped items may reach the peer.
    phase("frames dropped on nl_tx");
    irq_clear();
    source.send(make_frame(1'b0, 1'b0, 100), SHAPE_LONG, 0);
    block_frame(1'b0, 50);
    source.send(make_frame(1'b0, 1'b0, 100), SHAPE_CUT, 5);
    block_frame(1'b0, 60);
    source.send(make_frame(1'b0, 1'b0, 30), SHAPE_STRAY, 3);
    block_frame(1'b0, 20);
    wait_drained(2000, "frames dropped on nl_tx");
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_TX_DROPPED]) begin
      error($sformatf("IRQ_STATUS is %08h after a frame of 19 beats on nl_tx, TX_DROPPED expected", value));
    end
    irq_clear();

    // CRC AND SEQUENCE ERRORS
    phase("CRC and sequence errors");
    error_case(FAULT_PAYLOAD, 1'b0, IRQ_CRC_ERROR, 1, 0);
    // Only TC0 frames were replayed, so TC1 is still discarding. A CRC error counts for both
    // classes and brings a NAC through TC0.
    error_case(FAULT_CRC, 1'b1, IRQ_CRC_ERROR, 1, 0);
    // Now TC0 is the one still discarding, which must not hold back a TC1 sequence error.
    error_case(FAULT_SEQUENCE, 1'b1, IRQ_SEQUENCE_ERROR, 0, 0);
    quiet_sequence_error(1'b0);
    end_discarding(2'b01, "good TC0 frame before a sequence error");
    error_case(FAULT_SEQUENCE, 1'b0, IRQ_SEQUENCE_ERROR, 0, 0);

    // FRAMING ERRORS INSIDE A FRAME
    phase("framing errors inside a frame");
    error_case(FAULT_LONG, 1'b0, IRQ_FRAMING_ERROR, 0, 1);
    error_case(FAULT_SOF_INSIDE, 1'b0, IRQ_FRAMING_ERROR, 0, 1);
    error_case(FAULT_SOF_INSIDE, 1'b1, IRQ_FRAMING_ERROR, 0, 1);
    error_case(FAULT_AFC_INSIDE, 1'b1, IRQ_FRAMING_ERROR, 0, 1);
    error_case(FAULT_NAC_INSIDE, 1'b0, IRQ_FRAMING_ERROR, 0, 1);
    error_case(FAULT_RESERVED, 1'b0, IRQ_FRAMING_ERROR, 0, 1);
    error_case(FAULT_CONTROL_AT_CRC, 1'b1, IRQ_FRAMING_ERROR, 0, 1);
    link_downs = peer.link_downs;
    error_case(FAULT_INIT_INSIDE, 1'b0, IRQ_FRAMING_ERROR, 0, 1);
    if (peer.link_downs != link_downs) begin
      error("one INIT with bit 0 clear inside a frame took the link down");
    end

    // FRAMING ERRORS BETWEEN FRAMES
    phase("framing errors between frames");
    for (int kind = RAW_DATA_OUTSIDE; kind <= RAW_SECOND_PREEMPTION; kind++) begin
      raw_case(kind);
    end
    init_clear_apart();

    // FRAMING ERRORS AT EVERY LANE
    phase("framing errors at every lane");
    for (int offset = 0; offset < LANES; offset++) begin
      afc_idle_at_crc(offset);
    end
    for (int lane = 2; lane < LANES; lane++) begin
      empty_after_sof(lane);
    end
    for (int lane = 2; lane < LANES; lane++) begin
      aborted_payload(lane);
    end
    // The good frame ends in lane 7 of the cycle in which the aborted frame ends.
    for (int lane = 2; lane <= 3; lane++) begin
      aborted_payload(lane, 4 - lane);
    end
    for (int lane = 0; lane <= 4; lane++) begin
      inner_crc_error(lane);
    end
    inner_sequence_error(6, 7);
    inner_sequence_error(1, 3);
    inner_sequence_error(1, 11);

    // LOST CYCLE
    phase("lost cycle");
    nacs = peer.nacs_received;
    peer_frame(1'b0, PAYLOAD_MAX);
    peer_frame(1'b0, PAYLOAD_MAX);
    while (peer.open_active == 2'b00) begin
      @(negedge dl_clk);
    end
    wait_cycles(3);
    peer.drop_next_cycle();
    crc_errors_extra += 1;
    expect_one_nac("a lost cycle of pa_rx symbols", nacs, -1);

    // More errors while discarding bring no second NAC.
    nacs = peer.nacs_received;
    peer.inject(FAULT_PAYLOAD, 1'b0, 1'b0, 3);
    peer.inject(FAULT_CRC, 1'b0, 1'b0, 3);
    peer.inject(FAULT_RESERVED, 1'b0, 1'b0, 3);
    repeat (4) begin
      peer_frame(1'b0, 30);
    end
    crc_errors_sent += 1;
    crc_errors_extra += 2;
    expect_one_nac("three faults in a row", nacs, IRQ_CRC_ERROR);

    // AFC and NAC are applied while discarding.
    nacs = peer.nacs_received;
    replays = peer.duplicates[0];
    peer.burst_symbol(data_symbol(16'h5555), 0);
    wait_cycles(30);
    peer.afc_threshold = 12;
    peer.credit_timeout = 1 << 30;
    block_frame(1'b0, 40);
    block_frame(1'b0, 40);
    wait_cycles(80);
    peer.burst_nac();
    wait_cycles(60);
    if (peer.duplicates[0] == replays) begin
      error("a NAC received while the block was discarding did not start a replay");
    end
    peer.afc_threshold = 2;
    peer.credit_timeout = 64;
    peer.force_afc(1'b0);
    peer_frame(1'b0, 12);
    crc_errors_extra += 1;
    expect_one_nac("NAC applied while discarding", nacs, IRQ_FRAMING_ERROR);

    // A cut frame from the peer is dropped with no NAC and no error.
    phase("cut frame from the peer");
    reg_read(REG_CRC_ERRORS, value);
    nacs = peer.nacs_received;
    peer_frame(1'b1, PAYLOAD_MAX);
    while (peer.open_active == 2'b00) begin
      @(negedge dl_clk);
    end
    wait_cycles(4);
    peer.start_replay();
    wait_drained(2000, "cut frame from the peer");
    if (peer.nacs_received != nacs) begin
      error($sformatf("the block answered a cut frame with %0d NACs", peer.nacs_received - nacs));
    end
    reg_expect(REG_CRC_ERRORS, value, "CRC_ERRORS after a cut frame");
    cut_both_classes();
    cut_shapes();

    // Errors on pa_tx make the peer send a NAC, and the block replays.
    for (int i = 0; i < 3; i++) begin
      nacs = peer.nacs_sent;
      block_frame(i[0], PAYLOAD_MAX);
      block_frame(i[0], PAYLOAD_MAX);
      wait_cycles(10 + 7 * i);
      peer.corrupt_received(400);
      wait_drained(3000, "corrupted frame on pa_tx");
      if (peer.nacs_sent != nacs + 1) begin
        error("the peer did not send a NAC for a corrupted frame from the block");
      end
    end

    // ONE ERROR WITH A LONG ROUND TRIP
    // The delays stay to the end of the run, since the delay lines cannot shrink.
    phase("one error with both classes busy and a long round trip");
    peer.out_delay = 24;
    peer.in_delay = 24;
    nac_storm(1'b0, 1'b0);
    nac_storm(1'b0, 1'b1);
    nac_storm(1'b1, 1'b1);

    // FRAMING ERROR INSIDE A TC0 FRAME
    phase("empty TC1 frame inside a TC0 frame, long round trip");
    empty_inner_frame();
    irq_required = 32'h0;
    irq_allowed = 32'h0000_00FC;
    check_quiet_link();
  endtask

  // LOST SOF UNDER A PREEMPTION
  // The TC0 SOF of the peer is garbled on pa_rx in a chosen lane, and a TC1 frame preempts that
  // TC0 frame after its second payload symbol. The block sees stray TC0 payload, a good TC1 frame
  // and then the rest of the TC0 frame outside any frame. That is one error on the link, so it
  // owes one NAC, and both frames must reach nl_rx once, the TC0 frame from the replay.
  localparam int SOF_FAULT_OUTER = 16;  // TC0 payload symbols
  localparam int SOF_FAULT_SPLIT = 2;   // TC0 payload symbols ahead of the TC1 frame
  localparam int SOF_FAULT_SHORT = 1;   // TC1 payload symbols, short case
  // The SOF (1_1000) arrives with its control flag lost, as the payload symbol 0_1000, or with
  // bit 15 flipped, as the reserved kind 9 (1_9000). Both are framing errors outside a frame.
  localparam symbol_t SOF_AS_PAYLOAD = 17'h0_1000;
  localparam symbol_t SOF_AS_RESERVED = 17'h1_9000;

  int sof_fault_cases = 0;
  int sof_fault_failures = 0;

  task automatic sof_fault_case(input int lane, input int inner_length, input logic reserved);
    logic [31:0] crc_errors;
    logic [31:0] value;
    int          nacs;
    int          errors_before;
    int          from_cycle;
    int          count [2];
    string       garble;
    string       delivered;
    string       where;
    garble = reserved ? "reserved kind" : "payload symbol";
    where = $sformatf("TC0 SOF in lane %0d lost as a %s, TC1 frame of %0d symbols inside", lane, garble,
                      inner_length + 3);
    end_discarding(2'b11, where);
    wait_peer_credit(1'b0, 1, where);
    wait_peer_credit(1'b1, 1, where);
    reg_read(REG_STATUS, value);
    if (value[2]) begin
      error($sformatf("%s: bench fault, STATUS is %08h with a class discarding before the fault", where, value));
    end
    irq_clear();
    reg_read(REG_CRC_ERRORS, crc_errors);
    nacs = peer.nacs_received;
    errors_before = errors + peer.errors + sink.errors;
    sink.delivery_log.delete();
    from_cycle = cycle;

    // FAULT
    repeat (lane) begin
      peer.burst_symbol(IDLE_SYMBOL, 0);
    end
    peer_frame(1'b0, SOF_FAULT_OUTER);
    peer_frame(1'b1, inner_length);
    peer.garble_sof(lane, reserved ? SOF_AS_RESERVED : SOF_AS_PAYLOAD);
    peer.burst_preempted(SOF_FAULT_SPLIT, 1'b0);
    wait_cycles(40);
    if (peer.garble_lane >= 0) begin
      error($sformatf("%s: bench fault, no TC0 SOF was sent in lane %0d", where, lane));
      peer.garble_lane = -1;
    end
    wait_drained(4000, where);
    wait_cycles(50);

    // ONE NAC
    if (peer.nacs_received - nacs != 1) begin
      error($sformatf("%s: the block sent %0d NACs, exactly one expected", where, peer.nacs_received - nacs));
      $display("  garbled SOF on pa_rx in cycle %0d", peer.garble_cycle);
      show_sent(from_cycle);
      show_frames(from_cycle);
    end
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_NAC_SENT] || !value[IRQ_FRAMING_ERROR] || value[IRQ_CRC_ERROR]) begin
      error($sformatf("%s: IRQ_STATUS is %08h, NAC_SENT and FRAMING_ERROR expected and CRC_ERROR clear", where, value));
    end
    reg_expect(REG_CRC_ERRORS, crc_errors, {"CRC_ERRORS after a ", where});

    // DELIVERY
    // The sink has judged payload and order within each class. The TC0 frame can only be
    // accepted from the replay, so it comes after the TC1 frame.
    count = '{0, 0};
    delivered = "";
    foreach (sink.delivery_log[i]) begin
      count[sink.delivery_log[i].cls]++;
      delivered = {delivered, $sformatf(" TC%0d/%0d", sink.delivery_log[i].cls, sink.delivery_log[i].len)};
    end
    if (sink.delivery_log.size() != 2 || count[0] != 1 || count[1] != 1 || !sink.delivery_log[0].cls
        || sink.delivery_log[0].len != 8'(inner_length) || sink.delivery_log[1].len != 8'(SOF_FAULT_OUTER)) begin
      error($sformatf("%s: nl_rx delivered%s, the TC1 frame of %0d and then the TC0 frame of %0d payload symbols expected",
                      where, delivered == "" ? " nothing" : delivered, inner_length, SOF_FAULT_OUTER));
    end

    sof_fault_cases++;
    sof_fault_failures += int'(errors + peer.errors + sink.errors != errors_before);
    $display("SOF fault: lane %0d, %s, TC1 of %0d symbols: NACs %0d, delivered%s, %s", lane, garble,
             inner_length + 3, peer.nacs_received - nacs, delivered == "" ? " nothing" : delivered,
             errors + peer.errors + sink.errors == errors_before ? "pass" : "FAIL");
    irq_clear();
  endtask

  // SECOND ERROR AFTER THE LOST SOF
  // Both cases garble the TC0 SOF in one lane under the 147-symbol TC1 frame and add a second
  // error once the rest of the TC0 frame has arrived, before the next good SOF. The bad AFC is
  // placed after the TC0 CRC and not inside the rest of the frame, because on the sending side an
  // AFC inside an open TC0 frame would close that frame. It counts for both classes, and TC1 is
  // no longer discarding, so it owes a second NAC. The TC1 SOF garbled into a payload symbol
  // leaves its frame as framing errors that count for TC0 alone, which is discarding, so the NAC
  // of the lost TC0 SOF stays the only one and the lost TC1 frame comes back from the replay
  // after that NAC or after the peer's replay timeout.
  localparam int SOF_FAULT_LANE = 3;
  localparam int SOF_FAULT_NEXT = 6;      // TC1 payload symbols of the frame after the TC0 frame
  localparam int SOF_FAULT_MARGIN = 300;  // cycles past the replay timeout

  task automatic sof_fault_second_error(input logic lost_tc1);
    logic [31:0] crc_errors;
    logic [31:0] value;
    int          nacs;
    int          expected_nacs;
    int          errors_before;
    int          from_cycle;
    int          last_delivery;
    int          count [2];
    int          order [$];
    string       second;
    string       delivered;
    string       where;
    second = lost_tc1 ? "next TC1 SOF lost as a payload symbol" : "bad AFC after the TC0 CRC";
    where = $sformatf("TC0 SOF in lane %0d lost under a TC1 frame of %0d symbols, then %s", SOF_FAULT_LANE,
                      PAYLOAD_MAX + 3, second);
    expected_nacs = lost_tc1 ? 1 : 2;
    end_discarding(2'b11, where);
    wait_peer_credit(1'b0, 1, where);
    wait_peer_credit(1'b1, lost_tc1 ? 2 : 1, where);
    reg_read(REG_STATUS, value);
    if (value[2]) begin
      error($sformatf("%s: bench fault, STATUS is %08h with a class discarding before the fault", where, value));
    end
    irq_clear();
    reg_read(REG_CRC_ERRORS, crc_errors);
    nacs = peer.nacs_received;
    errors_before = errors + peer.errors + sink.errors;
    sink.delivery_log.delete();
    from_cycle = cycle;

    // FAULT
    repeat (SOF_FAULT_LANE) begin
      peer.burst_symbol(IDLE_SYMBOL, 0);
    end
    peer_frame(1'b0, SOF_FAULT_OUTER);
    peer_frame(1'b1, PAYLOAD_MAX);
    peer.garble_sof(SOF_FAULT_LANE, SOF_AS_PAYLOAD);
    peer.burst_preempted(SOF_FAULT_SPLIT, 1'b0);
    if (lost_tc1) begin
      peer_frame(1'b1, SOF_FAULT_NEXT);
      peer.garble_tc1_sof(1, sof_symbol(1'b1) & 17'h0_FFFF);
      peer.burst_frame(1'b1);
    end else begin
      peer.burst_afc(1'b1, -1, -1, 1'b1);
      crc_errors_sent++;
    end
    wait_cycles(60);
    if (peer.garble_lane >= 0 || peer.garble_tc1_skip >= 0) begin
      error($sformatf("%s: bench fault, a SOF to garble was not sent", where));
      peer.garble_lane = -1;
      peer.garble_tc1_skip = -1;
    end
    wait_drained(4000, where);
    wait_cycles(50);

    // NACS
    if (peer.nacs_received - nacs != expected_nacs) begin
      error($sformatf("%s: the block sent %0d NACs, %0d expected", where, peer.nacs_received - nacs, expected_nacs));
      $display("  last garbled SOF on pa_rx in cycle %0d", peer.garble_cycle);
      show_sent(from_cycle);
      show_frames(from_cycle);
    end
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_NAC_SENT] || !value[IRQ_FRAMING_ERROR] || value[IRQ_CRC_ERROR] == lost_tc1) begin
      error($sformatf("%s: IRQ_STATUS is %08h, NAC_SENT and FRAMING_ERROR expected and CRC_ERROR %s", where, value,
                      lost_tc1 ? "clear" : "set"));
    end
    reg_expect(REG_CRC_ERRORS, crc_errors + (lost_tc1 ? 0 : 1), {"CRC_ERRORS after a ", where});

    // DELIVERY
    // TC0 is accepted only from a replay. The two TC1 frames must keep their order.
    count = '{0, 0};
    delivered = "";
    last_delivery = from_cycle;
    foreach (sink.delivery_log[i]) begin
      count[sink.delivery_log[i].cls]++;
      if (sink.delivery_log[i].cls) begin
        order.push_back(int'(sink.delivery_log[i].len));
      end
      last_delivery = sink.delivery_log[i].cycle;
      delivered = {delivered, $sformatf(" TC%0d/%0d", sink.delivery_log[i].cls, sink.delivery_log[i].len)};
    end
    if (count[0] != 1 || count[1] != (lost_tc1 ? 2 : 1) || !sink.delivery_log[0].cls
        || sink.delivery_log[0].len != 8'(PAYLOAD_MAX)
        || (lost_tc1 && (order.size() != 2 || order[1] != SOF_FAULT_NEXT))
        || (!lost_tc1 && sink.delivery_log[1].len != 8'(SOF_FAULT_OUTER))) begin
      error($sformatf("%s: nl_rx delivered%s, each frame once and the TC1 frames in order expected", where,
                      delivered == "" ? " nothing" : delivered));
    end
    if (lost_tc1 && last_delivery - peer.garble_cycle > peer.replay_timeout + SOF_FAULT_MARGIN) begin
      error($sformatf("%s: the last frame reached nl_rx %0d cycles after the lost TC1 SOF, at most %0d expected",
                      where, last_delivery - peer.garble_cycle, peer.replay_timeout + SOF_FAULT_MARGIN));
    end

    sof_fault_cases++;
    sof_fault_failures += int'(errors + peer.errors + sink.errors != errors_before);
    $display("SOF fault: lane %0d, TC1 of %0d symbols, %s: NACs %0d, delivered%s, last frame %0d cycles after the fault, %s",
             SOF_FAULT_LANE, PAYLOAD_MAX + 3, second,
             peer.nacs_received - nacs, delivered == "" ? " nothing" : delivered, last_delivery - from_cycle,
             errors + peer.errors + sink.errors == errors_before ? "pass" : "FAIL");
    irq_clear();
  endtask

  task automatic run_sof_fault();
    if (peer.link_ups == 0) begin
      start_run();
    end
    watchdog_cycles = cycle + 30000;
    traffic_on = 1'b0;
    // The middle length ends the TC1 frame in lane 7 of the cycle after the garbled SOF, so the
    // rest of the TC0 frame starts a cycle of its own.
    for (int lane = 0; lane < LANES; lane++) begin
      sof_fault_case(lane, SOF_FAULT_SHORT, 1'b0);
      sof_fault_case(lane, 2 * LANES - lane - SOF_FAULT_SPLIT - 4, 1'b0);
      sof_fault_case(lane, PAYLOAD_MAX, 1'b0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      sof_fault_case(lane, PAYLOAD_MAX, 1'b1);
    end
    sof_fault_second_error(1'b0);
    sof_fault_second_error(1'b1);
    $display("SOF fault: %0d of %0d cases failed", sof_fault_failures, sof_fault_cases);

    // A class left discarding by a second NAC is ended here, so that only the cases judge it.
    end_discarding(2'b11, "end of the SOF fault cases");
    irq_clear();
    irq_required = 32'h0;
    irq_allowed = 32'h0;
    check_quiet_link();
  endtask

  // RESETS
  // dl_rst_n alone in the middle of traffic, at a chosen beat of a frame on nl_tx.
  task automatic link_reset_case(input int at_beat);
    int          start;
    int          link_ups;
    logic [31:0] value;
    string       where;
    where = $sformatf("dl_rst_n at beat %0d", at_beat);
    link_ups = peer.link_ups;
    irq_clear();
    traffic_on = 1'b1;
    wait_cycles(300);
    start = cycle;
    while (!(source.busy && source.current.shape == SHAPE_FRAME && source.current.beats == BEATS_MAX
             && source.beat == at_beat && source.nl_tx_valid) && cycle - start < 2000) begin
      @(negedge dl_clk);
    end
    dl_rst_n = 1'b0;
    wait_cycles(12);
    dl_rst_n = 1'b1;
    start = cycle;
    while (dl_flops_reset && cycle - start < 10) begin
      @(negedge dl_clk);
    end
    wait_cycles(2);
    if (source.sof_cycle != dl_release_cycle) begin
      error($sformatf("%s: the sof beat offered through the reset was taken in cycle %0d, the first cycle after the reset is %0d",
                      where, source.sof_cycle, dl_release_cycle));
    end
    wait_link_up(link_ups);
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drained(4000, where);
    reg_read(REG_IRQ_STATUS, value);
    if (value[IRQ_LINK_DOWN] || !value[IRQ_LINK_UP]) begin
      error($sformatf("%s: IRQ_STATUS is %08h, LINK_UP set and LINK_DOWN clear expected", where, value));
    end
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] counts [2];
    logic [1:0]  response;
    int          link_downs;
    int          link_ups;
    int          start;
    watchdog_cycles = 60000;
    start_run();
    counters_exact = 1'b0;
    afc_credit_exact = 1'b0;
    traffic_length_min = 137;
    traffic_length_max = PAYLOAD_MAX;
    traffic_depth = 2;

    // LINK RESET IN TRAFFIC
    phase("link reset in traffic");
    link_reset_case(0);
    link_reset_case(9);
    link_reset_case(BEATS_MAX - 1);
    down_link_symbols(4, 1'b0);
    down_link_symbols(20, 1'b0);

    // REGISTERS KEEP THEIR VALUES OVER A LINK RESET
    phase("registers keep their values over a link reset");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0123);
    reg_write(REG_REPLAY_TIMEOUT, 32'h0000_1234);
    reg_write(REG_CREDIT_TIMEOUT, 32'h0000_0055);
    reg_write(REG_AFC_THRESHOLD, 32'd3);
    reg_write(REG_REPLAY_LIMIT, 32'd7);
    wait_cycles(200);
    irq_clear();
    link_ups = peer.link_ups;
    dl_rst_n = 1'b0;
    wait_cycles(10);
    dl_rst_n = 1'b1;
    wait_link_up(link_ups);
    wait_cycles(100);
    reg_expect(REG_ID, 32'h574B_0100, "ID");
    reg_expect(REG_CONTROL, 32'h0000_0001, "CONTROL after a link reset");
    reg_expect(REG_STATUS, 32'h0000_0001, "STATUS after a link reset");
    reg_expect(REG_IRQ_STATUS, 32'h0000_0001, "IRQ_STATUS after a link reset, the link went up again");
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0123, "IRQ_ENABLE after a link reset");
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_1234, "REPLAY_TIMEOUT after a link reset");
    reg_expect(REG_CREDIT_TIMEOUT, 32'h0000_0055, "CREDIT_TIMEOUT after a link reset");
    reg_expect(REG_AFC_THRESHOLD, 32'h0000_0003, "AFC_THRESHOLD after a link reset");
    reg_expect(REG_REPLAY_LIMIT, 32'h0000_0007, "REPLAY_LIMIT after a link reset");
    for (logic [11:0] address = REG_TX_FRAMES_TC0; address <= REG_REPLAYS; address += 12'h4) begin
      reg_expect(address, 32'h0, "counter after a link reset with the link idle");
    end
    if (irq_event !== 1'b1) begin
      error("irq_event is low with LINK_UP set and enabled");
    end

    // CONFIGURATION RESET IN TRAFFIC
    phase("configuration reset in traffic");
    // The link runs on, so no frame may be lost.
    traffic_length_min = 1;
    link_downs = peer.link_downs;
    traffic_on = 1'b1;
    wait_cycles(300);
    reg_read(REG_TX_FRAMES_TC0, counts[0]);
    // The read is offered once the reset has taken effect, and held until the first cycle after it.
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) begin
      @(negedge cfg_clk);
    end
    fork
      begin
        axi.read(REG_REPLAY_TIMEOUT, value, response);
      end
      begin
        repeat (4) begin
          @(negedge cfg_clk);
        end
        cfg_rst_n = 1'b1;
      end
    join
    if (value != 32'h0000_0400 || response != RESP_OKAY) begin
      error($sformatf("read offered through a configuration reset returned %08h, response %0d; default 00000400 expected",
                      value, response));
    end
    if (irq_event || irq_fatal) begin
      error("irq_event or irq_fatal is high after a configuration reset");
    end
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a configuration reset");
    reg_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a configuration reset");
    reg_expect(REG_CREDIT_TIMEOUT, 32'h0000_0040, "CREDIT_TIMEOUT after a configuration reset");
    reg_expect(REG_AFC_THRESHOLD, 32'h0000_0002, "AFC_THRESHOLD after a configuration reset");
    reg_expect(REG_REPLAY_LIMIT, 32'h0000_0004, "REPLAY_LIMIT after a configuration reset");
    reg_expect(REG_CONTROL, 32'h0000_0001, "CONTROL after a configuration reset");
    reg_read(REG_TX_FRAMES_TC0, counts[1]);
    if (counts[1] < counts[0]) begin
      error("TX_FRAMES_TC0 went back after a configuration reset, which must not touch the counters");
    end
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drained(3000, "configuration reset");
    if (peer.link_downs != link_downs) begin
      error("the link went down during a configuration reset");
    end

    // PASS-THROUGH RESET IN TRAFFIC
    phase("pass-through reset in traffic");
    pass_through.valid_percent = 100;
    traffic_on = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (5) begin
      @(negedge fab_clk);
    end
    fab_rst_n = 1'b1;
    wait_cycles(200);
    pass_through.valid_percent = 50;

    // THE PEER RESTARTS
    phase("peer restart");
    irq_clear();
    link_ups = peer.link_ups;
    peer.restart();
    wait_link_up(link_ups);
    wait_cycles(300);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_LINK_DOWN] || !value[IRQ_LINK_UP]) begin
      error($sformatf("IRQ_STATUS is %08h after the peer restarted, LINK_DOWN and LINK_UP expected", value));
    end

    // RESTART WITH FRAMES HELD
    // Five frames held in the receive buffer lower the link-up credit to 9.
    phase("peer restart with frames held for nl_rx");
    traffic_on = 1'b0;
    wait_drained(3000, "before the restart with frames held");
    sink.stall = 1'b1;
    repeat (5) begin
      peer_frame(1'b0, 16);
    end
    start = cycle;
    while (!(peer.source_q[0].size() == 0 && peer.unacked_q[0].size() == 0) && cycle - start < 1000) begin
      @(negedge dl_clk);
    end
    link_ups = peer.link_ups;
    peer.restart();
    wait_link_up(link_ups);
    if (peer.first_credit[0] != 8'd9) begin
      error($sformatf("first TC0 AFC after the restart carries credit %0d, 9 expected with 5 of 14 slots held",
                      peer.first_credit[0]));
    end
    sink.stall = 1'b0;
    wait_drained(2000, "restart with frames held");
    wait_cycles(200);
    check_credit(1'b0, 9 + 5, "five held frames delivered after the restart");

    // LINK RESET RIGHT AFTER LINK UP
    // Every INIT with bit 0 set from before the reset must have arrived before the link can go up again.
    phase("dl_rst_n 20 cycles after link up");
    link_ups = peer.link_ups;
    link_downs = peer.link_downs;
    repeat (3) begin
      block_frame(1'b0, 40);
      peer_frame(1'b0, 40);
    end
    peer.restart();
    start = cycle;
    while (peer.link_ups == link_ups && cycle - start < 3000) begin
      @(negedge dl_clk);
    end
    wait_cycles(20);
    dl_rst_n = 1'b0;
    wait_cycles(4);
    dl_rst_n = 1'b1;
    wait_link_up(link_ups + 1);
    if (peer.link_downs != link_downs + 2 || peer.link_ups != link_ups + 2) begin
      error($sformatf("after dl_rst_n the peer went down %0d and up %0d times, once each expected",
                      peer.link_downs - link_downs - 1, peer.link_ups - link_ups - 1));
    end
    wait_drained(3000, "dl_rst_n after link up");

    // LINK_ENABLE
    phase("CONTROL.LINK_ENABLE");
    irq_clear();
    reg_write(REG_CONTROL, 32'h0);
    wait_cycles(20);
    reg_expect(REG_STATUS, 32'h0, "STATUS with LINK_ENABLE 0");
    // Long enough for the peer to end its own hold and send INIT with bit 0 set.
    wait_cycles(700);
    if (peer.link_up) begin
      error("the link is up with CONTROL.LINK_ENABLE 0");
    end
    link_ups = peer.link_ups;
    reg_write(REG_CONTROL, 32'h1);
    wait_link_up(link_ups);
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drained(4000, "LINK_ENABLE");
    init_set_apart();
    down_link_symbols(20, 1'b1);
    restart_init_runs();
    irq_required = 32'h0000_0003;
    irq_allowed = 32'h0000_0003;
    check_quiet_link();
  endtask

  // AXI4-LITE
  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] byte_mask;
    logic [1:0]  response;
    logic [1:0]  write_response;
    logic [11:0] writable [6];
    logic [31:0] masks [6];
    logic [31:0] defaults [6];
    logic [11:0] unmapped [6];
    logic [31:0] previous;
    int          pulses;
    watchdog_cycles = 40000;
    writable = '{REG_CONTROL, REG_IRQ_ENABLE, REG_REPLAY_TIMEOUT, REG_CREDIT_TIMEOUT, REG_AFC_THRESHOLD, REG_REPLAY_LIMIT};
    masks = '{32'h1, 32'h7FF, 32'hFFFF, 32'hFFFF, 32'hF, 32'hF};
    defaults = '{32'h1, 32'h0, 32'h400, 32'h40, 32'h2, 32'h4};
    unmapped = '{12'h024, 12'h03C, 12'h060, 12'h100, 12'hFFC, 12'h026};
    start_run();

    // DEFAULTS
    phase("defaults");
    reg_expect(REG_ID, 32'h574B_0100, "ID");
    foreach (writable[i]) begin
      reg_expect(writable[i], defaults[i], "default");
    end

    // FIELD MASKS, BYTE STROBES AND ORDER OF ADDRESS AND DATA
    phase("field masks, byte strobes and order of address and data");
    foreach (writable[i]) begin
      reg_write(writable[i], 32'hFFFF_FFFF);
      reg_expect(writable[i], masks[i], "all ones written");
      expected = masks[i];
      for (int strobe = 1; strobe < 16; strobe += 3) begin
        value = random.next() | 32'h1;
        axi.write(writable[i], value, 4'(strobe), strobe % 3, write_response);
        for (int b = 0; b < 4; b++) begin
          byte_mask[8*b +: 8] = {8{strobe[b]}};
        end
        expected = ((expected & ~byte_mask) | (value & byte_mask)) & masks[i];
        reg_expect(writable[i], expected, $sformatf("write with strobes %b", 4'(strobe)));
      end
      reg_write(writable[i], defaults[i]);
    end

    // READ-ONLY REGISTERS AND UNMAPPED ADDRESSES
    phase("read-only registers and unmapped addresses");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h574B_0100, "ID after a write");
    reg_expect(REG_ID | 12'h3, 32'h574B_0100, "ID with address bits 1:0 set");
    reg_write(REG_AFC_THRESHOLD | 12'h2, 32'h5);
    reg_expect(REG_AFC_THRESHOLD, 32'h5, "AFC_THRESHOLD written with address bit 1 set");
    reg_write(REG_AFC_THRESHOLD, 32'h2);
    reg_write(REG_TX_FRAMES_TC0, 32'h1234);
    reg_expect(REG_TX_FRAMES_TC0, 32'h0, "TX_FRAMES_TC0 after a write");
    foreach (unmapped[i]) begin
      axi.write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, write_response);
      if (write_response != RESP_SLVERR) begin
        error($sformatf("write of unmapped address %03h answered %0d", unmapped[i], write_response));
      end
      axi.read(unmapped[i], value, response);
      if (response != RESP_SLVERR || value != 32'h0) begin
        error($sformatf("read of unmapped address %03h returned %08h, response %0d", unmapped[i], value, response));
      end
    end
    foreach (writable[i]) begin
      reg_expect(writable[i], defaults[i], "after writes to unmapped addresses");
    end

    // WRITE AND READ OFFERED TOGETHER ON ONE REGISTER
    phase("write and read offered together on one register");
    for (int i = 0; i < 4; i++) begin
      expected = random.next() & 32'hFFFF;
      axi.write_and_read(REG_REPLAY_TIMEOUT, expected, value, write_response, response);
      if (value != expected) begin
        error($sformatf("read offered with a write of %08h returned %08h", expected, value));
      end
    end
    reg_write(REG_REPLAY_TIMEOUT, 32'h400);
    restart_credit_timers();

    // W1C AGAINST A NEW EVENT
    phase("W1C against a new event");
    // Every NAC must show on irq_event, even when it meets the write that clears its bit.
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_NAC_RECEIVED);
    irq_clear();
    for (int offset = -12; offset <= 12; offset++) begin
      wait_cycles(20);
      if (irq_event) begin
        error("irq_event is high with IRQ_STATUS.NAC_RECEIVED cleared");
      end
      pulses = 0;
      fork
        begin
          wait_cycles(12);
          reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_NAC_RECEIVED);
        end
        begin
          wait_cycles(12 + 6 + offset);
          peer.burst_nac();
        end
        begin
          repeat (30) begin
            @(posedge cfg_clk);
            pulses += seen_irq_event;
          end
        end
      join
      if (pulses == 0) begin
        error($sformatf("a NAC received near a write of 1 to IRQ_STATUS.NAC_RECEIVED (offset %0d) never set the bit", offset));
      end
      reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_NAC_RECEIVED);
      peer_frame(1'b0, 4);
      wait_drained(500, "W1C against an event");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // COUNTERS UNDER TRAFFIC
    phase("counters under traffic");
    traffic_length_min = 1;
    traffic_length_max = 64;
    traffic_on = 1'b1;
    previous = 0;
    for (int i = 0; i < 10; i++) begin
      reg_read(REG_TX_FRAMES_TC0, value);
      if (value < previous || value > 32'(peer.accepted[0] + REPLAY_FRAMES + 1)) begin
        error($sformatf("TX_FRAMES_TC0 read %0d after %0d, with %0d frames accepted by the peer", value, previous,
                        peer.accepted[0]));
      end
      previous = value;
      wait_cycles(97);
    end
    traffic_on = 1'b0;
    wait_drained(3000, "axi");
    irq_required = 32'h0;
    irq_allowed = 32'h0000_0104;
    check_quiet_link();
  endtask

  // FRAME CHOSEN AS A NAC ARRIVES
  // A NAC with no frame in flight starts no replay, nor does one that comes with an AFC for the
  // last frame in flight. A new frame chosen in the cycle the NAC takes effect must not lend its
  // length to the next frame of its class, which the peer would accept with a matching CRC. The
  // NAC moves a cycle at a time across the choice of the first of two short frames, from lead
  // cycles ahead of them (behind for a negative lead).
  localparam int NAC_TAKE_LEAD = 6;

  task automatic nac_take_case(input logic cls, input logic with_afc, input int lead, output int sof_after);
    int         lengths [2];
    logic [4:0] first_seq;
    int         start;
    int         nac_cycle;
    string      where;
    where = $sformatf("TC%0d frame chosen as a NAC%s arrives, lead %0d", cls,
                      with_afc ? string'(" and an AFC") : string'(""), lead);
    lengths = cls ? '{9, 14} : '{12, 6};
    sof_after = -1000;
    peer.frame_log.delete();
    peer.sent_control_log.delete();
    peer.afc_enable = 1'b0;
    if (with_afc) begin
      first_seq = peer.rx_expected[cls];
      block_frame(cls, 3);
      start = cycle;
      while (peer.rx_expected[cls] == first_seq && cycle - start < 200) begin
        @(negedge dl_clk);
      end
      wait_cycles(4);
    end
    first_seq = peer.rx_expected[cls];
    for (int step = -NAC_TAKE_LEAD; step <= NAC_TAKE_LEAD; step++) begin
      if (step == -lead) begin
        if (with_afc) begin
          peer.burst_afc(cls);
        end
        peer.burst_nac(1'b0);
      end
      if (step == 0) begin
        block_frame(cls, lengths[0]);
        block_frame(cls, lengths[1]);
      end
      if (step < NAC_TAKE_LEAD) begin
        @(negedge dl_clk);
      end
    end
    start = cycle;
    while (last_nac_cycle() < 0 && cycle - start < 20) begin
      @(negedge dl_clk);
    end
    nac_cycle = last_nac_cycle();
    wait_cycles(60);
    foreach (peer.frame_log[i]) begin
      if (sof_after == -1000 && peer.frame_log[i].cls == cls && peer.frame_log[i].seq == first_seq) begin
        sof_after = peer.frame_log[i].sof_cycle - nac_cycle;
      end
    end
    peer.afc_enable = 1'b1;
    peer.force_afc(1'b0);
    peer.force_afc(1'b1);
    wait_drained(2000, where);
    wait_cycles(40);
  endtask

  // A NAC acts on the choice 6 cycles after it at the latest, where a replay chooses its first
  // frame. The first of the two frames must therefore be chosen in every cycle from the NAC's
  // end to the one before, with its SOF 5 to 10 cycles after the NAC, and once after.
  task automatic nac_take_lengths();
    int sof_after;
    int seen;
    for (int c = 0; c < 2; c++) begin
      for (int with_afc = 0; with_afc < 2; with_afc++) begin
        seen = 0;
        for (int lead = -NAC_TAKE_LEAD; lead <= 1; lead++) begin
          nac_take_case(c[0], with_afc[0], lead, sof_after);
          if (sof_after >= 5) begin
            seen |= 1 << (sof_after > 10 ? 11 : sof_after);
          end
        end
        if (seen[11:5] != 7'h7F) begin
          error($sformatf("bench fault: TC%0d frames chosen as a NAC%s arrives started 5 to 10 and over 10 cycles after it: %b",
                          c, with_afc ? string'(" and an AFC") : string'(""), seen[11:5]));
        end
      end
    end
  endtask

  // NAC AND AFC AROUND TWO CUTS
  // The NAC arrives while a TC1 frame preempts a TC0 frame, and an AFC one cycle later
  // acknowledges the oldest TC1 frame in flight or none. Both open frames are cut in one cycle.
  // With one payload symbol the oldest frame cannot follow the cuts in that cycle, and the first
  // replayed frame must still start within 12 cycles. A longer one follows them at once, and the
  // next replayed frame must still be sent with its own length. The AFC applies to a choice 6
  // cycles after it, as its credit does, and the choice is 5 cycles ahead of the SOF.
  task automatic nac_afc_two_cuts(input int offset, input int first_length, input logic ack_first);
    logic [4:0] first_seq;
    logic       skipped;
    int         start;
    int         nac_cycle;
    int         first;
    string      where;
    where = $sformatf("NAC and a TC1 AFC for %s a cycle later around two cuts, oldest frame %0d symbols, offset %0d",
                      ack_first ? string'("the oldest frame") : string'("no frame"), first_length, offset);
    peer.frame_log.delete();
    peer.received_control_log.delete();
    peer.sent_control_log.delete();
    peer.afc_enable = 1'b0;
    first_seq = peer.rx_expected[1];
    block_frame(1'b1, first_length);
    start = cycle;
    while (peer.rx_expected[1] == first_seq && cycle - start < 200) begin
      @(negedge dl_clk);
    end
    block_frame(1'b0, PAYLOAD_MAX);
    wait_cycles(1);
    block_frame(1'b1, INNER_LENGTH);
    start = cycle;
    while (peer.parse_open != 2'b11 && cycle - start < 400) begin
      @(negedge dl_clk);
    end
    if (peer.parse_open != 2'b11) begin
      error($sformatf("%s: the TC1 frame did not preempt the TC0 frame on pa_tx", where));
    end else begin
      wait_cycles(offset);
      peer.burst_nac(1'b0);
      repeat (LANES - 2) begin
        peer.burst_symbol(IDLE_SYMBOL, 0);
      end
      peer.burst_afc(1'b1, -1, int'(ack_first ? first_seq : first_seq - 5'd1));
      start = cycle;
      while (last_nac_cycle() < 0 && cycle - start < 20) begin
        @(negedge dl_clk);
      end
      nac_cycle = last_nac_cycle();
      wait_cycles(60);
      if (afc_end_cycle(1'b1) != nac_cycle + 1) begin
        error($sformatf("%s: bench fault, the NAC ends in cycle %0d and the AFC in cycle %0d", where, nac_cycle,
                        afc_end_cycle(1'b1)));
      end
      first = first_sent_after(nac_cycle);
      skipped = ack_first && first >= 0 && peer.frame_log[first].sof_cycle - 5 >= afc_end_cycle(1'b1) + 6;
      check_replay(where, nac_cycle, 1'b1, first_seq + 5'(skipped), 1'b1, 1'b0);
    end
    peer.afc_enable = 1'b1;
    peer.force_afc(1'b0);
    peer.force_afc(1'b1);
    wait_drained(2000, where);
    wait_cycles(40);
  endtask

  // INIT ERRORS FAR APART
  // Two single cycles of INIT with bit 0 clear with ordinary traffic between them are two INIT
  // errors, each with its NAC, and the link stays up.
  task automatic init_clear_apart();
    int link_downs;
    int block_downs;
    link_downs = peer.link_downs;
    block_downs = peer.block_downs;
    raw_case(RAW_INIT_ONCE);
    repeat (3) begin
      block_frame(1'b0, 40);
      block_frame(1'b1, 40);
      peer_frame(1'b0, 40);
      peer_frame(1'b1, 40);
    end
    wait_drained(3000, "traffic between two INIT errors");
    raw_case(RAW_INIT_ONCE);
    if (peer.block_downs != block_downs || peer.link_downs != link_downs) begin
      error("a single cycle of INIT with bit 0 clear took the link down, long after another one");
    end
  endtask

  // INIT WITH BIT 0 SET, NEVER TWICE IN A ROW
  // While the link is down the peer sends IDLE in lane 7 of every second INIT cycle, so no two
  // valid cycles of INIT with bit 0 set are consecutive and the link must stay down.
  task automatic init_set_apart();
    int link_ups;
    reg_write(REG_CONTROL, 32'h0);
    peer.init_broken = 1'b1;
    // The peer goes down, ends its own hold and sends INIT with bit 0 set.
    wait_cycles(700);
    reg_write(REG_CONTROL, 32'h1);
    wait_cycles(300);
    if (!peer.block_in_init) begin
      error("the link went up on cycles of INIT with bit 0 set that never came two in a row");
    end
    link_ups = peer.link_ups;
    peer.init_broken = 1'b0;
    peer.restart();
    wait_link_up(link_ups);
  endtask

  // NL_TX_FULL AT THE LAST SLOT
  // With no acknowledgement, the eof beat of the frame that takes the last free TC0 slot must
  // raise nl_tx_full[0] for the next cycle, in which a sof beat may already follow. Beats are
  // judged at the rising edge, from the outputs sampled at the falling edge before it.
  task automatic full_at_last_eof();
    int eofs;
    int filled;
    int start;
    peer.force_afc(1'b0);
    wait_cycles(peer.out_delay + peer.in_delay + 50);
    peer.afc_enable = 1'b0;
    repeat (REPLAY_FRAMES + 1) begin
      block_frame(1'b0, 8);
    end
    eofs = 0;
    filled = -1;
    start = cycle;
    while (filled < 0 && cycle - start < 500) begin
      @(posedge dl_clk);
      if (seen_nl_tx_full[0]) begin
        error($sformatf("nl_tx_full[0] is high with %0d of %0d TC0 slots taken", eofs, REPLAY_FRAMES + 1));
      end
      if (nl_tx_valid && seen_nl_tx_ready && nl_tx_eof) begin
        eofs++;
        if (eofs == REPLAY_FRAMES + 1) begin
          filled = cycle;
        end
      end
    end
    @(posedge dl_clk);
    if (filled < 0) begin
      error("the TC0 frames that fill the replay buffer were not taken on nl_tx");
    end else if (!seen_nl_tx_full[0]) begin
      error($sformatf("nl_tx_full[0] is low in the cycle after the eof beat that took the last free TC0 slot in cycle %0d",
                      filled));
    end
    peer.afc_enable = 1'b1;
    peer.force_afc(1'b0);
    wait_drained(3000, "last free TC0 slot");
    wait_cycles(peer.out_delay + peer.in_delay + 50);
    if (seen_nl_tx_full != 2'b00) begin
      error("nl_tx_full is still set with every frame acknowledged");
    end
  endtask

  // RANDOM MIX
  task automatic run_random();
    int          kind;
    logic [31:0] value;
    watchdog_cycles = 60000;
    peer.idle_inside_percent = random.range(0, 10);
    peer.idle_between_percent = random.range(0, 20);
    peer.valid_gap_percent = random.range(0, 10);
    peer.preempt_percent = random.range(20, 100);
    sink.ready_percent = random.range(60, 100);
    source.gap_percent = random.range(0, 20);
    traffic_length_min = 1;
    traffic_length_max = PAYLOAD_MAX;
    traffic_percent = random.range(30, 100);
    start_run();
    reg_write(REG_AFC_THRESHOLD, 32'(random.range(1, 12)));
    traffic_on = 1'b1;
    for (int i = 0; i < 10; i++) begin
      wait_cycles(random.range(900, 1500));
      kind = random.range(1, 11);
      if (kind <= 9) begin
        peer.inject(kind, 1'b1, 1'b0, random.range(0, 143));
      end else if (kind == 10) begin
        peer.drop_next_cycle();
      end else begin
        peer.corrupt_received(600);
      end
      reg_read(REG_STATUS, value);
      if (value[31:3] != 0 || !value[0]) begin
        error($sformatf("STATUS reads %08h with the link up", value));
      end
    end
    traffic_on = 1'b0;
    wait_drained(6000, "random");
    // A fault near the end can leave a class discarding with no frame of its own after it.
    end_discarding(2'b11, "random, after the traffic");
    crc_errors_extra = 1 << 20;
    irq_required = 32'h0;
    irq_allowed = 32'h0000_04FF;
    check_quiet_link();
  endtask

  // RECEIVE STREAM UNDER HOLDS
  // A frame is owed on nl_rx from CRC_TO_SOF cycles after its CRC symbol was on pa_rx, the
  // latency of its sof beat with nl_rx idle and ready.
  localparam int CRC_TO_SOF = 14;
  // A frame is complete in the receive buffer this many cycles after its CRC symbol, the
  // read latency (four cycles) before its sof beat on an idle stream.
  localparam int CRC_TO_COMPLETE = CRC_TO_SOF - 4;
  localparam int REACH_MAX = 32;

  logic       hold_watch = 1'b0;
  int         idle_bound = 4;
  int         hold_reach = 6;          // an idle run that starts this soon after a hold follows it
  int         hold_cycle = 0;
  frame_t     hold_frames [2][$];
  int         hold_crc_cycles [2][$];
  int         hold_delivered [2] = '{0, 0};
  logic [4:0] hold_next_seq [2] = '{5'd0, 5'd0};
  int         hold_log_read = 0;
  logic       hold_open_class = 1'b0;
  int         hold_lost = 0;
  int         hold_last = -1000;       // last cycle with nl_rx_valid high and nl_rx_ready low
  int         hold_sof_latency = -1;   // sof beat of the first frame, counted from its CRC symbol
  int         idle_first = -1;         // first idle cycle of the current run, -1 outside one
  int         idle_count = 0;
  logic       idle_after_hold = 1'b0;
  int         idle_after_hold_max = 0;
  int         idle_after_hold_runs = 0;
  int         idle_runs_tc1_ahead = 0; // runs after a hold that end in a TC1 sof beat, with TC0 waiting
  int         idle_free_cycles = 0;    // idle cycles with no hold before them
  int         idle_free_first = -1;
  int         idle_reach_max = 0;      // latest start of an idle run after its hold
  int         reach_runs [REACH_MAX+1];
  int         reach_longest [REACH_MAX+1];
  logic       hold_held = 1'b0;        // the beat shown last cycle was not taken
  int         tc0_sof_checked = 0;     // TC0 sof beats first offered while a TC1 frame was complete
  int         tc1_first_misses = 0;

  // Replayed copies are skipped, so each class lists its frames once and in sequence order.
  function automatic void read_sent_log();
    logic cls;
    while (hold_log_read < peer.sent_frame_log.size() && peer.sent_frame_log[hold_log_read].end_cycle <= hold_cycle) begin
      cls = peer.sent_frame_log[hold_log_read].cls;
      if (peer.sent_frame_log[hold_log_read].outcome == OUTCOME_ACCEPTED
          && peer.sent_frame_log[hold_log_read].seq == hold_next_seq[cls]) begin
        hold_crc_cycles[cls].push_back(peer.sent_frame_log[hold_log_read].end_cycle);
        hold_next_seq[cls]++;
      end
      hold_log_read++;
    end
  endfunction

  function automatic logic beat_starts(input frame_t frame);
    int symbols;
    symbols = int'(frame.len) < LANES ? int'(frame.len) : LANES;
    if (seen_nl_rx_eof != (int'(frame.len) <= LANES)) begin
      return 1'b0;
    end
    for (int k = 0; k < symbols; k++) begin
      if (seen_nl_rx_data[16*k +: 16] != payload_symbol(frame, k)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The sink reports a skipped frame only as a payload mismatch, so frames are named here.
  function automatic void take_hold_beat();
    int   next;
    int   found;
    logic cls;
    if (seen_nl_rx_sof) begin
      cls = seen_nl_rx_class;
      hold_open_class = cls;
      next = hold_delivered[cls];
      found = -1;
      for (int i = next; i < hold_frames[cls].size() && found < 0; i++) begin
        if (beat_starts(hold_frames[cls][i])) begin
          found = i;
        end
      end
      if (found < 0) begin
        error($sformatf("rx_hold: TC%0d sof beat on nl_rx starts no frame of the peer at or after seq %0d", cls,
                        next % 32));
      end else begin
        for (int i = next; i < found; i++) begin
          error($sformatf("rx_hold: TC%0d frame seq %0d (%0d symbols, CRC on pa_rx in cycle %0d) never reached nl_rx, seq %0d follows it",
                          cls, i % 32, hold_frames[cls][i].len,
                          i < hold_crc_cycles[cls].size() ? hold_crc_cycles[cls][i] : -1, found % 32));
          hold_lost++;
        end
        hold_delivered[cls] = found;
        if (hold_sof_latency < 0 && found == 0 && hold_crc_cycles[cls].size() > 0) begin
          hold_sof_latency = hold_cycle - hold_crc_cycles[cls][0];
        end
      end
    end
    if (seen_nl_rx_eof) begin
      hold_delivered[hold_open_class]++;
    end
  endfunction

  // CRC cycle of the oldest frame owed, or -1
  function automatic int oldest_owed();
    int oldest;
    int crc_cycle;
    oldest = -1;
    for (int c = 0; c < 2; c++) begin
      if (hold_delivered[c] < hold_crc_cycles[c].size()) begin
        crc_cycle = hold_crc_cycles[c][hold_delivered[c]];
        if (hold_cycle - crc_cycle >= CRC_TO_SOF && (oldest < 0 || crc_cycle < oldest)) begin
          oldest = crc_cycle;
        end
      end
    end
    return oldest;
  endfunction

  function automatic void end_idle_run();
    int   reach;
    logic tc1_ahead;
    reach = idle_first - hold_last < REACH_MAX ? idle_first - hold_last : REACH_MAX;
    reach_runs[reach]++;
    reach_longest[reach] = idle_count > reach_longest[reach] ? idle_count : reach_longest[reach];
    if (idle_after_hold) begin
      idle_after_hold_runs++;
      tc1_ahead = seen_nl_rx_sof && seen_nl_rx_class && hold_delivered[0] < hold_crc_cycles[0].size();
      idle_runs_tc1_ahead += tc1_ahead;
      idle_after_hold_max = idle_count > idle_after_hold_max ? idle_count : idle_after_hold_max;
      if (idle_count > idle_bound) begin
        error($sformatf("rx_hold: %0d idle cycles on nl_rx from cycle %0d, %0d after a hold, with a frame complete, %0d at most",
                        idle_count, idle_first, idle_first - hold_last, idle_bound));
      end else if (!tc1_ahead) begin
        error($sformatf("rx_hold: %0d idle cycles on nl_rx from cycle %0d after a hold that put no TC1 frame ahead of a TC0 frame",
                        idle_count, idle_first));
      end
    end
    idle_first = -1;
  endfunction

  // TC1 FIRST
  // A TC0 sof beat offered for the first time while the next TC1 frame is complete: the TC0
  // frame may go first only if its sof beat comes at most four cycles after the TC1 frame was
  // complete, with no hold since then.
  function automatic void check_tc0_sof();
    int complete;
    int seq;
    if (hold_delivered[1] >= hold_crc_cycles[1].size()) begin
      return;
    end
    complete = hold_crc_cycles[1][hold_delivered[1]] + CRC_TO_COMPLETE;
    if (hold_cycle < complete) begin
      return;
    end
    tc0_sof_checked++;
    seq = (int'(hold_next_seq[1]) - (hold_crc_cycles[1].size() - hold_delivered[1]) + 64) % 32;
    if (hold_cycle > complete + 4) begin
      tc1_first_misses++;
      error($sformatf("rx_hold: TC0 sof beat first offered in cycle %0d, while TC1 frame seq %0d has been complete since cycle %0d (CRC symbol in cycle %0d), 4 cycles at most",
                      hold_cycle, seq, complete, complete - CRC_TO_COMPLETE));
    end else if (hold_last >= complete) begin
      tc1_first_misses++;
      error($sformatf("rx_hold: TC0 sof beat first offered in cycle %0d after a hold in cycle %0d, while TC1 frame seq %0d has been complete since cycle %0d",
                      hold_cycle, hold_last, seq, complete));
    end
  endfunction

  // IDLE RUNS
  // Beats are judged at the rising edge from the outputs sampled at the falling edge before it.
  always @(posedge dl_clk) begin
    int oldest;
    hold_cycle++;
    if (hold_watch) begin
      read_sent_log();
      if (seen_nl_rx_valid && seen_nl_rx_sof && !seen_nl_rx_class && !hold_held) begin
        check_tc0_sof();
      end
      hold_held = seen_nl_rx_valid && !sink.nl_rx_ready;
      if (seen_nl_rx_valid && sink.nl_rx_ready) begin
        take_hold_beat();
      end
      oldest = oldest_owed();
      if (!seen_nl_rx_valid && oldest >= 0) begin
        if (sink.nl_rx_ready) begin
          if (idle_first < 0) begin
            idle_first = hold_cycle;
            idle_count = 0;
            idle_after_hold = hold_cycle - hold_last <= hold_reach;
            if (idle_after_hold && hold_cycle - hold_last > idle_reach_max) begin
              idle_reach_max = hold_cycle - hold_last;
            end
          end
          idle_count++;
          if (!idle_after_hold) begin
            idle_free_cycles++;
            if (idle_free_first < 0) begin
              idle_free_first = hold_cycle;
              error($sformatf("rx_hold: nl_rx idle and ready in cycle %0d with no hold before it, a frame complete since its CRC symbol in cycle %0d",
                              hold_cycle, oldest));
            end
          end
        end
      end else if (idle_first >= 0) begin
        end_idle_run();
      end
      if (seen_nl_rx_valid && !sink.nl_rx_ready) begin
        hold_last = hold_cycle;
      end
    end
  end

  // Four frames queued at the peer keep pa_rx busy.
  task automatic hold_traffic(input int frames);
    logic cls;
    int   length;
    int   queued;
    queued = 0;
    while (queued < frames) begin
      @(negedge dl_clk);
      cls = random.percent(50);
      length = random.range(1, 24);
      if (peer.source_q[0].size() + peer.source_q[1].size() < 4) begin
        hold_frames[cls].push_back(make_frame(1'b1, cls, length));
        peer.send_frame(hold_frames[cls][$]);
        queued++;
      end
    end
  endtask

  // Short frames of both classes, back to back and with no preemption, meet a network layer that
  // is ready in about half the cycles, so read-ahead beats are often withdrawn.
  task automatic run_rx_hold();
    int frames;
    int parts;
    int link_downs;
    int lost;
    int replays;
    watchdog_cycles = 400000;
    frames = 1500;
    parts = 4;
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("hold_reach=%d", hold_reach));
    reach_runs = '{default: 0};
    reach_longest = '{default: 0};
    peer.preempt_enable = 1'b0;
    start_run();

    // A test before this one (+then) may have shaped the link
    traffic_on = 1'b0;
    peer.idle_inside_percent = 0;
    peer.idle_between_percent = 0;
    peer.valid_gap_percent = 0;
    sink.ready_percent = 100;
    sink.stall = 1'b0;
    source.gap_percent = 0;
    wait_drained(4000, "rx_hold start");
    link_downs = peer.link_downs + peer.block_downs;
    lost = sink.lost_frames + peer.lost_frames;
    replays = peer.replays;
    hold_log_read = peer.sent_frame_log.size();
    hold_next_seq = '{peer.tx_next_seq[0], peer.tx_next_seq[1]};
    hold_watch = 1'b1;

    // LATENCY WITH NL_RX IDLE
    phase("one frame with nl_rx idle and ready");
    hold_traffic(1);
    wait_drained(500, "one frame");
    $display("sof beat of the first frame %0d cycles after its CRC symbol", hold_sof_latency);
    if (hold_sof_latency != CRC_TO_SOF) begin
      error($sformatf("rx_hold: sof beat %0d cycles after the CRC symbol with nl_rx idle and ready, %0d expected",
                      hold_sof_latency, CRC_TO_SOF));
    end

    // HOLDS, ONE SEED PER PART
    for (int part = 0; part < parts; part++) begin
      phase($sformatf("%0d frames with nl_rx_ready high in half the cycles, part %0d", frames, part));
      sink.random = new(32'(seed * 97 + part) ^ 32'h510e_527f);
      sink.ready_percent = 50;
      hold_traffic(frames);
      wait_drained(4000, $sformatf("rx_hold part %0d", part));
      sink.ready_percent = 100;
    end
    hold_watch = 1'b0;

    $display("rx_hold: TC0/TC1 frames sent %0d/%0d, lost %0d, idle runs after a hold %0d, longest %0d cycles (bound %0d), %0d putting a TC1 frame ahead, latest start %0d cycles after the hold (reach %0d), idle cycles with no hold before them %0d",
             hold_frames[0].size(), hold_frames[1].size(), hold_lost, idle_after_hold_runs, idle_after_hold_max,
             idle_bound, idle_runs_tc1_ahead, idle_reach_max, hold_reach, idle_free_cycles);
    $display("rx_hold: TC0 sof beats offered while a TC1 frame was complete %0d, of them after a hold or more than 4 cycles late %0d",
             tc0_sof_checked, tc1_first_misses);
    for (int reach = 1; reach <= REACH_MAX; reach++) begin
      if (reach_runs[reach] != 0) begin
        $display("  idle runs starting %0d%s cycles after a hold: %0d, longest %0d cycles", reach,
                 reach == REACH_MAX ? " or more" : "", reach_runs[reach], reach_longest[reach]);
      end
    end
    if (peer.link_downs + peer.block_downs != link_downs || sink.lost_frames + peer.lost_frames != lost) begin
      error("rx_hold: the link went down during the run, so frames in flight were not held to delivery");
    end
    if (peer.replays != replays) begin
      error($sformatf("rx_hold: bench fault, the peer replayed %0d times on a clean link", peer.replays - replays));
    end
    peer.preempt_enable = 1'b1;
    check_quiet_link();
  endtask

  // START-UP WITH DAMAGED INIT
  // After the first damaged cycle the peer goes up within a round trip, and the block starts
  // again within another. Both ends then hold INIT with bit 0 clear at nearly the same time. The
  // bound allows a second hold in case they run one after the other. INIT_TRIP is a round trip
  // through both ends with margin.
  localparam int INIT_HOLD = 512;
  localparam int INIT_TRIP = 64;
  localparam int STARTUP_BOUND = 2 * INIT_HOLD + 4 * INIT_TRIP;

  int   tx_init_restarts = 0;  // cycles of INIT with bit 0 clear right after one with it set
  logic tx_init_ready = 1'b0;

  always @(posedge dl_clk) begin
    if (seen_pa_tx_valid === 1'b1) begin
      tx_init_restarts += tx_init_ready && seen_pa_tx_symbols == {LANES{init_symbol(1'b0)}};
      tx_init_ready = seen_pa_tx_symbols == {LANES{init_symbol(1'b1)}};
    end
  end

  function automatic logic both_up();
    return peer.link_up && !peer.block_in_init && peer.frames_since_up >= 2;
  endfunction

  task automatic startup_traffic(input string where);
    for (int c = 0; c < 2; c++) begin
      repeat (3) begin
        block_frame(c[0], 30);
        peer_frame(c[0], 30);
      end
    end
    wait_drained(3000, where);
  endtask

  // The block never receives two clean INIT cycles in a row from the peer, while the peer goes up
  // on the block's. The block must then start again on the peer's frames.
  task automatic damaged_startup(input logic by_reset);
    int    start;
    int    first;
    int    restarts;
    int    link_ups;
    string where;
    where = by_reset ? "start-up after reset, every second INIT cycle with bit 0 set from the peer damaged"
                     : "start-up after a peer restart, every second INIT cycle with bit 0 set from the peer damaged";
    phase(where);
    restarts = tx_init_restarts;
    link_ups = peer.link_ups;
    peer.init_damage = 1'b1;
    peer.init_damage_cycles = 0;
    peer.init_damage_first = -1;
    if (by_reset) begin
      fab_rst_n = 1'b0;
      wait_cycles(20);
      dl_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      @(negedge fab_clk);
      fab_rst_n = 1'b1;
    end else begin
      peer.restart();
    end

    start = cycle;
    while (peer.init_damage_first < 0 && cycle - start < 2 * INIT_HOLD) begin
      @(negedge dl_clk);
    end
    if (peer.init_damage_first < 0) begin
      error($sformatf("%s: bench fault, the peer sent no INIT with bit 0 set", where));
      return;
    end
    first = peer.init_damage_first;
    while (!(peer.link_ups > link_ups && both_up()) && cycle - first < STARTUP_BOUND) begin
      @(negedge dl_clk);
    end
    $display("%s: first damaged cycle %0d, %0d cycles sent under damage, peer up %0d times, block started again %0d times",
             where, first, peer.init_damage_cycles, peer.link_ups - link_ups, tx_init_restarts - restarts);
    if (!both_up()) begin
      error($sformatf("%s: link not up %0d cycles after the first damaged INIT cycle: the peer is %s, the block sends %s",
                      where, STARTUP_BOUND, peer.link_up ? string'("up") : string'("down"),
                      tx_init_ready ? string'("INIT with bit 0 set") : peer.block_in_init ? string'("INIT")
                                                                                          : string'("frames")));
      peer.init_damage = 1'b0;
      link_ups = peer.link_ups;
      peer.restart();
      wait_link_up(link_ups);
    end else if (tx_init_restarts == restarts) begin
      error($sformatf("%s: the block went up with no two clean INIT cycles in a row and without starting again", where));
    end
    startup_traffic(where);
  endtask

  // The peer holds bit 0 clear with its link disabled, so the block waits with bit 0 set.
  task automatic quiet_init_cycles();
    int    restarts;
    int    link_ups;
    string where;
    where = "valid cycles with no INIT symbol while the block waits with bit 0 set";
    phase(where);
    link_ups = peer.link_ups;
    peer.link_enable = 1'b0;
    peer.restart();
    wait_cycles(INIT_HOLD + 2 * INIT_TRIP);
    if (!tx_init_ready) begin
      error($sformatf("%s: bench fault, the block does not send INIT with bit 0 set", where));
    end
    restarts = tx_init_restarts;
    peer.init_blank = 1;
    wait_cycles(INIT_TRIP);
    if (tx_init_restarts != restarts || !tx_init_ready) begin
      error($sformatf("%s: one cycle of IDLE from the peer started the block again", where));
    end
    peer.init_blank = 2;
    wait_cycles(INIT_TRIP);
    if (tx_init_restarts == restarts) begin
      error($sformatf("%s: two cycles of IDLE from the peer in a row did not start the block again, it still sends %s",
                      where, tx_init_ready ? string'("INIT with bit 0 set") : string'("other symbols")));
    end
    peer.link_enable = 1'b1;
    wait_link_up(link_ups);
    startup_traffic(where);
  endtask

  task automatic run_startup();
    damaged_startup(1'b1);
    damaged_startup(1'b0);
    quiet_init_cycles();
    irq_allowed = 32'h0000_0003;
    check_quiet_link();
  endtask

  // RECEIVE PATH CASES
  // INIT RUNS ON PA_RX
  // Length of the last run of valid pa_rx cycles of eight INIT symbols with bit 0 clear.
  int rx_clear_run = 0;
  int rx_clear_last = 0;

  always @(posedge dl_clk) begin
    logic all_clear;
    if (pa_rx_valid) begin
      all_clear = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        all_clear = all_clear && pa_rx_symbols[17*lane +: 17] == init_symbol(1'b0);
      end
      if (all_clear) begin
        rx_clear_run++;
      end else if (rx_clear_run != 0) begin
        rx_clear_last = rx_clear_run;
        rx_clear_run = 0;
      end
    end
  end

  // The peer restarts and holds INIT with bit 0 clear for hold_cycles, well past the hold of
  // the block, which then waits with bit 0 set. The block goes up on the second cycle of INIT
  // with bit 0 set from the peer, right after the run of INIT with bit 0 clear. That run was
  // received while the link was down, so neither its length nor its end is an error.
  task automatic restart_after_init_run(input int hold_cycles, output int run);
    int          link_ups;
    int          nacs;
    int          replays;
    logic [31:0] value;
    link_ups = peer.link_ups;
    nacs = peer.nacs_received;
    replays = peer.replays;
    irq_clear();
    peer.link_enable = 1'b0;
    peer.restart();
    wait_cycles(hold_cycles);
    peer.link_enable = 1'b1;
    wait_link_up(link_ups);
    run = rx_clear_last;
    wait_cycles(100);
    if (peer.nacs_received != nacs || peer.replays != replays) begin
      error($sformatf("link up after %0d cycles of INIT with bit 0 clear: the block sent %0d NACs and the peer replayed %0d times",
                      run, peer.nacs_received - nacs, peer.replays - replays));
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value != 32'h0000_0003) begin
      error($sformatf("link up after %0d cycles of INIT with bit 0 clear: IRQ_STATUS is %08h, LINK_DOWN and LINK_UP alone expected",
                      run, value));
    end
  endtask

  // Runs of both lengths, odd and even.
  task automatic restart_init_runs();
    int runs [2];
    phase("peer restart with INIT runs of odd and even length");
    for (int i = 0; i < 2; i++) begin
      restart_after_init_run(600 + i, runs[i]);
    end
    $display("peer restarts with runs of %0d and %0d cycles of INIT with bit 0 clear", runs[0], runs[1]);
    if ((runs[0] + runs[1]) % 2 == 0) begin
      error($sformatf("bench fault, INIT runs of %0d and %0d cycles, one odd expected", runs[0], runs[1]));
    end
  endtask

  // Traffic runs both ways while dl_rst_n is low for low_cycles, or CONTROL.LINK_ENABLE is 0,
  // and the peer sends data frames until it sees INIT from the block. The symbols received while
  // the link is down set no event and no count.
  task automatic down_link_symbols(input int low_cycles, input logic by_enable);
    int          link_ups;
    logic [31:0] crc_errors;
    logic [31:0] expected;
    string       where;
    where = by_enable ? $sformatf("CONTROL.LINK_ENABLE 0 for %0d cycles in traffic", low_cycles)
                      : $sformatf("dl_rst_n low for %0d cycles in traffic", low_cycles);
    phase(where);
    link_ups = peer.link_ups;
    traffic_on = 1'b1;
    wait_cycles(300);
    irq_clear();
    reg_read(REG_CRC_ERRORS, crc_errors);
    if (by_enable) begin
      reg_write(REG_CONTROL, 32'h0);
      wait_cycles(low_cycles);
      reg_write(REG_CONTROL, 32'h1);
    end else begin
      dl_rst_n = 1'b0;
      wait_cycles(low_cycles);
      dl_rst_n = 1'b1;
      crc_errors = 32'h0;
    end
    wait_link_up(link_ups);
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_drained(4000, where);
    expected = by_enable ? 32'h0000_0003 : 32'h0000_0001;
    reg_expect(REG_IRQ_STATUS, expected, {"IRQ_STATUS after ", where});
    reg_expect(REG_CRC_ERRORS, crc_errors, {"CRC_ERRORS after ", where});
  endtask

  // A TC1 frame of one symbol with a number 3 ahead, under a good CRC, preempts a TC0 frame
  // after split payload symbols, and the TC0 frame ends good under the expected number. The
  // sequence error belongs to TC1, so the TC0 frame is accepted at once and reaches nl_rx ahead
  // of any replayed copy of it on pa_rx.
  task automatic inner_sequence_error(input int split, input int outer_length);
    frame_t      outer;
    frame_t      inner;
    logic [4:0]  outer_seq;
    logic [4:0]  inner_seq;
    logic [15:0] outer_crc;
    logic [15:0] inner_crc;
    symbol_t     symbol;
    int          nacs;
    int          from_cycle;
    int          replay_cycle;
    int          delivery_cycle;
    string       where;
    where = $sformatf("TC1 sequence error after %0d symbols of a TC0 frame of %0d", split, outer_length);
    end_discarding(2'b11, where);
    wait_peer_credit(1'b0, 1, where);
    wait_peer_credit(1'b1, 1, where);
    nacs = peer.nacs_received;
    from_cycle = cycle;
    sink.delivery_log.delete();
    outer = make_frame(1'b1, 1'b0, outer_length);
    inner = make_frame(1'b1, 1'b1, 1);
    outer_seq = peer.take_new(outer);
    inner_seq = peer.take_new(inner);

    symbol = sof_symbol(1'b0);
    outer_crc = crc_step(16'hFFFF, symbol[15:0]);
    peer.burst_symbol(symbol, 0);
    for (int i = 0; i < outer_length; i++) begin
      if (i == split) begin
        symbol = sof_symbol(1'b1);
        inner_crc = crc_step(16'hFFFF, symbol[15:0]);
        peer.burst_symbol(symbol, 0);
        inner_crc = crc_step(inner_crc, payload_symbol(inner, 0));
        peer.burst_symbol(data_symbol(payload_symbol(inner, 0)), 0);
        symbol = eof_symbol(1'b1, inner_seq + 5'd3);
        inner_crc = crc_step(inner_crc, symbol[15:0]);
        peer.burst_symbol(symbol, 0);
        peer.burst_symbol(data_symbol(inner_crc), 0);
      end
      outer_crc = crc_step(outer_crc, payload_symbol(outer, i));
      peer.burst_symbol(data_symbol(payload_symbol(outer, i)), 0);
    end
    symbol = eof_symbol(1'b0, outer_seq);
    outer_crc = crc_step(outer_crc, symbol[15:0]);
    peer.burst_symbol(symbol, 0);
    peer.burst_symbol(data_symbol(outer_crc), 0);
    expect_one_nac(where, nacs, IRQ_SEQUENCE_ERROR);

    // Bursts stay out of the log of sent frames, so its TC0 frame of this length is the replay.
    replay_cycle = -1;
    foreach (peer.sent_frame_log[i]) begin
      if (replay_cycle < 0 && !peer.sent_frame_log[i].cls && int'(peer.sent_frame_log[i].len) == outer_length
          && peer.sent_frame_log[i].sof_cycle > from_cycle) begin
        replay_cycle = peer.sent_frame_log[i].sof_cycle;
      end
    end
    delivery_cycle = -1;
    foreach (sink.delivery_log[i]) begin
      if (delivery_cycle < 0 && !sink.delivery_log[i].cls && int'(sink.delivery_log[i].len) == outer_length) begin
        delivery_cycle = sink.delivery_log[i].cycle;
      end
    end
    if (delivery_cycle < 0) begin
      error($sformatf("%s: the TC0 frame never reached nl_rx", where));
    end else if (replay_cycle >= 0 && delivery_cycle > replay_cycle) begin
      error($sformatf("%s: the TC0 frame reached nl_rx in cycle %0d, after its replay reached pa_rx in cycle %0d",
                      where, delivery_cycle, replay_cycle));
      show_frames(from_cycle);
    end
  endtask

  // TC1 frame A is on nl_rx while nl_rx_ready is low, and TC0 frame B and then TC1 frame C come
  // complete during the stall. No beat of B has been offered when nl_rx_ready rises, so C goes
  // ahead of B. With late_stall, nl_rx_ready falls only once the sof beat of A is offered, and B
  // is complete before that.
  task automatic held_order(input int stall_cycles, input logic late_stall);
    int    start;
    int    found [3];
    int    lengths [3];
    logic  classes [3];
    string where;
    where = $sformatf("TC1 frame complete during a stall of %0d cycles%s", stall_cycles,
                      late_stall ? string'(" that starts after a TC0 frame is complete") : string'(""));
    phase(where);
    lengths = '{late_stall ? 24 : 8, 16, 40};
    classes = '{1'b1, 1'b0, 1'b1};
    wait_drained(2000, where);
    sink.delivery_log.delete();
    sink.stall = !late_stall;
    peer_frame(1'b1, lengths[0]);
    if (late_stall) begin
      peer_frame(1'b0, lengths[1]);
    end
    start = cycle;
    while (!(nl_rx_valid && nl_rx_sof && nl_rx_class) && cycle - start < 200) begin
      @(negedge dl_clk);
    end
    sink.stall = 1'b1;
    start = cycle;
    if (!late_stall) begin
      peer_frame(1'b0, lengths[1]);
      wait_cycles(30);
    end
    peer_frame(1'b1, lengths[2]);
    wait_cycles(stall_cycles - (cycle - start));
    sink.stall = 1'b0;
    wait_drained(2000, where);
    found = '{-1, -1, -1};
    foreach (sink.delivery_log[i]) begin
      for (int k = 0; k < 3; k++) begin
        if (found[k] < 0 && sink.delivery_log[i].cls == classes[k] && int'(sink.delivery_log[i].len) == lengths[k]) begin
          found[k] = i;
        end
      end
    end
    if (found[0] < 0 || found[1] < 0 || found[2] < 0) begin
      error($sformatf("%s: the three frames did not all reach nl_rx", where));
    end else if (found[1] < found[2]) begin
      error($sformatf("%s: the TC0 frame was offered in cycle %0d, ahead of the TC1 frame complete since the stall, offered in cycle %0d",
                      where, sink.delivery_log[found[1]].cycle, sink.delivery_log[found[2]].cycle));
    end
  endtask

  // Cases that need no fresh start can follow a test on the same link (+then).
  initial begin
    string then_test;
    then_test = "";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("then=%s", then_test));
    void'($value$plusargs("seed=%d", seed));
    random = new(32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b));
    peer.random = new(random.next());
    source.random = new(random.next());
    sink.random = new(random.next());
    axi.random = new(random.next());
    pass_through.random = new(random.next());
    $display("run %s, seed %0d, dl_clk period %0.6f ns", test, seed, period_ns);
    case (test)
      "workload": run_workload();
      "nac": run_nac();
      "afc": run_afc();
      "preempt": run_preempt();
      "lanes": run_lanes();
      "window": run_window();
      "timers": run_timers();
      "errors": run_errors();
      "resets": run_resets();
      "rx_hold": run_rx_hold();
      "startup": run_startup();
      "axi": run_axi();
      "random": run_random();
      "sof_fault": run_sof_fault();
      default: error($sformatf("unknown test %s", test));
    endcase
    watchdog_start = cycle;
    if (then_test == "sof_fault") begin
      phase("SOF fault cases after the test");
      run_sof_fault();
    end else if (then_test == "rx_hold") begin
      run_rx_hold();
    end else if (then_test == "resets") begin
      run_resets();
    end else if (then_test != "") begin
      error($sformatf("the cases of %s cannot follow a test", then_test));
    end
    finish_run();
  end

endmodule
