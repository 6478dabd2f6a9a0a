# ============================================================================
# power.mk
# Workload power estimate of a layout stage
# ============================================================================

STAGE               ?= cts
POWER_PARASITICS    ?= placement
MAX_UNANNOTATED_PCT ?= 5

# Database of the stage, unless POWER_DATABASE names another
power_database = $(or $(POWER_DATABASE),$(BUILD)/$(1)/$(STAGE).odb)
power_dir      = $(BUILD)/power/$(1)_$(STAGE)
power_period   = $(shell $(PYTHON) -c "import json; print(json.load(open('designs/$(1).json'))['clocks'][0]['period_ns'])")
power_plusargs = +test=workload +period_ns=$(call power_period,$(1))

# The window of each level is the one that its sign-off averages over: the
# partition's whole workload run, the top's measuring window.
power_window   = $(or $(POWER_WINDOW),$(if $(filter $(TOP),$(1)),measure,run))

# The top simulates with the partition's final netlist and is timed with
# its abstract and SS view, all from POWER_TREE_DIR.
POWER_TREE_DIR     ?= $(TREE_DIR)
power_models_$(TREE) = $(TREE_MODELS)
power_models_$(TOP)  = $(TOP_MODELS)
power_blocks_$(TOP)  = $(POWER_TREE_DIR)/$(TREE).v
power_views_$(TOP)   = $(POWER_TREE_DIR)/$(TREE).lef $(POWER_TREE_DIR)/$(TREE)_SS.lib

.PHONY: power-estimate-$(TREE) power-estimate-$(TOP) power-activity-$(TREE) power-activity-$(TOP) \
        check-power-bad

# ----------------------------------------------------------------------------
# Netlist and workload activity
# ----------------------------------------------------------------------------
# The measuring window is the one that the bench prints as the figures
# window_start_ns and window_end_ns, else the cycles over which it measures
# its link rate. The simulator can start counting at a time but not stop, so
# the run is repeated from the window's start and from its end, and the
# second count is taken off the first. The start takes the time step of the
# activity file, which is the finest precision of any source file. The power
# target sets POWER_WINDOW.
power-activity-$(TREE) power-activity-$(TOP): power-activity-%:
ifeq ($(filter run measure,$(POWER_WINDOW)),)
	@echo "FAIL power: POWER_WINDOW is run or measure, not $(POWER_WINDOW)"; exit 1
endif
	rm -rf $(call power_dir,$*) && mkdir -p $(call power_dir,$*) $(BUILD)/$*
	DATABASE=$(call power_database,$*) NETLIST=$(call power_dir,$*)/netlist.v \
	  $(call layout,scripts/write_netlist.tcl,$(call power_dir,$*)/netlist.log)
	$(PYTHON) scripts/checks/sim_files.py --netlist $(call power_dir,$*)/netlist.v $(power_blocks_$*) \
	  --extra rtl/nzega_pkg.sv $(power_models_$*) tb/$*_tb.sv --out $(call power_dir,$*)/files.f
	$(call simulate_activity,$(call power_dir,$*)/files.f,$*_tb,$(call power_dir,$*)/run.log,$(call power_plusargs,$*),$(call power_dir,$*)/run.saif,$*_tb.dut,0)
	@tail -1 $(call power_dir,$*)/run.log | grep -q "^BENCH PASS" \
	  || { tail -5 $(call power_dir,$*)/run.log; echo "FAIL power: the workload run on the netlist did not pass"; exit 1; }
