// L1 bank crossbar and output register

module stb_l1_output
  import stb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          slices_up,
  input  logic [SLICES-1:0]             select,
  input  logic [SLICES-1:0]             drain_valid,
  input  logic [SLICES-1:0][ADDR_W-1:0] drain_addr,
  input  logic [SLICES-1:0][DATA_W-1:0] drain_data,
  input  logic [SLICES-1:0][MASK_W-1:0] drain_mask,
  input  logic [SLICES-1:0][CHECK_W-1:0] drain_check,
  output logic                          l1_valid,
  output logic [ADDR_W-1:0]             l1_addr,
  output logic [DATA_W-1:0]             l1_data,
  output logic [MASK_W-1:0]             l1_mask,
  output logic [CHECK_W-1:0]            l1_check
);

  logic                 line_valid;
  logic [ADDR_W-1:0]    line_addr;
  logic [DATA_W-1:0]    line_data;
  logic [MASK_W-1:0]    line_mask;
  logic [CHECK_W-1:0]   line_check;
  logic                 line_clk;

  // select the slice granted this bank
  always_comb begin
    line_valid = 1'b0;
    line_addr  = '0;
    line_data  = '0;
    line_mask  = '0;
    line_check = '0;
    for (int s = 0; s < SLICES; s++) begin
      line_valid = line_valid | (select[s] & drain_valid[s]);
      line_addr  = line_addr | ({ADDR_W{select[s]}} & drain_addr[s]);
      line_data  = line_data | ({DATA_W{select[s]}} & drain_data[s]);
      line_mask  = line_mask | ({MASK_W{select[s]}} & drain_mask[s]);
      line_check = line_check | ({CHECK_W{select[s]}} & drain_check[s]);
    end
  end

  // hold the valid low until every slice is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= line_valid && slices_up;
    end
  end

  // load the line only with a grant
  stb_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (|select),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    l1_addr  <= line_addr;
    l1_data  <= line_data;
    l1_mask  <= line_mask;
    l1_check <= line_check;
  end

endmodule
