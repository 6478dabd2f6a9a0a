# ============================================================================
# power.mk
# Workload power estimate of a layout stage
# ============================================================================

STAGE               ?= cts
POWER_DATABASE      ?= $(TREE_DIR)/$(STAGE).odb
POWER_PARASITICS    ?= placement
POWER_WINDOW        ?= run
MAX_UNANNOTATED_PCT ?= 5
POWER_DIR           := $(BUILD)/power/$(TREE)_$(STAGE)
POWER_PERIOD         = $(shell $(PYTHON) -c "import json; print(json.load(open('designs/$(TREE).json'))['clocks'][0]['period_ns'])")
POWER_PLUSARGS       = +test=workload +period_ns=$(POWER_PERIOD)

.PHONY: power-estimate-$(TREE) check-power-bad

# ----------------------------------------------------------------------------
# Netlist and workload activity of the stage
# ----------------------------------------------------------------------------
# POWER_WINDOW=run averages over the whole workload run, as sign-off does.
# POWER_WINDOW=measure keeps the cycles over which the bench measures its
# link rate: the run is repeated from the window's start and from its end,
# and the second count is taken off the first.
$(POWER_DIR)/activity.saif: $(POWER_DATABASE) FORCE
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	DATABASE=$(POWER_DATABASE) NETLIST=$(POWER_DIR)/netlist.v \
	  $(call layout,scripts/write_netlist.tcl,$(POWER_DIR)/netlist.log)
	$(PYTHON) scripts/checks/sim_files.py --netlist $(POWER_DIR)/netlist.v \
	  --extra rtl/nzega_pkg.sv $(TREE_MODELS) tb/$(TREE)_tb.sv --out $(POWER_DIR)/files.f
	$(call simulate_activity,$(POWER_DIR)/files.f,$(TREE)_tb,$(POWER_DIR)/run.log,$(POWER_PLUSARGS),$(POWER_DIR)/run.saif,$(TREE)_tb.dut,0)
	@tail -1 $(POWER_DIR)/run.log | grep -q "^BENCH PASS" \
	  || { tail -5 $(POWER_DIR)/run.log; echo "FAIL power: the workload run on the netlist did not pass"; exit 1; }
	@grep "^link rate" $(POWER_DIR)/run.log
ifeq ($(POWER_WINDOW),measure)
	sed -n 's/^link rate .* over cycles \([0-9]*\) to \([0-9]*\)$$/\1 \2/p' $(POWER_DIR)/run.log \
	  | awk '{ printf "%d %d\n", $$1 * $(POWER_PERIOD) * 1000, ($$2 + 1) * $(POWER_PERIOD) * 1000 }' \
	  > $(POWER_DIR)/window.txt
	@test -s $(POWER_DIR)/window.txt || { echo "FAIL power: no link rate window in $(POWER_DIR)/run.log"; exit 1; }
	$(call simulate_activity,$(POWER_DIR)/files.f,$(TREE)_tb,$(POWER_DIR)/start.log,$(POWER_PLUSARGS),$(POWER_DIR)/start.saif,$(TREE)_tb.dut,$$(cut -d' ' -f1 $(POWER_DIR)/window.txt))
	$(call simulate_activity,$(POWER_DIR)/files.f,$(TREE)_tb,$(POWER_DIR)/end.log,$(POWER_PLUSARGS),$(POWER_DIR)/end.saif,$(TREE)_tb.dut,$$(cut -d' ' -f2 $(POWER_DIR)/window.txt))
	@for run in start end; do tail -1 $(POWER_DIR)/$$run.log | grep -q "^BENCH PASS" \
	  || { echo "FAIL power: the workload run for the window $$run did not pass"; exit 1; }; done
	$(PYTHON) scripts/pin_activity.py --saif $(POWER_DIR)/start.saif --after $(POWER_DIR)/end.saif \
	  --netlist $(POWER_DIR)/netlist.v --scope $(TREE)_tb/dut --out $@
else ifeq ($(POWER_WINDOW),run)
	$(PYTHON) scripts/pin_activity.py --saif $(POWER_DIR)/run.saif \
	  --netlist $(POWER_DIR)/netlist.v --scope $(TREE)_tb/dut --out $@
else
	@echo "FAIL power: POWER_WINDOW is run or measure, not $(POWER_WINDOW)"; exit 1
endif

# ----------------------------------------------------------------------------
# Power at SS from the stage's database, parasitics and activity
# ----------------------------------------------------------------------------
power-estimate-$(TREE): $(POWER_DIR)/activity.saif
	mkdir -p $(TREE_DIR)
	DESIGN=$(TREE) DATABASE=$(POWER_DATABASE) PARASITICS=$(POWER_PARASITICS) \
	  ACTIVITY=$(POWER_DIR)/activity.saif SCOPE=$(TREE)_tb/dut WINDOW="$(POWER_WINDOW) window" \
	  MAX_UNANNOTATED_PCT=$(MAX_UNANNOTATED_PCT) REPORT=$(TREE_DIR)/power_$(STAGE).txt \
	  INSTANCES=$(TREE_DIR)/power_$(STAGE)_instances.tsv \
	  $(call layout,flow/common/power_estimate.tcl,$(POWER_DIR)/power.log)
	@cat $(TREE_DIR)/power_$(STAGE).txt

# The estimate must stop when most pins have no activity: here it reads the
# simulator's own file, whose net names reach only the ports.
check-power-bad: $(POWER_DIR)/activity.saif
	! DESIGN=$(TREE) DATABASE=$(POWER_DATABASE) PARASITICS=$(POWER_PARASITICS) \
	  ACTIVITY=$(POWER_DIR)/run.saif SCOPE=$(TREE)_tb/dut WINDOW=none \
	  MAX_UNANNOTATED_PCT=$(MAX_UNANNOTATED_PCT) REPORT=$(POWER_DIR)/bad.txt INSTANCES=$(POWER_DIR)/bad.tsv \
	  $(call layout,flow/common/power_estimate.tcl,$(POWER_DIR)/bad.log) > /dev/null
	grep -h "FAIL power" $(POWER_DIR)/bad.log
	@echo "bad input power: an estimate on unannotated pins fails as it must"
