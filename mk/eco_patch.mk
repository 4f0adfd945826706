# CODE TABLE AMENDMENT OF RELEASE 1.2
# The amendment is a patch against release 1.1, applied to a copy of the tracked tree in ECO_TREE. The
# benches read their test inputs from fixed paths under the tree's root, so every run on the amended
# table starts in the copy, whose build link reaches this tree's build folder.
ECO_RELEASE := c7d3b6da29ffebfde8b2fbb84c883dc3a9a781f7
ECO_PATCH := eco/amendment.patch
ECO_OUT := $(BUILD)/eco
ECO_TREE := $(ECO_OUT)/tree
ECO_SOURCES := $(shell git ls-files 2>/dev/null)

.PHONY: eco-tree eco-patch eco-patch-current
eco-tree: $(ECO_TREE)/.patched

# A hunk that needs an offset or fuzz fails too, since the patch was written against these very files.
$(ECO_TREE)/.patched: $(ECO_PATCH) $(ECO_SOURCES)
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	@git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_TREE)
	@patch -p1 -d $(ECO_TREE) --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(ECO_PATCH) \
	  > $(ECO_OUT)/patch.log 2>&1 || { cat $(ECO_OUT)/patch.log; echo "eco-tree: the patch does not apply"; exit 1; }
	@! grep "^Hunk" $(ECO_OUT)/patch.log || { echo "eco-tree: the patch applies only with an offset or fuzz"; exit 1; }
	@ln -s ../.. $(ECO_TREE)/build
	@sed 's/^patching file /eco-tree: patched /' $(ECO_OUT)/patch.log
	@touch $@

# The patch is generated. eco-patch writes it again, and eco-patch-current fails where the committed one
# differs from what its generator gives.
eco-patch:
	eco/make_patch.sh $(ECO_RELEASE) $(ECO_PATCH)

eco-patch-current:
	@mkdir -p $(ECO_OUT)
	@eco/make_patch.sh $(ECO_RELEASE) $(ECO_OUT)/amendment.patch > $(ECO_OUT)/make_patch.log 2>&1 || \
	  { cat $(ECO_OUT)/make_patch.log; exit 1; }
	@cmp $(ECO_PATCH) $(ECO_OUT)/amendment.patch || { echo "eco-patch-current: $(ECO_PATCH) is stale"; exit 1; }
	@echo "eco-patch-current: $(ECO_PATCH) is what eco/make_patch.sh writes"

# SYNTHESIS OF A PATCHED TREE
# The tile from a tree's RTL, as the flow's synthesis step runs it, into a folder of its own. Until the
# layout ECO writes its netlist, the netlist checks below are run on this one.
ECO_SYNTH := $(BUILD)/eco_synth
ECO_THREADS := 4

# $(1): tree, $(2): output folder
eco_synth_run = $(ldpc_tile_ENV) FLOW_BUILD=$(2) FLOW_THREADS=$(ECO_THREADS) FLOW_TOP=ldpc_tile FLOW_OUTPUT=1_synth \
	FLOW_RTL='$(addprefix $(1)/,$(ldpc_tile_RTL))' $(SYNTH_RUN)

$(ECO_SYNTH)/amended/1_synth.v: $(ECO_TREE)/.patched $(SYNTH_SCRIPT) $(ldpc_tile_SDC)
	@mkdir -p $(@D)/reports
	@echo "== ldpc_tile synthesis of the patched tree"
	@$(call eco_synth_run,$(ECO_TREE),$(@D)) > $(@D)/synth.log 2>&1 || { tail -5 $(@D)/synth.log; exit 1; }
	@test -s $@

# AMENDMENT CHECK
# The amendment is typed into the check, which reads release 1.1's package for every other entry. It
# judges a tree's package against release 1.1's, and the parity of one block with bit 0 of column 13
# alone on the tree's model and on a tile netlist, by default the one that the layout ECO writes.
ECO_TILE_NETLIST = $(BUILD)/ldpc_tile_eco/6_final.v
ECO_AMENDMENT_WORK = $(ECO_OUT)/amendment
ECO_RELEASE_PACKAGE := $(ECO_OUT)/release/ldpc_code_pkg.sv
ECO_CHECK_INPUTS := eco/check_amendment.py eco/amendment_tb.sv $(ECO_RELEASE_PACKAGE) $(SIM_KIT_COPY)/done

