# Continuous integration is one make run of CI_JOBS jobs, each started as soon as its inputs exist.
# - The critical path is the tile's flow and views, the top's flow, and the top's early run on its
#   routed DEF, whose audit of the shift mode is a single process of about 16 minutes.
# - Both levels' function checks run beside the flow from the start, and so do the checks of the code
#   table's generated files and of its amended entry on the model.
# - The tile's early run, floorplan, slack and equivalence checks follow its last stage, beside the
#   top's flow.
# - The top's equivalence and own checks, the own checks' bad inputs, the exception wiring, the clock
#   gate checks and the documents run beside the top's early run.

CI_OUT := $(BUILD)/ci
SIGNOFF := signoff
CHECK_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit

# The last stage of each level's flow, and the routing layer that the locked limits give it.
ci_last = $(lastword $($(1)_STAGES))
ci_top_layer = $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/$(1).limits.toml', 'rb'))['routing']['top_layer'])")

# CORES
# The sign-off runs off the critical path are held to a few cores each and run at a lower priority,
# so that the flow keeps its cores. The function checks' bench builds start a compiler on every core
# whatever the count. The top's early run ends the critical path and keeps the command's defaults.
CI_JOBS := 8
CI_CORES_function_ldpc_tile := 3
CI_CORES_function_ldpc_top := 6
CI_CORES_early_ldpc_tile := 3
ci_cores = $(if $(CI_CORES_$(1)_$(2)),-j $(CI_CORES_$(1)_$(2)))
ci_side = $(if $(CI_CORES_$(1)_$(2)),nice -n 10)

# The top's early run is named first, so that it takes a free job as soon as its DEF is written.
CI_CHECKS = ci-early-$(lastword $(LEVELS)) $(foreach level,$(LEVELS),ci-function-$(level) ci-checks-$(level)) \
	ci-model ci-selftest ci-docs exception-premises exception-premises-fault gate-checks gate-checks-fault

.PHONY: ci ci-all ci-function ci-flow ci-checks ci-selftest
ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-all
	@echo "CI PASS"

ci-all: $(CI_CHECKS)

ci-function: $(foreach level,$(LEVELS),ci-function-$(level))

ci-flow: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(call ci_last,$(level)).odb)

CI_FUNCTION := lock,design,bench,coverage,mutants

# $(1): level
define ci_rules
.PHONY: ci-function-$(1) ci-checks-$(1) ci-early-$(1) ci-targets-$(1) ci-slack-$(1)
# The sign-off command can fail to start a bench script it has just written ("Text file busy", seen
# once under the flow's load): that one error alone gets a second run into a folder of its own.
ci-function-$(1):
	@mkdir -p $(CI_OUT)
	$(call ci_side,function,$(1)) $(SIGNOFF) run signoff/$(1).toml --only $(CI_FUNCTION) $(call ci_cores,function,$(1)) \
	  --out $(CI_OUT)/function_$(1) \
	  2>&1 | tee $(CI_OUT)/function_$(1).log || { grep -q "Text file busy" $(CI_OUT)/function_$(1).log && \
	  $(call ci_side,function,$(1)) $(SIGNOFF) run signoff/$(1).toml --only $(CI_FUNCTION) $(call ci_cores,function,$(1)) \
	  --out $(CI_OUT)/function_$(1)_again; }

ci-checks-$(1): ci-early-$(1) ci-targets-$(1) ci-slack-$(1) $(1)-equiv spare-cells-$(1) spare-cells-fault-$(1)

ci-early-$(1): $(BUILD)/$(1)/$(call ci_last,$(1)).odb $($(1)_LEFS) $($(1)_LIBS_SS) $($(1)_LIBS_TT) $($(1)_LIBS_FF)
	$(call ci_side,early,$(1)) $(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(1)/$(call ci_last,$(1)).def \
	  $(call ci_cores,early,$(1)) --out $(CI_OUT)/early_$(1)

ci-targets-$(1): $(BUILD)/$(1)/$(call ci_last,$(1)).odb
	CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/$(call ci_last,$(1)).def CHECK_CHAINS=$(BUILD)/$(1)/scan_chains.txt \
	  CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $($(1)_LEFS)' CHECK_SETTINGS='$(wildcard flow/$($(1)_DIR)/settings.tcl)' \
	  CHECK_TOP_LAYER=$(call ci_top_layer,$(1)) $(CHECK_RUN) checks/floorplan_targets.tcl
	python3 checks/route_layers.py $(BUILD)/$(1)/$(call ci_last,$(1)).def $(call ci_top_layer,$(1))
	python3 checks/vt_share.py $(BUILD)/$(1)/$(call ci_last,$(1)).def

ci-slack-$(1): $(BUILD)/$(1)/$(call ci_last,$(1)).odb
	python3 checks/slack.py $(BUILD)/$(1)/reports/$(call ci_last,$(1)).figures $(1) $(call ci_last,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call ci_rules,$(level))))

