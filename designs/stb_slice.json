{
  "top": "stb_slice",
  "files": [
    "rtl/common/stb_pkg.sv",
    "rtl/common/stb_sram_32x46.sv",
    "rtl/common/stb_clock_gate.sv",
    "rtl/common/stb_sync.sv",
    "rtl/slice/stb_slice_age_matrix.sv",
    "rtl/slice/stb_slice_cam.sv",
    "rtl/slice/stb_slice_data_array.sv",
    "rtl/slice/stb_slice_drain_output.sv",
    "rtl/slice/stb_slice_drain_request.sv",
    "rtl/slice/stb_slice_encode.sv",
    "rtl/slice/stb_slice_entry_control.sv",
    "rtl/slice/stb_slice_input.sv",
    "rtl/slice/stb_slice_mask_file.sv",
    "rtl/slice/stb_slice_secded.sv",
    "rtl/slice/stb_slice_write_stage.sv",
    "rtl/slice/stb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stb_tb",
    "files": [
      "rtl/common/stb_reset_sync.sv",
      "rtl/top/stb_bank_arbiter.sv",
      "rtl/top/stb_credit_counter.sv",
      "rtl/top/stb_drain_spine.sv",
      "rtl/top/stb_epoch_tracker.sv",
      "rtl/top/stb_l1_output.sv",
      "rtl/top/stb_reg_block.sv",
      "rtl/top/stb_reg_bridge.sv",
      "rtl/top/stb_reset_control.sv",
      "rtl/top/stb_retire_steer.sv",
      "rtl/top/stb_top.sv",
      "tb/stb_sram_record_pkg.sv",
      "tb/stb_model_pkg.sv",
      "tb/fakeregfile_32x46.sv",
      "tb/stb_store_driver.sv",
      "tb/stb_l1_model.sv",
      "tb/stb_reg_master.sv",
      "tb/stb_checks.sv",
      "tb/stb_array_monitor.sv",
      "tb/stb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merge",
      "+test=conflict",
      "+test=fence",
      "+test=full",
      "+test=backpressure",
      "+test=parity",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_register",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/stb_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/stb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stores_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}