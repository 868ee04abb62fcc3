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
# the change.
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD)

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

eco-tile-synth: $(ECO_SRC)/applied
	$(eco_make) TILE_RTL="$(ECO_TILE_RTL)" $(ECO_BUILD)/ec_tile/synth.v
