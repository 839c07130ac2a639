// AXI4-Lite slave with the configuration, status and interrupt registers.
module dl_regs (
  input  logic             clk,
  input  logic             rst,

  // AXI4-LITE
  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:2]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [15:0]      axi_wdata,      // no register bit above 15
  input  logic [1:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:2]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,
  output logic             irq_event,
  output logic             irq_fatal,

  // LINK DOMAIN (dl_clk registers)
  input  logic [2:0]       link_status,
  input  logic [10:0]      link_events,
  input  logic [7:0][31:0] link_counters,

  // CONFIGURATION TO THE LINK
  output logic             link_enable,
  output logic [15:0]      replay_timeout,
  output logic [15:0]      credit_timeout,
  output logic [3:0]       afc_threshold,
  output logic [3:0]       replay_limit
);

  // The integrity revision sets this bit and nothing else here.
  localparam logic INTEGRITY_REVISION = 1'b0;

  localparam logic [31:0] ID_VALUE = 32'h574B_0100 | {31'd0, INTEGRITY_REVISION};

  // REGISTER WORDS (address bits 11:2)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_REPLAY_TIMEOUT = 10'h005;
  localparam logic [9:0] WORD_CREDIT_TIMEOUT = 10'h006;
  localparam logic [9:0] WORD_AFC_THRESHOLD = 10'h007;
  localparam logic [9:0] WORD_REPLAY_LIMIT = 10'h008;
  localparam logic [6:0] COUNTER_BLOCK = 7'h02;   // 0x040 to 0x05C, address bits 11:5

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [3:0] AFC_THRESHOLD_MAX = 4'd8;   // frames a peer has in flight at most

  localparam int IRQ_FATAL = 8;
  localparam int IRQ_INTEGRITY = 9;

  // Address bits 1:0 select a byte within the word and are ignored, since
  // wstrb gives the bytes written.
  function automatic logic word_mapped(input logic [9:0] word);
    return (word <= WORD_REPLAY_LIMIT) || (word[9:3] == COUNTER_BLOCK);
  endfunction

  // PORT REGISTERS
  // The pins are sampled every cycle and need no reset, so nothing stands
  // between a pin and its flop.
  logic        aw_valid_in;
  logic [9:0]  aw_word_in;
  logic        w_valid_in;
  logic [15:0] w_data_in;
  logic [1:0]  w_strobe_in;
  logic        ar_valid_in;
  logic [9:0]  ar_word_in;

  always_ff @(posedge clk) begin
    aw_valid_in <= axi_awvalid;
    aw_word_in <= axi_awaddr;
    w_valid_in <= axi_wvalid;
    w_data_in <= axi_wdata;
    w_strobe_in <= axi_wstrb;
    ar_valid_in <= axi_arvalid;
    ar_word_in <= axi_araddr;
  end

  // HANDSHAKE
  // A ready is raised for one cycle only after its valid has been seen in the
  // port register. The master holds valid until the handshake, so the
  // transfer always happens in that cycle and the port register holds the
  // taken address or data in the next one (the *_taken cycle).
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        aw_full;
  logic        w_full;
  logic        write_offered;
  logic        write_now;
  logic [9:0]  write_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;

  // A read waits while a whole write is offered or held, so the write goes first.
  assign write_offered = (aw_valid_in | aw_full) & (w_valid_in | w_full);
  assign write_now = aw_full & w_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      aw_taken <= 1'b0;
      w_taken <= 1'b0;
      ar_taken <= 1'b0;
    end else begin
      axi_awready <= aw_valid_in & ~axi_awready & ~aw_taken & ~aw_full & ~axi_bvalid;
      axi_wready <= w_valid_in & ~axi_wready & ~w_taken & ~w_full & ~axi_bvalid;
      axi_arready <= ar_valid_in & ~axi_arready & ~ar_taken & ~axi_rvalid & ~write_offered;
      aw_taken <= axi_awready;
      w_taken <= axi_wready;
      ar_taken <= axi_arready;
    end
  end

  // WRITE ADDRESS AND DATA HOLD
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else if (write_now) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      aw_full <= aw_full | aw_taken;
      w_full <= w_full | w_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_taken) begin
      write_word <= aw_word_in;
    end
    if (w_taken) begin
      write_data <= w_data_in;
      write_strobe <= w_strobe_in;
    end
  end

  // WRITE DECODE
  logic [15:0] write_mask;
  logic        write_control;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_replay_timeout;
  logic        write_credit_timeout;
  logic        write_afc_threshold;
  logic        write_replay_limit;

  assign write_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};

  assign write_control = write_now & (write_word == WORD_CONTROL);
  assign write_irq_status = write_now & (write_word == WORD_IRQ_STATUS);
  assign write_irq_enable = write_now & (write_word == WORD_IRQ_ENABLE);
  assign write_replay_timeout = write_now & (write_word == WORD_REPLAY_TIMEOUT);
  assign write_credit_timeout = write_now & (write_word == WORD_CREDIT_TIMEOUT);
  assign write_afc_threshold = write_now & (write_word == WORD_AFC_THRESHOLD);
  assign write_replay_limit = write_now & (write_word == WORD_REPLAY_LIMIT);

  // WRITE RESPONSE
  // bready clears bvalid through one gate, the only logic after an AXI input
  // pin, because bvalid must fall at the edge that takes the response.
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bvalid <= 1'b0;
    end else if (write_now) begin
      axi_bvalid <= 1'b1;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      axi_bresp <= word_mapped(write_word) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // CONFIGURATION REGISTERS
  logic [10:0] irq_enable;
  logic [15:0] replay_timeout_value;
  logic [15:0] credit_timeout_value;
  logic [3:0]  afc_threshold_value;
  logic [3:0]  replay_limit_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable <= 1'b1;
      irq_enable <= '0;
      replay_timeout_value <= 16'h0400;
      credit_timeout_value <= 16'h0040;
      afc_threshold_value <= 4'h2;
      replay_limit_value <= 4'h4;
    end else begin
      if (write_control & write_strobe[0]) begin
        link_enable <= write_data[0];
      end
      if (write_irq_enable) begin
        irq_enable <= (irq_enable & ~write_mask[10:0]) | (write_data[10:0] & write_mask[10:0]);
      end
      if (write_replay_timeout) begin
        replay_timeout_value <= (replay_timeout_value & ~write_mask) | (write_data & write_mask);
      end
      if (write_credit_timeout) begin
        credit_timeout_value <= (credit_timeout_value & ~write_mask) | (write_data & write_mask);
      end
      if (write_afc_threshold & write_strobe[0]) begin
        afc_threshold_value <= write_data[3:0];
      end
      if (write_replay_limit & write_strobe[0]) begin
        replay_limit_value <= write_data[3:0];
      end
    end
  end

  // VALUES GIVEN TO THE LINK
  // The registers read back what was written. The link is given the value
  // that acts, so a 0 in any of these fields becomes 1 and an AFC_THRESHOLD
  // above 8 becomes 8, and the link side needs no check of its own.
  assign replay_timeout = {replay_timeout_value[15:1], replay_timeout_value[0] | (replay_timeout_value[15:1] == 15'd0)};
  assign credit_timeout = {credit_timeout_value[15:1], credit_timeout_value[0] | (credit_timeout_value[15:1] == 15'd0)};
  assign replay_limit = {replay_limit_value[3:1], replay_limit_value[0] | (replay_limit_value[3:1] == 3'd0)};

  assign afc_threshold = (afc_threshold_value > AFC_THRESHOLD_MAX) ? AFC_THRESHOLD_MAX
                       : {afc_threshold_value[3:1], afc_threshold_value[0] | (afc_threshold_value[3:1] == 3'd0)};

  // INTERRUPTS
  // A new event sets its bit even when the same write clears it.
  logic [10:0] irq_status;
  logic [10:0] irq_clear;

  assign irq_clear = write_irq_status ? (write_data[10:0] & write_mask[10:0]) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
      irq_event <= 1'b0;
      irq_fatal <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | link_events;
      irq_event <= |(irq_status & irq_enable);
      irq_fatal <= irq_status[IRQ_FATAL] | irq_status[IRQ_INTEGRITY];
    end
  end

  // READ DATA
  // Counters and STATUS come straight from dl_clk registers. The two clocks
  // are timed together, so they are taken here with no synchronizer.
  logic        counter_selected;
  logic [2:0]  counter_index;
  logic [31:0] read_value;

  assign counter_selected = (ar_word_in[9:3] == COUNTER_BLOCK);
  assign counter_index = ar_word_in[2:0];

  always_comb begin
    read_value = '0;
    if (counter_selected) begin
      read_value = link_counters[counter_index];
    end else begin
      case (ar_word_in)
        WORD_ID:             read_value = ID_VALUE;
        WORD_CONTROL:        read_value[0] = link_enable;
        WORD_STATUS:         read_value[2:0] = link_status;
        WORD_IRQ_STATUS:     read_value[10:0] = irq_status;
        WORD_IRQ_ENABLE:     read_value[10:0] = irq_enable;
        WORD_REPLAY_TIMEOUT: read_value[15:0] = replay_timeout_value;
        WORD_CREDIT_TIMEOUT: read_value[15:0] = credit_timeout_value;
        WORD_AFC_THRESHOLD:  read_value[3:0] = afc_threshold_value;
        WORD_REPLAY_LIMIT:   read_value[3:0] = replay_limit_value;
        default:             read_value = '0;
      endcase
    end
  end

  // READ RESPONSE
  // rready clears rvalid through one gate for the same reason as bready.
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rvalid <= 1'b0;
    end else if (ar_taken) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_taken) begin
      axi_rdata <= read_value;
      axi_rresp <= word_mapped(ar_word_in) ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
