{
  "top": "lane_quad",
  "files": [
    "rtl/retimer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_input.sv",
    "rtl/block_aligner.sv",
    "rtl/descrambler.sv",
    "rtl/os_detector.sv",
    "rtl/rx_lane.sv",
    "rtl/elastic_buffer.sv",
    "rtl/lane_down.sv",
    "rtl/lane_counters.sv",
    "rtl/quad_registers.sv",
    "rtl/lane_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "retimer_tb",
    "files": [
      "rtl/deskew_ram.sv",
      "rtl/deskew_lane.sv",
      "rtl/deskew_control.sv",
      "rtl/skp_regen.sv",
      "rtl/scrambler.sv",
      "rtl/tx_staging.sv",
      "rtl/config_engine.sv",
      "rtl/pass_through.sv",
      "rtl/core_reset_ctrl.sv",
      "rtl/top_registers.sv",
      "rtl/retimer_top.sv",
      "tb/retimer_model.sv",
      "tb/retimer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_quad_0",
    "plusargs": [
      "+test=workload",
      "+test=gaps,skew",
      "+test=ppm_fast,ppm_slow",
      "+test=lane_stop,rate_phases",
      "+test=lane_reset,ready_skew_fast",
      "+test=core_reset,rate_skew_nominal",
      "+test=reset_min,quick_relock +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ready_lag,skp_fill",
      "+test=config +scan_capture",
      "+test=eieos32,scrambler_key,os_scramble,control_skp",
      "+test=rate_nominal,rate_tx_fast",
      "+test=overflow_realign"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/retimer_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_quad/settings.tcl",
    "sdc": [
      "constraints/lane_quad_func.sdc"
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
