# LAYOUT ECO OF THE TILE FOR RELEASE 1.2
# A metal-only change of release 1.1's routed tile: the rotator pins of the amended circulant move to
# their new column bits, the branches that served them are cut back, and each moved pin is joined to its
# new net on M2 to M4 with every other wire held. Release 1.1's database, scripts and flow stay as they
# are. The stages save a database or DEF each and run in seconds, so they go by date.
ECO_TILE := $(BUILD)/ldpc_tile_eco
ECO_TILE_START := $(BUILD)/ldpc_tile/6_final.odb
ECO_TILE_SCRIPTS := flow/tile_eco/settings.tcl flow/common.tcl
ldpc_tile_eco_ENV = $(ldpc_tile_ENV) FLOW_BUILD=$(ECO_TILE) FLOW_SETTINGS='flow/tile/settings.tcl flow/tile_eco/settings.tcl'

.PHONY: ldpc_tile_eco ldpc_tile_eco-views ldpc_tile_eco-gds ldpc_tile_eco-timing
ldpc_tile_eco: $(ECO_TILE)/6_final.odb $(ECO_TILE)/6_final.v $(ECO_TILE)/6_final.gds ldpc_tile_eco-views

# REWIRING
# The amended entries are those in which the patched tree's package differs from this tree's.
$(ECO_TILE)/5_3_rewire.odb: $(ECO_TILE_START) $(ECO_TREE)/.patched flow/tile_eco/rewire.tcl $(ECO_TILE_SCRIPTS)
	@mkdir -p $(ECO_TILE)/logs $(ECO_TILE)/reports
	@echo "== ldpc_tile_eco rewiring"
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=none FLOW_OUTPUT=5_3_rewire ECO_START=$(ECO_TILE_START) \
	  ECO_PACKAGE_BEFORE=rtl/ldpc_code_pkg.sv ECO_PACKAGE_AFTER=$(ECO_TREE)/rtl/ldpc_code_pkg.sv \
	  $(PNR_RUN) flow/tile_eco/rewire.tcl > $(ECO_TILE)/logs/5_3_rewire.log 2>&1 || \
	  { tail -5 $(ECO_TILE)/logs/5_3_rewire.log; exit 1; }
	@grep "^ECO:" $(ECO_TILE)/logs/5_3_rewire.log

# CUT BACK
$(ECO_TILE)/5_4_prune.def: $(ECO_TILE)/5_3_rewire.odb flow/tile_eco/wires.py
	@echo "== ldpc_tile_eco cut back"
	@python3 flow/tile_eco/wires.py prune --def $(ECO_TILE)/5_3_rewire.def --pins $(ECO_TILE)/reports/5_3_rewire.pins.tsv \
	  --out $@ --report $(ECO_TILE)/reports/5_4_prune.tsv --joins $(ECO_TILE)/reports/5_4_prune.joins.tsv

# JOINS
# Routed in a scratch session, in which every other wire is a fixed special shape.
$(ECO_TILE)/5_5_connect.routed.def: $(ECO_TILE)/5_4_prune.def flow/tile_eco/connect.tcl $(ECO_TILE_SCRIPTS)
	@echo "== ldpc_tile_eco joins"
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=5_4_prune FLOW_OUTPUT=5_5_connect ECO_JOINS=$(ECO_TILE)/reports/5_4_prune.joins.tsv \
	  $(PNR_RUN) flow/tile_eco/connect.tcl > $(ECO_TILE)/logs/5_5_connect.log 2>&1 || \
	  { tail -5 $(ECO_TILE)/logs/5_5_connect.log; exit 1; }
	@grep "^ECO route:" $(ECO_TILE)/logs/5_5_connect.log

