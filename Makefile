# rq_decoder implementation

SHELL := /bin/bash

# A recipe that fails leaves no target behind, so that the next make runs it again
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -c

include flow/settings.mk

export BUILD_DIR = build
export SYNTH_DIR = $(BUILD_DIR)/synth
export FLOW_DIR = $(BUILD_DIR)/flow
export NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Expand the source list once, since each expansion runs Python again
RTL_FILES := $(RTL_FILES)
PYTHON_ODB = openroad -python -exit -no_splash

# Content keys
# A step depends on its key, $(KEY_DIR)/NAME.key, which holds the sha256 of each input file and
# the value of each setting that the inputs read from the environment or that the rule names.
# The key is rewritten only when that text changes, so that a step reruns on new content and
# never on a new date alone. A step takes the step before it through that step's key.
KEY_DIR = $(BUILD_DIR)/keys
SETTING_READ = (env\(|environ\[|environ\.get\(|getenv\()[^A-Z]?[A-Z][A-Z0-9_]*
settings_read = $(shell grep -ohsE '$(SETTING_READ)' $(filter-out %.key,$(1)) | grep -oE '[A-Z][A-Z0-9_]*$$' | sort -u)
quoted = '$(subst ','\'',$(1))'
key_text = sha256sum $(1) < /dev/null && \
  $(foreach name,$(sort $(2) $(call settings_read,$(1))),printf '%s=%s\n' $(name) $(call quoted,$($(name))) &&) true
write_key = $(shell mkdir -p $(dir $(1)) && { $(call key_text,$(2),$(3)); } > $(1).new && \
  { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); } || echo 'echo "$(1) is not written"; exit 1')

# Write keys under make -n and -q too, so that these plan from content. The recipe line
# expands to nothing and its + makes make look at the key's date again.
define key_rule
$(KEY_DIR)/$(1).key: $(2) FORCE
	+@$$(call write_key,$$@,$(2),$(3))
endef

# Key file of step NAME: $(call content_key,NAME,INPUT FILES,OTHER SETTINGS)
content_key = $(eval $(call key_rule,$(1),$(2),$(3)))$(KEY_DIR)/$(1).key

include tools/flow.mk

# Run the flow through detailed routing by default
.DEFAULT_GOAL := route

.PHONY: synth units floorplan place cts groute route fill eco gds picture clean-flow check-floorplan scan-shift clock-report grid-report sram-cuts run port-paths FORCE

synth: $(NETLIST)

FORCE:

units: $(SYNTH_DIR)/units.txt

floorplan: $(FLOW_DIR)/2_6_scan.odb

place: $(FLOW_DIR)/3_3_detail_place.odb

cts: $(FLOW_DIR)/4_1_cts.odb

groute: $(FLOW_DIR)/5_1_global_route.odb

route: $(FLOW_DIR)/5_2_detail_route.odb

fill: $(FLOW_DIR)/6_1_fill.odb

eco: $(FLOW_DIR)/7_1_eco.odb

gds: $(FLOW_DIR)/7_final.gds

picture: doc/layout.png

# Key of a layout stage: its script and other inputs, the router's command, and the step before
layout_key = $(call content_key,$(1),$(2) flow/common.tcl $(KEY_DIR)/$(3).key,LAYOUT)
TIMING_INPUTS = $(FUNC_SDC) flow/report_timing.tcl

# Floorplan
$(FLOW_DIR)/core.tcl: $(call content_key,core_size,flow/core_size.py $(KEY_DIR)/synth.key,CELL_LEFS SRAM_LEFS CELL_AREA) \
  | $(NETLIST)
	mkdir -p $(FLOW_DIR)
	python3 flow/core_size.py --netlist $(NETLIST) --lefs $(CELL_LEFS) $(SRAM_LEFS) \
	  $(if $(CELL_AREA),--cell-area $(CELL_AREA)) --out $@

$(FLOW_DIR)/2_1_floorplan.odb: $(call layout_key,2_1_floorplan,flow/floorplan.tcl $(FUNC_SDC),core_size) \
  | $(FLOW_DIR)/core.tcl
	$(call run_layout,flow/floorplan.tcl,2_1_floorplan)

# Macros
$(FLOW_DIR)/macros.tcl: $(call content_key,place_macros,flow/place_macros.py $(KEY_DIR)/2_1_floorplan.key,PYTHON_ODB) \
  | $(FLOW_DIR)/2_1_floorplan.odb
	$(PYTHON_ODB) flow/place_macros.py $(FLOW_DIR)/2_1_floorplan.def $@ 2>&1 | grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components"

$(FLOW_DIR)/2_2_macros.odb: $(call layout_key,2_2_macros,flow/macros.tcl,place_macros) | $(FLOW_DIR)/macros.tcl
	$(call run_layout,flow/macros.tcl,2_2_macros)

# Pins
$(FLOW_DIR)/pins.tcl: $(call content_key,place_pins,flow/place_pins.py $(KEY_DIR)/2_2_macros.key,PYTHON_ODB) \
  | $(FLOW_DIR)/2_2_macros.odb
	$(PYTHON_ODB) flow/place_pins.py $(FLOW_DIR)/2_2_macros.def $@ 2>&1 | grep -v "^\[\|^OpenROAD\|^Features\|^This program\|^Components"

$(FLOW_DIR)/2_3_pins.odb: $(call layout_key,2_3_pins,flow/pins.tcl,place_pins) | $(FLOW_DIR)/pins.tcl
	$(call run_layout,flow/pins.tcl,2_3_pins)

# Taps, power grid and scan flops
$(FLOW_DIR)/2_4_taps.odb: $(call layout_key,2_4_taps,flow/taps.tcl,2_3_pins) | $(FLOW_DIR)/2_3_pins.odb
	$(call run_layout,flow/taps.tcl,2_4_taps)

$(FLOW_DIR)/2_5_grid.odb: $(call layout_key,2_5_grid,flow/grid.tcl flow/pdn.tcl,2_4_taps) | $(FLOW_DIR)/2_4_taps.odb
	$(call run_layout,flow/grid.tcl,2_5_grid)

$(FLOW_DIR)/2_6_scan.odb: $(call layout_key,2_6_scan,flow/scan_swap.tcl,2_5_grid) | $(FLOW_DIR)/2_5_grid.odb
	$(call run_layout,flow/scan_swap.tcl,2_6_scan)

# Placement
$(FLOW_DIR)/3_1_global_place.odb: $(call layout_key,3_1_global_place,flow/global_place.tcl $(FUNC_SDC),2_6_scan) \
  | $(FLOW_DIR)/2_6_scan.odb
	$(call run_layout,flow/global_place.tcl,3_1_global_place)

# Scan chains by location, and the scan_en buffer tree
$(FLOW_DIR)/3_2_scan_stitch.odb: $(call layout_key,3_2_scan_stitch,flow/scan_stitch.tcl,3_1_global_place) \
  | $(FLOW_DIR)/3_1_global_place.odb
	$(call run_layout,flow/scan_stitch.tcl,3_2_scan_stitch)

$(FLOW_DIR)/3_3_detail_place.odb: \
  $(call layout_key,3_3_detail_place,flow/detail_place.tcl $(TIMING_INPUTS),3_2_scan_stitch) | $(FLOW_DIR)/3_2_scan_stitch.odb
	$(call run_layout,flow/detail_place.tcl,3_3_detail_place)

# Clock tree
$(FLOW_DIR)/4_1_cts.odb: $(call layout_key,4_1_cts,flow/cts.tcl $(TIMING_INPUTS),3_3_detail_place) \
  | $(FLOW_DIR)/3_3_detail_place.odb
	$(call run_layout,flow/cts.tcl,4_1_cts)

# Global route
$(FLOW_DIR)/5_1_global_route.odb: $(call layout_key,5_1_global_route,flow/global_route.tcl $(TIMING_INPUTS),4_1_cts) \
  | $(FLOW_DIR)/4_1_cts.odb
	$(call run_layout,flow/global_route.tcl,5_1_global_route)

# Detailed route
$(FLOW_DIR)/5_2_detail_route.odb: \
  $(call layout_key,5_2_detail_route,flow/detail_route.tcl $(FUNC_SDC),5_1_global_route) | $(FLOW_DIR)/5_1_global_route.odb
	$(call run_layout,flow/detail_route.tcl,5_2_detail_route)

# Extract a saved stage's DEF and time it in OpenROAD, the extractor and timer of sign-off, in
# one session a corner, and join the two summaries. With STAGE_TIMING_REPORTS=0 it is only
# extracted.
# The router's extraction and its timing of port budgets differ from sign-off's (run record 10).
OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
FINAL_TIMING_INPUTS = flow/extract.tcl flow/stage_timing.tcl $(TIMING_INPUTS)
run_openroad = /usr/bin/time -a -o $(FLOW_DIR)/logs/times.txt -f "$(2) %e s %M kB" \
  $(OPENROAD) -log $(FLOW_DIR)/logs/$(2).log $(1) > /dev/null
STAGE_TIMING_REPORTS ?= 1
run_final_timing = \
  rm -f $(FLOW_DIR)/reports/timing_$(1).txt $(FLOW_DIR)/reports/timing_$(1)_slow.txt \
    $(FLOW_DIR)/reports/timing_$(1)_fast.txt && \
  EXTRACT_STAGE=$(1) $(call run_openroad,flow/extract.tcl,$(1)_extract) && \
  $(if $(filter 0,$(STAGE_TIMING_REPORTS)),echo "$(1): extracted and not timed",$(call stage_timing,$(1)))
stage_timing = \
  TIMING_STAGE=$(1) TIMING_CORNER=slow $(call run_openroad,flow/stage_timing.tcl,$(1)_timing_slow) && \
  TIMING_STAGE=$(1) TIMING_CORNER=fast $(call run_openroad,flow/stage_timing.tcl,$(1)_timing_fast) && \
  cat $(FLOW_DIR)/reports/timing_$(1)_slow.txt $(FLOW_DIR)/reports/timing_$(1)_fast.txt \
    > $(FLOW_DIR)/reports/timing_$(1).txt && \
  cat $(FLOW_DIR)/reports/timing_$(1).txt

# Fill and final timing
$(FLOW_DIR)/6_1_fill.odb: $(call layout_key,6_1_fill,flow/fill.tcl $(FINAL_TIMING_INPUTS),5_2_detail_route) \
  | $(FLOW_DIR)/5_2_detail_route.odb
	$(call run_layout,flow/fill.tcl,6_1_fill)
	$(call run_final_timing,6_1_fill)

# Timing ECO on the routed database, on the fill stage's extraction, and final timing
$(FLOW_DIR)/7_1_eco.odb: $(call layout_key,7_1_eco,flow/eco.tcl $(FINAL_TIMING_INPUTS),6_1_fill) | $(FLOW_DIR)/6_1_fill.odb
	$(call run_layout,flow/eco.tcl,7_1_eco)
	$(call run_final_timing,7_1_eco)

# Merge the GDS with the cell layouts
$(FLOW_DIR)/7_final.gds: $(call content_key,gds,flow/gds.py $(KEY_DIR)/7_1_eco.key) | $(FLOW_DIR)/7_1_eco.odb
	GDS_DEF=$(FLOW_DIR)/7_1_eco.def GDS_OUT=$@ klayout -zz -r flow/gds.py

# Picture of the routed layout, committed as doc/layout.png
PICTURE_WIDTH ?= 1400
PICTURE_GRID_WEIGHT ?= 0.3
PICTURE_STAGE ?= $(FLOW_DIR)/7_1_eco
PICTURE_LAYOUT_KEY ?= $(KEY_DIR)/7_1_eco.key
doc/layout.png: $(call content_key,picture,flow/picture.tcl flow/picture.py flow/png_note.py $(PICTURE_LAYOUT_KEY),PICTURE_WIDTH PICTURE_GRID_WEIGHT) \
  | $(PICTURE_STAGE).odb
	mkdir -p $(FLOW_DIR)/picture $(FLOW_DIR)/logs
	PICTURE_DEF=$(PICTURE_STAGE).def PICTURE_DIR=$(FLOW_DIR)/picture PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	python3 flow/picture.py $(FLOW_DIR)/picture/floorplan.png $(FLOW_DIR)/picture/cells.png $(FLOW_DIR)/picture/grid.png \
	  doc/layout.png $(PICTURE_GRID_WEIGHT)
	python3 flow/png_note.py doc/layout.png "Generated by make picture (flow/picture.tcl, flow/picture.py) from the routed layout"

# Checks
# Hold the placed design to the floorplan and scan targets
check-floorplan: $(FLOW_DIR)/3_3_detail_place.odb
	$(PYTHON_ODB) scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_6_scan.def \
	  --placed $(FLOW_DIR)/3_3_detail_place.def

# Shift a pattern through every scan chain of the placed netlist, or of another stage's
SCAN_NETLIST ?= $(FLOW_DIR)/3_3_detail_place.v
scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(FLOW_DIR)/reports/scan_chains.txt \
	  --stdcell $(PLATFORM_DIR)/verilog/stdcell --srams tb/models --work $(BUILD_DIR)/scan_shift -- $(SIMULATE)

# Estimate the static drop of the grid of a stage with the instance power of a sign-off power
# check, fed at the feed points of the integration notes. The sign-off's ir check is the judge.
GRID_STAGE ?= 7_1_eco
POWER_MAP ?= $(BUILD_DIR)/signoff/$(DESIGN)/power/instances.tsv
grid-report: $(FLOW_DIR)/$(GRID_STAGE).odb
	@test -f $(POWER_MAP) || (echo "grid-report: $(POWER_MAP) is missing, run the sign-off's power check first"; exit 1)
	mkdir -p $(FLOW_DIR)/grid $(FLOW_DIR)/logs
	python3 scripts/feed_points.py $(FLOW_DIR)/$(GRID_STAGE).def --tcl > $(FLOW_DIR)/grid/feed_points.tcl
	for net in VDD VSS; do \
	  GRID_DB=$(FLOW_DIR)/$(GRID_STAGE).odb GRID_NET=$$net GRID_OUT=$(FLOW_DIR)/grid POWER_MAP=$(POWER_MAP) \
	    FEED_POINTS=$(FLOW_DIR)/grid/feed_points.tcl FEED_SIZE=$(STRAP_WIDTH) \
	    $(LAYOUT) -log $(FLOW_DIR)/logs/grid_$$net.log flow/grid_report.tcl > /dev/null || exit 1; \
	  grep -E "^grid_report|IR drop|Percentage drop" $(FLOW_DIR)/logs/grid_$$net.log; \
	done | tee $(FLOW_DIR)/reports/grid_$(GRID_STAGE).txt

# Report insertion, skew and the SRAM offset at both corners
# $(call clock_report,FLOW FOLDER,STAGE,PARASITICS) runs the report on a stage of a flow folder.
CLOCK_STAGE ?= 4_1_cts
CLOCK_PARASITICS ?= placement
define clock_report
	mkdir -p $(1)/reports $(1)/logs
	rm -f $(1)/reports/clock_$(2).txt $(1)/logs/clock_slow.log $(1)/logs/clock_fast.log
	status=0; for corner in slow fast; do \
	  FLOW_DIR=$(1) CORNER=$$corner STAGE=$(2) PARASITICS=$(3) \
	    $(LAYOUT) -log $(1)/logs/clock_$$corner.log scripts/clock_report.tcl > /dev/null || status=1; \
	  grep "clock_report:\|rror" $(1)/logs/clock_$$corner.log | tee -a $(1)/reports/clock_$(2).txt; \
	  grep -q "^clock_report: $$corner passes" $(1)/logs/clock_$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ] || grep -q "FAIL\|rror" $(1)/reports/clock_$(2).txt; then \
	  echo "clock-report: FAIL at $(2), see $(1)/logs/clock_slow.log and clock_fast.log"; exit 1; \
	fi
endef

clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	$(call clock_report,$(FLOW_DIR),$(CLOCK_STAGE),$(CLOCK_PARASITICS))

# Count the cuts on the SRAMs' M4 supply pins
CUTS_STAGE ?= 7_1_eco
sram-cuts: $(FLOW_DIR)/$(CUTS_STAGE).odb
	mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	SUPPLY_DB=$(FLOW_DIR)/$(CUTS_STAGE).odb $(LAYOUT) -log $(FLOW_DIR)/logs/sram_cuts.log scripts/sram_supply_cuts.tcl > /dev/null
	grep "^sram_supply_cuts:" $(FLOW_DIR)/logs/sram_cuts.log | tee $(FLOW_DIR)/reports/sram_supply_cuts_$(CUTS_STAGE).txt

# Netlists are written beside the stage databases
$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb ;

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.tcl $(FLOW_DIR)/*.v $(FLOW_DIR)/*.sdc $(FLOW_DIR)/*.spef \
	  $(FLOW_DIR)/*.gds $(FLOW_DIR)/logs $(FLOW_DIR)/reports

# Run a scratch layout script with the flow's settings: make run SCRIPT=file
run:
	$(call run_layout,$(SCRIPT),scratch)

# Setup paths from one input port to each of its endpoints in the final layout, on the wires that
# the whole sign-off of grade 1300 extracted at SS (PATHS_SPEF= estimates them from the placement).
# It fails where the port reaches a clock gate's enable.
PATHS_PORT ?= m_axis_tready
PATHS_SPEF ?= $(BUILD_DIR)/signoff/$(DESIGN)_1300/parasitics/SS.spef
PATHS_DEF ?= $(FLOW_DIR)/7_1_eco.def
port-paths:
	@test -z "$(PATHS_SPEF)" || test -f $(PATHS_SPEF) || (echo "port-paths: $(PATHS_SPEF) is missing"; exit 1)
	export PATHS_PORT=$(PATHS_PORT) PATHS_DEF=$(PATHS_DEF) PATHS_SPEF=$(PATHS_SPEF); \
	  $(call run_layout,scripts/port_paths.tcl,port_paths)
	grep "^port_paths:" $(FLOW_DIR)/logs/port_paths.log | tee $(FLOW_DIR)/reports/port_paths_$(PATHS_PORT).txt | tail -4
include checks.mk
include views.mk
