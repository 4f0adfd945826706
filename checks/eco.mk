# RELEASE 1.2 ECO
# The sign-off runs, simulations and timing checks run from the patched copy of the tree, whose benches
# read the amended test inputs and whose build folder is this one. The copy's RTL would give release
# 1.1's stages new hashes, so release 1.1's files are never prerequisites of these rules, and make in the
# copy is only asked for check targets with every input given by absolute path, which no stage rule
# matches.
ECO_TOP := $(BUILD)/ldpc_top_eco
ECO_CHECKS := $(BUILD)/checks/eco
ECO_TILE_TARGETS := ldpc_tile_eco
ECO_TILE_FILES := $(addprefix $(ECO_TILE)/,6_final.def 6_final.gds 6_final.v 6_final.spef views/ldpc_tile.lef \
	$(foreach corner,$(CORNERS),views/ldpc_tile_$(corner).lib))

RELEASE_TILE := $(BUILD)/ldpc_tile
RELEASE_TOP := $(BUILD)/ldpc_top

# $(1): files that must be there
eco_need = @for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done

.PHONY: signoff-eco signoff-eco-tile signoff-eco-top signoff-eco-record own-checks-eco
signoff: signoff-eco own-checks-eco

signoff-eco: signoff-eco-top

# SIGN-OFF RUNS
# The tile first, whose PASS the top's run reads.
signoff-eco-tile: $(ECO_TREE)/.patched $(ECO_SYNTH)/amended/1_synth.v $(ECO_TILE_TARGETS)
	$(call eco_need,$(ECO_TILE_FILES) $(RELEASE_TILE)/6_final.def)
	cd $(ECO_TREE) && $(SIGNOFF) run signoff/ldpc_tile_eco.toml $(SIGNOFF_ARGS) \
	  --out $(abspath $(SIGNOFF_OUT)/ldpc_tile_eco)

signoff-eco-top: signoff-eco-tile eco-lef-compare eco-liberty-compare $(ECO_TOP)/6_final.gds
	$(call eco_need,$(RELEASE_TOP)/1_synth.v $(RELEASE_TOP)/6_final.def $(RELEASE_TOP)/6_final.v)
	cd $(ECO_TREE) && $(SIGNOFF) run signoff/ldpc_top_eco.toml $(SIGNOFF_ARGS) \
	  --out $(abspath $(SIGNOFF_OUT)/ldpc_top_eco)

# With --record the runs write their figures into the copy's table, which the next copy overwrites.
# This moves their rows into the tree's runs/signoff.csv, to be committed.
signoff-eco-record:
	@grep -q "^ldpc_tile_eco," $(ECO_TREE)/runs/signoff.csv || { echo "$@: the copy recorded no ECO figures"; exit 1; }
	@mkdir -p $(ECO_CHECKS)
	awk -F, 'NR == FNR { if ($$1 ~ /^ldpc_(tile|top)_eco$$/) rows[++count] = $$0; next } \
	  $$1 !~ /^ldpc_(tile|top)_eco$$/ { print } END { for (row = 1; row <= count; row++) print rows[row] }' \
	  $(ECO_TREE)/runs/signoff.csv runs/signoff.csv > $(ECO_CHECKS)/signoff.csv
	mv $(ECO_CHECKS)/signoff.csv runs/signoff.csv

# TOP GDS
# Release 1.1's top layout streamed again, with the tile's layout after the ECO, as mk/ldpc_top.mk merges it.
$(ECO_TOP)/ldpc_tile_merge.gds: $(ECO_TILE)/6_final.gds flow/top/tile_gds.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/top/tile_gds.py --gds $< --cells $(CELL_GDS) --top ldpc_tile --out $@

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/ldpc_tile_merge.gds $(ECO_TILE)/views/ldpc_tile.lef flow/gds.py
	$(call eco_need,$(RELEASE_TOP)/6_final.def)
	@mkdir -p $(ECO_TOP)/logs
	@echo "== ldpc_top GDS with the tile's ECO"
	@$(LAYOUT_PYTHON) flow/gds.py --def $(RELEASE_TOP)/6_final.def --tech $(LAYOUT_TECH) --top ldpc_top --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(ECO_TILE)/views/ldpc_tile.lef --gds $(CELL_GDS) $< 2>&1 | tee $(ECO_TOP)/logs/gds.log

# VIEWS AGAINST RELEASE 1.1
# The top was placed and routed with release 1.1's abstract, so a difference of the new one may only
# lie where the top has no shape. The clearance is above every spacing rule of M1 to M6 (0.072 um at
# most, end of line and corners included).
ECO_LEF = $(ECO_TILE)/views/ldpc_tile.lef
ECO_LEF_CLEARANCE_UM := 0.1