$(ECO_RELEASE_PACKAGE): mk/eco_patch.mk
	@mkdir -p $(@D)
	@git show $(ECO_RELEASE):rtl/ldpc_code_pkg.sv > $@

# $(1): tree, $(2): tile netlist, $(3): work folder
eco_amendment_run = python3 eco/check_amendment.py --release-package $(ECO_RELEASE_PACKAGE) \
	--package $(1)/rtl/ldpc_code_pkg.sv --model $(1)/model --netlist $(2) --bench eco/amendment_tb.sv --work $(3) \
	-- $(ECO_SIM)

.PHONY: eco-amendment-check eco-amendment-check-synth
eco-amendment-check: $(ECO_TREE)/.patched $(ECO_CHECK_INPUTS)
	@$(call eco_amendment_run,$(ECO_TREE),$(ECO_TILE_NETLIST),$(ECO_AMENDMENT_WORK))

eco-amendment-check-synth: $(ECO_SYNTH)/amended/1_synth.v
	@$(MAKE) --no-print-directory eco-amendment-check ECO_TILE_NETLIST=$< ECO_AMENDMENT_WORK=$(ECO_OUT)/amendment_synth

# FAULTS OF THE AMENDMENT CHECK
# Each fault changes the amended entry in a copy of the patched tree's generator, which then writes the
# package again, and the tile is synthesized from it. Its target passes only if the check fails on the
# package, the model and the netlist alike, each with a line that names the fault.
ECO_FAULTS := circulant0 reversed
eco_fault_edit_circulant0 := s/^    (13, 1): 13,$$/    (13, 0): 13,/
eco_fault_change_circulant0 := INFO_SHIFT[13][0] changes 47 -> 13
eco_fault_table_circulant0 := 13 in circulant 0 of column 13
eco_fault_edit_reversed := s/^    (13, 1): 13,$$/    (13, 1): 51,/
eco_fault_change_reversed := INFO_SHIFT[13][1] changes 45 -> 51
eco_fault_table_reversed := 51 in circulant 1

$(ECO_OUT)/fault_%/.faulted: $(ECO_TREE)/.patched
	@rm -rf $(@D)
	@cp -a $(ECO_TREE) $(@D)
	@rm $(@D)/.patched
	@sed -i '$(eco_fault_edit_$*)' $(@D)/model/code_table.py
	@! cmp -s $(ECO_TREE)/model/code_table.py $(@D)/model/code_table.py || \
	  { echo "eco fault $*: no amended entry to change"; exit 1; }
	@cd $(@D) && PYTHONDONTWRITEBYTECODE=1 python3 model/code_table.py --emit rtl/ldpc_code_pkg.sv > /dev/null
	@touch $@

$(ECO_SYNTH)/fault_%/1_synth.v: $(ECO_OUT)/fault_%/.faulted $(SYNTH_SCRIPT) $(ldpc_tile_SDC)
	@mkdir -p $(@D)/reports
	@echo "== ldpc_tile synthesis with fault $*"
	@$(call eco_synth_run,$(ECO_OUT)/fault_$*,$(@D)) > $(@D)/synth.log 2>&1 || { tail -5 $(@D)/synth.log; exit 1; }
	@test -s $@

# $(1): fault
define eco_fault_rules
.PHONY: eco-amendment-check-fault-$(1)
eco-amendment-check-fault-$(1): $(ECO_SYNTH)/fault_$(1)/1_synth.v $(ECO_CHECK_INPUTS)
	@if $$(call eco_amendment_run,$(ECO_OUT)/fault_$(1),$(ECO_SYNTH)/fault_$(1)/1_synth.v,$(ECO_OUT)/check_fault_$(1)) \
	  > $(ECO_OUT)/check_fault_$(1).log 2>&1; then \
	  cat $(ECO_OUT)/check_fault_$(1).log; echo "$$@: the check passed $$(eco_fault_table_$(1))"; exit 1; fi
	@grep -F "AMENDMENT CHECK FAIL: package, model, netlist" $(ECO_OUT)/check_fault_$(1).log || \
	  { cat $(ECO_OUT)/check_fault_$(1).log; echo "$$@: the check did not fail on all three"; exit 1; }
	@for line in "package: $$(eco_fault_change_$(1))" "model: the parity is that of $$(eco_fault_table_$(1))" \
	    "netlist: the parity is that of $$(eco_fault_table_$(1))"; do \
	  grep -F "$$$$line" $(ECO_OUT)/check_fault_$(1).log || \
	    { cat $(ECO_OUT)/check_fault_$(1).log; echo "$$@: no line \"$$$$line\""; exit 1; }; \
	done
	@echo "$$@: the check found $$(eco_fault_table_$(1))"
