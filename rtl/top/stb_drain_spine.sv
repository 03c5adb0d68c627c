// Drain spine register

module stb_drain_spine
  import stb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               drain_valid,
  input  logic [ADDR_W-1:0]  drain_addr,
  input  logic [DATA_W-1:0]  drain_data,
  input  logic [MASK_W-1:0]  drain_mask,
  input  logic [CHECK_W-1:0] drain_check,
  output logic               spine_valid,
  output logic [ADDR_W-1:0]  spine_addr,
  output logic [DATA_W-1:0]  spine_data,
  output logic [MASK_W-1:0]  spine_mask,
  output logic [CHECK_W-1:0] spine_check
);

  logic line_clk;

  // valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= drain_valid;
    end
  end

  // load the line only while a slice drives one
  stb_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (drain_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    spine_addr  <= drain_addr;
    spine_data  <= drain_data;
    spine_mask  <= drain_mask;
    spine_check <= drain_check;
  end

endmodule
