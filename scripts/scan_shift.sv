// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift;

`ifdef SCAN_TOP
  localparam int CHAINS = 88;
`else
  localparam int CHAINS = 16;
`endif
  localparam realtime SHIFT_PERIOD = 5.0;
  localparam int      PATTERN_BITS = 64;
  localparam int      REPEAT_BITS  = 32;

  logic              shift_clk = 1'b0;
  logic              scan_en   = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  bit                inverted [CHAINS];
  bit                listed [CHAINS];
  int                mismatches [CHAINS];
  int                longest;
  int                checked;
  int                failures;

`ifdef SCAN_TOP
  stb_top dut (
    .clk       (shift_clk),
    .rst_n     (1'b1),
    .reg_clk   (shift_clk),
    .reg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  stb_slice dut (
    .clk       (shift_clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Each chain takes 0011 repeated, then a lone one placed by the chain's number, so a
  // chain fed from another chain's input or off by any count of flops gives a mismatch.
  function automatic bit pattern(int chain, int position);
    if (position < REPEAT_BITS) begin
      return (position % 4) >= 2;
    end
    return position == REPEAT_BITS + 4 + (chain % 24);
  endfunction

  function automatic bit stimulus(int chain, int position);
    if (position >= PATTERN_BITS) begin
      return 1'b0;
    end
    return pattern(chain, position);
  endfunction

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  initial begin
    string table_path;
    int    table_file;
    int    chain;
    int    flops;
    int    invert;

    // read the chain lengths counted from the netlist
    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "scan shift: no +chains= table given");
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $fatal(1, "scan shift: cannot read %s", table_path);
    end
    while ($fscanf(table_file, "%d %d %d", chain, flops, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan shift: chain %0d of the table is not a port bit", chain);
      end
      length[chain]   = flops;
      inverted[chain] = invert != 0;
      listed[chain]   = 1'b1;
      checked++;
      if (flops > longest) begin
        longest = flops;
      end
    end
    $fclose(table_file);
    if (checked == 0) begin
      $fatal(1, "scan shift: %s lists no chain", table_path);
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d bits each at %0.1f ns",
             checked, longest, PATTERN_BITS, SHIFT_PERIOD);

    // shift, comparing each output once its chain is full
    for (int edge_count = 0; edge_count <= longest + PATTERN_BITS; edge_count++) begin
      for (int index = 0; index < CHAINS; index++) begin
        int position;
        position = edge_count - length[index];
        if (listed[index] && position >= 0 && position < PATTERN_BITS) begin
          if (scan_out[index] !== (pattern(index, position) ^ inverted[index])) begin
            if (mismatches[index] == 0) begin
              $error("scan shift: chain %0d gives %b for bit %0d after %0d edges, expected %b",
                     index, scan_out[index], position, edge_count,
                     pattern(index, position) ^ inverted[index]);
            end
            mismatches[index]++;
          end
        end
        scan_in[index] = stimulus(index, edge_count);
      end
      if (edge_count % 100 == 0) begin
        $display("scan shift: %0d edges", edge_count);
      end
      @(negedge shift_clk);
    end

    // report each chain
    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) begin
        continue;
      end
      if (mismatches[index] != 0) begin
        failures++;
        $display("scan shift: chain %0d of %0d flops FAIL, %0d of %0d bits wrong",
                 index, length[index], mismatches[index], PATTERN_BITS);
      end else begin
        $display("scan shift: chain %0d of %0d flops passes", index, length[index]);
      end
    end
    if (failures != 0) begin
      $error("scan shift: FAIL, %0d of %0d chains", failures, checked);
    end else begin
      $display("scan shift: PASS, %0d chains shift through exactly their length", checked);
    end
    $finish;
  end

endmodule
