{
  "top": "teq_tile",
  "files": [
    "rtl/teq_pkg.sv",
    "rtl/teq_clock_gate.sv",
    "rtl/teq_csa.sv",
    "rtl/teq_csa_tree.sv",
    "rtl/teq_prefix_adder.sv",
    "rtl/teq_booth_recode.sv",
    "rtl/teq_booth_mul.sv",
    "rtl/teq_tap_bank.sv",
    "rtl/teq_ctrl_pipe.sv",
    "rtl/teq_window.sv",
    "rtl/teq_sum_stage.sv",
    "rtl/teq_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333}],
  "reset": {"port": "in_rst", "active": "high", "sync": true},
  "bench": {
    "top": "teq_tile_tb",
    "files": ["tb/teq_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 20,
    "plusargs": [
      "+case=random_tile15",
      "+case=random_tile0",
      "+case=random_tile7",
      "+case=full_scale",
      "+case=swap_write_order",
      "+case=foreign_writes",
      "+case=valid_gaps",
      "+case=reset_mid_traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/teq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": ["constraints/teq_tile.func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
