# Tool commands of the flow

SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SYNTHESIS = $(SYNTHESIS_TOOL) tools/synth.tcl
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Run one layout stage: script, log name and, outside the flow folder, the folder of its logs;
# the wall time and peak memory go to logs/times.txt
run_layout = mkdir -p $(or $(3),$(FLOW_DIR))/logs && \
  /usr/bin/time -a -o $(or $(3),$(FLOW_DIR))/logs/times.txt -f "$(2) %e s %M kB" \
  $(LAYOUT) -log $(or $(3),$(FLOW_DIR))/logs/$(2).log $(1) > /dev/null

# Options of the router's own tree builder: a bound on the register trees' skew, and an SRAM
# branch that waits for no other tree
export CTS_OWN_ARGS = -max_skew $(CLOCK_MAX_SKEW)
export SRAM_CTS_OWN_ARGS = -no_tree_balance -max_skew $(SRAM_CLOCK_SKEW)

# Synthesis
$(NETLIST): $(call content_key,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,SYNTHESIS)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(SYNTH_DIR)/synth.log || true

# Cells by unit, from a second synthesis that keeps the units apart
$(SYNTH_DIR)/units.txt: $(KEY_DIR)/synth.key | $(NETLIST)
	UNIT_REPORT=1 $(SYNTHESIS) > $(SYNTH_DIR)/units.log 2>&1 || (tail -20 $(SYNTH_DIR)/units.log; exit 1)

# Gate-level simulation, without the cells' timing
SIMULATOR_TOOL = poppy
SIMULATE = $(SIMULATOR_TOOL) sim -nospecify --threads $(THREADS)

# The simulator's own seed option, which reaches the draws of a bench's always blocks
SIMULATE_SEED = --seed
