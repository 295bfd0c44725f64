{
  "top": "nkongsamba",
  "files": [
    "rtl/msd_pkg.sv",
    "rtl/msd_sync.sv",
    "rtl/msd_reset_sync.sv",
    "rtl/msd_clock_mux.sv",
    "rtl/msd_clock_gate.sv",
    "rtl/msd_sram_sp512x32.sv",
    "rtl/msd_sram_dp512x32.sv",
    "rtl/msd_sram_sp256x64.sv",
    "rtl/msd_capture_fifo.sv",
    "rtl/msd_capture.sv",
    "rtl/msd_ring.sv",
    "rtl/msd_detector.sv",
    "rtl/msd_estimator.sv",
    "rtl/msd_dispatch.sv",
    "rtl/msd_lane_schedule.sv",
    "rtl/msd_lane_fetch.sv",
    "rtl/msd_lane_branch.sv",
    "rtl/msd_lane_acs.sv",
    "rtl/msd_lane_traceback.sv",
    "rtl/msd_lane.sv",
    "rtl/msd_result.sv",
    "rtl/msd_reply_queue.sv",
    "rtl/msd_reply_out.sv",
    "rtl/msd_pps.sv",
    "rtl/msd_spi.sv",
    "rtl/msd_regs.sv",
    "rtl/msd_mbist.sv",
    "rtl/msd_core.sv",
    "rtl/msd_bsr_cell.sv",
    "rtl/msd_tap.sv",
    "rtl/nkongsamba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 25,
      "target_ns": 25
    },
    {
      "port": "jtag_tck",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nkongsamba_tb",
    "files": [
      "tb/msd_tb_pkg.sv",
      "tb/nkongsamba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=reset",
      "+test=downlink +seed=3",
      "+test=downlink_hold",
      "+test=spi",
      "+test=jtag",
      "+test=mbist_jtag",
      "+test=mbist_spi",
      "+test=fullscale",
      "+test=reset_minimum +seed=7",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/msd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
