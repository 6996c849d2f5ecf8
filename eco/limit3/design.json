{
  "top": "sack",
  "files": [
    "build/eco/limit3/rtl/sack_clock_gate.sv",
    "build/eco/limit3/rtl/sack_sync.sv",
    "build/eco/limit3/rtl/sack_reset_sync.sv",
    "build/eco/limit3/rtl/sram_1r1w_128x64.sv",
    "build/eco/limit3/rtl/sack_hazard.sv",
    "build/eco/limit3/rtl/sack_window.sv",
    "build/eco/limit3/rtl/sack_bank_slice.sv",
    "build/eco/limit3/rtl/sack_ack_search.sv",
    "build/eco/limit3/rtl/sack_run_search.sv",
    "build/eco/limit3/rtl/sack_ageing.sv",
    "build/eco/limit3/rtl/sack_segment_count.sv",
    "build/eco/limit3/rtl/sack_format.sv",
    "build/eco/limit3/rtl/sack_pipeline.sv",
    "build/eco/limit3/rtl/sack_reg_port.sv",
    "build/eco/limit3/rtl/sack_control.sv",
    "build/eco/limit3/rtl/sack_ingest.sv",
    "build/eco/limit3/rtl/sack_output.sv",
    "build/eco/limit3/rtl/sack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sack_tb",
    "files": [
      "build/eco/limit3/tb/sack_reference.sv",
      "build/eco/limit3/tb/sack_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/review.hex",
      "tests/cases/burst.hex",
      "tests/cases/random.hex",
      "tests/cases/resets.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=edges",
      "+test=registers",
      "+test=review",
      "+test=resets_core",
      "+test=resets_port",
      "+test=resets_both",
      "+test=vectors",
      "+test=limit3_vectors,limit3_random,limit3_toggle"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sack_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sack_func.sdc"
    ]
  },
  "goal": {
    "figure": "range_rate_mrps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
