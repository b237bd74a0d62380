# Equivalence of a routed netlist with the RTL

EQUIV_TOOL = eqcheck
EQUIV_DIR = $(BUILD_DIR)/equiv
EQUIV_SYNTH_DIR = $(EQUIV_DIR)/synth
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder of $(EQUIV_DIR)/work with its inputs in in/ below.
EQUIV_WORK = $(EQUIV_DIR)/work
EQUIV_INPUTS = $(EQUIV_WORK)/in
EQUIV_STAGE ?= 5_2_detail_route
EQUIV_DATABASE ?= $(FLOW_DIR)/$(EQUIV_STAGE).odb
# A netlist to prove in place of the one written from the stage's database
EQUIV_NETLIST ?=
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200
EQUIV_LIBS = $(SLOW_LIBS) $(LAYOUT_SLOW_LIBS) $(SRAM_LIBS)

.PHONY: equiv equiv-inputs

# Synthesis with its inner stages and hints, from the same script, inputs and options as the
# flow's netlist
$(EQUIV_SYNTH_DIR)/$(DESIGN).v: \
  $(call content_key,equiv_synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/equiv_synth.tcl,SYNTHESIS_TOOL)
	rm -rf $(EQUIV_SYNTH_DIR) $(EQUIV_INPUTS)/stages $(EQUIV_INPUTS)/hints
	mkdir -p $(EQUIV_SYNTH_DIR) $(EQUIV_INPUTS)
	SYNTH_DIR=$(EQUIV_SYNTH_DIR) NETLIST=$@ EQUIV_STAGES=$(EQUIV_INPUTS)/stages EQUIV_HINTS=$(EQUIV_INPUTS)/hints \
	  $(SYNTHESIS_TOOL) tools/equiv_synth.tcl > $(EQUIV_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(EQUIV_SYNTH_DIR)/synth.log; exit 1)
	@if [ -f $(NETLIST) ] && diff -q -I generated-by $@ $(NETLIST) > /dev/null; then \
	  echo "equiv: the stages' synthesis gave the flow's netlist"; \
	else \
	  echo "equiv: note: the stages' synthesis differs from $(NETLIST), the hints guide the search only"; \
	fi

# Reference of the RTL without the scan outputs, which the RTL ties to 0
$(EQUIV_INPUTS)/ref.v: $(call content_key,equiv_ref,$(RTL_FILES) tools/equiv.mk,SYNTHESIS_TOOL DESIGN NUM_ENGINES EQUIV_LIBS)
	mkdir -p $(EQUIV_INPUTS)
	$(SYNTHESIS_TOOL) ref --top $(DESIGN) -G NUM_ENGINES=$(NUM_ENGINES) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_INPUTS)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	@echo "equiv: reference findings by kind:"; cut -d' ' -f1 $(EQUIV_INPUTS)/ref.findings | sort | uniq -c

# Job, after the reference's own example, with both clocks, scan held off, and the guard
# against pulses off, which with two clocks can't be kept. The reference's findings name x
# (reads past the end of short arrays, where synthesis picks any value), so an x of the RTL may
# match either value. The hints ask for the kit's clock gates to be read as enables.
empty :=
space := $(empty) $(empty)
comma := ,
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]
mode: replace
golden_x: dont_care
clock_gates: as_enables
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef

# Prove the netlist of a routed stage equal to the RTL; only exit 0 passes
equiv: $(EQUIV_SYNTH_DIR)/$(DESIGN).v $(EQUIV_INPUTS)/ref.v
ifeq ($(EQUIV_NETLIST),)
	@test -f $(EQUIV_DATABASE) || (echo "equiv: FAIL, $(EQUIV_DATABASE) is missing; run the flow first"; exit 1)
	NETLIST_DATABASE=$(EQUIV_DATABASE) NETLIST_OUT=$(EQUIV_DIR)/$(EQUIV_STAGE).v \
	  $(LAYOUT) -log $(EQUIV_DIR)/write_netlist.log scripts/write_netlist.tcl > /dev/null
	python3 scripts/remove_ports.py $(EQUIV_DIR)/$(EQUIV_STAGE).v $(EQUIV_INPUTS)/net.v --port scan_out
else
	python3 scripts/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_INPUTS)/net.v --port scan_out
endif
# make writes the job as it expands the recipe, ahead of every line and under make -n too, so
# its folder is made there as well
	$(shell mkdir -p $(EQUIV_WORK))$(file > $(EQUIV_WORK)/job.yaml,$(EQUIV_JOB))
	@echo "equiv: proving $(EQUIV_STAGE) against the RTL, at most $(EQUIV_WALL_S) s"
	@cd $$(realpath $(EQUIV_WORK)) && rm -f report.json eqcheck.log && start=$$(date +%s) && \
	  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -15 run.log; \
	  echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then \
	    echo "equiv: FAIL (exit 1 differs, 2 no answer, 3 to 5 refused or not run; see $(EQUIV_WORK)/run.log)"; \
	    exit 1; \
	  fi
	@echo "equiv: $(EQUIV_STAGE) is equivalent to the RTL"
