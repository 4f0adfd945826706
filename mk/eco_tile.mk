# LAYOUT ECO OF THE TILE FOR RELEASE 1.2
# A metal-only change of release 1.1's routed tile: the rotator pins of the amended circulant move to
# their new column bits, the branches that served them are cut back, and each moved pin is joined to its
# new net on M2 to M4 with every other wire held. Release 1.1's database, scripts and flow stay as they
# are. Each stage saves a database or DEF and is redone when the content of its inputs changes.
ECO_TILE := $(BUILD)/ldpc_tile_eco
ECO_TILE_START := $(BUILD)/ldpc_tile/6_final.odb
ECO_TILE_SCRIPTS := flow/tile/settings.tcl flow/tile_eco/settings.tcl flow/common.tcl
ECO_HASH = HASH_TEXT='$(HASH_TEXT_COMMON)' flow/hash.sh
ldpc_tile_eco_ENV = $(ldpc_tile_ENV) FLOW_BUILD=$(ECO_TILE) FLOW_SETTINGS='flow/tile/settings.tcl flow/tile_eco/settings.tcl'

.PHONY: ldpc_tile_eco ldpc_tile_eco-views ldpc_tile_eco-gds ldpc_tile_eco-timing
ldpc_tile_eco: $(ECO_TILE)/6_final.odb $(ECO_TILE)/6_final.v $(ECO_TILE)/6_final.gds ldpc_tile_eco-views

# REWIRING
# The amended entries are those in which the patched tree's package differs from this tree's.
$(ECO_TILE)/hash/5_3_rewire.sha: FORCE $(ECO_TREE)/.patched
	@$(ECO_HASH) $@ $(ECO_TILE_START) rtl/ldpc_code_pkg.sv $(ECO_TREE)/rtl/ldpc_code_pkg.sv flow/tile_eco/rewire.tcl \
	  $(ECO_TILE_SCRIPTS)

$(ECO_TILE)/5_3_rewire.odb: $(ECO_TILE)/hash/5_3_rewire.sha
	@mkdir -p $(ECO_TILE)/logs $(ECO_TILE)/reports
	@echo "== ldpc_tile_eco rewiring"
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=none FLOW_OUTPUT=5_3_rewire ECO_START=$(ECO_TILE_START) \
	  ECO_PACKAGE_BEFORE=rtl/ldpc_code_pkg.sv ECO_PACKAGE_AFTER=$(ECO_TREE)/rtl/ldpc_code_pkg.sv \
	  $(PNR_RUN) flow/tile_eco/rewire.tcl > $(ECO_TILE)/logs/5_3_rewire.log 2>&1 || \
	  { tail -5 $(ECO_TILE)/logs/5_3_rewire.log; exit 1; }
	@grep "^ECO:" $(ECO_TILE)/logs/5_3_rewire.log

# CUT BACK
$(ECO_TILE)/hash/5_4_prune.sha: FORCE $(ECO_TILE)/5_3_rewire.odb
	@$(ECO_HASH) $@ $(ECO_TILE)/5_3_rewire.def $(ECO_TILE)/reports/5_3_rewire.pins.tsv flow/tile_eco/wires.py

$(ECO_TILE)/5_4_prune.def: $(ECO_TILE)/hash/5_4_prune.sha
	@echo "== ldpc_tile_eco cut back"
	@python3 flow/tile_eco/wires.py prune --def $(ECO_TILE)/5_3_rewire.def --pins $(ECO_TILE)/reports/5_3_rewire.pins.tsv \
	  --out $@ --report $(ECO_TILE)/reports/5_4_prune.tsv --joins $(ECO_TILE)/reports/5_4_prune.joins.tsv
	@python3 flow/tile_eco/wires.py targets --def $@ --joins $(ECO_TILE)/reports/5_4_prune.joins.tsv \
	  --pins $(ECO_TILE)/reports/5_3_rewire.pins.tsv --out $(ECO_TILE)/reports/5_4_targets.tsv

