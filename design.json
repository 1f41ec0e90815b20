{
  "top": "wimble_ahc",
  "files": [
    "rtl/ahc_pkg.sv",
    "rtl/ahc_apb_slave.sv",
    "rtl/ahc_bucket.sv",
    "rtl/ahc_clock_gate.sv",
    "rtl/ahc_core_regs.sv",
    "rtl/ahc_crossing_initiator.sv",
    "rtl/ahc_crossing_responder.sv",
    "rtl/ahc_data_path.sv",
    "rtl/ahc_desc_out.sv",
    "rtl/ahc_desc_queue.sv",
    "rtl/ahc_engine.sv",
    "rtl/ahc_fetch_out.sv",
    "rtl/ahc_fetch_table.sv",
    "rtl/ahc_fill_in.sv",
    "rtl/ahc_first_set.sv",
    "rtl/ahc_input.sv",
    "rtl/ahc_issue.sv",
    "rtl/ahc_lookup.sv",
    "rtl/ahc_miss_buffer.sv",
    "rtl/ahc_reset_sync.sv",
    "rtl/ahc_scrub.sv",
    "rtl/ahc_sram_data.sv",
    "rtl/ahc_sram_park.sv",
    "rtl/ahc_sram_tag.sv",
    "rtl/ahc_sync.sv",
    "rtl/wimble_ahc.sv"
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
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/ahc_tb_pkg.sv",
      "tb/wimble_ahc_tb.sv"
    ],
    "inc": [],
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
  "model": "model/ahc_ref.py",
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