# The generated package and vectors are current and satisfy the model, and the amended entry holds on
# the package and the model. The netlist part of the amendment check runs in make signoff.
.PHONY: ci-model
ci-model: model-check model-check-fault amendment-check-model

# SPARE CELLS
# Each level's clusters in its final layout, and once more in a copy of that layout without its first
# cluster, where the check must fail.
SPARE_FAULT_OUT := $(CI_OUT)/spare_fault
spare_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $($(1)_LEFS)' \
	CHECK_SETTINGS='$(wildcard flow/$($(1)_DIR)/settings.tcl)' $(CHECK_RUN) checks/spare_cells.tcl

# $(1): level
define spare_rules
.PHONY: spare-cells-$(1) spare-cells-fault-$(1)
spare-cells-$(1): $(BUILD)/$(1)/$(call ci_last,$(1)).odb
	$(call spare_check,$(1),$(BUILD)/$(1)/$(call ci_last,$(1)).def) | grep -v "^\[INFO"

spare-cells-fault-$(1): $(BUILD)/$(1)/$(call ci_last,$(1)).odb
	@mkdir -p $(SPARE_FAULT_OUT)
	python3 checks/spare_cells_drop.py --cluster 0 $(BUILD)/$(1)/$(call ci_last,$(1)).def > $(SPARE_FAULT_OUT)/$(1).def
	! $(call spare_check,$(1),$(SPARE_FAULT_OUT)/$(1).def) > $(SPARE_FAULT_OUT)/$(1).log 2>&1
	grep "clusters missing: 0" $(SPARE_FAULT_OUT)/$(1).log
	@echo "spare-cells-fault-$(1): the missing cluster was found"
endef

$(foreach level,$(LEVELS),$(eval $(call spare_rules,$(level))))

