# ============================================================================
# tools.mk
# Tool commands of the synthesis, layout and equivalence steps
# ============================================================================

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy

LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS     := $(foreach vt,RVT LVT SLVT,\
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

TOOL_SCRIPTS := tools/synth.tcl tools/eqcheck_netlist.py

# ----------------------------------------------------------------------------
# Synthesis: $(call synthesize,DESIGN,FOLDER,SDC,MACROS,FILES,RESETS[,VIEWS,SETTINGS])
# ----------------------------------------------------------------------------
# VIEWS are the Liberty files of hardened partitions, whose RTL stays out of
# FILES. SETTINGS is a flow settings file that the constraints read.
define synthesize
	rm -rf $(2)/stages && mkdir -p $(2)
	DESIGN=$(1) SYNTH_DIR=$(2) SYNTH_SDC=$(3) MACROS="$(4)" SYNTH_FILES="$(5)" RESET_INPUTS="$(6)" \
	  $(if $(7),BLOCK_LIBS="$(7)") $(if $(8),FLOW_SETTINGS=$(8)) THREADS=$(THREADS) \
	  $(SYNTHESIS) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(2)/synth.log
endef

# ----------------------------------------------------------------------------
# Simulation of a check bench: $(call simulate,FILE_LIST,TOP,LOG)
# ----------------------------------------------------------------------------
# Four states from an unknown start, cells without their timing. An $$error
# ends the run with a non-zero status.
CHECK_THREADS ?= 2

define simulate
	$(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) -nospecify > $(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Activity of a bench run: $(call simulate_activity,FILE_LIST,TOP,LOG,PLUSARGS,SAIF,SCOPE,FROM_PS)
# ----------------------------------------------------------------------------
# Net toggles of the SCOPE instance (dot-separated) from FROM_PS to the end
# of the run, as SAIF in picoseconds.
POWER_THREADS ?= 4

define simulate_activity
	$(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads $(POWER_THREADS) -nospecify $(4) \
	  --activity $(5) --activity-scope $(6) --activity-from $(7) > $(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Layout: $(call layout,SCRIPT,LOG)
# ----------------------------------------------------------------------------
define layout
	$(LAYOUT) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
	  || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence: $(call equivalence,DESIGN,FOLDER,NETLIST,STAGES,MACROS,FILES)
# ----------------------------------------------------------------------------
# The reference and the netlist lose the scan outputs, and scan_en is held at
# 0, so the proof covers functional mode. The checker takes no link in its
# path and no input in its working folder.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS) ref --top $(1) $(foreach lib,$(SS_LIBS) $(5:%=$(LIB_DIR)/%.lib),--lib $(lib)) \
	  --remove-port scan_out -o $(2)/in/reference.v $(6) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
	python3 tools/eqcheck_netlist.py $(3) $(2)/in/netlist.v scan_out
	cp -r $(4) $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS) $(5:%=$(LIB_DIR)/%.lib),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['dsp_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Equivalence of a routed unit: $(call equivalence_unit,DESIGN,FOLDER,NETLIST,STAGES,LIBS,FILES,CLOCKS,LABEL)
# ----------------------------------------------------------------------------
# LIBS hold the cells, the SRAMs and any partition view, whose instances are
# compared at their pins. The synthesis stages must be given as hints, because
# the adder trees were restructured: without them 550 points of run 53's
# partition were still open after 786 s. With two clocks the control rule is
# off, since hclk and dsp_clk are asynchronous and sign-off checks their
# crossings. Only a proof of every point passes, so a difference, an open
# point and a run out of time all fail. Idle spare flops are set aside in the
# netlist copy by eqcheck_spares.py and listed in FOLDER/spares.txt, which
# the verdict names.
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 1800

define equivalence_unit
	@test -s $(3) || { echo "FAIL $(8): cannot run, the netlist $(3) is missing"; exit 1; }
	@test -s $(4)/ladder.txt || { echo "FAIL $(8): cannot run, the synthesis stages $(4) are missing"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS) ref --top $(1) $(foreach lib,$(5),--lib $(lib)) --threads $(EQUIV_THREADS) \
	  --remove-port scan_out --findings $(2)/findings.txt -o $(2)/in/reference.v $(6) > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; echo "FAIL $(8): cannot run, no reference"; exit 1; }
	python3 tools/eqcheck_netlist.py $(3) $(2)/in/netlist.v scan_out
	python3 tools/eqcheck_spares.py $(2)/in/netlist.v $(2)/spares.txt
	cp -r $(4) $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]"; \
	  $(if $(word 2,$(7)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	$(call equivalence_verdict,$(2),$(8))
endef

# $(call equivalence_verdict,FOLDER,LABEL): the job of FOLDER and its line
define equivalence_verdict
	@cd "$$(realpath $(1))" && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@python3 tools/eqcheck_verdict.py "$(2)" $(1) $$(cat $(1)/status 2> /dev/null || echo 5) | tee $(1)/verdict.txt; exit $${PIPESTATUS[0]}
endef

# ----------------------------------------------------------------------------
# Register by register: $(call equivalence_registers,DESIGN,FOLDER,NETLIST,LIBS,CLOCKS,LABEL,SYNTH_ENV,SYNTH_NETLIST)
# ----------------------------------------------------------------------------
# The level's synthesis runs again and also writes the words reference: the
# RTL as read, in word cells, with every flip-flop under its netlist name.
# The names fit only if the rerun gives the build's netlist (SYNTH_NETLIST)
# byte for byte. SYNTH_ENV holds the synthesis script's inputs as variables.
# The top's scan lockup latches become buffers in the netlist copy, because
# no register of the reference pairs with them and only the shift path reads
# them. Idle spare flops are set aside as in the routed proof, because
# eqcheck pairs every register or stops. The word cells' checker rules need
# the control rule off here, so glitches are not looked for.
define equivalence_registers
	@test -s $(3) || { echo "FAIL $(6): cannot run, the netlist $(3) is missing"; exit 1; }
	@test -s $(8) || { echo "FAIL $(6): cannot run, the synthesis netlist $(8) is missing"; exit 1; }
	rm -rf $(2) && mkdir -p $(2)/in $(2)/synth
	DESIGN=$(1) SYNTH_DIR=$(2)/synth $(7) THREADS=$(EQUIV_THREADS) \
	  $(SYNTHESIS) tools/words_reference.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; echo "FAIL $(6): cannot run, synthesis stopped"; exit 1; }
	@cmp -s $(2)/synth/synth.v $(8) || { echo "FAIL $(6): cannot run, synthesis no longer gives $(8)"; exit 1; }
	python3 tools/eqcheck_netlist.py $(2)/synth/words.v $(2)/in/words.v scan_out
	python3 tools/eqcheck_netlist.py --lockup-buffers $(3) $(2)/in/netlist.v scan_out
	python3 tools/eqcheck_spares.py $(2)/in/netlist.v $(2)/spares.txt
	mv $(2)/synth/stages $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/words.v']"; \
	  echo "  - ['in/netlist.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(4),'$(abspath $(lib))'))]"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: words"; \
	  echo "control_rule: off"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	$(call equivalence_verdict,$(2),$(6))
endef

space := $(empty) $(empty)
comma := ,
