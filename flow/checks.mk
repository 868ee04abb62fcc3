# ============================================================================
# checks.mk : the project's own sign-off checks of both levels
# ============================================================================

CHECKS          := $(BUILD)/checks
CHECK_CPUS      ?= 12-13
PYTHON          ?= python3

# Final databases, netlists and parasitics of both levels, as the flow names
# them, with % for the corner in a SPEF name. CHECK_STAGE names an earlier
# stage of both flows (5_place_detail, say), whose parasitics are then
# estimated from the placement. The checks never build these files, so that
# they cannot start a layout run.
CHECK_STAGE     ?=
ifeq ($(CHECK_STAGE),)
CHECK_TILE_DB      ?= $(TILE_FINAL).odb
CHECK_TOP_DB       ?= $(TOP_FINAL).odb
CHECK_TILE_NETLIST ?= $(TILE_VIEWS)/$(TILE_NAME).v
CHECK_TOP_NETLIST  ?= $(TOP_HANDOFF)/arvika_ec.v
CHECK_TILE_SPEF    ?= $(TILE_VIEWS)/$(TILE_NAME).spef
CHECK_TOP_SPEF     ?= $(TOP_HANDOFF)/arvika_ec.spef
else
CHECK_TILE_DB      ?= $(BUILD)/$(TILE_NAME)/$(CHECK_STAGE).odb
CHECK_TOP_DB       ?= $(BUILD)/arvika_ec/$(CHECK_STAGE).odb
CHECK_TILE_NETLIST ?= $(BUILD)/$(TILE_NAME)/$(CHECK_STAGE).v
CHECK_TOP_NETLIST  ?= $(BUILD)/arvika_ec/$(CHECK_STAGE).v
CHECK_TILE_SPEF    := $(CHECKS)/parasitics/ec_tile.spef
CHECK_TOP_SPEF     := $(CHECKS)/parasitics/arvika_ec.spef
endif
check_tile_spef  = $(subst %,$(1),$(CHECK_TILE_SPEF))
check_top_spef   = $(subst %,$(1),$(CHECK_TOP_SPEF))

