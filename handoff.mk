# ============================================================================
# handoff.mk
# Hand-off views of both levels and their checks
# ============================================================================

HANDOFF_DIR  := $(BUILD)/handoff
CLOCK_REPORT ?= runs/clock_report.rst
BUDGETS      := doc/budgets.rst
CORNERS      := SS TT FF

# $(call nonempty,FILES): fails on the first file that is missing or empty
define nonempty
	@for file in $(1); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
endef

.PHONY: views-$(TOP) netlist-$(TREE) netlist-$(TOP) sdc-$(TREE) sdc-$(TOP) handoff handoff-$(TREE) \
        handoff-$(TOP) check-handoff check-handoff-bad

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
# One session per corner, each with the partition's view of that corner. The
# SS session also writes the abstract.
TOP_HANDOFF_VIEWS := $(TOP_DIR)/$(TOP).lef $(foreach corner,$(CORNERS),$(TOP_DIR)/$(TOP)_$(corner).lib) \
                     $(TOP_DIR)/latency.txt
TOP_VIEW_INPUTS   := $(TREE_DIR)/$(TREE).lef $(foreach corner,$(CORNERS),$(TREE_DIR)/$(TREE)_$(corner).lib)

views-$(TOP): $(TOP_HANDOFF_VIEWS)

$(TOP_DIR)/views.stamp: $(TOP_DIR)/final.def $(TOP_VIEW_INPUTS) FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/final.odb $(TOP_SDCS) $(TOP_VIEW_INPUTS) flow/common/platform.tcl \
	  flow/$(TOP)/settings.tcl flow/$(TOP)/views.tcl

$(TOP_HANDOFF_VIEWS) &: $(TOP_DIR)/views.stamp
	printf "%-6s %8s %8s %8s %8s %8s\n" corner min_ps max_ps mean_ps pin_min pin_max > $(TOP_DIR)/latency.txt
	$(TOP_ENV) CORNER=SS TIMING_VIEW=$(TOP_DIR)/$(TOP)_SS.lib ABSTRACT=$(TOP_DIR)/$(TOP).lef \
	  $(call layout,flow/$(TOP)/views.tcl,$(TOP_DIR)/views_SS.log)
	$(TOP_ENV) CORNER=TT TIMING_VIEW=$(TOP_DIR)/$(TOP)_TT.lib \
	  $(call layout,flow/$(TOP)/views.tcl,$(TOP_DIR)/views_TT.log)
	$(TOP_ENV) CORNER=FF TIMING_VIEW=$(TOP_DIR)/$(TOP)_FF.lib \
	  $(call layout,flow/$(TOP)/views.tcl,$(TOP_DIR)/views_FF.log)
	cat $(TOP_DIR)/latency.txt
	$(call nonempty,$(TOP_HANDOFF_VIEWS) $(foreach corner,$(CORNERS),$(TOP_DIR)/views_$(corner).spef))

# ----------------------------------------------------------------------------
# Netlists from the final databases
# ----------------------------------------------------------------------------
# The top's netlist holds the partitions as instances of a module that it
# does not define.
netlist-$(TREE): $(TREE_DIR)/$(TREE).v
netlist-$(TOP): $(TOP_DIR)/$(TOP).v

$(BUILD)/%/netlist.stamp: $(BUILD)/%/final.def FORCE
	@scripts/stamp.sh $@ $(BUILD)/$*/final.odb scripts/write_netlist.tcl

$(TREE_DIR)/$(TREE).v: $(TREE_DIR)/netlist.stamp
$(TOP_DIR)/$(TOP).v: $(TOP_DIR)/netlist.stamp

