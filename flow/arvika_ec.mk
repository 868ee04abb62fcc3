# ============================================================================
# arvika_ec.mk : top abstract, floorplan and placement
# ============================================================================

TOP             := $(BUILD)/arvika_ec
TOP_SDC         := constraints/arvika_ec.func.sdc
TOP_TILE_SDC    := constraints/ec_tile.func.sdc
TOP_TILE_PLACED := $(BUILD)/ec_tile/5_place_detail.odb
TOP_VIEWS       := $(TOP)/ec_tile
TOP_CORNERS     := SS TT FF
TOP_COMMON      := $(wildcard flow/common/*.tcl) flow/arvika_ec/settings.tcl $(wildcard tools/hooks/*.tcl)
TOP_CPUS        := 8-11
TOP_STAGES      := 1_floorplan 2_scan_swap 3_grid 4_place_global 5_place_detail

top_stage_script = $(word $(1),floorplan scan_swap grid place_global place_detail)

export TOP_BUILD = $(abspath $(TOP))

.PHONY: top-abstract top-floorplan top-scan top-grid top-place-global top-place top-images

top-abstract:      $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/ec_tile_$(corner).lib)
top-floorplan:     $(TOP)/1_floorplan.odb
top-scan:          $(TOP)/2_scan_swap.odb
top-grid:          $(TOP)/3_grid.odb
top-place-global:  $(TOP)/4_place_global.odb
top-place:         $(TOP)/5_place_detail.odb
top-images:        $(foreach stage,$(TOP_STAGES),$(TOP)/$(stage).png)

top_env = taskset -c $(TOP_CPUS) env TOP_SDC=$(abspath $(TOP_SDC)) TOP_NETLIST=$(abspath $(TOP))/synth.v \
          TILE_SDC=$(abspath $(TOP_TILE_SDC)) TILE_ODB=$(abspath $(TOP_TILE_PLACED))

# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------

# One session per corner; the SS session also writes the LEF.
$(TOP_VIEWS)/abstract.inputs: $(TOP_TILE_PLACED) FORCE
	$(call content_stamp,$(TOP_TILE_PLACED) $(TOP_TILE_SDC) flow/arvika_ec/abstract.tcl $(TOP_COMMON),abstract)

$(TOP_VIEWS)/ec_tile_%.lib: $(TOP_VIEWS)/abstract.inputs
	@mkdir -p $(@D)
	ABSTRACT_CORNER=$* $(top_env) \
	$(call pnr_run,flow/arvika_ec/abstract.tcl,$(TOP_VIEWS)/abstract_$*.log) \
	    || { tail -20 $(TOP_VIEWS)/abstract_$*.log; exit 1; }

$(TOP_VIEWS)/ec_tile.lef: $(TOP_VIEWS)/ec_tile_SS.lib

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

top_stage_input = $(if $(filter 1,$(1)),$(TOP)/synth.v $(TOP_VIEWS)/ec_tile.lef $(TOP_VIEWS)/ec_tile_SS.lib,$(TOP)/$(word $(shell expr $(1) - 1),$(TOP_STAGES)).odb)

define top_stage
$(TOP)/$(2).inputs: $(call top_stage_input,$(1)) FORCE
	$$(call content_stamp,$(call top_stage_input,$(1)) flow/arvika_ec/$(call top_stage_script,$(1)).tcl $(TOP_COMMON) $(TOP_SDC),$(2))

$(TOP)/$(2).odb: $(TOP)/$(2).inputs
	@echo "stage top $(2)"
	@start=$$$$(date +%s); \
	$(top_env) $$(call pnr_run,flow/arvika_ec/$(call top_stage_script,$(1)).tcl,$(TOP)/$(2).log) \
	    || { rm -f $$< $$@; tail -20 $(TOP)/$(2).log; exit 1; }; \
	echo "stage top $(2): $$$$(( $$$$(date +%s) - start )) s" | tee $(TOP)/$(2).time

$(TOP)/$(2).png: $(TOP)/$(2).odb
	$(top_env) IMAGE_DEF=$(abspath $(TOP))/$(2).def IMAGE_FILE=$(abspath $$@) \
	$$(call picture_run,flow/arvika_ec/image.tcl,$(TOP)/$(2).image.log)
endef

$(foreach index,1 2 3 4 5,$(eval $(call top_stage,$(index),$(word $(index),$(TOP_STAGES)))))