.PHONY: eco-lef-compare eco-liberty-compare eco-lef-compare-fault eco-liberty-compare-fault
eco-lef-compare: $(ECO_TILE_TARGETS) checks/eco_lef.py
	$(call eco_need,$(ECO_LEF) $(RELEASE_TILE)/views/ldpc_tile.lef $(RELEASE_TOP)/6_final.def)
	$(LAYOUT_PYTHON) checks/eco_lef.py --old $(RELEASE_TILE)/views/ldpc_tile.lef --new $(ECO_LEF) --macro ldpc_tile \
	  --top-def $(RELEASE_TOP)/6_final.def --lef $(TECH_LEF) $(CELL_LEFS) --clearance $(ECO_LEF_CLEARANCE_UM)

# Every table of every arc at each corner. The top was timed with release 1.1's views, which agree with
# flat timing of the routed layout to within 2 ps (mk/handoff.mk); a change of at most half of that
# leaves the top's sign-off figures standing. A pin's load may change by what costs its driver in the
# top 1 ps as well: the steepest part of INVx1's delay table at SS, the weakest cell that the top uses,
# is 24.6 ps/fF. Pin limits move at most 1%, as the sign-off command allows a rebuilt view.
ECO_LIB = $(ECO_TILE)/views/ldpc_tile_$*.lib
ECO_LIBERTY_BOUND_PS := 1.0
ECO_LIBERTY_BOUND_FF := 0.04
ECO_LIBERTY_BOUND_PCT := 1.0

eco-liberty-compare: $(foreach corner,$(CORNERS),eco-liberty-compare-$(corner))

eco-liberty-compare-%: $(ECO_TILE_TARGETS) checks/eco_liberty.py
	$(call eco_need,$(ECO_LIB) $(RELEASE_TILE)/views/ldpc_tile_$*.lib)
	python3 checks/eco_liberty.py --old $(RELEASE_TILE)/views/ldpc_tile_$*.lib --new $(ECO_LIB) \
	  --bound-ps $(ECO_LIBERTY_BOUND_PS) --bound-ff $(ECO_LIBERTY_BOUND_FF) --bound-pct $(ECO_LIBERTY_BOUND_PCT)