$(TREE_DIR)/$(TREE).v $(TOP_DIR)/$(TOP).v:
	DATABASE=$(@D)/final.odb NETLIST=$@ $(call layout,scripts/write_netlist.tcl,$(@D)/netlist.log)
	$(call nonempty,$@)

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------
# The constraints take each port delay's reference register, and at the top
# the chip offset, from the sign-off helper in the timing session, which a
# chip timer cannot repeat. Each mode and corner is written out of a session
# that reads the final DEF, the hand-off parasitics and the corner's
# libraries, with every figure resolved. These sessions run in the open
# timer that sign-off uses, because in the router's session the helper
# measures the mean arrival by other commands and picked another register.
# The parasitics handed off are sign-off's extraction once sign-off has run,
# else the layout's own, because a chip timer must see the slack that
# sign-off saw. The flow's extraction puts the top's mean clock arrival about
# 5 ps earlier, which moves the chip offset, and with it the top missed
# setup at SS by 5.9 ps under the resolved constraints (run 43).
handoff_spef  = $(or $(wildcard $(BUILD)/signoff/$(1)/parasitics/SS.spef),$(BUILD)/$(1)/views_SS.spef)

MODES        := func fast shift
RESOLVED_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode)_$(corner).sdc))
mode_of       = $(word 1,$(subst _, ,$(1)))
corner_of     = $(word 2,$(subst _, ,$(1)))
BLOCK_ENV     = BLOCK_LEF=$(TREE_DIR)/$(TREE).lef BLOCK_VIEW=$(TREE_DIR)/$(TREE)_$(1).lib

# $(call resolve_sdc,LEVEL,FOLDER,MODE,CORNER[,ENV])
define resolve_sdc
	mkdir -p $(2)/sdc
	LEVEL=$(1) MODE=$(3) CORNER=$(4) DEF=$(2)/final.def SPEF=$(call handoff_spef,$(1)) \
	  RESOLVED=$(2)/sdc/$(3)_$(4).sdc $(5) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS) scripts/resolve_sdc.tcl \
	  > $(2)/sdc/$(3)_$(4).log 2>&1 || { tail -20 $(2)/sdc/$(3)_$(4).log; exit 1; }
	grep -h "chip offset\|^resolve_sdc:" $(2)/sdc/$(3)_$(4).log
endef

sdc-$(TREE): $(addprefix $(TREE_DIR)/sdc/,$(RESOLVED_SDC))
sdc-$(TOP): $(addprefix $(TOP_DIR)/sdc/,$(RESOLVED_SDC))

$(TREE_DIR)/sdc.stamp: $(TREE_VIEWS) FORCE
	@scripts/stamp.sh $@ $(TREE_DIR)/final.def $(call handoff_spef,$(TREE)) $(MODES:%=constraints/$(TREE)/%.sdc) constraints/$(TREE)/functional.sdc \
	  flow/common/platform.tcl flow/$(TREE)/settings.tcl scripts/resolve_sdc.tcl

$(TOP_DIR)/sdc.stamp: $(TOP_HANDOFF_VIEWS) FORCE
	@scripts/stamp.sh $@ $(TOP_DIR)/final.def $(call handoff_spef,$(TOP)) $(MODES:%=constraints/$(TOP)/%.sdc) constraints/$(TOP)/functional.sdc \
	  $(TOP_VIEW_INPUTS) flow/common/platform.tcl flow/$(TOP)/settings.tcl scripts/resolve_sdc.tcl

$(addprefix $(TREE_DIR)/sdc/,$(RESOLVED_SDC)): $(TREE_DIR)/sdc/%.sdc: $(TREE_DIR)/sdc.stamp
	$(call resolve_sdc,$(TREE),$(TREE_DIR),$(call mode_of,$*),$(call corner_of,$*))

$(addprefix $(TOP_DIR)/sdc/,$(RESOLVED_SDC)): $(TOP_DIR)/sdc/%.sdc: $(TOP_DIR)/sdc.stamp
	$(call resolve_sdc,$(TOP),$(TOP_DIR),$(call mode_of,$*),$(call corner_of,$*),$(call BLOCK_ENV,$(call corner_of,$*)))

