# ============================================================================
# top.mk
# nzega_chn clock tree, routing, final layout and sign-off
# ============================================================================

# The stages below follow place-nzega_chn of the Makefile and read the
# partition's final views: abstract, SS and FF timing, latency and GDS.
TOP_STAGE_TCL := flow/$(TOP)/settings.tcl flow/$(TOP)/corners.tcl flow/common/latency.tcl flow/$(TOP)/clock_report.tcl \
                 flow/common/checks.tcl flow/$(TOP)/budgets.tcl
TOP_TREE_VIEWS := $(TREE_DIR)/$(TREE).lef $(foreach corner,SS FF,$(TREE_DIR)/$(TREE)_$(corner).lib) \
                  $(TREE_DIR)/latency.txt
TOP_BLACK_BOXES := $(TOP_MACROS) $(TREE_MACROS)
TOP_SIGNOFF_JOBS ?= 4

.PHONY: cts-$(TOP) route-$(TOP) eco-$(TOP) final-$(TOP) signoff-$(TOP) picture-route-$(TOP) $(TOP)

# Clock trunk, spine tree, balance to the partition's latency, repair at SS
# and FF
cts-$(TOP): $(TOP_DIR)/cts.odb

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/place.odb $(TOP_SDCS) $(TOP_STAGE_TCL) $(TOP_TREE_VIEWS) flow/$(TOP)/cts.tcl

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(TOP_ENV) $(call layout,flow/$(TOP)/cts.tcl,$(TOP_DIR)/cts.log)

# Global route, repair, detailed route, fill, extraction
route-$(TOP): $(TOP_DIR)/route.odb

$(TOP_DIR)/route.stamp: $(TOP_DIR)/cts.odb FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/cts.odb $(TOP_SDCS) $(TOP_STAGE_TCL) $(TOP_TREE_VIEWS) flow/$(TOP)/route.tcl

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	$(TOP_ENV) $(call layout,flow/$(TOP)/route.tcl,$(TOP_DIR)/route.log)

# Repair of what the extracted layout still misses
eco-$(TOP): $(TOP_DIR)/eco.odb

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.odb FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/route.odb $(TOP_SDCS) $(TOP_STAGE_TCL) $(TOP_TREE_VIEWS) $(ECO_TCL) flow/$(TOP)/eco.tcl

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	$(TOP_ENV) $(call layout,flow/$(TOP)/eco.tcl,$(TOP_DIR)/eco.log)

# Final database and DEF, and the GDS with the partition's layout in its four
# places; the SRAMs stay black boxes
final-$(TOP): $(TOP_DIR)/final.gds

$(TOP_DIR)/final.stamp: $(TOP_DIR)/eco.odb FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/eco.odb flow/$(TOP)/final.tcl

$(TOP_DIR)/final.def: $(TOP_DIR)/final.stamp
	$(TOP_ENV) $(call layout,flow/$(TOP)/final.tcl,$(TOP_DIR)/final.log)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TREE_DIR)/final.gds flow/$(TOP)/gds.py
	$(PYTHON) flow/$(TOP)/gds.py --def $(TOP_DIR)/final.def --top $(TOP) \
	  --block $(TREE) $(TREE_DIR)/$(TREE).lef $(TREE_DIR)/final.gds \
	  --macros $(TOP_BLACK_BOXES) --out $@ > $(TOP_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/final_gds.log; exit 1; }
	tail -2 $(TOP_DIR)/final_gds.log

picture-route-$(TOP): $(TOP_DIR)/final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_DIR)/final.def IMAGE_FILE=runs/$(TOP)_route.png RESOLUTION=0.3 \
	  TREE_LEF=$(TREE_DIR)/$(TREE).lef $(OPENROAD) -exit -no_init -no_splash flow/$(TOP)/image.tcl

# Whole top from a clean checkout, after the partition
$(TOP): $(TREE)
	$(MAKE) final-$(TOP)

signoff-$(TOP): $(TOP)
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP)
