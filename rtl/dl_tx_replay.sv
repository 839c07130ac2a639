// Replay buffer of one traffic class: four macros and the frame lengths.
module dl_tx_replay
  import dl_pkg::*;
#(
  parameter int REPLAY_FRAMES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // WRITE FROM THE INTAKE
  input  logic                 write_enable,
  input  logic [7:0]           write_address,
  input  logic [WORD_BITS-1:0] write_data,

  // DESCRIPTORS
  input  logic                 commit,
  input  logic [3:0]           commit_slot,
  input  logic [7:0]           commit_length,
  input  logic [15:0]          lookup_select,  // one bit per slot
  output logic [7:0]           lookup_span,    // payload length + 2, from SOF to the last payload symbol
  output logic [4:0]           lookup_words,

  // READ FOR THE FRAMER
  input  logic                 read_enable,
  input  logic [7:0]           read_address,
  output logic [WORD_BITS-1:0] read_data
);

  localparam int SLOTS = REPLAY_FRAMES + 1;

  // WRITE-SIDE REGISTERS
  logic [1:0]           bank_write;
  logic [6:0]           word_address;
  logic [WORD_BITS-1:0] word_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write <= 2'b00;
    end else begin
      bank_write <= {write_enable & write_address[7], write_enable & ~write_address[7]};
    end
  end

  always_ff @(posedge clk) begin
    word_address <= write_address[6:0];
    word_data <= write_data;
  end

  // MACROS
  // Bank 0 holds words 0 to 127 and bank 1 words 128 to 255; each bank is
  // two macros side by side for the two halves of a word.
  logic [1:0][WORD_BITS-1:0] bank_data;
  logic                      read_bank_1;
  logic                      read_bank_2;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      dl_sram_128x64 u_sram (
        .clk           (clk),
        .test_enable   (scan_en),
        .write_enable  (bank_write[bank]),
        .write_address (word_address),
        .write_data    (word_data[64*half +: 64]),
        .read_enable   (read_enable & (read_address[7] == 1'(bank))),
        .read_address  (read_address[6:0]),
        .read_data     (bank_data[bank][64*half +: 64])
      );
    end
  end

  always_ff @(posedge clk) begin
    read_bank_1 <= read_address[7];
    read_bank_2 <= read_bank_1;
  end

  assign read_data = read_bank_2 ? bank_data[1] : bank_data[0];

  // DESCRIPTOR TABLE
  // Each slot holds its frame's length in the two forms the frame choice
  // uses, so that the choice loop holds no adder. Its register loads only
  // when a frame is committed to it and sits behind a clock gate of its own.
  logic [7:0] commit_span;
  logic [4:0] commit_words;

  assign commit_span = commit_length + 8'd2;
  assign commit_words = 5'((commit_length + 8'd7) >> 3);

  logic [15:0][12:0] descriptor;

  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    if (slot < SLOTS) begin : g_used
      logic        gated_clk;
      logic [12:0] entry;

      dl_clock_gate u_gate (
        .clk         (clk),
        .enable      (commit & (commit_slot == 4'(slot))),
        .reset       (rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          entry <= '0;
        end else begin
          entry <= {commit_words, commit_span};
        end
      end

      assign descriptor[slot] = entry;
    end else begin : g_unused
      assign descriptor[slot] = '0;
    end
  end

  // The slot comes one-hot, so each select bit drives a single entry.
  always_comb begin
    {lookup_words, lookup_span} = '0;
    for (int slot = 0; slot < 16; slot++) begin
      {lookup_words, lookup_span} = {lookup_words, lookup_span} | (descriptor[slot] & {13{lookup_select[slot]}});
    end
  end

endmodule
