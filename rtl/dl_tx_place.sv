// Places payload words of both classes and control symbols into the eight lanes.
module dl_tx_place
  import dl_pkg::*;
(
  input  logic                             clk,

  // WORDS FROM THE REPLAY BUFFERS
  input  logic [1:0][WORD_BITS-1:0]        read_word,
  input  logic [1:0]                       word_arrives,  // read_word is the class's next word

  // LANE CONTROL
  input  logic [1:0][2:0]                  rotate_new,
  input  logic [2:0]                       resume_shift,  // TC0 placed again after a preemption
  input  logic [LANES-1:0]                 lane_payload,
  input  logic [LANES-1:0]                 lane_class,
  input  logic [LANES-1:0]                 lane_new,      // payload from the arriving word
  input  logic [LANES-1:0][SYMBOL_BITS-1:0] lane_symbol,  // control or CRC placeholder

  output logic [LANES-1:0][SYMBOL_BITS-1:0] placed
);

  typedef logic [LANES-1:0][15:0] lanes_t;

  // Word symbol j goes to lane (j + amount) mod 8
  function automatic lanes_t rotate(input logic [WORD_BITS-1:0] word, input logic [2:0] amount);
    lanes_t value;
    lanes_t shifted;
    value = word;
    for (int level = 0; level < 3; level++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        shifted[lane] = value[(lane - (1 << level)) & (LANES - 1)];
      end
      if (amount[level]) begin
        value = shifted;
      end
    end
    return value;
  endfunction

  // ROTATION
  lanes_t [1:0] new_lanes;
  lanes_t [1:0] held_lanes;
  lanes_t [1:0] held_word;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      new_lanes[c] = rotate(read_word[c], rotate_new[c]);
    end
  end

  // HELD WORDS
  // The last word of each class is kept as it was rotated, since a frame
  // keeps its lane alignment from cycle to cycle. Only a TC0 frame that
  // resumes after a TC1 preemption moves, by the lane where it resumes, and
  // its held word is stored again with the new alignment.
  assign held_lanes[0] = rotate(held_word[0], resume_shift);
  assign held_lanes[1] = held_word[1];

  always_ff @(posedge clk) begin
    held_word[0] <= word_arrives[0] ? new_lanes[0] : held_lanes[0];
    if (word_arrives[1]) begin
      held_word[1] <= new_lanes[1];
    end
  end

  // LANE MERGE
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_payload[lane]) begin
        case ({lane_class[lane], lane_new[lane]})
          2'b00:   placed[lane] <= {1'b0, held_lanes[0][lane]};
          2'b01:   placed[lane] <= {1'b0, new_lanes[0][lane]};
          2'b10:   placed[lane] <= {1'b0, held_lanes[1][lane]};
          default: placed[lane] <= {1'b0, new_lanes[1][lane]};
        endcase
      end else begin
        placed[lane] <= lane_symbol[lane];
      end
    end
  end

endmodule
