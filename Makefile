# ============================================================================
# Makefile
# Nzega-CHN build: synthesis, layout, checks
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 6
BUILD   ?= build
PYTHON  ?= python3
OPENROAD ?= openroad
export OPENROAD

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
# Synthesis aims at 1.125 GHz, which keeps the partition's area; the layout
# flow meets the 1.2 GHz grade by swaps (flow/split_tree/settings.tcl)
TREE_SDC     := constraints/$(TREE)/func.sdc
TREE_SDCS    := $(TREE_SDC) constraints/$(TREE)/fast.sdc constraints/$(TREE)/functional.sdc
TREE_FLOW    := flow/common/platform.tcl flow/common/scan.tcl flow/common/spares.tcl flow/$(TREE)/settings.tcl
TREE_STAGE_TCL := flow/common/checks.tcl flow/common/clock.tcl
ECO_TCL      := flow/common/parasitics.tcl flow/common/extract.tcl flow/common/adders.tcl

.PHONY: synth-$(TREE) floorplan-$(TREE) place-$(TREE) check-$(TREE) \
        equiv-$(TREE) early-$(TREE) picture-$(TREE) views-$(TREE) cts-$(TREE) \
        route-$(TREE) eco-$(TREE) final-$(TREE) $(TREE) signoff-$(TREE) picture-route-$(TREE)

# Synthesis
synth-$(TREE): $(TREE_DIR)/synth.v

$(TREE_DIR)/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(TREE_RTL) $(TREE_SDCS) $(TOOL_SCRIPTS)

$(TREE_DIR)/synth.v: $(TREE_DIR)/synth.stamp
	$(call synthesize,$(TREE),$(TREE_DIR)/synth,$(TREE_SDC),$(TREE_MACROS),$(TREE_RTL),rst_n)
	cp $(TREE_DIR)/synth/synth.v $@
	$(PYTHON) scripts/cell_report.py $@ > $(TREE_DIR)/synth_cells.txt
	cat $(TREE_DIR)/synth_cells.txt

# Floorplan: core, SRAMs, pins, grid, taps, scan swap
floorplan-$(TREE): $(TREE_DIR)/floorplan.odb

$(TREE_DIR)/floorplan.stamp: $(TREE_DIR)/synth.v FORCE
	@scripts/stamp.sh $@ $(TREE_DIR)/synth.v $(TREE_SDCS) $(TREE_FLOW) flow/$(TREE)/floorplan.tcl

$(TREE_DIR)/floorplan.odb: $(TREE_DIR)/floorplan.stamp
	mkdir -p $(TREE_DIR)
	STAGE_DIR=$(TREE_DIR) NETLIST=$(TREE_DIR)/synth.v \
	  $(call layout,flow/$(TREE)/floorplan.tcl,$(TREE_DIR)/floorplan.log)

# Placement: chains, global and detailed placement, flow checks
place-$(TREE): $(TREE_DIR)/place.odb

$(TREE_DIR)/place.stamp: $(TREE_DIR)/floorplan.odb FORCE
	@scripts/stamp.sh $@ $(TREE_DIR)/floorplan.odb $(TREE_SDCS) $(TREE_FLOW) flow/common/checks.tcl flow/$(TREE)/place.tcl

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
	signoff run signoff/$(TREE).toml -D build=$(BUILD) --early $(TREE_DIR)/place.def \
	  --out $(BUILD)/signoff/$(TREE).early

# Clock tree with the SRAM clock pins on the register tree, then setup and
# hold repair at SS and FF
cts-$(TREE): $(TREE_DIR)/cts.odb

$(TREE_DIR)/cts.stamp: $(TREE_DIR)/place.odb FORCE
	@scripts/stamp.sh $@ $(TREE_DIR)/place.odb $(TREE_SDCS) $(TREE_FLOW) $(TREE_STAGE_TCL) flow/$(TREE)/cts.tcl

$(TREE_DIR)/cts.odb: $(TREE_DIR)/cts.stamp
	STAGE_DIR=$(TREE_DIR) \
	  $(call layout,flow/$(TREE)/cts.tcl,$(TREE_DIR)/cts.log)

# Global and detailed routing, fill, extraction
route-$(TREE): $(TREE_DIR)/route.odb

$(TREE_DIR)/route.stamp: $(TREE_DIR)/cts.odb FORCE
	@scripts/stamp.sh $@ $(TREE_DIR)/cts.odb $(TREE_SDCS) $(TREE_FLOW) $(TREE_STAGE_TCL) flow/$(TREE)/route.tcl

