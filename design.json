{
  "top": "vieste_vp",
  "files": [
    "rtl/vp_axi_slave.v",
    "rtl/vp_clock_divider.v",
    "rtl/vp_clock_gate.v",
    "rtl/vp_counters.v",
    "rtl/vp_history_hash.v",
    "rtl/vp_history_shift.v",
    "rtl/vp_input_ports.v",
    "rtl/vp_l1_bank.v",
    "rtl/vp_l1_table.v",
    "rtl/vp_l1_update.v",
    "rtl/vp_l2_bank.v",
    "rtl/vp_l2_table.v",
    "rtl/vp_pc_hash.v",
    "rtl/vp_reset_sync.v",
    "rtl/vp_response.v",
    "rtl/vp_search.v",
    "rtl/vp_slot.v",
    "rtl/vp_sram_l1.v",
    "rtl/vp_sram_l2_tag.v",
    "rtl/vp_sram_l2_value.v",
    "rtl/vp_sweep.v",
    "rtl/vp_training.v",
    "rtl/vp_value_fold.v",
    "rtl/vp_window.v",
    "rtl/vieste_vp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vieste_vp_tb",
    "files": [
      "model/vieste_vp_model.sv",
      "tb/vieste_vp_bench.sv",
      "tb/vieste_vp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fetchgroup",
      "+test=distance",
      "+test=squash",
      "+test=resets +order=0",
      "+test=resets +order=1",
      "+test=banks",
      "+test=chain",
      "+test=axi",
      "+test=l1train",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vieste_vp_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_responses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Evaluating the Energy Efficiency of Trace Caches"
    ]
  }
}