// Register port bridge

module stb_reg_bridge
  import stb_pkg::*;
#(
  parameter int WRITE_W = 8
) (
  // register clock side
  input  logic                  reg_clk,
  input  logic                  register_rst_n,
  input  logic                  core_up_at_register,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  // The widest writable field has eight bits, so only those are held.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_DATA_W-1:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // core clock side
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  register_up_at_core,
  output logic                  access_write,
  output logic [REG_ADDR_W-1:0] access_address,
  output logic [WRITE_W-1:0]    access_write_data,
  input  logic [REG_DATA_W-1:0] access_read_data,

  input  logic                  scan_en
);

  logic                  request_level;
  logic                  request_dropped;
  logic                  acknowledge_seen;
  logic                  idle;
  logic                  start;
  logic                  done;
  logic                  hold_clk;
  logic                  hold_write;
  logic [REG_ADDR_W-1:0] hold_address;
  logic [WRITE_W-1:0]    hold_write_data;
  logic                  read_data_clk;

  logic                  request_seen;
  logic                  request_qualified;
  logic                  acknowledge_level;
  logic                  access_strobe;
  logic                  read_hold_clk;
  logic [REG_DATA_W-1:0] read_hold;

  // start an access only from idle
  assign idle  = !request_level && !acknowledge_seen;
  assign start = idle && reg_req && !reg_ack && core_up_at_register;
  assign done  = request_level && acknowledge_seen;

  // hold the request fields
  // The hold registers have no reset and load only when an access starts, so a reset of
  // either domain leaves unchanged what the core side is reading.
  stb_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_write      <= reg_write;
    hold_address    <= reg_addr;
    hold_write_data <= reg_wdata[WRITE_W-1:0];
  end

  // raise the request until acknowledged
  // A core reset drops the request, so that an access the master gave up during that
  // reset is not performed later and acknowledged to the master's next request.
  always_ff @(posedge reg_clk) begin
    if (!register_rst_n || !core_up_at_register) begin
      request_level <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (acknowledge_seen) begin
      request_level <= 1'b0;
    end
  end

  // note a request that fell during the access
  // A request still high after a reset that dropped reg_ack starts the access again.
  // If the master lowers reg_req before that repeat is done, the repeat must not
  // acknowledge the master's next request, which waits for the bridge to go idle.
  always_ff @(posedge reg_clk) begin
    if (!register_rst_n || start) begin
      request_dropped <= 1'b0;
    end else if (request_level && !reg_req) begin
      request_dropped <= 1'b1;
    end
  end

  // acknowledge until the request falls
  always_ff @(posedge reg_clk) begin
    if (!register_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req && core_up_at_register && (reg_ack || (done && !request_dropped));
    end
  end

  // capture read data for the port
  stb_clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    reg_rdata <= read_hold;
  end

  // bring the request to the core clock
  stb_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign request_qualified = request_seen && register_up_at_core;

  // perform the access once per rising request
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge_level <= 1'b0;
    end else begin
      acknowledge_level <= request_qualified;
    end
  end

  assign access_strobe     = request_qualified && !acknowledge_level;
  assign access_write      = access_strobe && hold_write;
  assign access_address    = hold_address;
  assign access_write_data = hold_write_data;

  // hold the read data
  stb_clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (access_strobe),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= access_read_data;
  end

  // return the acknowledge
  stb_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (register_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

endmodule