endef

$(foreach fault,$(ECO_FAULTS),$(eval $(call eco_fault_rules,$(fault))))

# Every bit of column 13 is sent alone, since each has its own pin in the rotator. This fault cuts one of
# them (bit 20, in_data[84] of lane 1) at the tile's input in the resynthesized patched netlist; the block
# of bit 0 does not see it, and its target passes only if the check fails on the netlist alone, at that bit.
ECO_FAULT_BIT := 20
ECO_FAULT_BIT_OUT := $(ECO_OUT)/fault_bit

.PHONY: eco-amendment-check-fault-bit
eco-amendment-check-fault-bit: $(ECO_SYNTH)/amended/1_synth.v $(ECO_TREE)/.patched $(ECO_CHECK_INPUTS)
	@mkdir -p $(ECO_FAULT_BIT_OUT)
	@sed "s/\.D(in_data\[$$((64 + $(ECO_FAULT_BIT)))\])/.D(1'b0)/" $< > $(ECO_FAULT_BIT_OUT)/ldpc_tile.v
	@test "$$(diff $< $(ECO_FAULT_BIT_OUT)/ldpc_tile.v | grep -c '^>')" = 1 || \
	  { echo "$@: not exactly one input register of bit $(ECO_FAULT_BIT) to cut"; exit 1; }
	@if $(call eco_amendment_run,$(ECO_TREE),$(ECO_FAULT_BIT_OUT)/ldpc_tile.v,$(ECO_FAULT_BIT_OUT)/check) \
	  > $(ECO_FAULT_BIT_OUT)/check.log 2>&1; then \
	  cat $(ECO_FAULT_BIT_OUT)/check.log; echo "$@: the check passed a netlist without bit $(ECO_FAULT_BIT)"; exit 1; fi
	@for line in "AMENDMENT CHECK FAIL: netlist" "netlist: 63 of 64 bits" "netlist: misses at bits $(ECO_FAULT_BIT)"; do \
	  grep -F "$$line" $(ECO_FAULT_BIT_OUT)/check.log || \
	    { cat $(ECO_FAULT_BIT_OUT)/check.log; echo "$@: no line \"$$line\""; exit 1; }; \
	done
	@echo "$@: the check found the netlist without bit $(ECO_FAULT_BIT) of column 13"

# TILE TESTBENCH ON THE AMENDED TABLE
# The tile testbench of the patched tree, with its amended vectors, run in the tree on a tile netlist.
# eco-bench-release-netlist-fails runs it on release 1.1's tile netlist and passes only if it fails there
# on parity. Release 1.1's own bench must first pass on that netlist, so that a failure of the netlist's
# run itself is not taken for the amendment. eco-bench-eco-netlist runs every run of the tile's bench on
# ECO_TILE_NETLIST, each of which must pass.
ECO_RELEASE_TILE_NETLIST := $(BUILD)/ldpc_tile/6_final.v
ECO_BENCH_FILES := rtl/ldpc_code_pkg.sv tb/ldpc_ref_pkg.sv tb/ldpc_gate_pkg.sv tb/ldpc_tile_tb.sv
ECO_BENCH_RUN := +test=vectors
ECO_BENCH_OUT := $(abspath $(ECO_OUT))/bench
ECO_BENCH_PARITY := (parity of block|model vector block) [0-9]+: got [0-9a-f]+ expected [0-9a-f]+$$

