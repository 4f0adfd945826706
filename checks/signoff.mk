# Sign-off: every level rebuilt to GDS, the sign-off command on each, and the project's own scripts for
# what the command does not measure.

SIGNOFF_OUT := $(BUILD)/signoff
SKEW_LIMIT_PS_ldpc_tile := 60

.PHONY: signoff signoff-levels own-checks
signoff: signoff-levels own-checks

# The tile first: the top's run needs the tile's PASS on the same GDS, and its timing views at every
# corner, which the top's flow does not build at TT.
# SIGNOFF_ARGS passes options to each run, such as --record after a change that moves the figures.
SIGNOFF_ARGS ?=

signoff-levels: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds) ldpc_tile-views
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(level) &&) true

own-checks: $(foreach level,$(LEVELS),ci-targets-$(level) spare-cells-$(level)) ldpc_tile-skew flat-timing scan-shift \
	reset-four-state exception-premises gate-checks model-check amendment-check amendment-check-fault

# TILE SKEW
# At every corner, from the extracted routed tile, over the registers' clock pins.
.PHONY: ldpc_tile-skew
ldpc_tile-skew: $(foreach corner,$(CORNERS),ldpc_tile-skew-$(corner))

ldpc_tile-skew-%: $(BUILD)/ldpc_tile/6_final.odb
	CHECK_LEVEL=ldpc_tile CHECK_CORNER=$* CHECK_MODE=func CHECK_LIMIT_PS=$(SKEW_LIMIT_PS_ldpc_tile) \
	  CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS)' CHECK_LIBS='$(call corner_libs,$*)' \
	  CHECK_DEF=$(BUILD)/ldpc_tile/6_final.def CHECK_SPEF=$(BUILD)/ldpc_tile/6_final.spef \
	  CHECK_SDC=$(ldpc_tile_SDC) $(CHECK_RUN) checks/clock_skew.tcl

# FLAT TIMING ACROSS THE HIERARCHY
# Both levels' final netlists and parasitics, each mode at the slow and the fast corner, with the
# top's hand-off constraints of the mode; setup, hold and the skew of clk over the registers of both
# levels. The hand-off constraints name the top's own register nearest its mean arrival as the port
# budgets' reference, as the top's sign-off and its timing views do. Read from the top's constraints
# directly, the reference would be the register nearest the mean over both levels, most of them in
# the tiles; make flat-timing-both-levels gives that reading, which is reported and not judged.
FLAT_OUT := $(BUILD)/checks/flat
FLAT_SDC =
flat_sdc = $(or $(FLAT_SDC),$(HANDOFF_OUT)/ldpc_top/ldpc_top_$(1).sdc)
flat_mode = $(word 1,$(subst -, ,$(1)))
FLAT_SKEW_LIMIT_PS := 120
FLAT_MODES := func shift capture
FLAT_CORNERS := SS FF

.PHONY: flat-timing flat-timing-both-levels
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

flat-timing-both-levels:
	$(MAKE) --no-print-directory -k flat-timing FLAT_SDC=$(ldpc_top_SDC) FLAT_OUT=$(BUILD)/checks/flat_both_levels

flat-timing-%: $$(SIM_TILE_NETLIST) $$(SIM_TOP_NETLIST) $$(call flat_sdc,$$(call flat_mode,$$*))
	@mkdir -p $(FLAT_OUT)
	$(ldpc_top_ENV) CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS) CHECK_LIBS='$(call corner_libs,$(word 2,$(subst -, ,$*)))' \
	  CHECK_TILE_NETLIST=$(SIM_TILE_NETLIST) CHECK_TOP_NETLIST=$(SIM_TOP_NETLIST) \
	  CHECK_TILE_SPEF=$(BUILD)/ldpc_tile/6_final.spef CHECK_TOP_SPEF=$(BUILD)/ldpc_top/6_final.spef \
	  CHECK_SDC=$(call flat_sdc,$(call flat_mode,$*)) CHECK_OUT=$(FLAT_OUT) \
	  $(PNR_RUN) checks/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 || { tail -5 $(FLAT_OUT)/$*.log; exit 1; }
	@grep "^flat \|FLAT TIMING" $(FLAT_OUT)/$*.log

