# Equivalence of a mutated RTL with the RTL, from reset

MUTANT ?= append3_build_idle
MUTANT_PATCH ?= tests/cases/mutants/$(MUTANT).patch
MUTANT_DIR = $(BUILD_DIR)/mutant
MUTANT_RTL = $(addprefix $(MUTANT_DIR)/,$(RTL_FILES))
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder of $(MUTANT_DIR)/work with its inputs in in/ below.
MUTANT_WORK = $(MUTANT_DIR)/work
MUTANT_INPUTS = $(MUTANT_WORK)/in
MUTANT_THREADS ?= 3
MUTANT_WALL_S ?= 1800
MUTANT_RESET_CYCLES ?= 8
MUTANT_LIBS = $(SLOW_LIBS) $(LAYOUT_SLOW_LIBS) $(SRAM_LIBS)

# Block under proof: the peeling unit by default, the back-substitution unit for the mutant
# backsub_stream_zero, or the whole design (MUTANT_TOP=$(DESIGN)), where the search gave no answer
# within 2100 s. The peeling unit is proved with peel_start held at 0.
# The control starts peeling only on entering PHASE_PEEL, after the build is done, and every
# decode begins with an abort or init_start that returns peeling to idle, so no peeling step
# meets a build. A peeling step that cancels its first row operation in the cycle of a build's
# row write would drop that write. make build-invariant proves that the control keeps the two
# apart and that the third append stage never holds up build_idle alone.
MUTANT_TOP ?= $(if $(filter backsub_stream_zero,$(MUTANT)),rqd_dense_backsub,rqd_peel)
ifeq ($(MUTANT_TOP),$(DESIGN))
MUTANT_PARAMETERS = -G NUM_ENGINES=$(NUM_ENGINES)
MUTANT_CLOCKS = 'clk', 'pclk'
MUTANT_RESET = {rst_n: 0, presetn: 0}
MUTANT_CONSTANTS ?= scan_en: 0, test_mode: 0
else ifeq ($(MUTANT_TOP),rqd_dense_backsub)
# The back-substitution unit with one fetch stream for each engine pair, as the design builds it
MUTANT_PARAMETERS = -G NUM_PAIRS=$(shell expr $(NUM_ENGINES) / 2)
MUTANT_CLOCKS = 'clk'
MUTANT_RESET = {reset: 1}
MUTANT_CONSTANTS ?=
else
MUTANT_PARAMETERS =
MUTANT_CLOCKS = 'clk'
MUTANT_RESET = {reset: 1}
MUTANT_CONSTANTS ?= peel_start: 0
endif

.PHONY: mutant-proof mutant-rtl mutant-inputs

# Copy the RTL and apply the mutation, which has to change it
mutant-rtl:
	rm -rf $(MUTANT_DIR)/rtl
	mkdir -p $(MUTANT_DIR)/rtl
	cp $(RTL_FILES) $(MUTANT_DIR)/rtl/
	patch -d $(MUTANT_DIR) -p1 -F0 -N --no-backup-if-mismatch -s -i $(abspath $(MUTANT_PATCH))
	@changed=0; for file in $(RTL_FILES); do \
	  diff -q $$file $(MUTANT_DIR)/$$file > /dev/null || { changed=1; echo "mutant: $(MUTANT_PATCH) changes $$file"; }; \
	done; \
	[ $$changed -eq 1 ] || { echo "mutant: FAIL, $(MUTANT_PATCH) leaves the RTL unchanged"; exit 1; }

