// CRC-16 maps and lane counts shared by the receive path.
package dl_rx_pkg;

  import dl_pkg::*;

  // Row j (bits 16j+15 to 16j) holds the input bits that feed output bit j,
  // so each output is a balanced XOR tree rather than the chain of a
  // bit-serial loop. The matrix is kept flat because Icarus takes no packed
  // array parameters and no multi-index selects in constant functions.
  localparam int MATRIX_BITS = 256;

  typedef logic [MATRIX_BITS-1:0] crc_matrix_t;

  // T^steps, where T is one all-zero symbol through the CRC
  function automatic crc_matrix_t zero_matrix(input int steps);
    crc_matrix_t matrix;
    logic [15:0] image;

    for (int input_bit = 0; input_bit < 16; input_bit++) begin
      image = 16'h0001 << input_bit;
      for (int step = 0; step < steps; step++) begin
        image = crc16_symbol(image, 16'h0000);
      end
      for (int output_bit = 0; output_bit < 16; output_bit++) begin
        matrix[16*output_bit + input_bit] = image[output_bit];
      end
    end
    return matrix;
  endfunction

  function automatic logic [15:0] crc_apply(input crc_matrix_t matrix, input logic [15:0] value);
    logic [15:0] result;

    for (int output_bit = 0; output_bit < 16; output_bit++) begin
      result[output_bit] = ^(matrix[16*output_bit +: 16] & value);
    end
    return result;
  endfunction

  // Lane groups of the CRC walk in stages B, C and D
  localparam int GROUPS = 3;

  function automatic int group_first(input int group);
    return 3 * group;
  endfunction

  function automatic int group_count(input int group);
    return (group == GROUPS - 1) ? 2 : 3;
  endfunction

  // Set lanes of a cycle, as an adder tree
  function automatic logic [3:0] ones(input logic [LANES-1:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;

    for (int pair = 0; pair < 4; pair++) begin
      pairs[pair] = {1'b0, bits[2*pair]} + {1'b0, bits[2*pair+1]};
    end
    for (int quad = 0; quad < 2; quad++) begin
      quads[quad] = {1'b0, pairs[2*quad]} + {1'b0, pairs[2*quad+1]};
    end
    return {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  // Set lanes of one half cycle
  function automatic logic [2:0] half_ones(input logic [3:0] bits);
    logic [1:0][1:0] pairs;

    for (int pair = 0; pair < 2; pair++) begin
      pairs[pair] = {1'b0, bits[2*pair]} + {1'b0, bits[2*pair+1]};
    end
    return {1'b0, pairs[0]} + {1'b0, pairs[1]};
  endfunction

endpackage
