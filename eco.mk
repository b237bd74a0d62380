# Release 1.1: the decode cycle register, as a functional ECO on release 1.0's routed database

include eco/settings.mk

ECO_DIR = $(BUILD_DIR)/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_KEY_DIR = $(ECO_DIR)/keys
ECO_NETLIST = $(ECO_DIR)/synth/$(DESIGN).v
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_BENCH_FILES = $(shell find tb model tests/unit tests/cases -type f -not -name '*.pyc' | sort)
ECO_STAGE = $(ECO_FLOW_DIR)/eco1_2_repair
ECO_SIGNOFF_CONFIG = signoff/$(DESIGN)_eco1.toml
# The ECO's equivalence proof runs release 1.0's target with the ECO's files and keys. Sub-makes
# that may reach a stage take no other FLOW_DIR or KEY_DIR, because the stages' keys hold them,
# and a sub-make that reads other values would build the stages again.
ECO_EQUIV_MAKE = $(MAKE) --no-print-directory KEY_DIR=$(ECO_KEY_DIR) NETLIST=$(ECO_NETLIST) \
  RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_STAGE=eco1_2_repair EQUIV_DATABASE=$(ECO_STAGE).odb

.PHONY: eco1-source eco1-synth eco1 eco1-route eco1-gds eco1-clock-report eco1-equiv eco1-views eco1-unit-tests

eco1-source: $(ECO_DIR)/design.json
eco1-synth: $(ECO_NETLIST)
eco1-route: $(ECO_FLOW_DIR)/eco1_1_patch.odb
eco1: $(ECO_STAGE).odb
eco1-gds: $(ECO_FLOW_DIR)/eco1_final.gds

# Copy the RTL, the testbench, the model and the unit benches, apply the change, and point the
# design's description at the copy
$(ECO_DIR)/design.json: $(call content_key,eco1_source,flow/eco_source.py eco/cycles.patch design.json $(RTL_FILES) \
  $(ECO_BENCH_FILES))
	python3 flow/eco_source.py --patch eco/cycles.patch --out $(ECO_SRC) --design $@

# The copy's RTL comes with its source. Synthesis is keyed on the RTL's content, so that a change
# of the bench alone leaves the layout as it is.
$(ECO_RTL_FILES): $(ECO_DIR)/design.json ;

# Synthesis of the changed RTL, with the script and settings of release 1.0
$(ECO_NETLIST): $(call content_key,eco1_synth,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl,SYNTHESIS) \
  | $(ECO_DIR)/design.json
	mkdir -p $(ECO_DIR)/synth
	SYNTH_DIR=$(ECO_DIR)/synth NETLIST=$@ RTL_FILES="$(ECO_RTL_FILES)" $(SYNTHESIS) > $(ECO_DIR)/synth/synth.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)
	grep -E "^(cells|registers|area) " $(ECO_DIR)/synth/results.txt

# The patch: the changed registers' cones of the new netlist, against the netlist of release
# 1.0's signed-off layout
$(ECO_DIR)/patch.tcl: $(call content_key,eco1_cones,flow/eco_cones.py $(KEY_DIR)/eco1_synth.key \
  $(KEY_DIR)/7_1_eco.key,ECO_REGISTERS) | $(ECO_NETLIST) $(FLOW_DIR)/7_1_eco.odb
	python3 flow/eco_cones.py --old $(FLOW_DIR)/7_1_eco.v --new $(ECO_NETLIST) --lefs $(CELL_LEFS) $(SRAM_LEFS) \
	  --registers $(foreach pattern,$(ECO_REGISTERS),'$(pattern)') --out $@ | grep -v "rewired"