$(TREE_DIR)/route.odb: $(TREE_DIR)/route.stamp
	STAGE_DIR=$(TREE_DIR) \
	  $(call layout,flow/$(TREE)/route.tcl,$(TREE_DIR)/route.log)

# Last hold and setup repair on the routed database
eco-$(TREE): $(TREE_DIR)/eco.odb

$(TREE_DIR)/eco.stamp: $(TREE_DIR)/route.odb FORCE
	@scripts/stamp.sh $@ $(TREE_DIR)/route.odb $(TREE_SDCS) $(TREE_FLOW) $(TREE_STAGE_TCL) $(ECO_TCL) flow/$(TREE)/eco.tcl

$(TREE_DIR)/eco.odb: $(TREE_DIR)/eco.stamp
	STAGE_DIR=$(TREE_DIR) \
	  $(call layout,flow/$(TREE)/eco.tcl,$(TREE_DIR)/eco.log)

# Final layout: the ECO's database and DEF, streamed to GDS with the cells'
# layouts; the SRAMs stay black boxes
final-$(TREE): $(TREE_DIR)/final.gds

$(TREE_DIR)/final.def: $(TREE_DIR)/eco.odb
	cp $(TREE_DIR)/eco.odb $(TREE_DIR)/final.odb
	cp $(TREE_DIR)/eco.def $@

$(TREE_DIR)/final.gds: $(TREE_DIR)/final.def scripts/stream_gds.py
	$(PYTHON) scripts/stream_gds.py --def $(TREE_DIR)/final.def --top $(TREE) \
	  --macros $(TREE_MACROS) --out $@ > $(TREE_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(TREE_DIR)/final_gds.log; exit 1; }
	tail -3 $(TREE_DIR)/final_gds.log

# Hand-off views of the final layout with its parasitics: the abstract, a
# timing view of each corner written in a session of its own, and latency.txt.
# The views carry the published latency, the clock pin transition that it was
# taken at and the port budgets as comments.
TREE_VIEWS   := $(TREE_DIR)/$(TREE).lef $(foreach corner,SS TT FF,$(TREE_DIR)/$(TREE)_$(corner).lib) \
                $(TREE_DIR)/latency.txt

views-$(TREE): $(TREE_VIEWS)

$(TREE_DIR)/views.stamp: $(TREE_DIR)/final.def FORCE
	@scripts/stamp.sh $@ $(TREE_DIR)/final.odb $(TREE_SDCS) $(TREE_FLOW) $(TREE_STAGE_TCL) flow/common/latency.tcl \
	  flow/common/parasitics.tcl flow/common/extract.tcl flow/$(TREE)/clock_pin.tcl flow/$(TREE)/views.tcl

$(TREE_VIEWS) &: $(TREE_DIR)/views.stamp
	printf "%-6s %8s %8s %8s %13s\n" corner min_ps max_ps mean_ps transition_ps > $(TREE_DIR)/latency.txt
	STAGE_DIR=$(TREE_DIR) CORNER=SS TIMING_VIEW=$(TREE_DIR)/$(TREE)_SS.lib ABSTRACT=$(TREE_DIR)/$(TREE).lef \
	  $(call layout,flow/$(TREE)/views.tcl,$(TREE_DIR)/views_SS.log)
	STAGE_DIR=$(TREE_DIR) CORNER=TT TIMING_VIEW=$(TREE_DIR)/$(TREE)_TT.lib \
	  $(call layout,flow/$(TREE)/views.tcl,$(TREE_DIR)/views_TT.log)
	STAGE_DIR=$(TREE_DIR) CORNER=FF TIMING_VIEW=$(TREE_DIR)/$(TREE)_FF.lib \
	  $(call layout,flow/$(TREE)/views.tcl,$(TREE_DIR)/views_FF.log)
	cat $(TREE_DIR)/latency.txt

# The whole partition from a clean checkout, and its sign-off
$(TREE): final-$(TREE) views-$(TREE)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the figures
signoff-$(TREE): $(TREE)
	signoff run signoff/$(TREE).toml -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TREE)

picture-route-$(TREE): $(TREE_DIR)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$(TREE_DIR)/final.def PICTURE=runs/$(TREE)_route.png \
	  $(OPENROAD) -exit -no_init -no_splash scripts/picture.tcl

picture-$(TREE): $(TREE_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TREE_DIR)/place.def PICTURE=runs/$(TREE)_place.png \
	  $(OPENROAD) -exit -no_init -no_splash scripts/picture.tcl

