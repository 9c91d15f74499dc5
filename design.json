{
  "top": "yambio_tl1",
  "files": [
    "rtl/common/tl1_pkg.sv",
    "rtl/common/tl1_clock_gate.sv",
    "rtl/bank/tl1_bank_arbiter.sv",
    "rtl/bank/tl1_bank_data_channel.sv",
    "rtl/bank/tl1_bank_data_stage.sv",
    "rtl/bank/tl1_bank_fill_buffer.sv",
    "rtl/bank/tl1_bank_miss_queue.sv",
    "rtl/bank/tl1_bank_prq.sv",
    "rtl/bank/tl1_bank_response_queue.sv",
    "rtl/bank/tl1_bank_scrubber.sv",
    "rtl/bank/tl1_bank_tag_stage.sv",
    "rtl/bank/tl1_bank_valid_lru.sv",
    "rtl/bank/tl1_data_ram.sv",
    "rtl/bank/tl1_tag_ram.sv",
    "rtl/bank/tl1_bank.sv",
    "rtl/top/tl1_clock_mux.sv",
    "rtl/top/tl1_coalescer.sv",
    "rtl/top/tl1_config.sv",
    "rtl/top/tl1_crossbar.sv",
    "rtl/top/tl1_fill_router.sv",
    "rtl/top/tl1_miss_arbiter.sv",
    "rtl/top/tl1_output_buffer.sv",
    "rtl/top/tl1_ref_ram.sv",
    "rtl/top/tl1_request_input.sv",
    "rtl/top/tl1_reset.sv",
    "rtl/top/tl1_response_buffer.sv",
    "rtl/top/tl1_rob.sv",
    "rtl/top/tl1_rob_ram.sv",
    "rtl/top/tl1_signature.sv",
    "rtl/top/tl1_write_merger.sv",
    "rtl/top/yambio_tl1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tl1_tb",
    "files": [
      "tb/tl1_tb_pkg.sv",
      "tb/tl1_tb_l2.sv",
      "tb/tl1_tb_monitor.sv",
      "tb/tl1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=prq_full",
      "+test=victim",
      "+test=backpressure",
      "+test=miss_order",
      "+test=signature",
      "+test=parity",
      "+test=drain_parity",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/tl1_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x28",
    "tl1_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yambio_tl1/config.mk",
    "sdc": [
      "constraints/yambio_tl1/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
