// Store buffer slice

module stb_slice
  import stb_pkg::*;
(
  // clock and reset
  input  logic                     clk,
  input  logic                     rst_n,

  // lookup lanes
  input  logic                     lookup0_valid,
  input  logic [ADDR_W-1:0]        lookup0_addr,
  input  logic [DATA_W-1:0]        lookup0_data,
  input  logic [MASK_W-1:0]        lookup0_mask,
  input  logic                     lookup1_valid,
  input  logic [ADDR_W-1:0]        lookup1_addr,
  input  logic [DATA_W-1:0]        lookup1_data,
  input  logic [MASK_W-1:0]        lookup1_mask,
  input  logic                     lookup_fence,

  // entry credits
  output logic [1:0]               credit_return,

  // epochs
  output logic [EPOCH_W-1:0]       slice_epoch,
  output logic [EPOCHS-1:0]        epoch_pending,
  input  logic [EPOCH_W-1:0]       drain_epoch,

  // drain request and grant
  output logic [1:0]               drain_req_valid,
  output logic [ENTRY_W-1:0]       drain_req_entry0,
  output logic [ENTRY_W-1:0]       drain_req_entry1,
  output logic [2:0]               drain_req_bank0,
  output logic [2:0]               drain_req_bank1,
  input  logic [1:0]               drain_grant,

  // drain data
  output logic                     drain_valid,
  output logic [ADDR_W-1:0]        drain_addr,
  output logic [DATA_W-1:0]        drain_data,
  output logic [MASK_W-1:0]        drain_mask,
  output logic [CHECK_W-1:0]       drain_check,

  // configuration
  input  logic [5:0]               cfg_close_threshold,
  input  logic [7:0]               cfg_idle_timeout,
  input  logic                     cfg_idle_enable,

  // events and status
  output logic [COUNT_W-1:0]       event_valid_count,
  output logic [COUNT_W-1:0]       event_open_count,
  output logic [1:0]               event_merge,
  output logic                     event_drain,
  output logic                     event_parity_error,
  output logic [ADDR_W-1:0]        event_error_addr,

  // scan
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [SLICE_CHAINS-1:0]  scan_in,
  output logic [SLICE_CHAINS-1:0]  scan_out
);

  logic [1:0]                     lane_valid;
  logic                           line_valid;
  logic                           line_fence;
  logic [ADDR_W-1:0]              line_addr;
  logic [DATA_W-1:0]              line_data;
  logic [MASK_W-1:0]              line_mask;
  logic [ENTRIES-1:0]             free;
  logic [ENTRIES-1:0]             free_load;
  logic [ENTRIES-1:0]             hit;
  logic [ENTRIES-1:0]             addr_match;
  logic [ENTRIES-1:0]             full;
  logic [ENTRY_W-1:0]             write_entry;
  logic [ENTRIES-1:0][2:0]        entry_bank;
  logic [ENTRIES-1:0]             open;
  logic [ENTRIES-1:0]             ready;
  logic [ENTRIES-1:0]             oldest_open;
  logic [ENTRIES-1:0]             ready_first;
  logic [ENTRIES-1:0]             ready_second;
  logic [ENTRIES-1:0]             ready_third;
  logic [ENTRIES-1:0]             freed;
  logic                           credit_merge;
  logic                           credit_free;
  logic                           read_enable;
  logic [ENTRY_W-1:0]             read_address;
  logic                           drain_started;
  logic [ENTRIES-1:0]             drain_select;
  logic [ADDR_W-1:0]              entry_addr;
  logic [MASK_W-1:0]              entry_mask;
  logic                           write_valid;
  logic [ENTRY_W-1:0]             write_address;
  logic [MASK_W-1:0][8:0]         write_bytes;
  logic [MASK_W-1:0]              write_byte_enable;
  logic [MASK_W-1:0][8:0]         read_bytes;
  logic                           unused_scan;

  // register the lookup lanes
  stb_slice_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lookup0_valid (lookup0_valid),
    .lookup0_addr  (lookup0_addr),
    .lookup0_data  (lookup0_data),
    .lookup0_mask  (lookup0_mask),
    .lookup1_valid (lookup1_valid),
    .lookup1_addr  (lookup1_addr),
    .lookup1_data  (lookup1_data),
    .lookup1_mask  (lookup1_mask),
    .lookup_fence  (lookup_fence),
    .lane_valid    (lane_valid),
    .line_fence    (line_fence),
    .line_addr     (line_addr),
    .line_data     (line_data),
    .line_mask     (line_mask)
  );

  // The entry offered for allocation takes the line's address, mask and age row on
  // every lookup and stays invalid when the line hits. This keeps the hit result
  // off the load enables of the address store, mask file and matrix.
  assign free_load = {ENTRIES{line_valid}} & free;

  // store line addresses
  stb_slice_cam u_cam (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (free_load),
    .line_addr   (line_addr),
    .addr_match  (addr_match),
    .entry_bank  (entry_bank),
    .read_select (drain_select),
    .read_addr   (entry_addr)
  );

  // store byte masks
  stb_slice_mask_file u_mask_file (
    .clk         (clk),
    .scan_en     (scan_en),
    .line_valid  (line_valid),
    .line_mask   (line_mask),
    .free        (free),
    .hit         (hit),
    .full        (full),
    .read_select (drain_select),
    .read_mask   (entry_mask)
  );

  // track entry state and closing
  stb_slice_entry_control u_entry_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lane_valid          (lane_valid),
    .line_fence          (line_fence),
    .addr_match          (addr_match),
    .full                (full),
    .line_valid          (line_valid),
    .free                (free),
    .hit                 (hit),
    .write_entry         (write_entry),
    .oldest_open         (oldest_open),
    .open                (open),
    .ready               (ready),
    .drain_epoch         (drain_epoch),
    .freed               (freed),
    .cfg_close_threshold (cfg_close_threshold),
    .cfg_idle_timeout    (cfg_idle_timeout),
    .cfg_idle_enable     (cfg_idle_enable),
    .credit_merge        (credit_merge),
    .event_merge         (event_merge),
    .slice_epoch         (slice_epoch),
    .epoch_pending       (epoch_pending),
    .valid_count         (event_valid_count),
    .open_count          (event_open_count)
  );

  // order entries by age
  stb_slice_age_matrix u_age_matrix (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_row     (free_load),
    .open         (open),
    .ready        (ready),
    .oldest_open  (oldest_open),
    .ready_first  (ready_first),
    .ready_second (ready_second),
    .ready_third  (ready_third)
  );

  // request drains and take grants
  stb_slice_drain_request u_drain_request (
    .clk              (clk),
    .rst_n            (rst_n),
    .ready_first      (ready_first),
    .ready_second     (ready_second),
    .ready_third      (ready_third),
    .entry_bank       (entry_bank),
    .drain_req_valid  (drain_req_valid),
    .drain_req_entry0 (drain_req_entry0),
    .drain_req_entry1 (drain_req_entry1),
    .drain_req_bank0  (drain_req_bank0),
    .drain_req_bank1  (drain_req_bank1),
    .drain_grant      (drain_grant),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .freed            (freed),
    .credit_free      (credit_free),
    .drain_started    (drain_started),
    .drain_select     (drain_select)
  );

  assign credit_return = {credit_free, credit_merge};

  // register the array write
  stb_slice_write_stage u_write_stage (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .line_valid        (line_valid),
    .write_entry       (write_entry),
    .line_data         (line_data),
    .line_mask         (line_mask),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_bytes       (write_bytes),
    .write_byte_enable (write_byte_enable)
  );

  // hold line data and parity
  stb_slice_data_array u_data_array (
    .clk               (clk),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_bytes       (write_bytes),
    .write_byte_enable (write_byte_enable),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_bytes        (read_bytes)
  );

  // check and register the drained line
  stb_slice_drain_output u_drain_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .drain_started (drain_started),
    .read_bytes    (read_bytes),
    .entry_addr    (entry_addr),
    .entry_mask    (entry_mask),
    .drain_valid   (drain_valid),
    .drain_addr    (drain_addr),
    .drain_data    (drain_data),
    .drain_mask    (drain_mask),
    .drain_check   (drain_check),
    .parity_error  (event_parity_error)
  );

  // drive drain events from the output register
  assign event_drain      = drain_valid;
  assign event_error_addr = drain_addr;

  // Scan chains are stitched after placement, so the RTL ties the outputs off and
  // leaves scan_in and scan_mode (the slice has no reset synchronizer) unread.
  assign scan_out = '0;

  assign unused_scan = ^{scan_in, scan_mode};

endmodule