# ----------------------------------------------------------------------------
# nzega_chn
# ----------------------------------------------------------------------------
# The partitions enter as their views from build/split_tree, never as RTL.
TOP          := nzega_chn
TOP_DIR      := $(BUILD)/$(TOP)
TOP_MACROS   := fakeregfile_32x46 fakeregfile_64x64 fakeram7_64x28 fakeram7_256x32
TOP_RTL      := rtl/nzega_pkg.sv rtl/lib/clock_gate.sv rtl/lib/sync_2ff.sv rtl/lib/reset_sync.sv rtl/lib/tie_field.sv \
                rtl/lib/sram_64x28.sv rtl/lib/sram_256x32.sv rtl/lib/regfile_32x46.sv \
                rtl/lib/regfile_64x64.sv $(sort $(wildcard rtl/chn_*.sv)) rtl/nzega_chn.sv
TOP_RESETS   := dsp_rst_n hresetn
# The top is synthesized at 1.125 GHz, as the partition is. Synthesis at
# 1.2 GHz gave more and faster cells and took the top's cell power over its
# goal (run 64). Its layout is built in the 1.2 GHz grade.
TOP_SDC      := constraints/$(TOP)/func.sdc
TOP_SDCS     := $(TOP_SDC) constraints/$(TOP)/fast.sdc constraints/$(TOP)/functional.sdc
TOP_FLOW     := flow/common/platform.tcl flow/common/checks.tcl flow/common/spares.tcl flow/$(TOP)/settings.tcl flow/$(TOP)/scan.tcl \
                flow/$(TOP)/budgets.tcl flow/common/latency.tcl
TOP_VIEWS    := $(TREE_DIR)/$(TREE).lef $(TREE_DIR)/$(TREE)_SS.lib
TOP_ENV      := STAGE_DIR=$(TOP_DIR) NETLIST=$(TOP_DIR)/synth.v \
                TREE_LEF=$(TREE_DIR)/$(TREE).lef TREE_LIB=$(TREE_DIR)/$(TREE)_SS.lib

.PHONY: synth-$(TOP) floorplan-$(TOP) place-$(TOP) early-$(TOP) picture-$(TOP) check-bumps-$(TOP)

# Synthesis against the partition's SS view
synth-$(TOP): $(TOP_DIR)/synth.v

$(TOP_DIR)/synth.stamp: $(TOP_VIEWS) FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) $(TOP_SDCS) flow/$(TOP)/settings.tcl $(TOP_VIEWS) $(TOOL_SCRIPTS)

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	$(call synthesize,$(TOP),$(TOP_DIR)/synth,$(TOP_SDC),$(TOP_MACROS),$(TOP_RTL),$(TOP_RESETS),$(TREE_DIR)/$(TREE)_SS.lib,flow/$(TOP)/settings.tcl)
	cp $(TOP_DIR)/synth/synth.v $@
	$(PYTHON) scripts/cell_report.py $@ > $(TOP_DIR)/synth_cells.txt
	cat $(TOP_DIR)/synth_cells.txt

# Floorplan: die, partitions, spine SRAMs, output region, pins, grid, bumps
floorplan-$(TOP): $(TOP_DIR)/floorplan.odb

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/synth.v $(TOP_SDCS) $(TOP_FLOW) $(TOP_VIEWS) \
	  flow/$(TOP)/floorplan.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/power.tcl

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	mkdir -p $(TOP_DIR)
	$(TOP_ENV) $(call layout,flow/$(TOP)/floorplan.tcl,$(TOP_DIR)/floorplan.log)

# Placement: global and detailed placement, design repair, flow checks
place-$(TOP): $(TOP_DIR)/place.odb

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/floorplan.odb $(TOP_SDCS) $(TOP_FLOW) $(TOP_VIEWS) flow/$(TOP)/place.tcl

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(TOP_ENV) $(call layout,flow/$(TOP)/place.tcl,$(TOP_DIR)/place.log)

# Sign-off's early checks on the placed DEF
early-$(TOP): $(TOP_DIR)/place.odb
	signoff run signoff/$(TOP).toml -D build=$(BUILD) --early $(TOP_DIR)/place.def \
	  --out $(BUILD)/signoff/$(TOP).early

# The bump list that sign-off includes must be the one that the floorplan
# wrote when it placed the bumps
TOP_BUMPS ?= signoff/$(TOP)_bumps.toml

