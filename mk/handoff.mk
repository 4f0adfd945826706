# HAND-OFF VIEWS
# The views that chip integration receives, from each level's final database, in build/handoff/<level>/
# with a manifest of the files and the commit and run that they came from. Rules are evaluated before
# the levels' own, so their prerequisites name files by path or expand late ($$). HANDOFF_BUILD holds
# each level's final database, parasitics, layout and views in <level>/, as the build folder does.
HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_BUILD = $(BUILD)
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
	$(1)_physical.v $(1).spef $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_clocks.txt $(1)_spares.txt

$(HANDOFF_OUT)/$(1)/$(1).gds: $(HANDOFF_BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_OUT)/$(1)/$(1).spef: $(HANDOFF_BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(HANDOFF_BUILD)/$(1)/6_final.spef $$@

$(HANDOFF_OUT)/$(1)/$(1)_%.lib: $(HANDOFF_BUILD)/$(1)/views/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# Without physical cells, as the netlists that equivalence and simulation take are written.
$(HANDOFF_OUT)/$(1)/$(1).v: $(HANDOFF_BUILD)/$(1)/6_final.odb flow/netlist.tcl $$$$(FLOW_COMMON)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "== $(1) hand-off netlist"
	@$$($(1)_ENV) FLOW_BUILD=$(HANDOFF_BUILD)/$(1) FLOW_INPUT=6_final FLOW_OUTPUT=$$(abspath $$(basename $$@)) \
	  $$(PNR_RUN) flow/netlist.tcl > $(HANDOFF_LOGS)/$(1)_netlist.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_netlist.log; exit 1; }
	@test -s $$@

$(HANDOFF_OUT)/$(1)/$(1)_physical.v: $(HANDOFF_BUILD)/$(1)/6_final.odb flow/handoff.tcl $$$$(FLOW_COMMON)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "== $(1) hand-off netlist with physical cells"
	@$$($(1)_ENV) FLOW_BUILD=$(HANDOFF_BUILD)/$(1) FLOW_INPUT=6_final FLOW_VIEW=netlist FLOW_OUTPUT=$$@ \
	  $$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_physical.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_physical.log; exit 1; }
	@test -s $$@

$(HANDOFF_OUT)/$(1)/$(1)_spares.txt: $(HANDOFF_BUILD)/$(1)/6_final.odb flow/spare_list.tcl $$$$(FLOW_COMMON)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "== $(1) hand-off spare cells"
	@$$($(1)_ENV) FLOW_BUILD=$(HANDOFF_BUILD)/$(1) FLOW_INPUT=6_final FLOW_OUTPUT=$$(abspath $$@) \
	  $$(PNR_RUN) flow/spare_list.tcl > $(HANDOFF_LOGS)/$(1)_spares.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_spares.log; exit 1; }
	@test -s $$@

# One session for each mode, with every corner.
$(HANDOFF_OUT)/$(1)/$(1)_%.sdc: $(HANDOFF_BUILD)/$(1)/6_final.odb flow/handoff.tcl $$$$(FLOW_COMMON) $$$$($(1)_SDC) \
		$$$$($(1)_SETTINGS) $$$$($(1)_LIBS_SS) $$$$($(1)_LIBS_TT) $$$$($(1)_LIBS_FF)
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "== $(1) hand-off constraints $$*"
	@$$($(1)_ENV) FLOW_BUILD=$(HANDOFF_BUILD)/$(1) FLOW_INPUT=6_final FLOW_VIEW=$$* FLOW_OUTPUT=$$@ \
	  $$(PNR_RUN) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$$*.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_sdc_$$*.log; exit 1; }
	@test -s $$@

$(HANDOFF_OUT)/$(1)/$(1)_clocks.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(1)/$(1)_$(mode).sdc)
	@{ echo "# Mean latency of each clock's rising edge at the registers of $(1) (ps), from the extracted"; \
	  echo "# final layout; the port budgets of each mode's SDC count from it. Offset: the reference"; \
	  echo "# register that the SDC names in its place, less the mean. Written by mk/handoff.mk."; \
	  echo "# mode    clock       corner  mean offset  reference"; \
	  cat $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/$(1)/reports/handoff_$(mode).clocks); } > $$@

