// Receive buffer of one traffic class: 14 slots of 18 words in four register-file macros.
module dl_rx_buffer
  import dl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // WRITE QUEUE, TWO OLDEST ENTRIES BY BANK
  input  logic                      write_older,     // bank of the oldest entry
  input  logic [1:0]                write_valid,
  input  logic [1:0][WORD_BITS-1:0] write_data,
  input  logic [1:0]                write_first,
  input  logic [1:0]                write_last,      // last word of a frame
  input  logic [1:0][2:0]           write_last_symbol,
  input  logic [1:0]                write_void,

  // DELIVERY
  output logic                      frame_ready,
  output logic [6:0]                frame_row,       // row of word 0
  output logic                      frame_bank,      // bank of word 0
  output logic [4:0]                frame_last_word,
  output logic [2:0]                frame_last_symbol,
  input  logic                      frame_start,
  input  logic [2:0]                frame_withdraw,  // frames started and not delivered, to give again
  input  logic                      read_enable,
  input  logic                      read_bank,
  input  logic [6:0]                read_row,
  output logic [WORD_BITS-1:0]      read_data,
  input  logic                      frame_done,
  output logic                      slot_freed
);

  localparam int SLOT_ROWS = SLOT_WORDS / 2;
  localparam int SLOT_ROW_LAST = (RX_SLOTS - 1) * SLOT_ROWS;

  // WORD PLACEMENT
  // Word w of slot s is in row 9s + w/2. Queue entries go to the two banks
  // in turn, so both oldest entries are written in every cycle, and the
  // frame table keeps the bank of word 0 of each frame. Words 2j and 2j+1 of
  // a frame share a row in different banks. Void entries take their turn of
  // bank but are not written. Entry 0 below is the older one.
  function automatic logic [3:0] next_slot_of(input logic [3:0] slot);
    return (slot == 4'(RX_SLOTS - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  function automatic logic [6:0] next_row_of(input logic [6:0] row);
    return (row == 7'(SLOT_ROW_LAST)) ? 7'd0 : row + 7'(SLOT_ROWS);
  endfunction

  function automatic logic [3:0] slot_back(input logic [3:0] slot, input logic [2:0] count);
    return (slot >= {1'b0, count}) ? slot - {1'b0, count} : slot + 4'(RX_SLOTS) - {1'b0, count};
  endfunction

  // SLOT COUNTS
  // stored: frames committed and not yet taken by the network layer
  // waiting: stored frames that delivery has not started
  logic [3:0] stored;
  logic [3:0] waiting;
  logic [1:0] commit_pending;

  // WRITE SIDE
  logic [3:0] write_slot;
  logic [6:0] write_row;
  logic [4:0] write_word;
  logic       frame_start_bank;

  logic [1:0][3:0] entry_slot;
  logic [1:0][6:0] entry_row;
  logic [1:0][4:0] entry_word;
  logic [1:0]      entry_bank;
  logic [1:0]      entry_first;
  logic [1:0]      entry_last;
  logic [1:0][2:0] entry_last_symbol;
  logic [1:0]      entry_start_bank;
  logic [1:0]      entry_write;
  logic [1:0]      entry_real;
  logic [4:0]      used;

  always_comb begin
    used = {1'b0, stored} + {4'd0, commit_pending[0]} + {4'd0, commit_pending[1]};
    for (int port = 0; port < 2; port++) begin
      entry_bank[port] = write_older ^ 1'(port);
      entry_real[port] = write_valid[entry_bank[port]] & ~write_void[entry_bank[port]];
      entry_first[port] = write_first[entry_bank[port]];
      entry_last[port] = write_last[entry_bank[port]];
      entry_last_symbol[port] = write_last_symbol[entry_bank[port]];
    end

    entry_slot[0] = write_slot;
    entry_row[0] = write_row;
    entry_word[0] = entry_first[0] ? 5'd0 : write_word;
    if (entry_real[0] & entry_last[0]) begin
      entry_slot[1] = next_slot_of(write_slot);
      entry_row[1] = next_row_of(write_row);
    end else begin
      entry_slot[1] = write_slot;
      entry_row[1] = write_row;
    end
    if (entry_first[1]) begin
      entry_word[1] = 5'd0;
    end else if (entry_real[0]) begin
      entry_word[1] = entry_word[0] + 5'd1;
    end else begin
      entry_word[1] = write_word;
    end

    entry_start_bank[0] = (entry_real[0] & entry_first[0]) ? entry_bank[0] : frame_start_bank;
    entry_start_bank[1] = (entry_real[1] & entry_first[1]) ? entry_bank[1] : entry_start_bank[0];

    // A slot still held by an undelivered frame is never written
    entry_write[0] = entry_real[0] & (used < 5'(RX_SLOTS)) & (entry_word[0] < 5'(SLOT_WORDS));
    entry_write[1] = entry_real[1] & ((used + {4'd0, entry_real[0] & entry_last[0]}) < 5'(RX_SLOTS))
                   & (entry_word[1] < 5'(SLOT_WORDS));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
      write_row <= '0;
      write_word <= '0;
      frame_start_bank <= 1'b0;
    end else begin
      if (entry_real[1]) begin
        write_slot <= entry_last[1] ? next_slot_of(entry_slot[1]) : entry_slot[1];
        write_row <= entry_last[1] ? next_row_of(entry_row[1]) : entry_row[1];
        write_word <= (entry_word[1] == 5'(SLOT_WORDS)) ? entry_word[1] : entry_word[1] + 5'd1;
        frame_start_bank <= entry_start_bank[1];
      end else if (entry_real[0]) begin
        write_slot <= entry_slot[1];
        write_row <= entry_row[1];
        write_word <= (entry_word[0] == 5'(SLOT_WORDS)) ? entry_word[0] : entry_word[0] + 5'd1;
        frame_start_bank <= entry_start_bank[0];
      end
    end
  end

  // WRITE-SIDE REGISTERS, ONE SET PER BANK
  // A frame becomes visible one cycle after its last word reaches the macro,
  // because a read in the cycle of a write returns the old word.
  logic [1:0]                 bank_write;
  logic [1:0][6:0]            bank_row;
  logic [1:0][WORD_BITS-1:0]  bank_data;
  logic [1:0][3:0]            commit_slot;
  logic [1:0][8:0]            commit_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= '0;
      commit_pending <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        bank_write[entry_bank[port]] <= entry_write[port];
      end
      commit_pending <= entry_real & entry_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      bank_row[entry_bank[port]] <= entry_row[port] + 7'(entry_word[port] >> 1);
      commit_slot[port] <= entry_slot[port];
      commit_length[port] <= {entry_start_bank[port], entry_word[port], entry_last_symbol[port]};
    end
    bank_data <= write_data;
  end

  // FRAME TABLE
  logic [RX_SLOTS-1:0][8:0] frame_length;

  for (genvar slot = 0; slot < RX_SLOTS; slot++) begin : g_table
    logic       gated_clk;
    logic [1:0] hit;
    logic [8:0] length;

    assign hit[0] = commit_pending[0] & (commit_slot[0] == 4'(slot));
    assign hit[1] = commit_pending[1] & (commit_slot[1] == 4'(slot));

    dl_clock_gate u_gate (
      .clk         (clk),
      .enable      (|hit),
      .reset       (rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      length <= hit[1] ? commit_length[1] : commit_length[0];
    end

    assign frame_length[slot] = length;
  end

  // DELIVERY SIDE
  // Frames withdrawn by delivery are the last ones started, so the next
  // frame moves back over them. No frame starts in the same cycle.
  logic [3:0] next_slot;
  logic [6:0] next_row;
  logic [3:0] back_slot;

  assign back_slot = slot_back(next_slot, frame_withdraw);

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      waiting <= '0;
      next_slot <= '0;
      next_row <= '0;
      slot_freed <= 1'b0;
    end else begin
      stored <= stored + {3'd0, commit_pending[0]} + {3'd0, commit_pending[1]} - {3'd0, frame_done};
      waiting <= waiting + {3'd0, commit_pending[0]} + {3'd0, commit_pending[1]} - {3'd0, frame_start}
               + {1'b0, frame_withdraw};
      if (frame_start) begin
        next_slot <= next_slot_of(next_slot);
        next_row <= next_row_of(next_row);
      end else if (frame_withdraw != 3'd0) begin
        next_slot <= back_slot;
        next_row <= 7'(back_slot) * 7'(SLOT_ROWS);
      end
      slot_freed <= frame_done;
    end
  end

  assign frame_ready = waiting != 4'd0;
  assign frame_row = next_row;
  logic [8:0] next_length;

  assign next_length = frame_length[next_slot];
  assign frame_bank = next_length[8];
  assign frame_last_word = next_length[7:3];
  assign frame_last_symbol = next_length[2:0];

  // MACROS
  // Each bank is two macros side by side, low and high halves of the word.
  logic [1:0][1:0][63:0] macro_read_data;
  logic [1:0]            read_bank_delay;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      dl_sram_128x64 u_sram (
        .clk           (clk),
        .test_enable   (scan_en),
        .write_enable  (bank_write[bank]),
        .write_address (bank_row[bank]),
        .write_data    (bank_data[bank][64*half +: 64]),
        .read_enable   (read_enable & (read_bank == 1'(bank))),
        .read_address  (read_row),
        .read_data     (macro_read_data[bank][half])
      );
    end
  end

  always_ff @(posedge clk) begin
    read_bank_delay <= {read_bank_delay[0], read_bank};
  end

  assign read_data = macro_read_data[read_bank_delay[1]];

endmodule
