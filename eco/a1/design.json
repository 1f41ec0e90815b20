{
  "top": "wimble_ahc",
  "files": [
    "build/a1/source/rtl/ahc_pkg.sv",
    "build/a1/source/rtl/ahc_apb_slave.sv",
    "build/a1/source/rtl/ahc_bucket.sv",
    "build/a1/source/rtl/ahc_clock_gate.sv",
    "build/a1/source/rtl/ahc_core_regs.sv",
    "build/a1/source/rtl/ahc_crossing_initiator.sv",
    "build/a1/source/rtl/ahc_crossing_responder.sv",
    "build/a1/source/rtl/ahc_data_path.sv",
    "build/a1/source/rtl/ahc_desc_out.sv",
    "build/a1/source/rtl/ahc_desc_queue.sv",
    "build/a1/source/rtl/ahc_engine.sv",
    "build/a1/source/rtl/ahc_fetch_out.sv",
    "build/a1/source/rtl/ahc_fetch_table.sv",
    "build/a1/source/rtl/ahc_fill_in.sv",
    "build/a1/source/rtl/ahc_first_set.sv",
    "build/a1/source/rtl/ahc_input.sv",
    "build/a1/source/rtl/ahc_issue.sv",
    "build/a1/source/rtl/ahc_lookup.sv",
    "build/a1/source/rtl/ahc_miss_buffer.sv",
    "build/a1/source/rtl/ahc_reset_sync.sv",
    "build/a1/source/rtl/ahc_scrub.sv",
    "build/a1/source/rtl/ahc_sram_data.sv",
    "build/a1/source/rtl/ahc_sram_park.sv",
    "build/a1/source/rtl/ahc_sram_tag.sv",
    "build/a1/source/rtl/ahc_sync.sv",
    "build/a1/source/rtl/wimble_ahc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wimble_ahc_tb",
    "files": [
      "build/a1/source/tb/models/fakeram7_256x256.sv",
      "build/a1/source/tb/models/fakeram_256x64.sv",
      "build/a1/source/tb/models/fakeregfile_128x64.sv",
      "build/a1/source/tb/ahc_tb_pkg.sv",
      "build/a1/source/tb/wimble_ahc_tb.sv"
    ],
    "inc": [],
    "defines": [
      "WIMBLE_AHC_A1"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=miss",
      "+test=backpressure +seed=11",
      "+test=backpressure +seed=12",
      "+test=errors +seed=7",
      "+test=parity +parity_fault=2",
      "+test=apb",
      "+test=core_reset +seed=3",
      "+test=core_reset +seed=4",
      "+test=directed",
      "+test=scrub"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/a1/source/model/ahc_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wimble_ahc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_mrps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}