$(HANDOFF_OUT)/$(1)/manifest.txt: FORCE flow/handoff_manifest.py $$(addprefix $(HANDOFF_OUT)/$(1)/,$$($(1)_HANDOFF_FILES))
	@python3 flow/handoff_manifest.py --level $(1) --folder $$(@D) --run '$(HANDOFF_RUN)' \
	  --source $(HANDOFF_BUILD)/$(1)/6_final.odb --out $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# SPARE CELL PICTURES
# Each level's final placement with its spare clusters, for the documents.
SPARE_IMAGE_WIDTH := 300

.PHONY: spare-images
spare-images: $(foreach level,$(HANDOFF_LEVELS),doc/images/$(level)_spares.png)

doc/images/%_spares.png: $(HANDOFF_BUILD)/%/6_final.odb flow/spare_image.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "== $* spare cell picture"
	@$($*_ENV) FLOW_BUILD=$(HANDOFF_BUILD)/$* FLOW_INPUT=6_final SPARE_IMAGE_WIDTH=$(SPARE_IMAGE_WIDTH) \
	  SPARE_IMAGE=$(HANDOFF_LOGS)/$*_spares.ppm $(VIEWER_RUN) flow/spare_image.tcl > $(HANDOFF_LOGS)/$*_spares.log 2>&1 || \
	  { tail -5 $(HANDOFF_LOGS)/$*_spares.log; exit 1; }
	@$(IMAGE_CONVERT) $(HANDOFF_LOGS)/$*_spares.ppm -strip $@

# The top's hold delay cells, drawn the same way (run records 052 and 054).
HOLD_IMAGE_MASTERS := HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*
.PHONY: hold-image
hold-image: doc/images/ldpc_top_hold_cells.png

doc/images/ldpc_top_hold_cells.png: $(HANDOFF_BUILD)/ldpc_top/6_final.odb flow/spare_image.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@$(ldpc_top_ENV) FLOW_BUILD=$(HANDOFF_BUILD)/ldpc_top FLOW_INPUT=6_final SPARE_IMAGE_WIDTH=$(SPARE_IMAGE_WIDTH) \
	  SPARE_IMAGE=$(HANDOFF_LOGS)/ldpc_top_hold_cells.ppm IMAGE_MASTERS='$(HOLD_IMAGE_MASTERS)' \
	  $(VIEWER_RUN) flow/spare_image.tcl > $(HANDOFF_LOGS)/ldpc_top_hold_cells.log 2>&1 || \
	  { tail -5 $(HANDOFF_LOGS)/ldpc_top_hold_cells.log; exit 1; }
	@$(IMAGE_CONVERT) $(HANDOFF_LOGS)/ldpc_top_hold_cells.ppm -strip $@

# ABSTRACTS
# The tile's is the one that the top was built with.
$(HANDOFF_OUT)/ldpc_tile/ldpc_tile.lef: $(HANDOFF_BUILD)/ldpc_tile/views/ldpc_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_OUT)/ldpc_top/ldpc_top.lef: $(HANDOFF_BUILD)/ldpc_top/views/ldpc_top.lef $(HANDOFF_BUILD)/ldpc_top/6_final.odb \
		flow/handoff_lef.py flow/abstract_edge.py
	@mkdir -p $(@D)
	$(LAYOUT_PYTHON) flow/handoff_lef.py --abstract $< --def $(HANDOFF_BUILD)/ldpc_top/6_final.def \
	  --ring $(HANDOFF_RING_UM) --cover $(HANDOFF_COVER_LAYERS) --supply-layer $(HANDOFF_SUPPLY_LAYER) --out $@

# CHECKS
# Each view once: the top's timing views against flat timing of the routed layout on a sample of port
# arcs, which also reads both netlists and parasitics, every abstract's pins against its layout's, every
# GDS's top cell and layers, every netlist's instances against the layout's, every SDC read alone
# at each corner against the slack that the constraints gave, and the top's reference registers against
# the mean arrival.
HANDOFF_CHECK_OUT := $(HANDOFF_OUT)/checks

