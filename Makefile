SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include tools/tools.mk
include tools/equiv.mk
include tools/sim.mk

BUILD := build

.PHONY: all
all: ldpc_tile-place

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Flops and clock cells come from the first flavour, logic from all of them.
VT_FLAVOURS := RVT LVT
vt_tag = $(patsubst %VT,%,$(1))

# $(1): SS, TT or FF
corner_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVOURS))_$(1)_nldm_220123.lib \
	$(foreach vt,$(VT_FLAVOURS), \
	  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The extractor that sign-off uses, for the parasitics of the routed stages.
EXTRACT_RUN := openroad -no_splash -no_init -exit

# Python with KLayout's module, for the GDS merge.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Barred everywhere: thin cells that crowd M1 pins, flops without a scan twin, scan flops and clock gates
# (the flow adds scan flops itself, and the clock gates stand in the RTL).
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG*

CORNERS := SS TT FF

# LEVELS
# Each level names its RTL, constraints, folder of level-specific scripts under flow/, extra inputs of its
# layout stages (views of hardened blocks: LEF to <level>_LEFS, Liberty to <level>_LIBS_<corner>, GDS to
# <level>_GDS) and its layout stages, each of which is saved as <stage>.odb and <stage>.def in
# build/<level>/. The views, GDS, timing reports and drop estimate come from <level>_VIEW_SOURCE, timing
# in each of <level>_MODES, and the pictures from <level>_IMAGE_SOURCE where it is set.
LEVELS := ldpc_tile

ldpc_tile_DIR := tile
ldpc_tile_RTL := rtl/ldpc_code_pkg.sv rtl/ldpc_clock_gate.sv $(sort $(wildcard rtl/ldpc_tile*.sv))
ldpc_tile_SDC := constraints/ldpc_tile.sdc
ldpc_tile_STAGES := 2_1_floorplan 2_2_scan_swap 3_1_global_place 3_2_scan_stitch 3_place 4_cts 5_1_global_route \
	5_route 6_final
ldpc_tile_VIEW_SOURCE := 6_final
ldpc_tile_IMAGE_SOURCE := 3_place
ldpc_tile_MODES := func shift capture

# Further levels add themselves to LEVELS in a make include of their own.
include $(sort $(wildcard mk/*.mk))

# GENERIC STAGES
# A stage script is flow/<dir>/<name>.tcl where the level has one, else flow/<name>.tcl.
stage_name = $(shell echo '$(1)' | sed 's/^[0-9_]*//')
stage_script = $(firstword $(wildcard flow/$($(1)_DIR)/$(2).tcl) flow/$(2).tcl)
previous = $(word $(call index_of,$(2),$($(1)_STAGES)),1_synth $($(1)_STAGES))
index_of = $(shell n=0; for word in $(2); do n=$$((n + 1)); if [ "$$word" = "$(1)" ]; then echo $$n; fi; done)
FLOW_COMMON := flow/common.tcl flow/extract.tcl flow/spare_cells.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
HASH_TEXT_COMMON := $(TOOL_VERSIONS) | $(SYNTH_RUN) | $(PNR_RUN) | $(THREADS) | $(VT_FLAVOURS) | $(DONT_USE)

# $(1): level
define level_rules
$(1)_OUT := $(BUILD)/$(1)
$(1)_SETTINGS := $$(wildcard flow/$$($(1)_DIR)/settings.tcl)
$(1)_ENV = FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_OUT) FLOW_DIR=flow/$$($(1)_DIR) \
	FLOW_SETTINGS='$$($(1)_SETTINGS)' FLOW_SDC='$$($(1)_SDC)' FLOW_PLATFORM=$(PLATFORM_DIR) \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_LEFS='$(CELL_LEFS) $$($(1)_LEFS)' FLOW_DONT_USE='$(DONT_USE)' \
	FLOW_LIBS_SS='$$(call corner_libs,SS) $$($(1)_LIBS_SS)' \
	FLOW_LIBS_TT='$$(call corner_libs,TT) $$($(1)_LIBS_TT)' \
	FLOW_LIBS_FF='$$(call corner_libs,FF) $$($(1)_LIBS_FF)' \
	FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(PNR_HOOKS) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	FLOW_EXTRACT_RUN='$(EXTRACT_RUN)'

$(1)_IMAGES := $$(or $$($(1)_IMAGE_SOURCE),$$($(1)_VIEW_SOURCE))
$(1)_FINAL := $$($(1)_OUT)/$$($(1)_VIEW_SOURCE)

.PHONY: $(1)-synth $(1)-views $(1)-images $(1)-clean $(1)-gds $(1)-timing $(1)-power_grid
$(1)-synth: $$($(1)_OUT)/1_synth.v

$$($(1)_OUT)/hash/1_synth.sha: FORCE $$($(1)_INPUTS)
	@HASH_TEXT='$(HASH_TEXT_COMMON)' flow/hash.sh $$@ $$($(1)_RTL) $$($(1)_SDC) $(SYNTH_SCRIPT) $$($(1)_INPUTS)

$$($(1)_OUT)/1_synth.v: $$($(1)_OUT)/hash/1_synth.sha
	@mkdir -p $$($(1)_OUT)/logs $$($(1)_OUT)/reports
	@echo "== $(1) synthesis"
	@start=$$$$EPOCHREALTIME; \
	$$($(1)_ENV) FLOW_RTL='$$($(1)_RTL)' FLOW_TOP=$(1) FLOW_OUTPUT=1_synth $(SYNTH_RUN) 2>&1 | tee $$($(1)_OUT)/logs/1_synth.log; \
	awk -v start=$$$$start -v end=$$$$EPOCHREALTIME 'BEGIN { printf "%.1f\n", end - start }' > $$($(1)_OUT)/logs/1_synth.seconds

$(1)-views: $$(foreach corner,$(CORNERS),$$($(1)_OUT)/views/$(1)_$$(corner).lib) $$($(1)_OUT)/views/$(1).lef

$$($(1)_OUT)/hash/views.sha: FORCE $$($(1)_FINAL).odb
	@HASH_TEXT='$(HASH_TEXT_COMMON)' flow/hash.sh $$@ $$($(1)_FINAL).odb $$(wildcard $$($(1)_FINAL).spef) $$($(1)_SDC) \
	  $(FLOW_COMMON) $$($(1)_SETTINGS) $$(call stage_script,$(1),views) $$($(1)_FINAL).def flow/abstract_edge.py

$$($(1)_OUT)/views/$(1).lef: $$($(1)_OUT)/hash/views.sha
	@mkdir -p $$(@D) $$($(1)_OUT)/logs
	@echo "== $(1) abstract"
	@$$($(1)_ENV) FLOW_INPUT=$$($(1)_VIEW_SOURCE) FLOW_VIEW=lef FLOW_OUTPUT=$$@ \
	  $(PNR_RUN) $$(call stage_script,$(1),views) 2>&1 | tee $$($(1)_OUT)/logs/views_lef.log

$$($(1)_OUT)/views/$(1)_%.lib: $$($(1)_OUT)/hash/views.sha
	@mkdir -p $$(@D) $$($(1)_OUT)/logs
	@echo "== $(1) timing view $$*"
	@$$($(1)_ENV) FLOW_INPUT=$$($(1)_VIEW_SOURCE) FLOW_VIEW=$$* FLOW_OUTPUT=$$@ \
	  $(PNR_RUN) $$(call stage_script,$(1),views) 2>&1 | tee $$($(1)_OUT)/logs/views_$$*.log

$(1)-images: $$($(1)_OUT)/hash/images.sha
	@mkdir -p doc/images $$($(1)_OUT)/logs
	@echo "== $(1) images"
	@$$($(1)_ENV) FLOW_INPUT=$$($(1)_IMAGES) $(VIEWER_RUN) flow/images.tcl 2>&1 | tee $$($(1)_OUT)/logs/images.log
	@$(IMAGE_CONVERT) $$($(1)_OUT)/$$($(1)_IMAGES).layout.png -resize 360x -colors 32 -strip \
	  doc/images/$(1)_placed.png
	@$(IMAGE_CONVERT) $$($(1)_OUT)/$$($(1)_IMAGES).density.ppm -filter point -resize 360x -strip \
	  doc/images/$(1)_density.png
	@$$($(1)_ENV) FLOW_INPUT=$$($(1)_VIEW_SOURCE) $(VIEWER_RUN) flow/images.tcl >> $$($(1)_OUT)/logs/images.log 2>&1
	@$(IMAGE_CONVERT) $$($(1)_OUT)/$$($(1)_VIEW_SOURCE).layout.png -resize 360x -colors 32 -strip \
	  doc/images/$(1)_routed.png

$$($(1)_OUT)/hash/images.sha: FORCE $$($(1)_OUT)/$$($(1)_IMAGES).odb $$($(1)_FINAL).odb
	@flow/hash.sh $$@ $$($(1)_OUT)/$$($(1)_IMAGES).def $$($(1)_FINAL).def flow/images.tcl

$(1)-gds: $$($(1)_FINAL).gds

$$($(1)_FINAL).gds: $$($(1)_FINAL).odb flow/gds.py
	@mkdir -p $$($(1)_OUT)/logs
	@echo "== $(1) GDS"
	@$(LAYOUT_PYTHON) flow/gds.py --def $$($(1)_FINAL).def --tech $(LAYOUT_TECH) --top $(1) --out $$@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $$($(1)_LEFS) --gds $(CELL_GDS) $$($(1)_GDS) 2>&1 | tee $$($(1)_OUT)/logs/gds.log

# One session for each mode and corner.
$(1)-timing: $$(foreach mode,$$($(1)_MODES),$$(foreach corner,$(CORNERS),\
	$$($(1)_OUT)/reports/$$($(1)_VIEW_SOURCE).$$(mode).$$(corner).figures))

$$($(1)_OUT)/reports/$$($(1)_VIEW_SOURCE).%.figures: $$($(1)_FINAL).odb flow/timing.tcl $(FLOW_COMMON) $$($(1)_SDC)
	@mkdir -p $$($(1)_OUT)/logs
	@echo "== $(1) timing $$*"
	@$$($(1)_ENV) FLOW_INPUT=$$($(1)_VIEW_SOURCE) FLOW_OUTPUT=$$($(1)_VIEW_SOURCE).$$* \
	  FLOW_MODE=$$(word 1,$$(subst ., ,$$*)) FLOW_CORNER=$$(word 2,$$(subst ., ,$$*)) \
	  $(PNR_RUN) flow/timing.tcl 2>&1 | tee $$($(1)_OUT)/logs/timing_$$*.log

$(1)-power_grid: $$($(1)_OUT)/reports/$$($(1)_VIEW_SOURCE).ir.txt

$$($(1)_OUT)/reports/$$($(1)_VIEW_SOURCE).ir.txt: $$($(1)_FINAL).odb flow/ir.tcl $(FLOW_COMMON) $$($(1)_SETTINGS)
	@mkdir -p $$($(1)_OUT)/logs
	@echo "== $(1) static drop"
	@$$($(1)_ENV) FLOW_INPUT=$$($(1)_VIEW_SOURCE) FLOW_OUTPUT=$$($(1)_VIEW_SOURCE).ir \
	  $(PNR_RUN) flow/ir.tcl 2>&1 | tee $$($(1)_OUT)/logs/ir.log

$(1)-clean:
	rm -rf $$($(1)_OUT)

# Netlist of a stage, which equivalence and the own checks share.
$$($(1)_OUT)/%.v: $$($(1)_OUT)/%.odb flow/netlist.tcl $(FLOW_COMMON)
	@mkdir -p $$($(1)_OUT)/logs
	@echo "== $(1) netlist of $$*"
	@$$($(1)_ENV) FLOW_INPUT=$$* FLOW_OUTPUT=$$* \
	  $(PNR_RUN) flow/netlist.tcl > $$($(1)_OUT)/logs/netlist_$$*.log 2>&1 || { tail -5 $$($(1)_OUT)/logs/netlist_$$*.log; exit 1; }
	@test -s $$@

$$(foreach stage,$$($(1)_STAGES),$$(eval $$(call pnr_stage,$(1),$$(stage))))
endef

# $(1): level, $(2): stage (output name)
define pnr_stage
$(1)_$(2)_INPUT := $$(call previous,$(1),$(2))
$(1)_$(2)_SCRIPT := $$(call stage_script,$(1),$$(call stage_name,$(2)))

.PHONY: $(1)-$$(call stage_name,$(2))
$(1)-$$(call stage_name,$(2)): $$($(1)_OUT)/$(2).odb

$(1)_$(2)_SOURCE := $$($(1)_OUT)/$$($(1)_$(2)_INPUT)$$(if $$(filter 1_synth,$$($(1)_$(2)_INPUT)),.v,.odb)

$$($(1)_OUT)/hash/$(2).sha: FORCE $$($(1)_$(2)_SOURCE) $$($(1)_INPUTS)
	@HASH_TEXT='$(HASH_TEXT_COMMON)' flow/hash.sh $$@ $$($(1)_$(2)_SOURCE) \
	  $$($(1)_$(2)_SCRIPT) $$($(1)_SDC) $(FLOW_COMMON) $$($(1)_SETTINGS) $$($(1)_INPUTS)

$$($(1)_OUT)/$(2).odb: $$($(1)_OUT)/hash/$(2).sha
	@mkdir -p $$($(1)_OUT)/logs $$($(1)_OUT)/reports
	@echo "== $(1) $(2)"
	@start=$$$$EPOCHREALTIME; \
	$$($(1)_ENV) FLOW_INPUT=$$($(1)_$(2)_INPUT) FLOW_OUTPUT=$(2) \
	  $(PNR_RUN) $$($(1)_$(2)_SCRIPT) 2>&1 | tee $$($(1)_OUT)/logs/$(2).log; \
	awk -v start=$$$$start -v end=$$$$EPOCHREALTIME 'BEGIN { printf "%.1f\n", end - start }' > $$($(1)_OUT)/logs/$(2).seconds
	@test -s $$($(1)_OUT)/$(2).def
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: FORCE
FORCE:

# CONTINUOUS INTEGRATION
include checks/ci.mk
include checks/signoff.mk
include checks/amendment.mk
include checks/tile_hash.mk
