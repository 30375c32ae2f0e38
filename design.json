{
  "top": "ann_engine",
  "files": [
    "rtl/apb_regs.sv",
    "rtl/candidate_list.sv",
    "rtl/cdc_mirror_rx.sv",
    "rtl/cdc_mirror_tx.sv",
    "rtl/clock_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/fetch_reorder.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/perf_counters.sv",
    "rtl/pq_scorer.sv",
    "rtl/query_intake.sv",
    "rtl/rerank.sv",
    "rtl/rerank_top_list.sv",
    "rtl/reset_sync.sv",
    "rtl/search_ctrl.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_128x64_1r1w.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_test_logic.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_ctrl.sv",
    "rtl/visited_filter.sv",
    "rtl/ann_engine.sv"
  ],
  "inc": [
    "models"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ann_engine_tb",
    "files": [
      "tb/ann_model.sv",
      "tb/ann_data.sv",
      "tb/ann_engine_tb.sv"
    ],
    "inc": [
      "models"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bloom",
      "+test=short",
      "+test=dram",
      "+test=framing",
      "+test=rst",
      "+test=preset",
      "+test=trst",
      "+test=mbist +macro_fault_ns=40000",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ann_model.sv",
  "macros": [
    {
      "name": "fakeram7_256x32",
      "model": "models/fakeram7_256x32.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc",
      "constraints/mbist.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
