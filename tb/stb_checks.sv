// Port protocol checks

module stb_checks
  import stb_pkg::*;
  import stb_model_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  retire0_ready,
  input  logic                  retire1_ready,
  input  logic                  fence_ready,
  input  logic [BANKS-1:0]      l1_valid,

  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_ack,
  input  logic [REG_DATA_W-1:0] reg_rdata
);

  // the ready must rise this many cycles after the core reset ends
  localparam int READY_AFTER_RESET = 16;

  // acknowledge bounds in register clock cycles, and the extra allowed after a reset
  localparam int ACK_BOUND = 8;
  localparam int ACK_AFTER_RESET = 4;

  int      core_low_edges = 0;
  int      edges_since_release = 0;
  bit      ready_seen = 1'b0;
  bit      released_once = 1'b0;

  int      reg_low_edges = 0;
  int      core_low_reg_edges = 0;
  int      reg_edges_since_reset = 100;
  realtime last_reg_edge = -1.0;
  bit      ack_before = 1'b0;
  bit      req_before = 1'b0;
  longint  reg_edge = 0;
  longint  request_edge = -1;
  longint  release_edge = -1;
  longint  reset_seen_edge = -1000;
  bit      reg_started = 1'b0;
  bit      request_waiting = 1'b0;

  // core side, sampled at every clock edge
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      edges_since_release = 0;
      ready_seen = 1'b0;
    end else begin
      core_low_edges = 0;
      if (edges_since_release < 1000) edges_since_release++;
    end

    // nothing is accepted or written from the second edge of a reset
    if (core_low_edges >= 2) begin
      if (retire0_ready !== 1'b0 || retire1_ready !== 1'b0 || fence_ready !== 1'b0) begin
        fail($sformatf("retire ready %b%b or fence ready %b not low in core reset", retire0_ready, retire1_ready, fence_ready));
      end
      if (l1_valid !== '0) fail($sformatf("l1 valid %b during core reset", l1_valid));
    end

    // recovery after the core reset
    if (rst_n === 1'b1 && !ready_seen) begin
      if (l1_valid !== '0 && released_once) fail($sformatf("l1 valid %b before the retire ready rose after reset", l1_valid));
      if (retire0_ready === 1'b1) begin
        ready_seen = 1'b1;
        released_once = 1'b1;
        if (fence_ready !== 1'b1) fail("fence ready did not rise with the retire ready after reset");
      end else if (edges_since_release == READY_AFTER_RESET + 1) begin
        fail($sformatf("retire ready still low %0d cycles after the core reset ended", READY_AFTER_RESET));
      end
    end

    // one ready register, and the fence never ahead of the stores
    if (rst_n === 1'b1 && released_once) begin
      if ($isunknown({retire0_ready, retire1_ready, fence_ready, l1_valid})) begin
        fail($sformatf("unknown control output: ready %b%b fence %b l1 valid %b", retire0_ready, retire1_ready, fence_ready, l1_valid));
      end
      if (retire0_ready !== retire1_ready) fail("retire0_ready and retire1_ready differ");
      if (fence_ready === 1'b1 && retire0_ready !== 1'b1) fail("fence ready high while the retire ready is low");
    end
  end

  // Sample reg_req and reg_ack three quarters of a period after each rising edge (3 ns at
  // 250 MHz), after the master's 2 ns input window and clear of the next edge.
  logic    req_sampled = 1'b0;
  logic    ack_sampled = 1'b0;
  realtime reg_period = 0.0;
  realtime reg_rise = -1.0;
  always @(posedge reg_clk) begin
    if (reg_rise >= 0.0) reg_period = $realtime - reg_rise;
    reg_rise = $realtime;
    if (reg_period > 0.0) begin
      #(0.75 * reg_period);
      req_sampled = reg_req;
      ack_sampled = reg_ack;
    end
  end

  // register side, judged at every register clock edge
  always @(posedge reg_clk) begin
    last_reg_edge = $realtime;
    if (reg_rst_n !== 1'b1) reg_low_edges++;
    else reg_low_edges = 0;
    if (rst_n !== 1'b1) core_low_reg_edges++;
    else core_low_reg_edges = 0;
    if (reg_rst_n !== 1'b1 || rst_n !== 1'b1) reg_edges_since_reset = 0;
    else if (reg_edges_since_reset < 100) reg_edges_since_reset++;

    // no acknowledge while either domain is in reset
    if (reg_low_edges >= 2 && ack_sampled !== 1'b0) fail("reg_ack not low in register reset");
    if (core_low_reg_edges >= 4 && ack_sampled !== 1'b0) fail("reg_ack not low in core reset");

    // four-phase order
    if (reg_edges_since_reset > 4) begin
      if ($isunknown(ack_sampled)) fail("reg_ack is unknown");
      if (ack_sampled === 1'b1 && !ack_before && req_sampled !== 1'b1 && !req_before) fail("reg_ack rose with no request");
      if (ack_sampled === 1'b0 && ack_before && req_sampled === 1'b1 && req_before) fail("reg_ack fell while reg_req was still high");
      if (req_sampled === 1'b1 && !req_before && ack_before) fail("reg_req rose again before reg_ack was seen low");
    end

    // acknowledge within its bound of the request edge, or of the end of a reset
    reg_edge++;
    if (reg_edges_since_reset == 0) reset_seen_edge = reg_edge;
    if (req_sampled === 1'b1 && !req_before && ack_sampled !== 1'b1) request_edge = reg_edge;
    if (req_sampled !== 1'b1 && req_before) release_edge = reg_edge;
    if (ack_sampled === 1'b1 && !ack_before && request_edge >= 0) begin
      if (reset_seen_edge < request_edge) begin
        if (reg_edge - request_edge > ACK_BOUND + 1) begin
          fail($sformatf("reg_ack rose %0d register cycles after the request", reg_edge - request_edge));
        end
      end else if (reg_edge - reset_seen_edge > ACK_BOUND + ACK_AFTER_RESET + 1) begin
        fail($sformatf("reg_ack rose %0d register cycles after the reset ended", reg_edge - reset_seen_edge));
      end
      request_edge = -1;
    end
    if (ack_before && ack_sampled === 1'b1 && release_edge >= 0 && reset_seen_edge < release_edge
        && reg_edge - release_edge > ACK_BOUND) begin
      fail($sformatf("reg_ack still high %0d register cycles after reg_req fell", reg_edge - release_edge));
      release_edge = -1;
    end
    if (ack_sampled !== 1'b1) release_edge = -1;

    // match every acknowledge to a request of the master that still waits for one
    // A request held through a reset waits again, because the block repeats the access
    // after the reset and may acknowledge it a second time.
    if (reg_edges_since_reset > 0) reg_started = 1'b1;
    if (reg_started && ack_sampled === 1'b1 && !ack_before) begin
      if (!request_waiting) fail("reg_ack rose with no request waiting for it");
      request_waiting = 1'b0;
    end
    if (req_sampled !== 1'b1) request_waiting = 1'b0;
    else if (!req_before || reg_edges_since_reset == 0) request_waiting = 1'b1;

    ack_before = (ack_sampled === 1'b1);
    req_before = (req_sampled === 1'b1);
  end

  // the acknowledge is a register clock flop
  always @(reg_ack) begin
    realtime now_ns;
    now_ns = $realtime;
    if (now_ns > 0.0 && now_ns != last_reg_edge) begin
      fail($sformatf("reg_ack changed to %b at %0.3f ns, between register clock edges", reg_ack, now_ns));
    end
  end

  // read data leaves a register clock flop and holds while it is acknowledged
  always @(reg_rdata) begin
    realtime now_ns;
    now_ns = $realtime;
    if (now_ns > 0.0 && now_ns != last_reg_edge) begin
      fail($sformatf("reg_rdata changed at %0.3f ns, between register clock edges", now_ns));
    end
  end

endmodule