.PHONY: handoff-check handoff-check-liberty handoff-check-lef handoff-check-gds handoff-check-netlist \
	handoff-check-sdc handoff-check-reference
handoff-check: handoff-check-liberty handoff-check-lef handoff-check-gds handoff-check-netlist handoff-check-sdc \
	handoff-check-reference

# TIMING VIEWS
# Inputs and outputs of every interface, each with the clock of its arcs, measured flat and on the view
# at each corner. The slews are given at the data and the clock ports alike, and the load is the
# constraints' own. The view's check values already hold the block's derates, and its delays take the
# derates of the timer that reads it, as the top took the tile's, so the view is read with the 5% of
# the constraints. The flat session also needs parasitics on every driver that has a load.
HANDOFF_ARC_INPUTS := fr_data[0]:clk fr_data[1537]:clk fr_data[3071]:clk fr_valid[2]:clk fr_start[5]:clk \
	rst_n:clk scan_in[4]:clk hsel:hclk haddr[5]:hclk hwdata[3]:hclk hresetn:hclk
HANDOFF_ARC_OUTPUTS := lm_parity[0]:clk lm_parity[1283]:clk lm_parity[2559]:clk lm_valid[6]:clk scan_out[1]:clk \
	hrdata[0]:hclk hrdata[31]:hclk
HANDOFF_ARC_SLEWS := 0 40
HANDOFF_ARC_LOAD := 10.0
HANDOFF_ARC_DERATE := 0.05
HANDOFF_ARC_TOLERANCE_PS := 2.0
HANDOFF_ARC_VIEW = $(HANDOFF_OUT)/ldpc_top/ldpc_top_$*.lib
HANDOFF_ARC_OUT = $(HANDOFF_CHECK_OUT)
HANDOFF_ARC_TILE_SPEF = $(HANDOFF_OUT)/ldpc_tile/ldpc_tile.spef

HANDOFF_ARC_ENV = CHECK_CORNER=$* CHECK_INPUTS='$(HANDOFF_ARC_INPUTS)' CHECK_OUTPUTS='$(HANDOFF_ARC_OUTPUTS)' \
	CHECK_SLEWS='$(HANDOFF_ARC_SLEWS)' CHECK_LOAD=$(HANDOFF_ARC_LOAD) \
	CHECK_TOP_NETLIST=$(HANDOFF_OUT)/ldpc_top/ldpc_top.v

handoff-check-liberty: $(foreach corner,$(HANDOFF_CORNERS),handoff-check-liberty-$(corner))

handoff-check-liberty-%: $$(HANDOFF_ARC_OUT)/view_%.txt $(HANDOFF_CHECK_OUT)/flat_%.txt checks/handoff_liberty.py
	python3 checks/handoff_liberty.py --flat $(HANDOFF_CHECK_OUT)/flat_$*.txt --view $(HANDOFF_ARC_OUT)/view_$*.txt \
	  --tolerance $(HANDOFF_ARC_TOLERANCE_PS) --name $(notdir $(HANDOFF_ARC_VIEW))

$(HANDOFF_CHECK_OUT)/flat_%.txt: checks/handoff_liberty.tcl $(ldpc_top_SDC) \
		$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level)/$(level).v) $(HANDOFF_OUT)/ldpc_top/ldpc_top.spef \
		$$(HANDOFF_ARC_TILE_SPEF)
	@mkdir -p $(@D)
	@echo "== flat port arcs $*"
	@$(HANDOFF_ARC_ENV) CHECK_VIEW=flat CHECK_OUTPUT=$@ CHECK_LIBS='$(call corner_libs,$*)' \
	  CHECK_TILE_NETLIST=$(HANDOFF_OUT)/ldpc_tile/ldpc_tile.v CHECK_TILE_SPEF=$(HANDOFF_ARC_TILE_SPEF) \
	  CHECK_TOP_SPEF=$(HANDOFF_OUT)/ldpc_top/ldpc_top.spef CHECK_SDC=$(ldpc_top_SDC) \
	  $(PNR_RUN) checks/handoff_liberty.tcl > $(@D)/flat_$*.log 2>&1 || { tail -5 $(@D)/flat_$*.log; exit 1; }
	@grep "^flat " $(@D)/flat_$*.log