# Passes only if the LEF check passes an obstruction added on M4 at the east edge, where the top has no
# shape, and fails on pin in_data[0] moved by 0.1 um under the top's wire to it.
ECO_FAULT_OUT := $(ECO_CHECKS)/fault
ECO_FAULT_CLEAR := s/(  OBS\n)/$$1    LAYER M4 ;\n     RECT  61.85 59.95 61.95 60.05 ;\n/
ECO_FAULT_PIN := s/(PIN in_data\[0\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)/
ECO_FAULT_PIN += sprintf("%s%s %.3f %s %.3f", $$1, $$2, $$3 + 0.1, $$4, $$5 + 0.1)/se

eco-lef-compare-fault: $(ECO_TILE_TARGETS) checks/eco_lef.py
	@mkdir -p $(ECO_FAULT_OUT)
	@perl -0777 -pe '$(ECO_FAULT_CLEAR)' $(ECO_LEF) > $(ECO_FAULT_OUT)/ldpc_tile_clear.lef
	@perl -0777 -pe '$(ECO_FAULT_PIN)' $(ECO_LEF) > $(ECO_FAULT_OUT)/ldpc_tile_moved.lef
	@for fault in clear moved; do \
	  ! cmp -s $(ECO_LEF) $(ECO_FAULT_OUT)/ldpc_tile_$$fault.lef || { echo "$@: the $$fault abstract is unchanged"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory eco-lef-compare ECO_LEF=$(ECO_FAULT_OUT)/ldpc_tile_clear.lef \
	  > $(ECO_FAULT_OUT)/lef_clear.log 2>&1 || { tail -5 $(ECO_FAULT_OUT)/lef_clear.log; echo "$@: a difference clear of the top failed"; exit 1; }
	@grep "every difference lies at least" $(ECO_FAULT_OUT)/lef_clear.log
	@if $(MAKE) --no-print-directory eco-lef-compare ECO_LEF=$(ECO_FAULT_OUT)/ldpc_tile_moved.lef \
	  > $(ECO_FAULT_OUT)/lef_moved.log 2>&1; then echo "$@: the check passed a pin moved under a top wire"; exit 1; fi
	@grep "ECO LEF FAIL" $(ECO_FAULT_OUT)/lef_moved.log
	@grep -q "pin in_data\[0\] on M6 in slice" $(ECO_FAULT_OUT)/lef_moved.log || \
	  { echo "$@: the moved pin is not among the faults"; exit 1; }
	@echo "$@: the difference clear of the top passed and the moved pin was found"

# Passes only if the Liberty check fails on the slow view twice: with one setup table of in_data[0]
# raised by 1.5 ps, and with the pin's load raised by 0.05 fF.
ECO_FAULT_ARC := s/(pin\("in_data\[0\]"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()(.*?)(\);)/
ECO_FAULT_ARC += my ($$head, $$table, $$tail) = ($$1, $$2, $$3); $$table =~ s{-?\d+(?:\.\d+)?}{$$& + 1.5}ge;
ECO_FAULT_ARC += "$$head$$table$$tail"/se
ECO_FAULT_LOAD := s/(pin\("in_data\[0\]"\) \{\s*direction : input;\s*capacitance : )([0-9.]+)/$$1 . ($$2 + 0.05)/se

eco-liberty-compare-fault: $(ECO_TILE_TARGETS) checks/eco_liberty.py
	@mkdir -p $(ECO_FAULT_OUT)
	@perl -0777 -pe '$(ECO_FAULT_ARC)' $(ECO_TILE)/views/ldpc_tile_SS.lib > $(ECO_FAULT_OUT)/ldpc_tile_SS_arc.lib
	@perl -0777 -pe '$(ECO_FAULT_LOAD)' $(ECO_TILE)/views/ldpc_tile_SS.lib > $(ECO_FAULT_OUT)/ldpc_tile_SS_load.lib
	@for fault in arc load; do \
	  ! cmp -s $(ECO_TILE)/views/ldpc_tile_SS.lib $(ECO_FAULT_OUT)/ldpc_tile_SS_$$fault.lib || { echo "$@: no $$fault to edit"; exit 1; }; \
	  if $(MAKE) --no-print-directory eco-liberty-compare-SS ECO_LIB=$(ECO_FAULT_OUT)/ldpc_tile_SS_$$fault.lib \
	    > $(ECO_FAULT_OUT)/liberty_$$fault.log 2>&1; then echo "$@: the check passed the raised $$fault"; exit 1; fi; \
	  grep "ECO LIBERTY FAIL" $(ECO_FAULT_OUT)/liberty_$$fault.log || exit 1; \
	done
	@grep -q "arc in_data\[0\] related_pin=clk timing_type=setup_rising rise_constraint: +1.500 ps" \
	  $(ECO_FAULT_OUT)/liberty_arc.log || { echo "$@: the edited arc is not among the misses"; exit 1; }
	@grep -q "load in_data\[0\] capacitance .* fF" $(ECO_FAULT_OUT)/liberty_load.log || \
	  { echo "$@: the raised load is not among the misses"; exit 1; }
	@echo "$@: the edited arc and the raised load were found"

# OWN CHECKS
# The tile's netlist and parasitics are the ECO's, the top's release 1.1's. The chain order files stay
# release 1.1's, so that a chain that the ECO changed fails the scan shift.
ECO_FLAT_OUT = $(ECO_CHECKS)/flat
ECO_FLAT_SDC =
eco_flat_sdc = $(or $(ECO_FLAT_SDC),$(HANDOFF_OUT)/ldpc_top/ldpc_top_$(1).sdc)
ECO_SIM_ARGS = SIM_OUT=$(abspath $(ECO_CHECKS)) SIM_TILE_NETLIST=$(abspath $(ECO_TILE)/6_final.v) \
	SIM_TOP_NETLIST=$(abspath $(RELEASE_TOP)/6_final.v) \
	SCAN_TILE_ORDER=$(abspath $(RELEASE_TILE)/chain_order.txt) \
	SCAN_TOP_ORDER=$(abspath $(RELEASE_TOP)/chain_order.txt) SCAN_PATHS=$(abspath $(RELEASE_TOP)/scan_paths.txt) \
	SCAN_TILE_CHAINS=$(abspath $(RELEASE_TILE)/scan_chains.txt) \
	SCAN_TOP_CHAINS=$(abspath $(RELEASE_TOP)/scan_chains.txt) \
	PREMISES_TILE=$(abspath $(ECO_TILE)/6_final.v) PREMISES_TOP=$(abspath $(RELEASE_TOP)/6_final.v)
ECO_SIM_INPUTS = $(ECO_TILE)/6_final.v $(RELEASE_TOP)/6_final.v $(RELEASE_TILE)/chain_order.txt \
	$(RELEASE_TOP)/chain_order.txt $(RELEASE_TOP)/scan_paths.txt $(RELEASE_TILE)/scan_chains.txt \
	$(RELEASE_TOP)/scan_chains.txt

ECO_FLAT_CHECKS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),eco-flat-timing-$(mode)-$(corner)))
ECO_OWN_CHECKS := $(foreach corner,$(CORNERS),eco-skew-$(corner)) $(ECO_FLAT_CHECKS) eco-flat-timing-both-levels \
	eco-scan-shift eco-reset-four-state eco-exception-premises eco-gate-checks eco-lef-compare-fault \
	eco-liberty-compare-fault eco-amendment-check eco-bench-eco-netlist eco-patch-checks

.PHONY: eco-skew eco-flat-timing eco-flat-timing-both-levels eco-scan-shift eco-reset-four-state \
	eco-exception-premises eco-gate-checks
own-checks-eco: $(ECO_OWN_CHECKS)

# Tile skew at every corner, from the ECO's DEF and parasitics.
eco-skew: $(foreach corner,$(CORNERS),eco-skew-$(corner))

eco-skew-%: $(ECO_TREE)/.patched $(ECO_TILE_TARGETS)
	$(call eco_need,$(ECO_TILE)/6_final.def $(ECO_TILE)/6_final.spef)
	cd $(ECO_TREE) && CHECK_LEVEL=ldpc_tile_eco CHECK_CORNER=$* CHECK_MODE=func CHECK_LIMIT_PS=$(SKEW_LIMIT_PS_ldpc_tile) \
	  CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS)' CHECK_LIBS='$(call corner_libs,$*)' \
	  CHECK_DEF=$(abspath $(ECO_TILE)/6_final.def) CHECK_SPEF=$(abspath $(ECO_TILE)/6_final.spef) \
	  CHECK_SDC=$(ldpc_tile_SDC) $(CHECK_RUN) checks/clock_skew.tcl

