// Entry age matrix

module stb_slice_age_matrix
  import stb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // entry offered for allocation
  input  logic [ENTRIES-1:0] load_row,

  // selection
  input  logic [ENTRIES-1:0] open,
  input  logic [ENTRIES-1:0] ready,
  output logic [ENTRIES-1:0] oldest_open,
  output logic [ENTRIES-1:0] ready_first,
  output logic [ENTRIES-1:0] ready_second,
  output logic [ENTRIES-1:0] ready_third
);

  localparam int LEAVES = 1 << $clog2(ENTRIES);

  // older[e][j] is set when entry j is older than entry e
  logic [ENTRIES-1:0] older [ENTRIES];

  // Only the lower triangle is stored, because older[b][a] is the complement of
  // older[a][b] for every pair of valid entries. An allocated entry becomes younger
  // than every other entry, and a pair with an invalid entry is set again when that
  // entry is allocated.
  for (genvar a = 0; a < ENTRIES; a++) begin : g_row
    assign older[a][a] = 1'b0;

    for (genvar b = 0; b < a; b++) begin : g_column
      logic b_older;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          b_older <= 1'b0;
        end else if (load_row[a]) begin
          b_older <= 1'b1;
        end else if (load_row[b]) begin
          b_older <= 1'b0;
        end
      end

      assign older[a][b] = b_older;
      assign older[b][a] = ~b_older;
    end
  end

  // combine two saturating counts in thermometer code (at least one, two, three)
  function automatic logic [2:0] add_counts(input logic [2:0] left, input logic [2:0] right);
    logic [2:0] sum;
    sum[0] = left[0] | right[0];
    sum[1] = left[1] | right[1] | (left[0] & right[0]);
    sum[2] = left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]);
    return sum;
  endfunction

  // count set bits up to three with a balanced tree
  function automatic logic [2:0] count_to_three(input logic [ENTRIES-1:0] bits);
    logic [2:0] node [2*LEAVES-1];
    for (int i = 0; i < LEAVES; i++) begin
      node[LEAVES-1+i] = (i < ENTRIES) ? {2'b00, bits[i]} : 3'b000;
    end
    for (int i = LEAVES - 2; i >= 0; i--) begin
      node[i] = add_counts(node[2*i+1], node[2*i+2]);
    end
    return node[0];
  endfunction

  // rank each entry among older open and older ready entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_rank
    logic [2:0] older_ready;

    assign oldest_open[e] = open[e] & ~|(open & older[e]);

    assign older_ready     = count_to_three(ready & older[e]);
    assign ready_first[e]  = ready[e] & ~older_ready[0];
    assign ready_second[e] = ready[e] & older_ready[0] & ~older_ready[1];
    assign ready_third[e]  = ready[e] & older_ready[1] & ~older_ready[2];
  end

endmodule
