# ============================================================================
# spares.mk
# Spare cell amount and unit slack margins
# ============================================================================

SPARES_DIR ?= $(CHECKS_DIR)/spares

.PHONY: check-spares-$(TREE) check-spares-$(TOP) check-bad-spares margin-table check-bad-margins

# ----------------------------------------------------------------------------
# Spare amount, kinds and distance to the functional flops
# ----------------------------------------------------------------------------
# Each level's spare area must reach its share of the standard-cell area,
# taps and fill aside: 0.3 % in the partition, where 54 % utilization leaves
# little room, and 2 % at the top.
spare_target_$(TREE) := 0.3
spare_target_$(TOP)  := 2
spare_lefs_$(TREE)    = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
spare_lefs_$(TOP)     = $(TREE_DIR)/$(TREE).lef $(TOP_MACROS:%=$(FLOW_HOME)/platforms/asap7/lef/%.lef)

# SPARES_DEF may name another DEF of the level, such as a bad copy
check-spares-$(TREE) check-spares-$(TOP): check-spares-%:
	@mkdir -p $(SPARES_DIR)
	LEVEL=$* DEF=$(or $(SPARES_DEF),$(call level_database,$*)) SPARE_TARGET=$(spare_target_$*) \
	  SPARES_OUT=$(SPARES_DIR)/$*.txt LEFS="$(spare_lefs_$*)" \
	  $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) $(CHECKS)/spares.tcl \
	  2>&1 | grep -v "^\[INFO\|^\[WARNING\|^read \|^generated" ; exit $${PIPESTATUS[0]}

# A copy of the partition's DEF that keeps only its first spare group must
# fail on the amount
check-bad-spares:
	@mkdir -p $(BAD)/spares
	$(PYTHON) $(CHECKS)/bad_def.py spares $(call level_database,$(TREE)) $(BAD)/spares/$(TREE).def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-spares-$(TREE) \
	  SPARES_DEF=$(BAD)/spares/$(TREE).def SPARES_DIR=$(BAD)/spares > $(BAD)/spares/$(TREE).txt 2>&1
	grep "^PASS\|^FAIL" $(BAD)/spares/$(TREE).txt
	grep -q "^FAIL spare_area $(TREE): " $(BAD)/spares/$(TREE).txt
	! grep -q "cannot run" $(BAD)/spares/$(TREE).txt
	@echo "bad input spares: the partition with one spare group fails as it must"

# ----------------------------------------------------------------------------
# Slack of the units that the spares serve
# ----------------------------------------------------------------------------
# Setup at SS and hold at FF of each unit's endpoints in both grades, from a
# routed build with sign-off's parasitics, one session for each mode and
# corner. MARGIN_BUILD may name another build folder, such as a release's,
# which is only read. The table of each level goes to MARGIN_DIR/LEVEL.rst.
# The sessions read the hand-off's resolved constraints of each mode and
# corner, whose port delays count from the register that sign-off's timer
# takes as the mean. Read in the router's session, the source constraints
# took another register of the partition, 4.2 ps earlier at SS (run 76). In
# the build itself the resolved constraints are made first; another build
# must hold them. The router's timer still reads port paths more strictly
# than sign-off's: it takes the reference register's early arrival for
# setup and gives back common path pessimism, where sign-off's timer takes
# its late arrival (run 76, link_data[37] in fast at SS: +2.0 ps here,
# +31.8 ps in sign-off).
MARGIN_BUILD ?= $(BUILD)
MARGIN_DIR   ?= $(CHECKS_DIR)/margins
MARGIN_RUN   ?= the build in $(MARGIN_BUILD)
MARGIN_ENV    = DATABASE=$(MARGIN_BUILD)/$$level/final.odb \
                SPEF=$(MARGIN_BUILD)/signoff/$$level/parasitics/CORNER.spef \
                SDC=$(MARGIN_BUILD)/$$level/sdc/MODE_CORNER.sdc \
                TREE_LEF=$(MARGIN_BUILD)/$(TREE)/$(TREE).lef TREE_VIEW=$(MARGIN_BUILD)/$(TREE)/$(TREE)_CORNER.lib

margin-table: $(if $(filter $(abspath $(MARGIN_BUILD)),$(abspath $(BUILD))),sdc-$(TREE) sdc-$(TOP))
	@status=0; for level in $(TREE) $(TOP); do \
	  folder=$(MARGIN_DIR)/$$level; mkdir -p $$folder; rm -f $$folder/*.txt $(MARGIN_DIR)/$$level.rst; \
	  for mode in func fast; do for corner in SS FF; do \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner FIGURES=$$folder/$${mode}_$$corner.txt $(MARGIN_ENV) \
	      $(LAYOUT) -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $$folder/$${mode}_$$corner.log \
	      $(CHECKS)/margins.tcl > $$folder/$${mode}_$$corner.out 2>&1 || status=1; \
	    grep -h "^FAIL\|^margins" $$folder/$${mode}_$$corner.out \
	      || { echo "FAIL margins $$level $$mode $$corner: no verdict, see $$folder/$${mode}_$$corner.out"; status=1; }; \
	  done; done; \
	  tclsh $(CHECKS)/margin_table.tcl $$level $$folder $(MARGIN_DIR)/$$level.rst "$(MARGIN_RUN)" || status=1; \
	done; exit $$status

# A copy of the build without the partition's FF parasitics must fail in
# that session and in the partition's table
check-bad-margins:
	@rm -rf $(BAD)/margins && mkdir -p $(BAD)/margins/build/signoff/$(TREE)/parasitics
	for level in $(TREE) $(TOP); do ln -s $(abspath $(MARGIN_BUILD))/$$level $(BAD)/margins/build/$$level; done
	ln -s $(abspath $(MARGIN_BUILD))/signoff/$(TOP) $(BAD)/margins/build/signoff/$(TOP)
	ln -s $(abspath $(MARGIN_BUILD))/signoff/$(TREE)/parasitics/SS.spef $(BAD)/margins/build/signoff/$(TREE)/parasitics/SS.spef
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory margin-table MARGIN_BUILD=$(BAD)/margins/build \
	  MARGIN_DIR=$(BAD)/margins/tables > $(BAD)/margins/margins.txt 2>&1
	grep "FAIL" $(BAD)/margins/margins.txt
	test "$$(grep -c '^FAIL margins $(TREE) [a-z]* FF: cannot run, .*FF.spef is missing or empty' $(BAD)/margins/margins.txt)" -eq 2
	grep -q "^FAIL margin table $(TREE): cannot run, the figures .*func_FF.txt are missing" $(BAD)/margins/margins.txt
	test -s $(BAD)/margins/tables/$(TOP).rst
	@echo "bad input margins: the build without the partition's FF parasitics fails as it must"
