// CRC-16 maps and lane counts shared by the receive path.
package dl_rx_pkg;

  import dl_pkg::*;

  // Row j holds the input bits that feed output bit j, so each output is a
  // balanced XOR tree rather than the chain of a bit-serial loop.
  typedef logic [15:0][15:0] crc_matrix_t;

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
        matrix[output_bit][input_bit] = image[output_bit];
      end
    end
    return matrix;
  endfunction

  function automatic logic [15:0] crc_apply(input crc_matrix_t matrix, input logic [15:0] value);
    logic [15:0] result;

    for (int output_bit = 0; output_bit < 16; output_bit++) begin
      result[output_bit] = ^(matrix[output_bit] & value);
    end
    return result;
  endfunction

  // Lane groups of the CRC walk in stages B, C and D
  localparam int GROUPS = 3;
  localparam int GROUP_FIRST [GROUPS] = '{0, 3, 6};
  localparam int GROUP_COUNT [GROUPS] = '{3, 3, 2};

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

endpackage