# ----------------------------------------------------------------------------
# Collection
# ----------------------------------------------------------------------------
# Every corner reads one extraction, because ASAP7 has one set of rules, so
# each level hands off one SPEF.
# $(call collect,LEVEL,FOLDER)
define collect
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(2)/latency.txt $(2)/$(1).v $(HANDOFF_DIR)/$(1)/
	cp $(foreach corner,$(CORNERS),$(2)/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp $(call handoff_spef,$(1)) $(HANDOFF_DIR)/$(1)/$(1).spef
	cp $(MODES:%=constraints/$(1)/%.sdc) constraints/$(1)/functional.sdc $(BUDGETS) $(HANDOFF_DIR)/$(1)/
	cp $(addprefix $(2)/sdc/,$(RESOLVED_SDC)) $(HANDOFF_DIR)/$(1)/
	$(call nonempty,$(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef latency.txt $(1).v \
	  $(foreach corner,$(CORNERS),$(1)_$(corner).lib) $(1).spef $(MODES:%=%.sdc) functional.sdc $(notdir $(BUDGETS)) \
	  $(RESOLVED_SDC)))
	ls -l $(HANDOFF_DIR)/$(1)
endef

handoff-$(TREE): final-$(TREE) views-$(TREE) netlist-$(TREE) sdc-$(TREE)
	$(call collect,$(TREE),$(TREE_DIR))

# The clock report comes from the flat timing of both levels and is
# committed in runs/. It is collected last, so that a missing report leaves
# the other views in place and still fails the hand-off.
handoff-$(TOP): final-$(TOP) views-$(TOP) netlist-$(TOP) sdc-$(TOP)
	$(call collect,$(TOP),$(TOP_DIR))
	@test -s $(CLOCK_REPORT) || { echo "handoff: the clock report $(CLOCK_REPORT) is missing or empty"; exit 1; }
	cp $(CLOCK_REPORT) $(HANDOFF_DIR)/$(TOP)/

handoff: handoff-$(TREE) handoff-$(TOP)

# ----------------------------------------------------------------------------
# Checks of the handed-off views
# ----------------------------------------------------------------------------
# Each prints a PASS or FAIL line and stops make on a failure or when it
# cannot run.
VIEW_CHECKS := $(HANDOFF_DIR)/checks

# $(call check_view_timing,LEVEL,FOLDER,CORNER,VIEW,OUT[,ENV]): the level's
# layout against the view of CORNER, port by port, in one shell command
define check_view_timing
	( LEVEL=$(1) CORNER=$(3) SIDE=layout STAGE_DIR=$(2) TABLE=$(5)/$(1)_$(3).txt $(6) \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_timing_view.tcl \
	  > $(5)/$(1)_$(3)_layout.log 2>&1 || { tail -5 $(5)/$(1)_$(3)_layout.log; exit 1; }; \
	  LEVEL=$(1) CORNER=$(3) SIDE=view VIEW=$(4) NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v TABLE=$(5)/$(1)_$(3).txt \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_timing_view.tcl \
	  > $(5)/$(1)_$(3)_view.log 2>&1; status=$$?; \
	  grep -h "^PASS\|^FAIL" $(5)/$(1)_$(3)_view.log \
	    || echo "FAIL timing view $(1) $(3): no verdict, see $(5)/$(1)_$(3)_view.log"; \
	  exit $$status )
endef

# $(call check_netlist,LEVEL,NETLIST,SPEF,BLOCK VIEWS,OUT,LABEL[,SDC FOLDER]):
# the netlist linked, its parasitics annotated and its constraints read. BLOCK
# VIEWS are the partition's abstract and timing view.
define check_netlist
	( LEVEL=$(1) CORNER=SS NETLIST=$(2) SPEF=$(3) BLOCK_LEF="$(filter %.lef,$(4))" BLOCK_VIEW="$(filter %.lib,$(4))" \
	  LABEL="$(6)" SDC_DIR=$(or $(7),$(HANDOFF_DIR)/$(1)) \
	  REPORT=$(5)/$(1)_annotation.txt \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_netlist.tcl \
	  > $(5)/$(1)_netlist.log 2>&1; status=$$?; \
	  grep -h "^PASS\|^FAIL" $(5)/$(1)_netlist.log \
	    || echo "FAIL $(6): no verdict, see $(5)/$(1)_netlist.log"; \
	  exit $$status )
endef

# $(call check_sdc_source,LEVEL,MODE,CORNER,OUT[,ENV]): figures of the source
# constraints on the hand-off netlist and parasitics, as sign-off reads them
define check_sdc_source
	LEVEL=$(1) MODE=$(2) CORNER=$(3) SIDE=source NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef TABLE=$(4)/sdc_$(1)_$(2)_$(3).txt $(5) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_sdc.tcl \
	  > $(4)/sdc_$(1)_$(2)_$(3)_source.log 2>&1 || { tail -5 $(4)/sdc_$(1)_$(2)_$(3)_source.log; exit 1; }
endef

# $(call check_sdc_resolved,LEVEL,MODE,CORNER,OUT,RESOLVED,LOG NAME[,ENV]):
# the resolved constraints in the same session without the helper, against
# the figures of the source constraints
define check_sdc_resolved
	( LEVEL=$(1) MODE=$(2) CORNER=$(3) SIDE=resolved NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef TABLE=$(4)/sdc_$(1)_$(2)_$(3).txt RESOLVED=$(5) $(7) \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_sdc.tcl \
	  > $(4)/$(6).log 2>&1; status=$$?; \
	  grep -h "^PASS\|^FAIL" $(4)/$(6).log \
	    || echo "FAIL resolved constraints $(1) $(2) $(3): no verdict, see $(4)/$(6).log"; \
	  exit $$status )
endef

VIEW_CHECKS  := $(HANDOFF_DIR)/checks
TREE_HANDOFF := $(HANDOFF_DIR)/$(TREE)
TOP_HANDOFF  := $(HANDOFF_DIR)/$(TOP)
TOP_CHECK_ENV = TREE_LEF=$(TREE_HANDOFF)/$(TREE).lef TREE_VIEW=$(TREE_HANDOFF)/$(TREE)_$(1).lib
TOP_SDC_ENV   = BLOCK_LEF=$(TREE_HANDOFF)/$(TREE).lef BLOCK_VIEW=$(TREE_HANDOFF)/$(TREE)_$(1).lib

SDC_CHECKS     := $(foreach level,$(TREE) $(TOP),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS), \
                    check-sdc-$(level)-$(mode)-$(corner))))
