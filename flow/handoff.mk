# ============================================================================
# handoff.mk : hand-off views of both levels, manifest and checks
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff-work
HANDOFF_CPUS    ?= 12-14
HANDOFF_RUN     ?= handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS  := $(TILE_NAME) arvika_ec

# Reference model that the hand-off ships, and its description in the
# manifest
HANDOFF_MODEL_DIR  ?= model
HANDOFF_MODEL_VIEW ?= reference model source

# A stand-alone constraint file must give the same port slacks as sign-off
# within this margin (ps), which covers the rounding of the written delays.
HANDOFF_TOLERANCE := 0.05

handoff_env = taskset -c $(HANDOFF_CPUS) env FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(FLOW_DIR) \
              CHECK_SEQ_DIR=$(abspath $(GATE_LIB_DIR))

.PHONY: handoff handoff-folder release-1-1-handoff eco-handoff handoff-views handoff-sdc-check integration-tables

# ----------------------------------------------------------------------------
# Level files
# ----------------------------------------------------------------------------

handoff_sdc_$(TILE_NAME)     := constraints/ec_tile
handoff_def_$(TILE_NAME)     := $(TILE_FINAL).def
handoff_db_$(TILE_NAME)      := $(TILE_FINAL).odb
handoff_lefs_$(TILE_NAME)    :=
handoff_libs_$(TILE_NAME)     =
handoff_netlist_$(TILE_NAME) := $(TILE_VIEWS)/$(TILE_NAME).v
handoff_signoff_$(TILE_NAME) := $(TILE_SIGNOFF)

handoff_sdc_arvika_ec     := constraints/arvika_ec
handoff_def_arvika_ec     := $(TOP_FINAL).def
handoff_db_arvika_ec      := $(TOP_FINAL).odb
handoff_lefs_arvika_ec    := $(TOP_VIEWS)/$(TILE_NAME).lef
handoff_libs_arvika_ec     = $(TOP_VIEWS)/$(TILE_NAME)_$(1).lib
handoff_netlist_arvika_ec := $(TOP_HANDOFF)/arvika_ec.v
handoff_signoff_arvika_ec := $(TOP_SIGNOFF)

HANDOFF_TILE    := $(addprefix $(HANDOFF)/$(TILE_NAME)/,$(TILE_NAME).gds $(TILE_NAME).lef $(TILE_NAME).v \
                   $(foreach corner,$(HANDOFF_CORNERS),$(TILE_NAME)_$(corner).lib))
