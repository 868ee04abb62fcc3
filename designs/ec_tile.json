{
  "top": "ec_tile",
  "files": [
    "rtl/ec_pkg.sv",
    "rtl/ec_adapt.sv",
    "rtl/ec_clock_gate.sv",
    "rtl/ec_history.sv",
    "rtl/ec_phase_sum.sv",
    "rtl/ec_read_port.sv",
    "rtl/ec_terms.sv",
    "rtl/ec_tile_config.sv",
    "rtl/ec_window.sv",
    "rtl/ec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "top": "arvika_ec_tb",
    "files": [
      "rtl/arvika_ec.sv",
      "rtl/ec_ahb_slave.sv",
      "rtl/ec_config_bus.sv",
      "rtl/ec_config_compute.sv",
      "rtl/ec_decision.sv",
      "rtl/ec_error_select.sv",
      "rtl/ec_fill_counter.sv",
      "rtl/ec_readback_chain.sv",
      "rtl/ec_reset_control.sv",
      "rtl/ec_sync.sv",
      "rtl/ec_tx_bus.sv",
      "model/ec_model_pkg.sv",
      "model/ec_model_tile.sv",
      "model/ec_model.sv",
      "tb/arvika_ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=resets",
      "+test=errors",
      "+test=collisions",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ec_model_tile.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ec_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
