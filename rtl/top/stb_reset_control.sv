// Reset control

module stb_reset_control
  import stb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_clk,
  input  logic              reg_rst_n,
  input  logic              scan_mode,
  output logic              core_rst_n,
  output logic              register_rst_n,
  output logic              core_up_at_register,
  output logic              register_up_at_core,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              slices_up
);

  logic reset_stage;

  // synchronize each domain reset
  stb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  stb_reset_sync u_register_reset_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (register_rst_n)
  );

  // view each reset from the other clock
  // Both edges pass the two flops, so neither reset reaches the other domain's logic
  // between its clock edges.
  stb_sync u_core_view (
    .clk   (reg_clk),
    .rst_n (register_rst_n),
    .d     (core_rst_n),
    .q     (core_up_at_register)
  );

  stb_sync u_register_view (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (register_rst_n),
    .q     (register_up_at_core)
  );

  // pipeline the slice reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_stage <= 1'b0;
    end else begin
      reset_stage <= 1'b1;
    end
  end

  // keep one flop beside each slice
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slice_rst_n <= '0;
    end else begin
      slice_rst_n <= {SLICES{reset_stage}};
    end
  end

  // mark every slice out of reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slices_up <= 1'b0;
    end else begin
      slices_up <= &slice_rst_n;
    end
  end

endmodule
