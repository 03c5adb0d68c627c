// Store buffer testbench

module stb_tb;

  import stb_pkg::*;
  import stb_model_pkg::*;

  // register map
  localparam logic [REG_ADDR_W-1:0] REG_ID           = 16'h0000;
  localparam logic [REG_ADDR_W-1:0] REG_CONTROL      = 16'h0004;
  localparam logic [REG_ADDR_W-1:0] REG_THRESHOLD    = 16'h0008;
  localparam logic [REG_ADDR_W-1:0] REG_TIMEOUT      = 16'h000c;
  localparam logic [REG_ADDR_W-1:0] REG_EPOCH        = 16'h0010;
  localparam logic [REG_ADDR_W-1:0] REG_SLICE0       = 16'h0020;
  localparam logic [REG_ADDR_W-1:0] REG_STORES       = 16'h0040;
  localparam logic [REG_ADDR_W-1:0] REG_MERGES       = 16'h0044;
  localparam logic [REG_ADDR_W-1:0] REG_DRAINS       = 16'h0048;
  localparam logic [REG_ADDR_W-1:0] REG_PARITY       = 16'h004c;
  localparam logic [REG_ADDR_W-1:0] REG_ERROR_STATUS = 16'h0050;
  localparam logic [REG_ADDR_W-1:0] REG_ERROR_LOW    = 16'h0054;
  localparam logic [REG_ADDR_W-1:0] REG_ERROR_HIGH   = 16'h0058;

  localparam logic [31:0] ID_VALUE = 32'h53544231;

  // reset values and field masks of the configuration registers
  localparam logic [31:0] CONTROL_RESET   = 32'h3;
  localparam logic [31:0] THRESHOLD_RESET = 32'h10;
  localparam logic [31:0] TIMEOUT_RESET   = 32'h4;
  localparam logic [31:0] CONTROL_FIELDS   = 32'h3;
  localparam logic [31:0] THRESHOLD_FIELDS = 32'h3f;
  localparam logic [31:0] TIMEOUT_FIELDS   = 32'hff;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 40;
  localparam int REG_RESET_CYCLES  = 8;

  // bank ready policies of the L1 model
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD   = 2;
  localparam int READY_PULSE  = 3;
  localparam int READY_FIFO   = 4;

  // clocks
  real  period_ns = 0.833;
  real  reg_period_ns = 4.0;
  localparam longint REG_PHASE_PS = 1371;
  localparam longint REG_PERIOD_PS = 4000;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    stb_model_pkg::period_ns = period_ns;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_PS / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_PS / 2000.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_PS / 2000.0);
    end
  end

  always @(negedge clk) stb_model_pkg::cycle++;

  // resets
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  realtime core_release_time = 0;
  realtime reg_release_time = 0;

  // retire and fence ports
  logic              retire0_valid;
  logic              retire0_ready;
  logic [ADDR_W-1:0] retire0_addr;
  logic [DATA_W-1:0] retire0_data;
  logic [MASK_W-1:0] retire0_mask;
  logic              retire1_valid;
  logic              retire1_ready;
  logic [ADDR_W-1:0] retire1_addr;
  logic [DATA_W-1:0] retire1_data;
  logic [MASK_W-1:0] retire1_mask;
  logic              fence_valid;
  logic              fence_ready;

  // L1 ports
  logic [BANKS-1:0]   l1_valid;
  logic [BANKS-1:0]   l1_ready;
  logic [ADDR_W-1:0]  l1_addr  [BANKS];
  logic [DATA_W-1:0]  l1_data  [BANKS];
  logic [MASK_W-1:0]  l1_mask  [BANKS];
  logic [CHECK_W-1:0] l1_check [BANKS];

  // register port
  logic                  reg_req;
  logic                  reg_write;
  logic [REG_ADDR_W-1:0] reg_addr;
  logic [REG_DATA_W-1:0] reg_wdata;
  logic                  reg_ack;
  logic [REG_DATA_W-1:0] reg_rdata;

  // scan held off
  logic [SCAN_W-1:0] scan_out;

  stb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .retire0_valid  (retire0_valid),
    .retire0_ready  (retire0_ready),
    .retire0_addr   (retire0_addr),
    .retire0_data   (retire0_data),
    .retire0_mask   (retire0_mask),
    .retire1_valid  (retire1_valid),
    .retire1_ready  (retire1_ready),
    .retire1_addr   (retire1_addr),
    .retire1_data   (retire1_data),
    .retire1_mask   (retire1_mask),
    .fence_valid    (fence_valid),
    .fence_ready    (fence_ready),
    .l1_bank0_valid (l1_valid[0]),
    .l1_bank0_ready (l1_ready[0]),
    .l1_bank0_addr  (l1_addr[0]),
    .l1_bank0_data  (l1_data[0]),
    .l1_bank0_mask  (l1_mask[0]),
    .l1_bank0_check (l1_check[0]),
    .l1_bank1_valid (l1_valid[1]),
    .l1_bank1_ready (l1_ready[1]),
    .l1_bank1_addr  (l1_addr[1]),
    .l1_bank1_data  (l1_data[1]),
    .l1_bank1_mask  (l1_mask[1]),
    .l1_bank1_check (l1_check[1]),
    .l1_bank2_valid (l1_valid[2]),
    .l1_bank2_ready (l1_ready[2]),
    .l1_bank2_addr  (l1_addr[2]),
    .l1_bank2_data  (l1_data[2]),
    .l1_bank2_mask  (l1_mask[2]),
    .l1_bank2_check (l1_check[2]),
    .l1_bank3_valid (l1_valid[3]),
    .l1_bank3_ready (l1_ready[3]),
    .l1_bank3_addr  (l1_addr[3]),
    .l1_bank3_data  (l1_data[3]),
    .l1_bank3_mask  (l1_mask[3]),
    .l1_bank3_check (l1_check[3]),
    .l1_bank4_valid (l1_valid[4]),
    .l1_bank4_ready (l1_ready[4]),
    .l1_bank4_addr  (l1_addr[4]),
    .l1_bank4_data  (l1_data[4]),
    .l1_bank4_mask  (l1_mask[4]),
    .l1_bank4_check (l1_check[4]),
    .l1_bank5_valid (l1_valid[5]),
    .l1_bank5_ready (l1_ready[5]),
    .l1_bank5_addr  (l1_addr[5]),
    .l1_bank5_data  (l1_data[5]),
    .l1_bank5_mask  (l1_mask[5]),
    .l1_bank5_check (l1_check[5]),
    .l1_bank6_valid (l1_valid[6]),
    .l1_bank6_ready (l1_ready[6]),
    .l1_bank6_addr  (l1_addr[6]),
    .l1_bank6_data  (l1_data[6]),
    .l1_bank6_mask  (l1_mask[6]),
    .l1_bank6_check (l1_check[6]),
    .l1_bank7_valid (l1_valid[7]),
    .l1_bank7_ready (l1_ready[7]),
    .l1_bank7_addr  (l1_addr[7]),
    .l1_bank7_data  (l1_data[7]),
    .l1_bank7_mask  (l1_mask[7]),
    .l1_bank7_check (l1_check[7]),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ({SCAN_W{1'b0}}),
    .scan_out       (scan_out)
  );

  stb_store_driver u_driver (
    .clk           (clk),
    .rst_n         (rst_n),
    .retire0_valid (retire0_valid),
    .retire0_ready (retire0_ready),
    .retire0_addr  (retire0_addr),
    .retire0_data  (retire0_data),
    .retire0_mask  (retire0_mask),
    .retire1_valid (retire1_valid),
    .retire1_ready (retire1_ready),
    .retire1_addr  (retire1_addr),
    .retire1_data  (retire1_data),
    .retire1_mask  (retire1_mask),
    .fence_valid   (fence_valid),
    .fence_ready   (fence_ready)
  );

  stb_l1_model u_l1 (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (l1_valid),
    .ready (l1_ready),
    .addr  (l1_addr),
    .data  (l1_data),
    .mask  (l1_mask),
    .check (l1_check)
  );

  stb_reg_master u_reg (
    .reg_clk   (reg_clk),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  stb_checks u_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .retire0_ready (retire0_ready),
    .retire1_ready (retire1_ready),
    .fence_ready   (fence_ready),
    .l1_valid      (l1_valid),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  stb_array_monitor u_arrays (
    .clk   (clk),
    .rst_n (rst_n)
  );

  // ------------------------------------------------------------------
  // common steps

  string test_name;
  int    tag_counter = 1;

  task automatic phase(input string name);
    $display("[cycle %0d] phase: %s", cycle, name);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // a fresh line address of a slice and bank
  function automatic addr_t new_line(int slice, int bank);
    tag_counter++;
    return line_address(slice, bank, tag_counter);
  endfunction

  function automatic int random_bank();
    return $urandom_range(0, BANKS - 1);
  endfunction

  task automatic all_banks(input int mode);
    for (int b = 0; b < BANKS; b++) u_l1.mode[b] = mode;
  endtask

  // wait for the retire ready after a reset
  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (retire0_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (retire0_ready !== 1'b1) fail($sformatf("retire ready not high after %0d cycles", limit));
  endtask

  // wait until every queued and accepted store has reached the L1
  task automatic wait_drained(input int limit, input string what);
    int waited;
    waited = 0;
    while ((u_driver.queue.size() > 0 || pending_stores() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_driver.queue.size() > 0 || pending_stores() > 0) begin
      fail($sformatf("%s: %0d queued and %0d accepted stores not drained after %0d cycles", what,
                     u_driver.queue.size(), pending_stores(), limit));
      report_pending();
    end
    wait_cycles(8);
  endtask

  // close every open line and drain
  task automatic flush(input string what);
    u_driver.push_fence();
    wait_drained(3000, what);
  endtask

  task automatic report_pending();
    addr_t addr;
    int    shown;
    shown = 0;
    if (line_stores.first(addr)) begin
      do begin
        if (shown < 8) $display("  pending line %h slice %0d bank %0d: %0d stores, first seq %0d epoch %0d",
                                addr, slice_of(addr), bank_of(addr), line_stores[addr].size(),
                                stores[line_stores[addr][0]].seq, stores[line_stores[addr][0]].epoch);
        shown++;
      end while (line_stores.next(addr));
    end
  endtask

  // both resets at their minimum lengths at the start of a run
  task automatic power_on();

    // fall just after time zero, so that both synchronizers see a falling edge
    #0.1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * period_ns + 0.137);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        #(REG_RESET_CYCLES * reg_period_ns + 0.291);
        reg_rst_n = 1'b1;
        reg_release_time = $realtime;
      end
    join
    wait_ready(40);
  endtask

  // step off a clock edge, since a reset that falls in the same step as an edge races with it
  task automatic avoid_edges();
    realtime now_ns;
    longint  now_ps;
    longint  clk_period_ps;
    longint  clk_rise_ps;
    clk_period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    clk_rise_ps = clk_period_ps - longint'($rtoi(period_ns * 500.0 + 0.5));
    for (int tries = 0; tries < 4; tries++) begin

      // take the time into a variable first, because Verilator reads $realtime as whole units inside a cast
      now_ns = $realtime;
      now_ps = longint'($rtoi(now_ns * 1000.0 + 0.5));
      if ((now_ps - clk_rise_ps) % clk_period_ps != 0 && (now_ps - REG_PHASE_PS) % REG_PERIOD_PS != 0) break;
      #0.003;
    end
  endtask

  // core reset at its minimum length, starting now
  task automatic core_reset();
    avoid_edges();
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns + 0.011);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // register reset at its minimum length, starting now
  task automatic register_reset();
    avoid_edges();
    reg_rst_n = 1'b0;
    #(REG_RESET_CYCLES * reg_period_ns + 0.011);
    reg_rst_n = 1'b1;
    reg_release_time = $realtime;
  endtask

  // both resets, the register reset shifted by up to the given time either way
  task automatic both_reset(input real stagger_ns = 0.0);
    real shift_ns;
    shift_ns = (stagger_ns > 0.0) ? ($urandom_range(0, 2000) / 1000.0 - 1.0) * stagger_ns : 0.0;
    fork
      begin
        if (shift_ns < 0.0) #(-shift_ns);
        core_reset();
      end
      begin
        if (shift_ns > 0.0) #(shift_ns);
        register_reset();
      end
    join
  endtask

  // one full line per slice fixes which macro holds which bytes
  task automatic learn_arrays();
    phase("map the data arrays with one full line per slice");
    for (int s = 0; s < SLICES; s++) u_driver.push_store(new_line(s, s), random_data(), '1);
    wait_drained(200, "array map");
    for (int s = 0; s < SLICES; s++) begin
      if (macro_count[s] != MACROS) fail($sformatf("slice %0d: %0d of %0d data arrays identified", s, macro_count[s], MACROS));
    end
  endtask

  // idle close off keeps the drain order predictable
  task automatic set_idle_close(input bit enable);
    u_reg.write(REG_CONTROL, {30'b0, 1'b1, enable});
    order_check = !enable;
  endtask

  task automatic clear_counters();
    u_reg.write(REG_STORES, 32'hffffffff);
    u_reg.write(REG_MERGES, 32'h00000001);
    u_reg.write(REG_DRAINS, 32'h0);
    u_reg.write(REG_PARITY, 32'h0);
    clear_counts();
  endtask

  // counters against the model once the buffer is empty
  task automatic check_counters(input string what);
    u_reg.expect_value(REG_STORES, 32'(stores_counted), '1, {what, " STORE_COUNT"});
    u_reg.expect_value(REG_DRAINS, 32'(lines_counted), '1, {what, " DRAIN_COUNT"});
    u_reg.expect_value(REG_MERGES, 32'(stores_counted - lines_counted), '1, {what, " MERGE_COUNT"});
    u_reg.expect_value(REG_PARITY, 32'(parity_lines_counted), '1, {what, " PARITY_ERROR_COUNT"});
  endtask

  // epoch and slice status of an empty buffer
  task automatic check_idle_status(input string what);
    logic [31:0] epochs;
    epochs = 32'(retire_epoch());
    u_reg.expect_value(REG_EPOCH, (32'h1 << 4) | (epochs << 2) | epochs, '1, {what, " EPOCH_STATUS"});
    for (int s = 0; s < SLICES; s++) begin
      u_reg.expect_value(REG_SLICE0 + 16'(4 * s), epochs << 16, '1, $sformatf("%s SLICE_STATUS%0d", what, s));
    end
  endtask

  // every register at its reset value
  task automatic check_reset_values(input string what);
    logic [31:0] data;
    u_reg.expect_value(REG_ID, ID_VALUE, '1, {what, " ID"});
    u_reg.expect_value(REG_CONTROL, CONTROL_RESET, '1, {what, " CONTROL"});
    u_reg.expect_value(REG_THRESHOLD, THRESHOLD_RESET, '1, {what, " CLOSE_THRESHOLD"});
    u_reg.expect_value(REG_TIMEOUT, TIMEOUT_RESET, '1, {what, " IDLE_TIMEOUT"});

    // the retire epoch is itself in use
    u_reg.expect_value(REG_EPOCH, 32'h10, '1, {what, " EPOCH_STATUS"});
    for (int s = 0; s < SLICES; s++) begin
      u_reg.expect_value(REG_SLICE0 + 16'(4 * s), 32'h0, '1, $sformatf("%s SLICE_STATUS%0d", what, s));
    end
    u_reg.expect_value(REG_STORES, 32'h0, '1, {what, " STORE_COUNT"});
    u_reg.expect_value(REG_MERGES, 32'h0, '1, {what, " MERGE_COUNT"});
    u_reg.expect_value(REG_DRAINS, 32'h0, '1, {what, " DRAIN_COUNT"});
    u_reg.expect_value(REG_PARITY, 32'h0, '1, {what, " PARITY_ERROR_COUNT"});
    u_reg.expect_value(REG_ERROR_STATUS, 32'h0, '1, {what, " FIRST_ERROR_STATUS"});
    u_reg.expect_value(REG_ERROR_LOW, 32'h0, '1, {what, " FIRST_ERROR_ADDR_LO"});
    u_reg.expect_value(REG_ERROR_HIGH, 32'h0, '1, {what, " FIRST_ERROR_ADDR_HI"});
  endtask

  // lines seen at a bank, or at every bank, since an arrival index
  function automatic int arrivals_since(int first, int bank);
    int count;
    count = 0;
    for (int i = first; i < u_l1.arrivals.size(); i++) begin
      if (bank < 0 || u_l1.arrivals[i].bank == bank) count++;
    end
    return count;
  endfunction

  // random traffic over a few lines of every slice
  task automatic random_traffic(input int count, input int lines_per_slice, input int fence_percent,
                                input int pair_same_slice_percent);
    addr_t pool[$];
    addr_t addr;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < lines_per_slice; i++) pool.push_back(new_line(s, random_bank()));
    end
    for (int n = 0; n < count; n++) begin
      addr = pool[$urandom_range(0, pool.size() - 1)];

      // move some stores to the slice of the store before, a different line of one slice
      if (u_driver.queue.size() > 0 && $urandom_range(0, 99) < pair_same_slice_percent) begin
        addr[7:6] = u_driver.queue[$].addr[7:6];
      end
      u_driver.push_store(addr, random_data(), random_mask());
      if ($urandom_range(0, 99) < fence_percent) u_driver.push_fence();
    end

    // close what is still open, since idle close may be off
    u_driver.push_fence();
  endtask

  // ------------------------------------------------------------------
  // workload

  task automatic feed_workload(input int cycles);
    addr_t half_open[SLICES];
    bit    half_valid[SLICES];
    int    first;
    int    second;
    addr_t addr;
    for (int s = 0; s < SLICES; s++) half_valid[s] = 1'b0;
    repeat (cycles) begin
      while (u_driver.queue.size() < 24) begin

        // a pair on one line, both halves overlapping
        if ($urandom_range(0, 99) < 10) begin
          first = $urandom_range(0, SLICES - 1);
          if (half_valid[first]) begin
            u_driver.push_store(half_open[first], random_data(), 64'hffffffff00000000);
            half_valid[first] = 1'b0;
            u_driver.push_store(new_line((first + 1) % SLICES, random_bank()), random_data(), '1);
          end else begin
            addr = new_line(first, random_bank());
            u_driver.push_store(addr, random_data(), 64'h000000ffffffffff);
            u_driver.push_store(addr, random_data(), 64'hffffffffff000000);
          end
          continue;
        end

        // two slices, each a full line, the first half of a line or its second half
        first = $urandom_range(0, SLICES - 1);
        second = (first + $urandom_range(1, SLICES - 1)) % SLICES;
        for (int i = 0; i < 2; i++) begin
          int s;
          s = (i == 0) ? first : second;
          if (half_valid[s]) begin
            u_driver.push_store(half_open[s], random_data(), 64'hffffffff00000000);
            half_valid[s] = 1'b0;
          end else if ($urandom_range(0, 99) < 30) begin
            half_open[s] = new_line(s, random_bank());
            half_valid[s] = 1'b1;
            u_driver.push_store(half_open[s], random_data(), 64'h00000000ffffffff);
          end else begin
            u_driver.push_store(new_line(s, random_bank()), random_data(), '1);
          end
        end
      end
      @(posedge clk);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (half_valid[s]) u_driver.push_store(half_open[s], random_data(), 64'hffffffff00000000);
    end
  endtask

  // a mask with some bytes but never all
  function automatic mask_t partial_mask();
    mask_t mask;
    do mask = random_mask(); while (mask == '1);
    return mask;
  endfunction

  // a pair in every cycle, each store to a new line of its own slice
  task automatic feed_spread(input int cycles);
    int first;
    int second;
    repeat (cycles) begin
      while (u_driver.queue.size() < 24) begin
        first = $urandom_range(0, SLICES - 1);
        second = (first + $urandom_range(1, SLICES - 1)) % SLICES;
        u_driver.push_store(new_line(first, random_bank()), random_data(), partial_mask());
        u_driver.push_store(new_line(second, random_bank()), random_data(), partial_mask());
      end
      @(posedge clk);
    end
  endtask

  // longest run of cycles of new lines to one slice that the interface allows on a stream
  // sent to each slice in turn
  localparam int SPREAD_RUN = 9;

  // A pair in every cycle, each store to a new line. One slice takes a line in every pair
  // for a burst, its partner rotating over the other slices, then the burst moves on.
  task automatic feed_bursts(input int cycles, input int burst_length);
    int burst_slice;
    int position;
    int offset;
    int port;
    int slices[2];
    int banks[2];
    int bank_mode;
    int bank_pairs;
    int kept_bank;
    burst_slice = 0;
    position = 0;
    bank_pairs = 0;
    repeat (cycles) begin
      while (u_driver.queue.size() < 24) begin

        // pick random banks, one bank a pair, or one bank for three pairs
        if (bank_pairs == 0) begin
          bank_mode = $urandom_range(0, 2);
          kept_bank = random_bank();
          bank_pairs = 3;
        end
        bank_pairs--;
        case (bank_mode)
          0: begin
            banks[0] = random_bank();
            banks[1] = random_bank();
          end
          1: begin
            banks[0] = random_bank();
            banks[1] = banks[0];
          end
          default: begin
            banks[0] = kept_bank;
            banks[1] = kept_bank;
          end
        endcase

        // Keep the next burst slice out of the last pair of a burst, because it would
        // otherwise take a new line in one cycle more than the burst.
        offset = 1 + position % 3;
        if (position == burst_length - 1 && offset == 1) offset = 2;
        port = $urandom_range(0, 1);
        slices[port] = burst_slice;
        slices[1 - port] = (burst_slice + offset) % SLICES;
        for (int i = 0; i < 2; i++) u_driver.push_store(new_line(slices[i], banks[i]), random_data(), partial_mask());

        position++;
        if (position == burst_length) begin
          position = 0;
          burst_slice = (burst_slice + 1) % SLICES;
        end
      end
      @(posedge clk);
    end
  endtask

  // rate and ready-low cycles of a stream after its warm-up
  task automatic measure_stream(input string name, input int cycles, input bit judge);
    longint start_stores;
    longint start_cycle;
    real    rate;
    int     low_cycles;
    string  note;
    wait_cycles(300);
    start_stores = u_driver.store_transfers;
    start_cycle = cycle;
    low_cycles = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (retire0_ready !== 1'b1) low_cycles++;
    end
    rate = real'(u_driver.store_transfers - start_stores) / real'(cycle - start_cycle);
    note = "";
    if (!judge) note = " (measurement, not judged)";
    $display("  %s: %0.3f stores per cycle over %0d cycles, retire ready low in %0d of them%s", name, rate,
             cycle - start_cycle, low_cycles, note);
    if (judge && (rate < 2.0 || low_cycles > 0)) begin
      fail($sformatf("%s of new partial lines: %0.3f stores per cycle with the retire ready low in %0d cycles, expected 2.000 and none",
                     name, rate, low_cycles));
    end
  endtask

  task automatic test_workload();
    longint start_stores;
    longint start_cycle;
    real    rate;
    int     burst_length;
    int     threshold;
    bit     threshold_set;
    bit     judge_spread;
    bit     judge_burst;

    // A longer burst or a lower threshold than the documented ones is only measured.
    if (!$value$plusargs("burst_length=%d", burst_length)) burst_length = SPREAD_RUN;
    threshold_set = $value$plusargs("close_threshold=%d", threshold);
    if (!threshold_set) threshold = THRESHOLD_RESET;
    if (burst_length < 1 || threshold < 0 || threshold > THRESHOLD_FIELDS) begin
      fail($sformatf("burst length %0d or close threshold %0d out of range", burst_length, threshold));
      return;
    end
    judge_spread = threshold >= THRESHOLD_RESET;
    judge_burst = (judge_spread && burst_length <= SPREAD_RUN) || $test$plusargs("judge_burst");

    power_on();
    learn_arrays();
    clear_counters();

    // set the threshold of a measurement
    if (threshold_set) begin
      phase($sformatf("CLOSE_THRESHOLD set to %0d for the streams", threshold));
      u_reg.write(REG_THRESHOLD, 32'(threshold));
      u_reg.expect_value(REG_THRESHOLD, 32'(threshold), THRESHOLD_FIELDS, "CLOSE_THRESHOLD");
    end

    // Partial lines close only by the threshold or the idle timeout, which run here at
    // their reset values, so this stream shows whether the reset threshold keeps up.
    phase($sformatf("spread stream of new partial lines, two stores per cycle at threshold %0d", threshold));
    u_driver.pair_percent = 100;
    fork
      feed_spread(4300);
      measure_stream("spread stream", 4000, judge_spread);
    join
    wait_drained(2000, "spread stream");

    phase($sformatf("bursts of %0d new partial lines to each slice in turn, two stores per cycle at threshold %0d",
                    burst_length, threshold));
    fork
      feed_bursts(3400, burst_length);
      measure_stream("burst stream", 3000, judge_burst);
    join
    wait_drained(2000, "burst stream");

    // return to the reset threshold
    if (threshold_set) u_reg.write(REG_THRESHOLD, THRESHOLD_RESET);

    phase("sustained workload, two stores per cycle over the slices");
    u_driver.pair_percent = 100;
    fork
      feed_workload(4600);
      begin
        wait_cycles(300);
        start_stores = u_driver.store_transfers;
        start_cycle = cycle;
        wait_cycles(4000);
        rate = real'(u_driver.store_transfers - start_stores) / real'(cycle - start_cycle);
        $display("FIGURE stores_per_cycle %0.3f", rate);
        if (rate < 2.0) fail($sformatf("sustained rate %0.3f stores per cycle, below 2", rate));
      end
    join
    wait_drained(2000, "workload");

    phase("mixed traffic with fences and busy banks");
    u_l1.ready_percent = 70;
    all_banks(READY_RANDOM);
    u_driver.pair_percent = 70;
    random_traffic(3000, 6, 3, 20);
    wait_drained(6000, "mixed workload");
    all_banks(READY_ALWAYS);
    flush("workload end");
    check_counters("workload");
  endtask

  // ------------------------------------------------------------------
  // latency

  task automatic test_latency();
    addr_t addr;
    int    first;
    int    seen;
    int    bank;
    power_on();
    learn_arrays();
    set_idle_close(1'b0);

    phase("retire latency of single stores on every slice");
    u_driver.pair_percent = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 12; n++) begin
        u_driver.push_store(new_line(s, random_bank()), random_data(), random_mask());
        wait_cycles(9);
      end
    end
    flush("single stores");

    phase("retire latency of pairs to two lines of one slice, back to back");
    u_driver.pair_percent = 100;
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 6; n++) begin
        for (int k = 0; k < 4; k++) u_driver.push_store(new_line(s, random_bank()), random_data(), '1);
        wait_cycles(12);
      end
    end
    wait_drained(500, "conflicting pairs");

    phase("retire latency with every slice busy");
    random_traffic(600, 4, 2, 30);
    wait_drained(3000, "busy slices");
    flush("busy slices");
    for (int s = 0; s < SLICES; s++) begin
      $display("  slice %0d: largest retire latency %0d cycles", s, retire_latency_slice[s]);
      if (retire_latency_slice[s] == 0) fail($sformatf("no retire latency measured on slice %0d", s));
    end
    $display("FIGURE retire_latency_cycles %0d", retire_latency_max);

    phase("drain latency from one-cycle bank ready pulses");
    for (int s = 0; s < SLICES; s++) begin
      int slice_latency;
      slice_latency = 0;
      for (int k = 0; k < 2; k++) begin
        bank = (3 * s + 5 * k + 1) % BANKS;
        u_l1.mode[bank] = READY_PULSE;
        for (int n = 0; n < 3; n++) u_driver.push_store(new_line(s, bank), random_data(), '1);
        wait_cycles(20);
        for (int n = 0; n < 4; n++) begin
          first = u_l1.arrivals.size();
          u_l1.pulse(bank);
          wait_cycles(10);
          seen = arrivals_since(first, bank);
          if (n < 3 && seen != 1) fail($sformatf("bank %0d: %0d lines after one ready pulse, expected 1", bank, seen));
          if (n == 3 && seen != 0) fail($sformatf("bank %0d: %0d lines after a pulse with nothing left", bank, seen));
          if (seen == 1) begin
            if (u_l1.arrivals[first].latency > u_l1.drain_latency_max) u_l1.drain_latency_max = u_l1.arrivals[first].latency;
            if (u_l1.arrivals[first].latency > slice_latency) slice_latency = u_l1.arrivals[first].latency;
            if (u_l1.arrivals[first].latency > 6) begin
              fail($sformatf("bank %0d: drain latency %0d cycles", bank, u_l1.arrivals[first].latency));
            end
          end
        end
        u_l1.mode[bank] = READY_ALWAYS;
        wait_drained(100, "ready pulses");
      end
      $display("  slice %0d: largest drain latency %0d cycles", s, slice_latency);
    end
    $display("FIGURE drain_latency_cycles %0d", u_l1.drain_latency_max);

    phase("banks that lower ready with six writes still free");
    all_banks(READY_FIFO);
    u_driver.pair_percent = 80;
    random_traffic(500, 8, 2, 10);
    wait_drained(4000, "bounded banks");
    all_banks(READY_ALWAYS);

    drain_order_rounds(60);
  endtask

  // ------------------------------------------------------------------
  // merges and same-line order

  task automatic test_merge();
    addr_t  addr;
    longint lines_before;
    mask_t  mask;
    power_on();
    learn_arrays();
    set_idle_close(1'b0);
    clear_counters();

    phase("both ports on one line in one cycle, overlapping bytes");
    u_driver.pair_percent = 100;
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 4; n++) begin
        lines_before = lines_total;
        addr = new_line(s, random_bank());
        mask = random_mask() | 64'h00000000000000f0;
        u_driver.push_store(addr, random_data(), mask);
        u_driver.push_store(addr, random_data(), random_mask() | 64'h00000000000000f0);
        flush("pair on one line");
        if (lines_total - lines_before != 1) fail($sformatf("pair on line %h left as %0d lines", addr, lines_total - lines_before));
      end
    end

    phase("stores merging into the entry allocated the cycle before");
    u_driver.pair_percent = 0;
    for (int s = 0; s < SLICES; s++) begin
      lines_before = lines_total;
      addr = new_line(s, random_bank());
      for (int k = 0; k < 8; k++) u_driver.push_store(addr, random_data(), 64'hff << (8 * k));
      wait_drained(200, "byte-by-byte line");
      if (lines_total - lines_before != 1) fail($sformatf("line %h built in eight stores left as %0d lines", addr, lines_total - lines_before));
    end

    phase("overlapping partial stores, then a full line and a store to the closed line");
    u_driver.pair_percent = 50;
    for (int s = 0; s < SLICES; s++) begin
      lines_before = lines_total;
      addr = new_line(s, random_bank());
      for (int k = 0; k < 6; k++) u_driver.push_store(addr, random_data(), (random_mask() & 64'h7fffffffffffffff) | 64'h1);
      u_driver.push_store(addr, random_data(), '1);
      u_driver.push_store(addr, random_data(), (random_mask() & 64'h7fffffffffffffff) | 64'h1);
      u_driver.push_store(addr, random_data(), (random_mask() & 64'h7fffffffffffffff) | 64'h1);
      flush("closed line");
      if (lines_total - lines_before != 2) fail($sformatf("line %h closed by a full store left as %0d lines, expected 2", addr, lines_total - lines_before));
    end

    phase("a fence between stores to one line");
    for (int s = 0; s < SLICES; s++) begin
      lines_before = lines_total;
      addr = new_line(s, random_bank());
      u_driver.push_store(addr, random_data(), random_mask());
      u_driver.push_fence();
      u_driver.push_store(addr, random_data(), random_mask());
      flush("fence inside a line");
      if (lines_total - lines_before != 2) fail($sformatf("line %h split by a fence left as %0d lines, expected 2", addr, lines_total - lines_before));
    end

    phase("random stores over two lines per slice with busy banks");
    u_l1.ready_percent = 40;
    all_banks(READY_RANDOM);
    u_driver.pair_percent = 80;
    random_traffic(3000, 2, 3, 40);
    wait_drained(8000, "random merges");
    all_banks(READY_ALWAYS);
    flush("random merges");
    check_counters("merge");
  endtask

  // ------------------------------------------------------------------
  // drain order of scattered ready lines

  typedef struct {
    int    seq;
    int    entry;
    addr_t addr;
  } held_line_t;

  // lines a slice holds open in these rounds, one past the close floor
  localparam int HELD_LINES = ENTRIES - CREDIT_RESERVE + 1;
  localparam int MOST_READY = 20;
  localparam int BLOCK_TRIES = 60;

  // rank count terms met so far, keyed by slice, entry, tree node and term
  bit rank_terms_met[int];
  int rank_terms_seen[SLICES];

  // The slice counts each entry's older ready lines up to three, in a balanced tree over
  // groups of entries. A term of a group's count is only seen when it alone sets its bit,
  // so a set of older ready entries is scored by the terms it leaves in that position.
  function automatic int rank_terms(int slice, int entry, int older[$], bit mark);
    int count[];
    bit term[9];
    int first_term[3] = '{0, 2, 5};
    int last_term[3] = '{1, 4, 8};
    int left;
    int right;
    int set;
    int only;
    int found;
    int key;
    found = 0;
    count = new[2 * ENTRIES - 1];
    foreach (older[i]) count[count.size() / 2 + older[i]] = 1;
    for (int node = count.size() / 2 - 1; node >= 0; node--) begin
      left = count[2 * node + 1];
      right = count[2 * node + 2];
      count[node] = (left + right > 3) ? 3 : left + right;
      term = '{left >= 1, right >= 1, left >= 2, right >= 2, left >= 1 && right >= 1,
               left >= 3, right >= 3, left >= 2 && right >= 1, left >= 1 && right >= 2};
      for (int b = 0; b < 3; b++) begin
        set = 0;
        only = 0;
        for (int t = first_term[b]; t <= last_term[b]; t++) begin
          if (term[t]) begin
            set++;
            only = t;
          end
        end
        key = ((slice * ENTRIES + entry) * (ENTRIES - 1) + node) * 9 + only;
        if (set == 1 && !rank_terms_met.exists(key)) begin
          found++;
          if (mark) begin
            rank_terms_met[key] = 1'b1;
            rank_terms_seen[slice]++;
          end
        end
      end
    end
    return found;
  endfunction

  // score the up to three older lines that each line of a drain sees in turn
  function automatic int drain_windows(int slice, held_line_t lines[$], int last, bit mark);
    int older[$];
    int found;
    found = 0;
    for (int depth = 1; depth <= 3 && depth <= last; depth++) begin
      older = {};
      for (int k = last - depth; k < last; k++) older.push_back(lines[k].entry);
      found += rank_terms(slice, lines[last].entry, older, mark);
    end
    return found;
  endfunction

  // open lines of a slice, oldest first, with the entries their stores were written to
  function automatic void held_lines(int slice, output held_line_t lines[$]);
    addr_t      addr;
    held_line_t line;
    int         id;
    lines.delete();
    if (line_stores.first(addr)) begin
      do begin
        id = line_stores[addr][0];
        if (slice_of(addr) == slice && line_stores[addr].size() == 1 && stores[id].entry >= 0
            && !stores[id].optional) begin
          line.seq = stores[id].seq;
          line.entry = stores[id].entry;
          line.addr = addr;
          lines.push_back(line);
        end
      end while (line_stores.next(addr));
    end
    lines.sort() with (item.seq);
  endfunction

  // first and last entry under a node of the rank count tree
  function automatic void node_span(int node, output int low, output int high);
    low = node;
    high = node;
    while (low < ENTRIES - 1) begin
      low = 2 * low + 1;
      high = 2 * high + 2;
    end
    low -= ENTRIES - 1;
    high -= ENTRIES - 1;
  endfunction

  // Older lines for a block, either a random few or, for one term not met before of one
  // node of the ranked line's count, the number it needs from each half of the node.
  function automatic void pick_older(int slice, held_line_t lines[$], int start, int last, output int picks[$]);
    int need_left[9] = '{1, 0, 2, 0, 1, 3, 0, 2, 1};
    int need_right[9] = '{0, 1, 0, 2, 1, 0, 3, 1, 2};
    int free_lines[];
    int left[$];
    int right[$];
    int targets[$];
    int node;
    int term;
    int low;
    int high;
    int middle;
    int depth;
    picks = {};
    if ($urandom_range(0, 99) < 30) begin
      depth = $urandom_range(1, (last - start < 3) ? last - start : 3);
      for (int k = start; k < last; k++) picks.push_back(k);
      picks.shuffle();
      picks = picks[0:depth - 1];
      picks.sort();
      return;
    end

    // count the candidate lines under every node, then list the terms they can reach
    free_lines = new[2 * ENTRIES - 1];
    for (int k = start; k < last; k++) free_lines[free_lines.size() / 2 + lines[k].entry]++;
    for (int n = free_lines.size() / 2 - 1; n >= 0; n--) free_lines[n] = free_lines[2 * n + 1] + free_lines[2 * n + 2];
    for (int n = 0; n < free_lines.size() / 2; n++) begin
      for (int t = 0; t < 9; t++) begin
        if (free_lines[2 * n + 1] >= need_left[t] && free_lines[2 * n + 2] >= need_right[t]
            && !(n >= ENTRIES / 2 - 1 && (need_left[t] > 1 || need_right[t] > 1))
            && !rank_terms_met.exists(((slice * ENTRIES + lines[last].entry) * (ENTRIES - 1) + n) * 9 + t)) begin
          targets.push_back(9 * n + t);
        end
      end
    end
    if (targets.size() == 0) return;
    targets.shuffle();
    node = targets[0] / 9;
    term = targets[0] % 9;
    node_span(node, low, high);
    middle = (low + high + 1) / 2;
    for (int k = start; k < last; k++) begin
      if (lines[k].entry >= low && lines[k].entry < middle) left.push_back(k);
      else if (lines[k].entry >= middle && lines[k].entry <= high) right.push_back(k);
    end
    left.shuffle();
    right.shuffle();
    for (int k = 0; k < need_left[term]; k++) picks.push_back(left[k]);
    for (int k = 0; k < need_right[term]; k++) picks.push_back(right[k]);
    picks.sort();
  endfunction

  // Build the ready set from blocks in age order, each some older lines and then the
  // line they rank, so that the older lines are exactly what that line sees ahead of it
  // once the lines before the block have drained. Each block is the best of a number of
  // random tries at rank terms not met before, and a short block wins a tie.
  function automatic void choose_ready(int slice, held_line_t lines[$], output held_line_t chosen[$]);
    int older[$];
    int best[$];
    int picks[$];
    int start;
    int last;
    int score;
    int best_score;
    chosen.delete();
    start = 0;
    while (start + 1 < lines.size() && chosen.size() + 4 <= MOST_READY) begin
      best_score = 0;
      for (int tries = 0; tries < BLOCK_TRIES && start + 1 < lines.size(); tries++) begin
        last = $urandom_range(start + 1, lines.size() - 1);
        pick_older(slice, lines, start, last, picks);
        if (picks.size() == 0) continue;
        older = {};
        foreach (picks[k]) older.push_back(lines[picks[k]].entry);
        score = ENTRIES * rank_terms(slice, lines[last].entry, older, 1'b0) - (last - start);
        if (score > best_score) begin
          best_score = score;
          best = picks;
          best.push_back(last);
        end
      end
      if (best_score <= 0) break;
      foreach (best[k]) chosen.push_back(lines[best[k]]);
      start = best[best.size() - 1] + 1;
    end
  endfunction

  task automatic drain_order_rounds(input int rounds);
    held_line_t lines[SLICES][$];
    held_line_t chosen[SLICES][$];
    held_line_t closing[SLICES][$];
    int         need[SLICES];
    int         place;
    int         first;
    int         quiet;
    int         total;
    int         most;
    longint     last_cycle;
    bit         wrong;

    // Each slice fills to one line past the floor of four free entries, so the threshold
    // closes its oldest lines, which drain and free entries all over the slice. Each slice
    // drains to two banks of its own, so that no other slice takes its grants.
    phase($sformatf("%0d rounds of scattered open lines closed together and drained in age order", rounds));
    rank_terms_met.delete();
    foreach (rank_terms_seen[s]) rank_terms_seen[s] = 0;
    u_reg.write(REG_THRESHOLD, 32'd0);
    u_driver.pair_percent = 100;
    all_banks(READY_ALWAYS);
    for (int round = 0; round < rounds; round++) begin

      // top up every slice
      most = 0;
      for (int s = 0; s < SLICES; s++) begin
        held_lines(s, lines[s]);
        need[s] = HELD_LINES - lines[s].size();
        if (need[s] > most) most = need[s];
      end
      for (int n = 0; n < most; n++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (n < need[s]) u_driver.push_store(new_line(s, 2 * s + $urandom_range(0, 1)), random_data(),
                                               mask_t'(64'h1) << $urandom_range(0, 62));
        end
      end
      while (u_driver.queue.size() > 0) @(posedge clk);

      // wait until the lines closed by the threshold have drained
      quiet = 0;
      for (int waited = 0; waited < 300 && quiet < 20; waited++) begin
        first = u_l1.arrivals.size();
        @(posedge clk);
        quiet = (u_l1.arrivals.size() == first) ? quiet + 1 : 0;
      end

      // close the chosen lines in random order with every bank held
      all_banks(READY_HOLD);
      total = 0;
      most = 0;
      for (int s = 0; s < SLICES; s++) begin
        held_lines(s, lines[s]);
        choose_ready(s, lines[s], chosen[s]);
        closing[s] = chosen[s];
        closing[s].shuffle();
        total += chosen[s].size();
        if (chosen[s].size() > most) most = chosen[s].size();
      end
      for (int n = 0; n < most; n++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (n < closing[s].size()) u_driver.push_store(closing[s][n].addr, random_data(), '1);
        end
      end
      while (u_driver.queue.size() > 0) @(posedge clk);
      wait_cycles(12);

      // release the banks and wait for every closed line
      first = u_l1.arrivals.size();
      all_banks(READY_ALWAYS);
      for (int waited = 0; waited < 200 && arrivals_since(first, -1) < total; waited++) @(posedge clk);
      wait_cycles(8);

      // each slice drains its ready lines oldest first, one in every cycle
      for (int s = 0; s < SLICES; s++) begin
        place = 0;
        wrong = 1'b0;
        last_cycle = 0;
        for (int i = first; i < u_l1.arrivals.size() && !wrong; i++) begin
          if (u_l1.arrivals[i].slice != s) continue;
          if (place >= chosen[s].size()) begin
            fail($sformatf("slice %0d: line %h reached the L1 after the %0d ready lines", s, u_l1.arrivals[i].addr,
                           chosen[s].size()));
            wrong = 1'b1;
          end else if (u_l1.arrivals[i].addr != chosen[s][place].addr) begin
            fail($sformatf("slice %0d: line %h reached the L1 as ready line %0d of %0d, where the age order puts line %h (entry %0d)",
                           s, u_l1.arrivals[i].addr, place + 1, chosen[s].size(), chosen[s][place].addr,
                           chosen[s][place].entry));
            wrong = 1'b1;
          end else if (place > 0 && u_l1.arrivals[i].cycle != last_cycle + 1) begin
            fail($sformatf("slice %0d: ready line %0d of %0d reached the L1 %0d cycles after the one before", s,
                           place + 1, chosen[s].size(), u_l1.arrivals[i].cycle - last_cycle));
            wrong = 1'b1;
          end
          last_cycle = u_l1.arrivals[i].cycle;
          place++;
        end
        if (!wrong && place != chosen[s].size()) begin
          fail($sformatf("slice %0d: %0d of %0d ready lines reached the L1", s, place, chosen[s].size()));
        end
        for (int last = 1; last < chosen[s].size(); last++) void'(drain_windows(s, chosen[s], last, 1'b1));
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      $display("  slice %0d: %0d of %0d rank count terms met", s, rank_terms_seen[s], ENTRIES * ((ENTRIES / 2 - 1) * 12 + 1));
    end
    flush("scattered lines");
    u_reg.write(REG_THRESHOLD, THRESHOLD_RESET);
  endtask

  // ------------------------------------------------------------------
  // conflicts

  task automatic test_conflict();
    addr_t addr;
    addr_t older;
    int    first;
    int    count[SLICES];
    int    window[$];
    int    bank;
    int    gaps;
    int    chosen[$];
    power_on();
    learn_arrays();
    set_idle_close(1'b0);

    phase("two stores to different lines of one slice in one cycle");
    u_driver.pair_percent = 100;
    for (int n = 0; n < 150; n++) begin
      int s;
      s = $urandom_range(0, SLICES - 1);
      u_driver.push_store(new_line(s, random_bank()), random_data(), '1);
      u_driver.push_store(new_line(s, random_bank()), random_data(), (n % 3 == 0) ? random_mask() : '1);
    end
    flush("same-slice pairs");

    phase("stores to a closed or just-granted line");
    u_driver.pair_percent = 0;
    for (int s = 0; s < SLICES; s++) begin
      for (int gap = 0; gap < 10; gap++) begin
        addr = new_line(s, random_bank());
        u_driver.push_store(addr, random_data(), '1);
        wait_cycles(gap);
        u_driver.push_store(addr, random_data(), random_mask());
        u_driver.push_store(addr, random_data(), random_mask());
        wait_cycles(2);
        u_driver.push_fence();
      end
      flush("closed lines");
    end

    phase("an older line becoming ready in the cycle of a grant");
    for (int s = 0; s < SLICES; s++) begin
      for (int gap = 0; gap < 10; gap++) begin
        older = new_line(s, random_bank());
        u_driver.push_store(older, random_data(), 64'h00000000ffffffff);
        wait_cycles(4);
        u_driver.push_store(new_line(s, random_bank()), random_data(), '1);
        u_driver.push_store(new_line(s, random_bank()), random_data(), '1);
        u_driver.push_store(new_line(s, random_bank()), random_data(), '1);
        wait_cycles(gap);
        u_driver.push_store(older, random_data(), 64'hffffffff00000000);
        wait_cycles(12);
      end
      wait_drained(200, "older line ready at a grant");
    end

    // The lines fill slice 0 in entry order and stay open. Three of them, in entries 16, 20
    // and 22, then close beside a new line, which takes the next entry, so the new line has
    // exactly three older ready lines, split one and two over two groups of four entries.
    // Holding the bank of the oldest lets all four become ready before the slice drains.
    phase("three open lines and a new one in a nearly full slice become ready together");

    // A threshold of 0 leaves the floor of four free entries, so only the oldest few lines
    // close while the slice is nearly full. One line ahead of them leaves the slice empty
    // with its low entries next in line.
    u_reg.write(REG_THRESHOLD, 32'd0);
    u_driver.pair_percent = 0;
    u_driver.push_store(new_line(0, 1), random_data(), '1);
    wait_drained(200, "lead line");
    first = stores.size();
    for (int n = 0; n < ENTRIES - 2; n++) u_driver.push_store(new_line(0, 1), random_data(), 64'h1);
    while (u_driver.queue.size() > 0) @(posedge clk);
    wait_cycles(60);

    // pick the open lines by the entries they were written to
    chosen = {-1, -1, -1};
    for (int id = first; id < stores.size(); id++) begin
      if (stores[id].drained) continue;
      foreach (chosen[i]) if (stores[id].entry == ((i == 0) ? 16 : 18 + 2 * i)) chosen[i] = id;
    end
    u_l1.mode[1] = READY_HOLD;
    foreach (chosen[i]) begin
      if (chosen[i] >= 0) u_driver.push_store(stores[chosen[i]].addr, random_data(), ~64'h1);
    end
    u_driver.push_store(new_line(0, 2), random_data(), '1);
    while (u_driver.queue.size() > 0) @(posedge clk);
    wait_cycles(20);
    $display("  slice 0: lines closed in entries %0d, %0d and %0d, new line in entry %0d",
             (chosen[0] < 0) ? -1 : stores[chosen[0]].entry, (chosen[1] < 0) ? -1 : stores[chosen[1]].entry,
             (chosen[2] < 0) ? -1 : stores[chosen[2]].entry, stores[u_driver.last_transfer_id].entry);
    u_l1.mode[1] = READY_ALWAYS;
    wait_cycles(30);

    // the slice offers its oldest ready line in every cycle
    chosen.push_back(u_driver.last_transfer_id);
    for (int i = 1; i < chosen.size(); i++) begin
      if (chosen[i - 1] >= 0 && chosen[i] >= 0 && stores[chosen[i]].drain_cycle != stores[chosen[i - 1]].drain_cycle + 1) begin
        fail($sformatf("slice 0: line %h reached the L1 in cycle %0d, the older line %h in cycle %0d", stores[chosen[i]].addr,
                       stores[chosen[i]].drain_cycle, stores[chosen[i - 1]].addr, stores[chosen[i - 1]].drain_cycle));
      end
    end
    flush("three old lines and a new one");
    u_reg.write(REG_THRESHOLD, THRESHOLD_RESET);

    phase("back-to-back grants from one slice");
    for (int s = 0; s < SLICES; s++) begin
      all_banks(READY_HOLD);
      for (int n = 0; n < 16; n++) u_driver.push_store(new_line(s, n % BANKS), random_data(), '1);
      wait_cycles(30);
      first = u_l1.arrivals.size();
      all_banks(READY_ALWAYS);
      wait_drained(200, "back-to-back grants");
      gaps = 0;
      for (int i = first + 1; i < u_l1.arrivals.size(); i++) begin
        if (u_l1.arrivals[i].cycle != u_l1.arrivals[i - 1].cycle + 1) gaps++;
      end
      if (u_l1.arrivals.size() - first != 16 || gaps != 0) begin
        fail($sformatf("slice %0d: 16 ready lines drained as %0d lines with %0d gaps", s, u_l1.arrivals.size() - first, gaps));
      end
    end

    phase("four slices for one bank, rotating priority");
    for (int round = 0; round < 2; round++) begin
      bank = (round == 0) ? 5 : 2;
      u_l1.mode[bank] = READY_HOLD;
      for (int n = 0; n < 6; n++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (round == 0 || s == 1 || s == 3) u_driver.push_store(new_line(s, bank), random_data(), '1);
        end
      end
      wait_cycles(40);
      first = u_l1.arrivals.size();
      u_l1.mode[bank] = READY_ALWAYS;
      wait_drained(300, "one bank");
      for (int s = 0; s < SLICES; s++) count[s] = 0;
      window = {};
      for (int i = first; i < u_l1.arrivals.size(); i++) begin
        window.push_back(u_l1.arrivals[i].slice);
        count[u_l1.arrivals[i].slice]++;
      end

      // every slice offers the bank all the time, so the grants go round in slice order
      if (window.size() != ((round == 0) ? 24 : 12)) fail($sformatf("bank %0d: %0d lines arrived", bank, window.size()));
      for (int i = 1; i < window.size(); i++) begin
        int next;
        next = (round == 0) ? (window[i - 1] + 1) % SLICES : (window[i - 1] == 1 ? 3 : 1);
        if (window[i] != next) begin
          fail($sformatf("bank %0d: grant %0d went to slice %0d after slice %0d, expected slice %0d", bank, i,
                         window[i], window[i - 1], next));
        end
      end
    end

    phase("random conflicts over few lines and busy banks");
    u_l1.ready_percent = 30;
    all_banks(READY_RANDOM);
    u_driver.pair_percent = 90;
    random_traffic(2500, 3, 2, 60);
    wait_drained(8000, "random conflicts");
    all_banks(READY_ALWAYS);
    flush("random conflicts");

    drain_order_rounds(60);
  endtask

  // ------------------------------------------------------------------
  // fences and epochs

  task automatic test_fence();
    addr_t       held;
    logic [31:0] data;
    longint      fences;
    longint      start;
    int          oldest;
    int          ahead;
    int          older_bank;
    int          held_bank;
    int          first_epoch;
    power_on();
    learn_arrays();
    set_idle_close(1'b0);

    // Hold the line of an epoch that was allocated last, so that its entry is the only
    // one of the epoch left in the slice, and keep a younger epoch waiting behind it.
    for (int s = 0; s < SLICES; s++) begin
      phase($sformatf("slice %0d: the last line of an epoch waits in a high entry", s));
      ahead = 11 + 4 * s;
      older_bank = (2 * s + 1) % BANKS;
      held_bank = (2 * s + 4) % BANKS;
      u_l1.mode[older_bank] = READY_HOLD;
      u_l1.mode[held_bank] = READY_HOLD;
      u_driver.pair_percent = 100;
      for (int n = 0; n < ahead; n++) u_driver.push_store(new_line(s, older_bank), random_data(), '1);
      u_driver.push_store(new_line(s, held_bank), random_data(), '1);
      u_driver.push_fence();
      u_driver.push_store(new_line((s + 1) % SLICES, older_bank), random_data(), '1);
      wait_cycles(40);
      u_l1.mode[older_bank] = READY_ALWAYS;
      wait_cycles(ahead + 40);
      oldest = (retire_epoch() + 3) % EPOCHS;
      u_reg.expect_value(REG_EPOCH, (32'h2 << 4) | (32'(retire_epoch()) << 2) | 32'(oldest), '1,
                         $sformatf("EPOCH_STATUS with slice %0d holding the last line of epoch %0d", s, oldest));
      u_reg.expect_value(REG_SLICE0 + 16'(4 * s), (32'h1 << (20 + oldest)) | (32'(retire_epoch()) << 16) | 32'h1, '1,
                         $sformatf("SLICE_STATUS%0d with the last line of epoch %0d held", s, oldest));
      u_l1.mode[held_bank] = READY_ALWAYS;
      wait_drained(300, "last line of an epoch");
    end

    phase("fences alone, with one store and with two stores");
    u_driver.pair_percent = 100;
    for (int n = 0; n < 40; n++) begin
      case (n % 4)
        0: u_driver.push_fence();
        1: begin
          u_driver.push_store(new_line($urandom_range(0, 3), random_bank()), random_data(), random_mask());
          u_driver.push_fence();
        end
        2: begin
          u_driver.push_store(new_line(0, random_bank()), random_data(), random_mask());
          u_driver.push_store(new_line(2, random_bank()), random_data(), random_mask());
          u_driver.push_fence();
        end
        default: begin
          held = new_line($urandom_range(0, 3), random_bank());
          u_driver.push_store(held, random_data(), random_mask());
          u_driver.push_fence();
          u_driver.push_store(held, random_data(), random_mask());
        end
      endcase
    end
    flush("fence forms");
    check_idle_status("after fences");

    phase("fences with older stores during retire stalls");
    for (int n = 0; n < 120; n++) begin
      int s;
      s = $urandom_range(0, SLICES - 1);
      u_driver.push_store(new_line(s, random_bank()), random_data(), random_mask());
      u_driver.push_store(new_line(s, random_bank()), random_data(), random_mask());
      if (n % 2 == 0) u_driver.push_fence();
    end
    flush("fences in stalls");

    phase("fences behind a full slice");
    all_banks(READY_HOLD);
    for (int n = 0; n < ENTRIES + 8; n++) begin
      u_driver.push_store(new_line(1, random_bank()), random_data(), '1);
      if (n % 5 == 4) u_driver.push_fence();
    end
    wait_cycles(120);
    for (int b = 0; b < BANKS; b++) begin
      u_l1.mode[b] = READY_ALWAYS;
      wait_cycles(15);
    end
    wait_drained(2000, "fences behind a full slice");

    phase("back-to-back fences while the oldest epoch waits for a busy bank");
    held = new_line(3, 6);
    u_l1.mode[6] = READY_HOLD;
    fences = u_driver.fence_transfers;
    u_driver.push_store(held, random_data(), '1);
    u_driver.push_fence();
    u_driver.push_store(new_line(0, 1), random_data(), '1);
    u_driver.push_store(new_line(1, 2), random_data(), random_mask());
    u_driver.push_fence();
    u_driver.push_fence();
    u_driver.push_store(new_line(2, 3), random_data(), '1);
    u_driver.push_fence();
    u_driver.push_fence();
    u_driver.push_store(new_line(2, 4), random_data(), '1);
    u_driver.push_fence();
    wait_cycles(150);
    if (u_driver.fence_transfers - fences != 3) begin
      fail($sformatf("%0d fences accepted with the oldest epoch blocked, expected 3", u_driver.fence_transfers - fences));
    end
    if (fence_ready !== 1'b0) fail("fence ready high with four epochs in use");
    if (retire0_ready !== 1'b1) fail("retire ready low while only the fence waits");
    oldest = (retire_epoch() + 1) % EPOCHS;
    u_reg.expect_value(REG_EPOCH, (32'h4 << 4) | (32'(retire_epoch()) << 2) | 32'(oldest), '1,
                       "EPOCH_STATUS with the oldest epoch blocked");
    u_reg.expect_value(REG_SLICE0 + 16'h000c, (32'h1 << (20 + oldest)) | (32'(retire_epoch()) << 16) | 32'h1,
                       '1, "SLICE_STATUS3 with one line held in the oldest epoch");
    start = u_l1.arrivals.size();
    u_l1.mode[6] = READY_ALWAYS;
    wait_drained(500, "blocked epoch");
    if (u_driver.fence_transfers - fences != 6) fail("fences not all accepted once the blocked epoch drained");
    check_idle_status("after the blocked epoch");

    phase("random fences and stores with busy banks");
    u_l1.ready_percent = 35;
    all_banks(READY_RANDOM);
    u_driver.pair_percent = 80;
    random_traffic(3000, 4, 12, 20);
    wait_drained(8000, "random fences");
    all_banks(READY_ALWAYS);
    flush("random fences");
    check_idle_status("after random fences");

    // An empty buffer has only the retire epoch in use, so three fences take the other
    // three at three edges in a row, alone or with stores, and a fourth waits for the
    // oldest to end.
    phase("three fences back to back into free epochs");
    for (int round = 0; round < 4; round++) begin
      wait_cycles(20);
      first_epoch = epoch;
      if (round % 2 == 0) begin
        repeat (4) u_driver.push_fence();
      end else begin
        u_driver.push_store(new_line(round % SLICES, random_bank()), random_data(), random_mask());
        u_driver.push_store(new_line((round + 1) % SLICES, random_bank()), random_data(), random_mask());
        u_driver.push_fence();
        u_driver.push_fence();
        u_driver.push_store(new_line((round + 2) % SLICES, random_bank()), random_data(), random_mask());
        u_driver.push_fence();
        u_driver.push_fence();
      end
      wait_drained(300, "back-to-back fences");
      for (int k = first_epoch + 2; k <= first_epoch + 3; k++) begin
        if (!epoch_open_cycle.exists(k) || !epoch_open_cycle.exists(k - 1)) begin
          fail($sformatf("fence %0d of three back to back not accepted", k - first_epoch));
        end else if (epoch_open_cycle[k] != epoch_open_cycle[k - 1] + 1) begin
          fail($sformatf("fence %0d of three back to back accepted %0d cycles after the one before, with epochs free",
                         k - first_epoch, epoch_open_cycle[k] - epoch_open_cycle[k - 1]));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // full buffer

  task automatic fill_slice(input int slice, input bit partial, output int accepted);
    longint count_before;
    int     quiet_cycles;
    count_before = u_driver.store_transfers;
    for (int n = 0; n < ENTRIES + 16; n++) begin
      u_driver.push_store(new_line(slice, random_bank()), random_data(),
                          partial ? 64'h00000000ffff0000 : '1);
    end

    // the ready must fall and stay low
    quiet_cycles = 0;
    for (int waited = 0; waited < 400 && quiet_cycles < 60; waited++) begin
      @(posedge clk);
      if (retire0_ready === 1'b1) quiet_cycles = 0;
      else quiet_cycles++;
    end
    accepted = int'(u_driver.store_transfers - count_before);
    if (quiet_cycles < 60) fail($sformatf("slice %0d: retire ready did not stay low with the slice full", slice));
    if (accepted > ENTRIES || accepted < ENTRIES - CREDIT_RESERVE + 1) begin
      fail($sformatf("slice %0d: %0d lines accepted with no drain, expected %0d to %0d", slice, accepted,
                     ENTRIES - CREDIT_RESERVE + 1, ENTRIES));
    end
  endtask

  task automatic test_full();
    int          accepted;
    longint      count_before;
    addr_t       open_line;
    power_on();
    learn_arrays();
    set_idle_close(1'b0);
    u_driver.pair_percent = 0;

    for (int s = 0; s < SLICES; s++) begin
      phase($sformatf("slice %0d full of %s lines while every bank is busy", s, (s % 2) ? "partial" : "full"));
      all_banks(READY_HOLD);
      fill_slice(s, s % 2, accepted);
      $display("  slice %0d took %0d lines before the ready fell", s, accepted);

      // every entry closed and pending in the retire epoch
      u_reg.expect_value(REG_SLICE0 + 16'(4 * s), (32'h1 << (20 + retire_epoch())) | (32'(retire_epoch()) << 16) | 32'(accepted),
                         '1, $sformatf("SLICE_STATUS%0d with the slice full", s));
      all_banks(READY_ALWAYS);
      flush("full slice");
    end

    phase("every slice full at once");
    u_driver.pair_percent = 100;
    all_banks(READY_HOLD);
    count_before = u_driver.store_transfers;
    for (int n = 0; n < 4 * ENTRIES + 16; n++) u_driver.push_store(new_line(n % SLICES, random_bank()), random_data(), '1);
    wait_cycles(200);
    if (u_driver.store_transfers - count_before > SLICES * ENTRIES) fail("more lines accepted than entries");
    if (retire0_ready !== 1'b0) fail("retire ready high with every slice full");
    for (int b = 0; b < BANKS; b++) begin
      u_l1.mode[b] = READY_ALWAYS;
      wait_cycles(5);
    end
    wait_drained(2000, "every slice full");

    phase("merges return their credit while the banks are busy");
    all_banks(READY_HOLD);
    u_driver.pair_percent = 0;
    // keep the free entries above the close threshold, so that the open line stays open
    for (int n = 0; n < ENTRIES - THRESHOLD_RESET - 4; n++) u_driver.push_store(new_line(2, random_bank()), random_data(), '1);
    open_line = new_line(2, 0);
    u_driver.push_store(open_line, random_data(), 64'h1);
    wait_cycles(40);
    count_before = u_driver.store_transfers;
    for (int n = 0; n < 200; n++) u_driver.push_store(open_line, random_data(), (random_mask() & 64'h00000000ffffffff) | 64'h2);
    wait_cycles(220);
    if (u_driver.store_transfers - count_before != 200) fail($sformatf("only %0d of 200 merging stores accepted", u_driver.store_transfers - count_before));
    all_banks(READY_ALWAYS);
    flush("merges in a busy buffer");

    phase("random traffic near full");
    u_l1.ready_percent = 15;
    all_banks(READY_RANDOM);
    u_driver.pair_percent = 100;
    random_traffic(2500, 12, 1, 10);
    wait_drained(12000, "near full");
    all_banks(READY_ALWAYS);
    flush("near full");

    drain_order_rounds(60);
  endtask

  // ------------------------------------------------------------------
  // L1 backpressure

  task automatic test_backpressure();
    int peak;
    power_on();
    learn_arrays();
    clear_counters();

    phase("banks lower ready while six writes are still free");
    all_banks(READY_FIFO);
    u_l1.fifo_drain_percent = 25;
    u_driver.pair_percent = 100;
    feed_workload(1500);
    wait_drained(6000, "bounded banks");

    phase("slow banks with fences and merges");
    u_l1.fifo_drain_percent = 8;
    random_traffic(2500, 6, 4, 20);
    wait_drained(12000, "slow banks");
    peak = 0;
    for (int b = 0; b < BANKS; b++) if (u_l1.fifo_peak[b] > peak) peak = u_l1.fifo_peak[b];
    $display("  deepest bank queue %0d of %0d", peak, 8);
    if (peak < 2) fail("the banks never filled, so backpressure went unchecked");
    all_banks(READY_ALWAYS);
    flush("backpressure");
    check_counters("backpressure");
  endtask

  // ------------------------------------------------------------------
  // parity

  // corrupt one entry of a held line and drain it
  task automatic corrupt_and_drain(input int slice, input int bank, input mask_t mask,
                                   input int byte_a, input bit [8:0] flip_a,
                                   input int byte_b, input bit [8:0] flip_b,
                                   input bit unused_bit, input string what);
    addr_t     addr;
    int        id;
    int        entry;
    bit [45:0] bits;
    phase(what);
    u_l1.mode[bank] = READY_HOLD;
    addr = new_line(slice, bank);
    u_driver.push_store(addr, random_data(), mask);
    u_driver.push_fence();
    wait_cycles(20);
    id = u_driver.last_transfer_id;
    if (stores[id].addr != addr || !stores[id].written) begin
      fail($sformatf("%s: the held line %h was never seen in the array", what, addr));
      u_l1.mode[bank] = READY_ALWAYS;
      wait_drained(200, what);
      return;
    end
    entry = stores[id].entry;

    // flip bits of one or two bytes
    for (int i = 0; i < 2; i++) begin
      int       k;
      bit [8:0] flip;
      k = (i == 0) ? byte_a : byte_b;
      flip = (i == 0) ? flip_a : flip_b;
      if (k < 0) continue;
      bits = '0;
      bits[9 * (k % BYTES_PER_WORD) +: 9] = flip;
      stb_sram_record_pkg::request_corruption(macro_path[slice][k / BYTES_PER_WORD], entry, bits);
      #0.01;
      if (stb_sram_record_pkg::corrupt_pending) fail($sformatf("%s: no macro took the corruption", what));
      corruption[addr][k] = flip;
    end
    if (unused_bit) begin
      bits = '0;
      bits[45] = 1'b1;
      stb_sram_record_pkg::request_corruption(macro_path[slice][3], entry, bits);
      #0.01;
    end
    wait_cycles(2);
    u_l1.mode[bank] = READY_ALWAYS;
    wait_drained(200, what);
  endtask

  task automatic expect_first_error(input int slice, input addr_t addr, input string what);
    u_reg.expect_value(REG_ERROR_STATUS, 32'h1 | (32'(slice) << 4), '1, {what, " FIRST_ERROR_STATUS"});
    u_reg.expect_value(REG_ERROR_LOW, addr[31:0], '1, {what, " FIRST_ERROR_ADDR_LO"});
    u_reg.expect_value(REG_ERROR_HIGH, 32'(addr[39:32]), '1, {what, " FIRST_ERROR_ADDR_HI"});
  endtask

  task automatic test_parity();
    addr_t first_addr;
    int    first_slice;
    power_on();
    learn_arrays();
    set_idle_close(1'b0);
    clear_counters();
    u_driver.pair_percent = 0;
    u_reg.expect_value(REG_ERROR_STATUS, 32'h0, '1, "FIRST_ERROR_STATUS before any error");

    // a data bit of a valid byte
    corrupt_and_drain(1, 3, '1, 7, 9'h001, -1, 9'h0, 1'b0, "data bit of a valid byte in slice 1");
    first_addr = stores[u_driver.last_transfer_id].addr;
    first_slice = 1;
    u_reg.expect_value(REG_PARITY, 32'h1, '1, "PARITY_ERROR_COUNT after one error");
    expect_first_error(first_slice, first_addr, "first error");

    // the parity bit itself
    corrupt_and_drain(2, 5, 64'h0f0f0f0f0f0f0f0f, 33, 9'h100, -1, 9'h0, 1'b0, "parity bit of a valid byte in slice 2");
    u_reg.expect_value(REG_PARITY, 32'h2, '1, "PARITY_ERROR_COUNT after two errors");
    expect_first_error(first_slice, first_addr, "first error kept");

    // two flips in one byte keep its parity
    corrupt_and_drain(3, 0, '1, 20, 9'h003, -1, 9'h0, 1'b0, "two data bits of one byte in slice 3");
    u_reg.expect_value(REG_PARITY, 32'h2, '1, "PARITY_ERROR_COUNT after an even flip");

    // an invalid byte and an unused bit are never checked
    corrupt_and_drain(0, 7, 64'hffffffff0000ffff, 20, 9'h004, -1, 9'h0, 1'b1, "invalid byte and unused bit in slice 0");
    u_reg.expect_value(REG_PARITY, 32'h2, '1, "PARITY_ERROR_COUNT after an invalid byte");

    // two words of one line, counted once
    corrupt_and_drain(1, 2, '1, 3, 9'h080, 62, 9'h010, 1'b0, "two words of one line in slice 1");
    u_reg.expect_value(REG_PARITY, 32'h3, '1, "PARITY_ERROR_COUNT after two words");

    // the last byte, in the short macro
    corrupt_and_drain(2, 1, '1, 63, 9'h040, -1, 9'h0, 1'b0, "last byte of a line in slice 2");
    u_reg.expect_value(REG_PARITY, 32'h4, '1, "PARITY_ERROR_COUNT after the last byte");
    expect_first_error(first_slice, first_addr, "first error still kept");

    phase("clear the first error and take the next one");
    u_reg.write(REG_ERROR_STATUS, 32'h1);
    u_reg.expect_value(REG_ERROR_STATUS, 32'h0, 32'h1, "FIRST_ERROR_STATUS valid after its clear");
    corrupt_and_drain(3, 4, '1, 50, 9'h020, -1, 9'h0, 1'b0, "data bit of a valid byte in slice 3");
    expect_first_error(3, stores[u_driver.last_transfer_id].addr, "second first error");
    u_reg.expect_value(REG_PARITY, 32'h5, '1, "PARITY_ERROR_COUNT after five errors");

    phase("error counter clear and disable");
    u_reg.write(REG_PARITY, 32'h5);
    parity_lines_counted = 0;
    u_reg.expect_value(REG_PARITY, 32'h0, '1, "PARITY_ERROR_COUNT after its clear");
    u_reg.write(REG_CONTROL, 32'h0);
    corrupt_and_drain(0, 6, '1, 11, 9'h001, -1, 9'h0, 1'b0, "data bit with counters stopped");
    u_reg.expect_value(REG_PARITY, 32'h0, '1, "PARITY_ERROR_COUNT with counters stopped");
    u_reg.write(REG_CONTROL, 32'h2);
    flush("parity end");
  endtask

  // ------------------------------------------------------------------
  // registers

  task automatic expect_drain_between(input int id, input int earliest, input int latest, input string what);
    int waited;
    waited = 0;
    while (!stores[id].drained && waited <= latest) begin
      @(posedge clk);
      waited++;
    end
    if (!stores[id].drained) fail($sformatf("%s: line not drained %0d cycles after its store", what, latest));
    else if (waited < earliest) fail($sformatf("%s: line drained after %0d cycles, before %0d", what, waited, earliest));
  endtask

  task automatic expect_held(input int id, input int cycles, input string what);
    wait_cycles(cycles);
    if (stores[id].drained) fail($sformatf("%s: line drained though it should stay open", what));
  endtask

  // one open line per entry below the close threshold, in every slice
  task automatic open_lines(output int first, output int last);
    first = stores.size();
    u_driver.pair_percent = 100;
    for (int n = 0; n < ENTRIES - CREDIT_RESERVE - 1; n++) begin
      for (int s = 0; s < SLICES; s++) begin
        u_driver.push_store(new_line(s, random_bank()), random_data(), (random_mask() & 64'h7fffffffffffffff) | 64'h1);
      end
    end
    while (u_driver.queue.size() > 0) @(posedge clk);
    @(posedge clk);
    last = stores.size();
  endtask

  // every line of a range reaches the L1 inside a window after its store
  task automatic expect_lines_between(input int first, input int last, input int earliest, input int latest,
                                      input string what);
    int     waited;
    bit     all_drained;
    longint latency;
    longint shortest;
    longint longest;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      all_drained = 1'b1;
      for (int id = first; id < last; id++) if (!stores[id].drained) all_drained = 1'b0;
    end while (!all_drained && waited < latest + 20);
    shortest = NEVER;
    longest = 0;
    for (int id = first; id < last; id++) begin
      if (!stores[id].drained) begin
        fail($sformatf("%s: line %h (slice %0d) not drained %0d cycles after its store", what, stores[id].addr,
                       slice_of(stores[id].addr), latest));
        continue;
      end
      latency = stores[id].drain_cycle - stores[id].cycle;
      if (latency < shortest) shortest = latency;
      if (latency > longest) longest = latency;
      if (latency < earliest || latency > latest) begin
        fail($sformatf("%s: line %h (slice %0d) drained %0d cycles after its store, expected %0d to %0d", what,
                       stores[id].addr, slice_of(stores[id].addr), latency, earliest, latest));
      end
    end
    $display("  %s: %0d lines drained %0d to %0d cycles after their stores", what, last - first, shortest, longest);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] values[$];
    logic [REG_ADDR_W-1:0] unmapped[$];
    int          id;
    longint      saved_stores;
    longint      saved_lines;
    int          first;
    int          last;
    power_on();

    phase("reset values");
    check_reset_values("after power-on");
    learn_arrays();
    u_reg.expect_value(REG_STORES, 32'h4, '1, "STORE_COUNT after four stores");
    u_reg.expect_value(REG_DRAINS, 32'h4, '1, "DRAIN_COUNT after four lines");
    u_reg.expect_value(REG_MERGES, 32'h0, '1, "MERGE_COUNT after four lines");

    phase("read and write the configuration registers");
    values = {32'h0, 32'hffffffff, 32'h5a5a5a5a, 32'ha5a5a5a5, 32'h00000001, 32'h00000002};
    foreach (values[i]) begin
      u_reg.write(REG_CONTROL, values[i]);
      u_reg.expect_value(REG_CONTROL, values[i] & CONTROL_FIELDS, '1, "CONTROL");
      u_reg.write(REG_THRESHOLD, values[i]);
      u_reg.expect_value(REG_THRESHOLD, values[i] & THRESHOLD_FIELDS, '1, "CLOSE_THRESHOLD");
      u_reg.write(REG_TIMEOUT, values[i]);
      u_reg.expect_value(REG_TIMEOUT, values[i] & TIMEOUT_FIELDS, '1, "IDLE_TIMEOUT");
    end
    u_reg.write(REG_CONTROL, CONTROL_RESET);
    u_reg.write(REG_THRESHOLD, THRESHOLD_RESET);
    u_reg.write(REG_TIMEOUT, TIMEOUT_RESET);

    phase("read-only registers ignore writes");
    u_reg.write(REG_ID, 32'h0);
    u_reg.expect_value(REG_ID, ID_VALUE, '1, "ID after a write");
    u_reg.write(REG_EPOCH, 32'h7f);
    u_reg.write(REG_ERROR_LOW, 32'hffffffff);
    u_reg.write(REG_ERROR_HIGH, 32'hff);
    for (int s = 0; s < SLICES; s++) u_reg.write(REG_SLICE0 + 16'(4 * s), 32'hffffffff);
    check_idle_status("after writes to status");
    u_reg.expect_value(REG_ERROR_LOW, 32'h0, '1, "FIRST_ERROR_ADDR_LO after a write");
    u_reg.expect_value(REG_ERROR_HIGH, 32'h0, '1, "FIRST_ERROR_ADDR_HI after a write");
    u_reg.write(REG_ERROR_STATUS, 32'hffffffff);
    u_reg.expect_value(REG_ERROR_STATUS, 32'h0, '1, "FIRST_ERROR_STATUS after a write");

    phase("unmapped addresses read zero and ignore writes");
    u_reg.write(REG_THRESHOLD, 32'h11);
    u_reg.write(REG_TIMEOUT, 32'h22);
    unmapped = {16'h0014, 16'h0018, 16'h001c, 16'h0030, 16'h003c, 16'h005c, 16'h0060, 16'h0080,
                16'h0104, 16'h1004, 16'h1008, 16'h100c, 16'h4040, 16'h8000, 16'hfffc,
                16'h0001, 16'h0002, 16'h0005, 16'h0007, 16'h0009, 16'h000e, 16'h0042, 16'h004f, 16'h0053};
    foreach (unmapped[i]) begin
      u_reg.write(unmapped[i], (i % 2) ? 32'h0 : 32'hffffffff);
      u_reg.expect_value(unmapped[i], 32'h0, '1, $sformatf("unmapped %h", unmapped[i]));
    end
    u_reg.expect_value(REG_CONTROL, CONTROL_RESET, '1, "CONTROL after unmapped writes");
    u_reg.expect_value(REG_THRESHOLD, 32'h11, '1, "CLOSE_THRESHOLD after unmapped writes");
    u_reg.expect_value(REG_TIMEOUT, 32'h22, '1, "IDLE_TIMEOUT after unmapped writes");
    u_reg.expect_value(REG_ID, ID_VALUE, '1, "ID after unmapped writes");
    u_reg.write(REG_THRESHOLD, THRESHOLD_RESET);
    u_reg.write(REG_TIMEOUT, TIMEOUT_RESET);

    phase("counters count, stop and clear");
    set_idle_close(1'b0);
    clear_counters();
    u_driver.pair_percent = 100;
    random_traffic(300, 2, 3, 30);
    wait_drained(3000, "counted traffic");
    flush("counted traffic");
    check_counters("counting");
    u_reg.write(REG_CONTROL, 32'h0);
    order_check = 1'b1;
    saved_stores = stores_counted;
    saved_lines = lines_counted;
    random_traffic(100, 2, 3, 30);
    wait_drained(3000, "uncounted traffic");
    flush("uncounted traffic");
    stores_counted = saved_stores;
    lines_counted = saved_lines;
    check_counters("stopped");
    u_reg.write(REG_CONTROL, 32'h2);
    u_reg.write(REG_STORES, 32'h12345678);
    stores_counted = 0;
    u_reg.expect_value(REG_STORES, 32'h0, '1, "STORE_COUNT after its clear");
    u_reg.write(REG_DRAINS, 32'h0);
    lines_counted = 0;
    u_reg.expect_value(REG_DRAINS, 32'h0, '1, "DRAIN_COUNT after its clear");
    u_reg.write(REG_MERGES, 32'h1);
    u_reg.expect_value(REG_MERGES, 32'h0, '1, "MERGE_COUNT after its clear");

    phase("slice and epoch status with lines held");
    u_l1.mode[2] = READY_HOLD;
    for (int n = 0; n < 3; n++) u_driver.push_store(new_line(1, 2), random_data(), '1);
    for (int n = 0; n < 2; n++) u_driver.push_store(new_line(1, 2), random_data(), 64'hff);
    wait_cycles(30);
    u_reg.expect_value(REG_SLICE0 + 16'h4, (32'(retire_epoch()) << 16) | (32'h1 << (20 + retire_epoch())) | (32'd2 << 8) | 32'd5,
                       '1, "SLICE_STATUS1 with five lines, two open");
    u_driver.push_fence();
    wait_cycles(30);
    u_reg.expect_value(REG_SLICE0 + 16'h4, (32'(retire_epoch()) << 16) | (32'h1 << (20 + (retire_epoch() + 3) % 4)) | 32'd5,
                       '1, "SLICE_STATUS1 after the fence");
    u_reg.expect_value(REG_SLICE0, 32'(retire_epoch()) << 16, '1, "SLICE_STATUS0 empty after the fence");
    u_reg.expect_value(REG_EPOCH, (32'h2 << 4) | (32'(retire_epoch()) << 2) | 32'((retire_epoch() + 3) % 4),
                       '1, "EPOCH_STATUS with one epoch held");
    u_l1.mode[2] = READY_ALWAYS;
    wait_drained(200, "held lines");
    check_idle_status("after held lines");

    phase("idle close after the configured ticks");
    u_reg.write(REG_TIMEOUT, 32'h2);
    set_idle_close(1'b1);
    u_driver.push_store(new_line(0, 4), random_data(), 64'hf0);
    wait_cycles(1);
    while (u_driver.queue.size() > 0) @(posedge clk);
    expect_drain_between(u_driver.last_transfer_id, 14, 48, "idle timeout 2");
    u_reg.write(REG_TIMEOUT, 32'h5);
    u_driver.push_store(new_line(3, 1), random_data(), 64'hf000);
    while (u_driver.queue.size() > 0) @(posedge clk);
    expect_drain_between(u_driver.last_transfer_id, 62, 96, "idle timeout 5");
    u_reg.write(REG_TIMEOUT, 32'h0);
    u_driver.push_store(new_line(2, 0), random_data(), 64'hf00);
    while (u_driver.queue.size() > 0) @(posedge clk);
    expect_held(u_driver.last_transfer_id, 400, "idle timeout 0");
    flush("idle timeout 0");
    u_reg.write(REG_TIMEOUT, 32'h1);
    set_idle_close(1'b0);
    u_driver.push_store(new_line(1, 3), random_data(), 64'hf00);
    while (u_driver.queue.size() > 0) @(posedge clk);
    expect_held(u_driver.last_transfer_id, 200, "idle close disabled");
    flush("idle close disabled");
    u_reg.write(REG_TIMEOUT, TIMEOUT_RESET);

    // An entry closes 16(T - 1) + 2 to 16T + 1 cycles after its lookup, which ends three
    // edges after the transfer, and reaches the L1 eight or more edges after it closes.
    phase("idle close of every entry below the close floor, each line timed");
    u_reg.write(REG_THRESHOLD, 32'd0);
    u_reg.write(REG_TIMEOUT, 32'd6);
    set_idle_close(1'b1);
    open_lines(first, last);
    expect_lines_between(first, last, 3 + 16 * 5 + 2 + 8, 3 + 16 * 6 + 1 + 30, "idle timeout 6");

    // run the tick counts to their top with idle close off, then close every line at once
    phase("idle ticks saturate while idle close is off");
    u_reg.write(REG_TIMEOUT, 32'd200);
    u_reg.write(REG_CONTROL, 32'h2);
    order_check = 1'b0;
    open_lines(first, last);
    wait_cycles(16 * 262);
    for (int id = first; id < last; id++) begin
      if (stores[id].drained) fail($sformatf("idle close off: line %h drained", stores[id].addr));
    end
    u_reg.write(REG_CONTROL, 32'h3);
    expect_lines_between(first, last, 0, int'(cycle - stores[first].cycle) + 100, "saturated ticks");
    flush("saturated ticks");
    set_idle_close(1'b0);
    u_reg.write(REG_THRESHOLD, THRESHOLD_RESET);
    u_reg.write(REG_TIMEOUT, TIMEOUT_RESET);

    phase("close threshold and its floor");
    u_reg.write(REG_THRESHOLD, 32'd31);
    u_driver.push_store(new_line(2, 5), random_data(), 64'hf0000);
    while (u_driver.queue.size() > 0) @(posedge clk);
    expect_drain_between(u_driver.last_transfer_id, 0, 40, "threshold 31");
    u_reg.write(REG_THRESHOLD, 32'd0);
    u_driver.push_store(new_line(2, 6), random_data(), 64'hf0000);
    while (u_driver.queue.size() > 0) @(posedge clk);
    id = u_driver.last_transfer_id;
    expect_held(id, 150, "threshold 0");
    u_reg.write(REG_THRESHOLD, 32'd2);
    u_driver.pair_percent = 0;
    for (int n = 0; n < ENTRIES - CREDIT_RESERVE - 1; n++) u_driver.push_store(new_line(2, random_bank()), random_data(), 64'h3);
    while (u_driver.queue.size() > 0) @(posedge clk);
    expect_drain_between(id, 0, 60, "threshold 2 taken as 4");
    u_reg.write(REG_THRESHOLD, THRESHOLD_RESET);
    flush("threshold");
    order_check = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // resets

  // background traffic that keeps the ports busy
  bit traffic_on = 1'b0;

  task automatic background_traffic();
    while (traffic_on) begin
      if (u_driver.queue.size() < 16) random_traffic(8, 3, 3, 20);
      @(posedge clk);
    end
  endtask

  // one register access with a reset started at a chosen time
  typedef enum int { RESET_CORE, RESET_REGISTER, RESET_BOTH } reset_kind_t;

  task automatic reset_during_access(input reset_kind_t kind, input bit write, input bit on_register_clock,
                                     input int edges, input logic [31:0] value, output logic [31:0] rdata,
                                     output realtime ack_time, output realtime release_time);
    logic [31:0] data;
    fork
      begin
        if (write) u_reg.write(REG_TIMEOUT, value);
        else u_reg.read(REG_THRESHOLD, data);
      end
      begin

        // fall 50 ps before the chosen edge after the request
        wait (u_reg.busy && reg_req === 1'b1);
        if (on_register_clock) begin
          repeat (edges) @(posedge reg_clk);
          #(reg_period_ns - 0.05);
        end else begin
          repeat (edges) @(posedge clk);
          #(period_ns - 0.05);
        end
        case (kind)
          RESET_CORE:     core_reset();
          RESET_REGISTER: register_reset();
          default:        both_reset();
        endcase
      end
    join
    rdata = data;
    ack_time = u_reg.ack_time;
    release_time = (kind == RESET_REGISTER) ? reg_release_time : core_release_time;
  endtask

  // sweep a reset over every cycle of a register transfer
  task automatic reset_sweep(input reset_kind_t kind, input string name);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] threshold;
    logic [31:0] expected;
    realtime     ack_time;
    realtime     release_time;
    bit          on_register_clock;
    int          steps;
    int          early;
    int          late;

    threshold = 32'd12;
    for (int pass = 0; pass < 2; pass++) begin
      on_register_clock = (pass == 1);
      steps = on_register_clock ? 12 : 48;
      phase($sformatf("%s reset just before each %s edge of a configuration write", name,
                      on_register_clock ? "register clock" : "clock"));
      early = 0;
      late = 0;
      for (int k = 0; k < steps; k++) begin
        value = 32'h40 + k;
        u_reg.write(REG_THRESHOLD, threshold);
        u_reg.write(REG_TIMEOUT, 32'h3);
        reset_during_access(kind, 1'b1, on_register_clock, k, value, data, ack_time, release_time);
        if (kind != RESET_REGISTER) wait_ready(60);
        if (ack_time < release_time) early++;
        else late++;

        // a write acknowledged before the core reset ended was cleared by it
        if (kind == RESET_REGISTER) expected = value;
        else expected = (ack_time < release_time) ? TIMEOUT_RESET : value;
        u_reg.expect_value(REG_TIMEOUT, expected, '1, $sformatf("%s write sweep %0d IDLE_TIMEOUT", name, k));
        u_reg.expect_value(REG_THRESHOLD, (kind == RESET_REGISTER) ? threshold : THRESHOLD_RESET, '1,
                           $sformatf("%s write sweep %0d CLOSE_THRESHOLD", name, k));
        u_reg.expect_value(REG_CONTROL, CONTROL_RESET, '1, $sformatf("%s write sweep %0d CONTROL", name, k));
      end
      $display("  %0d writes acknowledged before the reset ended, %0d after it", early, late);

      phase($sformatf("%s reset just before each %s edge of a read", name,
                      on_register_clock ? "register clock" : "second clock"));
      for (int k = 0; k < steps; k += on_register_clock ? 1 : 2) begin
        u_reg.write(REG_THRESHOLD, threshold);
        reset_during_access(kind, 1'b0, on_register_clock, k, 32'h0, data, ack_time, release_time);
        if (kind != RESET_REGISTER) wait_ready(60);
        if (kind == RESET_REGISTER) expected = threshold;
        else expected = (ack_time < release_time) ? threshold : THRESHOLD_RESET;
        if (data !== expected) begin
          fail($sformatf("%s read sweep %0d: CLOSE_THRESHOLD read %h, expected %h (acknowledged %s the reset ended)", name, k,
                         data, expected, (ack_time < release_time) ? "before" : "after"));
        end
      end
    end
  endtask

  // an access in the first register cycle after a reset
  task automatic first_access_after(input reset_kind_t kind, input string name);
    logic [31:0] data;
    phase($sformatf("register access in the first cycle after the %s reset", name));
    for (int n = 0; n < 4; n++) begin
      fork
        case (kind)
          RESET_CORE:     core_reset();
          RESET_REGISTER: register_reset();
          default:        both_reset();
        endcase
        begin
          if (kind == RESET_REGISTER) @(posedge reg_rst_n);
          else @(posedge rst_n);
          if (n % 2 == 0) begin
            u_reg.read(REG_ID, data);
            if (data !== ID_VALUE) fail($sformatf("ID read %h in the first cycle after the %s reset", data, name));
          end else begin
            u_reg.write(REG_TIMEOUT, 32'h17);
            u_reg.expect_value(REG_TIMEOUT, 32'h17, '1, $sformatf("IDLE_TIMEOUT written first after the %s reset", name));
          end
        end
      join
      if (kind != RESET_REGISTER) wait_ready(60);
      wait_cycles($urandom_range(3, 40));
    end
  endtask

  // a reset while the master still holds the request of an acknowledged read
  // The master lowers reg_req some cycles after the acknowledge, which may fall while the
  // bridge repeats the held read after the reset. Its next accesses must each get their own
  // acknowledge and data, in either order of write and read.
  task automatic reset_in_hold(input reset_kind_t kind, input string name);
    logic [31:0] data;
    logic [31:0] threshold;
    logic [31:0] timeout;
    bit          holding;
    int          errors_before;
    string       failed;
    string       accesses;
    for (int order = 0; order < 2; order++) begin
      accesses = (order == 0) ? "a write and two reads" : "a read, a write and a read";
      phase($sformatf("%s reset while reg_req is held after a read is acknowledged, then %s", name, accesses));
      failed = "";
      for (int hold = 8; hold <= 16; hold++) begin
        errors_before = errors;

        // values that no other register holds
        threshold = 32'(hold + 24);
        timeout = 32'(hold + 48 + 16 * order);
        u_reg.write(REG_THRESHOLD, threshold);
        u_reg.write(REG_TIMEOUT, timeout);
        if (kind != RESET_REGISTER) timeout = TIMEOUT_RESET;

        // start the reset 0.6 ns after the edge at which reg_ack rises
        holding = 1'b1;
        fork
          begin
            u_reg.read_held(REG_ID, hold, data);
            holding = 1'b0;
          end
          begin
            @(posedge reg_ack);
            #0.6;
            case (kind)
              RESET_CORE:     core_reset();
              RESET_REGISTER: register_reset();
              default:        both_reset();
            endcase
          end

          // the repeated read may be acknowledged again while the request is still held
          while (holding) begin
            @(posedge reg_clk);
            if (reg_ack === 1'b1 && reg_rdata !== ID_VALUE) begin
              fail($sformatf("%s hold %0d: held read of ID acknowledged with %h", name, hold, reg_rdata));
            end
          end
        join
        if (data !== ID_VALUE) fail($sformatf("%s hold %0d: ID read %h before the reset", name, hold, data));

        if (order == 1) u_reg.expect_value(REG_TIMEOUT, timeout, '1, $sformatf("%s hold %0d IDLE_TIMEOUT first", name, hold));
        u_reg.write(REG_THRESHOLD, 32'd21);
        u_reg.expect_value(REG_THRESHOLD, 32'd21, '1, $sformatf("%s hold %0d CLOSE_THRESHOLD written", name, hold));
        if (order == 0) u_reg.expect_value(REG_TIMEOUT, timeout, '1, $sformatf("%s hold %0d IDLE_TIMEOUT", name, hold));
        if (kind != RESET_REGISTER) wait_ready(60);
        if (errors != errors_before) failed = {failed, $sformatf(" %0d", hold)};
      end
      if (failed == "") $display("  every hold from 8 to 16 cycles passed");
      else $display("  holds that failed, in cycles:%s", failed);
    end
    u_reg.write(REG_THRESHOLD, THRESHOLD_RESET);
    u_reg.write(REG_TIMEOUT, TIMEOUT_RESET);
  endtask

  // a reset while the master still holds the request of an acknowledged write
  // The block repeats a write still held at the fifth register clock edge after the reset
  // ends, so the written value survives a core reset. The master lets go 0 to 6 cycles
  // after that edge, before and after the repeat completes, or waits for its acknowledge.
  task automatic write_held_over_reset(input reset_kind_t kind, input string name);
    logic [31:0] value;
    logic [31:0] threshold;
    logic [31:0] expected_threshold;
    logic [31:0] data;
    realtime     release_ns;
    int          repeat_edge;
    int          errors_before;
    string       failed;
    string       release_rule;
    for (int wait_repeat = 1; wait_repeat >= 0; wait_repeat--) begin
      if (wait_repeat) release_rule = "held until the repeat is acknowledged";
      else release_rule = "lowered 0 to 6 cycles after the fifth edge";
      phase($sformatf("%s reset while reg_req is held after a write is acknowledged, %s", name, release_rule));
      failed = "";
      for (int extra = 0; extra <= 6; extra++) begin
        errors_before = errors;

        // values that differ from the reset values and from every other pass
        value = 32'h80 + 32'(8 * wait_repeat + extra);
        threshold = 32'h20 + 32'(8 * wait_repeat + extra);
        u_reg.write(REG_THRESHOLD, threshold);
        expected_threshold = (kind == RESET_REGISTER) ? threshold : THRESHOLD_RESET;

        // start the reset 0.6 ns after the acknowledge edge
        // The master takes the release at the next edge, the fifth after the reset at the
        // earliest, and lowers reg_req just after it.
        fork
          u_reg.write_held(REG_TIMEOUT, value, wait_repeat);
          begin
            @(posedge reg_ack);
            #0.6;
            case (kind)
              RESET_CORE:     core_reset();
              RESET_REGISTER: register_reset();
              default:        both_reset();
            endcase
            release_ns = $realtime;
            repeat (4 + extra) @(posedge reg_clk);
            #0.1;
            u_reg.release_request = 1'b1;
          end
        join

        // The master samples reg_ack one edge after the block raises it. The bound is eight
        // cycles from the first edge after the reset, plus the four allowed after a reset.
        if (u_reg.repeat_ack_time > 0) begin
          repeat_edge = $rtoi((u_reg.repeat_ack_time - release_ns) / reg_period_ns);
          if (repeat_edge > 13) begin
            fail($sformatf("%s hold %0d: repeated write acknowledged at the register clock edge %0d after the reset ended",
                           name, extra, repeat_edge));
          end
        end else begin
          repeat_edge = -1;
        end
        if (kind != RESET_REGISTER) wait_ready(60);

        // the next accesses get their own data, and the write was made again
        u_reg.read(REG_THRESHOLD, data);
        if (data !== expected_threshold) begin
          fail($sformatf("%s hold %0d: CLOSE_THRESHOLD read %h after the held write, expected %h", name, extra,
                         data, expected_threshold));
        end
        u_reg.expect_value(REG_TIMEOUT, value, '1, $sformatf("%s hold %0d IDLE_TIMEOUT held over the reset", name, extra));
        $display("  released %0d cycles after the fifth edge, repeat acknowledged %s", extra,
                 (repeat_edge < 0) ? "never" : $sformatf("at edge %0d", repeat_edge));
        if (errors != errors_before) failed = {failed, $sformatf(" %0d", extra)};
      end
      if (failed != "") $display("  releases that failed, in cycles after the fifth edge:%s", failed);
    end
    u_reg.write(REG_THRESHOLD, THRESHOLD_RESET);
    u_reg.write(REG_TIMEOUT, TIMEOUT_RESET);
  endtask

  // resets at random times in traffic
  task automatic reset_in_traffic(input reset_kind_t kind, input string name, input int count);
    phase($sformatf("%s reset in mid-traffic from a random state", name));
    u_driver.pair_percent = 80;
    for (int n = 0; n < count; n++) begin

      // a random state: random configuration, random traffic and bank readiness
      u_reg.write(REG_CONTROL, 32'($urandom_range(0, 3)));
      u_reg.write(REG_THRESHOLD, 32'($urandom_range(0, 63)));
      u_reg.write(REG_TIMEOUT, 32'($urandom_range(0, 8)));
      u_l1.ready_percent = $urandom_range(10, 90);
      all_banks(READY_RANDOM);
      order_check = 1'b0;
      traffic_on = 1'b1;
      fork
        background_traffic();
        begin
          wait_cycles($urandom_range(30, 300));
          #($urandom_range(0, 999) * period_ns / 1000.0);
          $display("  reset with %0d stores in the buffer and %0d queued", pending_stores(), u_driver.queue.size());
          case (kind)
            RESET_CORE:     core_reset();
            RESET_REGISTER: register_reset();
            default:        both_reset(n * 10.0);
          endcase

          // the store queue keeps presenting from the first cycle after the reset
          wait_cycles($urandom_range(20, 200));
          traffic_on = 1'b0;
        end
      join
      all_banks(READY_ALWAYS);
      u_reg.write(REG_CONTROL, 32'h3);
      u_driver.push_fence();
      wait_drained(6000, $sformatf("%s reset in traffic", name));
      if (kind != RESET_REGISTER) begin
        clear_counts();
        u_reg.write(REG_STORES, 32'h0);
        u_reg.write(REG_DRAINS, 32'h0);
        u_reg.write(REG_MERGES, 32'h0);
      end
    end
  endtask

  task automatic test_reset(input reset_kind_t kind);
    string name;
    name = (kind == RESET_CORE) ? "core" : (kind == RESET_REGISTER) ? "register" : "core and register";
    power_on();
    learn_arrays();

    // register values survive a register reset alone
    if (kind == RESET_REGISTER) begin
      phase("configuration and traffic through a register reset");
      u_reg.write(REG_THRESHOLD, 32'd13);
      u_reg.write(REG_TIMEOUT, 32'd7);
      set_idle_close(1'b0);
      clear_counters();
      u_driver.pair_percent = 100;
      random_traffic(400, 3, 3, 20);
      repeat (3) begin
        wait_cycles($urandom_range(20, 60));
        #($urandom_range(0, 999) * period_ns / 1000.0);
        register_reset();
      end
      wait_drained(4000, "traffic through register resets");
      flush("traffic through register resets");
      u_reg.expect_value(REG_THRESHOLD, 32'd13, '1, "CLOSE_THRESHOLD after register resets");
      u_reg.expect_value(REG_TIMEOUT, 32'd7, '1, "IDLE_TIMEOUT after register resets");
      u_reg.expect_value(REG_CONTROL, 32'h2, '1, "CONTROL after register resets");
      check_counters("after register resets");
      u_reg.write(REG_CONTROL, CONTROL_RESET);
    end else begin
      phase($sformatf("every register returns to its reset value after a %s reset", name));
      u_reg.write(REG_CONTROL, 32'h0);
      u_reg.write(REG_THRESHOLD, 32'd40);
      u_reg.write(REG_TIMEOUT, 32'd99);
      u_driver.pair_percent = 100;
      random_traffic(200, 3, 3, 20);
      wait_cycles(100);

      // hold the store queue so that the counters stay at zero for the check
      u_driver.enable = 1'b0;
      if (kind == RESET_CORE) core_reset();
      else both_reset();
      wait_ready(60);
      check_reset_values($sformatf("after the %s reset", name));
      u_driver.enable = 1'b1;
      wait_drained(3000, "traffic after a reset");
      flush("traffic after a reset");
      check_idle_status($sformatf("after the %s reset", name));
    end

    reset_in_traffic(kind, name, 4);
    reset_sweep(kind, name);
    reset_in_hold(kind, name);
    write_held_over_reset(kind, name);
    first_access_after(kind, name);

    phase("traffic after the resets");
    all_banks(READY_ALWAYS);
    set_idle_close(1'b0);
    u_driver.pair_percent = 100;
    random_traffic(300, 3, 3, 20);
    wait_drained(3000, "final traffic");
    flush("final traffic");
  endtask

  // ------------------------------------------------------------------
  // run selection

  realtime watchdog_ns = 200000.0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("trace_line=%h", trace_addr)) trace_on = 1'b1;
    $display("[cycle 0] run %s, clock %0.3f ns, register clock %0.3f ns", test_name, period_ns, reg_period_ns);
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "merge":          test_merge();
      "conflict":       test_conflict();
      "fence":          test_fence();
      "full":           test_full();
      "backpressure":   test_backpressure();
      "parity":         test_parity();
      "registers":      test_registers();
      "reset_core":     test_reset(RESET_CORE);
      "reset_register": test_reset(RESET_REGISTER);
      "reset_both":     test_reset(RESET_BOTH);
      default:          fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    wait_cycles(10);
    if (pending_stores() > 0) fail($sformatf("%0d accepted stores never reached the L1", pending_stores()));
    $display("[cycle %0d] %0d stores, %0d lines, %0d array writes, largest retire latency %0d", cycle,
             stores_total, lines_total, u_arrays.array_writes, retire_latency_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns)) $display("[cycle 0] watchdog at %0.0f ns", watchdog_ns);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL (watchdog, %0d errors)", errors);
    $error("run %s stopped by the watchdog", test_name);
    $finish;
  end

endmodule