# SPLICE
# The joins' wiring goes into the cut-back DEF, which becomes the ECO's database after the router's check
# of the whole tile.
$(ECO_TILE)/5_6_eco.odb: $(ECO_TILE)/5_5_connect.routed.def flow/tile_eco/wires.py flow/tile_eco/eco.tcl $(ECO_TILE_SCRIPTS)
	@echo "== ldpc_tile_eco splice"
	@python3 flow/tile_eco/wires.py splice --def $(ECO_TILE)/5_4_prune.def --routed $< \
	  --joins $(ECO_TILE)/reports/5_4_prune.joins.tsv --pins $(ECO_TILE)/reports/5_3_rewire.pins.tsv \
	  --out $(ECO_TILE)/5_6_splice.def --report $(ECO_TILE)/reports/5_6_splice.tsv
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=none FLOW_OUTPUT=5_6_eco ECO_DEF=$(ECO_TILE)/5_6_splice.def \
	  $(PNR_RUN) flow/tile_eco/eco.tcl > $(ECO_TILE)/logs/5_6_eco.log 2>&1 || \
	  { tail -5 $(ECO_TILE)/logs/5_6_eco.log; exit 1; }
	@grep "^ECO:" $(ECO_TILE)/logs/5_6_eco.log

# FINAL DATABASE, PARASITICS, NETLIST, GDS AND VIEWS
# As release 1.1's, by the same scripts.
$(ECO_TILE)/6_final.odb: $(ECO_TILE)/5_6_eco.odb flow/final.tcl flow/extract.tcl $(ECO_TILE_SCRIPTS)
	@echo "== ldpc_tile_eco final"
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=5_6_eco FLOW_OUTPUT=6_final $(PNR_RUN) flow/final.tcl \
	  > $(ECO_TILE)/logs/6_final.log 2>&1 || { tail -5 $(ECO_TILE)/logs/6_final.log; exit 1; }
	@grep "^FIGURES" $(ECO_TILE)/logs/6_final.log

$(ECO_TILE)/6_final.v: $(ECO_TILE)/6_final.odb flow/netlist.tcl
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=6_final FLOW_OUTPUT=6_final $(PNR_RUN) flow/netlist.tcl \
	  > $(ECO_TILE)/logs/netlist_6_final.log 2>&1 || { tail -5 $(ECO_TILE)/logs/netlist_6_final.log; exit 1; }
	@test -s $@

ldpc_tile_eco-gds: $(ECO_TILE)/6_final.gds

$(ECO_TILE)/6_final.gds: $(ECO_TILE)/6_final.odb flow/gds.py
	@$(LAYOUT_PYTHON) flow/gds.py --def $(ECO_TILE)/6_final.def --tech $(LAYOUT_TECH) --top ldpc_tile --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) > $(ECO_TILE)/logs/gds.log 2>&1 || { tail -5 $(ECO_TILE)/logs/gds.log; exit 1; }

ldpc_tile_eco-views: $(foreach corner,$(CORNERS),$(ECO_TILE)/views/ldpc_tile_$(corner).lib) $(ECO_TILE)/views/ldpc_tile.lef

$(ECO_TILE)/views/ldpc_tile.lef: $(ECO_TILE)/6_final.odb flow/views.tcl flow/abstract_edge.py
	@mkdir -p $(@D)
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=6_final FLOW_VIEW=lef FLOW_OUTPUT=$@ $(PNR_RUN) flow/views.tcl \
	  > $(ECO_TILE)/logs/views_lef.log 2>&1 || { tail -5 $(ECO_TILE)/logs/views_lef.log; exit 1; }

# One session a corner, as for release 1.1.
$(ECO_TILE)/views/ldpc_tile_%.lib: $(ECO_TILE)/6_final.odb flow/views.tcl
	@mkdir -p $(@D)
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=6_final FLOW_VIEW=$* FLOW_OUTPUT=$@ $(PNR_RUN) flow/views.tcl \
	  > $(ECO_TILE)/logs/views_$*.log 2>&1 || { tail -5 $(ECO_TILE)/logs/views_$*.log; exit 1; }

ldpc_tile_eco-timing: $(foreach mode,$(ldpc_tile_MODES),$(foreach corner,$(CORNERS),\
	$(ECO_TILE)/reports/6_final.$(mode).$(corner).figures))

$(ECO_TILE)/reports/6_final.%.figures: $(ECO_TILE)/6_final.odb flow/timing.tcl
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=6_final FLOW_OUTPUT=6_final.$* \
	  FLOW_MODE=$(word 1,$(subst ., ,$*)) FLOW_CORNER=$(word 2,$(subst ., ,$*)) \
	  $(PNR_RUN) flow/timing.tcl > $(ECO_TILE)/logs/timing_$*.log 2>&1 || { tail -5 $(ECO_TILE)/logs/timing_$*.log; exit 1; }