HANDOFF_CHECKS := $(foreach level,$(TREE) $(TOP),check-files-$(level) check-netlist-$(level) \
                    $(foreach corner,$(CORNERS),check-view-$(level)-$(corner))) $(SDC_CHECKS)

.PHONY: $(HANDOFF_CHECKS)

check-handoff: $(HANDOFF_CHECKS)

$(VIEW_CHECKS):
	mkdir -p $@

check-files-$(TREE): | $(VIEW_CHECKS)
	$(PYTHON) scripts/check_views.py --level $(TREE) --folder $(TREE_HANDOFF) --def $(TREE_DIR)/final.def

check-files-$(TOP): | $(VIEW_CHECKS)
	$(PYTHON) scripts/check_views.py --level $(TOP) --folder $(TOP_HANDOFF) --def $(TOP_DIR)/final.def \
	  --block $(TREE) --instances 4 --extra $(notdir $(CLOCK_REPORT))

$(foreach corner,$(CORNERS),check-view-$(TREE)-$(corner)): check-view-$(TREE)-%: | $(VIEW_CHECKS)
	$(call check_view_timing,$(TREE),$(TREE_DIR),$*,$(TREE_HANDOFF)/$(TREE)_$*.lib,$(VIEW_CHECKS))

$(foreach corner,$(CORNERS),check-view-$(TOP)-$(corner)): check-view-$(TOP)-%: | $(VIEW_CHECKS)
	$(call check_view_timing,$(TOP),$(TOP_DIR),$*,$(TOP_HANDOFF)/$(TOP)_$*.lib,$(VIEW_CHECKS),$(call TOP_CHECK_ENV,$*))

check-netlist-$(TREE): | $(VIEW_CHECKS)
	$(call check_netlist,$(TREE),$(TREE_HANDOFF)/$(TREE).v,$(TREE_HANDOFF)/$(TREE).spef,,$(VIEW_CHECKS),netlist $(TREE))

check-netlist-$(TOP): | $(VIEW_CHECKS)
	$(call check_netlist,$(TOP),$(TOP_HANDOFF)/$(TOP).v,$(TOP_HANDOFF)/$(TOP).spef,$(TREE_HANDOFF)/$(TREE).lef $(TREE_HANDOFF)/$(TREE)_SS.lib,$(VIEW_CHECKS),netlist $(TOP))

