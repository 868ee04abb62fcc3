# ============================================================================
# eco.mk : rounding change of release 1.2 on the release 1.1 layouts
# ============================================================================

# The frozen sources stay as they are. Every change is a patch in eco/,
# applied in name order to a copy of the source trees.
ECO_BUILD       ?= $(BUILD)/eco
ECO_SRC         := $(ECO_BUILD)/src
ECO_TREES       := rtl model tb tests
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_TEST_PATCHES := $(foreach patch,$(ECO_PATCHES),$(if $(findstring -tests-,$(patch)),$(patch)))
ECO_CPUS        ?= 0-7

# A sub-make runs the rules of the released levels on the build folder of
# the change. It has no layout stages of the release, whose rules would
# otherwise lay both levels out again from the frozen sources there, and
# its final stages are those of the change.
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) ECO_SUBMAKE=1 \
           TILE_SCRIPTS= TOP_SCRIPTS= TILE_FINAL=$(ECO_BUILD)/ec_tile/20_eco_fill \
           TOP_FINAL=$(ECO_BUILD)/arvika_ec/12_retime TOP_VIEWS=$(ECO_BUILD)/ec_tile/views

.PHONY: eco-sources eco-unit-tests eco-model-selftest eco-release-tests eco-tile-synth

eco-sources: $(ECO_SRC)/applied

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# $(call eco_copy,FOLDER,PATCHES) as a recipe
define eco_copy
	rm -rf $(addprefix $(1)/,$(ECO_TREES))
	@mkdir -p $(1)
	cp -r $(ECO_TREES) $(1)/
	@for patch in $(2); do \
	    echo "patch $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	touch $@
endef

ECO_FROZEN_FILES = $(sort $(shell find $(ECO_TREES) -type f))

$(ECO_SRC)/sources.inputs: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_FROZEN_FILES),eco sources)

$(ECO_SRC)/applied: $(ECO_SRC)/sources.inputs
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))

# Release 1.1 with the change's tests alone, to show what they find there
ECO_RELEASE_SRC := $(ECO_BUILD)/release-src

$(ECO_RELEASE_SRC)/sources.inputs: FORCE
	$(call content_stamp,$(ECO_TEST_PATCHES) $(ECO_FROZEN_FILES),release tests)

$(ECO_RELEASE_SRC)/applied: $(ECO_RELEASE_SRC)/sources.inputs
	$(call eco_copy,$(ECO_RELEASE_SRC),$(ECO_TEST_PATCHES))

# ----------------------------------------------------------------------------
# Unit tests and model self-test of the patched copy
# ----------------------------------------------------------------------------

