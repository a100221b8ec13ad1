{
  "top": "mimo_bank",
  "files": [
    "rtl/mimo_pkg.sv",
    "rtl/mimo_bank.sv",
    "rtl/mimo_clock_mux.sv",
    "rtl/mimo_control.sv",
    "rtl/mimo_datapath.sv",
    "rtl/mimo_icg.sv",
    "rtl/mimo_ingress.sv",
    "rtl/mimo_lane.sv",
    "rtl/mimo_lane_error.sv",
    "rtl/mimo_lane_filter.sv",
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
    "rtl/mimo_update_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "eq_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ch_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "eq_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ch_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mimo_bank_tb",
    "files": [
      "tb/mimo_bank_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mimo_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "mimo_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mimo_bank/config.mk",
    "sdc": [
      "constraints/mimo_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_mbaud",
    "claimed": 4000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hitless Transmission Baud Rate Switching in a Real-Time Transponder Assisted by an Auto-Negotiation Protocol",
      "First Demonstration of FPGA-based Hitless Flexible Receiver with Blind Modulation Format Identification"
    ]
  }
}