$(filter check-sdc-$(TREE)-%,$(SDC_CHECKS)): check-sdc-$(TREE)-%: | $(VIEW_CHECKS)
	$(call check_sdc_source,$(TREE),$(call mode_of,$(subst -,_,$*)),$(call corner_of,$(subst -,_,$*)),$(VIEW_CHECKS))
	$(call check_sdc_resolved,$(TREE),$(call mode_of,$(subst -,_,$*)),$(call corner_of,$(subst -,_,$*)),$(VIEW_CHECKS),$(TREE_HANDOFF)/$(subst -,_,$*).sdc,sdc_$(TREE)_$(subst -,_,$*)_resolved)

$(filter check-sdc-$(TOP)-%,$(SDC_CHECKS)): check-sdc-$(TOP)-%: | $(VIEW_CHECKS)
	$(call check_sdc_source,$(TOP),$(call mode_of,$(subst -,_,$*)),$(call corner_of,$(subst -,_,$*)),$(VIEW_CHECKS),$(call TOP_SDC_ENV,$(call corner_of,$(subst -,_,$*))))
	$(call check_sdc_resolved,$(TOP),$(call mode_of,$(subst -,_,$*)),$(call corner_of,$(subst -,_,$*)),$(VIEW_CHECKS),$(TOP_HANDOFF)/$(subst -,_,$*).sdc,sdc_$(TOP)_$(subst -,_,$*)_resolved,$(call TOP_SDC_ENV,$(call corner_of,$(subst -,_,$*))))

# Each check once on a faulty input, which it must fail
BAD_VIEWS := $(VIEW_CHECKS)/bad

