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
        t4-tile-ci t4-tile-early t4-tile-feed-points t4-tile-cts t4-tile-route-global t4-tile-route \
        t4-tile-views t4-tile-picture t4-tile-images t4-tile-signoff t4-tile-utilization t4-tile-scan-shift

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
# The released settings read the derivative's own values last, so these
# count in every stage's inputs. Synthesis runs on one CPU and the layout
# stages on their own CPU list.
T4_TILE_NAME    := ec_tile_t4
T4_TILE         := $(T4_BUILD)/$(T4_TILE_NAME)
T4_SYNTH_CPUS   ?= 8
T4_CPUS         ?= 8-11

t4_make = $(MAKE) --no-print-directory BUILD=$(T4_BUILD) T4_BUILD=$(T4_BUILD) T4_SUBMAKE=1 \
          TILE_NAME=$(T4_TILE_NAME) TILE_RTL="$(addprefix $(T4_SRC)/,$(TILE_RTL))" TILE_RTL_DIR=$(T4_SRC)/rtl \
          TILE_CPUS=$(T4_CPUS) TILE_COMMON="$(TILE_COMMON) $(wildcard flow/$(T4_TILE_NAME)/*.tcl)"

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

# ----------------------------------------------------------------------------
# Tile from clock tree to views
# ----------------------------------------------------------------------------

t4-tile-cts: t4-tile-synth
	taskset -c $(T4_CPUS) $(t4_make) tile-cts

t4-tile-route-global: t4-tile-synth
	taskset -c $(T4_CPUS) $(t4_make) tile-route-global

# Detailed route, routed repairs, the routed change and fill
t4-tile-route: t4-tile-synth
	taskset -c $(T4_CPUS) $(t4_make) tile-route

# GDS, parasitics, LEF, netlist, raised Liberty per corner and SDC per
# mode, in the tile's views folder, where the derivative's top reads them
t4-tile-views: t4-tile-synth
	taskset -c $(T4_CPUS) $(t4_make) tile-views

# The routed picture stays in the build folder, and so do the stage pictures.
T4_TILE_PICTURE := $(T4_TILE)/$(T4_TILE_NAME)_routed.png

t4-tile-picture: t4-tile-route
	taskset -c $(T4_CPUS) $(t4_make) TILE_PICTURE=$(T4_TILE_PICTURE) tile-picture

t4-tile-images: t4-tile-route
	taskset -c $(T4_CPUS) $(t4_make) tile-images

# ----------------------------------------------------------------------------
# Tile sign-off and own checks
# ----------------------------------------------------------------------------

# The report lands where the derivative's top reads the macro's report. Run
# it only while no other sign-off run is going on the machine.
T4_SIGNOFF_ARGS ?= -j 8
# Both sign-off runs of the derivative are pinned to its CPUs, so that they
# can go beside other work. make signoff, which runs one sign-off at a time,
# empties this.
T4_SIGNOFF_PIN  ?= taskset -c $(T4_CPUS)

t4-tile-signoff: t4-tile-views
	$(T4_SIGNOFF_PIN) $(t4_make) SIGNOFF_ARGS="$(SIGNOFF_ARGS) $(T4_SIGNOFF_ARGS)" tile-signoff

# Final cell area over the core, the register file region and the SLVT share
t4-tile-utilization: t4-tile-route
	taskset -c $(T4_CPUS) $(t4_make) CHECK_CPUS=$(T4_CPUS) floorplan-targets-tile

# Scan shift through every chain of the tile's netlist, taken as RVT cells
# like the released check. The released netlist rule also wants the top's
# netlist, so the sub-make is told not to run it (-o).
T4_CHECKS       := $(T4_BUILD)/checks
T4_SCAN_NETLIST := $(T4_CHECKS)/netlist/$(T4_TILE_NAME).v

t4-tile-scan-shift: t4-tile-views
	@mkdir -p $(dir $(T4_SCAN_NETLIST))
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(T4_TILE)/views/$(T4_TILE_NAME).v > $(T4_SCAN_NETLIST)
	taskset -c $(T4_CPUS) $(t4_make) CHECKS=$(T4_CHECKS) CHECK_CPUS=$(T4_CPUS) SCAN_TILE_NETLIST=$(T4_SCAN_NETLIST) \
	    SCAN_TILE_TRACE=$(T4_SCAN_NETLIST) -o check-netlists scan-shift-tile

endif
