`timescale 1ns/1ps
module reset_xcheck_tb;

  // CLOCKS
  // cfg_clk rises on every second dl_clk rising edge. Both change in one
  // process so that no register sees the other clock's update in the same
  // time step.
  logic dl_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    forever begin
      #0.4444445;
      dl_clk = ~dl_clk;
      if (dl_clk) begin
        cfg_clk = ~cfg_clk;
      end
    end
  end

  initial begin
    forever begin
      #0.5;
      fab_clk = ~fab_clk;
    end
  end

  // RESETS
  logic dl_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // OUTPUTS
  wire         pa_tx_valid;
  wire [135:0] pa_tx_symbols;
  wire         nl_tx_ready;
  wire [1:0]   nl_tx_full;
  wire         nl_rx_valid;
  wire [127:0] nl_rx_data;
  wire         nl_rx_sof;
  wire         nl_rx_eof;
  wire         nl_rx_class;
  wire [2:0]   nl_rx_last;
  wire         nl_rx_bad;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         irq_event;
  wire         irq_fatal;
  wire         pt_out_valid;
  wire [255:0] pt_out_data;
  wire [31:0]  pt_out_side;
  wire [23:0]  scan_out;

  // Every input is held at its idle value.
  winkle_dl dut (
    .dl_clk        (dl_clk),
    .cfg_clk       (cfg_clk),
    .fab_clk       (fab_clk),
    .dl_rst_n      (dl_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .fab_rst_n     (fab_rst_n),
    .pa_tx_valid   (pa_tx_valid),
    .pa_tx_symbols (pa_tx_symbols),
    .pa_rx_valid   (1'b0),
    .pa_rx_symbols (136'd0),
    .nl_tx_valid   (1'b0),
    .nl_tx_ready   (nl_tx_ready),
    .nl_tx_full    (nl_tx_full),
    .nl_tx_data    (128'd0),
    .nl_tx_sof     (1'b0),
    .nl_tx_eof     (1'b0),
    .nl_tx_class   (1'b0),
    .nl_tx_last    (3'd0),
    .nl_rx_valid   (nl_rx_valid),
    .nl_rx_ready   (1'b1),
    .nl_rx_data    (nl_rx_data),
    .nl_rx_sof     (nl_rx_sof),
    .nl_rx_eof     (nl_rx_eof),
    .nl_rx_class   (nl_rx_class),
    .nl_rx_last    (nl_rx_last),
    .nl_rx_bad     (nl_rx_bad),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'd0),
    .axi_awprot    (3'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'd0),
    .axi_arprot    (3'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq_event     (irq_event),
    .irq_fatal     (irq_fatal),
    .pt_in_valid   (1'b0),
    .pt_in_data    (256'd0),
    .pt_in_side    (32'd0),
    .pt_out_valid  (pt_out_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_side   (pt_out_side),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUT CHECK
  localparam int CONTROLS = 15;

  wire [CONTROLS-1:0] controls = {
    pa_tx_valid, nl_tx_ready, nl_tx_full, nl_rx_valid, nl_rx_sof, nl_rx_eof,
    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
    irq_event, irq_fatal, pt_out_valid
  };

  function automatic string control_name(input int index);
    case (index)
      0:       return "pa_tx_valid";
      1:       return "nl_tx_ready";
      2:       return "nl_tx_full[1]";
      3:       return "nl_tx_full[0]";
      4:       return "nl_rx_valid";
      5:       return "nl_rx_sof";
      6:       return "nl_rx_eof";
      7:       return "axi_awready";
      8:       return "axi_wready";
      9:       return "axi_bvalid";
      10:      return "axi_arready";
      11:      return "axi_rvalid";
      12:      return "irq_event";
      13:      return "irq_fatal";
      default: return "pt_out_valid";
    endcase
  endfunction

  bit    checking = 1'b0;
  string phase = "power-up";
  int    samples = 0;
  int    unknowns = 0;
  bit    reported [CONTROLS];

  task automatic check_controls();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[CONTROLS-1-index] !== 1'b0 && controls[CONTROLS-1-index] !== 1'b1) begin
        unknowns++;
        // One line for each output and phase keeps the log short.
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("UNKNOWN %s = %b at %0t ps, %s", control_name(index), controls[CONTROLS-1-index], $time, phase);
        end
      end
    end
  endtask

  always @(negedge dl_clk) begin
    if (checking) begin
      check_controls();
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      check_controls();
    end
  end

  task automatic new_phase(input string name);
    phase = name;
    for (int index = 0; index < CONTROLS; index++) begin
      reported[index] = 1'b0;
    end
  endtask

  // SEQUENCE
  // Each reset is held for eight cycles of its clock, which covers the two
  // synchronizer stages, and the outputs are checked in reset and for 32
  // cycles after release.
  initial begin
    new_phase("all resets asserted");
    repeat (8) @(posedge cfg_clk);
    checking = 1'b1;
    repeat (4) @(posedge cfg_clk);

    new_phase("after release of all resets");
    dl_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (32) @(posedge cfg_clk);

    new_phase("dl_rst_n alone");
    @(negedge dl_clk);
    dl_rst_n = 1'b0;
    repeat (8) @(posedge dl_clk);
    @(negedge dl_clk);
    dl_rst_n = 1'b1;
    repeat (32) @(posedge dl_clk);

    new_phase("cfg_rst_n alone");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (32) @(posedge cfg_clk);

    new_phase("fab_rst_n alone");
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (8) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (32) @(posedge fab_clk);

    $display("RESET XCHECK DONE samples=%0d unknown=%0d", samples, unknowns);
    $finish;
  end

endmodule
