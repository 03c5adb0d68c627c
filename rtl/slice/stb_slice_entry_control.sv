// Entry state and close policy

module stb_slice_entry_control
  import stb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // lookup
  input  logic [1:0]                lane_valid,
  input  logic                      line_fence,
  input  logic [ENTRIES-1:0]        addr_match,
  input  logic [ENTRIES-1:0]        full,
  output logic                      line_valid,
  output logic [ENTRIES-1:0]        free,
  output logic [ENTRIES-1:0]        hit,
  output logic [ENTRY_W-1:0]        write_entry,

  // age order
  input  logic [ENTRIES-1:0]        oldest_open,
  output logic [ENTRIES-1:0]        open,
  output logic [ENTRIES-1:0]        ready,

  // drain
  input  logic [EPOCH_W-1:0]        drain_epoch,
  input  logic [ENTRIES-1:0]        freed,

  // configuration
  input  logic [5:0]                cfg_close_threshold,
  input  logic [7:0]                cfg_idle_timeout,
  input  logic                      cfg_idle_enable,

  // credits, events and status
  output logic                      credit_merge,
  output logic [1:0]                event_merge,
  output logic [EPOCH_W-1:0]        slice_epoch,
  output logic [EPOCHS-1:0]         epoch_pending,
  output logic [COUNT_W-1:0]        valid_count,
  output logic [COUNT_W-1:0]        open_count
);

  localparam logic [5:0]         RESERVE     = 6'(CREDIT_RESERVE);
  localparam logic [6:0]         ENTRY_COUNT = 7'(ENTRIES);
  localparam logic [COUNT_W-1:0] RESET_LIMIT = COUNT_W'(ENTRIES - CREDIT_RESERVE);

  logic [ENTRIES-1:0]               valid;
  logic [ENTRIES-1:0][EPOCH_W-1:0]  entry_epoch;
  logic [ENTRIES-1:0][7:0]          idle_ticks;
  logic [ENTRIES-1:0]               written;
  logic [ENTRIES-1:0]               new_entry;
  logic [ENTRIES-1:0]               expired;
  logic [ENTRIES-1:0]               close;
  logic [ENTRIES-1:0]               free_candidates;
  logic                             free_valid;
  logic [ENTRY_W-1:0]               free_index;
  logic [ENTRY_W:0]                 next_free;
  logic                             hit_any;
  logic [ENTRY_W-1:0]               hit_index;
  logic                             allocate;
  logic [EPOCH_W-1:0]               current_epoch;
  logic [EPOCH_W-1:0]               drain_epoch_q;
  logic [5:0]                       threshold_q;
  logic [5:0]                       effective_threshold;
  logic [COUNT_W-1:0]               close_limit;
  logic [COUNT_W-1:0]               next_limit;
  logic [COUNT_W-1:0]               occupancy;
  logic                             close_pressure;
  logic [7:0]                       timeout_q;
  logic                             idle_enable_q;
  logic                             idle_active;
  logic [3:0]                       tick_count;
  logic                             tick;
  logic [EPOCHS-1:0]                pending;

  // find the lowest set bit with a balanced tree
  localparam int LEAVES = 1 << $clog2(ENTRIES);

  function automatic logic [ENTRY_W:0] first_set(input logic [ENTRIES-1:0] bits);
    logic [ENTRY_W:0] node [2*LEAVES-1];
    for (int i = 0; i < LEAVES; i++) begin
      node[LEAVES-1+i] = (i < ENTRIES) ? {bits[i], ENTRY_W'(i)} : '0;
    end
    for (int i = LEAVES - 2; i >= 0; i--) begin
      node[i] = node[2*i+1][ENTRY_W] ? node[2*i+1] : node[2*i+2];
    end
    return node[0];
  endfunction

  // register configuration and drain epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_q   <= '0;
      timeout_q     <= '0;
      idle_enable_q <= 1'b0;
      close_limit   <= RESET_LIMIT;
      drain_epoch_q <= '0;
    end else begin
      threshold_q   <= cfg_close_threshold;
      timeout_q     <= cfg_idle_timeout;
      idle_enable_q <= cfg_idle_enable;
      close_limit   <= next_limit;
      drain_epoch_q <= drain_epoch;
    end
  end

  // Close when the free entries fall to max(threshold, reserve), that is when the
  // valid entries reach ENTRIES minus that figure.
  assign effective_threshold = (threshold_q < RESERVE) ? RESERVE : threshold_q;

  always_comb begin
    if ({1'b0, effective_threshold} >= ENTRY_COUNT) begin
      next_limit = '0;
    end else begin
      next_limit = COUNT_W'(ENTRY_COUNT - {1'b0, effective_threshold});
    end
  end

  // tick every 16 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 4'd1;
    end
  end

  assign tick        = &tick_count;
  assign idle_active = idle_enable_q & (|timeout_q);

  // merge or allocate (an open entry is always valid)
  assign line_valid = |lane_valid;
  assign hit        = {ENTRIES{line_valid}} & open & addr_match;
  assign allocate   = line_valid & ~hit_any;
  assign new_entry  = {ENTRIES{allocate}} & free;
  assign written    = hit | ({ENTRIES{line_valid}} & free);

  stb_slice_encode u_hit_encode (
    .onehot (hit),
    .any    (hit_any),
    .index  (hit_index)
  );

  assign write_entry = hit_any ? hit_index : free_index;

  // close full, fenced, oldest and idle entries
  // An entry offered for allocation still holds the idle ticks of its last occupant,
  // so only an entry that is already open can expire.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_close
    assign expired[e] = idle_active & open[e] & (idle_ticks[e] >= timeout_q);
    assign close[e]   = line_fence
                      | (written[e] & full[e])
                      | (close_pressure & oldest_open[e])
                      | expired[e];
  end

  // Readiness needs no write-pending or granted bit. The array write lands on the
  // edge after the lookup, the earliest read of a closed line comes three edges
  // later, and a granted entry is freed on the edge that ends its grant cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      open  <= '0;
      ready <= '0;
    end else begin
      valid <= (valid | new_entry) & ~freed;
      open  <= (open | new_entry) & ~close;
      for (int e = 0; e < ENTRIES; e++) begin
        ready[e] <= valid[e] & ~open[e] & (entry_epoch[e] == drain_epoch_q) & ~freed[e];
      end
    end
  end

  // keep each entry's epoch and idle time
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_epoch[e] <= '0;
      end else if (line_valid & free[e]) begin
        entry_epoch[e] <= current_epoch;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        idle_ticks[e] <= '0;
      end else if (written[e]) begin
        idle_ticks[e] <= '0;
      end else if (tick & ~&idle_ticks[e]) begin
        idle_ticks[e] <= idle_ticks[e] + 8'd1;
      end
    end
  end

  // Choose the next free entry one cycle ahead. The entry offered now is left out,
  // so a lookup that allocates it hands over to a different one.
  assign free_candidates = ~valid & ~free;
  assign next_free       = first_set(free_candidates);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else if (allocate | ~free_valid) begin
      free_valid <= next_free[ENTRY_W];
      free_index <= next_free[ENTRY_W-1:0];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free[e] = free_valid & (free_index == ENTRY_W'(e));
    end
  end

  // advance the slice epoch after the fence's lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_epoch <= '0;
    end else if (line_fence) begin
      current_epoch <= current_epoch + 2'd1;
    end
  end

  // count entries and raise close pressure
  assign occupancy = COUNT_W'($countones(valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_count    <= '0;
      open_count     <= '0;
      close_pressure <= 1'b0;
    end else begin
      valid_count    <= occupancy;
      open_count     <= COUNT_W'($countones(open));
      close_pressure <= occupancy >= close_limit;
    end
  end

  // Register the slice epoch together with the pending epochs of the same state, so
  // that a slice epoch past e is never seen before the last line of e is pending.
  always_comb begin
    for (int k = 0; k < EPOCHS; k++) begin
      pending[k] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        pending[k] = pending[k] | (valid[e] & (entry_epoch[e] == EPOCH_W'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_epoch   <= '0;
      epoch_pending <= '0;
    end else begin
      slice_epoch   <= current_epoch;
      epoch_pending <= pending;
    end
  end

  // return merge credits and report merges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_merge <= 1'b0;
      event_merge  <= '0;
    end else begin
      credit_merge <= line_valid & hit_any;
      event_merge  <= {lane_valid[1] & (hit_any | lane_valid[0]), lane_valid[0] & hit_any};
    end
  end

endmodule
