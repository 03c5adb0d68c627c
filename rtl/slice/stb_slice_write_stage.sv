// Array write register

module stb_slice_write_stage
  import stb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // looked-up line
  input  logic                     line_valid,
  input  logic [ENTRY_W-1:0]       write_entry,
  input  logic [DATA_W-1:0]        line_data,
  input  logic [MASK_W-1:0]        line_mask,

  // array write
  output logic                     write_valid,
  output logic [ENTRY_W-1:0]       write_address,
  output logic [MASK_W-1:0][8:0]   write_bytes,
  output logic [MASK_W-1:0]        write_byte_enable
);

  logic write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= line_valid;
    end
  end

  stb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // append even parity to every byte
  always_ff @(posedge write_clk) begin
    write_address     <= write_entry;
    write_byte_enable <= line_mask;
    for (int k = 0; k < MASK_W; k++) begin
      write_bytes[k] <= {^line_data[8*k +: 8], line_data[8*k +: 8]};
    end
  end

endmodule
