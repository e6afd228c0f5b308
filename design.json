{
  "top": "naranjilla_cor",
  "files": [
    "rtl/apb_slave.v",
    "rtl/bg_stats.v",
    "rtl/bin_max.v",
    "rtl/ch_front.v",
    "rtl/clk_gate.v",
    "rtl/coef_store.v",
    "rtl/cor_channel.v",
    "rtl/correlator.v",
    "rtl/id_revision.v",
    "rtl/idcode_version.v",
    "rtl/jtag_tap.v",
    "rtl/lost_notify.v",
    "rtl/mbist_ctrl.v",
    "rtl/naranjilla_cor.v",
    "rtl/peak_pick.v",
    "rtl/req_target.v",
    "rtl/result_fifo.v",
    "rtl/ret_merger.v",
    "rtl/rst_sync.v",
    "rtl/sat_tracker.v",
    "rtl/shot_ctrl.v",
    "rtl/smp_capture.v",
    "rtl/smp_regs.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_512x32.v",
    "rtl/sram_2p_512x32.v",
    "rtl/sync_2ff.v",
    "rtl/threshold.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low"
    },
    {
      "port": "trst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "naranjilla_cor_tb",
    "files": [
      "tb/cor_ref_pkg.sv",
      "tb/naranjilla_cor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steady",
      "+test=idle",
      "+test=bist",
      "+test=bist_faults +sram_fault=u_ch0.u_win0:dout0=1,u_ch0.u_coef:addr7=0,u_ch2.u_win1:addr8=1,u_ch2.u_bg:dout17=0,u_ch3.u_coef:dout30=1,u_ch3.u_bg:addr0=0",
      "+test=tap",
      "+test=apb,lost",
      "+test=resets",
      "+test=backpressure,fifo_edge",
      "+test=period",
      "+test=detect,scan_toggle",
      "+test=backpressure,period +seed=2,3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cor_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_shot_cycles",
    "claimed": 1100
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multilevel partitioning for low-power test, sections 1 and 3.2"
    ]
  }
}
