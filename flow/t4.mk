# ============================================================================
# t4.mk : four-tap derivative, sources, tests and tile layout
# ============================================================================

# The derivative is release 1.2 with four taps a tile. Its sources are the
# frozen trees with the ECO's patches and its own, applied in name order to
# a copy in its build folder.
T4_BUILD        ?= $(BUILD)/t4
T4_SRC          := $(T4_BUILD)/src
T4_OWN_PATCHES  := $(sort $(wildcard t4/*.patch))
T4_PATCHES      := $(ECO_PATCHES) $(T4_OWN_PATCHES)

.PHONY: t4-sources t4-unit-tests t4-model-selftest t4-tile-synth t4-tile-place-global t4-tile-place \
        t4-tile-ci t4-tile-early t4-tile-feed-points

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

# ----------------------------------------------------------------------------
# Tile through detailed placement
# ----------------------------------------------------------------------------

# A sub-make runs the released tile rules and settings on the derivative's
# build folder, with the patched sources and the derivative's module name.
# Synthesis runs on one CPU and the layout stages on their own CPU list.
T4_TILE_NAME    := ec_tile_t4
T4_TILE         := $(T4_BUILD)/$(T4_TILE_NAME)
T4_SYNTH_CPUS   ?= 8
T4_CPUS         ?= 8-11

t4_make = $(MAKE) --no-print-directory BUILD=$(T4_BUILD) T4_BUILD=$(T4_BUILD) T4_SUBMAKE=1 \
          TILE_NAME=$(T4_TILE_NAME) TILE_RTL="$(addprefix $(T4_SRC)/,$(TILE_RTL))" TILE_RTL_DIR=$(T4_SRC)/rtl \
          TILE_CPUS=$(T4_CPUS)

ifndef T4_SUBMAKE

t4-tile-synth: $(T4_SRC)/applied
	taskset -c $(T4_SYNTH_CPUS) $(t4_make) tile-synth

t4-tile-place-global: t4-tile-synth
	$(t4_make) tile-place-global

t4-tile-place: t4-tile-synth
	$(t4_make) tile-place

# Constraint, macro and supply checks, floorplan and scan targets, and the
# placed netlist against the patched RTL. The checks and the equivalence
# run on the derivative's CPUs too.
t4-tile-ci: t4-tile-synth
	taskset -c $(T4_CPUS) $(t4_make) tile-ci

T4_TILE_EARLY   := $(T4_BUILD)/early-tile

t4-tile-early: t4-tile-place-global
	taskset -c $(T4_CPUS) signoff run signoff/$(T4_TILE_NAME).toml --early $(T4_TILE)/4_place_global.def --out $(T4_TILE_EARLY)

# The tile's supply sources for sign-off, from its M5 straps and the top's
# planned M8 pairs. The configuration is committed, so this is run by hand
# after a change of the tile's outline or grid.
t4-tile-feed-points: t4-tile-place-global
	$(PYTHON) scripts/tile_feed_points.py $(T4_TILE)/4_place_global.def --planned signoff/$(T4_TILE_NAME).power.toml

endif
