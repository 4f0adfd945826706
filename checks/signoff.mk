# Sign-off: every level rebuilt to GDS, the sign-off command on each, and the project's own scripts for
# what the command does not measure.

SIGNOFF_OUT := $(BUILD)/signoff
SKEW_LIMIT_PS_ldpc_tile := 60

.PHONY: signoff signoff-levels own-checks
signoff: signoff-levels own-checks

# The tile first: the top's run needs the tile's PASS on the same GDS.
signoff-levels: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds)
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --out $(SIGNOFF_OUT)/$(level) &&) true

own-checks: $(foreach level,$(LEVELS),ci-targets-$(level)) ldpc_tile-skew

# TILE SKEW
# At every corner, from the extracted routed tile, over the registers' clock pins.
.PHONY: ldpc_tile-skew
ldpc_tile-skew: $(foreach corner,$(CORNERS),ldpc_tile-skew-$(corner))

ldpc_tile-skew-%: $(BUILD)/ldpc_tile/6_final.odb
	CHECK_LEVEL=ldpc_tile CHECK_CORNER=$* CHECK_MODE=func CHECK_LIMIT_PS=$(SKEW_LIMIT_PS_ldpc_tile) \
	  CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS)' CHECK_LIBS='$(call corner_libs,$*)' \
	  CHECK_DEF=$(BUILD)/ldpc_tile/6_final.def CHECK_SPEF=$(BUILD)/ldpc_tile/6_final.spef \
	  CHECK_SDC=$(ldpc_tile_SDC) $(CHECK_RUN) checks/clock_skew.tcl
