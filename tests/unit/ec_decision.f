rtl/ec_pkg.sv
rtl/ec_decision.sv
rtl/ec_error_select.sv
tests/unit/ec_decision_tb.sv