# Reference of the RTL and of the mutant, and a netlist of the mutant with the hints of its
# synthesis. The netlist keeps every register as written, so that the proof can pair them by name.
mutant-inputs: mutant-rtl
	rm -rf $(MUTANT_WORK)
	mkdir -p $(MUTANT_INPUTS)
	@echo "mutant: writing the references of $(MUTANT_TOP)"
	@$(SYNTHESIS_TOOL) ref --top $(MUTANT_TOP) $(MUTANT_PARAMETERS) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	  --findings $(MUTANT_INPUTS)/ref.findings -o $(MUTANT_INPUTS)/ref.v $(RTL_FILES) > $(MUTANT_DIR)/ref.log 2>&1 \
	  || (tail -20 $(MUTANT_DIR)/ref.log; exit 1)
	@$(SYNTHESIS_TOOL) ref --top $(MUTANT_TOP) $(MUTANT_PARAMETERS) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	  --findings $(MUTANT_INPUTS)/mutant_ref.findings -o $(MUTANT_INPUTS)/mutant_ref.v $(MUTANT_RTL) \
	  > $(MUTANT_DIR)/mutant_ref.log 2>&1 || (tail -20 $(MUTANT_DIR)/mutant_ref.log; exit 1)
	@echo "mutant: reference findings by kind:"; cut -d' ' -f1 $(MUTANT_INPUTS)/ref.findings | sort | uniq -c
	@echo "mutant: synthesizing the mutant"
	@$(SYNTHESIS_TOOL) --top $(MUTANT_TOP) $(MUTANT_PARAMETERS) $(foreach lib,$(SLOW_LIBS) $(SRAM_LIBS),--lib $(lib)) \
	  --same-polarity --registers keep --period 833 --threads $(MUTANT_THREADS) \
	  --hints $(MUTANT_INPUTS)/hints -o $(MUTANT_INPUTS)/net.v $(MUTANT_RTL) > $(MUTANT_DIR)/synth.log 2>&1 \
	  || (tail -20 $(MUTANT_DIR)/synth.log; exit 1)

# Jobs. The first proves the netlist to be the mutant. The second proves that after the reset
# every run of the mutant's netlist is a run of the RTL, which is the claim. The reference's
# findings name x (reads past the end of short arrays, where synthesis picks any value), so an
# x of the golden may match either value. Scan and test mode are held off at the top, and the
# guard against pulses is off, which with two clocks can't be kept.
empty :=
space := $(empty) $(empty)
comma := ,
define MUTANT_JOB
input_paths:
  - ['in/$(1).v', 'in/$(1).v.boxes']
  - ['in/net.v', 'in/$(1).v.boxes']
verilog_design1_top: '$(MUTANT_TOP)'
verilog_design2_top: '$(MUTANT_TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(MUTANT_LIBS),'$(lib)')))]
mode: replace
$(if $(2),reset: $(MUTANT_RESET)
reset_cycles: $(MUTANT_RESET_CYCLES))
golden_x: dont_care
clock_gates: as_enables
coarse_cells: true
clock: [$(MUTANT_CLOCKS)]
control_rule: off
$(if $(strip $(MUTANT_CONSTANTS)),constants: {$(MUTANT_CONSTANTS)})
hints: ['in/hints']
threads: $(MUTANT_THREADS)
budget_wall_s: $(MUTANT_WALL_S)
report_json: $(3).json
log_file: $(3).log
trace_vcd: $(3).vcd
endef

# Run one job in the work folder; exit 0 alone passes
define run_mutant_job
	@echo "mutant: $(2), at most $(MUTANT_WALL_S) s"
	@cd $$(realpath $(MUTANT_WORK)) && rm -f $(1).json $(1).log $(1).vcd && start=$$(date +%s) && \
	  $(EQUIV_TOOL) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	  grep -v 'search is at work' $(1).out | tail -12 | cut -c1-400; \
	  echo "mutant: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then \
	    echo "mutant: FAIL, $(2) is not proved (exit 1 differs, 2 no answer, 3 to 5 refused or not run; see $(MUTANT_WORK)/$(1).out)"; \
	    exit 1; \
	  fi
endef

# Prove the mutant equivalent to the RTL from reset; only exit 0 passes
mutant-proof: mutant-inputs
# make writes the jobs as it expands the recipe, ahead of every line, so their folder is made
# there as well
	$(shell mkdir -p $(MUTANT_WORK))$(file > $(MUTANT_WORK)/netlist.yaml,$(call MUTANT_JOB,mutant_ref,,netlist))$(file > $(MUTANT_WORK)/reset.yaml,$(call MUTANT_JOB,ref,reset,reset))
	$(call run_mutant_job,netlist,the netlist of the mutant against the mutated RTL)
	$(call run_mutant_job,reset,the mutant against the RTL of $(MUTANT_TOP) from reset)
	@echo "mutant: PASS, $(MUTANT_PATCH) is equivalent to the RTL of $(MUTANT_TOP) from reset$(if $(strip $(MUTANT_CONSTANTS)),$(comma) with $(MUTANT_CONSTANTS) held)"
