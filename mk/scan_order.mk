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

# FAULT
# Passes only if the tile's scan shift check fails on a chain order file with the flops at two positions
# of chain 0 swapped, and on one with a flop of chain 0 left out.
CHAIN_ORDER_FAULT_OUT := $(BUILD)/checks/chain_order_fault
CHAIN_ORDER_FAULT_POSITIONS := 10 20

.PHONY: chain-order-fault
chain-order-fault: $(BUILD)/ldpc_tile/chain_order.txt $$(SIM_TILE_NETLIST)
	@mkdir -p $(CHAIN_ORDER_FAULT_OUT)
	@awk -v first=$(word 1,$(CHAIN_ORDER_FAULT_POSITIONS)) -v second=$(word 2,$(CHAIN_ORDER_FAULT_POSITIONS)) ' \
	  NR == FNR && $$1 == 0 && $$2 == first { first_flop = $$3 " " $$4 } \
	  NR == FNR && $$1 == 0 && $$2 == second { second_flop = $$3 " " $$4 } \
	  NR == FNR { next } \
	  $$1 == 0 && $$2 == first { $$0 = $$1 " " $$2 " " second_flop " " $$5 " " $$6 } \
	  $$1 == 0 && $$2 == second { $$0 = $$1 " " $$2 " " first_flop " " $$5 " " $$6 } { print }' \
	  $< $< > $(CHAIN_ORDER_FAULT_OUT)/swapped.txt
	@awk -v drop=$(word 2,$(CHAIN_ORDER_FAULT_POSITIONS)) '!/^#/ && $$1 == 0 && $$2 == drop { next } \
	  !/^#/ && $$1 == 0 && $$2 > drop { $$2 = $$2 - 1 } { print }' $< > $(CHAIN_ORDER_FAULT_OUT)/short.txt
	@for fault in swapped short; do \
	  if cmp -s $< $(CHAIN_ORDER_FAULT_OUT)/$$fault.txt; then echo "chain-order-fault: $$fault file unchanged"; exit 1; fi; \
	  if $(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_ORDER=$(CHAIN_ORDER_FAULT_OUT)/$$fault.txt \
	    SCAN_TILE_WORK=$(CHAIN_ORDER_FAULT_OUT)/$$fault > $(CHAIN_ORDER_FAULT_OUT)/$$fault.log 2>&1; then \
	    echo "chain-order-fault: the scan shift check passed the $$fault chain order"; exit 1; fi; \
	  grep "SCAN SHIFT FAIL" $(CHAIN_ORDER_FAULT_OUT)/$$fault.log || exit 1; \
	done
	@echo "chain-order-fault: both bad chain orders were found"