.PHONY: eco-bench-release-netlist-fails eco-bench-eco-netlist eco-bench-eco-netlist-synth
eco-bench-release-netlist-fails: $(ECO_TREE)/.patched $(SIM_KIT_COPY)/done
	@mkdir -p $(ECO_BENCH_OUT)
	@test -s $(ECO_RELEASE_TILE_NETLIST) || { echo "$@: no netlist $(ECO_RELEASE_TILE_NETLIST)"; exit 1; }
	@$(ECO_SIM) ldpc_tile_tb $(ECO_BENCH_FILES) $(ECO_RELEASE_TILE_NETLIST) $(ECO_BENCH_RUN) \
	  > $(ECO_BENCH_OUT)/release_bench.log 2>&1 && grep -q "^BENCH PASS" $(ECO_BENCH_OUT)/release_bench.log || \
	  { tail -5 $(ECO_BENCH_OUT)/release_bench.log; echo "$@: release 1.1's bench fails on its own netlist"; exit 1; }
	@echo "$@: release 1.1's bench passes on $(ECO_RELEASE_TILE_NETLIST): $$(grep '^test ' $(ECO_BENCH_OUT)/release_bench.log)"
	@if cd $(ECO_TREE) && $(ECO_SIM) ldpc_tile_tb $(ECO_BENCH_FILES) $(ECO_RELEASE_TILE_NETLIST) $(ECO_BENCH_RUN) \
	  > $(ECO_BENCH_OUT)/amended_bench.log 2>&1; then \
	  tail -3 $(ECO_BENCH_OUT)/amended_bench.log; echo "$@: the amended bench passed release 1.1's netlist"; exit 1; fi
	@grep -q "^BENCH FAIL" $(ECO_BENCH_OUT)/amended_bench.log && \
	  grep -m 1 -E "^[0-9.]+ ns, edge [0-9]+: $(ECO_BENCH_PARITY)" $(ECO_BENCH_OUT)/amended_bench.log || \
	  { tail -5 $(ECO_BENCH_OUT)/amended_bench.log; echo "$@: the amended bench failed, but not on parity"; exit 1; }
	@echo "$@: the amended bench fails on release 1.1's netlist on parity"

eco-bench-eco-netlist: $(ECO_TREE)/.patched $(SIM_KIT_COPY)/done
	@mkdir -p $(ECO_BENCH_OUT)
	@test -s $(ECO_TILE_NETLIST) || { echo "$@: no netlist $(ECO_TILE_NETLIST)"; exit 1; }
	@netlist=$(abspath $(ECO_TILE_NETLIST)); \
	python3 -c "import json; print('\n'.join(json.load(open('$(ECO_TREE)/designs/ldpc_tile.json'))['bench']['plusargs']))" \
	  > $(ECO_BENCH_OUT)/runs.txt; \
	test -s $(ECO_BENCH_OUT)/runs.txt; \
	failed=0; \
	while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' =' ',_'); \
	  (cd $(ECO_TREE) && $(ECO_SIM) ldpc_tile_tb $(ECO_BENCH_FILES) $$netlist $$run) > $(ECO_BENCH_OUT)/eco_$$name.log 2>&1 \
	    && grep -q "^BENCH PASS" $(ECO_BENCH_OUT)/eco_$$name.log && ! grep -q "^BENCH FAIL" $(ECO_BENCH_OUT)/eco_$$name.log \
	    && echo "$@: $$run passes" || { echo "$@: $$run FAILS, see $(ECO_BENCH_OUT)/eco_$$name.log"; failed=1; }; \
	done < $(ECO_BENCH_OUT)/runs.txt; \
	test $$failed = 0

eco-bench-eco-netlist-synth: $(ECO_SYNTH)/amended/1_synth.v
	@$(MAKE) --no-print-directory eco-bench-eco-netlist ECO_TILE_NETLIST=$<

# MODEL CHECK OF THE AMENDED VECTORS
# The patched tree's generator check and the model's own random chain, then every chain of the tree's
# tile vectors against the tree's parity-check matrix. The fault puts release 1.1's parity of one block
# (block 1 of chain 1, the sixth block of the file) into a copy of the vectors, and its target passes
# only if the check fails on that chain at that block.
ECO_MODEL_OUT := $(ECO_OUT)/model_check
ECO_MODEL_FAULT_BLOCK := 5
ECO_MODEL_FAULT_SEEN := chain 1, 5 blocks: [0-9]+ of 25 checks fail, first at block 1 row

.PHONY: eco-model-check eco-model-check-fault
eco-model-check: $(ECO_TREE)/.patched eco/check_vectors.py
	@cd $(ECO_TREE) && PYTHONDONTWRITEBYTECODE=1 python3 model/code_table.py --check
	@cd $(ECO_TREE) && PYTHONDONTWRITEBYTECODE=1 python3 model/ldpc_model.py
	@python3 eco/check_vectors.py --model $(ECO_TREE)/model --cases $(ECO_TREE)/tests/cases