HANDOFF_TOP     := $(addprefix $(HANDOFF)/arvika_ec/,arvika_ec.gds arvika_ec.v)
HANDOFF_SPEF    := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).spef)
HANDOFF_SDC     := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_MODEL   := $(addprefix $(HANDOFF)/model/,$(notdir $(wildcard $(HANDOFF_MODEL_DIR)/*.sv)))
HANDOFF_CHECKS  := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sdc_$(level)_$(mode)_$(corner).log)))

handoff-views: $(HANDOFF_TILE) $(HANDOFF_TOP) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODEL)

# Every view of this build folder, their checks and the manifest
handoff-folder: handoff-views handoff-sdc-check $(HANDOFF)/manifest.csv

# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------

# Release 1.2, the rounding ECO, is the current hand-off. Release 1.1's stays
# as it was, in build/handoff.
handoff: eco-handoff

release-1-1-handoff: handoff-folder

# The ECO's hand-off is made in its own build folder, from the ECO's layouts
# and views and the patched copy of the model. The frozen model/ lacks the
# change, so the hand-off stops if the copy equals it, as it did while no
# patch of eco/ touched the model. Like release 1.1's, it follows make
# signoff, whose ECO runs give the timing tables that the stand-alone
# constraints are checked against.
ECO_HANDOFF_MODEL := $(ECO_SRC)/model

eco-handoff: eco-tile-views eco-top $(ECO_SRC)/applied
	@if diff -rq model $(ECO_HANDOFF_MODEL) > /dev/null; then \
	    echo "eco-handoff: $(ECO_HANDOFF_MODEL) equals model/, so no patch of eco/ changes the model"; exit 1; \
	fi
	$(eco_result_make) HANDOFF_MODEL_DIR=$(ECO_HANDOFF_MODEL) \
	    HANDOFF_MODEL_VIEW="reference model source, release 1.2 (model/ with the patches of eco/, from $(ECO_HANDOFF_MODEL))" \
	    handoff-folder

# ----------------------------------------------------------------------------
# Layouts, netlists and timing views
# ----------------------------------------------------------------------------

$(HANDOFF)/$(TILE_NAME)/%: $(TILE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/arvika_ec/%: $(TOP_HANDOFF)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/model/%.sv: $(HANDOFF_MODEL_DIR)/%.sv
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

# Both scripts read the sequential libraries whose clock gates pass the
# clock with the test enable held (checks.mk), as sign-off does. With the
# kit's own, shift left the registers behind the tile's clock gates untimed,
# took another clock reference than sign-off, and gave tile_id[2] 0.6 ps
# less hold at SS through a path that sign-off ranks behind a register's
# (release 1.0).
# $(call handoff_sdc,LEVEL,MODE,CORNER)
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(handoff_sdc_$(1)).$(2).sdc $(HANDOFF)/$(1)/$(1).spef $(handoff_db_$(1)) \
                                    $(call handoff_libs_$(1),$(3)) scripts/handoff_sdc.tcl \
                                    $(addprefix $(GATE_LIB_DIR)/,$(filter %_$(3)_nldm_220123.lib,$(GATE_LIB_NAMES)))
	@mkdir -p $(HANDOFF_WORK)
	$(handoff_env) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) HANDOFF_CONSTRAINTS=$(abspath $(handoff_sdc_$(1)).$(2).sdc) \
	HANDOFF_DEF=$(abspath $(handoff_def_$(1))) HANDOFF_LEFS="$(abspath $(handoff_lefs_$(1)))" \
	HANDOFF_LIBS="$(abspath $(call handoff_libs_$(1),$(3)))" HANDOFF_SPEF=$(abspath $(HANDOFF)/$(1)/$(1).spef) \
	HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/$(1)_$(2)_$(3).sdc \
	$$(call handoff_layout_run,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).generate.log) \
	    || { tail -5 $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).generate.log; exit 1; }
	cp $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Check of the stand-alone constraints
# ----------------------------------------------------------------------------

# Each stand-alone file is read in a fresh timer session with the hand-off
# netlist, views and parasitics, and its port slacks, setup and hold, are
# compared with those of the sign-off run of the same level, mode and corner.
# Every endpoint of sign-off's table must be timed in the session, in both
# modes.
# Seen to fail on a copy of the top's func file at SS with the rx_sample
# -max delay raised by 1 ps (200 ports 1.0 ps off):
#   awk '/^set_input_delay .* -max -add_delay \[get_ports \{rx_sample/ {$2 += 1} 1' \
#       build/handoff/arvika_ec/arvika_ec_func_SS.sdc > build/handoff-work/bad.sdc
#   make build/handoff-work/sdc_arvika_ec_func_SS.log HANDOFF_CHECK_SDC=build/handoff-work/bad.sdc
HANDOFF_CHECK_SDC ?=

# Every check runs, and any failure fails the whole. The checks run in a
# make of their own, and only once the views are built: under -j, that make
# and this one had both rewritten the views' content stamp at once, and the
# tile's views were written again by two sessions into the same files.
handoff-sdc-check: handoff-views
	@$(MAKE) --no-print-directory -k $(HANDOFF_CHECKS); status=$$?; \
	echo "== stand-alone constraints"; \
	grep -h -E '^(PASS|FAIL) ' $(HANDOFF_CHECKS); \
	exit $$status

# $(call handoff_check,LEVEL,MODE,CORNER)
define handoff_check
$(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).log: $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF)/$(1)/$(1).spef \
        $(handoff_netlist_$(1)) $(call handoff_libs_$(1),$(3)) scripts/handoff_sdc_check.tcl scripts/handoff_sdc_compare.py \
        $(addprefix $(GATE_LIB_DIR)/,$(filter %_$(3)_nldm_220123.lib,$(GATE_LIB_NAMES))) FORCE
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $$@
	@table=$(handoff_signoff_$(1))/timing/$(2)/$(3)/sta.tsv; \
	[ -s $$$$table ] || { echo "FAIL handoff_sdc $(1) $(2) $(3): no sign-off timing table $$$$table" | tee $$@; exit 1; }
	$(handoff_env) CHECK_CORNER=$(3) CHECK_DESIGN=$(1) CHECK_NETLIST=$(abspath $(handoff_netlist_$(1))) \
	CHECK_LIBS="$(abspath $(call handoff_libs_$(1),$(3)))" CHECK_SPEF=$(abspath $(HANDOFF)/$(1)/$(1).spef) \
	CHECK_SDC=$(abspath $(or $(HANDOFF_CHECK_SDC),$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc)) \
	CHECK_ROWS=$(abspath $(HANDOFF_WORK))/sdc_$(1)_$(2)_$(3).rows \
	$$(call handoff_timer_run,scripts/handoff_sdc_check.tcl,$(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).timer.log) \
	    || { echo "FAIL handoff_sdc $(1) $(2) $(3): timer session failed" | tee $$@; \
	         tail -5 $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).timer.log; exit 1; }
	$(PYTHON) scripts/handoff_sdc_compare.py --signoff $(handoff_signoff_$(1))/timing/$(2)/$(3)/sta.tsv \
	    --rows $(HANDOFF_WORK)/sdc_$(1)_$(2)_$(3).rows --name "handoff_sdc $(1) $(2) $(3)" \
	    --tolerance $(HANDOFF_TOLERANCE) \
	    > $$@.new || { cat $$@.new; mv $$@.new $$@; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_check,$(level),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# The manifest describes the model by HANDOFF_MODEL_VIEW and fails if the
# shipped model differs from HANDOFF_MODEL_DIR. Seen to fail on the ECO's
# hand-off folder, which holds the patched model, against the frozen one:
#   python3 scripts/handoff_manifest.py --folder build/eco/handoff --run test --commit test \
#       --csv build/eco/handoff/manifest.csv --table build/eco/handoff/manifest.rst
$(HANDOFF)/manifest.csv: handoff-views scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --run $(HANDOFF_RUN) \
	    --model-folder $(HANDOFF_MODEL_DIR) --model-view "$(HANDOFF_MODEL_VIEW)" \
	    --commit "$$(git rev-parse --short HEAD)$$([ -z "$$(git status --porcelain)" ] || echo ' with local changes')" \
	    --csv $@ --table $(HANDOFF)/manifest.rst

# ----------------------------------------------------------------------------
# Tile timing views against the routed tile
# ----------------------------------------------------------------------------

# Every port of the tile is timed twice at one corner, in the routed tile
# with its parasitics and through the timing view as the top sees it, with
# the same clock, derates, input slew and load. A difference that flatters
# the view by more than the flat timing's margin at that corner (setup and
# hold, Release 1.0) would hide a miss at the top.
LIBERTY_CHECK   := $(BUILD)/liberty-check
LIBERTY_CORNERS := SS FF
LIBERTY_SLEW    ?= 20
LIBERTY_DERATE  ?= 0.05
LIBERTY_SPEF    ?= $(HANDOFF)/$(TILE_NAME)/$(TILE_NAME).spef
LIBERTY_MARGIN_SS := 20.8 20.1
LIBERTY_MARGIN_FF := 254.6 5.1

.PHONY: liberty-check

liberty_env = $(handoff_env) LIBERTY_CORNER=$(1) LIBERTY_SIDE=$(2) LIBERTY_SLEW=$(LIBERTY_SLEW) \
              LIBERTY_DERATE=$(LIBERTY_DERATE) \
              LIBERTY_NETLIST=$(abspath $(HANDOFF)/$(TILE_NAME)/$(TILE_NAME).v) LIBERTY_SPEF=$(abspath $(LIBERTY_SPEF)) \
              LIBERTY_VIEW=$(abspath $(HANDOFF)/$(TILE_NAME)/$(TILE_NAME)_$(1).lib) \
              LIBERTY_ROWS=$(abspath $(LIBERTY_CHECK))/$(1)_$(2).rows

liberty-check:
	@$(MAKE) --no-print-directory -k $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_CHECK)/$(corner).log); \
	status=$$?; \
	echo "== tile timing views"; \
	grep -h -E '^(PASS|FAIL) ' $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_CHECK)/$(corner).log); \
	exit $$status

define liberty_side
$(LIBERTY_CHECK)/$(1)_$(2).rows: $(HANDOFF)/$(TILE_NAME)/$(TILE_NAME).v $(LIBERTY_SPEF) $(HANDOFF)/$(TILE_NAME)/$(TILE_NAME)_$(1).lib \
                                 scripts/liberty_check.tcl
	@mkdir -p $(LIBERTY_CHECK)
	$(call liberty_env,$(1),$(2)) $$(call handoff_timer_run,scripts/liberty_check.tcl,$(LIBERTY_CHECK)/$(1)_$(2).log) \
	    || { rm -f $$@; tail -5 $(LIBERTY_CHECK)/$(1)_$(2).log; exit 1; }
endef

define liberty_corner
$(LIBERTY_CHECK)/$(1).log: $(LIBERTY_CHECK)/$(1)_tile.rows $(LIBERTY_CHECK)/$(1)_view.rows scripts/liberty_compare.py
	$(PYTHON) scripts/liberty_compare.py --tile $(LIBERTY_CHECK)/$(1)_tile.rows --view $(LIBERTY_CHECK)/$(1)_view.rows \
	    --name "liberty_check $(TILE_NAME) $(1)" --setup-margin $(word 1,$(LIBERTY_MARGIN_$(1))) \
	    --hold-margin $(word 2,$(LIBERTY_MARGIN_$(1))) > $$@.new || { cat $$@.new; mv $$@.new $$@; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

$(foreach corner,$(LIBERTY_CORNERS),$(foreach side,tile view,$(eval $(call liberty_side,$(corner),$(side)))))
$(foreach corner,$(LIBERTY_CORNERS),$(eval $(call liberty_corner,$(corner))))

# ----------------------------------------------------------------------------
# Layout tables of the integration notes
# ----------------------------------------------------------------------------

INTEGRATION_TABLES := doc/integration_layout.inc
INTEGRATION_POWER  ?= signoff/arvika_ec.power.toml

integration-tables: $(INTEGRATION_TABLES)

$(INTEGRATION_TABLES): $(TOP_FINAL).odb $(TILE_FINAL).odb $(INTEGRATION_POWER) scripts/layout_tables.py
	$(PYTHON) scripts/layout_tables.py --def $(TOP_FINAL).def --tile-def $(TILE_FINAL).def --tile $(TILE_NAME) \
	    --power $(INTEGRATION_POWER) --out $@