# Patch, place, clock, stitch and route the ECO on release 1.0's signed-off database, then time it
# as sign-off extracts it
ECO_ENV = FLOW_DIR=$(ECO_FLOW_DIR) BASE_FLOW_DIR=$(FLOW_DIR) ECO_PATCH=$(ECO_DIR)/patch.tcl
$(ECO_FLOW_DIR)/eco1_1_patch.odb: $(call content_key,eco1_1_patch,flow/eco1_patch.tcl flow/common.tcl $(FUNC_SDC) \
  $(KEY_DIR)/eco1_cones.key $(KEY_DIR)/7_1_eco.key,LAYOUT ECO_SINK_DELAY ECO_CLOCK_MARGIN ECO_LEAF_SINKS ECO_LEAF_DISTANCE ECO_PLACE_PASSES ECO_SCAN_HOP SCAN_ENABLE_BUFFER) \
  | $(ECO_DIR)/patch.tcl $(FLOW_DIR)/7_1_eco.odb
	rm -f $(ECO_FLOW_DIR)/eco1_1_patch.spef
	export $(ECO_ENV); $(call run_layout,flow/eco1_patch.tcl,eco1_1_patch,$(ECO_FLOW_DIR)) \
	  || (grep -E "rror|^patch|^legalized|^clock" $(ECO_FLOW_DIR)/logs/eco1_1_patch.log | tail -20; exit 1)
	grep -E "^(clock|patch|legalized|removed|chain|scan|nets with|antenna)" $(ECO_FLOW_DIR)/logs/eco1_1_patch.log
	EXTRACT_STAGE=eco1_1_patch FLOW_DIR=$(ECO_FLOW_DIR) \
	  $(OPENROAD) -log $(ECO_FLOW_DIR)/logs/eco1_1_patch_extract.log flow/extract.tcl > /dev/null

$(ECO_STAGE).odb: $(call content_key,eco1_2_repair,flow/eco1_repair.tcl flow/common.tcl $(FINAL_TIMING_INPUTS) \
  $(KEY_DIR)/eco1_1_patch.key,LAYOUT ECO1_SETUP_MARGIN ECO1_HOLD_MARGIN) | $(ECO_FLOW_DIR)/eco1_1_patch.odb
	export $(ECO_ENV); $(call run_layout,flow/eco1_repair.tcl,eco1_2_repair,$(ECO_FLOW_DIR)) \
	  || (grep -E "rror|^before" $(ECO_FLOW_DIR)/logs/eco1_2_repair.log | tail -20; exit 1)
	grep -E "^(before|kept|antenna)" $(ECO_FLOW_DIR)/logs/eco1_2_repair.log
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) STAGE_TIMING_REPORTS=1 eco1-final-timing

.PHONY: eco1-final-timing
eco1-final-timing:
	$(call run_final_timing,eco1_2_repair)

# Merge the GDS with the cell layouts
$(ECO_FLOW_DIR)/eco1_final.gds: $(call content_key,eco1_gds,flow/gds.py $(KEY_DIR)/eco1_2_repair.key) | $(ECO_STAGE).odb
	GDS_DEF=$(ECO_STAGE).def GDS_OUT=$@ klayout -zz -r flow/gds.py

# Checks of the ECO's layout, with the checks of release 1.0 pointed at its files
eco1-clock-report: $(ECO_STAGE).odb
	$(call clock_report,$(ECO_FLOW_DIR),eco1_2_repair,extracted)

eco1-equiv: $(ECO_STAGE).odb
	$(ECO_EQUIV_MAKE) equiv

