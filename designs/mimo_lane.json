{
  "top": "mimo_lane",
  "files": [
    "rtl/mimo_pkg.sv",
    "rtl/mimo_lane.sv",
    "rtl/mimo_lane_error.sv",
    "rtl/mimo_lane_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eq_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mimo_bank_tb",
    "files": [
      "rtl/mimo_bank.sv",
      "rtl/mimo_clock_mux.sv",
      "rtl/mimo_control.sv",
      "rtl/mimo_datapath.sv",
      "rtl/mimo_icg.sv",
      "rtl/mimo_ingress.sv",
      "rtl/mimo_lane_gates.sv",
      "rtl/mimo_reset_control.sv",
      "rtl/mimo_reset_sync.sv",
      "rtl/mimo_ring_crossing.sv",
      "rtl/mimo_ring_reset.sv",
      "rtl/mimo_sample_feed.sv",
      "rtl/mimo_scheduler.sv",
      "rtl/mimo_stage_ram.sv",
      "rtl/mimo_stage_store.sv",
      "rtl/mimo_subcarrier_state.sv",
      "rtl/mimo_symbol_collect.sv",
      "rtl/mimo_sync.sv",
      "rtl/mimo_tap_adapt.sv",
      "rtl/mimo_tap_feed.sv",
      "rtl/mimo_tap_ram.sv",
      "rtl/mimo_tap_store.sv",
      "rtl/mimo_update_engine.sv",
      "tb/mimo_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=idle",
      "+test=bringup",
      "+test=sparse",
      "+test=eq_reset",
      "+test=ch_reset",
      "+test=overlap",
      "+test=deactivate",
      "+test=rotation",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mimo_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mimo_lane/config.mk",
    "sdc": [
      "constraints/mimo_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hitless Transmission Baud Rate Switching in a Real-Time Transponder Assisted by an Auto-Negotiation Protocol",
      "First Demonstration of FPGA-based Hitless Flexible Receiver with Blind Modulation Format Identification"
    ]
  }
}