// Register port master

module stb_reg_master
  import stb_pkg::*;
  import stb_model_pkg::*;
(
  input  logic                  reg_clk,
  output logic                  reg_req,
  output logic                  reg_write,
  output logic [REG_ADDR_W-1:0] reg_addr,
  output logic [REG_DATA_W-1:0] reg_wdata,
  input  logic                  reg_ack,
  input  logic [REG_DATA_W-1:0] reg_rdata
);

  // an access gives up after this many register clock cycles
  int timeout_cycles = 400;

  // time of the last request edge and acknowledge edge
  realtime request_time = 0;
  realtime ack_time = 0;
  bit      busy = 1'b0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // one four-phase access
  // With hold above 1, reg_req stays high until hold edges after the edge at which reg_ack
  // rose, as a slow master may do, so that a reset can fall inside that window.
  task automatic access(input bit write, input logic [REG_ADDR_W-1:0] addr,
                        input logic [REG_DATA_W-1:0] wdata, output logic [REG_DATA_W-1:0] rdata,
                        input int hold = 0);
    int waited;
    busy = 1'b1;
    @(posedge reg_clk);
    reg_addr <= addr;
    reg_write <= write;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    request_time = $realtime;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < timeout_cycles);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("register %s of %h not acknowledged in %0d cycles", write ? "write" : "read", addr, waited));
    end
    rdata = reg_rdata;
    ack_time = $realtime;
    if (hold > 1) repeat (hold - 1) @(posedge reg_clk);
    reg_req <= 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < timeout_cycles);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack still high %0d cycles after reg_req fell", waited));
    busy = 1'b0;
  endtask

  // set by the run to end a held write
  bit      release_request = 1'b0;
  realtime repeat_ack_time = 0;

  // a write whose request stays high after its acknowledge until the run releases it
  // With wait_repeat set, the master keeps reg_req high after the release until reg_ack
  // rises again, for the access that the block repeats after a reset.
  task automatic write_held(input logic [REG_ADDR_W-1:0] addr, input logic [REG_DATA_W-1:0] data,
                            input bit wait_repeat);
    int waited;
    bit ack_low_seen;
    busy = 1'b1;
    repeat_ack_time = 0;
    @(posedge reg_clk);
    reg_addr <= addr;
    reg_write <= 1'b1;
    reg_wdata <= data;
    reg_req <= 1'b1;
    request_time = $realtime;

    // wait for the first acknowledge
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < timeout_cycles);
    if (reg_ack !== 1'b1) fail($sformatf("held write of %h not acknowledged in %0d cycles", addr, waited));
    ack_time = $realtime;

    // hold until released, noting a second acknowledge
    ack_low_seen = 1'b0;
    waited = 0;
    while ((!release_request || (wait_repeat && repeat_ack_time == 0)) && waited < timeout_cycles) begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack !== 1'b1) ack_low_seen = 1'b1;
      else if (ack_low_seen && repeat_ack_time == 0) repeat_ack_time = $realtime;
    end
    if (waited >= timeout_cycles) begin
      fail($sformatf("held write of %h: %s after %0d cycles", addr,
                     release_request ? "reg_ack did not rise again" : "never released", waited));
    end

    // Lower the request 1 ns after the edge, inside the input timing, so that the block
    // samples it high at this edge and low at the next, in a netlist as well.
    #1.0;
    reg_req = 1'b0;
    release_request = 1'b0;

    // wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1 && ack_low_seen && repeat_ack_time == 0) repeat_ack_time = $realtime;
    end while (reg_ack !== 1'b0 && waited < timeout_cycles);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack still high %0d cycles after reg_req fell", waited));
    busy = 1'b0;
  endtask

  task automatic write(input logic [REG_ADDR_W-1:0] addr, input logic [REG_DATA_W-1:0] data);
    logic [REG_DATA_W-1:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read(input logic [REG_ADDR_W-1:0] addr, output logic [REG_DATA_W-1:0] data);
    access(1'b0, addr, '0, data);
  endtask

  task automatic read_held(input logic [REG_ADDR_W-1:0] addr, input int hold, output logic [REG_DATA_W-1:0] data);
    access(1'b0, addr, '0, data, hold);
  endtask

  // read and compare under a field mask
  task automatic expect_value(input logic [REG_ADDR_W-1:0] addr, input logic [REG_DATA_W-1:0] value,
                              input logic [REG_DATA_W-1:0] field = '1, input string name = "");
    logic [REG_DATA_W-1:0] data;
    read(addr, data);
    if ((data & field) !== (value & field)) begin
      fail($sformatf("register %h %s read %h, expected %h (fields %h)", addr, name, data, value, field));
    end
  endtask

endmodule