# $(call eco_unit_run,SOURCE,LOGS) runs every unit test of a copy from its
# root and passes only if each one passes, as the released unit tests do.
define eco_unit_run
	@mkdir -p $(2)
	@status=0; \
	for list in $(1)/tests/unit/*.f; do \
	    test=$$(basename $$list .f); \
	    log=$(abspath $(2))/$$test.log; \
	    ( cd $(1) && $(call sim_run,tests/unit/$$test.f,$${test}_tb,1,$$log) ) \
	        && tail -1 $$log | grep -qE '^PASS|passed, 0 failed' \
	        && echo "pass $$test: $$(tail -1 $$log)" \
	        || { echo "FAIL $$test:"; tail -8 $$log; status=1; }; \
	done; \
	exit $$status
endef

eco-unit-tests: $(ECO_SRC)/applied
	$(call eco_unit_run,$(ECO_SRC),$(ECO_BUILD)/unit)

eco-model-selftest: $(ECO_SRC)/applied
	$(ECO_SRC)/tests/model/run.sh

# The change's tests on release 1.1. They are expected to fail there, and
# the record of the change keeps what they report.
eco-release-tests: $(ECO_RELEASE_SRC)/applied
	$(call eco_unit_run,$(ECO_RELEASE_SRC),$(ECO_BUILD)/release-unit)

# ----------------------------------------------------------------------------
# Synthesis of the patched tile
# ----------------------------------------------------------------------------

# The release's synthesis script and settings on the patched sources
ECO_TILE_RTL    = $(addprefix $(ECO_SRC)/,$(TILE_RTL))

eco-tile-synth: $(ECO_BUILD)/ec_tile/synth.v

# The sub-make synthesizes again only when the patched sources change.
ifndef ECO_SUBMAKE
$(ECO_BUILD)/ec_tile/synth.v: $(ECO_SRC)/applied FORCE
	$(eco_make) TILE_RTL="$(ECO_TILE_RTL)" $@
endif

# The change's own rules are left out of the sub-make, where the released
# names point into the change's build folder.
ifndef ECO_SUBMAKE

# ----------------------------------------------------------------------------
# Tile: cones of the changed registers into the routed tile
# ----------------------------------------------------------------------------

ECO_TILE        := $(ECO_BUILD)/ec_tile
ECO_START       := $(BUILD)/ec_tile/12_fill
ECO_TARGETS     := ^u_adapt\.accumulators\[
ECO_CELL_LEFS    = $(shell echo 'source $(FLOW_DIR)/common/platform.tcl; puts $$cell_lefs' | FLOW_HOME=$(FLOW_HOME) tclsh)
ECO_TILE_COMMON := $(TILE_COMMON) flow/ec_tile_eco/settings.tcl $(wildcard tools/hooks/eco/*.tcl)

$(ECO_TILE)/cone.inputs: $(ECO_TILE)/synth.v $(ECO_START).odb FORCE
	$(call content_stamp,$(ECO_TILE)/synth.v $(ECO_START).v $(ECO_START).odb flow/ec_tile_eco/cone.py,$(ECO_TARGETS))

$(ECO_TILE)/cone_edits.tcl: $(ECO_TILE)/cone.inputs
	$(PYTHON) flow/ec_tile_eco/cone.py --old $(ECO_START).v --new $(ECO_TILE)/synth.v \
	    --lef $(ECO_CELL_LEFS) --target '$(ECO_TARGETS)' --edits $@.new --cells $(ECO_TILE)/eco_cells.txt \
	    | tee $(ECO_TILE)/cone.log
	@mv $@.new $@

# Setup slack of the tile's output ports at the released top, whose
# weakest ports the route of the change keeps its wires apart from
ECO_TOP_OUTPUTS := $(ECO_TILE)/top_outputs.txt
ECO_RELEASED_TOP := $(TOP_FINAL)

$(ECO_TOP_OUTPUTS).inputs: $(ECO_RELEASED_TOP).odb FORCE
	$(call content_stamp,$(ECO_RELEASED_TOP).odb $(ECO_RELEASED_TOP).spef $(TILE_VIEWS)/ec_tile_SS.lib \
	    flow/ec_tile_eco/top_outputs.tcl flow/arvika_ec_eco/released_top.tcl $(TOP_COMMON) $(TOP_SDC),top outputs)

$(ECO_TOP_OUTPUTS): $(ECO_TOP_OUTPUTS).inputs
	taskset -c $(TOP_CPUS) env TOP_BUILD=$(abspath $(ECO_TILE)) TOP_SDC=$(abspath $(TOP_SDC)) \
	TOP_NETLIST=$(abspath $(TOP))/synth.v TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
	ECO_TOP_START=$(abspath $(ECO_RELEASED_TOP)).odb ECO_TOP_OUTPUTS=$(abspath $@).new \
	$(call pnr_run,flow/ec_tile_eco/top_outputs.tcl,$(ECO_TILE)/top_outputs.log) \
	    || { rm -f $< $@; tail -20 $(ECO_TILE)/top_outputs.log; exit 1; }
	@grep '^top_outputs:' $(ECO_TILE)/top_outputs.log
	@mv $@.new $@

eco_tile_env = TILE_BUILD=$(abspath $(ECO_TILE)) TILE_SDC=$(TILE_SDC_ABS) TILE_NETLIST=$(abspath $(ECO_TILE))/synth.v \
               ECO_START=$(abspath $(ECO_START)).odb ECO_EDITS=$(abspath $(ECO_TILE))/cone_edits.tcl \
               ECO_TOP_OUTPUTS=$(abspath $(ECO_TOP_OUTPUTS))

# $(call eco_tile_stage,STAGE,SCRIPT,INPUT)
define eco_tile_stage
$(ECO_TILE)/$(1).inputs: $(3) FORCE
	$$(call content_stamp,$(3) flow/ec_tile_eco/$(2) $(ECO_TILE_COMMON) $(TILE_SDC),$(1))

$(ECO_TILE)/$(1).odb: $(ECO_TILE)/$(1).inputs
	@echo "stage eco $(1)"
	@start=$$$$(date +%s); \
	$(eco_tile_env) taskset -c $(ECO_CPUS) \
	$$(call pnr_run,flow/ec_tile_eco/$(2),$(ECO_TILE)/$(1).log) \
	    || { rm -f $$< $$@; tail -20 $(ECO_TILE)/$(1).log; exit 1; }; \
	echo "stage eco $(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO_TILE)/$(1).time
endef

$(eval $(call eco_tile_stage,13_eco_cone,cone.tcl,$(ECO_TILE)/cone_edits.tcl $(ECO_TOP_OUTPUTS)))
$(eval $(call eco_tile_stage,14_eco_place,place.tcl,$(ECO_TILE)/13_eco_cone.odb))

# The changed nets are routed in a scratch session with every other wire
# held, from the lists of protected and tight nets that the cone stage
# writes, which are inputs of the stage beside its database. A try that leaves pins without access lists them, and the next try
# routes the nets near them anew too.
ECO_ROUTE_TRIES := 3
ECO_ROUTE_FILES := flow/ec_tile_eco/hold_nets.tcl flow/ec_tile_eco/splice.py flow/ec_tile_eco/route.tcl \
                   $(wildcard tools/hooks/eco/*.tcl)

# $(call eco_route_stage,STAGE,INPUT_STAGE,DEF): the cells of DEF are not new
# to this route
define eco_route_stage
$(ECO_TILE)/$(1).inputs: $(ECO_TILE)/$(2).odb FORCE
	$$(call content_stamp,$(ECO_TILE)/$(2).odb $(ECO_TILE)/13_eco_cone.protected $(ECO_TILE)/13_eco_cone.tight \
	    $(ECO_ROUTE_FILES) $(ECO_TILE_COMMON) $(TILE_SDC),$(1))

$(ECO_TILE)/$(1).odb: $(ECO_TILE)/$(1).inputs
	@echo "stage eco $(1)"
	@start=$$$$(date +%s); rm -f $(ECO_TILE)/$(1).blocked $(ECO_TILE)/$(1).blocked_nets $(ECO_TILE)/$(1).scratch.def.markers \
	    $(ECO_TILE)/$(1).hold_*.log; \
	for try in $$$$(seq $(ECO_ROUTE_TRIES)); do \
	    $(eco_tile_env) ECO_ROUTE_IN=$(abspath $(ECO_TILE))/$(2).def ECO_ROUTE_OUT=$(abspath $(ECO_TILE))/$(1).scratch.def \
	    ECO_BLOCKED_PINS=$(abspath $(ECO_TILE))/$(1).blocked ECO_BLOCKED_NETS=$(abspath $(ECO_TILE))/$(1).blocked_nets \
	    ECO_PROTECTED=$(abspath $(ECO_TILE))/13_eco_cone.protected ECO_TIGHT=$(abspath $(ECO_TILE))/13_eco_cone.tight \
	    ECO_ROUTED_BEFORE=$(abspath $(3)) taskset -c $(ECO_CPUS) \
	    $$(call pnr_run,flow/ec_tile_eco/hold_nets.tcl,$(ECO_TILE)/$(1).hold_$$$$try.log) && break; \
	    $$(call pnr_unreached_pins,$(ECO_TILE)/$(1).hold_$$$$try.log) >> $(ECO_TILE)/$(1).blocked; \
	    [ -s $(ECO_TILE)/$(1).scratch.def.markers ] && $$(call pnr_marker_nets,$(ECO_TILE)/$(1).scratch.def.markers) \
	        >> $(ECO_TILE)/$(1).blocked_nets; \
	    touch $(ECO_TILE)/$(1).blocked_nets; \
	    if [ $$$$try = $(ECO_ROUTE_TRIES) ] || ! [ -s $(ECO_TILE)/$(1).blocked -o -s $(ECO_TILE)/$(1).blocked_nets ]; then \
	        rm -f $$<; tail -20 $(ECO_TILE)/$(1).hold_$$$$try.log; exit 1; \
	    fi; \
	    touch $(ECO_TILE)/$(1).blocked; sort -u -o $(ECO_TILE)/$(1).blocked $(ECO_TILE)/$(1).blocked; \
	    sort -u -o $(ECO_TILE)/$(1).blocked_nets $(ECO_TILE)/$(1).blocked_nets; \
	    echo "try $$$$try: $$$$(wc -l < $(ECO_TILE)/$(1).blocked) pins without access, $$$$(wc -l < $(ECO_TILE)/$(1).blocked_nets) nets at fault"; \
	done; \
	grep '^hold:' $(ECO_TILE)/$(1).hold_*.log | tail -2; \
	$(PYTHON) flow/ec_tile_eco/splice.py $(ECO_TILE)/$(2).def $(ECO_TILE)/$(1).scratch.def \
	    $(ECO_TILE)/$(1).spliced.def $(ECO_TILE)/$(1).nets || { rm -f $$<; exit 1; }; \
	$(eco_tile_env) ECO_STAGE=$(1) taskset -c $(ECO_CPUS) \
	$$(call pnr_run,flow/ec_tile_eco/route.tcl,$(ECO_TILE)/$(1).log) \
	    || { rm -f $$< $$@; tail -20 $(ECO_TILE)/$(1).log; exit 1; }; \
	echo "stage eco $(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(ECO_TILE)/$(1).time
endef

$(eval $(call eco_route_stage,15_eco_route,14_eco_place,$(ECO_START).def))
$(eval $(call eco_tile_stage,16_eco_repair,repair.tcl,$(ECO_TILE)/15_eco_route.odb))
$(eval $(call eco_route_stage,17_eco_reroute,16_eco_repair,$(ECO_TILE)/15_eco_route.def))
$(eval $(call eco_tile_stage,18_eco_hold,hold.tcl,$(ECO_TILE)/17_eco_reroute.odb))
$(eval $(call eco_route_stage,19_eco_hold_route,18_eco_hold,$(ECO_TILE)/17_eco_reroute.def))
$(eval $(call eco_tile_stage,20_eco_fill,fill.tcl,$(ECO_TILE)/19_eco_hold_route.odb))

# The released rules for views, GDS and checks serve the final stage
# through a sub-make. The view script reads the final database under the
# released stage's name, so that name is linked to it.
ECO_TILE_FINAL  := $(ECO_TILE)/20_eco_fill

$(ECO_TILE)/12_fill.odb: $(ECO_TILE_FINAL).odb
	for suffix in odb def v spef; do ln -sfn 20_eco_fill.$$suffix $(ECO_TILE)/12_fill.$$suffix; done

.PHONY: eco-tile eco-tile-views
eco-tile: $(ECO_TILE)/12_fill.odb

# Views, GDS and the tile's picture come from the released rules, which
# must not rebuild the final database from the frozen sources.
eco-tile-views: $(ECO_TILE)/12_fill.odb
	$(eco_make) -j 3 tile-views

# The ECO tile's final netlist against the patched RTL, as the placed tile
# is checked against the frozen RTL, with scan held off and the scan outputs
# left out of both
.PHONY: eco-lec

$(ECO_TILE)/reference.v: $(ECO_TILE)/synth.v
	$(call synth_reference,ec_tile,$@,scan_out,-I $(ECO_SRC)/rtl $(foreach lib,$(call platform_libs,SS),--lib $(lib)) $(ECO_TILE_RTL)) \
	    > $(ECO_TILE)/reference.log 2>&1 || { tail -20 $(ECO_TILE)/reference.log; exit 1; }

$(ECO_TILE)/20_eco_fill.lec.v: $(ECO_TILE_FINAL).odb flow/ec_tile_eco/lec_netlist.tcl
	$(eco_tile_env) $(call pnr_run,flow/ec_tile_eco/lec_netlist.tcl,$(ECO_TILE)/lec_netlist.log) \
	    || { tail -5 $(ECO_TILE)/lec_netlist.log; exit 1; }

eco-lec: $(ECO_TILE)/reference.v $(ECO_TILE)/20_eco_fill.lec.v
	$(lec_job) $(realpath $(ECO_TILE))/lec ec_tile $(ECO_TILE)/reference.v $(ECO_TILE)/20_eco_fill.lec.v \
	    $(ECO_TILE)/stages "scan_en: 0" $(call platform_libs,SS)
	$(call lec_run,$(realpath $(ECO_TILE))/lec,$(realpath $(ECO_TILE))/lec/lec.log) \
	    || { tail -30 $(realpath $(ECO_TILE))/lec/lec.log; exit 1; }
	tail -3 $(ECO_TILE)/lec/lec.log

# ----------------------------------------------------------------------------
# Top: the released database timed with the ECO tile and merged again
# ----------------------------------------------------------------------------

ECO_TOP         := $(ECO_BUILD)/arvika_ec
ECO_TOP_VIEWS   := $(ECO_TILE)/views
ECO_TOP_VIEW_FILES := $(ECO_TOP_VIEWS)/ec_tile.lef $(foreach corner,$(TOP_CORNERS),$(ECO_TOP_VIEWS)/ec_tile_$(corner).lib)
ECO_TOP_START   := $(BUILD)/arvika_ec/11_eco
ECO_TOP_FINAL   := $(ECO_TOP)/12_retime

$(ECO_TOP_FINAL).inputs: eco-tile-views $(ECO_TOP_START).odb FORCE
	$(call content_stamp,$(ECO_TOP_START).odb $(ECO_TOP_START).spef $(ECO_TOP_VIEW_FILES) \
	    flow/arvika_ec_eco/retime.tcl flow/arvika_ec_eco/released_top.tcl $(TOP_COMMON) $(TOP_SDC),retime)

$(ECO_TOP_FINAL).odb: $(ECO_TOP_FINAL).inputs
	@echo "stage eco top 12_retime"
	taskset -c $(TOP_CPUS) env TOP_BUILD=$(abspath $(ECO_TOP)) TOP_SDC=$(abspath $(TOP_SDC)) \
	TOP_NETLIST=$(abspath $(TOP))/synth.v TILE_VIEWS=$(abspath $(ECO_TOP_VIEWS)) \
	ECO_TOP_START=$(abspath $(ECO_TOP_START)).odb \
	$(call pnr_run,flow/arvika_ec_eco/retime.tcl,$(ECO_TOP_FINAL).log) \
	    || { rm -f $< $@; tail -20 $(ECO_TOP_FINAL).log; exit 1; }
	@grep '^retime:' $(ECO_TOP_FINAL).log

# GDS, netlist, parasitics and constraints of the top from the released
# rules, with the ECO tile's views
.PHONY: eco-top
eco-top: $(ECO_TOP_FINAL).odb
	$(eco_make) top-handoff

endif

# Picture of the ECO tile for the documents, with the change's cells in red
ECO_PICTURE     := doc/images/ec_tile_eco.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_BUILD)/ec_tile/20_eco_fill.odb flow/ec_tile_eco/image.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/ec_tile_eco/image.py $(ECO_BUILD)/ec_tile/20_eco_fill.def $(ECO_BUILD)/ec_tile/eco_cells.txt 500 $@ \
	    $(ECO_CELL_LEFS)
