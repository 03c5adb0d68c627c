// Drain check and output register

module stb_slice_drain_output
  import stb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // array read issued in the previous cycle
  input  logic                     drain_started,
  input  logic [MASK_W-1:0][8:0]   read_bytes,
  input  logic [ADDR_W-1:0]        entry_addr,
  input  logic [MASK_W-1:0]        entry_mask,

  // slice drain outputs
  output logic                     drain_valid,
  output logic [ADDR_W-1:0]        drain_addr,
  output logic [DATA_W-1:0]        drain_data,
  output logic [MASK_W-1:0]        drain_mask,
  output logic [CHECK_W-1:0]       drain_check,
  output logic                     parity_error
);

  localparam int WORDS = DATA_W / 64;

  logic                   line_valid;
  logic                   read_clk;
  logic                   output_clk;
  logic [MASK_W-1:0][8:0] stored_bytes;
  logic [ADDR_W-1:0]      line_addr;
  logic [MASK_W-1:0]      line_mask;
  logic [MASK_W-1:0]      byte_error;
  logic [DATA_W-1:0]      driven_data;
  logic [WORDS-1:0]       word_error;
  logic [CHECK_W-1:0]     code;
  logic [CHECK_W-1:0]     check;

  // register read data with the line's address and mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= drain_started;
    end
  end

  stb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (drain_started),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    stored_bytes <= read_bytes;
    line_addr    <= entry_addr;
    line_mask    <= entry_mask;
  end

  // check parity of valid bytes and drive invalid bytes as zero
  always_comb begin
    for (int k = 0; k < MASK_W; k++) begin
      byte_error[k]         = line_mask[k] & (^stored_bytes[k]);
      driven_data[8*k +: 8] = stored_bytes[k][7:0] & {8{line_mask[k]}};
    end
  end

  // code each word and poison check bits 0 and 1 of a word with a parity error
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    stb_slice_secded u_secded (
      .data  (driven_data[64*w +: 64]),
      .check (code[8*w +: 8])
    );

    assign word_error[w]     = |byte_error[8*w +: 8];
    assign check[8*w +: 8]   = code[8*w +: 8] ^ {6'b0, {2{word_error[w]}}};
  end

  // register the slice outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid  <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      drain_valid  <= line_valid;
      parity_error <= line_valid & (|word_error);
    end
  end

  stb_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    drain_addr  <= line_addr;
    drain_data  <= driven_data;
    drain_mask  <= line_mask;
    drain_check <= check;
  end

endmodule
