// Lookup input register

module stb_slice_input
  import stb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // lanes from the issue register
  input  logic              lookup0_valid,
  input  logic [ADDR_W-1:0] lookup0_addr,
  input  logic [DATA_W-1:0] lookup0_data,
  input  logic [MASK_W-1:0] lookup0_mask,
  input  logic              lookup1_valid,
  input  logic [ADDR_W-1:0] lookup1_addr,
  input  logic [DATA_W-1:0] lookup1_data,
  input  logic [MASK_W-1:0] lookup1_mask,
  input  logic              lookup_fence,

  // registered line
  output logic [1:0]        lane_valid,
  output logic              line_fence,
  output logic [ADDR_W-1:0] line_addr,
  output logic [DATA_W-1:0] line_data,
  output logic [MASK_W-1:0] line_mask
);

  logic              any_valid;
  logic              line_clk;
  logic [ADDR_W-1:0] merged_addr;
  logic [DATA_W-1:0] merged_data;
  logic [MASK_W-1:0] merged_mask;

  // register lane and fence valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      line_fence <= 1'b0;
    end else begin
      lane_valid <= {lookup1_valid, lookup0_valid};
      line_fence <= lookup_fence;
    end
  end

  // Merge the two lanes here, because both lanes valid in one cycle always carry the
  // same line. The lookup then compares and updates one line per cycle.
  assign merged_addr = lookup0_valid ? lookup0_addr : lookup1_addr;

  always_comb begin
    for (int k = 0; k < MASK_W; k++) begin
      merged_mask[k] = (lookup0_valid & lookup0_mask[k]) | (lookup1_valid & lookup1_mask[k]);
      merged_data[8*k +: 8] = (lookup1_valid & lookup1_mask[k]) ? lookup1_data[8*k +: 8]
                                                                : lookup0_data[8*k +: 8];
    end
  end

  // load the line only with a store
  assign any_valid = lookup0_valid | lookup1_valid;

  stb_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (any_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_addr <= merged_addr;
    line_data <= merged_data;
    line_mask <= merged_mask;
  end

endmodule
