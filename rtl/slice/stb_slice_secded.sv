// Hsiao check byte generator

module stb_slice_secded (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // Data bits 0 to 55 take the three-bit subsets of the check bits in lexicographic
  // order, data bits 56+k take every check bit but k, k+1 and k+2 (mod 8).
  function automatic logic [7:0] column(input int position);
    logic [7:0] result;
    int         count;
    int         k;
    result = '0;
    count  = 0;
    k      = position - 56;
    if (position < 56) begin
      for (int a = 0; a < 8; a++) begin
        for (int b = a + 1; b < 8; b++) begin
          for (int c = b + 1; c < 8; c++) begin
            if (count == position) begin
              result = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
            end
            count++;
          end
        end
      end
    end else begin
      result = ~((8'd1 << k) | (8'd1 << ((k + 1) % 8)) | (8'd1 << ((k + 2) % 8)));
    end
    return result;
  endfunction

  // collect the data bits of one check bit
  function automatic logic [63:0] row(input logic [2:0] check_bit);
    logic [63:0] result;
    logic [7:0]  bits;
    for (int i = 0; i < 64; i++) begin
      bits      = column(i);
      result[i] = bits[check_bit];
    end
    return result;
  endfunction

  for (genvar j = 0; j < 8; j++) begin : g_check
    localparam logic [63:0] ROW = row(3'(j));

    assign check[j] = ^(data & ROW);
  end

endmodule
