# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
VIEWER_TOOL := openroad
IMAGE_CONVERT := magick

THREADS := 8

# COMMAND LINES
# The router and the viewer take the stage script as their last word.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_splash -no_init -exit
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -threads $(THREADS) -no_splash -no_init -exit

# Scripts with the router's own commands, which the stage scripts source by name.
PNR_HOOKS := tools/hooks

# Folder of the helper that port budgets source from the constraints.
SIGNOFF_SDC_DIR := /opt/signoff

# Stamped into the content hashes, so a new tool version redoes every stage.
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1; $(PNR_TOOL) -version 2>/dev/null | head -1)
