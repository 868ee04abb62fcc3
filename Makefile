# ============================================================================
# Makefile : synthesis, layout and checks of Arvika-EC
# ============================================================================

SHELL           := /bin/bash
.SHELLFLAGS     := -o pipefail -c
BUILD           := build
FLOW_DIR        := $(CURDIR)/flow
SIGNOFF_DIR     := /opt/signoff

# Module name of the tile, which also names its build folder, views and
# sign-off files. The four-tap derivative sets it in its own sub-make.
TILE_NAME       ?= ec_tile

export FLOW_DIR TILE_NAME

.PHONY: all ci ci-flow clean signoff FORCE
all: tile-place

FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call content_stamp,FILES,TEXT) as a recipe: the stamp is rewritten, and so
# made newer, only when the content of its inputs or the text changes.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Libraries of a corner, as the flow reads them
platform_libs = $(shell echo 'source $(FLOW_DIR)/common/platform.tcl; puts [corner_libs $(1)]' | FLOW_HOME=$(FLOW_HOME) tclsh)

# ----------------------------------------------------------------------------
# Tools and levels
# ----------------------------------------------------------------------------

include tools/tools.mk
include $(sort $(wildcard flow/*.mk))

ci:
	scripts/ci.sh

ci-flow: $(CI_TARGETS)

# Both levels of release 1.1 from synthesis to GDS, then both levels of the
# ECO on the released layouts (release 1.2), then both levels of the
# four-tap derivative from its own synthesis (release 1.3), the sign-off
# command on each of the six, one whole run at a time, and the project's
# own checks on the results of all three. All of them run, and any failure
# fails, an own check that cannot be made included.
# SIGNOFF_ARGS passes options to each sign-off run (--release, --record).
# The derivative's runs are not pinned to its CPUs here, since nothing else
# runs beside them.
SIGNOFF_LEVELS  ?= tile-signoff top-signoff eco-tile-signoff eco-top-signoff t4-tile-signoff t4-top-signoff
SIGNOFF_CHECKS  ?= own-checks eco-own-checks t4-own-checks
SIGNOFF_ARGS    ?=
export SIGNOFF_ARGS

signoff:
	status=0; \
	for target in $(SIGNOFF_LEVELS) $(SIGNOFF_CHECKS); do \
	    $(MAKE) $$target T4_SIGNOFF_PIN= || status=1; \
	done; \
	exit $$status

# The derivative alone, with its own checks
.PHONY: signoff-t4
signoff-t4:
	$(MAKE) signoff SIGNOFF_LEVELS="t4-tile-signoff t4-top-signoff" SIGNOFF_CHECKS=t4-own-checks

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

UNIT_TESTS      := $(patsubst tests/unit/%.f,%,$(wildcard tests/unit/*.f))

.PHONY: unit-tests
unit-tests: $(foreach test,$(UNIT_TESTS),$(BUILD)/unit/$(test).log)

# A unit test passes when the simulator exits cleanly and its last line
# starts with PASS or reports no failure.
$(BUILD)/unit/%.log: tests/unit/%.f tests/unit/%_tb.sv $(sort $(wildcard rtl/*.sv)) FORCE
	@mkdir -p $(@D)
	$(call sim_run,$<,$*_tb,1,$@.run) || { tail -20 $@.run; exit 1; }
	@tail -1 $@.run | grep -qE '^PASS|passed, 0 failed' || { tail -20 $@.run; exit 1; }
	@tail -1 $@.run
	@mv $@.run $@

clean:
	rm -rf $(BUILD)/$(TILE_NAME) $(BUILD)/synth

# ----------------------------------------------------------------------------
# Top synthesis
# ----------------------------------------------------------------------------

TOP_SYNTH       := $(BUILD)/arvika_ec
TOP_RTL         := rtl/ec_pkg.sv $(filter-out rtl/ec_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SYNTH_SDC   := constraints/arvika_ec.func.sdc

.PHONY: top-synth
top-synth: $(TOP_SYNTH)/synth.v

$(TOP_SYNTH)/synth.inputs: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SYNTH_SDC) tools/synth_arvika_ec.tcl flow/common/platform.tcl,top)

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/synth.inputs
	rm -rf $(TOP_SYNTH)/stages
	SYNTH_OUT=$(abspath $(TOP_SYNTH)) SYNTH_FILES="$(abspath $(TOP_RTL))" SYNTH_SDC=$(abspath $(TOP_SYNTH_SDC)) \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_PARAMS="" RTL_DIR=$(abspath rtl) \
	$(call synth_run,tools/synth_arvika_ec.tcl,$(TOP_SYNTH)/synth.log) || { rm -f $< $@; tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -A3 '^cells' $(TOP_SYNTH)/synth.results
