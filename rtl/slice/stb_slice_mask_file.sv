// Byte mask register file

module stb_slice_mask_file
  import stb_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,

  // lookup update
  input  logic                           line_valid,
  input  logic [MASK_W-1:0]              line_mask,
  input  logic [ENTRIES-1:0]             free,
  input  logic [ENTRIES-1:0]             hit,
  output logic [ENTRIES-1:0]             full,

  // drain read
  input  logic [ENTRIES-1:0]             read_select,
  output logic [MASK_W-1:0]              read_mask
);

  logic [ENTRIES-1:0][MASK_W-1:0] entry_mask;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              update;
    logic              entry_clk;
    logic [MASK_W-1:0] next_mask;
    logic [MASK_W-1:0] stored_mask;

    // A free entry starts from the line's own mask, a hit entry accumulates it.
    assign update    = (line_valid & free[e]) | hit[e];
    assign next_mask = (entry_mask[e] & {MASK_W{~free[e]}}) | line_mask;

    // test the updated mask for a full line
    assign full[e] = &next_mask;

    stb_clock_gate u_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_mask <= next_mask;
    end

    assign entry_mask[e] = stored_mask;
  end

  // read the draining entry
  always_comb begin
    read_mask = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_mask = read_mask | (entry_mask[e] & {MASK_W{read_select[e]}});
    end
  end

endmodule
