// Four-state reset check

`timescale 1ns/1ps

module four_state_reset;
  import stb_pkg::*;

  localparam realtime CLK_PERIOD            = 0.833;
  localparam realtime REG_CLK_PERIOD        = 4.0;
  localparam int      CORE_RESET_CYCLES     = 40;
  localparam int      REGISTER_RESET_CYCLES = 8;
  localparam int      CONTROLS              = 12;

  int idle_cycles = 200;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic                  retire0_valid;
  logic                  retire0_ready;
  logic [ADDR_W-1:0]     retire0_addr;
  logic [DATA_W-1:0]     retire0_data;
  logic [MASK_W-1:0]     retire0_mask;
  logic                  retire1_valid;
  logic                  retire1_ready;
  logic [ADDR_W-1:0]     retire1_addr;
  logic [DATA_W-1:0]     retire1_data;
  logic [MASK_W-1:0]     retire1_mask;
  logic                  fence_valid;
  logic                  fence_ready;
  logic                  l1_bank0_valid;
  logic                  l1_bank0_ready;
  logic [ADDR_W-1:0]     l1_bank0_addr;
  logic [DATA_W-1:0]     l1_bank0_data;
  logic [MASK_W-1:0]     l1_bank0_mask;
  logic [CHECK_W-1:0]    l1_bank0_check;
  logic                  l1_bank1_valid;
  logic                  l1_bank1_ready;
  logic [ADDR_W-1:0]     l1_bank1_addr;
  logic [DATA_W-1:0]     l1_bank1_data;
  logic [MASK_W-1:0]     l1_bank1_mask;
  logic [CHECK_W-1:0]    l1_bank1_check;
  logic                  l1_bank2_valid;
  logic                  l1_bank2_ready;
  logic [ADDR_W-1:0]     l1_bank2_addr;
  logic [DATA_W-1:0]     l1_bank2_data;
  logic [MASK_W-1:0]     l1_bank2_mask;
  logic [CHECK_W-1:0]    l1_bank2_check;
  logic                  l1_bank3_valid;
  logic                  l1_bank3_ready;
  logic [ADDR_W-1:0]     l1_bank3_addr;
  logic [DATA_W-1:0]     l1_bank3_data;
  logic [MASK_W-1:0]     l1_bank3_mask;
  logic [CHECK_W-1:0]    l1_bank3_check;
  logic                  l1_bank4_valid;
  logic                  l1_bank4_ready;
  logic [ADDR_W-1:0]     l1_bank4_addr;
  logic [DATA_W-1:0]     l1_bank4_data;
  logic [MASK_W-1:0]     l1_bank4_mask;
  logic [CHECK_W-1:0]    l1_bank4_check;
  logic                  l1_bank5_valid;
  logic                  l1_bank5_ready;
  logic [ADDR_W-1:0]     l1_bank5_addr;
  logic [DATA_W-1:0]     l1_bank5_data;
  logic [MASK_W-1:0]     l1_bank5_mask;
  logic [CHECK_W-1:0]    l1_bank5_check;
  logic                  l1_bank6_valid;
  logic                  l1_bank6_ready;
  logic [ADDR_W-1:0]     l1_bank6_addr;
  logic [DATA_W-1:0]     l1_bank6_data;
  logic [MASK_W-1:0]     l1_bank6_mask;
  logic [CHECK_W-1:0]    l1_bank6_check;
  logic                  l1_bank7_valid;
  logic                  l1_bank7_ready;
  logic [ADDR_W-1:0]     l1_bank7_addr;
  logic [DATA_W-1:0]     l1_bank7_data;
  logic [MASK_W-1:0]     l1_bank7_mask;
  logic [CHECK_W-1:0]    l1_bank7_check;
  logic                  reg_clk = 1'b0;
  logic                  reg_rst_n;
  logic                  reg_req;
  logic                  reg_write;
  logic [REG_ADDR_W-1:0] reg_addr;
  logic [REG_DATA_W-1:0] reg_wdata;
  logic                  reg_ack;
  logic [REG_DATA_W-1:0] reg_rdata;
  logic                  scan_en;
  logic                  scan_mode;
  logic [SCAN_W-1:0]     scan_in;
  logic [SCAN_W-1:0]     scan_out;

  logic [CONTROLS-1:0]   controls;
  string                 control_names [CONTROLS] = '{
    "retire0_ready", "retire1_ready", "fence_ready", "reg_ack",
    "l1_bank0_valid", "l1_bank1_valid", "l1_bank2_valid", "l1_bank3_valid",
    "l1_bank4_valid", "l1_bank5_valid", "l1_bank6_valid", "l1_bank7_valid"
  };
  int                    unknown_seen [CONTROLS];
  int                    failures;
  realtime               core_released_at;

  stb_top dut (.*);

  assign controls = {l1_bank7_valid, l1_bank6_valid, l1_bank5_valid, l1_bank4_valid,
                     l1_bank3_valid, l1_bank2_valid, l1_bank1_valid, l1_bank0_valid,
                     reg_ack, fence_ready, retire1_ready, retire0_ready};

  // run both clocks
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // hold every input idle, with both resets asserted
  initial begin
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    retire0_valid  = 1'b0;
    retire0_addr   = '0;
    retire0_data   = '0;
    retire0_mask   = '0;
    retire1_valid  = 1'b0;
    retire1_addr   = '0;
    retire1_data   = '0;
    retire1_mask   = '0;
    fence_valid    = 1'b0;
    l1_bank0_ready = 1'b1;
    l1_bank1_ready = 1'b1;
    l1_bank2_ready = 1'b1;
    l1_bank3_ready = 1'b1;
    l1_bank4_ready = 1'b1;
    l1_bank5_ready = 1'b1;
    l1_bank6_ready = 1'b1;
    l1_bank7_ready = 1'b1;
    reg_req        = 1'b0;
    reg_write      = 1'b0;
    reg_addr       = '0;
    reg_wdata      = '0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
  end

  // release each reset after its minimum length, away from its clock edge
  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $timeformat(-9, 3, " ns", 0);
    $display("four-state: resets held for %0d clk and %0d reg_clk cycles from all-X",
             CORE_RESET_CYCLES, REGISTER_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_released_at = $realtime;
        $display("four-state: rst_n released at %0t", $realtime);
      end
      begin
        repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        $display("four-state: reg_rst_n released at %0t", $realtime);
      end
    join

    // sample every control output in the middle of each idle cycle
    $display("four-state: checking %0d control outputs for %0d idle cycles", CONTROLS, idle_cycles);
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_seen[index] == 0) begin
            $error("four-state: %s is %b at %0t, %0d cycles after reset",
                   control_names[index], controls[index], $realtime, cycle);
          end
          unknown_seen[index]++;
        end
      end
    end

    // report each output and the result
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_seen[index] != 0) begin
        failures++;
        $display("four-state: %s unknown in %0d of %0d cycles", control_names[index],
                 unknown_seen[index], idle_cycles);
      end else begin
        $display("four-state: %s known, now %b", control_names[index], controls[index]);
      end
    end
    if (failures != 0) begin
      $error("four-state: FAIL, %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end else begin
      $display("four-state: PASS, %0d control outputs known for %0d idle cycles after reset",
               CONTROLS, idle_cycles);
    end
    $finish;
  end

  // tell when the retire ready first rises
  initial begin
    wait (rst_n === 1'b1);
    wait (retire0_ready === 1'b1);
    $display("four-state: retire ready rose %0d clk cycles after rst_n",
             int'(($realtime - core_released_at) / CLK_PERIOD));
  end

endmodule
