# TILE OF RELEASE 1.3
# The tile's final DEF and views stay those of release 1.3, whatever else rebuilds it: every tile stage
# hashes the common flow scripts and the router's hooks, so a change made for the top can run the tile
# again. checks/tile_release_1_3.sha256 holds run 051's hashes, written by make tile-hash-record from
# that run's build folder.
TILE_HASH_FILES := ldpc_tile/6_final.def ldpc_tile/views/ldpc_tile.lef \
	ldpc_tile/views/ldpc_tile_SS.lib ldpc_tile/views/ldpc_tile_TT.lib ldpc_tile/views/ldpc_tile_FF.lib
TILE_HASH_REFERENCE := checks/tile_release_1_3.sha256
TILE_HASH_FAULT_OUT := $(BUILD)/checks/tile_hash_fault

# $(1): build folder
tile_hash_check = (cd $(1) && sha256sum --strict -c $(abspath $(TILE_HASH_REFERENCE))) || \
	{ echo "TILE HASH FAIL: the tile differs from release 1.3's"; exit 1; }

.PHONY: tile-hash tile-hash-fault tile-hash-record
tile-hash: $(addprefix $(BUILD)/,$(TILE_HASH_FILES)) $(TILE_HASH_REFERENCE)
	@$(call tile_hash_check,$(BUILD))
	@echo "TILE HASH PASS: final DEF and views equal release 1.3's"

# A copy of the views with one timing value changed must fail.
tile-hash-fault: $(addprefix $(BUILD)/,$(TILE_HASH_FILES)) $(TILE_HASH_REFERENCE)
	@rm -rf $(TILE_HASH_FAULT_OUT) && mkdir -p $(TILE_HASH_FAULT_OUT)/ldpc_tile/views
	@for file in $(TILE_HASH_FILES); do cp $(BUILD)/$$file $(TILE_HASH_FAULT_OUT)/$$file; done
	@perl -0pi -e 's/values\("(\d)/values("1$$1/' $(TILE_HASH_FAULT_OUT)/ldpc_tile/views/ldpc_tile_FF.lib
	@if ( $(call tile_hash_check,$(TILE_HASH_FAULT_OUT)) ) > $(TILE_HASH_FAULT_OUT)/log.txt 2>&1; then \
	  echo "tile-hash-fault: the check passed a changed FF view"; exit 1; fi
	@grep -q "ldpc_tile_FF.lib: FAILED" $(TILE_HASH_FAULT_OUT)/log.txt || \
	  { echo "tile-hash-fault: the changed view is not the one reported"; exit 1; }
	@echo "tile-hash-fault: the changed FF view was found"

tile-hash-record:
	@test -n "$(TILE_HASH_BUILD)" || { echo "tile-hash-record: give TILE_HASH_BUILD, the release build folder"; exit 1; }
	cd $(TILE_HASH_BUILD) && sha256sum $(TILE_HASH_FILES) > $(abspath $(TILE_HASH_REFERENCE))