CHECK_FUNC_SDC  ?= constraints/arvika_ec.func.sdc
CHECK_SHIFT_SDC ?= constraints/arvika_ec.shift.sdc
CHECK_RTL       ?= rtl/ec_pkg.sv $(filter-out rtl/ec_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------

CLOCK_INSERTION_LIMIT      ?= 595
CLOCK_SKEW_LIMIT           ?= 100
SLVT_LIMIT                 ?= 0.32
TILE_UTILIZATION           ?= 0.52
# Final cell area over core area on the routed tile. The outline is sized
# from the synthesized cells and the expected growth, so a figure outside the
# point either way means the growth no longer matches the layout.
TILE_UTILIZATION_TOLERANCE ?= 0.01
REGISTER_FILE_CELLS        ?= ^(u_history\.|u_read_)
REGISTER_FILE_LIMIT        ?= 0.50
CHANNEL_LIMIT              ?= 10

OWN_CHECKS      := scan-shift clock-insertion flat-timing floorplan-targets reset-x

.PHONY: own-checks $(OWN_CHECKS) check-parasitics check-netlists scan-shift-tile scan-shift-top \
        floorplan-targets-tile floorplan-targets-top reset-x-rtl reset-x-netlist

# ----------------------------------------------------------------------------
# Sequential libraries for the project's timing checks
# ----------------------------------------------------------------------------

# Copies of the kit's sequential libraries whose clock gates pass the clock
# with their test enable held at 1, as sign-off times them (see the script).
# Every timing check of the project reads these and fails without them.
GATE_LIB_DIR    := $(BUILD)/liberty
GATE_LIB_NAMES  := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
GATE_LIBS       := $(addprefix $(GATE_LIB_DIR)/,$(GATE_LIB_NAMES))

.PHONY: gate-libraries
gate-libraries: $(GATE_LIBS)

# Seen to fail on a library whose gates were mended already:
#   python3 scripts/liberty_gate_arcs.py build/liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib /tmp/again.lib
$(GATE_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/liberty_gate_arcs.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_gate_arcs.py $< $@.new
	@mv $@.new $@

check_env = taskset -c $(CHECK_CPUS) env FLOW_DIR=$(FLOW_DIR) CHECK_SEQ_DIR=$(abspath $(GATE_LIB_DIR))

# $(call check_inputs,NAME,LOG,FILES): a missing input fails the check.
define check_inputs
	@mkdir -p $(CHECKS)
	@for file in $(3); do \
	    [ -s $$file ] || { echo "FAIL $(1): no $$file" | tee $(2); exit 1; }; \
	done
endef

# A check passes when its last verdict line says PASS.
define check_verdict
	@grep -E '^(PASS|FAIL) ' $(1) | tail -1 | grep -q '^PASS ' || { tail -3 $(1); exit 1; }
endef

# Every check runs, and any failure fails the whole.
own-checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/*.log
	@status=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "== own checks"; \
	grep -h -E '^(PASS|FAIL) ' $(CHECKS)/*.log | grep -v scan_chains | sort -u; \
	exit $$status

# ----------------------------------------------------------------------------
# Parasitics estimated from a placement
# ----------------------------------------------------------------------------

check-parasitics:
ifneq ($(CHECK_STAGE),)
	$(call check_inputs,estimate_spef,$(CHECKS)/parasitics.log,$(CHECK_TILE_DB) $(CHECK_TOP_DB))
	@mkdir -p $(CHECKS)/parasitics
	CHECK_DB=$(abspath $(CHECK_TILE_DB)) CHECK_SPEF=$(abspath $(call check_tile_spef,SS)) $(check_env) \
	$(call pnr_run,scripts/estimate_spef.tcl,$(CHECKS)/parasitics/ec_tile.log) \
	    || { tail -5 $(CHECKS)/parasitics/ec_tile.log; exit 1; }
	CHECK_DB=$(abspath $(CHECK_TOP_DB)) CHECK_SPEF=$(abspath $(call check_top_spef,SS)) $(check_env) \
	$(call pnr_run,scripts/estimate_spef.tcl,$(CHECKS)/parasitics/arvika_ec.log) \
	    || { tail -5 $(CHECKS)/parasitics/arvika_ec.log; exit 1; }
endif

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# The kit's cell models exist for RVT only. Flavour does not change a cell's
# function, so the netlists are copied with every cell taken as its RVT twin.
CELL_MODELS     := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                   asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

check-netlists:
	$(call check_inputs,netlists,$(CHECKS)/netlists.log,$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST))
	@mkdir -p $(CHECKS)/netlist
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(CHECK_TILE_NETLIST) > $(CHECKS)/netlist/ec_tile.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(CHECK_TOP_NETLIST) > $(CHECKS)/netlist/arvika_ec.v

# Chain lengths and inversions are traced from the netlists, then a random
# pattern is shifted through every chain and compared at its scan output.
# Seen to fail on a tile netlist with one flop's scan enable cut, which the
# trace does not see, and on one with a scan input cut:
#   mkdir -p build/checks/bad
#   sed '0,/\.SE(/s/\.SE([^)]*)/.SE()/' build/checks/netlist/ec_tile.v > build/checks/bad/ec_tile.v
#   make scan-shift-tile SCAN_TILE_NETLIST=build/checks/bad/ec_tile.v
#   sed '0,/\.SI(/s/\.SI([^)]*)/.SI()/' build/checks/netlist/ec_tile.v > build/checks/bad/ec_tile_si.v
#   make scan-shift-tile SCAN_TILE_NETLIST=build/checks/bad/ec_tile_si.v SCAN_TILE_TRACE=build/checks/bad/ec_tile_si.v
SCAN_TILE_NETLIST ?= $(CHECKS)/netlist/ec_tile.v
SCAN_TOP_NETLIST  ?= $(CHECKS)/netlist/arvika_ec.v
SCAN_TILE_TRACE   ?= $(CHECKS)/netlist/ec_tile.v

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: check-netlists
	@mkdir -p $(CHECKS)/scan
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_TILE_TRACE) --top $(TILE_NAME) --chains 8 \
	    --plusargs $(CHECKS)/scan/ec_tile.args > $(CHECKS)/scan_chains_tile.log 2>&1 \
	    || { tail -1 $(CHECKS)/scan_chains_tile.log | tee $(CHECKS)/scan_shift_tile.log; exit 1; }
	@printf '%s\n' --timescale 1ns/1ps +define+TILE=$(TILE_NAME) $(CELL_MODELS) $(abspath $(SCAN_TILE_NETLIST)) \
	    $(abspath scripts/scan_shift_tb.sv) > $(CHECKS)/scan/ec_tile.f
	@cat $(CHECKS)/scan/ec_tile.args >> $(CHECKS)/scan/ec_tile.f
	$(call sim_netlist_run,$(CHECKS)/scan/ec_tile.f,scan_shift_tb,1,$(CHECKS)/scan_shift_tile.log) || true
	@grep -h -E '^$(TILE_NAME) chain|^chain|^(PASS|FAIL) ' $(CHECKS)/scan_chains_tile.log $(CHECKS)/scan_shift_tile.log
	$(call check_verdict,$(CHECKS)/scan_shift_tile.log)

scan-shift-top: check-netlists
	@mkdir -p $(CHECKS)/scan
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_TILE_TRACE) --netlist $(SCAN_TOP_NETLIST) \
	    --top arvika_ec --block $(TILE_NAME):8 --chains 9 \
	    --plusargs $(CHECKS)/scan/arvika_ec.args > $(CHECKS)/scan_chains_top.log 2>&1 \
	    || { tail -1 $(CHECKS)/scan_chains_top.log | tee $(CHECKS)/scan_shift_top.log; exit 1; }
	@printf '%s\n' --timescale 1ns/1ps +define+SCAN_TOP $(CELL_MODELS) $(abspath $(SCAN_TILE_NETLIST)) \
	    $(abspath $(SCAN_TOP_NETLIST)) $(abspath scripts/scan_shift_tb.sv) > $(CHECKS)/scan/arvika_ec.f
	@cat $(CHECKS)/scan/arvika_ec.args >> $(CHECKS)/scan/arvika_ec.f
	$(call sim_netlist_run,$(CHECKS)/scan/arvika_ec.f,scan_shift_tb,1,$(CHECKS)/scan_shift_top.log) || true
	@grep -h -E '^arvika_ec |^chain|^(PASS|FAIL) ' $(CHECKS)/scan_chains_top.log $(CHECKS)/scan_shift_top.log
	$(call check_verdict,$(CHECKS)/scan_shift_top.log)

# ----------------------------------------------------------------------------
# Flat timing and clock insertion
# ----------------------------------------------------------------------------

flat_env = $(check_env) FLAT_CORNER=$(2) FLAT_SDC=$(abspath $(1)) \
           TILE_NETLIST=$(abspath $(CHECK_TILE_NETLIST)) TOP_NETLIST=$(abspath $(CHECK_TOP_NETLIST)) \
           TILE_SPEF=$(abspath $(call check_tile_spef,$(2))) TOP_SPEF=$(abspath $(call check_top_spef,$(2)))
flat_inputs = $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(call check_tile_spef,$(1)) $(call check_top_spef,$(1))

clock-insertion: check-parasitics gate-libraries
	$(call check_inputs,clock_insertion,$(CHECKS)/clock_insertion.log,$(call flat_inputs,SS) $(CHECK_FUNC_SDC))
	$(call flat_env,$(CHECK_FUNC_SDC),SS) \
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	$(call pnr_run,scripts/clock_insertion.tcl,$(CHECKS)/clock_insertion.log) || true
	@grep -E '^(clk port|tile pin|both levels|clock trees|worst pair|without|insertion|PASS|FAIL)' $(CHECKS)/clock_insertion.log
	$(call check_verdict,$(CHECKS)/clock_insertion.log)

# Each mode and corner in a session of its own
FLAT_RUNS       := func-SS func-FF shift-SS shift-FF
FLAT_FUNC_SDC   ?= $(CHECK_FUNC_SDC)
FLAT_SHIFT_SDC  ?= $(CHECK_SHIFT_SDC)

flat-timing: check-parasitics gate-libraries
	@status=0; \
	for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-timing-$$run || status=1; done; \
	exit $$status

define flat_run
.PHONY: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): gate-libraries
	$$(call check_inputs,flat_timing $(1) $(2),$(CHECKS)/flat_timing_$(1)_$(2).log,$$(call flat_inputs,$(2)))
	$$(call flat_env,$$(if $$(filter func,$(1)),$$(FLAT_FUNC_SDC),$$(FLAT_SHIFT_SDC)),$(2)) FLAT_MODE=$(1) \
	FLAT_REPORT=$(abspath $(CHECKS))/flat_timing_$(1)_$(2).rpt \
	$$(call pnr_run,scripts/flat_timing.tcl,$(CHECKS)/flat_timing_$(1)_$(2).log) || true
	@grep -E '^($(1) |clocks|worst|PASS|FAIL)' $(CHECKS)/flat_timing_$(1)_$(2).log
	$$(call check_verdict,$(CHECKS)/flat_timing_$(1)_$(2).log)
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call flat_run,$(mode),$(corner)))))

# Figures of the integration notes, not a check: the mean register arrival
# and the worst slack of each port group in each mode and corner (the mean
# at TT too), and the settling of scan_en at func SS
# (scripts/integration_timing.tcl).
INTEGRATION_FUNC_SDC  ?= $(CHECK_FUNC_SDC)
INTEGRATION_SHIFT_SDC ?= $(CHECK_SHIFT_SDC)
INTEGRATION_RUNS      := $(FLAT_RUNS) func-TT

.PHONY: integration-timing
integration-timing: check-parasitics gate-libraries
	@status=0; \
	for run in $(INTEGRATION_RUNS); do $(MAKE) --no-print-directory integration-timing-$$run || status=1; done; \
	exit $$status

define integration_run
.PHONY: integration-timing-$(1)-$(2)
integration-timing-$(1)-$(2): gate-libraries
	$$(call check_inputs,integration_timing $(1) $(2),$(CHECKS)/integration_timing_$(1)_$(2).log,$$(call flat_inputs,$(2)))
	$$(call flat_env,$$(if $$(filter func,$(1)),$$(INTEGRATION_FUNC_SDC),$$(INTEGRATION_SHIFT_SDC)),$(2)) FLAT_MODE=$(1) \
	$$(call pnr_run,scripts/integration_timing.tcl,$(CHECKS)/integration_timing_$(1)_$(2).log) || true
	@grep -E '^(mean|port|scan_en|PASS|FAIL)' $(CHECKS)/integration_timing_$(1)_$(2).log
	$$(call check_verdict,$(CHECKS)/integration_timing_$(1)_$(2).log)
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call integration_run,$(mode),$(corner)))))
$(eval $(call integration_run,func,TT))

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------

target_env = $(check_env) CHECK_DB=$(abspath $(1)) CHECK_LEVEL=$(2) SLVT_LIMIT=$(SLVT_LIMIT) \
             TILE_UTILIZATION=$(TILE_UTILIZATION) TILE_UTILIZATION_TOLERANCE=$(TILE_UTILIZATION_TOLERANCE) \
             REGISTER_FILE_CELLS='$(REGISTER_FILE_CELLS)' REGISTER_FILE_LIMIT=$(REGISTER_FILE_LIMIT) \
             CHANNEL_LIMIT=$(CHANNEL_LIMIT)

floorplan-targets:
	@status=0; \
	$(MAKE) --no-print-directory floorplan-targets-tile || status=1; \
	$(MAKE) --no-print-directory floorplan-targets-top || status=1; \
	exit $$status

floorplan-targets-tile:
	$(call check_inputs,floorplan_targets $(TILE_NAME),$(CHECKS)/floorplan_targets_tile.log,$(CHECK_TILE_DB))
	$(call target_env,$(CHECK_TILE_DB),$(TILE_NAME)) \
	$(call pnr_run,scripts/floorplan_targets.tcl,$(CHECKS)/floorplan_targets_tile.log) || true
	@grep -E '^(slvt|utilization|register file|PASS|FAIL)' $(CHECKS)/floorplan_targets_tile.log
	$(call check_verdict,$(CHECKS)/floorplan_targets_tile.log)

floorplan-targets-top:
	$(call check_inputs,floorplan_targets arvika_ec,$(CHECKS)/floorplan_targets_top.log,$(CHECK_TOP_DB))
	$(call target_env,$(CHECK_TOP_DB),arvika_ec) \
	$(call pnr_run,scripts/floorplan_targets.tcl,$(CHECKS)/floorplan_targets_top.log) || true
	@grep -E '^(slvt|channels|PASS|FAIL)' $(CHECKS)/floorplan_targets_top.log
	$(call check_verdict,$(CHECKS)/floorplan_targets_top.log)

# ----------------------------------------------------------------------------
# Outputs after reset, from an unknown start
# ----------------------------------------------------------------------------

# Seen to fail on a copy of the RTL whose fill counter has no reset:
#   mkdir -p build/checks/bad && sed '/if (reset)/,+1d; s/else if (count/if (count/' \
#       rtl/ec_fill_counter.sv > build/checks/bad/ec_fill_counter.sv
#   make reset-x-rtl CHECK_RTL="rtl/ec_pkg.sv build/checks/bad/ec_fill_counter.sv \
#       $(ls rtl/*.sv | grep -v -e ec_pkg -e ec_fill_counter | tr '\n' ' ')"
# and on a top netlist whose out_valid port buffer has its input cut:
#   sed -z 's/\.A([^)]*),\s*\.Y(out_valid)/.A(), .Y(out_valid)/' build/checks/netlist/arvika_ec.v \
#       > build/checks/bad/arvika_ec.v
#   make reset-x-netlist SCAN_TOP_NETLIST=build/checks/bad/arvika_ec.v
reset-x:
	@status=0; \
	$(MAKE) --no-print-directory reset-x-rtl || status=1; \
	$(MAKE) --no-print-directory reset-x-netlist || status=1; \
	exit $$status

reset-x-rtl:
	$(call check_inputs,reset_x rtl,$(CHECKS)/reset_x_rtl.log,$(CHECK_RTL))
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' --timescale 1ns/1ps \
	    -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	    $(CHECK_RTL) scripts/reset_x_tb.sv > $(CHECKS)/reset_x/rtl.f
	$(call sim_run,$(CHECKS)/reset_x/rtl.f,reset_x_tb,1,$(CHECKS)/reset_x_rtl.log) || true
	@grep -E '^(compute|fabric|transfers|reset values|PASS|FAIL)' $(CHECKS)/reset_x_rtl.log
	$(call check_verdict,$(CHECKS)/reset_x_rtl.log)

reset-x-netlist: check-netlists
	@mkdir -p $(CHECKS)/reset_x
	@printf '%s\n' --timescale 1ns/1ps $(CELL_MODELS) $(abspath $(SCAN_TILE_NETLIST)) \
	    $(abspath $(SCAN_TOP_NETLIST)) $(abspath scripts/reset_x_tb.sv) +netlist > $(CHECKS)/reset_x/netlist.f
	$(call sim_netlist_run,$(CHECKS)/reset_x/netlist.f,reset_x_tb,1,$(CHECKS)/reset_x_netlist.log) || true
	@grep -E '^(compute|fabric|transfers|reset values|PASS|FAIL)' $(CHECKS)/reset_x_netlist.log
	$(call check_verdict,$(CHECKS)/reset_x_netlist.log)
