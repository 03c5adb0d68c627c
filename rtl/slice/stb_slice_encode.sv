// One-hot entry encoder

module stb_slice_encode
  import stb_pkg::*;
(
  input  logic [ENTRIES-1:0] onehot,
  output logic               any,
  output logic [ENTRY_W-1:0] index
);

  assign any = |onehot;

  // Each index bit is the OR of the entries that have it set.
  always_comb begin
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index = index | (ENTRY_W'(e) & {ENTRY_W{onehot[e]}});
    end
  end

endmodule
