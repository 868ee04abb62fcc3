# ============================================================================
# arvika_ec.mk : top layout, hand-off files and sign-off
# ============================================================================

TOP             := $(BUILD)/arvika_ec
TOP_SDC         := constraints/arvika_ec.func.sdc
TOP_TILE_SDC    := constraints/ec_tile.func.sdc
TOP_TILE_PLACED ?= $(BUILD)/$(TILE_NAME)/5_place_detail.odb
TOP_ABSTRACT    := $(TOP)/$(TILE_NAME)
TOP_VIEWS       ?= $(BUILD)/$(TILE_NAME)/views
TOP_CORNERS     := SS TT FF
TOP_COMMON      := $(wildcard flow/common/*.tcl) flow/arvika_ec/settings.tcl flow/arvika_ec/long_nets.tcl \
                   $(wildcard tools/hooks/*.tcl)
TOP_CPUS        := 8-11
TOP_SCRIPTS     := floorplan scan_swap grid place_global place_detail cts route_global route_detail \
                   route_repair fill eco
TOP_STAGES      := $(join $(addsuffix _,$(shell seq $(words $(TOP_SCRIPTS)))),$(TOP_SCRIPTS))
TOP_FINAL       := $(TOP)/11_eco
TOP_HANDOFF     := $(TOP)/final
TOP_FLAVOURS    := L R SL

top_stage_script = $(word $(1),$(TOP_SCRIPTS))

export TOP_BUILD = $(abspath $(TOP))

.PHONY: top-abstract top-floorplan top-scan top-grid top-place-global top-place top-cts top-route-global \
        top-route top-gds top-handoff top-signoff top-images

top-abstract:      $(foreach corner,$(TOP_CORNERS),$(TOP_ABSTRACT)/$(TILE_NAME)_$(corner).lib)
top-floorplan:     $(TOP)/1_floorplan.odb
top-scan:          $(TOP)/2_scan_swap.odb
top-grid:          $(TOP)/3_grid.odb
top-place-global:  $(TOP)/4_place_global.odb
top-place:         $(TOP)/5_place_detail.odb
top-cts:           $(TOP)/6_cts.odb
top-route-global:  $(TOP)/7_route_global.odb
top-route:         $(TOP_FINAL).odb
top-gds:           $(TOP_HANDOFF)/arvika_ec.gds
top-handoff:       $(TOP_HANDOFF)/arvika_ec.gds $(TOP_HANDOFF)/arvika_ec.v \
                   $(TOP_HANDOFF)/arvika_ec.spef \
                   $(foreach mode,func shift,$(TOP_HANDOFF)/arvika_ec.$(mode).sdc)
top-images:        $(foreach stage,$(TOP_STAGES),$(TOP)/$(stage).png)

top_env = taskset -c $(TOP_CPUS) env TOP_SDC=$(abspath $(TOP_SDC)) TOP_NETLIST=$(abspath $(TOP))/synth.v \
          TILE_SDC=$(abspath $(TOP_TILE_SDC)) TILE_ODB=$(abspath $(TOP_TILE_PLACED)) \
          TILE_VIEWS=$(abspath $(TOP_VIEWS))

# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------

# Views of a tile database that is not yet signed off, for early top runs
# with TOP_VIEWS set to this folder. One session per corner; the SS session
# also writes the LEF.
$(TOP_ABSTRACT)/abstract.inputs: $(TOP_TILE_PLACED) FORCE
	$(call content_stamp,$(TOP_TILE_PLACED) $(TOP_TILE_SDC) flow/arvika_ec/abstract.tcl $(TOP_COMMON),abstract)

$(TOP_ABSTRACT)/$(TILE_NAME)_%.lib: $(TOP_ABSTRACT)/abstract.inputs
	@mkdir -p $(@D)
	ABSTRACT_CORNER=$* $(top_env) TILE_VIEWS=$(abspath $(TOP_ABSTRACT)) \
	$(call pnr_run,flow/arvika_ec/abstract.tcl,$(TOP_ABSTRACT)/abstract_$*.log) \
	    || { tail -20 $(TOP_ABSTRACT)/abstract_$*.log; exit 1; }

$(TOP_ABSTRACT)/$(TILE_NAME).lef: $(TOP_ABSTRACT)/$(TILE_NAME)_SS.lib

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

TOP_VIEW_FILES  := $(TOP_VIEWS)/$(TILE_NAME).lef $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/$(TILE_NAME)_$(corner).lib)

top_stage_input = $(if $(filter 1,$(1)),$(TOP)/synth.v $(TOP_VIEW_FILES),$(TOP)/$(word $(shell expr $(1) - 1),$(TOP_STAGES)).odb)

define top_stage
$(TOP)/$(2).inputs: $(call top_stage_input,$(1)) FORCE
	$$(call content_stamp,$(call top_stage_input,$(1)) flow/arvika_ec/$(call top_stage_script,$(1)).tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_VIEW_FILES),$(2))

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

$(foreach index,$(shell seq $(words $(TOP_STAGES))),$(eval $(call top_stage,$(index),$(word $(index),$(TOP_STAGES)))))

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# The top's GDS is streamed from the final DEF with the cells' and the tile's
# own layouts, kept as instances.
$(TOP_HANDOFF)/arvika_ec.gds: $(TOP_FINAL).odb flow/arvika_ec/gds.py $(TOP_VIEWS)/$(TILE_NAME).gds $(TOP_VIEWS)/$(TILE_NAME).lef
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/arvika_ec/gds.py $(TOP_FINAL).def $@.new \
	    $(TOP_VIEWS)/$(TILE_NAME).lef $(TOP_VIEWS)/$(TILE_NAME).gds "$(TOP_FLAVOURS)" arvika_ec $(TILE_NAME) \
	    > $(TOP)/gds.log 2>&1 || { tail -5 $(TOP)/gds.log; exit 1; }
	@mv $@.new $@
	@tail -1 $(TOP)/gds.log

$(TOP_HANDOFF)/arvika_ec.v: $(TOP_FINAL).odb
	@mkdir -p $(@D)
	cp $(TOP_FINAL).v $@

# Parasitics with the kit's via resistance, which the router's own
# extraction leaves out. Every corner shares them, since the kit has one set
# of extraction rules.
$(TOP_HANDOFF)/arvika_ec.spef: $(TOP_FINAL).odb $(TOP_VIEWS)/$(TILE_NAME).lef scripts/handoff_spef.tcl
	@mkdir -p $(@D)
	taskset -c $(TOP_CPUS) env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) HANDOFF_DEF=$(abspath $(TOP_FINAL)).def \
	HANDOFF_LEFS="$(abspath $(TOP_VIEWS))/$(TILE_NAME).lef" HANDOFF_SPEF=$(abspath $@).new \
	$(call handoff_layout_run,scripts/handoff_spef.tcl,$(TOP)/spef.log) || { tail -5 $(TOP)/spef.log; exit 1; }
	@mv $@.new $@

$(TOP_HANDOFF)/arvika_ec.%.sdc: constraints/arvika_ec.%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Picture of the routed top for the documents, reduced to 64 colours to
# stay small
TOP_PICTURE     := doc/images/arvika_ec_routed.png

.PHONY: top-picture
top-picture: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_FINAL).odb
	@mkdir -p $(@D)
	$(top_env) IMAGE_DEF=$(abspath $(TOP_FINAL)).def IMAGE_FILE=$(abspath $(TOP))/picture.png \
	$(call picture_run,flow/arvika_ec/image.tcl,$(TOP)/picture.log)
	convert $(TOP)/picture.png -colors 64 PNG8:$@

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

# The feed points of the sign-off configuration follow the final layout's
# die and M9 straps. The configuration is committed, so this target is run
# by hand after a change of the outline or the grid.
TOP_POWER_SOURCES ?= signoff/arvika_ec.power.toml

.PHONY: top-bump-sources
top-bump-sources: $(TOP_FINAL).odb
	$(PYTHON) scripts/bump_sources.py $(TOP_FINAL).def $(TOP_POWER_SOURCES)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

TOP_SIGNOFF     := $(BUILD)/signoff-top/full

top-signoff: top-handoff
	signoff run signoff/arvika_ec.toml $(SIGNOFF_ARGS) --out $(TOP_SIGNOFF) 2>&1 | tee $(TOP)/signoff.log
