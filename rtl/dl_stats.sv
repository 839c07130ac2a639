// Link status, event counters and interrupt events kept in the link domain.
module dl_stats (
  input  logic             clk,
  input  logic             rst,

  // LINK EVENTS
  input  logic [1:0]       tx_frame_sent,
  input  logic [1:0]       rx_frame_accepted,
  input  logic             rx_nac_valid,
  input  logic             tx_nac_sent,
  input  logic             rx_crc_error,
  input  logic             tx_replay_started,
  input  logic             tx_replay_timeout,
  input  logic             rx_sequence_error,
  input  logic             rx_framing_error,
  input  logic             tx_fatal,
  input  logic             integrity_error,
  input  logic             tx_frame_dropped,

  // LINK LEVELS
  input  logic             link_up,
  input  logic             tx_replay_active,
  input  logic             rx_discarding,

  // TO THE REGISTERS
  output logic [2:0]       status,          // STATUS bits 2:0
  output logic [10:0]      irq_events,      // IRQ_STATUS set bits, two cycles each
  output logic [7:0][31:0] counters         // TX_FRAMES_TC0 to REPLAYS, in register order
);

  // IRQ_STATUS BITS
  localparam int IRQ_LINK_UP = 0;
  localparam int IRQ_LINK_DOWN = 1;
  localparam int IRQ_NAC_RECEIVED = 2;
  localparam int IRQ_NAC_SENT = 3;
  localparam int IRQ_REPLAY_TIMEOUT = 4;
  localparam int IRQ_CRC_ERROR = 5;
  localparam int IRQ_SEQUENCE_ERROR = 6;
  localparam int IRQ_FRAMING_ERROR = 7;
  localparam int IRQ_FATAL = 8;
  localparam int IRQ_INTEGRITY = 9;
  localparam int IRQ_TX_DROPPED = 10;

  // STATUS LEVELS
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= {rx_discarding, tx_replay_active, link_up};
    end
  end

  // EVENTS
  logic [10:0] event_now;
  logic [10:0] event_delayed;

  assign event_now[IRQ_LINK_UP] = link_up & ~status[0];
  assign event_now[IRQ_LINK_DOWN] = ~link_up & status[0];
  assign event_now[IRQ_NAC_RECEIVED] = rx_nac_valid;
  assign event_now[IRQ_NAC_SENT] = tx_nac_sent;
  assign event_now[IRQ_REPLAY_TIMEOUT] = tx_replay_timeout;
  assign event_now[IRQ_CRC_ERROR] = rx_crc_error;
  assign event_now[IRQ_SEQUENCE_ERROR] = rx_sequence_error;
  assign event_now[IRQ_FRAMING_ERROR] = rx_framing_error;
  assign event_now[IRQ_FATAL] = tx_fatal;
  assign event_now[IRQ_INTEGRITY] = integrity_error;
  assign event_now[IRQ_TX_DROPPED] = tx_frame_dropped;

  // Every event is held for two dl_clk cycles because cfg_clk rises on every
  // second dl_clk edge. Exactly one cfg_clk edge then samples a single event,
  // with no synchronizer, since the two clocks are timed together.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_delayed <= '0;
      irq_events <= '0;
    end else begin
      event_delayed <= event_now;
      irq_events <= event_now | event_delayed;
    end
  end

  // COUNTER INCREMENTS
  logic [7:0] count_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable <= '0;
    end else begin
      count_enable <= {tx_replay_started,
                       rx_crc_error,
                       tx_nac_sent,
                       rx_nac_valid,
                       rx_frame_accepted[1],
                       rx_frame_accepted[0],
                       tx_frame_sent[1],
                       tx_frame_sent[0]};
    end
  end

  // COUNTERS
  // Each counter is two 16-bit halves. A registered flag marks the low half
  // at 0xFFFF, so the high half steps in the same cycle as the low half wraps
  // and the 32-bit value is right in every cycle without a 32-bit carry chain.
  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    always_ff @(posedge clk) begin
      if (rst) begin
        count_low <= '0;
        count_high <= '0;
        low_full <= 1'b0;
      end else if (count_enable[index]) begin
        count_low <= count_low + 16'd1;
        low_full <= (count_low == 16'hFFFE);
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end

    assign counters[index] = {count_high, count_low};
  end

endmodule
