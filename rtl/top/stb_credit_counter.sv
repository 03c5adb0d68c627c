// Entry credit counter

module stb_credit_counter
  import stb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       spend,
  input  logic [1:0] credit_return,
  output logic       reserve_if_spent,
  output logic       reserve_if_unspent
);

  logic [COUNT_W-1:0] credits;
  logic [COUNT_W:0]   returned;

  // add the returns first
  // The spend comes last out of the steering, so both reserve tests are made from the
  // count with returns and the spend only picks one.
  assign returned = (COUNT_W + 1)'(credits) + (COUNT_W + 1)'(credit_return[0]) + (COUNT_W + 1)'(credit_return[1]);

  assign reserve_if_spent   = returned >= (COUNT_W + 1)'(CREDIT_RESERVE + 1);
  assign reserve_if_unspent = returned >= (COUNT_W + 1)'(CREDIT_RESERVE);

  // count free entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= COUNT_W'(ENTRIES);
    end else begin
      credits <= COUNT_W'(returned - (COUNT_W + 1)'(spend));
    end
  end

  // check the credit bounds
  spend_has_credit: assert property (@(posedge clk) disable iff (!rst_n) spend |-> credits != '0);
  credits_within_entries: assert property (@(posedge clk) disable iff (!rst_n) returned <= (COUNT_W + 1)'(ENTRIES));

endmodule