$(HANDOFF_ARC_OUT)/view_%.txt: $(HANDOFF_CHECK_OUT)/flat_%.txt $$(HANDOFF_ARC_VIEW) checks/handoff_liberty.tcl
	@mkdir -p $(@D)
	@echo "== port arcs of $(notdir $(HANDOFF_ARC_VIEW))"
	@$(HANDOFF_ARC_ENV) CHECK_VIEW=view CHECK_OUTPUT=$@ CHECK_VIEW_LIB=$(HANDOFF_ARC_VIEW) CHECK_FLAT=$< \
	  CHECK_DERATE=$(HANDOFF_ARC_DERATE) \
	  $(PNR_RUN) checks/handoff_liberty.tcl > $(@D)/view_$*.log 2>&1 || { tail -5 $(@D)/view_$*.log; exit 1; }
	@grep "^view " $(@D)/view_$*.log

# ABSTRACTS AND LAYOUTS
# An abstract pin may reach past its layout pin by the view writer's pin halo and its shortest own-metal
# piece (0.1 um each), no farther.
HANDOFF_PIN_REACH_UM := 0.2
HANDOFF_LEF = $(HANDOFF_OUT)/$*/$*.lef
HANDOFF_GDS = $(HANDOFF_OUT)/$*/$*.gds
HANDOFF_TILE_GDS = $(HANDOFF_OUT)/ldpc_tile/ldpc_tile.gds
handoff_metals_ldpc_tile := M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
handoff_metals_ldpc_top := M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8
handoff_pins_ldpc_tile := M5 M6
handoff_pins_ldpc_top := M4 M5

handoff-check-lef: $(foreach level,$(HANDOFF_LEVELS),handoff-check-lef-$(level))
handoff-check-gds: $(foreach level,$(HANDOFF_LEVELS),handoff-check-gds-$(level))

handoff-check-lef-%: $$(HANDOFF_LEF) $(HANDOFF_BUILD)/%/6_final.odb checks/handoff_lef.py
	$(LAYOUT_PYTHON) checks/handoff_lef.py --lef $(HANDOFF_LEF) --def $(HANDOFF_BUILD)/$*/6_final.def --macro $* \
	  --reach $(HANDOFF_PIN_REACH_UM) $(if $(filter ldpc_top,$*),--supply-layer $(HANDOFF_SUPPLY_LAYER))

handoff-check-gds-%: $$(HANDOFF_GDS) $$(if $$(filter ldpc_top,$$*),$$(HANDOFF_TILE_GDS)) $(HANDOFF_BUILD)/%/6_final.odb \
		checks/handoff_gds.py
	$(LAYOUT_PYTHON) checks/handoff_gds.py --gds $(HANDOFF_GDS) --top $* --def $(HANDOFF_BUILD)/$*/6_final.def \
	  --lyt $(LAYOUT_TECH) --cells $(CELL_GDS) --metals $(handoff_metals_$*) --pins $(handoff_pins_$*) \
	  $(if $(filter ldpc_top,$*),--macro ldpc_tile $(HANDOFF_TILE_GDS))

# NETLISTS
# The cells that the netlist writer leaves out: those with supply pins only.
HANDOFF_PHYSICAL_CELLS := DECAP* FILLER* TAPCELL*
HANDOFF_PHYSICAL_NETLIST = $(HANDOFF_OUT)/$*/$*_physical.v

handoff-check-netlist: $(foreach level,$(HANDOFF_LEVELS),handoff-check-netlist-$(level))

handoff-check-netlist-%: $$(HANDOFF_PHYSICAL_NETLIST) $(HANDOFF_OUT)/$$*/$$*.v $(HANDOFF_BUILD)/%/6_final.odb \
		checks/handoff_netlist.py
	python3 checks/handoff_netlist.py --def $(HANDOFF_BUILD)/$*/6_final.def --physical $(HANDOFF_PHYSICAL_NETLIST) \
	  --logical $(HANDOFF_OUT)/$*/$*.v --physical-cells $(foreach cells,$(HANDOFF_PHYSICAL_CELLS),'$(cells)')

