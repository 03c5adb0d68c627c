// Drain request and grant

module stb_slice_drain_request
  import stb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // ranked ready entries
  input  logic [ENTRIES-1:0]       ready_first,
  input  logic [ENTRIES-1:0]       ready_second,
  input  logic [ENTRIES-1:0]       ready_third,
  input  logic [ENTRIES-1:0][2:0]  entry_bank,

  // request and grant
  output logic [1:0]               drain_req_valid,
  output logic [ENTRY_W-1:0]       drain_req_entry0,
  output logic [ENTRY_W-1:0]       drain_req_entry1,
  output logic [2:0]               drain_req_bank0,
  output logic [2:0]               drain_req_bank1,
  input  logic [1:0]               drain_grant,

  // array read and entry release
  output logic                     read_enable,
  output logic [ENTRY_W-1:0]       read_address,
  output logic [ENTRIES-1:0]       freed,
  output logic                     credit_free,
  output logic                     drain_started,
  output logic [ENTRIES-1:0]       drain_select
);

  logic [2:0][ENTRIES-1:0] rank;
  logic [2:0]              candidate_valid;
  logic [2:0][ENTRY_W-1:0] candidate_entry;
  logic [2:0][2:0]         candidate_bank;
  logic [1:0]              candidate_granted;
  logic                    skip_first;
  logic                    skip_second;
  logic [ENTRY_W-1:0]      presented_entry0;
  logic [ENTRY_W-1:0]      presented_entry1;
  logic [ENTRIES-1:0]      presented_select0;
  logic [ENTRIES-1:0]      presented_select1;
  logic [ENTRY_W-1:0]      drain_entry;

  assign rank[0] = ready_first;
  assign rank[1] = ready_second;
  assign rank[2] = ready_third;

  // encode the three oldest ready entries
  for (genvar c = 0; c < 3; c++) begin : g_candidate
    stb_slice_encode u_encode (
      .onehot (rank[c]),
      .any    (candidate_valid[c]),
      .index  (candidate_entry[c])
    );

    always_comb begin
      candidate_bank[c] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        candidate_bank[c] = candidate_bank[c] | (entry_bank[e] & {3{rank[c][e]}});
      end
    end
  end

  // keep the request that the arbiter sees in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      presented_entry0 <= '0;
      presented_entry1 <= '0;
    end else begin
      presented_entry0 <= drain_req_entry0;
      presented_entry1 <= drain_req_entry1;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      presented_select0[e] = presented_entry0 == ENTRY_W'(e);
      presented_select1[e] = presented_entry1 == ENTRY_W'(e);
    end
  end

  // The ranking has not yet seen the grant that arrives in this cycle. Drop the
  // granted entry from the three candidates late, so that drain_grant only drives
  // the final selection. The candidates are compared one-hot, beside their encoders.
  // The third candidate is never dropped, because it is only used when one of the
  // first two is.
  for (genvar c = 0; c < 2; c++) begin : g_granted
    logic same_as_entry0;
    logic same_as_entry1;

    assign same_as_entry0       = |(rank[c] & presented_select0);
    assign same_as_entry1       = |(rank[c] & presented_select1);
    assign candidate_granted[c] = (drain_grant[0] & same_as_entry0) | (drain_grant[1] & same_as_entry1);
  end

  assign skip_first  = candidate_granted[0];
  assign skip_second = candidate_granted[0] | candidate_granted[1];

  // register the next request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req_valid  <= '0;
      drain_req_entry0 <= '0;
      drain_req_entry1 <= '0;
      drain_req_bank0  <= '0;
      drain_req_bank1  <= '0;
    end else begin
      drain_req_valid[0] <= skip_first ? candidate_valid[1] : candidate_valid[0];
      drain_req_entry0   <= skip_first ? candidate_entry[1] : candidate_entry[0];
      drain_req_bank0    <= skip_first ? candidate_bank[1] : candidate_bank[0];
      drain_req_valid[1] <= skip_second ? candidate_valid[2] : candidate_valid[1];
      drain_req_entry1   <= skip_second ? candidate_entry[2] : candidate_entry[1];
      drain_req_bank1    <= skip_second ? candidate_bank[2] : candidate_bank[1];
    end
  end

  // read the granted entry and free it at the end of this cycle
  assign read_enable  = drain_grant[0] | drain_grant[1];
  assign read_address = drain_grant[1] ? presented_entry1 : presented_entry0;
  assign freed        = ({ENTRIES{drain_grant[0]}} & presented_select0)
                      | ({ENTRIES{drain_grant[1]}} & presented_select1);

  // start the drain pipeline and return the freed entry's credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_started <= 1'b0;
      drain_entry   <= '0;
    end else begin
      drain_started <= read_enable;
      drain_entry   <= read_address;
    end
  end

  assign credit_free = drain_started;

  // The freed entry's address and mask are read in the next cycle. Neither can be
  // overwritten by then, because the free entry for that cycle's lookup was chosen
  // while this entry was still valid. The select is left ungated, because only a
  // started drain loads what it reads.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      drain_select[e] = drain_entry == ENTRY_W'(e);
    end
  end

endmodule
