{
  "top": "mimo_bank",
  "files": ["rtl/mimo_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "eq_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "ch_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 4.0}
  ],
  "reset": {"port": "eq_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ch_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mimo_bank_tb",
    "files": ["tb/mimo_bank_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=capacity", "+test=idle", "+test=bringup", "+test=sparse",
                 "+test=eq_reset", "+test=ch_reset", "+test=overlap", "+test=deactivate", "+test=rotation"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mimo_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_32x46", "mimo_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/bank/config.mk", "sdc": ["constraints/mimo_bank.func.sdc"]},
  "goal": {"figure": "bench_sustained_mbaud", "claimed": 4000},
  "lineage": {"kind": "own", "documents": ["Hitless Transmission Baud Rate Switching in a Real-Time Transponder Assisted by an Auto-Negotiation Protocol", "First Demonstration of FPGA-based Hitless Flexible Receiver with Blind Modulation Format Identification"]}
}
