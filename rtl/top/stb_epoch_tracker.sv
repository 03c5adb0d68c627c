// Epoch tracker

module stb_epoch_tracker
  import stb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           fence_accept,
  input  logic [SLICES-1:0][EPOCH_W-1:0] slice_epoch,
  input  logic [SLICES-1:0][EPOCHS-1:0]  epoch_pending,
  output logic [EPOCH_W-1:0]             drain_epoch,
  output logic [EPOCH_W-1:0]             retire_epoch,
  output logic [2:0]                     epochs_in_use,
  output logic                           free_after_fence,
  output logic                           free_without_fence,
  output logic [SLICES-1:0][EPOCH_W-1:0] slice_epoch_seen,
  output logic [SLICES-1:0][EPOCHS-1:0]  epoch_pending_seen
);

  logic               all_passed;
  logic               none_pending;
  logic               advance;
  logic [EPOCH_W-1:0] distance;

  // register the slice epoch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_epoch_seen   <= '0;
      epoch_pending_seen <= '0;
    end else begin
      slice_epoch_seen   <= slice_epoch;
      epoch_pending_seen <= epoch_pending;
    end
  end

  // test the drain epoch in every slice
  always_comb begin
    all_passed   = 1'b1;
    none_pending = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_epoch_seen[s] == drain_epoch) begin
        all_passed = 1'b0;
      end
      if (epoch_pending_seen[s][drain_epoch]) begin
        none_pending = 1'b0;
      end
    end
  end

  // A slice registers its epoch and its pending bits from one entry state, so a slice
  // seen past the drain epoch already shows every entry of that epoch it holds.
  assign advance = all_passed && none_pending;

  // advance drain and retire epochs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_epoch  <= '0;
      retire_epoch <= '0;
    end else begin
      drain_epoch  <= drain_epoch + EPOCH_W'(advance);
      retire_epoch <= retire_epoch + EPOCH_W'(fence_accept);
    end
  end

  // find a free epoch for the next fence
  // The fence accepted this cycle enters late, so both outcomes are ready before it.
  assign distance           = retire_epoch - drain_epoch - EPOCH_W'(advance);
  assign free_without_fence = distance != EPOCH_W'(EPOCHS - 1);
  assign free_after_fence   = distance != EPOCH_W'(EPOCHS - 2);

  assign epochs_in_use = 3'(EPOCH_W'(retire_epoch - drain_epoch)) + 3'd1;

endmodule
