LEVELS += ldpc_top

ldpc_top_DIR := top
ldpc_top_RTL := rtl/ldpc_code_pkg.sv rtl/ldpc_clock_gate.sv rtl/ldpc_clock_mux.sv rtl/ldpc_sync.sv \
	rtl/ldpc_reset_sync.sv $(sort $(wildcard rtl/ldpc_top*.sv))
ldpc_top_SDC := constraints/ldpc_top.sdc
ldpc_top_STAGES := 2_1_floorplan 2_2_scan_swap 3_1_global_place 3_2_scan_stitch 3_place 4_cts \
	5_1_global_route 5_route 5_2_eco 6_final
ldpc_top_VIEW_SOURCE := 6_final

# The routed netlist holds copies of the clock gates, the flow's and the tree builder's, so it is
# proved by way of the placed netlist and the one after the tree (tools/equiv.mk).
ldpc_top_EQUIV_SOURCE := 6_final
ldpc_top_IMAGE_SOURCE := 3_place

# The tile is a black box with its abstract and timing views.
ldpc_top_TILE_VIEWS = $(BUILD)/ldpc_tile/views
ldpc_top_LEFS = $(ldpc_top_TILE_VIEWS)/ldpc_tile.lef
ldpc_top_LIBS_SS = $(ldpc_top_TILE_VIEWS)/ldpc_tile_SS.lib
ldpc_top_LIBS_TT = $(ldpc_top_TILE_VIEWS)/ldpc_tile_TT.lib
ldpc_top_LIBS_FF = $(ldpc_top_TILE_VIEWS)/ldpc_tile_FF.lib
ldpc_top_INPUTS = $(ldpc_top_LEFS) $(ldpc_top_LIBS_SS) $(ldpc_top_LIBS_FF) \
	$(filter-out flow/top/ir_grid.tcl flow/top/bumps.tcl flow/top/timing.tcl flow/top/hold_classes.tcl,$(wildcard flow/top/*.tcl))

# The tile's layout joins the top's GDS with its standard cells left to the kit's layouts.
ldpc_top_TILE_GDS = $(BUILD)/ldpc_tile/6_final.gds
ldpc_top_GDS = $(BUILD)/ldpc_top/ldpc_tile_merge.gds
$(BUILD)/ldpc_top/6_final.gds: $(ldpc_top_GDS)

$(ldpc_top_GDS): $(ldpc_top_TILE_GDS) flow/top/tile_gds.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/top/tile_gds.py --gds $< --cells $(CELL_GDS) --top ldpc_tile --out $@

# Synthesis reads the tile's slow timing view, which the synthesis hash leaves out.
$(BUILD)/ldpc_top/1_synth.v: $(ldpc_top_LIBS_SS) $(ldpc_top_LEFS)

# GRID-ONLY DROP
# The floorplan and grid with the tiles drawing their planned power, before any top logic is placed.
# The bump feed points that sign-off reads are written from the same grid into flow/top.
ldpc_top_GRID_SCRIPTS := flow/common.tcl flow/top/ir_grid.tcl flow/top/geometry.tcl flow/top/outline.tcl \
	flow/top/pdn.tcl flow/top/bumps.tcl

.PHONY: ldpc_top-ir ldpc_top-bumps
ldpc_top-ir: $(BUILD)/ldpc_top/ir/summary.txt

$(BUILD)/ldpc_top/ir/summary.txt: $(ldpc_top_GRID_SCRIPTS) $(ldpc_top_LEFS) $(ldpc_top_LIBS_TT)
	@mkdir -p $(@D) $(BUILD)/ldpc_top/logs
	@echo "== ldpc_top grid-only drop"
	$(ldpc_top_ENV) FLOW_INPUT=none FLOW_OUTPUT=ir $(PNR_RUN) flow/top/ir_grid.tcl 2>&1 | tee $(BUILD)/ldpc_top/logs/ir.log

ldpc_top-bumps: $(ldpc_top_GRID_SCRIPTS) $(ldpc_top_LEFS) $(ldpc_top_LIBS_TT)
	@mkdir -p $(BUILD)/ldpc_top/logs
	$(ldpc_top_ENV) FLOW_INPUT=none FLOW_OUTPUT=ir BUMP_SOURCES=flow/top/power_sources.toml \
	  $(PNR_RUN) flow/top/ir_grid.tcl 2>&1 | tee $(BUILD)/ldpc_top/logs/bumps.log

# TIMING BY MODE AND CORNER
# One session for each mode and corner on the final extraction, as sign-off times them. The shift mode
# has no clk, so the top uses a timing script of its own.
ldpc_top_TIMING_MODES := func shift capture
ldpc_top-timing: $(foreach mode,$(ldpc_top_TIMING_MODES),$(foreach corner,$(CORNERS),\
	$(BUILD)/ldpc_top/reports/timing/6_final.$(mode).$(corner).figures))

$(BUILD)/ldpc_top/reports/timing/6_final.%.figures: $(BUILD)/ldpc_top/6_final.odb flow/top/timing.tcl \
		flow/top/hierarchy.tcl $(ldpc_top_SDC) $$(FLOW_COMMON)
	@mkdir -p $(@D) $(BUILD)/ldpc_top/logs
	@echo "== ldpc_top timing $*"
	@$(ldpc_top_ENV) FLOW_INPUT=6_final FLOW_OUTPUT=timing/6_final.$* \
	  FLOW_MODE=$(word 1,$(subst ., ,$*)) FLOW_CORNER=$(word 2,$(subst ., ,$*)) \
	  $(PNR_RUN) flow/top/timing.tcl 2>&1 | tee $(BUILD)/ldpc_top/logs/timing_$*.log

# HOLD DELAY CELLS BY PATH CLASS
# The delay cells of the global route stage and of the final layout by the class of path they pad, and
# the ends short of hold before the repair, from the tree stage routed as the global route stage does.
.PHONY: ldpc_top-hold-classes
ldpc_top-hold-classes: $(BUILD)/ldpc_top/6_final.odb flow/top/hold_classes.tcl
	@mkdir -p $(BUILD)/ldpc_top/logs
	@for stage in 5_1_global_route 6_final; do \
	  $(ldpc_top_ENV) FLOW_INPUT=$$stage FLOW_OUTPUT=$$stage $(PNR_RUN) flow/top/hold_classes.tcl \
	    > $(BUILD)/ldpc_top/logs/hold_classes_$$stage.log 2>&1 || { tail -5 $(BUILD)/ldpc_top/logs/hold_classes_$$stage.log; exit 1; }; \
	  cat $(BUILD)/ldpc_top/reports/$$stage.hold_classes.txt; done
	@$(ldpc_top_ENV) FLOW_INPUT=4_cts FLOW_OUTPUT=4_cts.unrepaired HOLD_CLASSES_TIMING=1 $(PNR_RUN) \
	  flow/top/hold_classes.tcl > $(BUILD)/ldpc_top/logs/hold_classes_4_cts.log 2>&1 || \
	  { tail -5 $(BUILD)/ldpc_top/logs/hold_classes_4_cts.log; exit 1; }
	@cat $(BUILD)/ldpc_top/reports/4_cts.unrepaired.hold_classes.txt
