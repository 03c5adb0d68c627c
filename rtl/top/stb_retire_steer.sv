// Retire steering and issue

module stb_retire_steer
  import stb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // retire and fence ports
  input  logic                    retire0_valid,
  input  logic [ADDR_W-1:0]       retire0_addr,
  input  logic [DATA_W-1:0]       retire0_data,
  input  logic [MASK_W-1:0]       retire0_mask,
  input  logic                    retire1_valid,
  input  logic [ADDR_W-1:0]       retire1_addr,
  input  logic [DATA_W-1:0]       retire1_data,
  input  logic [MASK_W-1:0]       retire1_mask,
  input  logic                    fence_valid,
  output logic                    retire_ready,
  output logic                    fence_ready,

  // credits, epochs and reset
  input  logic                    slices_up,
  input  logic [SLICES-1:0]       reserve_if_spent,
  input  logic [SLICES-1:0]       reserve_if_unspent,
  output logic [SLICES-1:0]       spend,
  input  logic                    free_after_fence,
  input  logic                    free_without_fence,
  output logic                    fence_accept,
  output logic [1:0]              stores_accepted,

  // issue register
  output logic [1:0][SLICES-1:0]  lane_valid,
  output logic [ADDR_W-1:0]       lane0_addr,
  output logic [DATA_W-1:0]       lane0_data,
  output logic [MASK_W-1:0]       lane0_mask,
  output logic [ADDR_W-1:0]       lane1_addr,
  output logic [DATA_W-1:0]       lane1_data,
  output logic [MASK_W-1:0]       lane1_mask,
  output logic                    lookup_fence
);

  logic                   ready_q;
  logic                   fence_ready_q;

  logic                   input0_valid;
  logic                   input1_valid;
  logic                   input_fence;
  logic                   input0_clk;
  logic                   input1_clk;
  logic [ADDR_W-1:0]      input0_addr;
  logic [DATA_W-1:0]      input0_data;
  logic [MASK_W-1:0]      input0_mask;
  logic [ADDR_W-1:0]      input1_addr;
  logic [DATA_W-1:0]      input1_data;
  logic [MASK_W-1:0]      input1_mask;

  logic                   hold_valid;
  logic                   held_fence;
  logic                   hold_load;
  logic                   hold_clk;
  logic [ADDR_W-1:0]      hold_addr;
  logic [DATA_W-1:0]      hold_data;
  logic [MASK_W-1:0]      hold_mask;

  logic [ADDR_W-1:0]      source1_addr;
  logic [DATA_W-1:0]      source1_data;
  logic [MASK_W-1:0]      source1_mask;
  logic [1:0]             slice0;
  logic [1:0]             slice1;
  logic                   same_line;
  logic                   lane1_older;
  logic                   first_valid;
  logic                   second_valid;
  logic                   compatible;
  logic                   second_issue;
  logic                   lane0_issue;
  logic                   lane1_issue;
  logic [1:0][SLICES-1:0] lane_valid_next;

  logic                   input0_left;
  logic                   input1_left;
  logic                   hold_left;
  logic                   stores_left;
  logic                   held_token;
  logic                   input_token;
  logic                   input_fence_left;
  logic                   held_fence_left;
  logic                   leftover;
  logic                   reserve_kept;
  logic                   ready_next;
  logic                   lane0_clk;
  logic                   lane1_clk;

  assign retire_ready = ready_q;
  assign fence_ready  = fence_ready_q;
  assign fence_accept = fence_valid && fence_ready_q;

  // retire input registers
  stb_clock_gate u_input0_gate (
    .clk         (clk),
    .enable      (retire0_valid && ready_q),
    .test_enable (scan_en),
    .gated_clk   (input0_clk)
  );

  stb_clock_gate u_input1_gate (
    .clk         (clk),
    .enable      (retire1_valid && ready_q),
    .test_enable (scan_en),
    .gated_clk   (input1_clk)
  );

  always_ff @(posedge input0_clk) begin
    input0_addr <= retire0_addr;
    input0_data <= retire0_data;
    input0_mask <= retire0_mask;
  end

  always_ff @(posedge input1_clk) begin
    input1_addr <= retire1_addr;
    input1_data <= retire1_data;
    input1_mask <= retire1_mask;
  end

  // choose the lane 1 source
  // Lane 0 only ever carries the port 0 register. A port 1 store left over while the
  // ready was high moves to the hold register and leaves on lane 1, ahead of the next pair.
  assign source1_addr = hold_valid ? hold_addr : input1_addr;
  assign source1_data = hold_valid ? hold_data : input1_data;
  assign source1_mask = hold_valid ? hold_mask : input1_mask;

  // decode slices and compare lines
  // Both compares run in parallel so that the wide source select stays off the issue path.
  assign slice0    = input0_addr[7:6];
  assign slice1    = source1_addr[7:6];
  assign same_line = hold_valid ? input0_addr == hold_addr : input0_addr == input1_addr;

  // order the two candidates
  assign lane1_older  = hold_valid || !input0_valid;
  assign first_valid  = lane1_older ? (hold_valid || input1_valid) : input0_valid;
  assign second_valid = lane1_older ? (hold_valid && input0_valid) : input1_valid;

  // issue the younger store only beside the older one
  // Two stores share a slice only when they carry one line and lane 1 holds the younger,
  // and no store passes a held fence.
  assign compatible   = slice0 != slice1 || (same_line && !lane1_older);
  assign second_issue = second_valid && compatible && !held_fence;
  assign lane0_issue  = lane1_older ? second_issue : input0_valid;
  assign lane1_issue  = lane1_older ? first_valid : second_issue;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      lane_valid_next[0][s] = lane0_issue && slice0 == 2'(s);
      lane_valid_next[1][s] = lane1_issue && slice1 == 2'(s);
      spend[s]              = lane_valid_next[0][s] || lane_valid_next[1][s];
    end
  end

  // find what is left over
  assign input0_left      = input0_valid && !lane0_issue;
  assign input1_left      = input1_valid && !(lane1_issue && !hold_valid);
  assign hold_left        = hold_valid && !lane1_issue;
  assign stores_left      = input0_left || input1_left || hold_left;
  assign held_token       = held_fence && !hold_left;
  assign input_token      = input_fence && !held_fence && !stores_left;
  assign input_fence_left = input_fence && !input_token;
  assign held_fence_left  = held_fence && !held_token;
  assign leftover         = stores_left || input_fence_left || held_fence_left;

  // keep leftovers in place while the ready is low
  // With the ready high the input registers reload at this edge, so a leftover moves
  // to the hold register instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input0_valid <= 1'b0;
      input1_valid <= 1'b0;
      input_fence  <= 1'b0;
      hold_valid   <= 1'b0;
      held_fence   <= 1'b0;
    end else if (ready_q) begin
      input0_valid <= retire0_valid;
      input1_valid <= retire1_valid;
      input_fence  <= fence_accept;
      hold_valid   <= input1_left;
      held_fence   <= input_fence_left;
    end else begin
      input0_valid <= input0_left;
      input1_valid <= input1_left;
      input_fence  <= input_fence_left;
      hold_valid   <= hold_left;
      held_fence   <= held_fence_left;
    end
  end

  // hold register
  assign hold_load = ready_q && input1_left;

  stb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= input1_addr;
    hold_data <= input1_data;
    hold_mask <= input1_mask;
  end

  // issue register
  stb_clock_gate u_lane0_gate (
    .clk         (clk),
    .enable      (lane0_issue),
    .test_enable (scan_en),
    .gated_clk   (lane0_clk)
  );

  stb_clock_gate u_lane1_gate (
    .clk         (clk),
    .enable      (lane1_issue),
    .test_enable (scan_en),
    .gated_clk   (lane1_clk)
  );

  always_ff @(posedge lane0_clk) begin
    lane0_addr <= input0_addr;
    lane0_data <= input0_data;
    lane0_mask <= input0_mask;
  end

  always_ff @(posedge lane1_clk) begin
    lane1_addr <= source1_addr;
    lane1_data <= source1_data;
    lane1_mask <= source1_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid   <= '0;
      lookup_fence <= 1'b0;
    end else begin
      lane_valid   <= lane_valid_next;
      lookup_fence <= held_token || input_token;
    end
  end

  // compute the readies for the next cycle
  // A slice keeps the reserve when its count after this cycle's spend is at least
  // CREDIT_RESERVE, which covers the pairs that can still transfer before the ready falls.
  always_comb begin
    reserve_kept = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (!(spend[s] ? reserve_if_spent[s] : reserve_if_unspent[s])) begin
        reserve_kept = 1'b0;
      end
    end
  end

  assign ready_next = slices_up && !leftover && reserve_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q         <= 1'b0;
      fence_ready_q   <= 1'b0;
      stores_accepted <= '0;
    end else begin
      ready_q         <= ready_next;
      fence_ready_q   <= ready_next && (fence_accept ? free_after_fence : free_without_fence);
      stores_accepted <= {retire1_valid, retire0_valid} & {2{ready_q}};
    end
  end

  // check the issue stage bounds
  hold_always_issues: assert property (@(posedge clk) disable iff (!rst_n) !hold_left);
  empty_under_ready: assert property (@(posedge clk) disable iff (!rst_n)
    ready_q |-> !input0_left && !hold_valid && !held_fence);
  held_fence_with_hold: assert property (@(posedge clk) disable iff (!rst_n) held_fence |-> hold_valid);

endmodule
