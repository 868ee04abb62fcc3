# ============================================================================
# t4.mk : four-tap derivative, sources and tests
# ============================================================================

# The derivative is release 1.2 with four taps a tile. Its sources are the
# frozen trees with the ECO's patches and its own, applied in name order to
# a copy in its build folder.
T4_BUILD        ?= $(BUILD)/t4
T4_SRC          := $(T4_BUILD)/src
T4_OWN_PATCHES  := $(sort $(wildcard t4/*.patch))
T4_PATCHES      := $(ECO_PATCHES) $(T4_OWN_PATCHES)

.PHONY: t4-sources t4-unit-tests t4-model-selftest

t4-sources: $(T4_SRC)/applied

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(T4_SRC)/sources.inputs: FORCE
	$(call content_stamp,$(T4_PATCHES) $(ECO_FROZEN_FILES),t4 sources)

$(T4_SRC)/applied: $(T4_SRC)/sources.inputs
	$(call eco_copy,$(T4_SRC),$(T4_PATCHES))

# ----------------------------------------------------------------------------
# Unit tests and model self-test of the patched copy
# ----------------------------------------------------------------------------

t4-unit-tests: $(T4_SRC)/applied
	$(call eco_unit_run,$(T4_SRC),$(T4_BUILD)/unit)

t4-model-selftest: $(T4_SRC)/applied
	$(T4_SRC)/tests/model/run.sh
