{
  "top": "lairg_tm",
  "files": [
    "rtl/tm_pkg.sv",
    "rtl/tm_clock_gate.sv",
    "rtl/tm_sram_128x64.sv",
    "rtl/tm_prefix_adder.sv",
    "rtl/tm_rmw_pipe.sv",
    "rtl/tm_counter_engine.sv",
    "rtl/tm_hist_timer.sv",
    "rtl/tm_histograms.sv",
    "rtl/tm_stats_readout.sv",
    "rtl/tm_stats.sv",
    "rtl/tm_lane_delay.sv",
    "rtl/tm_deskew.sv",
    "rtl/tm_header_check.sv",
    "rtl/tm_delineator.sv",
    "rtl/tm_match.sv",
    "rtl/tm_injector.sv",
    "rtl/tm_edit_align.sv",
    "rtl/tm_part_regs.sv",
    "rtl/tm_part.sv",
    "rtl/tm_sync.sv",
    "rtl/tm_reset_sync.sv",
    "rtl/tm_lockup_latch.sv",
    "rtl/tm_apb_slave.sv",
    "rtl/tm_bridge_apb.sv",
    "rtl/tm_bridge_core.sv",
    "rtl/tm_core_regs.sv",
    "rtl/tm_timebase.sv",
    "rtl/tm_trig_matrix.sv",
    "rtl/tm_cfg_fabric.sv",
    "rtl/tm_capture_fifo.sv",
    "rtl/tm_readout.sv",
    "rtl/tm_quarter_stage.sv",
    "rtl/lairg_tm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "lairg_tm_tb",
    "files": [
      "tb/tm_ref_model.sv",
      "tb/lairg_tm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=apb_core_reset",
      "+test=deskew",
      "+test=delineate,three_headers",
      "+test=inject",
      "+test=lookahead",
      "+test=trigger",
      "+test=clear",
      "+test=readout",
      "+test=histogram",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tm_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "tm_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lairg_tm/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
