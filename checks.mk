# ============================================================================
# checks.mk
# Own checks of the targets that sign-off does not measure
# ============================================================================

CHECKS        := scripts/checks
comma         := ,
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_THREADS ?= 2

TREE_MODELS   := rtl/macros/fakeram7_64x256.sv
TOP_MODELS    := $(sort $(wildcard rtl/macros/*.sv))
CELL_MODELS   := tb/cells/ICGx1_ASAP7_75t_R.v $(wildcard tests/checks/cells/*.v)

# The routed netlist and database of a level once they exist, else the placed.
# A routed level without a netlist of its own gets one written from its DEF.
level_netlist  = $(or $(wildcard $(BUILD)/$(1)/final.v),$(if $(wildcard $(BUILD)/$(1)/final.def),$(CHECKS_DIR)/netlist/$(1)_final.v),$(BUILD)/$(1)/place.v)
level_database = $(firstword $(wildcard $(BUILD)/$(1)/final.def) $(BUILD)/$(1)/place.def)
level_lefs     = $(if $(filter $(TOP),$(1)),$(TREE_DIR)/$(TREE).lef $(TOP_MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef),$(TREE_MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef))

$(CHECKS_DIR)/netlist/%_final.v: $(BUILD)/%/final.def
	mkdir -p $(dir $@)
	DEF=$< NETLIST=$@ LEFS="$(call level_lefs,$*)" $(LAYOUT) -exit -no_init -no_splash \
	  -threads $(CHECK_THREADS) $(CHECKS)/def_netlist.tcl > $(CHECKS_DIR)/netlist/$*_final.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/netlist/$*_final.log; exit 1; }

.PHONY: power-table check-own check-bad-inputs check-scan-$(TREE) check-scan-$(TOP) \
        check-xstate-$(TREE) check-xstate-$(TOP) check-flat check-clocks \
        check-targets-$(TREE) check-targets-$(TOP) check-latency check-request check-bad-request clock-report check-bad-clocks \
        derive-budgets check-bad-budgets check-bad-budget-verdict

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
# $(call check_bench,FOLDER,BENCH TOP,LABEL): passes only on the bench's PASS line
define check_bench
	@$(if $(value simulate),true,echo "FAIL $(3): cannot run, tools/tools.mk defines no simulate command"; exit 1)
	$(call simulate,$(1)/files.f,$(2),$(1)/sim.log) || true
	@grep -h "^PASS\|FAIL\|XSTATE unknown" $(1)/sim.log | head -12 | sed "s|^|$(3): |" || true
	@grep -q "^PASS" $(1)/sim.log || { echo "FAIL $(3): no PASS line in $(1)/sim.log"; exit 1; }
endef

# $(call expect_bench_fail,FOLDER,BENCH TOP,LABEL): the bad case must fail
define expect_bench_fail
	@$(if $(value simulate),true,echo "FAIL $(3): cannot run, tools/tools.mk defines no simulate command"; exit 1)
	$(call simulate,$(1)/files.f,$(2),$(1)/sim.log) || true
	@grep -h "^PASS\|FAIL" $(1)/sim.log | head -4 | sed "s|^|$(3): |" || true
	@! grep -q "^PASS" $(1)/sim.log && grep -q "FAIL" $(1)/sim.log \
	  && echo "bad input $(3): fails as it must" \
	  || { echo "FAIL bad input $(3): the check did not fail"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
check-scan-$(TREE): $(call level_netlist,$(TREE))
	$(PYTHON) $(CHECKS)/scan_shift.py prepare --netlist $(call level_netlist,$(TREE)) --models $(TREE_MODELS) \
	  --top $(TREE) --out $(CHECKS_DIR)/scan/$(TREE)
	$(call simulate,$(CHECKS_DIR)/scan/$(TREE)/files.f,scan_shift_tb,$(CHECKS_DIR)/scan/$(TREE)/sim.log) || true
	$(PYTHON) $(CHECKS)/scan_shift.py judge --out $(CHECKS_DIR)/scan/$(TREE) --log $(CHECKS_DIR)/scan/$(TREE)/sim.log \
	  --label "$(TREE) $(notdir $(call level_netlist,$(TREE)))"

# The top's chains run through one chain of each partition, which is traced
# in the partition's own netlist.
check-scan-$(TOP): $(call level_netlist,$(TOP)) $(call level_netlist,$(TREE))
	$(PYTHON) $(CHECKS)/scan_shift.py prepare --netlist $(call level_netlist,$(TOP)) \
	  --block $(call level_netlist,$(TREE)) --models $(TOP_MODELS) --top $(TOP) --out $(CHECKS_DIR)/scan/$(TOP)
	$(call simulate,$(CHECKS_DIR)/scan/$(TOP)/files.f,scan_shift_tb,$(CHECKS_DIR)/scan/$(TOP)/sim.log) || true
	$(PYTHON) $(CHECKS)/scan_shift.py judge --out $(CHECKS_DIR)/scan/$(TOP) --log $(CHECKS_DIR)/scan/$(TOP)/sim.log \
	  --label "$(TOP) $(notdir $(call level_netlist,$(TOP)))"

# ----------------------------------------------------------------------------
# Known control outputs after reset, on the RTL and on the netlist
# ----------------------------------------------------------------------------
check-xstate-$(TREE): $(call level_netlist,$(TREE))
	$(PYTHON) $(CHECKS)/sim_files.py --design designs/$(TREE).json \
	  --extra $(TREE_MODELS) $(CELL_MODELS) tests/checks/xstate_$(TREE)_tb.sv --out $(CHECKS_DIR)/xstate/$(TREE)_rtl/files.f
	$(call check_bench,$(CHECKS_DIR)/xstate/$(TREE)_rtl,xstate_$(TREE)_tb,xstate $(TREE) RTL)
	$(PYTHON) $(CHECKS)/sim_files.py --netlist $(call level_netlist,$(TREE)) \
	  --extra $(TREE_MODELS) tests/checks/xstate_$(TREE)_tb.sv --out $(CHECKS_DIR)/xstate/$(TREE)_netlist/files.f
	$(call check_bench,$(CHECKS_DIR)/xstate/$(TREE)_netlist,xstate_$(TREE)_tb,xstate $(TREE) $(notdir $(call level_netlist,$(TREE))))

check-xstate-$(TOP): $(call level_netlist,$(TOP)) $(call level_netlist,$(TREE))
	$(PYTHON) $(CHECKS)/sim_files.py --design designs/$(TOP).json \
	  --extra $(TOP_MODELS) $(CELL_MODELS) tests/checks/xstate_$(TOP)_tb.sv --out $(CHECKS_DIR)/xstate/$(TOP)_rtl/files.f
	$(call check_bench,$(CHECKS_DIR)/xstate/$(TOP)_rtl,xstate_$(TOP)_tb,xstate $(TOP) RTL)
	$(PYTHON) $(CHECKS)/sim_files.py --netlist $(call level_netlist,$(TOP)) $(call level_netlist,$(TREE)) \
	  --extra $(TOP_MODELS) tests/checks/xstate_$(TOP)_tb.sv --out $(CHECKS_DIR)/xstate/$(TOP)_netlist/files.f
	$(call check_bench,$(CHECKS_DIR)/xstate/$(TOP)_netlist,xstate_$(TOP)_tb,xstate $(TOP) $(notdir $(call level_netlist,$(TOP))))

# ----------------------------------------------------------------------------
# Flat timing and the clock report, on the routed levels
# ----------------------------------------------------------------------------
# The routed netlist of each level, and the parasitics that sign-off writes
# for it, else those of the layout's own last extraction. CORNER in a path
# stands for SS or FF.
SIGNOFF_SPEF       = $(BUILD)/signoff/$(1)/parasitics/CORNER.spef
FLAT_TOP_NETLIST  ?= $(call level_netlist,$(TOP))
FLAT_TREE_NETLIST ?= $(call level_netlist,$(TREE))
FLAT_TOP_SPEF     ?= $(if $(wildcard $(BUILD)/signoff/$(TOP)/parasitics/SS.spef),$(call SIGNOFF_SPEF,$(TOP)),$(TOP_DIR)/eco.spef)
FLAT_TREE_SPEF    ?= $(if $(wildcard $(BUILD)/signoff/$(TREE)/parasitics/SS.spef),$(call SIGNOFF_SPEF,$(TREE)),$(TREE_DIR)/views_CORNER.spef)
FLAT_DIR          ?= $(CHECKS_DIR)/flat
TREE_VIEW         ?= $(TREE_DIR)/$(TREE)_CORNER.lib
LATENCY_FILE      ?= $(TREE_DIR)/latency.txt
FLAT_MACRO_SDC    ?= constraints/$(TOP)/flat_macros.sdc
FLAT_RUNS         := func_SS func_FF fast_SS fast_FF shift_SS shift_FF
CLOCK_RUNS        := func_SS func_TT func_FF shift_SS shift_FF
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) TREE_NETLIST=$(FLAT_TREE_NETLIST) \
           TOP_SPEF=$(FLAT_TOP_SPEF) TREE_SPEF=$(FLAT_TREE_SPEF) REPORT_DIR=$(FLAT_DIR) \
           FLAT_MACRO_SDC=$(FLAT_MACRO_SDC)
FLAT_SESSION = $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS)

check-flat: $(FLAT_TOP_NETLIST) $(FLAT_TREE_NETLIST)
	@mkdir -p $(FLAT_DIR)
	@status=0; rm -f $(FLAT_DIR)/flat_timing.txt; \
	for run in $(FLAT_RUNS); do \
	  MODE=$${run%_*} CORNER=$${run#*_} $(FLAT_ENV) $(FLAT_SESSION) -log $(FLAT_DIR)/$$run.log \
	    $(CHECKS)/flat_timing.tcl > $(FLAT_DIR)/$$run.out 2>&1; \
	  grep -h "^PASS\|^FAIL" $(FLAT_DIR)/$$run.out \
	    || echo "FAIL flat $${run%_*} $${run#*_}: no verdict, see $(FLAT_DIR)/$$run.out"; \
	  grep -q "^PASS" $(FLAT_DIR)/$$run.out || status=1; \
	  cat $(FLAT_DIR)/$$run.excerpt.txt >> $(FLAT_DIR)/flat_timing.txt 2>/dev/null; \
	done; exit $$status

# One session for each mode and corner writes a section, and the sections
# are joined into the report, which fails on any miss or missing figure.
# Mode func is also timed at TT, where the partition publishes a latency too.
check-clocks: $(FLAT_TOP_NETLIST) $(FLAT_TREE_NETLIST)
	@mkdir -p $(FLAT_DIR)
	@status=0; section=2; \
	for run in $(CLOCK_RUNS); do \
	  rm -f $(FLAT_DIR)/clocks_$$run.rst; \
	  MODE=$${run%_*} CORNER=$${run#*_} SECTION=$$section TREE_VIEW=$(TREE_VIEW) LATENCY_FILE=$(LATENCY_FILE) \
	    $(FLAT_ENV) $(FLAT_SESSION) -log $(FLAT_DIR)/clocks_$$run.log $(CHECKS)/clock_report.tcl \
	    > $(FLAT_DIR)/clocks_$$run.out 2>&1 || status=1; \
	  grep -h "^FAIL\|^clock report" $(FLAT_DIR)/clocks_$$run.out \
	    || { echo "FAIL clock report $${run%_*} $${run#*_}: no verdict, see $(FLAT_DIR)/clocks_$$run.out"; status=1; }; \
	  section=$$((section + 1)); \
	done; \
	tclsh $(CHECKS)/clock_report_file.tcl $(FLAT_DIR) $(FLAT_DIR)/clock_report.rst $(FLAT_TOP_NETLIST) \
	  $(FLAT_TREE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TREE_SPEF) $(TREE_VIEW) $(LATENCY_FILE) "$(CLOCK_RUNS)" || status=1; \
	exit $$status

# The committed report, written even when a check fails
clock-report:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clocks; status=$$?; \
	cp $(FLAT_DIR)/clock_report.rst runs/clock_report.rst && exit $$status

# ----------------------------------------------------------------------------
# Partition port budgets derived from the routed top
# ----------------------------------------------------------------------------
# One session for each mode and corner measures every partition pin of the
# routed top against the partition's views, and the table of each mode
# compares the worst instance with the partition's budgets of that mode.
# BUDGET_BUILD may name another build folder, such as a release's, which is
# only read. CORNER in a path stands for SS or FF, MODE for each of
# BUDGET_MODES.
BUDGET_MODES     ?= func fast
BUDGET_BUILD     ?= $(BUILD)
BUDGET_DIR       ?= $(CHECKS_DIR)/budgets
BUDGET_SDC       ?= constraints/$(TREE)/MODE.sdc
BUDGET_TOP_SDC   ?= constraints/$(TOP)/MODE.sdc
BUDGET_TOP_SPEF  ?= $(if $(wildcard $(BUDGET_BUILD)/signoff/$(TOP)/parasitics/SS.spef),$(BUDGET_BUILD)/signoff/$(TOP)/parasitics/CORNER.spef,$(BUDGET_BUILD)/$(TOP)/eco.spef)
BUDGET_TREE_VIEW ?= $(BUDGET_BUILD)/$(TREE)/$(TREE)_CORNER.lib
BUDGET_ENV = TOP_DATABASE=$(BUDGET_BUILD)/$(TOP)/final.odb TOP_SPEF=$(BUDGET_TOP_SPEF) \
             TREE_LEF=$(BUDGET_BUILD)/$(TREE)/$(TREE).lef TREE_VIEW=$(BUDGET_TREE_VIEW) \
             LATENCY_FILE=$(BUDGET_BUILD)/$(TREE)/latency.txt

derive-budgets:
	@status=0; for mode in $(BUDGET_MODES); do \
	  folder=$(BUDGET_DIR)/$$mode; top_sdc=$(BUDGET_TOP_SDC); tree_sdc=$(BUDGET_SDC); \
	  mkdir -p $$folder; rm -f $$folder/measured_*.txt $$folder/budgets.rst; \
	  for corner in SS FF; do \
	    CORNER=$$corner MEASURED=$$folder/measured_$$corner.txt TOP_SDC=$${top_sdc/MODE/$$mode} $(BUDGET_ENV) \
	      $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $$folder/$$corner.log \
	      $(CHECKS)/derive_budgets.tcl > $$folder/$$corner.out 2>&1 || status=1; \
	    verdict=$$(grep -h "^FAIL\|^budgets" $$folder/$$corner.out) && echo "$$verdict" | sed "s/^/$$mode: /" \
	      || { echo "FAIL budgets $$mode $$corner: no verdict, see $$folder/$$corner.out"; status=1; }; \
	  done; \
	  tclsh $(CHECKS)/budget_table.tcl $${tree_sdc/MODE/$$mode} $$folder/budgets.rst \
	    "$(TREE) port budgets from the routed top, mode $$mode" \
	    $$folder/measured_SS.txt $$folder/measured_FF.txt | sed "s/^/$$mode: /"; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Power by cause, from each level's sign-off power table
# ----------------------------------------------------------------------------
POWER_TABLE_DIR ?= $(CHECKS_DIR)/power

power-table:
	@mkdir -p $(POWER_TABLE_DIR)
	$(PYTHON) scripts/power_table.py --instances $(BUILD)/signoff/$(TREE)/power/instances.tsv \
	  --netlist $(TREE_DIR)/$(TREE).v --title "$(TREE)$(if $(POWER_RUN),$(comma) $(POWER_RUN))" \
	  > $(POWER_TABLE_DIR)/$(TREE).rst
	$(PYTHON) scripts/power_table.py --instances $(BUILD)/signoff/$(TOP)/power/instances.tsv \
	  --netlist $(TOP_DIR)/$(TOP).v --title "$(TOP)$(if $(POWER_RUN),$(comma) $(POWER_RUN))" \
	  > $(POWER_TABLE_DIR)/$(TOP).rst
	@ls -l $(POWER_TABLE_DIR)

# ----------------------------------------------------------------------------
# Hold buffers, SLVT share and utilization
# ----------------------------------------------------------------------------
# Hold buffers are judged on the routed database only. They are the cells that
# the repair names holdN, unless TARGETS_BEFORE names a database from before
# the repair to compare with.
TARGETS_BEFORE ?=
TARGETS_ENV = $(if $(TARGETS_BEFORE),BEFORE_DEF=$(TARGETS_BEFORE))

check-targets-$(TREE):
	LEVEL=$(TREE) DEF=$(call level_database,$(TREE)) HOLD_LIMIT=10 UTIL_TARGET=54 \
	  HOLD_REPAIRED=$(if $(wildcard $(TREE_DIR)/final.def),1,0) $(TARGETS_ENV) \
	  LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef" \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) $(CHECKS)/targets.tcl \
	  2>&1 | grep -v "^\[INFO\|^\[WARNING\|^read \|^generated" ; exit $${PIPESTATUS[0]}

check-targets-$(TOP):
	LEVEL=$(TOP) DEF=$(call level_database,$(TOP)) HOLD_LIMIT=8 \
	  HOLD_REPAIRED=$(if $(wildcard $(TOP_DIR)/final.def),1,0) $(TARGETS_ENV) \
	  LEFS="$(TREE_DIR)/$(TREE).lef $(TOP_MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef)" \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) $(CHECKS)/targets.tcl \
	  2>&1 | grep -v "^\[INFO\|^\[WARNING\|^read \|^generated" ; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------------
# Link-to-output latency, watched inside the top RTL
# ----------------------------------------------------------------------------
check-latency:
	$(PYTHON) $(CHECKS)/sim_files.py --design designs/$(TOP).json \
	  --extra $(TOP_MODELS) $(CELL_MODELS) tests/checks/latency_$(TOP)_tb.sv --out $(CHECKS_DIR)/latency/files.f
	$(call check_bench,$(CHECKS_DIR)/latency,latency_$(TOP)_tb,latency)

# ----------------------------------------------------------------------------
# Two-sample request rule of the crossing, watched inside the top RTL
# ----------------------------------------------------------------------------
# The top bench's hclk_reset run with a watch bound into the AHB end. The
# watch file comes first, so that its timescale is the bench's.
REQUEST_FILES := $(TOP_MODELS) $(CELL_MODELS) tests/checks/request_watch_$(TOP).sv tb/$(TOP)_tb.sv

# $(call request_run,FOLDER,REPLACE): the run, and its verdict in FOLDER/verdict
define request_run
	@$(if $(value simulate),true,echo "FAIL request rule: cannot run, tools/tools.mk defines no simulate command"; exit 1)
	$(PYTHON) $(CHECKS)/sim_files.py --design designs/$(TOP).json $(if $(2),--replace $(2)) \
	  --extra $(REQUEST_FILES) --out $(1)/files.f
	echo "+test=hclk_reset" >> $(1)/files.f
	rm -f $(1)/verdict
	$(call simulate,$(1)/files.f,$(TOP)_tb,$(1)/sim.log) || echo "simulator exit status $$?" > $(1)/verdict
	@grep -h "^BENCH FAIL" $(1)/sim.log | head -4 | sed "s|^|request rule: |" || true
	@grep -q "^BENCH PASS" $(1)/sim.log || echo "no BENCH PASS line" >> $(1)/verdict
	@! grep -q "^BENCH FAIL" $(1)/sim.log || echo "BENCH FAIL lines" >> $(1)/verdict
	@grep -q "^REQUEST WATCH [1-9]" $(1)/sim.log || echo "no request watched" >> $(1)/verdict
endef

check-request:
	$(call request_run,$(CHECKS_DIR)/request,)
	@if [ -s $(CHECKS_DIR)/request/verdict ]; then \
	  echo "FAIL request rule: $$(paste -sd, $(CHECKS_DIR)/request/verdict), see $(CHECKS_DIR)/request/sim.log"; exit 1; fi
	@echo "PASS request rule: $$(grep -h '^REQUEST WATCH' $(CHECKS_DIR)/request/sim.log | cut -d' ' -f3-)"

# Bad input: the AHB end raising its request after one low sample
check-bad-request:
	@mkdir -p $(BAD)/request
	sed "s/ \&\& ack_quiet) begin/) begin/" rtl/chn_ahb.sv > $(BAD)/request/chn_ahb.sv
	! cmp -s rtl/chn_ahb.sv $(BAD)/request/chn_ahb.sv
	$(call request_run,$(BAD)/request,rtl/chn_ahb.sv=$(BAD)/request/chn_ahb.sv)
	grep -q "request raised after 1 low acknowledge sample" $(BAD)/request/sim.log
	test -s $(BAD)/request/verdict
	@echo "bad input request rule: fails as it must"

# ----------------------------------------------------------------------------
# Every own check, and every bad input
# ----------------------------------------------------------------------------
# Each check runs even after another has failed, and the target fails if any did.
OWN_CHECKS := check-scan-$(TREE) check-scan-$(TOP) check-xstate-$(TREE) check-xstate-$(TOP) \
              check-latency check-request check-ahb-waits check-targets-$(TREE) check-targets-$(TOP) \
              check-spares-$(TREE) check-spares-$(TOP) check-flat clock-report

check-own:
	@failed=""; for target in $(OWN_CHECKS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: all passed"

BAD := $(CHECKS_DIR)/bad

check-bad-inputs: $(call level_netlist,$(TREE))
	@mkdir -p $(BAD)

	@# Bump list: one feed point of the committed copy moved by 100 um
	sed '0,/\["M9", \([0-9]*\)\./s//["M9", 1\1./' $(TOP_BUMPS) > $(BAD)/bumps.toml
	! cmp -s $(TOP_BUMPS) $(BAD)/bumps.toml
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bumps-$(TOP) TOP_BUMPS=$(BAD)/bumps.toml \
	  > $(BAD)/bumps.log 2>&1
	cat $(BAD)/bumps.log
	grep -q "^FAIL bumps" $(BAD)/bumps.log

	@# Scan: one chain link cut
	$(PYTHON) $(CHECKS)/scan_shift.py cut $(call level_netlist,$(TREE)) $(BAD)/scan_cut.v
	$(PYTHON) $(CHECKS)/scan_shift.py prepare --netlist $(BAD)/scan_cut.v --models $(TREE_MODELS) \
	  --top $(TREE) --out $(BAD)/scan
	$(call simulate,$(BAD)/scan/files.f,scan_shift_tb,$(BAD)/scan/sim.log) || true
	! $(PYTHON) $(CHECKS)/scan_shift.py judge --out $(BAD)/scan --log $(BAD)/scan/sim.log --label "$(TREE) cut link" \
	  > $(BAD)/scan/verdict.txt
	cat $(BAD)/scan/verdict.txt
	grep -q "^FAIL scan shift" $(BAD)/scan/verdict.txt && grep -q "never repeats" $(BAD)/scan/verdict.txt

	@# Unknown outputs: the merge FIFO count of the partition, and a link
	@# FIFO write pointer of the top, each left without reset
	mkdir -p $(BAD)/xstate_$(TREE) $(BAD)/xstate_$(TOP)
	sed "/^ *count *<= '0;/d" rtl/tree_merge.sv > $(BAD)/xstate_$(TREE)/tree_merge.sv
	! cmp -s rtl/tree_merge.sv $(BAD)/xstate_$(TREE)/tree_merge.sv
	$(PYTHON) $(CHECKS)/sim_files.py --design designs/$(TREE).json \
	  --replace rtl/tree_merge.sv=$(BAD)/xstate_$(TREE)/tree_merge.sv \
	  --extra $(TREE_MODELS) $(CELL_MODELS) tests/checks/xstate_$(TREE)_tb.sv --out $(BAD)/xstate_$(TREE)/files.f
	$(call expect_bench_fail,$(BAD)/xstate_$(TREE),xstate_$(TREE)_tb,xstate $(TREE) without the FIFO count reset)
	sed "/^ *write_pointer *<= '0;/d" rtl/chn_link_fifo.sv > $(BAD)/xstate_$(TOP)/chn_link_fifo.sv
	! cmp -s rtl/chn_link_fifo.sv $(BAD)/xstate_$(TOP)/chn_link_fifo.sv
	$(PYTHON) $(CHECKS)/sim_files.py --design designs/$(TOP).json \
	  --replace rtl/chn_link_fifo.sv=$(BAD)/xstate_$(TOP)/chn_link_fifo.sv \
	  --extra $(TOP_MODELS) $(CELL_MODELS) tests/checks/xstate_$(TOP)_tb.sv --out $(BAD)/xstate_$(TOP)/files.f
	$(call expect_bench_fail,$(BAD)/xstate_$(TOP),xstate_$(TOP)_tb,xstate $(TOP) without the write pointer reset)

	@# Latency: a link FIFO that shows a word only once it holds two
	mkdir -p $(BAD)/latency
	sed "s/not_empty     <= write_next != read_next;/not_empty     <= (write_next - read_next) > 6'd1;/" \
	  rtl/chn_link_fifo.sv > $(BAD)/latency/chn_link_fifo.sv
	! cmp -s rtl/chn_link_fifo.sv $(BAD)/latency/chn_link_fifo.sv
	$(PYTHON) $(CHECKS)/sim_files.py --design designs/$(TOP).json \
	  --replace rtl/chn_link_fifo.sv=$(BAD)/latency/chn_link_fifo.sv \
	  --extra $(TOP_MODELS) $(CELL_MODELS) tests/checks/latency_$(TOP)_tb.sv --out $(BAD)/latency/files.f
	$(call expect_bench_fail,$(BAD)/latency,latency_$(TOP)_tb,latency with a late FIFO flag)

	@# Targets: every cell on SLVT, buffers and adders named as hold
	@# buffers, and half of the rows taken away
	for kind in slvt hold rows; do \
	  $(PYTHON) $(CHECKS)/bad_def.py $$kind $(call level_database,$(TREE)) $(BAD)/targets_$$kind.def || exit 1; \
	  ! LEVEL=$(TREE) DEF=$(BAD)/targets_$$kind.def HOLD_LIMIT=10 UTIL_TARGET=54 HOLD_REPAIRED=1 \
	    LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef" \
	    $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) $(CHECKS)/targets.tcl \
	    > $(BAD)/targets_$$kind.txt 2>&1 || exit 1; \
	  grep "^FAIL" $(BAD)/targets_$$kind.txt || exit 1; \
	done
	grep -q "^FAIL slvt_share" $(BAD)/targets_slvt.txt
	grep -q "^FAIL hold_buffer_area" $(BAD)/targets_hold.txt
	grep -q "^FAIL utilization" $(BAD)/targets_rows.txt

	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bad-clocks
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bad-budgets
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bad-equiv
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bad-request
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bad-ahb-waits
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bad-spares
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bad-margins
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bad-base
	@echo "bad inputs: every own check fails on its bad input"

# ----------------------------------------------------------------------------
# Equivalence of the routed netlists with the RTL
# ----------------------------------------------------------------------------
# Each level's routed netlist in ROUTED_BUILD is proved against the RTL of the
# working tree, or against the sources of ROUTED_RTL_REV (a release tag such
# as v1.1) for a build whose RTL has moved on since. equiv-routed-LEVEL
# compares ports and box pins, with the partitions as boxes of their timing
# view at the top. equiv-registers-LEVEL compares every register by name
# against the level's synthesis, rerun on the same sources. Both proofs set
# aside the idle spare flops (spare_N_flop, data input tied, output into scan
# inputs alone) and name them beside the verdict. A spare flop wired into the
# function stays in the proofs.
#
# The proofs read the hand-off netlist and the synthesis of each level, and
# at the top the partition's SS view. When ROUTED_BUILD is the working build,
# make brings these up to date first. Any other ROUTED_BUILD must hold them
# already.
ROUTED_BUILD        ?= $(BUILD)
ROUTED_DIR          ?= $(CHECKS_DIR)/equiv_routed
ROUTED_RTL_REV      ?=
routed_path          = $(or $(realpath $(1)),$(abspath $(1)))
ROUTED_HERE          = $(filter $(call routed_path,$(BUILD)),$(call routed_path,$(ROUTED_BUILD)))
ROUTED_FROM          = $(if $(ROUTED_HERE),$(BUILD),$(ROUTED_BUILD))
ROUTED_TREE_NETLIST ?= $(ROUTED_FROM)/$(TREE)/$(TREE).v
ROUTED_TOP_NETLIST  ?= $(ROUTED_FROM)/$(TOP)/$(TOP).v
ROUTED_TREE_VIEW     = $(ROUTED_FROM)/$(TREE)/$(TREE)_SS.lib
ROUTED_TREE_LIBS     = $(SS_LIBS) $(TREE_MACROS:%=$(LIB_DIR)/%.lib)
ROUTED_TOP_LIBS      = $(SS_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(ROUTED_TREE_VIEW)
ROUTED_TREE_INPUTS   = $(ROUTED_TREE_NETLIST) $(ROUTED_FROM)/$(TREE)/synth/stages/ladder.txt \
                       $(ROUTED_FROM)/$(TREE)/synth/synth.v
ROUTED_TOP_INPUTS    = $(ROUTED_TOP_NETLIST) $(ROUTED_FROM)/$(TOP)/synth/stages/ladder.txt \
                       $(ROUTED_FROM)/$(TOP)/synth/synth.v $(ROUTED_TREE_VIEW)

# The rules that write the inputs, in the working build only
routed_made      = $(if $(ROUTED_HERE),$(1))
ROUTED_TREE_MADE = $(call routed_made,$(ROUTED_TREE_NETLIST) $(TREE_DIR)/synth.v)
ROUTED_TOP_MADE  = $(call routed_made,$(ROUTED_TOP_NETLIST) $(TOP_DIR)/synth.v $(TREE_DIR)/$(TREE)_SS.lib)

# $(call routed_inputs,FILES,LABEL): fails on the first input that is missing
define routed_inputs
	@for file in $(1); do test -s $$file || { echo "FAIL $(2): requires $$file, which is missing" \
	  "(make handoff BUILD=$(ROUTED_BUILD) writes it)"; exit 1; }; done
endef

routed_source = $(if $(ROUTED_RTL_REV),$(addprefix $(ROUTED_DIR)/source/,$(1)),$(1))

# $(call export_sources,FILES): the files as the revision holds them
define export_sources
	$(if $(ROUTED_RTL_REV),for file in $(1); do mkdir -p $(ROUTED_DIR)/source/$$(dirname $$file) \
	  && git show $(ROUTED_RTL_REV):$$file > $(ROUTED_DIR)/source/$$file \
	  || { echo "FAIL equiv routed: $(ROUTED_RTL_REV) holds no $$file"; exit 1; }; done)
endef

ROUTED_TREE_SYNTH = SYNTH_SDC=$(call routed_source,$(TREE_SDC)) MACROS="$(TREE_MACROS)" \
                    SYNTH_FILES="$(call routed_source,$(TREE_RTL))" RESET_INPUTS=rst_n
ROUTED_TOP_SYNTH  = SYNTH_SDC=$(call routed_source,$(TOP_SDC)) MACROS="$(TOP_MACROS)" \
                    SYNTH_FILES="$(call routed_source,$(TOP_RTL))" RESET_INPUTS="$(TOP_RESETS)" \
                    BLOCK_LIBS=$(ROUTED_TREE_VIEW) \
                    FLOW_SETTINGS=$(call routed_source,flow/$(TOP)/settings.tcl)

.PHONY: equiv-routed equiv-routed-$(TREE) equiv-routed-$(TOP) equiv-registers-$(TREE) equiv-registers-$(TOP) \
        check-bad-equiv

equiv-routed-$(TREE): $(ROUTED_TREE_MADE)
	$(call routed_inputs,$(ROUTED_TREE_INPUTS),equiv routed $(TREE))
	$(call export_sources,$(TREE_RTL))
	$(call equivalence_unit,$(TREE),$(ROUTED_DIR)/$(TREE),$(ROUTED_TREE_NETLIST),$(ROUTED_FROM)/$(TREE)/synth/stages,$(ROUTED_TREE_LIBS),$(call routed_source,$(TREE_RTL)),dsp_clk,equiv routed $(TREE))

equiv-routed-$(TOP): $(ROUTED_TOP_MADE)
	$(call routed_inputs,$(ROUTED_TOP_INPUTS),equiv routed $(TOP))
	$(call export_sources,$(TOP_RTL))
	$(call equivalence_unit,$(TOP),$(ROUTED_DIR)/$(TOP),$(ROUTED_TOP_NETLIST),$(ROUTED_FROM)/$(TOP)/synth/stages,$(ROUTED_TOP_LIBS),$(call routed_source,$(TOP_RTL)),dsp_clk hclk,equiv routed $(TOP))

equiv-registers-$(TREE): $(ROUTED_TREE_MADE)
	$(call routed_inputs,$(ROUTED_TREE_INPUTS),equiv registers $(TREE))
	$(call export_sources,$(TREE_RTL) $(TREE_SDCS))
	$(call equivalence_registers,$(TREE),$(ROUTED_DIR)/$(TREE)_registers,$(ROUTED_TREE_NETLIST),$(ROUTED_TREE_LIBS),dsp_clk,equiv registers $(TREE),$(ROUTED_TREE_SYNTH),$(ROUTED_FROM)/$(TREE)/synth/synth.v)

equiv-registers-$(TOP): $(ROUTED_TOP_MADE)
	$(call routed_inputs,$(ROUTED_TOP_INPUTS),equiv registers $(TOP))
	$(call export_sources,$(TOP_RTL) $(TOP_SDCS) flow/$(TOP)/settings.tcl)
	$(call equivalence_registers,$(TOP),$(ROUTED_DIR)/$(TOP)_registers,$(ROUTED_TOP_NETLIST),$(ROUTED_TOP_LIBS),dsp_clk hclk,equiv registers $(TOP),$(ROUTED_TOP_SYNTH),$(ROUTED_FROM)/$(TOP)/synth/synth.v)

equiv-routed: $(ROUTED_TREE_MADE) $(ROUTED_TOP_MADE)
	@failed=""; for target in equiv-routed-$(TREE) equiv-registers-$(TREE) equiv-routed-$(TOP) equiv-registers-$(TOP); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "routed equivalence failed:$$failed"; exit 1; fi

# The partition's routed netlist with its first XOR gate made an XNOR must
# end with a difference found in both proofs, not merely undecided. Then a
# spare inverter's output, and a spare flop's output, each drive that gate's
# A input: the inverter must end with a difference in both proofs, and the
# flop must stay in both proofs and fail them.
check-bad-equiv: $(ROUTED_TREE_MADE)
	$(call routed_inputs,$(ROUTED_TREE_INPUTS),bad input equiv)
	@mkdir -p $(BAD)/equiv
	sed '0,/ XOR2x2_ASAP7_75t_\([RLS]*\) /s// XNOR2x2_ASAP7_75t_\1 /' $(ROUTED_TREE_NETLIST) > $(BAD)/equiv/$(TREE).v
	! cmp -s $(ROUTED_TREE_NETLIST) $(BAD)/equiv/$(TREE).v
	for kind in routed registers; do \
	  ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-$$kind-$(TREE) \
	    ROUTED_TREE_NETLIST=$(BAD)/equiv/$(TREE).v ROUTED_DIR=$(BAD)/equiv > $(BAD)/equiv/$(TREE)_$$kind.log 2>&1 || exit 1; \
	  grep "^PASS\|^FAIL" $(BAD)/equiv/$(TREE)_$$kind.log; \
	  grep -q "^FAIL equiv $$kind $(TREE): 0 proved, [0-9]* undecided, [1-9][0-9]*\( or more\)\? failed" \
	    $(BAD)/equiv/$(TREE)_$$kind.log || exit 1; \
	done
	@echo "bad input $(TREE) netlist with one gate changed: fails as it must"

	for spare in gate flop; do \
	  $(PYTHON) $(CHECKS)/bad_netlist.py spare-$$spare $(ROUTED_TREE_NETLIST) $(BAD)/equiv/$(TREE)_spare_$$spare.v || exit 1; \
	  for kind in routed registers; do \
	    log=$(BAD)/equiv/$(TREE)_spare_$${spare}_$$kind.log; \
	    ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-$$kind-$(TREE) \
	      ROUTED_TREE_NETLIST=$(BAD)/equiv/$(TREE)_spare_$$spare.v ROUTED_DIR=$(BAD)/equiv/spare_$$spare > $$log 2>&1 || exit 1; \
	    grep "^PASS\|^FAIL\|spare flops" $$log; \
	    grep -q "^FAIL equiv $$kind $(TREE): 0 proved" $$log || exit 1; \
	  done; \
	done
	for kind in routed registers; do \
	  grep -q "^FAIL equiv $$kind $(TREE): 0 proved, [0-9]* undecided, [1-9][0-9]*\( or more\)\? failed" \
	    $(BAD)/equiv/$(TREE)_spare_gate_$$kind.log || exit 1; \
	  grep -q "^equiv $$kind $(TREE): spare flops left in the proof (1): spare_[0-9]*_flop" \
	    $(BAD)/equiv/$(TREE)_spare_flop_$$kind.log || exit 1; \
	done
	@echo "bad input $(TREE) netlist with a spare wired into the function: fails as it must"

# ----------------------------------------------------------------------------
# Bad inputs of flat timing and the clock report
# ----------------------------------------------------------------------------
check-bad-clocks: $(call level_netlist,$(TOP)) $(call level_netlist,$(TREE))
	@mkdir -p $(BAD)

	@# Flat timing and clocks: the parasitics missing
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k check-flat check-clocks \
	  FLAT_TOP_NETLIST=$(call level_netlist,$(TOP)) FLAT_TREE_NETLIST=$(call level_netlist,$(TREE)) \
	  FLAT_TOP_SPEF=$(BAD)/missing_top_CORNER.spef FLAT_TREE_SPEF=$(BAD)/missing_tree_CORNER.spef \
	  FLAT_DIR=$(BAD)/flat_missing > $(BAD)/flat_missing.txt 2>&1
	grep "^FAIL" $(BAD)/flat_missing.txt
	test "$$(grep -c '^FAIL flat .*cannot run, missing .*missing_top_' $(BAD)/flat_missing.txt)" -eq $(words $(FLAT_RUNS))
	grep -q "^FAIL clock report .*: cannot run, missing .*missing_top_" $(BAD)/flat_missing.txt

	@# Flat timing and clocks on the placed levels, whose clock has no tree
	@# yet, with placement parasitics: both must fail on their figures
	DATABASE=$(TREE_DIR)/place.odb SPEF=$(BAD)/placed_tree.spef LIBS="$(SS_LIBS) $(LIB_DIR)/fakeram7_64x256.lib" \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(BAD)/placed_tree.log \
	  $(CHECKS)/placed_parasitics.tcl > /dev/null
	DATABASE=$(TOP_DIR)/place.odb SPEF=$(BAD)/placed_top.spef \
	  LIBS="$(SS_LIBS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(TREE_DIR)/$(TREE)_SS.lib" \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(BAD)/placed_top.log \
	  $(CHECKS)/placed_parasitics.tcl > /dev/null
	printf "corner min_ps max_ps mean_ps\nSS 250.0 250.0 250.0\n" > $(BAD)/placed_latency.txt
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k check-flat check-clocks \
	  FLAT_TOP_NETLIST=$(TOP_DIR)/place.v FLAT_TREE_NETLIST=$(TREE_DIR)/place.v \
	  FLAT_TOP_SPEF=$(BAD)/placed_top.spef FLAT_TREE_SPEF=$(BAD)/placed_tree.spef \
	  LATENCY_FILE=$(BAD)/placed_latency.txt FLAT_DIR=$(BAD)/flat_placed > $(BAD)/flat_placed.txt 2>&1
	grep "^FAIL" $(BAD)/flat_placed.txt
	test "$$(grep -c '^FAIL flat .*: setup WNS' $(BAD)/flat_placed.txt)" -eq $(words $(FLAT_RUNS))
	grep -q "^FAIL .* insertion whole design" $(BAD)/flat_placed.txt

	@# Flat timing: the top's parasitics cut to their first half, which
	@# leaves loaded drivers without parasitics
	awk -v keep=$$(( $$(grep -c '^\*D_NET' $(subst CORNER,SS,$(FLAT_TOP_SPEF))) / 2 )) \
	  '/^\*D_NET/ { count++ } count <= keep' $(subst CORNER,SS,$(FLAT_TOP_SPEF)) > $(BAD)/half_top.spef
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat \
	  FLAT_TOP_SPEF=$(BAD)/half_top.spef FLAT_DIR=$(BAD)/flat_half > $(BAD)/flat_half.txt 2>&1
	grep "^FAIL" $(BAD)/flat_half.txt | cut -c1-200
	test "$$(grep -c '^FAIL flat .*neither tie cells nor unloaded' $(BAD)/flat_half.txt)" -eq $(words $(FLAT_RUNS))

	@# Clock report: views whose published latency is 30 ps early, as if the
	@# partition had been rebuilt with a deeper tree and its views kept
	tclsh $(CHECKS)/stale_latency.tcl -30 $(BAD)/stale $(LATENCY_FILE) \
	  $(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(TREE_VIEW)))
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clocks \
	  TREE_VIEW=$(BAD)/stale/$(notdir $(TREE_VIEW)) LATENCY_FILE=$(BAD)/stale/$(notdir $(LATENCY_FILE)) \
	  FLAT_DIR=$(BAD)/flat_stale > $(BAD)/flat_stale.txt 2>&1
	grep "latency match" $(BAD)/flat_stale.txt
	test "$$(grep -c '^FAIL .* latency match u_tree[0-3]: .*off by' $(BAD)/flat_stale.txt)" -eq 20
	! grep -q "^FAIL .* published latency" $(BAD)/flat_stale.txt

	@# Clock report: views and latency.txt that state a clock pin transition
	@# of 5 ps at every corner, below what the top delivers
	mkdir -p $(BAD)/transition
	for corner in SS TT FF; do \
	  view=$(TREE_VIEW); view=$${view/CORNER/$$corner}; \
	  sed -E 's/(dsp_clk latency at .*, pin transition )[0-9.]+/\15.0/' $$view > $(BAD)/transition/$$(basename $$view); \
	  ! cmp -s $$view $(BAD)/transition/$$(basename $$view) || exit 1; \
	done
	awk 'NR > 1 { $$5 = "5.0" } 1' $(LATENCY_FILE) > $(BAD)/transition/$(notdir $(LATENCY_FILE))
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clocks \
	  TREE_VIEW=$(BAD)/transition/$(notdir $(TREE_VIEW)) LATENCY_FILE=$(BAD)/transition/$(notdir $(LATENCY_FILE)) \
	  FLAT_DIR=$(BAD)/flat_transition > $(BAD)/flat_transition.txt 2>&1
	grep "pin transition" $(BAD)/flat_transition.txt
	test "$$(grep -c '^FAIL .* pin transition u_tree[0-3]: delivered .* over the published 5.0 ps' $(BAD)/flat_transition.txt)" -eq 20
	test "$$(grep -c '^FAIL .* published transition' $(BAD)/flat_transition.txt)" -eq 5
	! grep -q "^FAIL .* latency match" $(BAD)/flat_transition.txt

	@# Clock report: the write clock of one register file tied low in the
	@# top's netlist, so one SRAM clock pin has no dsp_clk arrival
	sed -E "0,/\.wclk\([^()]*\)/s//.wclk(1'b0)/" $(FLAT_TOP_NETLIST) > $(BAD)/wclk_tied.v
	! cmp -s $(FLAT_TOP_NETLIST) $(BAD)/wclk_tied.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clocks \
	  FLAT_TOP_NETLIST=$(BAD)/wclk_tied.v FLAT_DIR=$(BAD)/flat_wclk > $(BAD)/flat_wclk.txt 2>&1
	grep "^FAIL" $(BAD)/flat_wclk.txt
	test "$$(grep -c '^FAIL .* cannot measure: 35 SRAM clock pins on dsp_clk, against 36 clock pins' $(BAD)/flat_wclk.txt)" -eq $(words $(CLOCK_RUNS))

	@# Flat timing: the SRAM derates of the top's constraints alone, which
	@# leave the partitions' 64x256 SRAMs at 5%
	printf "" > $(BAD)/no_macro_derates.sdc
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat \
	  FLAT_MACRO_SDC=$(BAD)/no_macro_derates.sdc FLAT_DIR=$(BAD)/flat_derates > $(BAD)/flat_derates.txt 2>&1
	grep "^FAIL" $(BAD)/flat_derates.txt
	test "$$(grep -c '^FAIL flat .*: SRAM arcs below the 10% derate of a typical-only view: fakeram7_64x256 late 1.050, early 0.950$$' $(BAD)/flat_derates.txt)" -eq $(words $(FLAT_RUNS))
	@echo "bad inputs: flat timing and the clock report fail on every bad input"

# ----------------------------------------------------------------------------
# Bad inputs of the budget derivation
# ----------------------------------------------------------------------------
check-bad-budgets:
	@mkdir -p $(BAD)/budget_views

	@# The partition's FF view missing
	ln -sf $(abspath $(subst CORNER,SS,$(BUDGET_TREE_VIEW))) $(BAD)/budget_views/$(TREE)_SS.lib
	rm -f $(BAD)/budget_views/$(TREE)_FF.lib
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory derive-budgets BUDGET_MODES=func \
	  BUDGET_TREE_VIEW=$(BAD)/budget_views/$(TREE)_CORNER.lib BUDGET_DIR=$(BAD)/budgets_missing \
	  > $(BAD)/budgets_missing.txt 2>&1
	grep "FAIL\|budgets" $(BAD)/budgets_missing.txt
	grep -q "^func: FAIL budgets FF: cannot run, .*$(TREE)_FF.lib is missing" $(BAD)/budgets_missing.txt
	grep -q "^func: FAIL budgets: cannot run, the measurement .*measured_FF.txt is missing" $(BAD)/budgets_missing.txt

	@# The top's constraints with every path through one partition pin cut
	cp constraints/$(TOP)/func.sdc constraints/$(TOP)/functional.sdc $(BAD)/
	echo "set_false_path -through [get_pins u_tree2/link_ready]" | cat $(BAD)/func.sdc - > $(BAD)/budgets_cut.sdc
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory derive-budgets BUDGET_MODES=func \
	  BUDGET_TOP_SDC=$(BAD)/budgets_cut.sdc BUDGET_DIR=$(BAD)/budgets_cut > $(BAD)/budgets_cut.txt 2>&1
	grep "FAIL" $(BAD)/budgets_cut.txt | cut -c1-200
	test "$$(grep -c '^func: FAIL budgets .*: cannot measure 1 of [0-9]* pins: u_tree2/link_ready has no path$$' $(BAD)/budgets_cut.txt)" -eq 2

	@# The top's parasitics cut to their first half
	awk -v keep=$$(( $$(grep -c '^\*D_NET' $(subst CORNER,SS,$(BUDGET_TOP_SPEF))) / 2 )) \
	  '/^\*D_NET/ { count++ } count <= keep' $(subst CORNER,SS,$(BUDGET_TOP_SPEF)) > $(BAD)/budgets_half.spef
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory derive-budgets BUDGET_MODES=func \
	  BUDGET_TOP_SPEF=$(BAD)/budgets_half.spef BUDGET_DIR=$(BAD)/budgets_half > $(BAD)/budgets_half.txt 2>&1
	grep "FAIL" $(BAD)/budgets_half.txt | cut -c1-200
	test "$$(grep -c '^func: FAIL budgets .*: [0-9]* loaded drivers without parasitics' $(BAD)/budgets_half.txt)" -eq 2

	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bad-budget-verdict
	@echo "bad inputs: the budget derivation fails on every bad input"

# Copies of the budgets in force with the antenna maximum just above and
# well below the worst derived maximum of this build's measurement. Both
# take the antenna minimum at or under the derived minimum, so that the
# moved maximum alone decides the group: the first copy passes on it and
# the second fails. The table runs alone on the measurement, which a run
# of derive-budgets writes whatever its verdict.
check-bad-budget-verdict:
	@mkdir -p $(BAD)
	cp constraints/$(TREE)/functional.sdc $(BAD)/
	test -s $(BUDGET_DIR)/func/measured_SS.txt -a -s $(BUDGET_DIR)/func/measured_FF.txt \
	  || $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory derive-budgets BUDGET_MODES=func > $(BAD)/budgets_measure.txt 2>&1 \
	  || test -s $(BUDGET_DIR)/func/measured_SS.txt -a -s $(BUDGET_DIR)/func/measured_FF.txt
	awk '$$1 == "pin" && $$5 == "ant_*" { high = $$8 + 0; low = $$9 + 0; \
	       if (!count++ || high > max) max = high; if (count == 1 || low < min) min = low } \
	     END { if (count) printf "%d %d %d\n", int(max) + 1, int(max) - 5, int(min) - (min < int(min)) }' \
	  $(BUDGET_DIR)/func/measured_SS.txt $(BUDGET_DIR)/func/measured_FF.txt > $(BAD)/budgets_antenna.txt
	cat $(BAD)/budgets_antenna.txt
	set -- $$(cat $(BAD)/budgets_antenna.txt); test $$# -eq 3 || exit 1; \
	for case in above:$$1 below:$$2; do \
	  sdc=$(BAD)/budgets_antenna_$${case%:*}.sdc; \
	  sed -E "s/^( *antenna +)\{max [0-9.]+ min [0-9.-]+\}/\1{max $${case#*:} min $$3}/" \
	    constraints/$(TREE)/func.sdc > $$sdc; \
	  grep -qE -- "^ *antenna +\{max $${case#*:} min $$3\}" $$sdc || exit 1; \
	done
	tclsh $(CHECKS)/budget_table.tcl $(BAD)/budgets_antenna_above.sdc $(BAD)/budgets_antenna_above.rst \
	  "Antenna maximum above the derived figure" $(BUDGET_DIR)/func/measured_SS.txt $(BUDGET_DIR)/func/measured_FF.txt \
	  > $(BAD)/budgets_antenna_above.txt 2>&1 || true
	grep "^PASS ant_\|^FAIL ant_\|^budgets:" $(BAD)/budgets_antenna_above.txt
	grep -q "^PASS ant_\* in: max .* unused; min .* unused$$" $(BAD)/budgets_antenna_above.txt
	! tclsh $(CHECKS)/budget_table.tcl $(BAD)/budgets_antenna_below.sdc $(BAD)/budgets_antenna_below.rst \
	  "Antenna maximum below the derived figure" $(BUDGET_DIR)/func/measured_SS.txt $(BUDGET_DIR)/func/measured_FF.txt \
	  > $(BAD)/budgets_antenna_below.txt 2>&1
	grep "^PASS ant_\|^FAIL ant_\|^budgets:" $(BAD)/budgets_antenna_below.txt
	grep -q "^FAIL ant_\* in: max .* beyond the budget, above it at .*; min .* unused$$" $(BAD)/budgets_antenna_below.txt
	@echo "bad input: the budget verdict fails on an antenna maximum below the derived figure"
