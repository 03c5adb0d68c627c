// Drain bank arbiter

module stb_bank_arbiter
  import stb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // slice requests
  input  logic [SLICES-1:0][1:0]               request_valid,
  input  logic [SLICES-1:0][ENTRY_W-1:0]       request_entry0,
  input  logic [SLICES-1:0][ENTRY_W-1:0]       request_entry1,
  input  logic [SLICES-1:0][2:0]               request_bank0,
  input  logic [SLICES-1:0][2:0]               request_bank1,

  // bank readies, late in the cycle
  input  logic [BANKS-1:0]                     bank_ready,

  // grants
  output logic [SLICES-1:0][1:0]               drain_grant,
  output logic [BANKS-1:0][SLICES-1:0]         crossbar_select
);

  // Grant register plus the cycles of the slice drain pipeline and the spine register,
  // so the select reaches the crossbar in the cycle in which the granted line leaves the
  // spine register.
  localparam int HISTORY = 5;

  logic [SLICES-1:0]                          previous_valid;
  logic [SLICES-1:0][ENTRY_W-1:0]             previous_entry;
  logic [SLICES-1:0]                          take_second;
  logic [BANKS-1:0][SLICES-1:0]               first_request;
  logic [BANKS-1:0][SLICES-1:0]               second_request;
  logic [BANKS-1:0][SLICES-1:0][SLICES-1:0]   higher;
  logic [SLICES-1:0][ENTRY_W-1:0]             offer_entry;
  logic [BANKS-1:0][SLICES-1:0]               bank_request;
  logic [BANKS-1:0][SLICES-1:0]               pick;
  logic [BANKS-1:0][1:0]                      last_granted;
  logic [BANKS-1:0][1:0]                      pick_index;
  logic [BANKS-1:0][SLICES-1:0]               bank_grant;
  logic [SLICES-1:0]                          slice_granted;
  logic [SLICES-1:0][1:0]                     candidate_grant;
  logic [HISTORY-1:0][BANKS-1:0][SLICES-1:0]  grant_history;

  // decode both candidates by bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        first_request[b][s]  = request_valid[s][0] && request_bank0[s] == 3'(b);
        second_request[b][s] = request_valid[s][1] && request_bank1[s] == 3'(b);
      end
    end
  end

  // skip the line granted in the previous cycle
  // The entry compare runs beside the bank decode, so it only steers the final select.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      take_second[s] = previous_valid[s] && request_entry0[s] == previous_entry[s];
      offer_entry[s] = take_second[s] ? request_entry1[s] : request_entry0[s];
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        bank_request[b][s] = take_second[s] ? second_request[b][s] : first_request[b][s];
      end
    end
  end

  // rotate priority per bank
  // The slice after the last one granted has the highest priority. The masks come from
  // the registered pointer, ahead of the requests.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        higher[b][s] = '0;
        for (int step = 1; step < SLICES; step++) begin
          if (2'(s) == 2'(last_granted[b] + 2'(step))) begin
            for (int ahead = 1; ahead < step; ahead++) begin
              higher[b][s][2'(last_granted[b] + 2'(ahead))] = 1'b1;
            end
          end
        end
        if (2'(s) == last_granted[b]) begin
          higher[b][s]    = '1;
          higher[b][s][s] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        pick[b][s] = bank_request[b][s] && !(|(bank_request[b] & higher[b][s]));
      end
      pick_index[b] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (pick[b][s]) begin
          pick_index[b] = 2'(s);
        end
      end
    end
  end

  // gate by bank ready last
  // l1_bank ready arrives 415 ps into the cycle, so it enters only at the final AND
  // ahead of the grant flops.
  always_comb begin
    candidate_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_grant[b] = pick[b] & {SLICES{bank_ready[b]}};
      for (int s = 0; s < SLICES; s++) begin
        candidate_grant[s][0] = candidate_grant[s][0] | (pick[b][s] & !take_second[s] & bank_ready[b]);
        candidate_grant[s][1] = candidate_grant[s][1] | (pick[b][s] & take_second[s] & bank_ready[b]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_granted[s] = |candidate_grant[s];
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_grant    <= '0;
      previous_valid <= '0;
      previous_entry <= '0;
    end else begin
      drain_grant    <= candidate_grant;
      previous_valid <= slice_granted;
      previous_entry <= offer_entry;
    end
  end

  // move the lowest priority to the granted slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_granted <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (|bank_grant[b]) begin
          last_granted[b] <= pick_index[b];
        end
      end
    end
  end

  // keep the bank grants for the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_history <= '0;
    end else begin
      grant_history <= {grant_history[HISTORY-2:0], bank_grant};
    end
  end

  assign crossbar_select = grant_history[HISTORY-1];

  // check that no entry is granted twice running
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    no_regrant: assert property (@(posedge clk) disable iff (!rst_n)
      previous_valid[s] && slice_granted[s] |-> offer_entry[s] != previous_entry[s]);
  end

endmodule