# JOINS
# Routed in a scratch session, in which every other wire is a fixed special shape. Where a route leaves
# markers, the next one, up to the sixth, may move the signal nets nearby that have no wire above M4.
# A join at a marker gets its port placed elsewhere; from the third route on, a net whose pins change
# that a marker names alone is routed again below M5.
ECO_MOVABLE := $(ECO_TILE)/reports/5_5_connect.movable
ECO_ESCALATED := $(ECO_TILE)/reports/5_5_connect.escalated
ECO_AVOID := $(ECO_TILE)/reports/5_5_connect.avoid
ECO_TARGETS := $(ECO_TILE)/reports/5_5_connect.targets_all.tsv
$(ECO_TILE)/hash/5_5_connect.sha: FORCE $(ECO_TILE)/5_4_prune.def
	@$(ECO_HASH) $@ $(ECO_TILE)/5_4_prune.def $(ECO_TILE)/reports/5_4_prune.joins.tsv $(ECO_TILE)/reports/5_4_targets.tsv \
	  $(ECO_TILE)/reports/5_3_rewire.pins.tsv flow/tile_eco/connect.tcl flow/tile_eco/wires.py $(ECO_TILE_SCRIPTS)

$(ECO_TILE)/5_5_connect.routed.def: $(ECO_TILE)/hash/5_5_connect.sha
	@echo "== ldpc_tile_eco joins"
	@: > $(ECO_MOVABLE)
	@: > $(ECO_ESCALATED)
	@: > $(ECO_AVOID)
	@cp $(ECO_TILE)/reports/5_4_targets.tsv $(ECO_TARGETS)
	@for pass in 1 2 3 4 5 6; do \
	  python3 flow/tile_eco/wires.py scratch --def $(ECO_TILE)/5_4_prune.def --joins $(ECO_TILE)/reports/5_4_prune.joins.tsv \
	    --targets $(ECO_TARGETS) --escalated $(ECO_ESCALATED) --out $(ECO_TILE)/5_5_scratch.def \
	    --ports $(ECO_TILE)/reports/5_5_connect.ports.tsv --active $(ECO_TILE)/reports/5_5_connect.targets.tsv; \
	  $(ldpc_tile_eco_ENV) FLOW_INPUT=5_5_scratch FLOW_OUTPUT=5_5_connect ECO_TARGETS=$(ECO_TILE)/reports/5_5_connect.targets.tsv \
	    ECO_MOVABLE=$(ECO_MOVABLE) ECO_PORTS=$(ECO_TILE)/reports/5_5_connect.ports.tsv \
	    $(PNR_RUN) flow/tile_eco/connect.tcl > $(ECO_TILE)/logs/5_5_connect_$$pass.log 2>&1 || \
	    { tail -5 $(ECO_TILE)/logs/5_5_connect_$$pass.log; exit 1; }; \
	  grep "^ECO route:" $(ECO_TILE)/logs/5_5_connect_$$pass.log; \
	  if grep -q "^ECO route: 0 markers" $(ECO_TILE)/logs/5_5_connect_$$pass.log || [ $$pass = 6 ]; then break; fi; \
	  python3 flow/tile_eco/wires.py movable --def $(ECO_TILE)/5_4_prune.def --pins $(ECO_TILE)/reports/5_3_rewire.pins.tsv \
	    --markers $(ECO_TILE)/reports/5_5_connect.drc.rpt --joins $(ECO_TILE)/reports/5_4_prune.joins.tsv \
	    --out $(ECO_MOVABLE).more --escalate $(ECO_ESCALATED).more --retarget $(ECO_AVOID).joins; \
	  cat $(ECO_MOVABLE) $(ECO_ESCALATED) $(ECO_AVOID) > $(ECO_MOVABLE).last; \
	  sort -u $(ECO_MOVABLE) $(ECO_MOVABLE).more -o $(ECO_MOVABLE); \
	  if [ $$pass -ge 2 ]; then sort -u $(ECO_ESCALATED) $(ECO_ESCALATED).more -o $(ECO_ESCALATED); fi; \
	  if [ -s $(ECO_AVOID).joins ]; then \
	    python3 flow/tile_eco/wires.py avoid --joins $(ECO_AVOID).joins --targets $(ECO_TARGETS) --avoid $(ECO_AVOID); \
	    python3 flow/tile_eco/wires.py targets --def $(ECO_TILE)/5_4_prune.def --joins $(ECO_TILE)/reports/5_4_prune.joins.tsv \
	      --pins $(ECO_TILE)/reports/5_3_rewire.pins.tsv --avoid $(ECO_AVOID) --out $(ECO_TARGETS); \
	  fi; \
	  cat $(ECO_MOVABLE) $(ECO_ESCALATED) $(ECO_AVOID) | cmp -s - $(ECO_MOVABLE).last && [ $$pass -ge 2 ] && break; \
	done; true

