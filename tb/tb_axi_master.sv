// AXI4-Lite master on the configuration port, with protocol checks.
module tb_axi_master
  import winkle_dl_tb_pkg::*;
(
  input  logic        clk,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic [2:0]  axi_awprot,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  output logic [2:0]  axi_arprot,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  // ORDER OF ADDRESS AND DATA (0 offers both together)
  localparam int ORDER_ADDRESS_FIRST = 1;
  localparam int ORDER_DATA_FIRST = 2;

  // SETTINGS
  int          response_delay_max = 3;
  logic        in_reset = 1'b0;
  logic        checking = 1'b0;
  tb_random    random = new(32'h3c6e_f372);

  // STATUS
  int          cycle = 0;
  int          errors = 0;
  int          writes_open = 0;
  int          reads_open = 0;
  logic        b_before = 1'b0;
  logic [1:0]  bresp_before;
  logic        r_before = 1'b0;
  logic [33:0] r_fields_before;

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b0;
  end

  function automatic void error(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cfg cycle %0d axi: %s", cycle, what);
    end
  endfunction

  // Inputs change at the falling edge and are judged at the rising edge.
  task automatic wait_response_delay();
    int delay;
    delay = random.range(0, response_delay_max);
    repeat (delay) begin
      @(negedge clk);
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                       input int order, output logic [1:0] response);
    logic address_done;
    logic data_done;
    address_done = 1'b0;
    data_done = 1'b0;
    @(negedge clk);
    writes_open++;
    axi_awaddr = address;
    axi_awprot = 3'(random.next());
    axi_wdata = value;
    axi_wstrb = strobes;
    axi_awvalid = order != ORDER_DATA_FIRST;
    axi_wvalid = order != ORDER_ADDRESS_FIRST;
    while (!(address_done && data_done)) begin
      @(posedge clk);
      address_done = address_done | (axi_awvalid && axi_awready);
      data_done = data_done | (axi_wvalid && axi_wready);
      @(negedge clk);
      axi_awvalid = !address_done && (order != ORDER_DATA_FIRST || data_done);
      axi_wvalid = !data_done && (order != ORDER_ADDRESS_FIRST || address_done);
    end
    wait_response_delay();
    axi_bready = 1'b1;
    do begin
      @(posedge clk);
    end while (!axi_bvalid);
    response = axi_bresp;
    @(negedge clk);
    axi_bready = 1'b0;
    writes_open--;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    @(negedge clk);
    reads_open++;
    axi_araddr = address;
    axi_arprot = 3'(random.next());
    axi_arvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (!axi_arready);
    @(negedge clk);
    axi_arvalid = 1'b0;
    wait_response_delay();
    axi_rready = 1'b1;
    do begin
      @(posedge clk);
    end while (!axi_rvalid);
    value = axi_rdata;
    response = axi_rresp;
    @(negedge clk);
    axi_rready = 1'b0;
    reads_open--;
  endtask

  // Write and read offered in the same cycle; the write must be taken first.
  task automatic write_and_read(input logic [11:0] address, input logic [31:0] value, output logic [31:0] read_value,
                                output logic [1:0] write_response, output logic [1:0] read_response);
    int   write_taken;
    int   read_taken;
    logic address_done;
    logic data_done;
    logic read_done;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_taken = 0;
    read_taken = 0;
    @(negedge clk);
    writes_open++;
    reads_open++;
    axi_awaddr = address;
    axi_wdata = value;
    axi_wstrb = 4'hF;
    axi_araddr = address;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    while (!(address_done && data_done && read_done)) begin
      @(posedge clk);
      address_done = address_done | (axi_awvalid && axi_awready);
      data_done = data_done | (axi_wvalid && axi_wready);
      if (axi_arvalid && axi_arready) begin
        read_done = 1'b1;
        read_taken = cycle;
      end
      if (address_done && data_done && write_taken == 0) begin
        write_taken = cycle;
      end
      @(negedge clk);
      axi_awvalid = !address_done;
      axi_wvalid = !data_done;
      axi_arvalid = !read_done;
    end
    if (read_taken <= write_taken) begin
      error($sformatf("read taken in cfg cycle %0d, not after the write offered with it (cycle %0d)", read_taken, write_taken));
    end
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    fork
      begin
        do begin
          @(posedge clk);
        end while (!axi_bvalid);
        write_response = axi_bresp;
      end
      begin
        do begin
          @(posedge clk);
        end while (!axi_rvalid);
        read_value = axi_rdata;
        read_response = axi_rresp;
      end
    join
    @(negedge clk);
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    writes_open--;
    reads_open--;
  endtask

  // PROTOCOL CHECKS
  always @(posedge clk) begin
    cycle++;
    if (checking && in_reset) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        error("a ready or response valid is high while the configuration domain is in reset");
      end
    end else if (checking) begin
      if (b_before && (!axi_bvalid || axi_bresp != bresp_before)) begin
        error("axi_bvalid or axi_bresp changed before axi_bready");
      end
      if (r_before && (!axi_rvalid || {axi_rdata, axi_rresp} != r_fields_before)) begin
        error("axi_rvalid, axi_rdata or axi_rresp changed before axi_rready");
      end
      if (axi_bvalid && writes_open == 0) begin
        error("axi_bvalid with no write outstanding");
      end
      if (axi_rvalid && reads_open == 0) begin
        error("axi_rvalid with no read outstanding");
      end
    end
    b_before = axi_bvalid && !axi_bready;
    bresp_before = axi_bresp;
    r_before = axi_rvalid && !axi_rready;
    r_fields_before = {axi_rdata, axi_rresp};
  end

endmodule