# The documents parse without warnings.
.PHONY: ci-docs
ci-docs:
	@for document in doc/*.rst tools/README.rst runs/*.rst; do \
	  python3 -m docutils --halt=warning $$document /dev/null || exit 1; \
	done

# Each own check must fail on a bad input: a chain with two links swapped, negative setup and hold
# slack without a pending row, and netlists with an inverter turned into a buffer or, at the top, a
# clock gate copy's enable tied high.
ci-selftest: $(BUILD)/ldpc_tile/$(call ci_last,ldpc_tile).odb ldpc_tile-equiv-fault ldpc_top-equiv-fault
	@mkdir -p $(CI_OUT)/selftest
	awk '!/^#/ && $$1 == 0 && $$2 == 1 { first = $$0; next } !/^#/ && $$1 == 0 && $$2 == 2 { print; print first; next } { print }' \
	  $(BUILD)/ldpc_tile/scan_chains.txt > $(CI_OUT)/selftest/swapped_chains.txt
	! CHECK_LEVEL=ldpc_tile CHECK_DEF=$(BUILD)/ldpc_tile/$(call ci_last,ldpc_tile).def \
	  CHECK_CHAINS=$(CI_OUT)/selftest/swapped_chains.txt CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS)' \
	  CHECK_SETTINGS=flow/tile/settings.tcl CHECK_TOP_LAYER=M6 $(CHECK_RUN) checks/floorplan_targets.tcl \
	  > $(CI_OUT)/selftest/swapped_chains.log 2>&1
	grep -q "is not fed by the element before it" $(CI_OUT)/selftest/swapped_chains.log
	printf 'wns_ps -1.0\n' > $(CI_OUT)/selftest/negative.figures
	! python3 checks/slack.py $(CI_OUT)/selftest/negative.figures ldpc_tile 3_place /dev/null \
	  > $(CI_OUT)/selftest/negative.log
	grep -q "FAIL ldpc_tile_3_place_setup" $(CI_OUT)/selftest/negative.log
	printf 'wns_ps 1.0\nhold_ps -1.0\n' > $(CI_OUT)/selftest/negative_hold.figures
	! python3 checks/slack.py $(CI_OUT)/selftest/negative_hold.figures ldpc_tile 3_place /dev/null \
	  > $(CI_OUT)/selftest/negative_hold.log
	grep -q "FAIL ldpc_tile_3_place_hold" $(CI_OUT)/selftest/negative_hold.log
	@echo "ci-selftest: the target, slack and equivalence checks fail on their bad inputs"

# PIN KEEPOUTS OF THE ABSTRACTS
# No obstruction of an abstract may lie within the end-of-line keepout of a pin shape, since the parent's
# router does not check a block's obstructions against the ends of the wires that land on its pins. The
# tile's abstract is the one that the top lands on, and the top's is its hand-off abstract. Each fault
# lays an obstruction over the inner side of one pin: M6 beside the tile's in_data[0], as release 1.2's
# abstract did over 290 pin shapes, and M4 beside the top's fr_data[0], as release 1.3's did over 2,182.
LEF_KEEPOUT_LEF_ldpc_tile = $(BUILD)/ldpc_tile/views/ldpc_tile.lef
LEF_KEEPOUT_LEF_ldpc_top = $(HANDOFF_OUT)/ldpc_top/ldpc_top.lef
LEF_KEEPOUT_FAULT_OUT := $(CI_OUT)/lef_keepout_fault
LEF_KEEPOUT_PIN_ldpc_tile := in_data[0]
LEF_KEEPOUT_PIN_ldpc_top := fr_data[0]
LEF_KEEPOUT_LAYER_ldpc_tile := M6
LEF_KEEPOUT_LAYER_ldpc_top := M4
lef_keepout_pin = $(subst [,\[,$(subst ],\],$(LEF_KEEPOUT_PIN_$(1))))

# $(1): level
define lef_keepout_rules
LEF_KEEPOUT_FAULT_$(1) := my ($$$$bottom, $$$$right, $$$$top) = /PIN $(call lef_keepout_pin,$(1))\n.*?LAYER $(LEF_KEEPOUT_LAYER_$(1)) ;\s*RECT\s+\S+ (\S+) (\S+) (\S+)/s
LEF_KEEPOUT_FAULT_$(1) += or die "no $(LEF_KEEPOUT_LAYER_$(1)) shape of $(LEF_KEEPOUT_PIN_$(1))\n";
LEF_KEEPOUT_FAULT_$(1) += s/^(  OBS\n)/sprintf("%s    LAYER $(LEF_KEEPOUT_LAYER_$(1)) ;\n     RECT  %.3f %s %.3f %s ;\n", $$$$1, $$$$right, $$$$bottom,
LEF_KEEPOUT_FAULT_$(1) += $$$$right + 0.6, $$$$top)/me or die "no OBS section\n"

.PHONY: lef-keepout-$(1) lef-keepout-fault-$(1)
lef-keepout-$(1): $$(LEF_KEEPOUT_LEF_$(1)) checks/lef_keepout.py
	$$(LAYOUT_PYTHON) checks/lef_keepout.py --lef $$(LEF_KEEPOUT_LEF_$(1)) --tech $$(TECH_LEF) --macro $(1)

lef-keepout-fault-$(1): $$(LEF_KEEPOUT_LEF_$(1)) checks/lef_keepout.py
	@mkdir -p $$(LEF_KEEPOUT_FAULT_OUT)
	@perl -0777 -pe '$$(LEF_KEEPOUT_FAULT_$(1))' $$< > $$(LEF_KEEPOUT_FAULT_OUT)/$(1).lef
	@if $$(MAKE) --no-print-directory lef-keepout-$(1) LEF_KEEPOUT_LEF_$(1)=$$(LEF_KEEPOUT_FAULT_OUT)/$(1).lef \
	  > $$(LEF_KEEPOUT_FAULT_OUT)/$(1).log 2>&1; then \
	  echo "lef-keepout-fault-$(1): the check passed an obstruction over a pin"; exit 1; fi
	@grep "LEF KEEPOUT FAIL" $$(LEF_KEEPOUT_FAULT_OUT)/$(1).log
	@grep -q "$(call lef_keepout_pin,$(1)) on $(LEF_KEEPOUT_LAYER_$(1)) .*(covers it)" $$(LEF_KEEPOUT_FAULT_OUT)/$(1).log || \
	  { echo "lef-keepout-fault-$(1): the covered shape of $(LEF_KEEPOUT_PIN_$(1)) is not among the faults"; exit 1; }
	@echo "lef-keepout-fault-$(1): the covered pin shape was found"
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call lef_keepout_rules,$(level))))

.PHONY: lef-keepout lef-keepout-fault
lef-keepout: $(foreach level,$(HANDOFF_LEVELS),lef-keepout-$(level))
lef-keepout-fault: $(foreach level,$(HANDOFF_LEVELS),lef-keepout-fault-$(level))

CI_CHECKS += lef-keepout lef-keepout-fault
