{
  "top": "ec_tile_t4",
  "files": [
    "build/t4/src/rtl/ec_pkg.sv",
    "build/t4/src/rtl/ec_adapt.sv",
    "build/t4/src/rtl/ec_clock_gate.sv",
    "build/t4/src/rtl/ec_history.sv",
    "build/t4/src/rtl/ec_phase_sum.sv",
    "build/t4/src/rtl/ec_read_port.sv",
    "build/t4/src/rtl/ec_terms.sv",
    "build/t4/src/rtl/ec_tile_config.sv",
    "build/t4/src/rtl/ec_window.sv",
    "build/t4/src/rtl/ec_tile.sv"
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
      "build/t4/src/rtl/arvika_ec.sv",
      "build/t4/src/rtl/ec_ahb_slave.sv",
      "build/t4/src/rtl/ec_config_bus.sv",
      "build/t4/src/rtl/ec_config_compute.sv",
      "build/t4/src/rtl/ec_decision.sv",
      "build/t4/src/rtl/ec_error_select.sv",
      "build/t4/src/rtl/ec_fill_counter.sv",
      "build/t4/src/rtl/ec_readback_chain.sv",
      "build/t4/src/rtl/ec_reset_control.sv",
      "build/t4/src/rtl/ec_sync.sv",
      "build/t4/src/rtl/ec_tx_bus.sv",
      "build/t4/src/model/ec_model_pkg.sv",
      "build/t4/src/model/ec_model_tile.sv",
      "build/t4/src/model/ec_model.sv",
      "build/t4/src/tb/arvika_ec_tb.sv"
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
  "model": "build/t4/src/model/ec_model_tile.sv",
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
