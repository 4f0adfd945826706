# CHAIN ORDER
# Each level's chains as wired in its final database, and at the top the scan paths through the
# tiles, which take the tile's chains from the tile's own file. The levels' own includes sort ahead of
# this one, so LEVELS and each level's folder are known here.
CHAIN_ORDER_SOURCE := 6_final

.PHONY: chain-order
chain-order: $(foreach level,$(LEVELS),$(BUILD)/$(level)/chain_order.txt) $(BUILD)/ldpc_top/scan_paths.txt

# $(1): level
define chain_order_rule
$(BUILD)/$(1)/chain_order.txt: $(BUILD)/$(1)/$(CHAIN_ORDER_SOURCE).odb flow/chain_order.tcl \
		$(wildcard flow/$($(1)_DIR)/settings.tcl)
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1) chain order"
	@$$($(1)_ENV) FLOW_INPUT=$(CHAIN_ORDER_SOURCE) FLOW_OUTPUT=chain_order \
	  $(PNR_RUN) flow/chain_order.tcl > $(BUILD)/$(1)/logs/chain_order.log 2>&1 || \
	  { rm -f $$@; tail -5 $(BUILD)/$(1)/logs/chain_order.log; exit 1; }
	@grep "^chain order\|^scan paths" $(BUILD)/$(1)/logs/chain_order.log
endef

$(foreach level,$(LEVELS),$(eval $(call chain_order_rule,$(level))))

$(BUILD)/ldpc_top/chain_order.txt: $(BUILD)/ldpc_tile/chain_order.txt
$(BUILD)/ldpc_top/scan_paths.txt: $(BUILD)/ldpc_top/chain_order.txt
	@test -s $@

