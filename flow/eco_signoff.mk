# ============================================================================
# eco_signoff.mk : sign-off and own checks of the rounding ECO
# ============================================================================

.PHONY: eco-frozen-list

# ----------------------------------------------------------------------------
# Frozen cell list
# ----------------------------------------------------------------------------

# The removed gates of the old cones have generated names, which no pattern
# can select, so the ECO configuration includes a list written from the
# ECO's own cell list: every removed cell, and the added increment flops.
# Added gates are left out, since the frozen check counts no added cell but a
# clock sink. The list records the digest of the cell list that it was
# written from, and is committed with the configuration.
# Seen to fail on a cell list that lacks one of the nine flops (8 added
# flops) and on one with a line of another kind:
#   grep -v 'increments\[8\]' build/eco/ec_tile/eco_cells.txt > build/eco/bad_cells.txt
#   make eco-frozen-list ECO_CELL_LIST=build/eco/bad_cells.txt ECO_FROZEN_LIST=build/eco/bad.toml
ECO_CELL_LIST    := $(ECO_BUILD)/ec_tile/eco_cells.txt
ECO_FROZEN_LIST  := signoff/ec_tile_eco.frozen.toml
ECO_ADDED_FLOPS  := u_adapt.increments[
ECO_FLOP_COUNT   := 9

eco-frozen-list:
	@[ -s $(ECO_CELL_LIST) ] || { echo "eco-frozen-list: no $(ECO_CELL_LIST)"; exit 1; }
	@awk -v flops='$(ECO_ADDED_FLOPS)' -v expected=$(ECO_FLOP_COUNT) \
	    -v source='$(ECO_CELL_LIST)' -v digest="$$(sha256sum < $(ECO_CELL_LIST) | cut -c1-64)" ' \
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
	        print "# Cell list sha256 " digest; \
	        print "# " removed " removed cells of the old cones, " added " added flops"; \
	        print "[frozen]"; \
	        print "except = ["; \
	        for (entry = 1; entry <= count; entry++) { \
	            name = names[entry]; gsub(/\\/, "\\\\", name); gsub(/"/, "\\\"", name); \
	            print "    \"" name "\","; \
	        } \
	        print "]"; \
	    }' $(ECO_CELL_LIST) > $(ECO_FROZEN_LIST).new || { rm -f $(ECO_FROZEN_LIST).new; exit 1; }
	@mv $(ECO_FROZEN_LIST).new $(ECO_FROZEN_LIST)
	@sed -n 6p $(ECO_FROZEN_LIST)