eco1-unit-tests: $(ECO_DIR)/design.json
	@failed=""; for bench in $(sort $(wildcard $(ECO_SRC)/tests/unit/*/run*.sh)); do \
	  echo "eco1-unit-tests: $$bench"; \
	  $$bench || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-unit-tests: FAIL$$failed"; exit 1; fi

# Global route of the finished ECO in a scratch session, for the overflow in the crossbar region
$(ECO_FLOW_DIR)/reports/overflow_eco1_2_repair.txt: $(call content_key,eco1_overflow,flow/eco1_overflow.tcl \
  $(KEY_DIR)/eco1_2_repair.key,LAYOUT ROUTE_ITERATIONS) | $(ECO_STAGE).odb
	export FLOW_DIR=$(ECO_FLOW_DIR); $(call run_layout,flow/eco1_overflow.tcl,eco1_overflow,$(ECO_FLOW_DIR))
	cat $@

# Hand-off views of release 1.1, built and checked as release 1.0's
eco1-views: $(ECO_STAGE).odb
	$(MAKE) --no-print-directory VIEWS_DIR=$(ECO_DIR)/views VIEWS_KEY_PREFIX=eco1_ VIEWS_FLOW_DIR=$(ECO_FLOW_DIR) \
	  VIEWS_STAGE=$(ECO_STAGE) VIEWS_STAGE_NAME=eco1_2_repair VIEWS_LAYOUT_KEY=$(KEY_DIR)/eco1_2_repair.key views

# Project checks on the ECO's layout
.PHONY: eco1-frozen-except eco1-check-floorplan eco1-check-reports eco1-xcheck eco1-vt-share eco1-scan-shift eco1-feed-points \
  eco1-signoff-whole eco1-rebuild eco1-route-checks
eco1-check-floorplan: $(ECO_STAGE).odb
	$(PYTHON_ODB) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_6_scan.def --placed $(ECO_STAGE).def

eco1-check-reports: $(ECO_STAGE).odb $(ECO_FLOW_DIR)/reports/overflow_eco1_2_repair.txt
	python3 scripts/check_reports.py --reports $(ECO_FLOW_DIR)/reports --timing-stage eco1_2_repair \
	  --overflow-stage eco1_2_repair --route-stage eco1_2_repair --newer-than $(ECO_NETLIST)

eco1-xcheck: $(ECO_DIR)/design.json
	scripts/xcheck --design $(ECO_DIR)/design.json --parameter NUM_ENGINES=$(NUM_ENGINES) \
	  --work $(ECO_DIR)/checks/xcheck -- $(SIMULATE)

eco1-vt-share: $(ECO_STAGE).odb
	python3 scripts/vt_share.py $(ECO_STAGE).def --max-slvt-pct 32

eco1-scan-shift: $(ECO_STAGE).odb
	python3 scripts/scan_shift.py --netlist $(ECO_STAGE).v --chains $(ECO_FLOW_DIR)/reports/scan_chains.txt \
	  --stdcell $(PLATFORM_DIR)/verilog/stdcell --srams tb/models --work $(ECO_DIR)/scan_shift -- $(SIMULATE)

eco1-feed-points: $(ECO_STAGE).odb
	mkdir -p $(ECO_DIR)/checks
	python3 scripts/feed_points.py $(ECO_STAGE).def > $(ECO_DIR)/checks/feed_points.txt
	grep -A3 "^# Generated by scripts/feed_points.py" $(ECO_SIGNOFF_CONFIG) | diff - $(ECO_DIR)/checks/feed_points.txt
	@echo "eco1-feed-points: $(ECO_SIGNOFF_CONFIG) holds the feed points of eco1_2_repair"

# The frozen check's exceptions in the ECO's configuration, against those that their generator
# writes from the stage's lists
eco1-frozen-except: $(ECO_STAGE).odb
	mkdir -p $(ECO_DIR)/checks
	python3 scripts/frozen_except.py --registers $(ECO_FLOW_DIR)/reports/eco1_registers.txt \
	  --removed $(ECO_FLOW_DIR)/reports/eco1_swept.txt > $(ECO_DIR)/checks/frozen_except.txt
	grep -A2 "^# Generated by scripts/frozen_except.py" $(ECO_SIGNOFF_CONFIG) | diff - $(ECO_DIR)/checks/frozen_except.txt
	@echo "eco1-frozen-except: $(ECO_SIGNOFF_CONFIG) holds the exceptions of the ECO stage"

eco1-signoff-whole:
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(DESIGN)_eco1; \
	  status=$$?; python3 scripts/signoff_verdict.py $(BUILD_DIR)/signoff/$(DESIGN)_eco1/report.json --accept PASS && exit $$status

# Sign-off runs of the ECO's configuration that CI makes: the checks of the RTL and bench, and the
# early check of the routed patch
.PHONY: eco1-signoff-ci eco1-signoff-early
eco1-signoff-ci: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/ci_eco1; \
	  status=$$?; python3 scripts/signoff_verdict.py $(BUILD_DIR)/signoff/ci_eco1/report.json --accept PARTIAL && exit $$status

eco1-signoff-early: $(ECO_FLOW_DIR)/eco1_1_patch.odb
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --early $(ECO_FLOW_DIR)/eco1_1_patch.def -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/early_eco1; \
	  status=$$?; python3 scripts/signoff_verdict.py $(BUILD_DIR)/signoff/early_eco1/report.json --accept PARTIAL && exit $$status

# Start the ECO from no keys and no files of its own, on release 1.0's layout
eco1-rebuild:
	rm -rf $(ECO_DIR) $(KEY_DIR)/eco1_*.key
	$(MAKE) --no-print-directory eco1-gds
