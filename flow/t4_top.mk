# ============================================================================
# t4_top.mk : four-tap derivative, top layout and sign-off
# ============================================================================

# A sub-make runs the released top rules on the derivative's build folder,
# with the patched sources and the derivative's tile. The tile's placement
# and views belong to the tile rules of t4.mk, so the sub-make is told never
# to remake them (-o) and a missing one stops it.
T4_TOP          := $(T4_BUILD)/arvika_ec
T4_TOP_CPUS     ?= 8-11
T4_TILE_PLACED  := $(T4_TILE)/5_place_detail.odb
T4_TILE_VIEWS   := $(T4_TILE)/views
T4_TILE_VIEW_FILES := $(T4_TILE_VIEWS)/$(T4_TILE_NAME).lef $(T4_TILE_VIEWS)/$(T4_TILE_NAME).gds \
                   $(foreach corner,SS TT FF,$(T4_TILE_VIEWS)/$(T4_TILE_NAME)_$(corner).lib)
T4_TOP_SIGNOFF  := $(T4_BUILD)/signoff-top/full
T4_TOP_SIGNOFF_JOBS ?= 8
T4_TILE_REPORT  := $(T4_BUILD)/signoff-tile/full/report.json

# The released settings read the derivative's own values last, so these
# count in every stage's inputs.
t4_top_make = $(MAKE) --no-print-directory T4_BUILD=$(T4_BUILD) T4_SUBMAKE=1 TILE_NAME=$(T4_TILE_NAME) \
              TOP_RTL="$(addprefix $(T4_SRC)/,$(TOP_RTL))" TOP_CPUS=$(T4_TOP_CPUS) \
              TOP_COMMON="$(TOP_COMMON) $(wildcard flow/arvika_ec_t4/*.tcl)" \
              $(foreach file,$(T4_TILE_PLACED) $(T4_TILE_VIEW_FILES),-o $(file))

# An early run takes the views that the released abstract rule writes from
# a tile stage, in a build folder of its own for each stage. The placed
# tile's clock pin carries the whole unbuffered clock net and its view has
# no latency, so the top's clock tree needs the abstract of 6_cts or later.
T4_TOP_TILE_STAGE ?= 5_place_detail
T4_TOP_EARLY    := $(T4_BUILD)/top-early-$(T4_TOP_TILE_STAGE)
t4_top_early_make = $(t4_top_make) BUILD=$(T4_TOP_EARLY) TOP_TILE_PLACED=$(T4_TILE)/$(T4_TOP_TILE_STAGE).odb \
                    TOP_VIEWS=$(T4_TOP_EARLY)/arvika_ec/$(T4_TILE_NAME) -o $(T4_TILE)/$(T4_TOP_TILE_STAGE).odb

.PHONY: t4-top-synth t4-top-abstract t4-top-views t4-top-bump-sources t4-top-signoff t4-own-checks t4-handoff \
        t4-top-picture t4-integration-tables

ifndef T4_SUBMAKE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

t4-top-synth: $(T4_SRC)/applied
	taskset -c $(T4_TOP_CPUS) $(t4_top_make) BUILD=$(T4_BUILD) top-synth

# ----------------------------------------------------------------------------
# Early runs on a tile stage
# ----------------------------------------------------------------------------

t4-top-abstract: $(T4_SRC)/applied
	@[ -s $(T4_TILE)/$(T4_TOP_TILE_STAGE).odb ] || { echo "t4 top: no $(T4_TILE)/$(T4_TOP_TILE_STAGE).odb"; exit 1; }
	taskset -c $(T4_TOP_CPUS) $(t4_top_early_make) top-synth
	$(t4_top_early_make) top-abstract

# t4-top-early-floorplan, -grid, -place, -cts and -route-global
T4_TOP_EARLY_STEPS := floorplan grid place cts route-global

define t4_top_early_step
.PHONY: t4-top-early-$(1)
t4-top-early-$(1): t4-top-abstract
	$$(t4_top_early_make) top-$(1)
endef
$(foreach step,$(T4_TOP_EARLY_STEPS),$(eval $(call t4_top_early_step,$(step))))

# ----------------------------------------------------------------------------
# Run on the final tile views
# ----------------------------------------------------------------------------

# The tile must be routed and filled, and every view newer than its fill.
t4-top-views:
	@for file in $(T4_TILE)/12_fill.odb $(T4_TILE_VIEW_FILES); do \
	    [ -s $$file ] || { echo "t4 top: no $$file"; exit 1; }; \
	done
	@for file in $(T4_TILE_VIEW_FILES); do \
	    [ $$file -nt $(T4_TILE)/12_fill.odb ] || { echo "t4 top: $$file is older than the tile's fill"; exit 1; }; \
	done
	@ls -l --time-style=+%H:%M:%S $(T4_TILE)/12_fill.odb $(T4_TILE_VIEW_FILES) | awk '{print "t4 top: " $$6, $$7}'

# t4-top-floorplan, -grid, -place, -cts, -route-global, -route and -handoff
T4_TOP_STEPS    := floorplan grid place cts route-global route handoff

define t4_top_step
.PHONY: t4-top-$(1)
t4-top-$(1): t4-top-synth t4-top-views
	$$(t4_top_make) BUILD=$(T4_BUILD) top-$(1)
endef
$(foreach step,$(T4_TOP_STEPS),$(eval $(call t4_top_step,$(step))))

# The sub-make never remakes the tile's GDS and LEF, and so does not see
# them change. The merge and the extraction start again when either is
# newer than their result.
.PHONY: t4-top-stale-views
t4-top-handoff: t4-top-stale-views

