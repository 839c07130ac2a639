// Delivery of received frames to the network layer, TC1 first between frames.
module dl_rx_deliver
  import dl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // BUFFERS, BY TRAFFIC CLASS
  input  logic [1:0]                frame_ready,
  input  logic [1:0][6:0]           frame_row,
  input  logic [1:0]                frame_bank,
  input  logic [1:0][4:0]           frame_last_word,
  input  logic [1:0][2:0]           frame_last_symbol,
  output logic [1:0]                frame_start,
  output logic [1:0][2:0]           frame_withdraw,  // frames started and not offered, to read again
  output logic [1:0]                read_enable,
  output logic                      read_bank,
  output logic [6:0]                read_row,
  input  logic [1:0][WORD_BITS-1:0] read_data,
  output logic [1:0]                frame_done,

  // NETWORK LAYER
  output logic                      nl_rx_valid,
  input  logic                      nl_rx_ready,
  output logic [WORD_BITS-1:0]      nl_rx_data,
  output logic                      nl_rx_sof,
  output logic                      nl_rx_eof,
  output logic                      nl_rx_class,
  output logic [2:0]                nl_rx_last,
  output logic                      nl_rx_bad
);

  localparam int SKID = 4;

  typedef struct packed {
    logic       sof;
    logic       eof;
    logic       frame_class;
    logic [2:0] last;
  } beat_tag_t;

  // FRAME BEING READ
  logic       active;
  logic       active_class;
  logic [4:0] word;
  logic [4:0] last_word;
  logic [2:0] last_symbol;
  logic [6:0] row;
  logic       bank;

  // READ PIPELINE
  // Request register, macro output register and read data register.
  logic       request_valid;
  beat_tag_t  request_tag;
  logic [6:0] request_row;
  logic       request_bank;
  logic       macro_valid;
  beat_tag_t  macro_tag;
  logic       data_valid;
  beat_tag_t  data_tag;

  // SKID QUEUE AND OUTPUT
  logic [2:0]                     skid_count;
  logic [2:0]                     count_now;      // after the pop of the beat taken last cycle
  logic [1:0]                     skid_head;
  logic [1:0]                     skid_tail;
  logic [SKID-1:0][WORD_BITS-1:0] skid_data;
  beat_tag_t [SKID-1:0]           skid_tag;

  // WITHDRAWAL
  // A beat is tentative from the first TC0 sof beat not yet offered on.
  logic       want;               // a TC1 frame waits behind tentative beats, nl_rx held
  logic       withdraw;
  logic       next_tentative;     // the beat that the output register takes next
  logic       data_tentative;     // the beat in each read stage
  logic       macro_tentative;
  logic       request_tentative;
  logic       data_kept;          // the read data beat enters the queue
  logic [2:0] count_kept;         // queue entries that stay

  // ISSUE
  // Every beat in flight has a place waiting in the skid queue or the
  // output register, so a read is issued only while one is free.
  logic [2:0] in_flight;
  logic       issue;
  logic       start;
  logic       start_class;
  logic [4:0] issue_word;
  logic [4:0] issue_last_word;
  logic [2:0] issue_last_symbol;
  logic [6:0] issue_row;
  logic       issue_bank;

  assign in_flight = {2'b00, request_valid} + {2'b00, macro_valid} + {2'b00, data_valid};

  always_comb begin
    start = 1'b0;
    start_class = frame_ready[1];
    issue_word = word;
    issue_last_word = last_word;
    issue_last_symbol = last_symbol;
    issue_row = row;
    issue_bank = bank;
    if (~active) begin
      start = |frame_ready;
      issue_word = 5'd0;
      issue_last_word = frame_last_word[start_class];
      issue_last_symbol = frame_last_symbol[start_class];
      issue_row = frame_row[start_class];
      issue_bank = frame_bank[start_class];
    end
    issue = (active | start) & ~want
          & (({1'b0, in_flight} + {3'd0, nl_rx_valid} + {1'b0, count_now}) < 4'(SKID + 1));
  end

  assign frame_start = {2{issue & start}} & {start_class, ~start_class};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      request_valid <= 1'b0;
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (withdraw) begin
        active <= 1'b0;
      end else if (issue) begin
        active <= issue_word != issue_last_word;
      end
      request_valid <= issue;
      macro_valid <= request_valid & ~(withdraw & request_tentative);
      data_valid <= macro_valid & ~(withdraw & macro_tentative);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (start) begin
        active_class <= start_class;
        last_word <= issue_last_word;
        last_symbol <= issue_last_symbol;
        row <= issue_row;
        bank <= issue_bank;
      end
      word <= issue_word + 5'd1;
    end
    request_row <= issue_row + {3'd0, issue_word[4:1]};
    request_bank <= issue_bank ^ issue_word[0];
    request_tag.sof <= issue_word == 5'd0;
    request_tag.eof <= issue_word == issue_last_word;
    request_tag.frame_class <= active ? active_class : start_class;
    request_tag.last <= (issue_word == issue_last_word) ? issue_last_symbol : 3'd7;
    macro_tag <= request_tag;
    data_tag <= macro_tag;
  end

  assign read_enable = {2{request_valid}} & {request_tag.frame_class, ~request_tag.frame_class};
  assign read_bank = request_bank;
  assign read_row = request_row;

  // READ DATA
  // Symbols after the last one of a frame are stale in the buffer and are
  // cleared here.
  logic [WORD_BITS-1:0] beat_data;

  always_comb begin
    beat_data = read_data[data_tag.frame_class];
    for (int slot = 1; slot < WORD_SYMBOLS; slot++) begin
      if (3'(slot) > data_tag.last) begin
        beat_data[16*slot +: 16] = 16'h0000;
      end
    end
  end

  // OUTPUT REGISTER
  // The output register loads at the edge where its beat is taken, so
  // nl_rx_ready reaches its clock gate directly. Everything else sees
  // nl_rx_ready through its own register, one cycle later: the queue learns
  // then that the beat it offered was taken, and only then moves its head.
  logic       load;
  logic       output_clk;
  logic       ready_seen;
  logic       taken_valid;
  logic       taken_eof;
  logic       taken_class;
  logic       offered;
  logic       popped;
  logic [1:0] head_now;
  logic       offer;

  assign load = nl_rx_ready | ~nl_rx_valid;
  assign popped = (ready_seen | ~taken_valid) & offered;
  assign head_now = skid_head + {1'b0, popped};
  assign count_now = skid_count - {2'd0, popped};
  assign offer = ((count_now != 3'd0) | data_valid) & ~(withdraw & next_tentative);

  // WITHDRAWAL
  // The next frame is chosen at its first read, which runs ahead of the
  // stream into the skid queue. While the network layer holds the stream,
  // a TC0 frame whose sof beat has not been offered is withdrawn when a TC1
  // frame waits, in its buffer or read behind it, so that the TC1 frame goes
  // first. Every beat from the first such sof beat on is dropped, and each
  // buffer gives its frames among them again. While the stream moves, such a
  // frame is offered within the read latency and keeps its place. In offer
  // order the beats are the queue from its head, then the data, macro and
  // request stages.
  always_comb begin
    beat_tag_t        entry_tag;
    logic             queue_tentative;
    logic [2:0]       stage_sof;          // data, macro and request stage
    logic [2:0]       stage_class;
    logic [1:0][2:0]  pending;

    queue_tentative = 1'b0;
    next_tentative = 1'b0;
    count_kept = 3'd0;
    pending = '0;
    for (int entry = 0; entry < SKID; entry++) begin
      entry_tag = skid_tag[2'(head_now + 2'(entry))];
      if (3'(entry) < count_now) begin
        if (entry_tag.sof & ~entry_tag.frame_class) begin
          next_tentative = next_tentative | (entry == 0);
          queue_tentative = 1'b1;
        end
        if (entry_tag.sof & queue_tentative) begin
          pending[entry_tag.frame_class] = pending[entry_tag.frame_class] + 3'd1;
        end
        count_kept = count_kept + {2'd0, ~queue_tentative};
      end
    end

    stage_sof = {request_valid & request_tag.sof, macro_valid & macro_tag.sof, data_valid & data_tag.sof};
    stage_class = {request_tag.frame_class, macro_tag.frame_class, data_tag.frame_class};
    next_tentative = next_tentative | ((count_now == 3'd0) & stage_sof[0] & ~stage_class[0]);
    data_tentative = queue_tentative | (stage_sof[0] & ~stage_class[0]);
    macro_tentative = data_tentative | (stage_sof[1] & ~stage_class[1]);
    request_tentative = macro_tentative | (stage_sof[2] & ~stage_class[2]);
    if (stage_sof[0] & data_tentative) begin
      pending[stage_class[0]] = pending[stage_class[0]] + 3'd1;
    end
    if (stage_sof[1] & macro_tentative) begin
      pending[stage_class[1]] = pending[stage_class[1]] + 3'd1;
    end
    if (stage_sof[2] & request_tentative) begin
      pending[stage_class[2]] = pending[stage_class[2]] + 3'd1;
    end

    want = (frame_ready[1] | (pending[1] != 3'd0)) & request_tentative & taken_valid & ~ready_seen;
    withdraw = want;
    if (~withdraw) begin
      count_kept = count_now;
    end
    data_kept = data_valid & ~(withdraw & data_tentative);
    frame_withdraw = withdraw ? pending : '0;
  end

  dl_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .reset       (rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      nl_rx_valid <= 1'b0;
    end else begin
      nl_rx_valid <= offer;
    end
  end

  always_ff @(posedge output_clk) begin
    if (count_now != 3'd0) begin
      nl_rx_data <= skid_data[head_now];
      nl_rx_sof <= skid_tag[head_now].sof;
      nl_rx_eof <= skid_tag[head_now].eof;
      nl_rx_class <= skid_tag[head_now].frame_class;
      nl_rx_last <= skid_tag[head_now].last;
    end else begin
      nl_rx_data <= beat_data;
      nl_rx_sof <= data_tag.sof;
      nl_rx_eof <= data_tag.eof;
      nl_rx_class <= data_tag.frame_class;
      nl_rx_last <= data_tag.last;
    end
  end

  // The base revision has no buffer integrity check. The port is kept so
  // that both revisions have the same pins.
  assign nl_rx_bad = 1'b0;

  // SKID QUEUE
  // Every beat read enters the queue, also one that goes straight to the
  // output register, which then pops it like any other.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      skid_head <= '0;
      skid_tail <= '0;
      offered <= 1'b0;
      ready_seen <= 1'b0;
      taken_valid <= 1'b0;
    end else begin
      skid_count <= count_kept + {2'd0, data_kept};
      skid_head <= head_now;
      skid_tail <= withdraw ? head_now + 2'(count_kept) + {1'b0, data_kept} : skid_tail + {1'b0, data_valid};
      offered <= offer;
      ready_seen <= nl_rx_ready;
      taken_valid <= nl_rx_valid;
    end
  end

  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    logic                 gated_clk;
    logic [WORD_BITS-1:0] beat;
    beat_tag_t            tag;

    dl_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid & (skid_tail == 2'(entry))),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat <= beat_data;
      tag <= data_tag;
    end

    assign skid_data[entry] = beat;
    assign skid_tag[entry] = tag;
  end

  // FRAME DONE
  // The beat shown last cycle was taken if nl_rx_ready was high with it.
  always_ff @(posedge clk) begin
    taken_eof <= nl_rx_eof;
    taken_class <= nl_rx_class;
  end

  assign frame_done = {2{ready_seen & taken_valid & taken_eof}} & {taken_class, ~taken_class};

endmodule