# CONSTRAINTS
# Each mode's file alone at each corner; its slack must equal, to the reported digit, what the
# constraints gave in the session that wrote it.
HANDOFF_SDC_TOLERANCE_PS := 0.01
HANDOFF_SDC = $(HANDOFF_OUT)/$(handoff_level)/$(handoff_level)_$(handoff_mode).sdc
handoff_level = $(word 1,$(subst -, ,$*))
handoff_mode = $(word 2,$(subst -, ,$*))
handoff_corner = $(word 3,$(subst -, ,$*))

handoff-check-sdc: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),handoff-check-sdc-$(level)-$(mode)-$(corner))))

handoff-check-sdc-%: $$(HANDOFF_SDC) checks/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@CHECK_CORNER=$(handoff_corner) CHECK_TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS) \
	  CHECK_LEFS='$(TECH_LEF) $(CELL_LEFS) $($(handoff_level)_LEFS)' \
	  CHECK_LIBS='$(call corner_libs,$(handoff_corner)) $($(handoff_level)_LIBS_$(handoff_corner))' \
	  CHECK_ODB=$(HANDOFF_BUILD)/$(handoff_level)/6_final.odb CHECK_SPEF=$(HANDOFF_BUILD)/$(handoff_level)/6_final.spef \
	  CHECK_SDC=$(HANDOFF_SDC) CHECK_SLACK=$(HANDOFF_BUILD)/$(handoff_level)/reports/handoff_$(handoff_mode).slack \
	  $(PNR_RUN) checks/handoff_sdc.tcl > $(HANDOFF_CHECK_OUT)/sdc_$*.log 2>&1 || { tail -5 $(HANDOFF_CHECK_OUT)/sdc_$*.log; exit 1; }
	@grep "HANDOFF SDC" $(HANDOFF_CHECK_OUT)/sdc_$*.log

# REFERENCE REGISTERS
# Each port budget counts from the register that the top's SDC names, while the chip balances its tree
# to the mean arrival, so every budget moves against the chip by that register's offset. 1 ps is 5% of
# the 20.3 ps setup uncertainty of clk and an eighth of the 8 ps hold uncertainty.
HANDOFF_REFERENCE_PS := 1.0
HANDOFF_REFERENCE_CLOCKS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/ldpc_top/reports/handoff_$(mode).clocks)

# The reports are written in the session that writes each mode's SDC.
$(HANDOFF_BUILD)/ldpc_top/reports/handoff_%.clocks: $(HANDOFF_OUT)/ldpc_top/ldpc_top_%.sdc ;

handoff-check-reference: $$(HANDOFF_REFERENCE_CLOCKS) checks/handoff_reference.py
	python3 checks/handoff_reference.py --clocks $(HANDOFF_REFERENCE_CLOCKS) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --bound $(HANDOFF_REFERENCE_PS)