# Flat timing across the hierarchy in both readings of the top's constraints, as flat-timing and
# flat-timing-both-levels do for release 1.1.
eco-flat-timing: $(ECO_FLAT_CHECKS)

eco-flat-timing-both-levels:
	$(MAKE) --no-print-directory -k eco-flat-timing ECO_FLAT_SDC=$(ldpc_top_SDC) ECO_FLAT_OUT=$(ECO_CHECKS)/flat_both_levels

eco-flat-timing-%: $(ECO_TREE)/.patched $(ECO_TILE_TARGETS)
	$(call eco_need,$(ECO_TILE)/6_final.v $(ECO_TILE)/6_final.spef $(RELEASE_TOP)/6_final.v $(RELEASE_TOP)/6_final.spef \
	  $(call eco_flat_sdc,$(call flat_mode,$*)))
	@mkdir -p $(ECO_FLAT_OUT)
	cd $(ECO_TREE) && CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) CHECK_LIBS='$(call corner_libs,$(word 2,$(subst -, ,$*)))' \
	  CHECK_TILE_NETLIST=$(abspath $(ECO_TILE)/6_final.v) CHECK_TOP_NETLIST=$(abspath $(RELEASE_TOP)/6_final.v) \
	  CHECK_TILE_SPEF=$(abspath $(ECO_TILE)/6_final.spef) CHECK_TOP_SPEF=$(abspath $(RELEASE_TOP)/6_final.spef) \
	  CHECK_SDC=$(call eco_flat_sdc,$(call flat_mode,$*)) CHECK_OUT=$(abspath $(ECO_FLAT_OUT)) \
	  $(PNR_RUN) checks/flat_timing.tcl > $(abspath $(ECO_FLAT_OUT))/$*.log 2>&1 || \
	  { tail -5 $(ECO_FLAT_OUT)/$*.log; exit 1; }
	@grep "^flat \|FLAT TIMING" $(ECO_FLAT_OUT)/$*.log

# Scan shift through every chain of the top and of one tile, the four-state reset, the exception
# premises and the gate checks on the patched RTL, each by its own rule in the copy. The kit's models
# are copied here first, so that two runs in the copy do not write them at once.
eco-scan-shift eco-reset-four-state eco-exception-premises: $(ECO_TREE)/.patched $(ECO_TILE_TARGETS) \
		$(ECO_CHECKS)/kit_models/done
	$(call eco_need,$(ECO_SIM_INPUTS))
	$(MAKE) --no-print-directory -C $(ECO_TREE) $(if $(filter eco-scan-shift,$@),scan-shift scan-shift-tile,$(@:eco-%=%)) \
	  $(ECO_SIM_ARGS)

eco-gate-checks: $(ECO_TREE)/.patched $(ECO_CHECKS)/kit_models/done
	$(MAKE) --no-print-directory -C $(ECO_TREE) gate-checks SIM_OUT=$(abspath $(ECO_CHECKS))

# Under make signoff the ECO's runs follow release 1.1's, which build the top's hand-off constraints,
# netlist and chain files that they read, and one whole-top run is held to at a time.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-eco-tile: | signoff-levels
$(ECO_OWN_CHECKS): | own-checks
signoff-eco-top: | own-checks-eco
endif
