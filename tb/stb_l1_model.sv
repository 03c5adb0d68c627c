// L1 bank model

module stb_l1_model
  import stb_pkg::*;
  import stb_model_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [BANKS-1:0]   valid,
  output logic [BANKS-1:0]   ready,
  input  logic [ADDR_W-1:0]  addr  [BANKS],
  input  logic [DATA_W-1:0]  data  [BANKS],
  input  logic [MASK_W-1:0]  mask  [BANKS],
  input  logic [CHECK_W-1:0] check [BANKS]
);

  // ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;
  localparam int READY_PULSE  = 3;
  localparam int READY_FIFO   = 4;

  // a bank in FIFO mode lowers its ready while it can still take this many writes
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_SLACK = 6;

  int mode[BANKS];
  int ready_percent = 50;
  int fifo_drain_percent = 30;
  int fifo_fill[BANKS];
  int fifo_peak[BANKS];
  bit pulse_request[BANKS];

  // grant windows: bit d is the ready sampled d edges ago
  bit [15:0] ready_history[BANKS];
  bit [15:0] ready_used[BANKS];

  // arrivals, for the tests
  typedef struct {
    int     bank;
    int     slice;
    addr_t  addr;
    longint cycle;
    int     latency;
  } arrival_t;

  arrival_t arrivals[$];
  longint   pulse_edge[BANKS];

  // The outputs are judged only once the first reset has reached the output
  // registers, through the two-flop reset synchronizer, because a netlist starts
  // from random register values.
  localparam int RESET_EDGES = 3;
  int       reset_edges = 0;
  int       drain_latency_max = 0;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      mode[b] = READY_ALWAYS;
      fifo_fill[b] = 0;
      fifo_peak[b] = 0;
      pulse_request[b] = 1'b0;
      ready_history[b] = '0;
      ready_used[b] = '0;
      pulse_edge[b] = -1;
    end
    ready = '1;
  end

  // one-cycle ready pulse on a bank in pulse mode
  task automatic pulse(input int bank);
    pulse_request[bank] = 1'b1;
    @(posedge clk);
    while (pulse_request[bank]) @(posedge clk);
  endtask

  always @(posedge clk) begin
    line_t    lines[$];
    line_t    line;
    arrival_t arrival;
    int       lag;

    // sample the ready the design sees at this edge
    lines.delete();
    for (int b = 0; b < BANKS; b++) begin
      ready_history[b] = {ready_history[b][14:0], ready[b] === 1'b1};
      ready_used[b] = {ready_used[b][14:0], 1'b0};
      if (mode[b] == READY_PULSE && ready[b] === 1'b1) pulse_edge[b] = cycle;
    end

    // count the edges of the first reset
    if (rst_n === 1'b0 && reset_edges < RESET_EDGES) reset_edges++;

    // collect the writes of this edge
    for (int b = 0; b < BANKS && reset_edges >= RESET_EDGES; b++) begin
      if ($isunknown(valid[b])) begin
        if (rst_n === 1'b1 && cycle > 50) fail($sformatf("l1_bank%0d_valid is unknown", b));
        continue;
      end
      if (valid[b] !== 1'b1) continue;
      line.bank = b;
      line.addr = addr[b];
      line.data = data[b];
      line.mask = mask[b];
      line.check = check[b];
      lines.push_back(line);

      // a ready cycle five or six edges back allowed this write
      lag = -1;
      if (ready_history[b][6] && !ready_used[b][6]) lag = 6;
      else if (ready_history[b][5] && !ready_used[b][5]) lag = 5;
      if (lag < 0) begin
        fail($sformatf("bank %0d: line %h written with no ready cycle 5 or 6 cycles before", b, addr[b]));
      end else begin
        ready_used[b][lag] = 1'b1;
      end

      // bounded bank
      if (mode[b] == READY_FIFO) begin
        if (fifo_fill[b] >= FIFO_DEPTH) fail($sformatf("bank %0d: write beyond the %0d free places", b, FIFO_DEPTH));
        else fifo_fill[b]++;
        if (fifo_fill[b] > fifo_peak[b]) fifo_peak[b] = fifo_fill[b];
      end

      arrival.bank = b;
      arrival.slice = slice_of(addr[b]);
      arrival.addr = addr[b];
      arrival.cycle = cycle;
      arrival.latency = (pulse_edge[b] >= 0) ? int'(cycle - pulse_edge[b]) : -1;
      arrivals.push_back(arrival);
    end
    if (lines.size() > 0) note_lines(lines);

    // a core reset loses what the buffer holds
    if (rst_n !== 1'b1) core_reset();

    // ready for the next cycle
    for (int b = 0; b < BANKS; b++) begin
      case (mode[b])
        READY_ALWAYS: ready[b] <= 1'b1;
        READY_RANDOM: ready[b] <= ($urandom_range(0, 99) < ready_percent);
        READY_HOLD:   ready[b] <= 1'b0;
        READY_PULSE: begin
          ready[b] <= pulse_request[b];
          pulse_request[b] = 1'b0;
        end
        READY_FIFO: begin
          if (fifo_fill[b] > 0 && $urandom_range(0, 99) < fifo_drain_percent) fifo_fill[b]--;
          ready[b] <= (FIFO_DEPTH - fifo_fill[b]) > FIFO_SLACK;
        end
        default: ready[b] <= 1'b1;
      endcase
    end
  end

endmodule
