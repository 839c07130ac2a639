// Random words on the pass-through bus, checked two fab_clk edges later.
module tb_pass_through_check
  import winkle_dl_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         pt_in_valid,
  output logic [255:0] pt_in_data,
  output logic [31:0]  pt_in_side,
  input  logic         pt_out_valid,
  input  logic [255:0] pt_out_data,
  input  logic [31:0]  pt_out_side
);

  // SETTINGS
  int          valid_percent = 50;
  tb_random    random = new(32'ha54f_f53a);

  // STATUS
  int          cycle = 0;
  int          errors = 0;
  int          words = 0;

  // Model of the two stages behind a two-flop reset synchronizer.
  logic [1:0]   sync = 2'b00;
  logic         stage_valid [2] = '{1'b0, 1'b0};
  logic [287:0] stage_word [2];
  logic         next_valid = 1'b0;
  logic [287:0] next_word = '0;

  initial begin
    pt_in_valid = 1'b0;
    pt_in_data = '0;
    pt_in_side = '0;
  end

  function automatic void error(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR fab cycle %0d pass-through: %s", cycle, what);
    end
  endfunction

  always @(posedge clk) begin
    logic [255:0] data;
    cycle++;

    // COMPARE
    if (cycle > 4) begin
      if (pt_out_valid !== stage_valid[1]) begin
        error($sformatf("pt_out_valid is %b, %b expected", pt_out_valid, stage_valid[1]));
      end
      if ({pt_out_side, pt_out_data} !== stage_word[1]) begin
        error("pt_out_data or pt_out_side differs from the input two edges earlier");
      end
      words += pt_out_valid;
    end

    // MODEL STEP
    stage_valid[1] = sync[1] && stage_valid[0];
    stage_word[1] = stage_word[0];
    stage_valid[0] = sync[1] && pt_in_valid;
    stage_word[0] = {pt_in_side, pt_in_data};
    sync = {sync[0], rst_n};

    // NEXT WORD
    for (int i = 0; i < 8; i++) begin
      data[32*i +: 32] = random.next();
    end
    next_valid = random.percent(valid_percent);
    next_word = {random.next(), data};
  end

  // Inputs of the block change at the falling edge, away from its gated clocks.
  always @(negedge clk) begin
    pt_in_valid = next_valid;
    {pt_in_side, pt_in_data} = next_word;
  end

endmodule