eco-model-check-fault: $(ECO_TREE)/.patched eco/check_vectors.py
	@mkdir -p $(ECO_MODEL_OUT)/cases
	@cp $(ECO_TREE)/tests/cases/tile_beats.hex $(ECO_MODEL_OUT)/cases/
	@git show $(ECO_RELEASE):tests/cases/tile_parity.hex > $(ECO_MODEL_OUT)/release_parity.hex
	@awk -v block=$(ECO_MODEL_FAULT_BLOCK) 'FNR == NR { if (!/^\/\//) release[count++] = $$0; next } \
	  !/^\/\// { if (seen++ == block) $$0 = release[block] } { print }' \
	  $(ECO_MODEL_OUT)/release_parity.hex $(ECO_TREE)/tests/cases/tile_parity.hex > $(ECO_MODEL_OUT)/cases/tile_parity.hex
	@test "$$(diff $(ECO_TREE)/tests/cases/tile_parity.hex $(ECO_MODEL_OUT)/cases/tile_parity.hex | grep -c '^>')" = 1 || \
	  { echo "$@: not exactly one block of parity changed"; exit 1; }
	@if python3 eco/check_vectors.py --model $(ECO_TREE)/model --cases $(ECO_MODEL_OUT)/cases \
	  > $(ECO_MODEL_OUT)/fault.log 2>&1; then \
	  cat $(ECO_MODEL_OUT)/fault.log; echo "$@: the check passed release 1.1's parity of a block"; exit 1; fi
	@grep -E "^$(ECO_MODEL_FAULT_SEEN)" $(ECO_MODEL_OUT)/fault.log || \
	  { cat $(ECO_MODEL_OUT)/fault.log; echo "$@: the changed block is not the one named"; exit 1; }
	@grep "^VECTOR CHECK FAIL: 1 of 4 chains" $(ECO_MODEL_OUT)/fault.log || \
	  { cat $(ECO_MODEL_OUT)/fault.log; echo "$@: other chains fail too"; exit 1; }
	@echo "$@: release 1.1's parity of block 1 of chain 1 was found"

# EVERY CHECK OF THE PATCH
# With the resynthesized patched tile in place of the layout ECO's netlist, which eco-amendment-check
# and eco-bench-eco-netlist take once it is written.
.PHONY: eco-patch-checks
eco-patch-checks: eco-patch-current eco-amendment-check-synth $(addprefix eco-amendment-check-fault-,$(ECO_FAULTS) bit) \
	eco-bench-release-netlist-fails eco-bench-eco-netlist-synth eco-model-check eco-model-check-fault eco-patch-scope \
	eco-patch-scope-fault

# SCOPE OF THE PATCH
# The copy has no locked folder beside it, so its sign-off runs read the lock check as N/A. The patch
# may therefore touch the generator, the package and the tile's test inputs alone, and nothing that the
# lock holds, such as a bench or the limits.
ECO_PATCH_SCOPE := model/code_table.py rtl/ldpc_code_pkg.sv tests/cases/tile_beats.hex tests/cases/tile_parity.hex

# $(1): patch
eco_scope_run = python3 -c 'import re, sys; \
	touched = set(re.findall(r"^\+\+\+ b/(\S+)", open(sys.argv[1]).read(), re.M)); \
	outside = sorted(touched - set(sys.argv[2:])); \
	print("eco-patch-scope: the patch touches " + (", ".join(outside) if outside else "nothing else") + \
	  (" outside its scope" if outside else " than the generator, the package and the tile vectors")); \
	sys.exit(1 if outside or not touched else 0)' $(1) $(ECO_PATCH_SCOPE)

.PHONY: eco-patch-scope eco-patch-scope-fault
eco-patch-scope:
	@$(call eco_scope_run,$(ECO_PATCH))

# Passes only if the check fails on a copy of the patch that also edits the tile's bench.
eco-patch-scope-fault:
	@mkdir -p $(ECO_OUT)
	@{ cat $(ECO_PATCH); printf -- '--- a/tb/ldpc_tile_tb.sv\n+++ b/tb/ldpc_tile_tb.sv\n@@ -1 +1 @@\n-x\n+y\n'; } \
	  > $(ECO_OUT)/scope_fault.patch
	@if $(call eco_scope_run,$(ECO_OUT)/scope_fault.patch) > $(ECO_OUT)/scope_fault.log; then \
	  cat $(ECO_OUT)/scope_fault.log; echo "$@: the check passed a patch that edits a bench"; exit 1; fi
	@grep -q "touches tb/ldpc_tile_tb.sv outside its scope" $(ECO_OUT)/scope_fault.log || \
	  { cat $(ECO_OUT)/scope_fault.log; echo "$@: the check failed for another reason"; exit 1; }
	@echo "$@: the bench edit was found outside the patch's scope"