t4-top-stale-views: t4-top-views
	@for file in $(T4_TOP)/final/arvika_ec.gds $(T4_TOP)/final/arvika_ec.spef; do \
	    for view in $(T4_TILE_VIEWS)/$(T4_TILE_NAME).gds $(T4_TILE_VIEWS)/$(T4_TILE_NAME).lef; do \
	        if [ -e $$file ] && [ $$view -nt $$file ]; then rm -f $$file; echo "t4 top: $$file older than $$view"; fi; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

# As for the released top, run by hand after a change of the outline or
# the grid, since the configuration is committed.
t4-top-bump-sources: t4-top-route
	$(PYTHON) scripts/bump_sources.py --rule t4-top-bump-sources $(T4_TOP)/11_eco.def signoff/arvika_ec_t4.power.toml

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The top's level check reads the tile's own sign-off report. Like the
# tile's run, it is pinned to the derivative's CPUs unless T4_SIGNOFF_PIN is
# emptied, as make signoff does, which runs one sign-off at a time.
t4-top-signoff: t4-top-handoff
	@[ -s $(T4_TILE_REPORT) ] || { echo "t4 top: no tile sign-off report $(T4_TILE_REPORT)"; exit 1; }
	$(T4_SIGNOFF_PIN) signoff run signoff/arvika_ec_t4.toml $(SIGNOFF_ARGS) -j $(T4_TOP_SIGNOFF_JOBS) --out $(T4_TOP_SIGNOFF) 2>&1 \
	    | tee $(T4_TOP)/signoff.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The project's own checks of both levels on the derivative's final results,
# in its own checks folder: scan shift through every chain of the tile and
# of the top with the tile's chains inside, clock insertion and skew through
# both levels, flat timing in both modes at SS and FF, tile utilization,
# register file region, channels and SLVT share, and the reset test on the
# patched RTL and on the netlists. They read the sequential libraries of
# the released checks.
T4_CHECK_RTL     = $(addprefix $(T4_SRC)/,$(TOP_RTL))

t4-own-checks: $(T4_SRC)/applied
	$(t4_top_make) BUILD=$(T4_BUILD) CHECKS=$(T4_CHECKS) GATE_LIB_DIR=$(GATE_LIB_DIR) CHECK_STAGE= \
	    CHECK_RTL="$(T4_CHECK_RTL)" own-checks

# One of the checks, or the integration notes' figures, on the derivative:
# make t4-check-clock-insertion, t4-check-integration-timing
t4-check-%: $(T4_SRC)/applied
	$(t4_top_make) BUILD=$(T4_BUILD) CHECKS=$(T4_CHECKS) GATE_LIB_DIR=$(GATE_LIB_DIR) CHECK_STAGE= \
	    CHECK_RTL="$(T4_CHECK_RTL)" $*

# ----------------------------------------------------------------------------
# Hand-off and picture
# ----------------------------------------------------------------------------

# The derivative's hand-off is made in its own build folder from its final
# layouts, views and sign-off timing tables, with the model of the patched
# copy, whose default is four taps. It stops if that copy equals the frozen
# model, and when no sign-off run has written the timing tables.
T4_HANDOFF_MODEL := $(T4_SRC)/model

# The hand-off rules also name the tile's final database, netlist and
# parasitics, so this sub-make gets the tile's patched sources as well, and
# is told never to remake those files (-o). Without the sources, a first
# version started the tile's synthesis on the frozen RTL, which has no
# ec_tile_t4.
T4_TILE_FINAL_FILES := $(T4_TILE)/12_fill.odb $(T4_TILE_VIEWS)/$(T4_TILE_NAME).v $(T4_TILE_VIEWS)/$(T4_TILE_NAME).spef
t4_result_make = $(t4_top_make) TILE_RTL="$(addprefix $(T4_SRC)/,$(TILE_RTL))" TILE_RTL_DIR=$(T4_SRC)/rtl \
                 TILE_COMMON="$(TILE_COMMON) $(wildcard flow/$(T4_TILE_NAME)/*.tcl)" \
                 $(foreach file,$(T4_TILE_FINAL_FILES),-o $(file))

t4-handoff: $(T4_SRC)/applied
	@if diff -rq model $(T4_HANDOFF_MODEL) > /dev/null; then \
	    echo "t4-handoff: $(T4_HANDOFF_MODEL) equals model/, so no patch changes the model"; exit 1; \
	fi
	@for file in $(T4_TILE_FINAL_FILES); do \
	    [ -s $$file ] || { echo "t4-handoff: no $$file"; exit 1; }; \
	done
	$(t4_result_make) BUILD=$(T4_BUILD) GATE_LIB_DIR=$(GATE_LIB_DIR) HANDOFF_MODEL_DIR=$(T4_HANDOFF_MODEL) \
	    HANDOFF_MODEL_VIEW="reference model source, release 1.3 (model/ with the patches of eco/ and t4/, four taps by default, from $(T4_HANDOFF_MODEL))" \
	    handoff-folder

T4_TOP_PICTURE  := doc/images/arvika_ec_t4_routed.png

t4-top-picture:
	$(t4_top_make) BUILD=$(T4_BUILD) TOP_PICTURE=$(T4_TOP_PICTURE) top-picture

# Layout tables of the derivative's section of the integration notes
t4-integration-tables:
	$(t4_top_make) BUILD=$(T4_BUILD) INTEGRATION_TABLES=doc/integration_layout_t4.inc \
	    INTEGRATION_POWER=signoff/arvika_ec_t4.power.toml integration-tables

endif
