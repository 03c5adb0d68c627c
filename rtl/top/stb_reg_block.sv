// Configuration and status registers

module stb_reg_block
  import stb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // access from the bridge
  input  logic                              access_write,
  input  logic [REG_ADDR_W-1:0]             access_address,
  input  logic [7:0]                        access_write_data,
  output logic [REG_DATA_W-1:0]             access_read_data,

  // configuration
  output logic [5:0]                        cfg_close_threshold,
  output logic [7:0]                        cfg_idle_timeout,
  output logic                              cfg_idle_enable,

  // epoch status
  input  logic [EPOCH_W-1:0]                drain_epoch,
  input  logic [EPOCH_W-1:0]                retire_epoch,
  input  logic [2:0]                        epochs_in_use,
  input  logic [SLICES-1:0][EPOCH_W-1:0]    slice_epoch,
  input  logic [SLICES-1:0][EPOCHS-1:0]     epoch_pending,

  // events
  input  logic [1:0]                        stores_accepted,
  input  logic [SLICES-1:0][COUNT_W-1:0]    valid_count,
  input  logic [SLICES-1:0][COUNT_W-1:0]    open_count,
  input  logic [SLICES-1:0][1:0]            merge_event,
  input  logic [SLICES-1:0]                 drain_event,
  input  logic [SLICES-1:0]                 parity_event,
  input  logic [SLICES-1:0][ADDR_W-1:0]     error_address
);

  localparam logic [REG_ADDR_W-1:0] ADDR_ID            = 16'h0000;
  localparam logic [REG_ADDR_W-1:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [REG_ADDR_W-1:0] ADDR_THRESHOLD     = 16'h0008;
  localparam logic [REG_ADDR_W-1:0] ADDR_IDLE_TIMEOUT  = 16'h000C;
  localparam logic [REG_ADDR_W-1:0] ADDR_EPOCH_STATUS  = 16'h0010;
  localparam logic [REG_ADDR_W-1:0] ADDR_SLICE_STATUS  = 16'h0020;
  localparam logic [REG_ADDR_W-1:0] ADDR_STORE_COUNT   = 16'h0040;
  localparam logic [REG_ADDR_W-1:0] ADDR_MERGE_COUNT   = 16'h0044;
  localparam logic [REG_ADDR_W-1:0] ADDR_DRAIN_COUNT   = 16'h0048;
  localparam logic [REG_ADDR_W-1:0] ADDR_PARITY_COUNT  = 16'h004C;
  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR_STATUS  = 16'h0050;
  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR_ADDR_LO = 16'h0054;
  localparam logic [REG_ADDR_W-1:0] ADDR_ERROR_ADDR_HI = 16'h0058;

  localparam logic [REG_DATA_W-1:0] ID_VALUE = 32'h5354_4231;

  logic                        counter_enable;
  logic [REG_DATA_W-1:0]       store_count;
  logic [REG_DATA_W-1:0]       merge_count;
  logic [REG_DATA_W-1:0]       drain_count;
  logic [REG_DATA_W-1:0]       parity_count;
  logic                        error_valid;
  logic [1:0]                  error_slice;
  logic [ADDR_W-1:0]           error_line;

  logic [SLICES-1:0][1:0]      merge_event_q;
  logic [SLICES-1:0]           drain_event_q;
  logic [SLICES-1:0]           parity_event_q;
  logic [3:0]                  merges;
  logic [2:0]                  drains;
  logic [2:0]                  parity_errors;
  logic [1:0]                  first_slice;
  logic [ADDR_W-1:0]           first_line;

  // register the counted events
  // The events come from all four slices to the west end of the north band, so a flop
  // stage ahead of the 32-bit adders keeps the wire out of the carry path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_event_q  <= '0;
      drain_event_q  <= '0;
      parity_event_q <= '0;
    end else begin
      merge_event_q  <= merge_event;
      drain_event_q  <= drain_event;
      parity_event_q <= parity_event;
    end
  end

  // count events this cycle
  always_comb begin
    merges        = '0;
    drains        = '0;
    parity_errors = '0;
    for (int s = 0; s < SLICES; s++) begin
      merges        = merges + 4'(merge_event_q[s][0]) + 4'(merge_event_q[s][1]);
      drains        = drains + 3'(drain_event_q[s]);
      parity_errors = parity_errors + 3'(parity_event_q[s]);
    end
  end

  // control and configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_idle_enable     <= 1'b1;
      counter_enable      <= 1'b1;
      cfg_close_threshold <= 6'd16;
      cfg_idle_timeout    <= 8'd4;
    end else if (access_write) begin
      case (access_address)
        ADDR_CONTROL: begin
          cfg_idle_enable <= access_write_data[0];
          counter_enable  <= access_write_data[1];
        end
        ADDR_THRESHOLD: begin
          cfg_close_threshold <= access_write_data[5:0];
        end
        ADDR_IDLE_TIMEOUT: begin
          cfg_idle_timeout <= access_write_data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count <= '0;
    end else if (access_write && access_address == ADDR_STORE_COUNT) begin
      store_count <= '0;
    end else if (counter_enable) begin
      store_count <= store_count + 32'(stores_accepted[0]) + 32'(stores_accepted[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_count <= '0;
    end else if (access_write && access_address == ADDR_MERGE_COUNT) begin
      merge_count <= '0;
    end else if (counter_enable) begin
      merge_count <= merge_count + 32'(merges);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (access_write && access_address == ADDR_DRAIN_COUNT) begin
      drain_count <= '0;
    end else if (counter_enable) begin
      drain_count <= drain_count + 32'(drains);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_count <= '0;
    end else if (access_write && access_address == ADDR_PARITY_COUNT) begin
      parity_count <= '0;
    end else if (counter_enable) begin
      parity_count <= parity_count + 32'(parity_errors);
    end
  end

  // pick the lowest slice with an error
  always_comb begin
    first_slice = '0;
    first_line  = error_address[0];
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (parity_event[s]) begin
        first_slice = 2'(s);
        first_line  = error_address[s];
      end
    end
  end

  // record the first parity error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_slice <= '0;
      error_line  <= '0;
    end else if (access_write && access_address == ADDR_ERROR_STATUS) begin
      error_valid <= 1'b0;
    end else if (!error_valid && |parity_event) begin
      error_valid <= 1'b1;
      error_slice <= first_slice;
      error_line  <= first_line;
    end
  end

  // read multiplexer
  always_comb begin
    access_read_data = '0;
    case (access_address)
      ADDR_ID: begin
        access_read_data = ID_VALUE;
      end
      ADDR_CONTROL: begin
        access_read_data[0] = cfg_idle_enable;
        access_read_data[1] = counter_enable;
      end
      ADDR_THRESHOLD: begin
        access_read_data[5:0] = cfg_close_threshold;
      end
      ADDR_IDLE_TIMEOUT: begin
        access_read_data[7:0] = cfg_idle_timeout;
      end
      ADDR_EPOCH_STATUS: begin
        access_read_data[1:0] = drain_epoch;
        access_read_data[3:2] = retire_epoch;
        access_read_data[6:4] = epochs_in_use;
      end
      ADDR_STORE_COUNT: begin
        access_read_data = store_count;
      end
      ADDR_MERGE_COUNT: begin
        access_read_data = merge_count;
      end
      ADDR_DRAIN_COUNT: begin
        access_read_data = drain_count;
      end
      ADDR_PARITY_COUNT: begin
        access_read_data = parity_count;
      end
      ADDR_ERROR_STATUS: begin
        access_read_data[0]   = error_valid;
        access_read_data[5:4] = error_slice;
      end
      ADDR_ERROR_ADDR_LO: begin
        access_read_data = error_line[31:0];
      end
      ADDR_ERROR_ADDR_HI: begin
        access_read_data[7:0] = error_line[39:32];
      end
      default: begin
        for (int s = 0; s < SLICES; s++) begin
          if (access_address == ADDR_SLICE_STATUS + REG_ADDR_W'(4 * s)) begin
            access_read_data[5:0]   = 6'(valid_count[s]);
            access_read_data[13:8]  = 6'(open_count[s]);
            access_read_data[17:16] = slice_epoch[s];
            access_read_data[23:20] = epoch_pending[s];
          end
        end
      end
    endcase
  end

endmodule
