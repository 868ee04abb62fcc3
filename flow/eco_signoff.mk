# ============================================================================
# eco_signoff.mk : sign-off and own checks of the rounding ECO
# ============================================================================

ECO_TILE_SIGNOFF := $(ECO_BUILD)/signoff-tile/full
ECO_TOP_SIGNOFF  := $(ECO_BUILD)/signoff-top/full

.PHONY: eco-tile-signoff eco-top-signoff eco-own-checks eco-frozen-list eco-frozen-check

# ----------------------------------------------------------------------------
# Sub-make on the ECO's results
# ----------------------------------------------------------------------------

# The ECO's layout stages write their results under the names of the released
# final stages. A sub-make on the ECO's build folder runs without the released
# layout stages, because their rules would otherwise lay the tile and the top
# out again from synthesis there. A missing final database then stops it.
eco_result_make = $(eco_make) GATE_LIB_DIR=$(GATE_LIB_DIR)

# ----------------------------------------------------------------------------
# Frozen cell list
# ----------------------------------------------------------------------------

# The removed gates of the old cones have generated names, which no pattern
# can select, so the ECO configuration includes a list written from the
# ECO's own cell list: every removed cell, and the added increment flops.
# Added gates are left out, since the frozen check counts no added cell but a
# clock sink. The list is committed with the configuration.
ECO_CELL_LIST    := $(ECO_BUILD)/ec_tile/eco_cells.txt
ECO_FROZEN_LIST  := signoff/ec_tile_eco.frozen.toml
ECO_ADDED_FLOPS  := u_adapt.increments[
ECO_FLOP_COUNT   := 9

# $(call eco_frozen_write,FILE) as a recipe
define eco_frozen_write
	@[ -s $(ECO_CELL_LIST) ] || { echo "FAIL eco_frozen_list: no $(ECO_CELL_LIST)"; exit 1; }
	@mkdir -p $(dir $(1))
	@awk -v flops='$(ECO_ADDED_FLOPS)' -v expected=$(ECO_FLOP_COUNT) -v source='$(ECO_CELL_LIST)' ' \
	    $$1 == "removed" && NF == 2 { names[++count] = $$2; removed++; next } \
	    $$1 == "added" && NF == 2 { if (index($$2, flops) == 1) { names[++count] = $$2; added++ }; next } \
	    { print "eco-frozen-list: line " NR " of " source " is not read: " $$0 > "/dev/stderr"; bad = 1 } \
	    END { \
	        if (bad) exit 1; \
	        if (!removed) { print "eco-frozen-list: no removed cell in " source > "/dev/stderr"; exit 1 } \
	        if (added != expected) { print "eco-frozen-list: " added " added flops, not " expected > "/dev/stderr"; exit 1 } \
	        rule = "# ============================================================================"; \
	        print rule; \
	        print "# ec_tile_eco.frozen.toml : cells that the tile ECO removes or clocks"; \
	        print rule; \
	        print "# Written by make eco-frozen-list from " source "; do not edit."; \
	        print "# " removed " removed cells of the old cones, " added " added flops"; \
	        print "[frozen]"; \
	        print "except = ["; \
	        for (entry = 1; entry <= count; entry++) { \
	            name = names[entry]; gsub(/\\/, "\\\\", name); gsub(/"/, "\\\"", name); \
	            print "    \"" name "\","; \
	        } \
	        print "]"; \
	    }' $(ECO_CELL_LIST) > $(1).new || { rm -f $(1).new; exit 1; }
	@mv $(1).new $(1)
endef

# Seen to fail on a cell list that lacks one of the nine flops (8 added
# flops) and on one with a line of another kind:
#   grep -v 'increments\[8\]' build/eco/ec_tile/eco_cells.txt > build/eco/bad_cells.txt
#   make eco-frozen-list ECO_CELL_LIST=build/eco/bad_cells.txt ECO_FROZEN_LIST=build/eco/bad.toml
eco-frozen-list:
	$(call eco_frozen_write,$(ECO_FROZEN_LIST))
	@sed -n 5p $(ECO_FROZEN_LIST)

# A list that no longer matches the ECO's cells fails the frozen check only
# after the whole run, so it is caught here first. The ECO's added gates
# may change without changing the list. Seen to fail on the cell list with
# one flop fewer:
#   make eco-frozen-check ECO_CELL_LIST=build/eco/bad_cells.txt
ECO_FROZEN_BUILT := $(ECO_BUILD)/ec_tile/frozen.toml

eco-frozen-check:
	$(call eco_frozen_write,$(ECO_FROZEN_BUILT))
	@differ=$$(diff <(grep -v '^#' $(ECO_FROZEN_LIST)) <(grep -v '^#' $(ECO_FROZEN_BUILT)) | grep -c '^[<>]'); \
	if [ "$$differ" = 0 ]; then \
	    echo "PASS eco_frozen_list: $(ECO_FROZEN_LIST) matches $(ECO_CELL_LIST)"; \
	else \
	    echo "FAIL eco_frozen_list: $$differ lines of $(ECO_FROZEN_LIST) differ from $(ECO_CELL_LIST);" \
	         "run make eco-frozen-list and commit it"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

eco-tile-signoff: eco-tile-views eco-frozen-check
	signoff run signoff/ec_tile_eco.toml $(SIGNOFF_ARGS) --out $(ECO_TILE_SIGNOFF) 2>&1 \
	    | tee $(ECO_BUILD)/ec_tile/signoff.log

eco-top-signoff: eco-top
	signoff run signoff/arvika_ec_eco.toml $(SIGNOFF_ARGS) --out $(ECO_TOP_SIGNOFF) 2>&1 \
	    | tee $(ECO_BUILD)/arvika_ec/signoff.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The released checks on the ECO's final layouts, netlists and parasitics,
# with the reset test on the patched RTL. The RTL list is read by the shell,
# after the patched copy exists.
eco_check_args = CHECK_STAGE= \
	    CHECK_TILE_DB=$(ECO_BUILD)/ec_tile/12_fill.odb CHECK_TOP_DB=$(ECO_BUILD)/arvika_ec/12_retime.odb \
	    CHECK_TILE_NETLIST=$(ECO_BUILD)/ec_tile/views/ec_tile.v \
	    CHECK_TOP_NETLIST=$(ECO_BUILD)/arvika_ec/final/arvika_ec.v \
	    CHECK_TILE_SPEF=$(ECO_BUILD)/ec_tile/views/ec_tile.spef \
	    CHECK_TOP_SPEF=$(ECO_BUILD)/arvika_ec/final/arvika_ec.spef \
	    CHECK_RTL="$(ECO_SRC)/rtl/ec_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '/ec_pkg\.sv$$' | LC_ALL=C sort | tr '\n' ' ')"

eco-own-checks: $(ECO_SRC)/applied
	$(eco_result_make) $(eco_check_args) own-checks

# One of the checks, or the integration notes' figures, on the ECO's
# results: make eco-check-clock-insertion, eco-check-integration-timing
eco-check-%: $(ECO_SRC)/applied
	$(eco_result_make) $(eco_check_args) $*