ifeq ($(POWER_WINDOW),measure)
	{ head -20 $(call power_dir,$*)/run.saif; cat $(call power_dir,$*)/run.log; } | awk -v period=$(call power_period,$*) ' \
	  /^\(TIMESCALE [0-9]+ (fs|ps|ns)\)$$/ { tick = $$2 * ($$3 ~ /^ns/ ? 1000 : $$3 ~ /^fs/ ? 0.001 : 1) } \
	  /^FIGURE window_start_ns / { start = $$3 * 1000 } \
	  /^FIGURE window_end_ns / { end = $$3 * 1000 } \
	  /^link rate .* over cycles [0-9]+ to [0-9]+$$/ { rate_start = $$(NF - 2) * period * 1000; rate_end = ($$NF + 1) * period * 1000 } \
	  END { if (start == "" && rate_start != "") { start = rate_start; end = rate_end } \
	        if (tick != "" && start != "") printf "%d %d\n", start / tick, end / tick }' \
	  > $(call power_dir,$*)/window.txt
	@test -s $(call power_dir,$*)/window.txt \
	  || { echo "FAIL power: no measuring window or time scale in $(call power_dir,$*)/run.log"; exit 1; }
	@echo "measuring window, in the simulator's time steps: $$(cat $(call power_dir,$*)/window.txt)"
	$(call simulate_activity,$(call power_dir,$*)/files.f,$*_tb,$(call power_dir,$*)/start.log,$(call power_plusargs,$*),$(call power_dir,$*)/start.saif,$*_tb.dut,$$(cut -d' ' -f1 $(call power_dir,$*)/window.txt))
	$(call simulate_activity,$(call power_dir,$*)/files.f,$*_tb,$(call power_dir,$*)/end.log,$(call power_plusargs,$*),$(call power_dir,$*)/end.saif,$*_tb.dut,$$(cut -d' ' -f2 $(call power_dir,$*)/window.txt))
	@for run in start end; do tail -1 $(call power_dir,$*)/$$run.log | grep -q "^BENCH PASS" \
	  || { echo "FAIL power: the workload run from the window $$run did not pass"; exit 1; }; done
	$(PYTHON) scripts/pin_activity.py --saif $(call power_dir,$*)/start.saif --after $(call power_dir,$*)/end.saif \
	  --netlist $(call power_dir,$*)/netlist.v --scope $*_tb/dut --out $(call power_dir,$*)/activity.saif
else
	$(PYTHON) scripts/pin_activity.py --saif $(call power_dir,$*)/run.saif \
	  --netlist $(call power_dir,$*)/netlist.v --scope $*_tb/dut --out $(call power_dir,$*)/activity.saif
endif

# ----------------------------------------------------------------------------
# Power at SS
# ----------------------------------------------------------------------------
power-estimate-$(TREE) power-estimate-$(TOP): power-estimate-%:
	$(MAKE) --no-print-directory power-activity-$* POWER_WINDOW=$(call power_window,$*)
	DESIGN=$* DATABASE=$(call power_database,$*) PARASITICS=$(POWER_PARASITICS) \
	  ACTIVITY=$(call power_dir,$*)/activity.saif SCOPE=$*_tb/dut WINDOW="$(call power_window,$*) window" \
	  BLOCK_VIEWS="$(power_views_$*)" MAX_UNANNOTATED_PCT=$(MAX_UNANNOTATED_PCT) \
	  REPORT=$(BUILD)/$*/power_$(STAGE).txt INSTANCES=$(BUILD)/$*/power_$(STAGE)_instances.tsv \
	  $(call layout,flow/common/power_estimate.tcl,$(call power_dir,$*)/power.log)
	@cat $(BUILD)/$*/power_$(STAGE).txt

# The estimate must stop when most pins have no activity: here it reads the
# simulator's own file, whose net names reach only the ports.
check-power-bad: power-estimate-$(TREE)
	! DESIGN=$(TREE) DATABASE=$(call power_database,$(TREE)) PARASITICS=$(POWER_PARASITICS) \
	  ACTIVITY=$(call power_dir,$(TREE))/run.saif SCOPE=$(TREE)_tb/dut WINDOW=none \
	  MAX_UNANNOTATED_PCT=$(MAX_UNANNOTATED_PCT) REPORT=$(call power_dir,$(TREE))/bad.txt \
	  INSTANCES=$(call power_dir,$(TREE))/bad.tsv \
	  $(call layout,flow/common/power_estimate.tcl,$(call power_dir,$(TREE))/bad.log) > /dev/null
	grep -h "FAIL power" $(call power_dir,$(TREE))/bad.log
	@echo "bad input power: an estimate on unannotated pins fails as it must"
