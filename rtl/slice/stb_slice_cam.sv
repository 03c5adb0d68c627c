// Line address store

module stb_slice_cam
  import stb_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,

  // lookup
  input  logic [ENTRIES-1:0]             load,
  input  logic [ADDR_W-1:0]              line_addr,
  output logic [ENTRIES-1:0]             addr_match,
  output logic [ENTRIES-1:0][2:0]        entry_bank,

  // drain read
  input  logic [ENTRIES-1:0]             read_select,
  output logic [ADDR_W-1:0]              read_addr
);

  logic [ENTRIES-1:0][ADDR_W-1:0] entry_addr;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic              entry_clk;
    logic [ADDR_W-1:0] stored_addr;

    // write the address into the entry offered for allocation
    stb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_addr <= line_addr;
    end

    assign entry_addr[e] = stored_addr;

    // compare and take the bank
    assign addr_match[e] = entry_addr[e] == line_addr;
    assign entry_bank[e] = entry_addr[e][2:0];
  end

  // read the draining entry
  always_comb begin
    read_addr = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_addr = read_addr | (entry_addr[e] & {ADDR_W{read_select[e]}});
    end
  end

endmodule
