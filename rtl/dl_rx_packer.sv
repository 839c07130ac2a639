// Payload of one traffic class rotated into 128-bit words, and the write queue in front of its buffer.
module dl_rx_packer
  import dl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // PAYLOAD OF THE CLASS AND ITS PLAN
  input  logic                       x_open,
  input  logic                       x_ends,
  input  logic                       x_dropped,
  input  logic                       p1_is_x,
  input  logic                       p1_ends,
  input  logic                       p1_late,
  input  logic                       p2_ends,
  input  logic                       ahead_p1_is_x,  // plan of the next cycle
  input  logic                       ahead_three_ends,
  input  logic [LANES:0]             ahead_count1_above,
  input  logic [3:0]                 count1,
  input  logic [LANES:0]             count1_above,
  input  logic [2:0]                 count2,
  input  logic [LANES-1:0][15:0]     packed1,
  input  logic [3:0][15:0]           packed2,

  // DECISIONS
  input  logic [1:0]                 accept,       // first and second frame end of the cycle are accepted
  output logic                       space_ok,     // queue can take every frame ending in this cycle

  // TO THE BUFFER, THE TWO OLDEST ENTRIES BY BANK
  output logic                       write_older,  // bank of the oldest entry
  output logic [1:0]                 write_valid,
  output logic [1:0][WORD_BITS-1:0]  write_data,
  output logic [1:0]                 write_first,
  output logic [1:0]                 write_last,
  output logic [1:0][2:0]            write_last_symbol,
  output logic [1:0]                 write_void    // last words of a frame that was not accepted
);

  localparam int ENTRIES = 4;

  // QUEUE STATE
  // Entries from head to head + count - 1 are complete. The entry after them
  // holds the partial word of the open frame, fill symbols of it.
  logic [1:0]     head;
  logic [1:0]     count;
  logic [1:0]     tail;          // head + count, kept in its own register
  logic [3:0]     fill;
  logic [LANES:0] fill_select;   // one-hot copy of fill
  logic           x_two;         // X spills into a second word in this cycle
  logic           open_first;    // the partial word is word 0 of its frame

  logic [ENTRIES-1:0][LANES-1:0][15:0] entry_data;
  logic [ENTRIES-1:0]                  entry_first;
  logic [ENTRIES-1:0]                  entry_last;
  logic [ENTRIES-1:0]                  entry_void;
  logic [ENTRIES-1:0][2:0]             entry_symbol;

  // STEERING
  // Symbol k of group 1 goes to slot (fill + k) of its word, so the packed
  // symbols are rotated by the fill. A slot number of 8 or more spills into
  // the next entry. Group 2 always starts a word.
  logic [LANES:0]         rotate;
  logic [LANES-1:0][15:0] steer1_data;
  logic [LANES-1:0]       steer1_hit;
  logic [LANES-1:0]       steer1_spill;
  logic [3:0][15:0]       steer2_data;
  logic [3:0]             steer2_hit;

  always_comb begin
    rotate = p1_is_x ? fill_select : (LANES + 1)'(1);
    for (int slot = 0; slot < LANES; slot++) begin
      steer1_data[slot] = '0;
      steer1_hit[slot] = 1'b0;
      steer1_spill[slot] = 1'b0;
      for (int shift = 0; shift <= LANES; shift++) begin
        steer1_data[slot] = steer1_data[slot] | (packed1[(slot - shift + LANES) % LANES] & {16{rotate[shift]}});
        steer1_hit[slot] = steer1_hit[slot] | (count1_above[(slot - shift + LANES) % LANES] & rotate[shift]);
        if (shift > slot) begin
          steer1_spill[slot] = steer1_spill[slot] | rotate[shift];
        end
      end
    end

    for (int slot = 0; slot < 4; slot++) begin
      steer2_data[slot] = packed2[slot];
      steer2_hit[slot] = count2 > 3'(slot);
    end
  end

  // PLACEMENT IN THE QUEUE
  // Words are placed as if every frame ending here were accepted, so that
  // no data path waits for the decision. The last words of a frame that is
  // not accepted are marked void and the buffer skips them.
  logic       x_continues;
  logic [4:0] x_total;
  logic       p1_new;
  logic       p1_closes;
  logic       p2_closes;
  logic [1:0] x_words;
  logic [1:0] p1_offset;
  logic [1:0] p2_offset;
  logic [1:0] pushes;
  logic [1:0] taken;

  always_comb begin
    x_continues = x_open & ~x_ends & ~x_dropped;
    x_total = {1'b0, fill} + (p1_is_x ? {1'b0, count1} : 5'd0);
    p1_new = (count1 != 4'd0) & ~p1_is_x;

    p1_closes = p1_new & p1_ends;
    p2_closes = (count2 != 3'd0) & p2_ends;

    x_words = x_ends ? (x_two ? 2'd2 : 2'd1) : 2'd0;
    p1_offset = x_words;
    p2_offset = x_words + {1'b0, p1_closes};
    if (x_continues) begin
      pushes = {1'b0, x_two};
    end else begin
      pushes = p2_offset + {1'b0, p2_closes};
    end
  end

  // ENTRY WRITES
  logic [ENTRIES-1:0][LANES-1:0] slot_write;
  logic [ENTRIES-1:0][LANES-1:0] slot_second;

  always_comb begin
    logic [1:0]       target;
    logic [LANES-1:0] second_row;
    logic [LANES-1:0] write_row;

    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (p1_is_x) begin
          target = tail + {1'b0, steer1_spill[slot]};
        end else begin
          target = tail + p1_offset;
        end
        second_row[slot] = 1'b0;
        if (slot < 4) begin
          second_row[slot] = steer2_hit[slot % 4] & ((tail + p2_offset) == 2'(entry));
        end
        write_row[slot] = (steer1_hit[slot] & (target == 2'(entry))) | second_row[slot];
      end
      slot_second[entry] = second_row;
      slot_write[entry] = write_row;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
      logic        gated_clk;
      logic [15:0] symbol;

      dl_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[entry][slot]),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (slot_second[entry][slot]) begin
          symbol <= steer2_data[slot % 4];
        end else begin
          symbol <= steer1_data[slot];
        end
      end

      assign entry_data[entry][slot] = symbol;
    end
  end

  // ENTRY TAGS
  // The last words of a frame wait one cycle for its verdict: they are
  // written with the frame end they belong to, and their void bit is set
  // in the next cycle from the registered decision. This keeps the
  // decision off the queue write. X can only end first. P1 ends second
  // after X or after a frame with no payload, else first, and P2 ends second.
  logic [ENTRIES-1:0] entry_pending;     // void bit still to be set from the verdict
  logic [ENTRIES-1:0] entry_end;         // first or second frame end of the cycle
  logic [1:0]         accept_last;

  always_ff @(posedge clk) begin
    logic [1:0] p1_entry;
    logic [1:0] p2_entry;

    p1_entry = tail + p1_offset;
    p2_entry = tail + p2_offset;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_pending[entry]) begin
        entry_void[entry] <= ~accept_last[entry_end[entry]];
      end
    end
    if ((x_continues & x_two) | x_ends) begin
      entry_first[tail] <= open_first;
      entry_last[tail] <= x_ends & ~x_two;
      entry_void[tail] <= 1'b0;
      entry_end[tail] <= 1'b0;
      entry_symbol[tail] <= 3'(x_total - 5'd1);
    end
    if (x_ends & x_two) begin
      entry_first[tail + 2'd1] <= 1'b0;
      entry_last[tail + 2'd1] <= 1'b1;
      entry_void[tail + 2'd1] <= 1'b0;
      entry_end[tail + 2'd1] <= 1'b0;
      entry_symbol[tail + 2'd1] <= 3'(x_total - 5'd9);
    end
    if (p1_closes) begin
      entry_first[p1_entry] <= 1'b1;
      entry_last[p1_entry] <= 1'b1;
      entry_void[p1_entry] <= 1'b0;
      entry_end[p1_entry] <= p1_late;
      entry_symbol[p1_entry] <= 3'(count1 - 4'd1);
    end
    if (p2_closes) begin
      entry_first[p2_entry] <= 1'b1;
      entry_last[p2_entry] <= 1'b1;
      entry_void[p2_entry] <= 1'b0;
      entry_end[p2_entry] <= 1'b1;
      entry_symbol[p2_entry] <= count2 - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    logic [ENTRIES-1:0] judged;

    judged = '0;
    judged[tail] = x_ends;
    judged[tail + 2'd1] = judged[tail + 2'd1] | (x_ends & x_two);
    judged[tail + p1_offset] = judged[tail + p1_offset] | p1_closes;
    judged[tail + p2_offset] = judged[tail + p2_offset] | p2_closes;
    if (rst) begin
      entry_pending <= '0;
      accept_last <= '0;
    end else begin
      entry_pending <= judged;
      accept_last <= accept;
    end
  end

  // QUEUE POINTERS AND THE OPEN FRAME
  logic [3:0]     fill_next;
  logic [LANES:0] fill_select_next;
  logic [1:0]     count_next;
  logic           x_two_next;

  always_comb begin
    if (x_continues) begin
      fill_next = x_two ? 4'(x_total - 5'd8) : x_total[3:0];
    end else if ((count2 != 3'd0) & ~p2_ends) begin
      fill_next = {1'b0, count2};
    end else if (p1_new & ~p1_ends) begin
      fill_next = count1;
    end else begin
      fill_next = '0;
    end
  end

  // Room is judged as if every frame ending here were accepted, so that
  // the decision does not wait for the queue. The buffer takes two entries
  // a cycle, so only a full queue can run out of room, and only when X ends
  // with two words and P2 ends after it. Both flags are formed a cycle
  // ahead from the next plan, to keep them off the decision path.
  always_comb begin
    fill_select_next = (LANES + 1)'(1) << fill_next;
    count_next = count - taken + pushes;
    x_two_next = 1'b0;
    for (int value = 0; value <= LANES; value++) begin
      x_two_next = x_two_next | (ahead_p1_is_x & fill_select_next[value] & ahead_count1_above[LANES-value]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      count <= '0;
      tail <= '0;
      fill <= '0;
      fill_select <= 9'd1;
      open_first <= 1'b0;
      x_two <= 1'b0;
      space_ok <= 1'b1;
    end else begin
      head <= head + taken;
      count <= count_next;
      tail <= tail + pushes;
      fill <= fill_next;
      fill_select <= fill_select_next;
      if (x_continues) begin
        open_first <= open_first & ~x_two;
      end else begin
        open_first <= 1'b1;
      end
      x_two <= x_two_next;
      space_ok <= ~((count_next == 2'd3) & ahead_three_ends & x_two_next);
    end
  end

  // QUEUE HEAD TO THE BUFFER
  // The buffer writes both oldest entries in every cycle, one to each bank,
  // so entry i always goes to bank i[0] and each bank reads from two entries.
  assign taken = (count > 2'd1) ? 2'd2 : count;
  assign write_older = head[0];

  always_comb begin
    logic [1:0] index;

    for (int bank = 0; bank < 2; bank++) begin
      index = {head[1] ^ (head[0] & ~1'(bank)), 1'(bank)};
      write_valid[bank] = (head[0] == 1'(bank)) ? (count != 2'd0) : (count > 2'd1);
      write_data[bank] = entry_data[index];
      write_first[bank] = entry_first[index];
      write_last[bank] = entry_last[index];
      write_void[bank] = entry_pending[index] ? ~accept_last[entry_end[index]] : entry_void[index];
      write_last_symbol[bank] = entry_symbol[index];
    end
  end

endmodule