check-bumps-$(TOP): $(TOP_DIR)/floorplan.odb
	@cmp -s $(TOP_DIR)/bumps.toml $(TOP_BUMPS) \
	  || { echo "FAIL bumps: $(TOP_BUMPS) differs from $(TOP_DIR)/bumps.toml, which the floorplan wrote"; exit 1; }
	@echo "bumps: $(TOP_BUMPS) is the floorplan's list"

picture-$(TOP): $(TOP_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_DIR)/place.def IMAGE_FILE=runs/$(TOP)_place.png \
	  TREE_LEF=$(TREE_DIR)/$(TREE).lef $(OPENROAD) -exit -no_init -no_splash flow/$(TOP)/image.tcl

include flow/nzega_chn/top.mk
include handoff.mk

# ----------------------------------------------------------------------------
# Continuous integration share of the flow
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow:
	$(MAKE) place-$(TREE)
	$(MAKE) check-$(TREE)
	$(MAKE) equiv-$(TREE)
	$(MAKE) early-$(TREE)
	$(MAKE) place-$(TOP)
	$(MAKE) check-bumps-$(TOP)
	$(MAKE) early-$(TOP)

# ----------------------------------------------------------------------------
# Reference model, vectors and benches
# ----------------------------------------------------------------------------
.PHONY: vectors check-vectors check-model bench-split_tree bench-nzega_chn \
        mutants-split_tree mutants-nzega_chn check-docs ci

vectors:
	cd model && $(PYTHON) gen_tree_vectors.py && $(PYTHON) gen_top_vectors.py

# The committed vectors must be what the model writes today
check-vectors: vectors
	git diff --exit-code --stat -- tests/cases

check-model:
	cd model && $(PYTHON) check_bins.py
	cd model && ! $(PYTHON) check_bins.py --plan-shift > /dev/null
	cd model && $(PYTHON) plan_check.py

# Static patterns, because make looks for no implicit rule of a phony target
bench-split_tree bench-nzega_chn: bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/$*.bench

MUTANT_JOBS ?= 4

mutants-split_tree mutants-nzega_chn: mutants-%:
	signoff run signoff/$*.toml --only coverage,mutants -j $(MUTANT_JOBS) --out $(BUILD)/signoff/$*.mutants

check-docs:
	for file in README.rst doc/*.rst tools/README.rst runs/*.rst; do \
	  $(PYTHON) -m docutils --halt=warning $$file /dev/null || exit 1; done

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Three lanes share the machine's 15 cores: the partition's bench and
# mutants, the top's bench and mutants, and the layout flow with its early
# checks. Each lane keeps to its own share of threads.
TREE_MUTANT_JOBS ?= 3
TOP_MUTANT_JOBS  ?= 6

.PHONY: ci ci-tree ci-top signoff

ci:
	signoff lock
	$(MAKE) check-docs
	$(MAKE) check-model
	$(MAKE) check-vectors
	$(MAKE) -j 3 --output-sync=target ci-tree ci-top ci-flow

ci-tree:
	$(MAKE) bench-$(TREE)
	$(MAKE) mutants-$(TREE) MUTANT_JOBS=$(TREE_MUTANT_JOBS)

ci-top:
	$(MAKE) bench-$(TOP)
	$(MAKE) mutants-$(TOP) MUTANT_JOBS=$(TOP_MUTANT_JOBS)

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ----------------------------------------------------------------------------
# The top's layout is built while the partition's sign-off runs, since it
# needs only the partition's views; the top's sign-off then needs the
# partition's report.
signoff:
	$(MAKE) $(TREE)
	$(MAKE) -j 2 --output-sync=target signoff-$(TREE) $(TOP)
	$(MAKE) signoff-$(TOP)
	$(MAKE) check-own
	$(MAKE) margin-table

include checks.mk
include spares.mk
include waits.mk
include power.mk
include base.mk

# ----------------------------------------------------------------------------
# Spare groups marked on the placed layouts, for the floorplan document
# ----------------------------------------------------------------------------
CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: picture-spares
picture-spares: $(TREE_DIR)/place.odb $(TOP_DIR)/place.odb
	$(PYTHON) scripts/spare_picture.py --def $(TREE_DIR)/place.def --out doc/$(TREE)_spares.png \
	  --lef $(CELL_LEFS) $(TREE_MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef)
	$(PYTHON) scripts/spare_picture.py --def $(TOP_DIR)/place.def --out doc/$(TOP)_spares.png \
	  --width 360 --margin 20 \
	  --lef $(CELL_LEFS) $(TOP_MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef) $(TREE_DIR)/$(TREE).lef
