{
  "top": "teq_top",
  "files": [
    "rtl/teq_pkg.sv",
    "rtl/teq_axi_regs.sv",
    "rtl/teq_band_store.sv",
    "rtl/teq_booth_mul.sv",
    "rtl/teq_booth_recode.sv",
    "rtl/teq_chain_end.sv",
    "rtl/teq_chain_start.sv",
    "rtl/teq_clock_gate.sv",
    "rtl/teq_core_ctrl.sv",
    "rtl/teq_cosine_table.sv",
    "rtl/teq_csa.sv",
    "rtl/teq_csa_tree.sv",
    "rtl/teq_ctrl_pipe.sv",
    "rtl/teq_divider.sv",
    "rtl/teq_event_rx.sv",
    "rtl/teq_event_tx.sv",
    "rtl/teq_exp_table.sv",
    "rtl/teq_fit.sv",
    "rtl/teq_log_db.sv",
    "rtl/teq_meter.sv",
    "rtl/teq_meter_cic.sv",
    "rtl/teq_meter_mixer.sv",
    "rtl/teq_meter_nco.sv",
    "rtl/teq_meter_power.sv",
    "rtl/teq_meter_results.sv",
    "rtl/teq_meter_sequencer.sv",
    "rtl/teq_meter_windows.sv",
    "rtl/teq_multiplier.sv",
    "rtl/teq_prefix_adder.sv",
    "rtl/teq_serial_multiplier.sv",
    "rtl/teq_shape.sv",
    "rtl/teq_sum_stage.sv",
    "rtl/teq_sync.sv",
    "rtl/teq_synth.sv",
    "rtl/teq_tap_bank.sv",
    "rtl/teq_tile.sv",
    "rtl/teq_top.sv",
    "rtl/teq_update.sv",
    "rtl/teq_window.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "axi_clk", "period_ns": 1.6666, "target_ns": 1.6666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "teq_top_tb",
    "files": ["tb/teq_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_filter",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=r1_order",
      "+test=r2_output_mode",
      "+test=r4_events",
      "+test=fit_cases",
      "+test=r6_sweep_order",
      "+test=s1_live_params",
      "+test=s2_host_load"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/teq_model.py",
  "macros": ["teq_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/top.mk", "sdc": ["constraints/teq_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
