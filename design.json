{
  "top": "lrx_top",
  "files": [
    "rtl/lrx_sync.sv",
    "rtl/lrx_reset_sync.sv",
    "rtl/lrx_clock_gate.sv",
    "rtl/lrx_sram_1p_256x48.sv",
    "rtl/lrx_elastic.sv",
    "rtl/lrx_marker_align.sv",
    "rtl/lrx_delay_line.sv",
    "rtl/lrx_thr_divider.sv",
    "rtl/lrx_threshold.sv",
    "rtl/lrx_correlator.sv",
    "rtl/lrx_capture_history.sv",
    "rtl/lrx_capture.sv",
    "rtl/lrx_readout.sv",
    "rtl/lrx_lane.sv",
    "rtl/lrx_tie_bit.sv",
    "rtl/lrx_apb_regs.sv",
    "rtl/lrx_deskew.sv",
    "rtl/lrx_event_counter.sv",
    "rtl/lrx_fit_adder.sv",
    "rtl/lrx_fit_em.sv",
    "rtl/lrx_fit_exp_rom.sv",
    "rtl/lrx_fit_init.sv",
    "rtl/lrx_fit_mult.sv",
    "rtl/lrx_fit_recip_rom.sv",
    "rtl/lrx_fitter.sv",
    "rtl/lrx_lane_port.sv",
    "rtl/lrx_report_fifo.sv",
    "rtl/lrx_sram_1p_256x16.sv",
    "rtl/lrx_sram_2p_256x32.sv",
    "rtl/lrx_templates.sv",
    "rtl/lrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "rx_clk0",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lrx_tb",
    "files": [
      "tb/lrx_tb_clock.sv",
      "tb/lrx_tb_phy.sv",
      "tb/lrx_tb_apb.sv",
      "tb/lrx_tb_monitor.sv",
      "tb/lrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=burst",
      "+test=config",
      "+test=markers",
      "+test=skew",
      "+test=backpressure",
      "+test=resets",
      "+test=resets_core",
      "+test=resets_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets_full",
      "+test=lane_clock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "lrx_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lrx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
