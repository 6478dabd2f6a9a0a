# ============================================================================
# Makefile
# Nzega-CHN build: synthesis, layout, checks
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 6
BUILD   ?= build
PYTHON  ?= python3
OPENROAD ?= openroad

include tools/tools.mk

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# split_tree
# ----------------------------------------------------------------------------
TREE         := split_tree
TREE_DIR     := $(BUILD)/$(TREE)
TREE_MACROS  := fakeram7_64x256
TREE_RTL     := rtl/nzega_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sram_64x256.sv \
                $(sort $(wildcard rtl/tree_*.sv)) rtl/split_tree.sv
TREE_SDC     := constraints/$(TREE)/func.sdc
TREE_FLOW    := flow/common/platform.tcl flow/common/scan.tcl flow/$(TREE)/settings.tcl

.PHONY: synth-$(TREE) floorplan-$(TREE) place-$(TREE) check-$(TREE) \
        equiv-$(TREE) early-$(TREE) picture-$(TREE)

# Synthesis
synth-$(TREE): $(TREE_DIR)/synth.v

$(TREE_DIR)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(TREE_RTL) $(TREE_SDC) $(TOOL_SCRIPTS)

$(TREE_DIR)/synth.v: $(TREE_DIR)/synth.stamp
	$(call synthesize,$(TREE),$(TREE_DIR)/synth,$(TREE_SDC),$(TREE_MACROS),$(TREE_RTL))
	cp $(TREE_DIR)/synth/synth.v $@
	cp $(TREE_SDC) $(TREE_DIR)/synth.sdc
	$(PYTHON) scripts/cell_report.py $@ > $(TREE_DIR)/synth_cells.txt
	cat $(TREE_DIR)/synth_cells.txt

# Floorplan: core, SRAMs, pins, grid, taps, scan swap
floorplan-$(TREE): $(TREE_DIR)/floorplan.odb

$(TREE_DIR)/floorplan.stamp: $(TREE_DIR)/synth.v FORCE
	@scripts/stamp.sh $@ $(TREE_DIR)/synth.v $(TREE_SDC) $(TREE_FLOW) flow/$(TREE)/floorplan.tcl

$(TREE_DIR)/floorplan.odb: $(TREE_DIR)/floorplan.stamp
	mkdir -p $(TREE_DIR)
	STAGE_DIR=$(TREE_DIR) NETLIST=$(TREE_DIR)/synth.v \
	  $(call layout,flow/$(TREE)/floorplan.tcl,$(TREE_DIR)/floorplan.log)

# Placement: chains, global and detailed placement, flow checks
place-$(TREE): $(TREE_DIR)/place.odb

$(TREE_DIR)/place.stamp: $(TREE_DIR)/floorplan.odb FORCE
	@scripts/stamp.sh $@ $(TREE_DIR)/floorplan.odb $(TREE_SDC) $(TREE_FLOW) flow/common/checks.tcl flow/$(TREE)/place.tcl

$(TREE_DIR)/place.odb: $(TREE_DIR)/place.stamp
	STAGE_DIR=$(TREE_DIR) \
	  $(call layout,flow/$(TREE)/place.tcl,$(TREE_DIR)/place.log)

# Floorplan and scan targets on the placed design, and once on a bad copy
check-$(TREE): $(TREE_DIR)/place.odb
	DEF=$(TREE_DIR)/place.def $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl
	sed -E '0,/fakeram7_64x256 .* FN ;/ s/ FN ;/ N ;/' $(TREE_DIR)/place.def > $(TREE_DIR)/place_turned.def
	! DEF=$(TREE_DIR)/place_turned.def $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl \
	  > $(TREE_DIR)/check_turned.log 2>&1
	grep -q "FAIL orientation" $(TREE_DIR)/check_turned.log
	@echo "check_floorplan: the turned-macro copy fails as it must"

# Equivalence of the placed netlist with the RTL
equiv-$(TREE): $(TREE_DIR)/place.odb
	$(call equivalence,$(TREE),$(TREE_DIR)/equiv,$(TREE_DIR)/place.v,$(TREE_DIR)/synth/stages,$(TREE_MACROS),$(TREE_RTL))

# Sign-off's early checks on the placed DEF
early-$(TREE): $(TREE_DIR)/place.odb
	signoff run signoff/$(TREE).toml --early $(TREE_DIR)/place.def

picture-$(TREE): $(TREE_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TREE_DIR)/place.def PICTURE=runs/$(TREE)_place.png \
	  $(OPENROAD) -exit -no_init -no_splash scripts/picture.tcl

# ----------------------------------------------------------------------------
# Continuous integration share of the flow
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow:
	$(MAKE) place-$(TREE)
	$(MAKE) check-$(TREE)
	$(MAKE) equiv-$(TREE)
	$(MAKE) early-$(TREE)