# Passes only if the check fails in shift at SS with the bound into the tiles' inputs cut to 200 ps, and
# the failing paths are bounded ones that end on registers inside a tile.
FLAT_FAULT_OUT := $(BUILD)/checks/flat_fault
FLAT_FAULT_BOUND_PS := 200.0

.PHONY: flat-timing-fault
flat-timing-fault: $$(SIM_TILE_NETLIST) $$(SIM_TOP_NETLIST)
	@mkdir -p $(FLAT_FAULT_OUT)
	@sed 's/set_max_delay \$$shift_bound \(-ignore_clock_latency -to \$$tile_inputs\)/set_max_delay $(FLAT_FAULT_BOUND_PS) \1/' \
	  $(ldpc_top_SDC) > $(FLAT_FAULT_OUT)/ldpc_top.sdc
	@grep -q "set_max_delay $(FLAT_FAULT_BOUND_PS) -ignore_clock_latency -to" $(FLAT_FAULT_OUT)/ldpc_top.sdc || \
	  { echo "flat-timing-fault: no shift bound into the tiles' inputs to cut"; exit 1; }
	@if $(MAKE) --no-print-directory flat-timing-shift-SS FLAT_SDC=$(FLAT_FAULT_OUT)/ldpc_top.sdc \
	  FLAT_OUT=$(FLAT_FAULT_OUT) > $(FLAT_FAULT_OUT)/make.log 2>&1; then \
	  echo "flat-timing-fault: the check passed a bound that the tiles' inputs miss"; exit 1; fi
	@grep "FLAT TIMING FAIL shift SS" $(FLAT_FAULT_OUT)/make.log
	@awk '/^Startpoint/ { inside = 0 } /^Endpoint: slice\[[0-9]+\]\.u_tile\// { inside = 1 } \
	  /^Path Group: path delay/ && inside { found = 1 } END { exit !found }' $(FLAT_FAULT_OUT)/flat.shift.SS.setup.txt || \
	  { echo "flat-timing-fault: no bounded path into a tile failed"; exit 1; }
	@echo "flat-timing-fault: the bound into the tiles was timed through their pins"

# EXCEPTION PREMISES
# The wiring that the top's false paths inside one clock rest on, checked on the routed netlists of
# both levels, and once on a top netlist whose first clock gate takes its test enable from test_mode.
PREMISES_TILE = $(BUILD)/ldpc_tile/6_final.v
PREMISES_TOP = $(BUILD)/ldpc_top/6_final.v
PREMISES_FAULT = $(SIM_OUT)/premises_fault

.PHONY: exception-premises exception-premises-fault
exception-premises: $(PREMISES_TILE) $(PREMISES_TOP) checks/exception_premises.py
	python3 checks/exception_premises.py $(PREMISES_TILE) $(PREMISES_TOP)

exception-premises-fault: $(PREMISES_TILE) $(PREMISES_TOP) checks/exception_premises.py
	@mkdir -p $(PREMISES_FAULT)
	perl -0pe 's/(ICGx\d_ASAP7_75t_R[^;]*?\.SE\()[^)]*\)/$${1}test_mode)/s' $(PREMISES_TOP) > $(PREMISES_FAULT)/ldpc_top.v
	! python3 checks/exception_premises.py $(PREMISES_TILE) $(PREMISES_FAULT)/ldpc_top.v > $(PREMISES_FAULT)/check.log
	grep -q "SE comes from port test_mode, not the port scan_en" $(PREMISES_FAULT)/check.log
	@echo "exception-premises-fault: the moved test enable was found"

# The tile's abstract against the end-of-line keepouts of its pins (checks/ci.mk).
own-checks: lef-keepout

# The tile against release 1.3's (checks/tile_hash.mk).
own-checks: tile-hash tile-hash-fault
