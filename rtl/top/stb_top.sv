// Store buffer top

module stb_top
  import stb_pkg::*;
(
  // core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // retire port 0
  input  logic                   retire0_valid,
  output logic                   retire0_ready,
  input  logic [ADDR_W-1:0]      retire0_addr,
  input  logic [DATA_W-1:0]      retire0_data,
  input  logic [MASK_W-1:0]      retire0_mask,

  // retire port 1
  input  logic                   retire1_valid,
  output logic                   retire1_ready,
  input  logic [ADDR_W-1:0]      retire1_addr,
  input  logic [DATA_W-1:0]      retire1_data,
  input  logic [MASK_W-1:0]      retire1_mask,

  // fence sideband
  input  logic                   fence_valid,
  output logic                   fence_ready,

  // L1 bank write ports
  output logic                   l1_bank0_valid,
  input  logic                   l1_bank0_ready,
  output logic [ADDR_W-1:0]      l1_bank0_addr,
  output logic [DATA_W-1:0]      l1_bank0_data,
  output logic [MASK_W-1:0]      l1_bank0_mask,
  output logic [CHECK_W-1:0]     l1_bank0_check,
  output logic                   l1_bank1_valid,
  input  logic                   l1_bank1_ready,
  output logic [ADDR_W-1:0]      l1_bank1_addr,
  output logic [DATA_W-1:0]      l1_bank1_data,
  output logic [MASK_W-1:0]      l1_bank1_mask,
  output logic [CHECK_W-1:0]     l1_bank1_check,
  output logic                   l1_bank2_valid,
  input  logic                   l1_bank2_ready,
  output logic [ADDR_W-1:0]      l1_bank2_addr,
  output logic [DATA_W-1:0]      l1_bank2_data,
  output logic [MASK_W-1:0]      l1_bank2_mask,
  output logic [CHECK_W-1:0]     l1_bank2_check,
  output logic                   l1_bank3_valid,
  input  logic                   l1_bank3_ready,
  output logic [ADDR_W-1:0]      l1_bank3_addr,
  output logic [DATA_W-1:0]      l1_bank3_data,
  output logic [MASK_W-1:0]      l1_bank3_mask,
  output logic [CHECK_W-1:0]     l1_bank3_check,
  output logic                   l1_bank4_valid,
  input  logic                   l1_bank4_ready,
  output logic [ADDR_W-1:0]      l1_bank4_addr,
  output logic [DATA_W-1:0]      l1_bank4_data,
  output logic [MASK_W-1:0]      l1_bank4_mask,
  output logic [CHECK_W-1:0]     l1_bank4_check,
  output logic                   l1_bank5_valid,
  input  logic                   l1_bank5_ready,
  output logic [ADDR_W-1:0]      l1_bank5_addr,
  output logic [DATA_W-1:0]      l1_bank5_data,
  output logic [MASK_W-1:0]      l1_bank5_mask,
  output logic [CHECK_W-1:0]     l1_bank5_check,
  output logic                   l1_bank6_valid,
  input  logic                   l1_bank6_ready,
  output logic [ADDR_W-1:0]      l1_bank6_addr,
  output logic [DATA_W-1:0]      l1_bank6_data,
  output logic [MASK_W-1:0]      l1_bank6_mask,
  output logic [CHECK_W-1:0]     l1_bank6_check,
  output logic                   l1_bank7_valid,
  input  logic                   l1_bank7_ready,
  output logic [ADDR_W-1:0]      l1_bank7_addr,
  output logic [DATA_W-1:0]      l1_bank7_data,
  output logic [MASK_W-1:0]      l1_bank7_mask,
  output logic [CHECK_W-1:0]     l1_bank7_check,

  // register port
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [REG_ADDR_W-1:0]  reg_addr,
  input  logic [REG_DATA_W-1:0]  reg_wdata,
  output logic                   reg_ack,
  output logic [REG_DATA_W-1:0]  reg_rdata,

  // scan
  input  logic                   scan_en,
  input  logic                   scan_mode,
  // The top chains are stitched after placement, so their inputs are open in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_W-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_W-1:0]      scan_out
);

  logic                                core_rst_n;
  logic                                register_rst_n;
  logic                                core_up_at_register;
  logic                                register_up_at_core;
  logic [SLICES-1:0]                   slice_rst_n;
  logic                                slices_up;

  logic [SLICES-1:0]                   spend;
  logic [SLICES-1:0]                   reserve_if_spent;
  logic [SLICES-1:0]                   reserve_if_unspent;
  logic                                fence_accept;
  logic [1:0]                          stores_accepted;
  logic                                retire_ready;
  logic [1:0][SLICES-1:0]              lane_valid;
  logic [ADDR_W-1:0]                   lane0_addr;
  logic [DATA_W-1:0]                   lane0_data;
  logic [MASK_W-1:0]                   lane0_mask;
  logic [ADDR_W-1:0]                   lane1_addr;
  logic [DATA_W-1:0]                   lane1_data;
  logic [MASK_W-1:0]                   lane1_mask;
  logic                                lookup_fence;

  logic [EPOCH_W-1:0]                  drain_epoch;
  logic [EPOCH_W-1:0]                  retire_epoch;
  logic [2:0]                          epochs_in_use;
  logic                                free_after_fence;
  logic                                free_without_fence;
  logic [SLICES-1:0][EPOCH_W-1:0]      slice_epoch_seen;
  logic [SLICES-1:0][EPOCHS-1:0]       epoch_pending_seen;

  logic [BANKS-1:0]                    bank_ready;
  logic [SLICES-1:0][1:0]              drain_grant;
  logic [BANKS-1:0][SLICES-1:0]        crossbar_select;
  logic [BANKS-1:0]                    bank_valid;
  logic [BANKS-1:0][ADDR_W-1:0]        bank_addr;
  logic [BANKS-1:0][DATA_W-1:0]        bank_data;
  logic [BANKS-1:0][MASK_W-1:0]        bank_mask;
  logic [BANKS-1:0][CHECK_W-1:0]       bank_check;

  logic                                access_write;
  logic [REG_ADDR_W-1:0]               access_address;
  logic [7:0]                          access_write_data;
  logic [REG_DATA_W-1:0]               access_read_data;
  logic [5:0]                          cfg_close_threshold;
  logic [7:0]                          cfg_idle_timeout;
  logic                                cfg_idle_enable;

  // slice outputs
  logic [SLICES-1:0][1:0]              credit_return;
  logic [SLICES-1:0][EPOCH_W-1:0]      slice_epoch;
  logic [SLICES-1:0][EPOCHS-1:0]       epoch_pending;
  logic [SLICES-1:0][1:0]              drain_req_valid;
  logic [SLICES-1:0][ENTRY_W-1:0]      drain_req_entry0;
  logic [SLICES-1:0][ENTRY_W-1:0]      drain_req_entry1;
  logic [SLICES-1:0][2:0]              drain_req_bank0;
  logic [SLICES-1:0][2:0]              drain_req_bank1;
  logic [SLICES-1:0]                   drain_valid;
  logic [SLICES-1:0][ADDR_W-1:0]       drain_addr;
  logic [SLICES-1:0][DATA_W-1:0]       drain_data;
  logic [SLICES-1:0][MASK_W-1:0]       drain_mask;
  logic [SLICES-1:0][CHECK_W-1:0]      drain_check;
  logic [SLICES-1:0]                   spine_valid;
  logic [SLICES-1:0][ADDR_W-1:0]       spine_addr;
  logic [SLICES-1:0][DATA_W-1:0]       spine_data;
  logic [SLICES-1:0][MASK_W-1:0]       spine_mask;
  logic [SLICES-1:0][CHECK_W-1:0]      spine_check;
  logic [SLICES-1:0][COUNT_W-1:0]      event_valid_count;
  logic [SLICES-1:0][COUNT_W-1:0]      event_open_count;
  logic [SLICES-1:0][1:0]              event_merge;
  logic [SLICES-1:0]                   event_drain;
  logic [SLICES-1:0]                   event_parity_error;
  logic [SLICES-1:0][ADDR_W-1:0]       event_error_addr;

  // resets
  stb_reset_control u_reset_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .scan_mode           (scan_mode),
    .core_rst_n          (core_rst_n),
    .register_rst_n      (register_rst_n),
    .core_up_at_register (core_up_at_register),
    .register_up_at_core (register_up_at_core),
    .slice_rst_n         (slice_rst_n),
    .slices_up           (slices_up)
  );

  // retire steering
  stb_retire_steer u_retire_steer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .retire0_valid      (retire0_valid),
    .retire0_addr       (retire0_addr),
    .retire0_data       (retire0_data),
    .retire0_mask       (retire0_mask),
    .retire1_valid      (retire1_valid),
    .retire1_addr       (retire1_addr),
    .retire1_data       (retire1_data),
    .retire1_mask       (retire1_mask),
    .fence_valid        (fence_valid),
    .retire_ready       (retire_ready),
    .fence_ready        (fence_ready),
    .slices_up          (slices_up),
    .reserve_if_spent   (reserve_if_spent),
    .reserve_if_unspent (reserve_if_unspent),
    .spend              (spend),
    .free_after_fence   (free_after_fence),
    .free_without_fence (free_without_fence),
    .fence_accept       (fence_accept),
    .stores_accepted    (stores_accepted),
    .lane_valid         (lane_valid),
    .lane0_addr         (lane0_addr),
    .lane0_data         (lane0_data),
    .lane0_mask         (lane0_mask),
    .lane1_addr         (lane1_addr),
    .lane1_data         (lane1_data),
    .lane1_mask         (lane1_mask),
    .lookup_fence       (lookup_fence)
  );

  // both readies come from one register
  assign retire0_ready = retire_ready;
  assign retire1_ready = retire_ready;

  // entry credits
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    stb_credit_counter u_credit_counter (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .spend              (spend[s]),
      .credit_return      (credit_return[s]),
      .reserve_if_spent   (reserve_if_spent[s]),
      .reserve_if_unspent (reserve_if_unspent[s])
    );
  end

  // epochs
  stb_epoch_tracker u_epoch_tracker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .fence_accept       (fence_accept),
    .slice_epoch        (slice_epoch),
    .epoch_pending      (epoch_pending),
    .drain_epoch        (drain_epoch),
    .retire_epoch       (retire_epoch),
    .epochs_in_use      (epochs_in_use),
    .free_after_fence   (free_after_fence),
    .free_without_fence (free_without_fence),
    .slice_epoch_seen   (slice_epoch_seen),
    .epoch_pending_seen (epoch_pending_seen)
  );

  // drain arbiter
  assign bank_ready = {l1_bank7_ready, l1_bank6_ready, l1_bank5_ready, l1_bank4_ready, l1_bank3_ready, l1_bank2_ready, l1_bank1_ready, l1_bank0_ready};

  stb_bank_arbiter u_bank_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_valid   (drain_req_valid),
    .request_entry0  (drain_req_entry0),
    .request_entry1  (drain_req_entry1),
    .request_bank0   (drain_req_bank0),
    .request_bank1   (drain_req_bank1),
    .bank_ready      (bank_ready),
    .drain_grant     (drain_grant),
    .crossbar_select (crossbar_select)
  );

  // spine register of each drain bus
  for (genvar s = 0; s < SLICES; s++) begin : g_spine
    stb_drain_spine u_drain_spine (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .drain_valid (drain_valid[s]),
      .drain_addr  (drain_addr[s]),
      .drain_data  (drain_data[s]),
      .drain_mask  (drain_mask[s]),
      .drain_check (drain_check[s]),
      .spine_valid (spine_valid[s]),
      .spine_addr  (spine_addr[s]),
      .spine_data  (spine_data[s]),
      .spine_mask  (spine_mask[s]),
      .spine_check (spine_check[s])
    );
  end

  // crossbar and L1 output registers
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    stb_l1_output u_l1_output (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .slices_up   (slices_up),
      .select      (crossbar_select[b]),
      .drain_valid (spine_valid),
      .drain_addr  (spine_addr),
      .drain_data  (spine_data),
      .drain_mask  (spine_mask),
      .drain_check (spine_check),
      .l1_valid    (bank_valid[b]),
      .l1_addr     (bank_addr[b]),
      .l1_data     (bank_data[b]),
      .l1_mask     (bank_mask[b]),
      .l1_check    (bank_check[b])
    );
  end

  assign l1_bank0_valid = bank_valid[0];
  assign l1_bank0_addr  = bank_addr[0];
  assign l1_bank0_data  = bank_data[0];
  assign l1_bank0_mask  = bank_mask[0];
  assign l1_bank0_check = bank_check[0];
  assign l1_bank1_valid = bank_valid[1];
  assign l1_bank1_addr  = bank_addr[1];
  assign l1_bank1_data  = bank_data[1];
  assign l1_bank1_mask  = bank_mask[1];
  assign l1_bank1_check = bank_check[1];
  assign l1_bank2_valid = bank_valid[2];
  assign l1_bank2_addr  = bank_addr[2];
  assign l1_bank2_data  = bank_data[2];
  assign l1_bank2_mask  = bank_mask[2];
  assign l1_bank2_check = bank_check[2];
  assign l1_bank3_valid = bank_valid[3];
  assign l1_bank3_addr  = bank_addr[3];
  assign l1_bank3_data  = bank_data[3];
  assign l1_bank3_mask  = bank_mask[3];
  assign l1_bank3_check = bank_check[3];
  assign l1_bank4_valid = bank_valid[4];
  assign l1_bank4_addr  = bank_addr[4];
  assign l1_bank4_data  = bank_data[4];
  assign l1_bank4_mask  = bank_mask[4];
  assign l1_bank4_check = bank_check[4];
  assign l1_bank5_valid = bank_valid[5];
  assign l1_bank5_addr  = bank_addr[5];
  assign l1_bank5_data  = bank_data[5];
  assign l1_bank5_mask  = bank_mask[5];
  assign l1_bank5_check = bank_check[5];
  assign l1_bank6_valid = bank_valid[6];
  assign l1_bank6_addr  = bank_addr[6];
  assign l1_bank6_data  = bank_data[6];
  assign l1_bank6_mask  = bank_mask[6];
  assign l1_bank6_check = bank_check[6];
  assign l1_bank7_valid = bank_valid[7];
  assign l1_bank7_addr  = bank_addr[7];
  assign l1_bank7_data  = bank_data[7];
  assign l1_bank7_mask  = bank_mask[7];
  assign l1_bank7_check = bank_check[7];

  // register port
  stb_reg_bridge u_reg_bridge (
    .reg_clk             (reg_clk),
    .register_rst_n      (register_rst_n),
    .core_up_at_register (core_up_at_register),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .register_up_at_core (register_up_at_core),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_read_data    (access_read_data),
    .scan_en             (scan_en)
  );

  stb_reg_block u_reg_block (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_read_data    (access_read_data),
    .cfg_close_threshold (cfg_close_threshold),
    .cfg_idle_timeout    (cfg_idle_timeout),
    .cfg_idle_enable     (cfg_idle_enable),
    .drain_epoch         (drain_epoch),
    .retire_epoch        (retire_epoch),
    .epochs_in_use       (epochs_in_use),
    .slice_epoch         (slice_epoch_seen),
    .epoch_pending       (epoch_pending_seen),
    .stores_accepted     (stores_accepted),
    .valid_count         (event_valid_count),
    .open_count          (event_open_count),
    .merge_event         (event_merge),
    .drain_event         (event_drain),
    .parity_event        (event_parity_error),
    .error_address       (event_error_addr)
  );

  // top scan chains are stitched after placement
  assign scan_out[SLICES*SLICE_CHAINS +: TOP_CHAINS] = '0;

  // slice 0
  stb_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[0]),
    .lookup0_valid       (lane_valid[0][0]),
    .lookup0_addr        (lane0_addr),
    .lookup0_data        (lane0_data),
    .lookup0_mask        (lane0_mask),
    .lookup1_valid       (lane_valid[1][0]),
    .lookup1_addr        (lane1_addr),
    .lookup1_data        (lane1_data),
    .lookup1_mask        (lane1_mask),
    .lookup_fence        (lookup_fence),
    .credit_return       (credit_return[0]),
    .slice_epoch         (slice_epoch[0]),
    .epoch_pending       (epoch_pending[0]),
    .drain_epoch         (drain_epoch),
    .drain_req_valid     (drain_req_valid[0]),
    .drain_req_entry0    (drain_req_entry0[0]),
    .drain_req_entry1    (drain_req_entry1[0]),
    .drain_req_bank0     (drain_req_bank0[0]),
    .drain_req_bank1     (drain_req_bank1[0]),
    .drain_grant         (drain_grant[0]),
    .drain_valid         (drain_valid[0]),
    .drain_addr          (drain_addr[0]),
    .drain_data          (drain_data[0]),
    .drain_mask          (drain_mask[0]),
    .drain_check         (drain_check[0]),
    .cfg_close_threshold (cfg_close_threshold),
    .cfg_idle_timeout    (cfg_idle_timeout),
    .cfg_idle_enable     (cfg_idle_enable),
    .event_valid_count   (event_valid_count[0]),
    .event_open_count    (event_open_count[0]),
    .event_merge         (event_merge[0]),
    .event_drain         (event_drain[0]),
    .event_parity_error  (event_parity_error[0]),
    .event_error_addr    (event_error_addr[0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );
  // slice 1
  stb_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[1]),
    .lookup0_valid       (lane_valid[0][1]),
    .lookup0_addr        (lane0_addr),
    .lookup0_data        (lane0_data),
    .lookup0_mask        (lane0_mask),
    .lookup1_valid       (lane_valid[1][1]),
    .lookup1_addr        (lane1_addr),
    .lookup1_data        (lane1_data),
    .lookup1_mask        (lane1_mask),
    .lookup_fence        (lookup_fence),
    .credit_return       (credit_return[1]),
    .slice_epoch         (slice_epoch[1]),
    .epoch_pending       (epoch_pending[1]),
    .drain_epoch         (drain_epoch),
    .drain_req_valid     (drain_req_valid[1]),
    .drain_req_entry0    (drain_req_entry0[1]),
    .drain_req_entry1    (drain_req_entry1[1]),
    .drain_req_bank0     (drain_req_bank0[1]),
    .drain_req_bank1     (drain_req_bank1[1]),
    .drain_grant         (drain_grant[1]),
    .drain_valid         (drain_valid[1]),
    .drain_addr          (drain_addr[1]),
    .drain_data          (drain_data[1]),
    .drain_mask          (drain_mask[1]),
    .drain_check         (drain_check[1]),
    .cfg_close_threshold (cfg_close_threshold),
    .cfg_idle_timeout    (cfg_idle_timeout),
    .cfg_idle_enable     (cfg_idle_enable),
    .event_valid_count   (event_valid_count[1]),
    .event_open_count    (event_open_count[1]),
    .event_merge         (event_merge[1]),
    .event_drain         (event_drain[1]),
    .event_parity_error  (event_parity_error[1]),
    .event_error_addr    (event_error_addr[1]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );
  // slice 2
  stb_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[2]),
    .lookup0_valid       (lane_valid[0][2]),
    .lookup0_addr        (lane0_addr),
    .lookup0_data        (lane0_data),
    .lookup0_mask        (lane0_mask),
    .lookup1_valid       (lane_valid[1][2]),
    .lookup1_addr        (lane1_addr),
    .lookup1_data        (lane1_data),
    .lookup1_mask        (lane1_mask),
    .lookup_fence        (lookup_fence),
    .credit_return       (credit_return[2]),
    .slice_epoch         (slice_epoch[2]),
    .epoch_pending       (epoch_pending[2]),
    .drain_epoch         (drain_epoch),
    .drain_req_valid     (drain_req_valid[2]),
    .drain_req_entry0    (drain_req_entry0[2]),
    .drain_req_entry1    (drain_req_entry1[2]),
    .drain_req_bank0     (drain_req_bank0[2]),
    .drain_req_bank1     (drain_req_bank1[2]),
    .drain_grant         (drain_grant[2]),
    .drain_valid         (drain_valid[2]),
    .drain_addr          (drain_addr[2]),
    .drain_data          (drain_data[2]),
    .drain_mask          (drain_mask[2]),
    .drain_check         (drain_check[2]),
    .cfg_close_threshold (cfg_close_threshold),
    .cfg_idle_timeout    (cfg_idle_timeout),
    .cfg_idle_enable     (cfg_idle_enable),
    .event_valid_count   (event_valid_count[2]),
    .event_open_count    (event_open_count[2]),
    .event_merge         (event_merge[2]),
    .event_drain         (event_drain[2]),
    .event_parity_error  (event_parity_error[2]),
    .event_error_addr    (event_error_addr[2]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );
  // slice 3
  stb_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (slice_rst_n[3]),
    .lookup0_valid       (lane_valid[0][3]),
    .lookup0_addr        (lane0_addr),
    .lookup0_data        (lane0_data),
    .lookup0_mask        (lane0_mask),
    .lookup1_valid       (lane_valid[1][3]),
    .lookup1_addr        (lane1_addr),
    .lookup1_data        (lane1_data),
    .lookup1_mask        (lane1_mask),
    .lookup_fence        (lookup_fence),
    .credit_return       (credit_return[3]),
    .slice_epoch         (slice_epoch[3]),
    .epoch_pending       (epoch_pending[3]),
    .drain_epoch         (drain_epoch),
    .drain_req_valid     (drain_req_valid[3]),
    .drain_req_entry0    (drain_req_entry0[3]),
    .drain_req_entry1    (drain_req_entry1[3]),
    .drain_req_bank0     (drain_req_bank0[3]),
    .drain_req_bank1     (drain_req_bank1[3]),
    .drain_grant         (drain_grant[3]),
    .drain_valid         (drain_valid[3]),
    .drain_addr          (drain_addr[3]),
    .drain_data          (drain_data[3]),
    .drain_mask          (drain_mask[3]),
    .drain_check         (drain_check[3]),
    .cfg_close_threshold (cfg_close_threshold),
    .cfg_idle_timeout    (cfg_idle_timeout),
    .cfg_idle_enable     (cfg_idle_enable),
    .event_valid_count   (event_valid_count[3]),
    .event_open_count    (event_open_count[3]),
    .event_merge         (event_merge[3]),
    .event_drain         (event_drain[3]),
    .event_parity_error  (event_parity_error[3]),
    .event_error_addr    (event_error_addr[3]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out            (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

endmodule