# SPLICE
# The joins' wiring goes into the cut-back DEF, which becomes the ECO's database after the router's check
# of the whole tile. Each neighbour that the route moved goes back to its released wiring unless a check
# finds a marker beside it.
$(ECO_TILE)/hash/5_6_eco.sha: FORCE $(ECO_TILE)/5_5_connect.routed.def
	@$(ECO_HASH) $@ $(ECO_TILE)/5_5_connect.routed.def $(ECO_MOVABLE) $(ECO_ESCALATED) $(ECO_TARGETS) flow/tile_eco/wires.py \
	  flow/tile_eco/eco.tcl $(ECO_TILE_SCRIPTS)

$(ECO_TILE)/5_6_eco.odb: $(ECO_TILE)/hash/5_6_eco.sha
	@echo "== ldpc_tile_eco splice"
	@python3 flow/tile_eco/wires.py splice --def $(ECO_TILE)/5_4_prune.def --routed $(ECO_TILE)/5_5_connect.routed.def \
	  --joins $(ECO_TILE)/reports/5_4_prune.joins.tsv --pins $(ECO_TILE)/reports/5_3_rewire.pins.tsv \
	  --targets $(ECO_TARGETS) --movable $(ECO_MOVABLE) --escalated $(ECO_ESCALATED) \
	  --out $(ECO_TILE)/5_6_splice.def --report $(ECO_TILE)/reports/5_6_splice.tsv
	@: > $(ECO_TILE)/reports/5_6_eco.kept
	@for pass in 1 2 3; do \
	  python3 flow/tile_eco/wires.py restore --def $(ECO_TILE)/5_6_splice.def --released $(ECO_TILE)/5_4_prune.def \
	    --moved $(ECO_MOVABLE) --keep $(ECO_TILE)/reports/5_6_eco.kept --keep-out $(ECO_TILE)/reports/5_6_eco.kept \
	    $$([ $$pass = 1 ] || echo --markers $(ECO_TILE)/reports/5_6_eco.drc.rpt) --out $(ECO_TILE)/5_6_candidate.def; \
	  $(ldpc_tile_eco_ENV) FLOW_INPUT=none FLOW_OUTPUT=5_6_eco ECO_DEF=$(ECO_TILE)/5_6_candidate.def \
	    $(PNR_RUN) flow/tile_eco/eco.tcl > $(ECO_TILE)/logs/5_6_eco.log 2>&1 || { tail -5 $(ECO_TILE)/logs/5_6_eco.log; exit 1; }; \
	  grep "^ECO:" $(ECO_TILE)/logs/5_6_eco.log; \
	  if grep -q ", 0 of them on the kit's rules" $(ECO_TILE)/logs/5_6_eco.log; then exit 0; fi; \
	done; \
	$(ldpc_tile_eco_ENV) FLOW_INPUT=none FLOW_OUTPUT=5_6_eco ECO_DEF=$(ECO_TILE)/5_6_splice.def \
	  $(PNR_RUN) flow/tile_eco/eco.tcl > $(ECO_TILE)/logs/5_6_eco.log 2>&1 || { tail -5 $(ECO_TILE)/logs/5_6_eco.log; exit 1; }; \
	grep "^ECO:" $(ECO_TILE)/logs/5_6_eco.log

# FINAL DATABASE, PARASITICS, NETLIST, GDS AND VIEWS
# As release 1.1's, by the same scripts.
$(ECO_TILE)/hash/6_final.sha: FORCE $(ECO_TILE)/5_6_eco.odb
	@$(ECO_HASH) $@ $(ECO_TILE)/5_6_eco.def flow/final.tcl flow/extract.tcl $(ECO_TILE_SCRIPTS)

$(ECO_TILE)/6_final.odb: $(ECO_TILE)/hash/6_final.sha
	@echo "== ldpc_tile_eco final"
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=5_6_eco FLOW_OUTPUT=6_final $(PNR_RUN) flow/final.tcl \
	  > $(ECO_TILE)/logs/6_final.log 2>&1 || { tail -5 $(ECO_TILE)/logs/6_final.log; exit 1; }
	@grep "^FIGURES" $(ECO_TILE)/logs/6_final.log

