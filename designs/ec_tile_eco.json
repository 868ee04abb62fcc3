{
  "top": "ec_tile",
  "files": [
    "build/eco/src/rtl/ec_pkg.sv",
    "build/eco/src/rtl/ec_adapt.sv",
    "build/eco/src/rtl/ec_clock_gate.sv",
    "build/eco/src/rtl/ec_history.sv",
    "build/eco/src/rtl/ec_phase_sum.sv",
    "build/eco/src/rtl/ec_read_port.sv",
    "build/eco/src/rtl/ec_terms.sv",
    "build/eco/src/rtl/ec_tile_config.sv",
    "build/eco/src/rtl/ec_window.sv",
    "build/eco/src/rtl/ec_tile.sv"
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
      "build/eco/src/rtl/arvika_ec.sv",
      "build/eco/src/rtl/ec_ahb_slave.sv",
      "build/eco/src/rtl/ec_config_bus.sv",
      "build/eco/src/rtl/ec_config_compute.sv",
      "build/eco/src/rtl/ec_decision.sv",
      "build/eco/src/rtl/ec_error_select.sv",
      "build/eco/src/rtl/ec_fill_counter.sv",
      "build/eco/src/rtl/ec_readback_chain.sv",
      "build/eco/src/rtl/ec_reset_control.sv",
      "build/eco/src/rtl/ec_sync.sv",
      "build/eco/src/rtl/ec_tx_bus.sv",
      "build/eco/src/model/ec_model_pkg.sv",
      "build/eco/src/model/ec_model_tile.sv",
      "build/eco/src/model/ec_model.sv",
      "build/eco/src/tb/arvika_ec_tb.sv"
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
      "+test=registers",
      "+test=rounding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/ec_model_tile.sv",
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
