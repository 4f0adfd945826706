# HAND-OFF VIEWS
# The views that chip integration receives, from each level's final database, in build/handoff/<level>/
# with a manifest of the files and the commit and run that they came from. Rules are evaluated before
# the levels' own, so their prerequisites name files by path or expand late ($$).
HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_RUN ?= unrecorded
HANDOFF_LEVELS := ldpc_tile ldpc_top
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS TT FF

# The top's abstract blocks every layer below its supply straps inside the edge ring that the view
# writer keeps real, so that no chip wire passes over it; the M9 straps, under the bumps, are its
# supply pins. The depth must be the view writer's edge ring.
HANDOFF_RING_UM := 1.0
HANDOFF_COVER_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8
HANDOFF_SUPPLY_LAYER := M9

.PHONY: handoff handoff-clean
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/manifest.txt)

handoff-clean:
	rm -rf $(HANDOFF_OUT)

# $(1): level
define handoff_rules
$(1)_HANDOFF_FILES := $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v \
	$(1)_physical.v $(1).spef $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_clocks.txt

$(HANDOFF_OUT)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).spef: $(BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.spef $$@

$(HANDOFF_OUT)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# Without physical cells, as the netlists that equivalence and simulation take are written.
$(HANDOFF_OUT)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.odb flow/netlist.tcl $$$$(FLOW_COMMON)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "== $(1) hand-off netlist"
	@$$($(1)_ENV) FLOW_INPUT=6_final FLOW_OUTPUT=$$(abspath $$(basename $$@)) \
	  $$(PNR_RUN) flow/netlist.tcl > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_netlist.log; exit 1; }
	@test -s $$@

$(HANDOFF_OUT)/$(1)/$(1)_physical.v: $(BUILD)/$(1)/6_final.odb flow/handoff.tcl $$$$(FLOW_COMMON)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "== $(1) hand-off netlist with physical cells"
	@$$($(1)_ENV) FLOW_INPUT=6_final FLOW_VIEW=netlist FLOW_OUTPUT=$$@ \
	  $$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_physical.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_physical.log; exit 1; }
	@test -s $$@

# One session for each mode, with every corner.
$(HANDOFF_OUT)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/6_final.odb flow/handoff.tcl $$$$(FLOW_COMMON) $$$$($(1)_SDC) \
		$$$$($(1)_SETTINGS) $$$$($(1)_LIBS_SS) $$$$($(1)_LIBS_TT) $$$$($(1)_LIBS_FF)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "== $(1) hand-off constraints $$*"
	@$$($(1)_ENV) FLOW_INPUT=6_final FLOW_VIEW=$$* FLOW_OUTPUT=$$@ \
	  $$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$$*.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_sdc_$$*.log; exit 1; }
	@test -s $$@

$(HANDOFF_OUT)/$(1)/$(1)_clocks.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(1)/$(1)_$(mode).sdc)
	@{ echo "# Mean latency of each clock's rising edge at the registers of $(1) (ps), from the extracted"; \
	  echo "# final layout; the port budgets of each mode's SDC count from it. Offset: the reference"; \
	  echo "# register that the SDC names in its place, less the mean. Written by mk/handoff.mk."; \
	  echo "# mode    clock       corner  mean offset  reference"; \
	  cat $(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(1)/reports/handoff_$(mode).clocks); } > $$@

$(HANDOFF_OUT)/$(1)/manifest.txt: FORCE flow/handoff_manifest.py $$(addprefix $(HANDOFF_OUT)/$(1)/,$$($(1)_HANDOFF_FILES))
	@python3 flow/handoff_manifest.py --level $(1) --folder $$(@D) --run '$(HANDOFF_RUN)' \
	  --source $(BUILD)/$(1)/6_final.odb --out $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# ABSTRACTS
# The tile's is the one that the top was built with.
$(HANDOFF_OUT)/ldpc_tile/ldpc_tile.lef: $(BUILD)/ldpc_tile/views/ldpc_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/ldpc_top/ldpc_top.lef: $(BUILD)/ldpc_top/views/ldpc_top.lef $(BUILD)/ldpc_top/6_final.odb \
		flow/handoff_lef.py flow/abstract_edge.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/handoff_lef.py --abstract $< --def $(BUILD)/ldpc_top/6_final.def \
	  --ring $(HANDOFF_RING_UM) --cover $(HANDOFF_COVER_LAYERS) --supply-layer $(HANDOFF_SUPPLY_LAYER) --out $@
