# ============================================================================
# ec_tile.mk : tile synthesis, layout, views and sign-off
# ============================================================================

TILE            := $(BUILD)/$(TILE_NAME)
TILE_RTL        := rtl/ec_pkg.sv \
                   rtl/ec_clock_gate.sv \
                   rtl/ec_history.sv \
                   rtl/ec_read_port.sv \
                   rtl/ec_window.sv \
                   rtl/ec_phase_sum.sv \
                   rtl/ec_terms.sv \
                   rtl/ec_adapt.sv \
                   rtl/ec_tile_config.sv \
                   rtl/ec_tile.sv
TILE_RTL_DIR    := rtl
TILE_SDC        := constraints/ec_tile.func.sdc
TILE_PARAMS     :=
TILE_KEEP       :=
TILE_COMMON     := $(wildcard flow/common/*.tcl) flow/ec_tile/settings.tcl $(wildcard tools/hooks/*.tcl)
TILE_SCRIPTS    := floorplan scan_swap grid place_global place_detail cts route_global route_detail \
                   route_repair route_hold eco fill
TILE_STAGES     := $(join $(addsuffix _,$(shell seq $(words $(TILE_SCRIPTS)))),$(TILE_SCRIPTS))
TILE_CPUS       := 0-7
TILE_CORNERS    := SS TT FF
TILE_FLAVOURS   := L R
TILE_VIEWS      := $(TILE)/views
TILE_FINAL      := $(TILE)/12_fill

tile_stage_script = $(word $(1),$(TILE_SCRIPTS))

export TILE_BUILD   = $(abspath $(TILE))
export TILE_SDC_ABS = $(abspath $(TILE_SDC))

.PHONY: tile-synth tile-floorplan tile-scan tile-grid tile-place-global tile-place \
        tile-cts tile-route-global tile-route tile-gds tile-views tile-picture tile-signoff \
        tile-images tile-check-setup tile-lec tile-check-floorplan tile-ci

tile-synth:        $(TILE)/synth.v
tile-floorplan:    $(TILE)/1_floorplan.odb
tile-scan:         $(TILE)/2_scan_swap.odb
tile-grid:         $(TILE)/3_grid.odb
tile-place-global: $(TILE)/4_place_global.odb
tile-place:        $(TILE)/5_place_detail.odb
tile-cts:          $(TILE)/6_cts.odb
tile-route-global: $(TILE)/7_route_global.odb
tile-route:        $(TILE_FINAL).odb
tile-gds:          $(TILE_VIEWS)/$(TILE_NAME).gds
tile-views:        $(TILE_VIEWS)/$(TILE_NAME).gds $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/$(TILE_NAME)_$(corner).lib) \
                   $(foreach mode,func shift,$(TILE_VIEWS)/$(TILE_NAME).$(mode).sdc)
tile-images:       $(foreach stage,$(TILE_STAGES),$(TILE)/$(stage).png)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TILE)/synth.inputs: FORCE
	$(call content_stamp,$(TILE_RTL) $(TILE_SDC) tools/synth_ec_tile.tcl flow/common/platform.tcl,$(TILE_PARAMS) $(TILE_KEEP))

$(TILE)/synth.v: $(TILE)/synth.inputs
	rm -rf $(TILE)/stages
	SYNTH_OUT=$(abspath $(TILE)) SYNTH_FILES="$(abspath $(TILE_RTL))" SYNTH_SDC=$(TILE_SDC_ABS) \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_PARAMS="$(TILE_PARAMS)" SYNTH_KEEP="$(TILE_KEEP)" RTL_DIR=$(abspath $(TILE_RTL_DIR)) \
	$(call synth_run,tools/synth_ec_tile.tcl,$(TILE)/synth.log) || { rm -f $< $@; tail -20 $(TILE)/synth.log; exit 1; }
	@grep -A3 '^cells' $(TILE)/synth.results

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the checkpoint before it, or the netlist for the first.
tile_stage_input = $(if $(filter 1,$(1)),$(TILE)/synth.v,$(TILE)/$(word $(shell expr $(1) - 1),$(TILE_STAGES)).odb)

define tile_stage
$(TILE)/$(2).inputs: $(call tile_stage_input,$(1)) FORCE
	$$(call content_stamp,$(call tile_stage_input,$(1)) flow/ec_tile/$(call tile_stage_script,$(1)).tcl $(TILE_COMMON) $(TILE_SDC),$(2))

$(TILE)/$(2).odb: $(TILE)/$(2).inputs
	@echo "stage $(2)"
	@start=$$$$(date +%s); \
	TILE_SDC=$(TILE_SDC_ABS) TILE_NETLIST=$(abspath $(TILE))/synth.v taskset -c $(TILE_CPUS) \
	$$(call pnr_run,flow/ec_tile/$(call tile_stage_script,$(1)).tcl,$(TILE)/$(2).log) \
	    || { rm -f $$< $$@; tail -20 $(TILE)/$(2).log; exit 1; }; \
	echo "stage $(2): $$$$(( $$$$(date +%s) - start )) s" | tee $(TILE)/$(2).time

$(TILE)/$(2).png: $(TILE)/$(2).odb
	IMAGE_DEF=$(abspath $(TILE))/$(2).def IMAGE_FILE=$(abspath $$@) \
	$$(call picture_run,flow/common/image.tcl,$(TILE)/$(2).image.log)
endef

$(foreach index,$(shell seq $(words $(TILE_STAGES))),$(eval $(call tile_stage,$(index),$(word $(index),$(TILE_STAGES)))))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The GDS is streamed from the final DEF with the cells' own layouts.
$(TILE_VIEWS)/$(TILE_NAME).gds: $(TILE_FINAL).odb flow/common/gds.py
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/common/gds.py $(TILE_FINAL).def $@.new "$(TILE_FLAVOURS)" $(TILE_NAME) \
	    > $(TILE)/gds.log 2>&1 || { tail -5 $(TILE)/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(TILE)/gds.log

# Parasitics with the kit's via resistance, which the router's own
# extraction leaves out. Every corner shares them, since the kit has one set
# of extraction rules.
$(TILE_VIEWS)/$(TILE_NAME).spef: $(TILE_FINAL).odb scripts/handoff_spef.tcl
	@mkdir -p $(@D)
	taskset -c $(TILE_CPUS) env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) HANDOFF_DEF=$(abspath $(TILE_FINAL)).def \
	HANDOFF_LEFS="" HANDOFF_SPEF=$(abspath $@).new \
	$(call handoff_layout_run,scripts/handoff_spef.tcl,$(TILE_VIEWS)/spef.log) || { tail -5 $(TILE_VIEWS)/spef.log; exit 1; }
	@mv $@.new $@

# One session per corner. The SS session also writes the LEF and the netlist.
$(TILE_VIEWS)/views.inputs: $(TILE_FINAL).odb $(TILE_VIEWS)/$(TILE_NAME).spef FORCE
	$(call content_stamp,$(TILE_FINAL).odb $(TILE_VIEWS)/$(TILE_NAME).spef $(TILE_SDC) flow/ec_tile/views.tcl $(TILE_COMMON),views)

TILE_WRITTEN    := $(TILE)/views_written

$(TILE_WRITTEN)/$(TILE_NAME)_%.lib: $(TILE_VIEWS)/views.inputs
	VIEW_CORNER=$* TILE_SDC=$(TILE_SDC_ABS) TILE_NETLIST=$(abspath $(TILE))/synth.v taskset -c $(TILE_CPUS) \
	$(call pnr_run,flow/ec_tile/views.tcl,$(TILE_VIEWS)/views_$*.log) \
	    || { tail -20 $(TILE_VIEWS)/views_$*.log; exit 1; }

$(TILE_VIEWS)/$(TILE_NAME).lef $(TILE_VIEWS)/$(TILE_NAME).v: $(TILE_WRITTEN)/$(TILE_NAME)_SS.lib

# The view writer gives some partial-sum inputs up to 50 ps less setup than
# the routed tile needs. Every port is therefore timed in the routed tile and
# through the written view, at one input slew and load with sign-off's
# derates, and each input's setup and hold tables are raised by the amount
# by which the view's slack exceeds the tile's.
tile_view_rows = taskset -c $(TILE_CPUS) env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) \
                 LIBERTY_CORNER=$(1) LIBERTY_SIDE=$(2) LIBERTY_SLEW=20 LIBERTY_DERATE=0.05 \
                 LIBERTY_NETLIST=$(abspath $(TILE_VIEWS))/$(TILE_NAME).v LIBERTY_SPEF=$(abspath $(TILE_VIEWS))/$(TILE_NAME).spef \
                 LIBERTY_VIEW=$(abspath $(TILE_WRITTEN))/$(TILE_NAME)_$(1).lib LIBERTY_ROWS=$(abspath $(TILE_WRITTEN))/$(1)_$(2).rows

$(TILE_WRITTEN)/%_tile.rows: $(TILE_VIEWS)/$(TILE_NAME).v $(TILE_VIEWS)/$(TILE_NAME).spef scripts/liberty_check.tcl
	$(call tile_view_rows,$*,tile) $(call handoff_timer_run,scripts/liberty_check.tcl,$(TILE_WRITTEN)/$*_tile.log) \
	    || { rm -f $@; tail -5 $(TILE_WRITTEN)/$*_tile.log; exit 1; }

$(TILE_WRITTEN)/%_view.rows: $(TILE_WRITTEN)/$(TILE_NAME)_%.lib $(TILE_VIEWS)/$(TILE_NAME).v scripts/liberty_check.tcl
	$(call tile_view_rows,$*,view) $(call handoff_timer_run,scripts/liberty_check.tcl,$(TILE_WRITTEN)/$*_view.log) \
	    || { rm -f $@; tail -5 $(TILE_WRITTEN)/$*_view.log; exit 1; }

$(TILE_VIEWS)/$(TILE_NAME)_%.lib: $(TILE_WRITTEN)/$(TILE_NAME)_%.lib $(TILE_WRITTEN)/%_tile.rows $(TILE_WRITTEN)/%_view.rows \
                             scripts/liberty_margin.py
	$(PYTHON) scripts/liberty_margin.py $< $(TILE_WRITTEN)/$*_tile.rows $(TILE_WRITTEN)/$*_view.rows $@.new \
	    | tee $(TILE_WRITTEN)/$*_margin.log
	@mv $@.new $@

$(TILE_VIEWS)/$(TILE_NAME).%.sdc: constraints/ec_tile.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Picture of the routed tile for the documents, reduced to 64 colours to
# stay small
TILE_PICTURE    := doc/images/$(TILE_NAME)_routed.png

tile-picture: $(TILE_PICTURE)

$(TILE_PICTURE): $(TILE_FINAL).odb
	@mkdir -p $(@D)
	IMAGE_DEF=$(abspath $(TILE_FINAL)).def IMAGE_FILE=$(abspath $(TILE))/picture.png IMAGE_WIDTH=600 \
	$(call picture_run,flow/common/image.tcl,$(TILE)/picture.log)
	convert $(TILE)/picture.png -colors 64 PNG8:$@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

TILE_SIGNOFF    := $(BUILD)/signoff-tile/full

tile-signoff: tile-views
	signoff run signoff/$(TILE_NAME).toml $(SIGNOFF_ARGS) --out $(TILE_SIGNOFF) 2>&1 | tee $(TILE)/signoff.log

# ----------------------------------------------------------------------------
# Checks after global placement
# ----------------------------------------------------------------------------

$(TILE)/4_place_global.checked: $(TILE)/4_place_global.odb flow/ec_tile/check_global.tcl
	TILE_SDC=$(TILE_SDC_ABS) TILE_NETLIST=$(abspath $(TILE))/synth.v \
	$(call pnr_run,flow/ec_tile/check_global.tcl,$(TILE)/check_global.log) \
	    || { grep -E '^(constraints|macro|supply|checks):' $(TILE)/check_global.log; tail -5 $(TILE)/check_global.log; exit 1; }
	@grep '^checks:' $(TILE)/check_global.log
	touch $@

tile-check-setup: $(TILE)/4_place_global.checked

# The placed netlist against the RTL, with scan held off and the scan
# outputs left out of both
$(TILE)/reference.v: $(TILE)/synth.inputs
	$(call synth_reference,$(TILE_NAME),$@,scan_out,-I $(TILE_RTL_DIR) $(foreach lib,$(call platform_libs,SS),--lib $(lib)) $(TILE_RTL)) \
	    > $(TILE)/reference.log 2>&1 || { tail -20 $(TILE)/reference.log; exit 1; }

tile-lec: $(TILE)/4_place_global.checked $(TILE)/reference.v
	$(lec_job) $(realpath $(TILE))/lec $(TILE_NAME) $(TILE)/reference.v $(TILE)/4_place_global.lec.v \
	    $(TILE)/stages "scan_en: 0" $(call platform_libs,SS)
	$(call lec_run,$(realpath $(TILE))/lec,$(realpath $(TILE))/lec/lec.log) \
	    || { tail -30 $(realpath $(TILE))/lec/lec.log; exit 1; }
	tail -3 $(TILE)/lec/lec.log

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

tile-check-floorplan: $(TILE)/4_place_global.odb
	CHECK_DB=$(abspath $<) CHECK_LIMITS=$(abspath signoff/$(TILE_NAME).limits.toml) \
	TILE_SDC=$(TILE_SDC_ABS) TILE_NETLIST=$(abspath $(TILE))/synth.v \
	$(call pnr_run,scripts/check_floorplan.tcl,$(TILE)/check_floorplan.log) \
	    || { grep -E '^(fault|check_floorplan)' $(TILE)/check_floorplan.log; tail -3 $(TILE)/check_floorplan.log; exit 1; }
	@grep -E '^(utilization|fence|macros|chains|check_floorplan)' $(TILE)/check_floorplan.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

tile-ci: tile-check-setup tile-check-floorplan tile-lec

CI_TARGETS += tile-ci