$(ECO_TILE)/hash/6_final_views.sha: FORCE $(ECO_TILE)/6_final.odb
	@$(ECO_HASH) $@ $(ECO_TILE)/6_final.def $(ECO_TILE)/6_final.spef flow/netlist.tcl flow/gds.py flow/views.tcl \
	  flow/abstract_edge.py flow/timing.tcl $(ECO_TILE_SCRIPTS)

$(ECO_TILE)/6_final.v: $(ECO_TILE)/hash/6_final_views.sha
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=6_final FLOW_OUTPUT=6_final $(PNR_RUN) flow/netlist.tcl \
	  > $(ECO_TILE)/logs/netlist_6_final.log 2>&1 || { tail -5 $(ECO_TILE)/logs/netlist_6_final.log; exit 1; }
	@test -s $@

ldpc_tile_eco-gds: $(ECO_TILE)/6_final.gds

$(ECO_TILE)/6_final.gds: $(ECO_TILE)/hash/6_final_views.sha
	@$(LAYOUT_PYTHON) flow/gds.py --def $(ECO_TILE)/6_final.def --tech $(LAYOUT_TECH) --top ldpc_tile --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) > $(ECO_TILE)/logs/gds.log 2>&1 || { tail -5 $(ECO_TILE)/logs/gds.log; exit 1; }

ldpc_tile_eco-views: $(foreach corner,$(CORNERS),$(ECO_TILE)/views/ldpc_tile_$(corner).lib) $(ECO_TILE)/views/ldpc_tile.lef

$(ECO_TILE)/views/ldpc_tile.lef: $(ECO_TILE)/hash/6_final_views.sha
	@mkdir -p $(@D)
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=6_final FLOW_VIEW=lef FLOW_OUTPUT=$@ $(PNR_RUN) flow/views.tcl \
	  > $(ECO_TILE)/logs/views_lef.log 2>&1 || { tail -5 $(ECO_TILE)/logs/views_lef.log; exit 1; }

# One session a corner, as for release 1.1.
$(ECO_TILE)/views/ldpc_tile_%.lib: $(ECO_TILE)/hash/6_final_views.sha
	@mkdir -p $(@D)
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=6_final FLOW_VIEW=$* FLOW_OUTPUT=$@ $(PNR_RUN) flow/views.tcl \
	  > $(ECO_TILE)/logs/views_$*.log 2>&1 || { tail -5 $(ECO_TILE)/logs/views_$*.log; exit 1; }

ldpc_tile_eco-timing: $(foreach mode,$(ldpc_tile_MODES),$(foreach corner,$(CORNERS),\
	$(ECO_TILE)/reports/6_final.$(mode).$(corner).figures))

$(ECO_TILE)/reports/6_final.%.figures: $(ECO_TILE)/hash/6_final_views.sha
	@$(ldpc_tile_eco_ENV) FLOW_INPUT=6_final FLOW_OUTPUT=6_final.$* \
	  FLOW_MODE=$(word 1,$(subst ., ,$*)) FLOW_CORNER=$(word 2,$(subst ., ,$*)) \
	  $(PNR_RUN) flow/timing.tcl > $(ECO_TILE)/logs/timing_$*.log 2>&1 || { tail -5 $(ECO_TILE)/logs/timing_$*.log; exit 1; }

# PICTURE
# The wiring that the ECO added (changed nets red, moved neighbours blue) and removed (yellow), with
# the moved pins in white, over the tile's rows.
.PHONY: ldpc_tile_eco-picture
ldpc_tile_eco-picture: $(ECO_TILE)/6_final.odb flow/tile_eco/picture.py
	@python3 flow/tile_eco/picture.py --released $(BUILD)/ldpc_tile/6_final.def --eco $(ECO_TILE)/6_final.def \
	  --pins $(ECO_TILE)/reports/5_3_rewire.pins.tsv --out $(ECO_TILE)/eco_nets.ppm
	@$(IMAGE_CONVERT) $(ECO_TILE)/eco_nets.ppm -resize 300x -strip doc/images/ldpc_tile_eco_nets.png
