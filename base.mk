# ============================================================================
# base.mk
# Base layers and instance list of a changed layout against its base
# ============================================================================
# check-base compares each level's final GDS and DEF in $(BUILD) with those
# of a base build, which is only read. The top's XOR is taken on the flattened
# top cell, so the partitions count at all four places.

BASE_BUILD      ?=
BASE_DIR        ?= $(CHECKS_DIR)/base
BASE_PYTHON     ?= $(or $(PYTHON_EXE),$(PYTHON))
BASE_THREADS    ?= 4
BASE_LEVELS     ?= $(TREE) $(TOP)
BAD_BASE_LEVELS ?= $(TREE) $(TOP)
BAD_BASE        ?= $(CHECKS_DIR)/bad/base

# $(call base_compare,BASE FOLDER,CHANGED FOLDER,LEVEL,REPORT FOLDER): one level
base_compare = $(BASE_PYTHON) $(CHECKS)/base_compare.py --base-gds $(1)/$(3)/final.gds --base-def $(1)/$(3)/final.def \
  --gds $(2)/$(3)/final.gds --def $(2)/$(3)/final.def --top $(3) --threads $(BASE_THREADS) --out $(4)

.PHONY: check-base check-bad-base

check-base:
	@test -n "$(BASE_BUILD)" \
	  || { echo "FAIL base compare: cannot run, BASE_BUILD is not set; name the base release's build folder"; exit 1; }
	@test -d "$(BASE_BUILD)" || { echo "FAIL base compare: cannot run, missing BASE_BUILD $(BASE_BUILD)"; exit 1; }
	@test "$(abspath $(BASE_BUILD))" != "$(abspath $(BUILD))" \
	  || { echo "FAIL base compare: cannot run, BASE_BUILD is BUILD, $(BUILD)"; exit 1; }
	@status=0; for level in $(BASE_LEVELS); do \
	  $(call base_compare,$(BASE_BUILD),$(BUILD),$$level,$(BASE_DIR)/$$level) || status=1; \
	done; exit $$status

check-bad-base:
	@mkdir -p $(BAD_BASE)
	@for level in $(BAD_BASE_LEVELS); do \
	  for kind in moved vt; do \
	    mkdir -p $(BAD_BASE)/$$kind/$$level || exit 1; \
	    $(BASE_PYTHON) $(CHECKS)/base_bad_copy.py $$kind --def $(BUILD)/$$level/final.def \
	      --gds $(BUILD)/$$level/final.gds --top $$level \
	      --out-def $(BAD_BASE)/$$kind/$$level/final.def --out-gds $(BAD_BASE)/$$kind/$$level/final.gds || exit 1; \
	    ! cmp -s $(BUILD)/$$level/final.def $(BAD_BASE)/$$kind/$$level/final.def || exit 1; \
	    ! $(call base_compare,$(BUILD),$(BAD_BASE)/$$kind,$$level,$(BAD_BASE)/$$kind/$$level/report) \
	      > $(BAD_BASE)/$$kind/$$level/verdict.txt 2>&1 || { cat $(BAD_BASE)/$$kind/$$level/verdict.txt; \
	      echo "FAIL bad input base $$kind $$level: the check did not fail"; exit 1; }; \
	    grep "^FAIL\|^PASS" $(BAD_BASE)/$$kind/$$level/verdict.txt; \
	    ! grep -q "cannot run" $(BAD_BASE)/$$kind/$$level/verdict.txt || exit 1; \
	  done; \
	  grep -q "^FAIL base instances $$level: 1 moved; first " $(BAD_BASE)/moved/$$level/verdict.txt \
	    && grep -q "^FAIL base layers $$level: " $(BAD_BASE)/moved/$$level/verdict.txt \
	    || { echo "FAIL bad input base moved $$level: not failed on one moved cell and its layers"; exit 1; }; \
	  grep -q "^FAIL base instances $$level: 1 master changed; first .*_R to .*_L, a threshold-voltage swap" \
	      $(BAD_BASE)/vt/$$level/verdict.txt \
	    && grep -Eq "^FAIL base layers $$level: .*[:,] LVT drawing [0-9]+/[0-9]+ [1-9]" $(BAD_BASE)/vt/$$level/verdict.txt \
	    || { echo "FAIL bad input base vt $$level: not failed on one swapped master and the LVT layer"; exit 1; }; \
	  echo "bad inputs base $$level: a moved cell and an RVT cell made LVT fail as they must"; \
	done
