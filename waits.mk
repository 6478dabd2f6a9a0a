# ============================================================================
# waits.mk
# AHB-Lite wait states against the committed figures
# ============================================================================

CHECKS_DIR       ?= $(BUILD)/checks
AHB_WAIT_DIR     ?= $(CHECKS_DIR)/ahb_waits
AHB_WAIT_FIGURES ?= tests/checks/ahb_wait_figures.txt
AHB_WAIT_BENCH   := tests/checks/ahb_wait_$(TOP)_tb.sv
AHB_WAIT_PHASES  ?= 128
AHB_WAIT_SECONDS ?= 120

# Speed grade and its dsp_clk period in fs; hclk is 2.5 ns in both
AHB_WAIT_GRADES  := func:888900 fast:833300

.PHONY: check-ahb-waits check-bad-ahb-waits

# $(call ahb_wait_runs,FOLDER): one run for each grade, in FOLDER/GRADE
define ahb_wait_runs
	@$(if $(value simulate),true,echo "FAIL ahb waits: cannot run, tools/tools.mk defines no simulate command"; exit 1)
	$(PYTHON) $(CHECKS)/sim_files.py --design designs/$(TOP).json \
	  --extra $(TOP_MODELS) $(CELL_MODELS) $(AHB_WAIT_BENCH) --out $(1)/files.f
	for grade in $(AHB_WAIT_GRADES); do \
	  folder=$(1)/$${grade%:*}; mkdir -p $$folder; rm -f $$folder/sim.log $$folder/status; \
	  { cat $(1)/files.f; echo "+grade=$${grade%:*}"; echo "+dsp_period_fs=$${grade#*:}"; \
	    echo "+phases=$(AHB_WAIT_PHASES)"; } > $$folder/files.f; \
	  timeout $(AHB_WAIT_SECONDS) $(call simulate,$$folder/files.f,ahb_wait_$(TOP)_tb,$$folder/sim.log); \
	  echo $$? > $$folder/status; \
	done
endef

# $(call ahb_wait_judge,FIGURES,FOLDER)
ahb_wait_judge = $(PYTHON) $(CHECKS)/ahb_waits.py --figures $(1) --phases $(AHB_WAIT_PHASES) \
                 $(foreach grade,$(AHB_WAIT_GRADES),--run $(grade):$(2)/$(firstword $(subst :, ,$(grade))))

check-ahb-waits:
	$(call ahb_wait_runs,$(AHB_WAIT_DIR))
	$(call ahb_wait_judge,$(AHB_WAIT_FIGURES),$(AHB_WAIT_DIR))

# Bad input: the committed figures with the most of one fast access raised by one
AHB_WAIT_BAD      := $(AHB_WAIT_DIR)/bad
AHB_WAIT_BAD_KIND := select_read_back_to_back

check-bad-ahb-waits:
	@mkdir -p $(AHB_WAIT_BAD)
	awk '$$1 == "fast" && $$2 == "$(AHB_WAIT_BAD_KIND)" { $$4 = $$4 + 1; changed++ } { print } \
	     END { exit changed != 1 }' $(AHB_WAIT_FIGURES) > $(AHB_WAIT_BAD)/figures.txt
	! cmp -s $(AHB_WAIT_FIGURES) $(AHB_WAIT_BAD)/figures.txt
	$(call ahb_wait_runs,$(AHB_WAIT_BAD))
	! $(call ahb_wait_judge,$(AHB_WAIT_BAD)/figures.txt,$(AHB_WAIT_BAD)) > $(AHB_WAIT_BAD)/verdict.txt 2>&1
	@cat $(AHB_WAIT_BAD)/verdict.txt
	grep -q "^FAIL ahb waits fast $(AHB_WAIT_BAD_KIND): expected least [0-9]* most [0-9]*, measured" \
	  $(AHB_WAIT_BAD)/verdict.txt
	test "$$(grep -c '^FAIL' $(AHB_WAIT_BAD)/verdict.txt)" -eq 1
	@echo "bad input ahb waits: fails as it must"