check-handoff-bad:
	@rm -rf $(BAD_VIEWS) && mkdir -p $(BAD_VIEWS)
	sed '/^  PIN link_valid$$/,/^  END link_valid$$/d' $(TREE_HANDOFF)/$(TREE).lef > $(BAD_VIEWS)/$(TREE).lef
	grep -q "PIN link_valid" $(TREE_HANDOFF)/$(TREE).lef && ! grep -q "PIN link_valid" $(BAD_VIEWS)/$(TREE).lef
	! $(PYTHON) scripts/check_views.py --level $(TREE) --folder $(BAD_VIEWS) --def $(TREE_DIR)/final.def --only lef
	@echo "bad input abstract without link_valid: fails as it must"
	cp $(TREE_HANDOFF)/$(TREE).gds $(BAD_VIEWS)/$(TOP).gds
	! $(PYTHON) scripts/check_views.py --level $(TOP) --folder $(BAD_VIEWS) --def $(TOP_DIR)/final.def --only gds \
	  --block $(TREE) --instances 4
	@echo "bad input partition GDS in place of the top's: fails as it must"
	! $(call check_view_timing,$(TREE),$(TREE_DIR),SS,$(TREE_HANDOFF)/$(TREE)_FF.lib,$(BAD_VIEWS))
	@echo "bad input FF view against the SS layout: fails as it must"
	awk '/^\*D_NET/ { count++; skip = count <= 100 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(TREE_HANDOFF)/$(TREE).spef > $(BAD_VIEWS)/$(TREE).spef
	! $(call check_netlist,$(TREE),$(TREE_HANDOFF)/$(TREE).v,$(BAD_VIEWS)/$(TREE).spef,,$(BAD_VIEWS),bad parasitics $(TREE))
	@echo "bad input parasitics without their first 100 nets: fails as it must"
	! $(call check_netlist,$(TOP),$(TOP_HANDOFF)/$(TOP).v,$(TOP_HANDOFF)/$(TOP).spef,,$(BAD_VIEWS),bad link $(TOP))
	@echo "bad input top netlist without the partition's view: fails as it must"
	cp $(TREE_HANDOFF)/func.sdc $(TREE_HANDOFF)/fast.sdc $(TREE_HANDOFF)/functional.sdc $(BAD_VIEWS)/
	echo "set_input_delay 100 -clock no_such_clock [get_ports ant_valid]" > $(BAD_VIEWS)/shift.sdc
	! $(call check_netlist,$(TREE),$(TREE_HANDOFF)/$(TREE).v,$(TREE_HANDOFF)/$(TREE).spef,,$(BAD_VIEWS),bad constraints $(TREE),$(BAD_VIEWS))
	@echo "bad input shift constraints on a clock that does not exist: fails as it must"
	grep -v "^FF " $(TREE_HANDOFF)/latency.txt > $(BAD_VIEWS)/latency.txt
	! $(PYTHON) scripts/check_views.py --level $(TREE) --folder $(BAD_VIEWS) --def $(TREE_DIR)/final.def --only latency
	@echo "bad input latency without its FF row: fails as it must"
	! $(PYTHON) scripts/check_views.py --level $(TREE) --folder $(BAD_VIEWS) --def $(TREE_DIR)/final.def --only files
	@echo "bad input folder without the timing views and netlist: fails as it must"
	$(call check_sdc_source,$(TOP),func,SS,$(BAD_VIEWS),$(call TOP_SDC_ENV,SS))
	awk '/^set_input_delay / && / -max / && index($$0, "[get_ports {ant0_valid}]") { $$2 = sprintf("%.4f", $$2 - 5); changed++ } \
	  { print } END { exit !changed }' $(TOP_HANDOFF)/func_SS.sdc > $(BAD_VIEWS)/func_SS_budget.sdc
	! $(call check_sdc_resolved,$(TOP),func,SS,$(BAD_VIEWS),$(BAD_VIEWS)/func_SS_budget.sdc,sdc_budget,$(call TOP_SDC_ENV,SS))
	@echo "bad input resolved constraints with the ant0_valid budget 5 ps short: fails as it must"
	sed 's/^set_clock_uncertainty -setup 75.0000 hclk$$/set_clock_uncertainty -setup 70.0000 hclk/' \
	  $(TOP_HANDOFF)/func_SS.sdc > $(BAD_VIEWS)/func_SS_uncertainty.sdc
	! cmp -s $(TOP_HANDOFF)/func_SS.sdc $(BAD_VIEWS)/func_SS_uncertainty.sdc
	! $(call check_sdc_resolved,$(TOP),func,SS,$(BAD_VIEWS),$(BAD_VIEWS)/func_SS_uncertainty.sdc,sdc_uncertainty,$(call TOP_SDC_ENV,SS))
	@echo "bad input resolved constraints with the hclk setup uncertainty at 70 ps: fails as it must"
	sed '0,/\[get_ports {hsel}\]/ s/\[get_ports {hsel}\]/[get_ports {hselect}]/' \
	  $(TOP_HANDOFF)/func_SS.sdc > $(BAD_VIEWS)/func_SS_unknown.sdc
	! cmp -s $(TOP_HANDOFF)/func_SS.sdc $(BAD_VIEWS)/func_SS_unknown.sdc
	! $(call check_sdc_resolved,$(TOP),func,SS,$(BAD_VIEWS),$(BAD_VIEWS)/func_SS_unknown.sdc,sdc_unknown,$(call TOP_SDC_ENV,SS))
	@echo "bad input resolved constraints naming a port that does not exist: fails as it must"
	awk '!done && /^set_output_delay 1100.0000 / { print "set ahb_budget 1100.0000"; \
	  sub(/^set_output_delay 1100.0000 /, "set_output_delay $$ahb_budget "); done = 1 } \
	  { print } END { exit !done }' $(TOP_HANDOFF)/func_SS.sdc > $(BAD_VIEWS)/func_SS_variable.sdc
	! $(call check_sdc_resolved,$(TOP),func,SS,$(BAD_VIEWS),$(BAD_VIEWS)/func_SS_variable.sdc,sdc_variable,$(call TOP_SDC_ENV,SS))
	@echo "bad input resolved constraints that keep one budget in a variable: fails as it must"
	! $(call check_sdc_resolved,$(TOP),func,SS,$(BAD_VIEWS),$(TOP_HANDOFF)/func.sdc,sdc_helper,$(call TOP_SDC_ENV,SS))
	@echo "bad input source constraints, which call the helper, in place of the resolved ones: fails as it must"
	! $(call check_sdc_resolved,$(TOP),func,SS,$(BAD_VIEWS),$(BAD_VIEWS)/func_SS.sdc,sdc_missing,$(call TOP_SDC_ENV,SS))
	@echo "bad input resolved constraints missing: fails as it must"
