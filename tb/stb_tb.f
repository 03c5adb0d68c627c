--timescale 1ns/1ps
rtl/common/stb_pkg.sv
rtl/common/stb_sram_32x46.sv
rtl/common/stb_clock_gate.sv
rtl/common/stb_sync.sv
rtl/common/stb_reset_sync.sv
rtl/slice/stb_slice.sv
rtl/slice/stb_slice_age_matrix.sv
rtl/slice/stb_slice_cam.sv
rtl/slice/stb_slice_data_array.sv
rtl/slice/stb_slice_drain_output.sv
rtl/slice/stb_slice_drain_request.sv
rtl/slice/stb_slice_encode.sv
rtl/slice/stb_slice_entry_control.sv
rtl/slice/stb_slice_input.sv
rtl/slice/stb_slice_mask_file.sv
rtl/slice/stb_slice_secded.sv
rtl/slice/stb_slice_write_stage.sv
rtl/top/stb_bank_arbiter.sv
rtl/top/stb_credit_counter.sv
rtl/top/stb_drain_spine.sv
rtl/top/stb_epoch_tracker.sv
rtl/top/stb_l1_output.sv
rtl/top/stb_reg_block.sv
rtl/top/stb_reg_bridge.sv
rtl/top/stb_reset_control.sv
rtl/top/stb_retire_steer.sv
rtl/top/stb_top.sv
tb/ICGx2_ASAP7_75t_R.sv
tb/stb_sram_record_pkg.sv
tb/stb_model_pkg.sv
tb/fakeregfile_32x46.sv
tb/stb_store_driver.sv
tb/stb_l1_model.sv
tb/stb_reg_master.sv
tb/stb_checks.sv
tb/stb_array_monitor.sv
tb/stb_tb.sv
