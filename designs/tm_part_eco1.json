{
  "top": "tm_part",
  "files": [
    "build/eco1/src/rtl/tm_pkg.sv",
    "build/eco1/src/rtl/tm_clock_gate.sv",
    "build/eco1/src/rtl/tm_sram_128x64.sv",
    "build/eco1/src/rtl/tm_prefix_adder.sv",
    "build/eco1/src/rtl/tm_rmw_pipe.sv",
    "build/eco1/src/rtl/tm_counter_engine.sv",
    "build/eco1/src/rtl/tm_hist_timer.sv",
    "build/eco1/src/rtl/tm_histograms.sv",
    "build/eco1/src/rtl/tm_stats_readout.sv",
    "build/eco1/src/rtl/tm_stats.sv",
    "build/eco1/src/rtl/tm_lane_delay.sv",
    "build/eco1/src/rtl/tm_deskew.sv",
    "build/eco1/src/rtl/tm_header_check.sv",
    "build/eco1/src/rtl/tm_delineator.sv",
    "build/eco1/src/rtl/tm_match.sv",
    "build/eco1/src/rtl/tm_injector.sv",
    "build/eco1/src/rtl/tm_edit_align.sv",
    "build/eco1/src/rtl/tm_part_regs.sv",
    "build/eco1/src/rtl/tm_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lairg_tm_tb",
    "files": [
      "build/eco1/src/rtl/tm_sync.sv",
      "build/eco1/src/rtl/tm_reset_sync.sv",
      "build/eco1/src/rtl/tm_apb_slave.sv",
      "build/eco1/src/rtl/tm_bridge_apb.sv",
      "build/eco1/src/rtl/tm_bridge_core.sv",
      "build/eco1/src/rtl/tm_core_regs.sv",
      "build/eco1/src/rtl/tm_timebase.sv",
      "build/eco1/src/rtl/tm_trig_matrix.sv",
      "build/eco1/src/rtl/tm_cfg_fabric.sv",
      "build/eco1/src/rtl/tm_capture_fifo.sv",
      "build/eco1/src/rtl/tm_readout.sv",
      "build/eco1/src/rtl/tm_quarter_stage.sv",
      "build/eco1/src/rtl/tm_lockup_latch.sv",
      "build/eco1/src/rtl/lairg_tm.sv",
      "build/eco1/src/tb/tm_ref_model.sv",
      "build/eco1/src/tb/lairg_tm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=deskew",
      "+test=delineate",
      "+test=inject",
      "+test=lookahead",
      "+test=trigger",
      "+test=clear",
      "+test=readout",
      "+test=histogram",
      "+test=registers",
      "+test=one_shot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/tb/tm_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tm_part/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
