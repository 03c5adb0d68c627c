// Line data arrays

module stb_slice_data_array
  import stb_pkg::*;
(
  input  logic                     clk,

  // write port
  input  logic                     write_valid,
  input  logic [ENTRY_W-1:0]       write_address,
  input  logic [MASK_W-1:0][8:0]   write_bytes,
  input  logic [MASK_W-1:0]        write_byte_enable,

  // read port
  input  logic                     read_enable,
  input  logic [ENTRY_W-1:0]       read_address,
  output logic [MASK_W-1:0][8:0]   read_bytes
);

  localparam int BYTE_BITS = 9;

  // Byte k sits in macro k/5 at bits 9(k%5) to 9(k%5)+8. The spare bits of every
  // macro are never written.
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    localparam int FIRST = m * BYTES_PER_WORD;
    localparam int COUNT = (MASK_W - FIRST < BYTES_PER_WORD) ? MASK_W - FIRST : BYTES_PER_WORD;

    logic [MACRO_BITS-1:0] macro_write_data;
    logic [MACRO_BITS-1:0] macro_write_mask;
    logic                  macro_write_enable;
    logic [4:0]            macro_write_address;
    logic [4:0]            macro_read_address;

    // the spare bits are read but never used
    // verilator lint_off UNUSEDSIGNAL
    logic [MACRO_BITS-1:0] macro_read_data;
    // verilator lint_on UNUSEDSIGNAL

    always_comb begin
      macro_write_data = '0;
      macro_write_mask = '0;
      for (int j = 0; j < COUNT; j++) begin
        macro_write_data[BYTE_BITS*j +: BYTE_BITS] = write_bytes[FIRST+j];
        macro_write_mask[BYTE_BITS*j +: BYTE_BITS] = {BYTE_BITS{write_byte_enable[FIRST+j]}};
      end
    end

    assign macro_write_enable  = write_valid & (|write_byte_enable[FIRST +: COUNT]);
    assign macro_write_address = 5'(write_address);
    assign macro_read_address  = 5'(read_address);

    stb_sram_32x46 u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (macro_read_address),
      .read_data     (macro_read_data),
      .write_enable  (macro_write_enable),
      .write_address (macro_write_address),
      .write_data    (macro_write_data),
      .write_mask    (macro_write_mask)
    );

    for (genvar j = 0; j < COUNT; j++) begin : g_byte
      assign read_bytes[FIRST+j] = macro_read_data[BYTE_BITS*j +: BYTE_BITS];
    end
  end

endmodule