# FAULTS
# Each check must fail on a bad input: the top's slow view with one setup arc 10 ps later, the tile's
# abstract with one pin shape moved 0.1 um, the tile's layout with one M6 shape gone from under the top,
# the tile's layout with one M5 shape moved to 1 nm past its south edge, the tile's parasitics without
# their first net that joins no port, the tile's netlist with one flop of another size, the tile's
# functional constraints with another clock period, and the top's functional clock report with the
# reference register of clk 0.1 ps past the bound at SS. The parasitics come port nets first, and an
# input port's net is driven from the top, whose parasitics the flat session has, so the first net
# (clk) would leave no driver without them.
HANDOFF_FAULT_OUT := $(HANDOFF_OUT)/faults
HANDOFF_FAULT_ARC := s/(pin\("fr_data\[0\]"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()(.*?)(\);)/
HANDOFF_FAULT_ARC += my ($$head, $$table, $$tail) = ($$1, $$2, $$3); $$table =~ s{-?\d+(?:\.\d+)?}{$$& + 10}ge;
HANDOFF_FAULT_ARC += "$$head$$table$$tail"/se
HANDOFF_FAULT_PIN := s/(PIN in_data\[0\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)/
HANDOFF_FAULT_PIN += sprintf("%s%s %.3f %s %.3f", $$1, $$2, $$3 + 0.1, $$4, $$5 + 0.1)/se
HANDOFF_FAULT_NET := s{(^\*D_NET .*?^\*END\n)}{ my $$net = $$1; ($$cut || $$net =~ /^\*P /m) ? $$net : do { $$cut = 1; "" } }gmse

.PHONY: handoff-check-fault handoff-check-liberty-fault handoff-check-lef-fault handoff-check-gds-fault \
	handoff-check-outline-fault handoff-check-spef-fault handoff-check-netlist-fault handoff-check-sdc-fault \
	handoff-check-reference-fault
handoff-check-fault: handoff-check-liberty-fault handoff-check-lef-fault handoff-check-gds-fault \
	handoff-check-outline-fault handoff-check-spef-fault handoff-check-netlist-fault handoff-check-sdc-fault \
	handoff-check-reference-fault

handoff-check-liberty-fault: $(HANDOFF_CHECK_OUT)/flat_SS.txt $(HANDOFF_OUT)/ldpc_top/ldpc_top_SS.lib
	@mkdir -p $(HANDOFF_FAULT_OUT)
	@perl -0777 -pe '$(HANDOFF_FAULT_ARC)' \
	  $(HANDOFF_OUT)/ldpc_top/ldpc_top_SS.lib > $(HANDOFF_FAULT_OUT)/ldpc_top_SS.lib
	@! cmp -s $(HANDOFF_OUT)/ldpc_top/ldpc_top_SS.lib $(HANDOFF_FAULT_OUT)/ldpc_top_SS.lib || \
	  { echo "handoff-check-liberty-fault: no arc to edit"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-check-liberty-SS HANDOFF_ARC_VIEW=$(HANDOFF_FAULT_OUT)/ldpc_top_SS.lib \
	  HANDOFF_ARC_OUT=$(HANDOFF_FAULT_OUT) > $(HANDOFF_FAULT_OUT)/liberty.log 2>&1; then \
	  echo "handoff-check-liberty-fault: the check passed a view with an edited arc"; exit 1; fi
	@grep "HANDOFF LIBERTY FAIL" $(HANDOFF_FAULT_OUT)/liberty.log
	@grep -q "fr_data\[0\] setup rise" $(HANDOFF_FAULT_OUT)/liberty.log || \
	  { echo "handoff-check-liberty-fault: the edited arc is not among the misses"; exit 1; }
	@echo "handoff-check-liberty-fault: the edited arc was found"

handoff-check-lef-fault: $(HANDOFF_OUT)/ldpc_tile/ldpc_tile.lef $(HANDOFF_BUILD)/ldpc_tile/6_final.odb
	@mkdir -p $(HANDOFF_FAULT_OUT)
	@perl -0777 -pe '$(HANDOFF_FAULT_PIN)' \
	  $< > $(HANDOFF_FAULT_OUT)/ldpc_tile.lef
	@if $(MAKE) --no-print-directory handoff-check-lef-ldpc_tile HANDOFF_LEF=$(HANDOFF_FAULT_OUT)/ldpc_tile.lef \
	  > $(HANDOFF_FAULT_OUT)/lef.log 2>&1; then echo "handoff-check-lef-fault: the check passed a moved pin"; exit 1; fi
	@grep "HANDOFF LEF FAIL" $(HANDOFF_FAULT_OUT)/lef.log
	@grep -q "pin in_data\[0\]: layout shape" $(HANDOFF_FAULT_OUT)/lef.log || \
	  { echo "handoff-check-lef-fault: the moved pin is not among the faults"; exit 1; }
	@echo "handoff-check-lef-fault: the moved pin was found"

handoff-check-gds-fault: $(HANDOFF_TILE_GDS) $(HANDOFF_OUT)/ldpc_top/ldpc_top.gds
	@mkdir -p $(HANDOFF_FAULT_OUT)
	@$(LAYOUT_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$<'); \
	  cell = layout.cell('ldpc_tile'); shapes = cell.shapes(layout.find_layer(60, 0)); \
	  shapes.erase(next(iter(shapes.each()))); layout.write('$(HANDOFF_FAULT_OUT)/ldpc_tile.gds')"
	@if $(MAKE) --no-print-directory handoff-check-gds-ldpc_top HANDOFF_TILE_GDS=$(HANDOFF_FAULT_OUT)/ldpc_tile.gds \
	  > $(HANDOFF_FAULT_OUT)/gds.log 2>&1; then echo "handoff-check-gds-fault: the check passed a changed tile"; exit 1; fi
	@grep "HANDOFF GDS FAIL" $(HANDOFF_FAULT_OUT)/gds.log
	@grep -q "ldpc_tile differs from .* on 60/0" $(HANDOFF_FAULT_OUT)/gds.log || \
	  { echo "handoff-check-gds-fault: the changed layer is not among the faults"; exit 1; }
	@echo "handoff-check-gds-fault: the missing shape was found"

handoff-check-outline-fault: $(HANDOFF_TILE_GDS) $(HANDOFF_BUILD)/ldpc_tile/6_final.odb
	@mkdir -p $(HANDOFF_FAULT_OUT)
	@$(LAYOUT_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$<'); \
	  shapes = layout.cell('ldpc_tile').shapes(layout.find_layer(50, 0)); shape = next(iter(shapes.each())); \
	  shape.transform(db.Trans(0, -shape.bbox().bottom - round(0.001 / layout.dbu))); \
	  layout.write('$(HANDOFF_FAULT_OUT)/ldpc_tile_outline.gds')"
	@if $(MAKE) --no-print-directory handoff-check-gds-ldpc_tile HANDOFF_GDS=$(HANDOFF_FAULT_OUT)/ldpc_tile_outline.gds \
	  > $(HANDOFF_FAULT_OUT)/outline.log 2>&1; then echo "handoff-check-outline-fault: the check passed a shape past the outline"; exit 1; fi
	@grep "HANDOFF GDS FAIL" $(HANDOFF_FAULT_OUT)/outline.log
	@grep "M5: 1 shape up to 1.0 nm past the south edge" $(HANDOFF_FAULT_OUT)/outline.log || \
	  { echo "handoff-check-outline-fault: the moved shape is not among the faults"; exit 1; }
	@echo "handoff-check-outline-fault: the moved shape was found"

handoff-check-spef-fault: $(HANDOFF_OUT)/ldpc_tile/ldpc_tile.spef
	@mkdir -p $(HANDOFF_FAULT_OUT)
	@perl -0777 -pe '$(HANDOFF_FAULT_NET)' $< > $(HANDOFF_FAULT_OUT)/ldpc_tile.spef
	@! cmp -s $< $(HANDOFF_FAULT_OUT)/ldpc_tile.spef || { echo "handoff-check-spef-fault: no net to remove"; exit 1; }
	@if $(MAKE) --no-print-directory $(HANDOFF_FAULT_OUT)/flat_SS.txt HANDOFF_CHECK_OUT=$(HANDOFF_FAULT_OUT) \
	  HANDOFF_ARC_TILE_SPEF=$(HANDOFF_FAULT_OUT)/ldpc_tile.spef > $(HANDOFF_FAULT_OUT)/spef.log 2>&1; then \
	  echo "handoff-check-spef-fault: the check passed parasitics without a net"; exit 1; fi
	@grep "HANDOFF LIBERTY FAIL: .* drivers with loads have no parasitics" $(HANDOFF_FAULT_OUT)/spef.log
	@echo "handoff-check-spef-fault: the missing net was found"

handoff-check-netlist-fault: $(HANDOFF_OUT)/ldpc_tile/ldpc_tile_physical.v $(HANDOFF_OUT)/ldpc_tile/ldpc_tile.v
	@mkdir -p $(HANDOFF_FAULT_OUT)
	@sed '0,/^ SDFHx1_ASAP7_75t_R /s// SDFHx2_ASAP7_75t_R /' $< > $(HANDOFF_FAULT_OUT)/ldpc_tile_physical.v
	@! cmp -s $< $(HANDOFF_FAULT_OUT)/ldpc_tile_physical.v || { echo "handoff-check-netlist-fault: no flop to change"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-check-netlist-ldpc_tile \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_FAULT_OUT)/ldpc_tile_physical.v > $(HANDOFF_FAULT_OUT)/netlist.log 2>&1; then \
	  echo "handoff-check-netlist-fault: the check passed a flop of another size"; exit 1; fi
	@grep "HANDOFF NETLIST FAIL" $(HANDOFF_FAULT_OUT)/netlist.log
	@grep -q "is SDFHx2_ASAP7_75t_R in the netlist, SDFHx1_ASAP7_75t_R in the layout" $(HANDOFF_FAULT_OUT)/netlist.log || \
	  { echo "handoff-check-netlist-fault: the changed flop is not among the faults"; exit 1; }
	@echo "handoff-check-netlist-fault: the changed flop was found"

handoff-check-sdc-fault: $(HANDOFF_OUT)/ldpc_tile/ldpc_tile_func.sdc
	@mkdir -p $(HANDOFF_FAULT_OUT) $(HANDOFF_CHECK_OUT)
	@sed 's/^create_clock -name clk -period 677.9000 /create_clock -name clk -period 600.0000 /' $< \
	  > $(HANDOFF_FAULT_OUT)/ldpc_tile_func.sdc
	@! cmp -s $< $(HANDOFF_FAULT_OUT)/ldpc_tile_func.sdc || { echo "handoff-check-sdc-fault: no period to change"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-check-sdc-ldpc_tile-func-SS HANDOFF_SDC=$(HANDOFF_FAULT_OUT)/ldpc_tile_func.sdc \
	  HANDOFF_CHECK_OUT=$(HANDOFF_FAULT_OUT) > $(HANDOFF_FAULT_OUT)/sdc.log 2>&1; then \
	  echo "handoff-check-sdc-fault: the check passed another period"; exit 1; fi
	@grep "HANDOFF SDC FAIL" $(HANDOFF_FAULT_OUT)/sdc.log
	@echo "handoff-check-sdc-fault: the changed period was found"

handoff-check-reference-fault: $(HANDOFF_REFERENCE_CLOCKS)
	@mkdir -p $(HANDOFF_FAULT_OUT)
	@cp $^ $(HANDOFF_FAULT_OUT)/
	@perl -pe 's/^(func\s+clk\s+SS\s+\S+\s+)\S+/sprintf("%s%.1f", $$1, $(HANDOFF_REFERENCE_PS) + 0.1)/e' \
	  $(HANDOFF_BUILD)/ldpc_top/reports/handoff_func.clocks > $(HANDOFF_FAULT_OUT)/handoff_func.clocks
	@! cmp -s $(HANDOFF_BUILD)/ldpc_top/reports/handoff_func.clocks $(HANDOFF_FAULT_OUT)/handoff_func.clocks || \
	  { echo "handoff-check-reference-fault: no offset to raise"; exit 1; }
	@if $(MAKE) --no-print-directory handoff-check-reference \
	  HANDOFF_REFERENCE_CLOCKS='$(addprefix $(HANDOFF_FAULT_OUT)/,$(notdir $^))' \
	  > $(HANDOFF_FAULT_OUT)/reference.log 2>&1; then \
	  echo "handoff-check-reference-fault: the check passed an offset past the bound"; exit 1; fi
	@grep "HANDOFF REFERENCE FAIL" $(HANDOFF_FAULT_OUT)/reference.log
	@grep "past the bound: handoff_func.clocks line [0-9]*: func clk SS offset" $(HANDOFF_FAULT_OUT)/reference.log || \
	  { echo "handoff-check-reference-fault: the raised offset is not among the misses"; exit 1; }
	@echo "handoff-check-reference-fault: the raised offset was found"

# PIN KEEPOUTS
# No handed-off abstract holds an obstruction within the end-of-line keepout of a pin shape: the tile's,
# as the top was built with it, and the top's, on which a chip lands (checks/ci.mk gives the check's
# faults).
.PHONY: handoff-check-keepout
handoff-check: handoff-check-keepout

handoff-check-keepout: $(foreach level,$(HANDOFF_LEVELS),handoff-check-keepout-$(level))

handoff-check-keepout-%: $$(HANDOFF_LEF) checks/lef_keepout.py
	$(LAYOUT_PYTHON) checks/lef_keepout.py --lef $(HANDOFF_LEF) --tech $(TECH_LEF) --macro $*
