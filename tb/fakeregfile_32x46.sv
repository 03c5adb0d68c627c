// Simulation model of the 32x46 two-port register file

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] mem [0:31];
  string       path;

  initial path = $sformatf("%m");

  // masked write, recorded for the testbench
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      stb_sram_record_pkg::record($realtime, path, int'(waddr_in), wdata_in, wmask_in);
    end
  end

  // injected corruption
  always @(stb_sram_record_pkg::corrupt_request) begin
    if (stb_sram_record_pkg::corruption_for(path)) begin
      stb_sram_record_pkg::corrupt_pending = 1'b0;
      mem[stb_sram_record_pkg::corrupt_address] <= mem[stb_sram_record_pkg::corrupt_address]
                                                   ^ stb_sram_record_pkg::corrupt_bits;
    end
  end

  // registered read
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
