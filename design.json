{
  "top": "srch",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_deskew.sv",
    "rtl/capture.sv",
    "rtl/sample_bus.sv",
    "rtl/code_gen.sv",
    "rtl/correlator.sv",
    "rtl/corr_cluster.sv",
    "rtl/corr_array.sv",
    "rtl/energy.sv",
    "rtl/divider.sv",
    "rtl/measure.sv",
    "rtl/code_stepper.sv",
    "rtl/gap_seq.sv",
    "rtl/report_out.sv",
    "rtl/ahb_port.sv",
    "rtl/srch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.3,
      "target_ns": 9.3
    },
    {
      "port": "lane0_clk",
      "period_ns": 130.2,
      "target_ns": 130.2
    },
    {
      "port": "lane1_clk",
      "period_ns": 130.2,
      "target_ns": 130.2
    },
    {
      "port": "lane2_clk",
      "period_ns": 130.2,
      "target_ns": 130.2
    },
    {
      "port": "lane3_clk",
      "period_ns": 130.2,
      "target_ns": 130.2
    },
    {
      "port": "hclk",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srch_tb",
    "files": [
      "tb/srch_tb_pkg.sv",
      "tb/lane_phy.sv",
      "tb/ahb_master.sv",
      "tb/report_sink.sv",
      "tb/srch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=lane",
      "+test=workload",
      "+test=resets",
      "+test=random_start",
      "+test=errors",
      "+test=slot_timing",
      "+test=cpich_phase",
      "+test=frame_boundary",
      "+test=full_scale",
      "+test=cell_replace",
      "+test=test_mode",
      "+test=search_reads"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srch_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
