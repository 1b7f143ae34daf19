{
  "top": "bcjr_part",
  "files": [
    "rtl/lib/bcjr_ram_64x64.v",
    "rtl/lib/bcjr_ram_128x192.v",
    "rtl/lib/bcjr_clock_gate.v",
    "rtl/part/bcjr_acs_array.v",
    "rtl/part/bcjr_acs_unit.v",
    "rtl/part/bcjr_branch_metric.v",
    "rtl/part/bcjr_config_sets.v",
    "rtl/part/bcjr_input_queue.v",
    "rtl/part/bcjr_llr_unit.v",
    "rtl/part/bcjr_max_tree.v",
    "rtl/part/bcjr_metric_store.v",
    "rtl/part/bcjr_part.v",
    "rtl/part/bcjr_reorder_buffer.v",
    "rtl/part/bcjr_sample_buffer.v",
    "rtl/part/bcjr_sample_fetch.v",
    "rtl/part/bcjr_slot_control.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bcjr_tb",
    "files": [
      "rtl/lib/bcjr_clock_and.v",
      "rtl/lib/bcjr_clock_inv.v",
      "rtl/lib/bcjr_clock_mux.v",
      "rtl/lib/bcjr_reset_sync.v",
      "rtl/lib/bcjr_sync.v",
      "rtl/top/bcjr_collect_queue.v",
      "rtl/top/bcjr_collector.v",
      "rtl/top/bcjr_config.v",
      "rtl/top/bcjr_distributor.v",
      "rtl/top/bcjr_port_in.v",
      "rtl/top/bcjr_port_out.v",
      "rtl/top/bcjr_regfile.v",
      "rtl/top/bcjr_test_clock.v",
      "rtl/top/bcjr_top.v",
      "tb/bcjr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=idle_after_frame",
      "+test=short_frames",
      "+test=config_change",
      "+test=bursty",
      "+test=snr_high",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=ahb",
      "+test=extremes",
      "+test=shift_clock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcjr_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part.mk",
    "sdc": [
      "constraints/bcjr_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
