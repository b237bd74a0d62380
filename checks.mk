# Checks, CI and sign-off

include tools/equiv.mk
include tools/mutant.mk

SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
# One layout is signed off in two speed grades: by the specification's limits at 833 ps, and by
# grade 1300's at 769 ps
GRADE_1300 = $(DESIGN)_1300
SIGNOFF_CONFIG_1300 = signoff/$(GRADE_1300).toml
SIGNOFF_JOBS = 4
CHECKS_DIR = $(BUILD_DIR)/checks

# Checks that CI runs from the sign-off configuration, coverage among them since it reached 90%
# of lines and branches
CI_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants

# Stages that the checks read: CI routes in detail and stops, sign-off goes on to the timing ECO. Only
# global route writes the overflow, and detailed route writes no timing.
CHECK_STAGE ?= 5_2_detail_route
REPORT_STAGE ?= 5_1_global_route
OVERFLOW_STAGE = 5_1_global_route
PLACED_DEF = $(FLOW_DIR)/3_3_detail_place.def
CI_STAGES = CHECK_STAGE=5_2_detail_route REPORT_STAGE=5_1_global_route EQUIV_STAGE=5_2_detail_route
SIGNOFF_STAGES = CHECK_STAGE=7_1_eco REPORT_STAGE=7_1_eco EQUIV_STAGE=7_1_eco \
  SCAN_NETLIST=$(FLOW_DIR)/7_1_eco.v CLOCK_STAGE=7_1_eco CLOCK_PARASITICS=extracted

CI_STEPS = model-tests signoff-ci route signoff-early signoff-early-1300 check-floorplan check-reports xcheck vt-share equiv
SIGNOFF_STEPS = rebuild views signoff-whole signoff-whole-1300 port-paths check-floorplan check-reports xcheck vt-share equiv scan-shift clock-report \
  feed-points model-tests unit-tests unit-mutants lockstep build-invariant sram-read-proofs register-proofs activity power-breakdown power-breakdown-1300

# Commands that the build and the checks call, beside the tools of tools/
PREREQUISITE_COMMANDS = $(SIGNOFF) $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR_TOOL) $(EQUIV_TOOL) openroad klayout \
  verilator python3 patch sha256sum
# The induction proofs of make signoff also need the open proof tools
PROOF_COMMANDS = sby yosys yices-smt2

.PHONY: prerequisites ci signoff model-tests unit-tests unit-mutants build-invariant sram-read-proofs register-proofs signoff-ci signoff-early signoff-whole \
  signoff-early-1300 signoff-whole-1300 rebuild check-reports xcheck vt-share \
  feed-points lockstep

# Run make targets one after another, so that memory stays low, and time and count them.
# A step that fails doesn't stop the ones after it. The loop runs under make -n too, where each
# step prints its plan, and their list goes beside the summary of the last real run.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
define run_steps
	+@mkdir -p $(CHECKS_DIR); summary=$(CHECKS_DIR)/$(1)$(if $(DRY_RUN),_plan).txt; : > $$summary; passed=0; failed=0; \
	for step in $(2); do \
	  echo "$(1): $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step $(3); then \
	    result=$(if $(DRY_RUN),planned,passed); passed=$$((passed + 1)); \
	  else \
	    result=FAILED; failed=$$((failed + 1)); \
	  fi; \
	  printf "%-16s %-7s %6d s\n" $$step $$result $$(( $$(date +%s) - start )) >> $$summary; \
	  echo "$(1): $$step $$result"; \
	done; \
	echo "$(1) steps:"; cat $$summary; \
	echo "$$passed $(if $(DRY_RUN),planned,passed), $$failed failed" | tee -a $$summary; \
	[ $$failed -eq 0 ]
endef

# Stop at once on a missing command or Python package, before any stage runs
prerequisites:
	python3 scripts/check_prerequisites.py --commands $(PREREQUISITE_COMMANDS) --requirements model/requirements.txt

# CI routes in detail and checks that stage
ci: prerequisites
	$(call run_steps,ci,$(CI_STEPS),$(CI_STAGES))

# Rebuild every stage from the RTL to GDS and the hand-off views, then run the whole sign-off and
# every own check and test on the layout
signoff: prerequisites
	python3 scripts/check_prerequisites.py --commands $(PROOF_COMMANDS) --requirements model/requirements.txt
	$(call run_steps,signoff,$(SIGNOFF_STEPS),$(SIGNOFF_STAGES))

# Model tests
model-tests:
	python3 -m pytest -q tests/model

# Invariants of the build under the control, and the tuple generator's operating rule on the
# requests of the peeling unit (peel) and, under one rule of its environment, of the egress
# (egress), by induction on copies of the RTL and tests/formal. Only a pass (exit 0) of both proofs
# passes, and an unknown or a time-out counts as undecided. BUILD_INVARIANT_PATCH=FILE runs the
# proofs on the RTL with that patch applied.
BUILD_INVARIANT_PROOFS = peel egress
BUILD_INVARIANT_DIR = $(BUILD_DIR)/formal/build_invariant
BUILD_INVARIANT_PATCH ?=
build-invariant:
	@rm -rf $(BUILD_INVARIANT_DIR)
	@mkdir -p $(BUILD_INVARIANT_DIR)/tests
	@cp -r rtl $(BUILD_INVARIANT_DIR)/rtl
	@cp -r tests/formal $(BUILD_INVARIANT_DIR)/tests/formal
	$(if $(BUILD_INVARIANT_PATCH),patch -d $(BUILD_INVARIANT_DIR) -p1 -F0 -N --no-backup-if-mismatch -s -i $(abspath $(BUILD_INVARIANT_PATCH)))
	@failed=""; for proof in $(BUILD_INVARIANT_PROOFS); do \
	  echo "build-invariant: $$proof running"; \
	  start=$$(date +%s); \
	  (cd $(BUILD_INVARIANT_DIR)/tests/formal && sby -f -d ../../$$proof build_invariant.sby $$proof) > $(BUILD_INVARIANT_DIR)/$$proof.log 2>&1; \
	  status=$$?; \
	  grep -E 'summary: +failed assertion|DONE' $(BUILD_INVARIANT_DIR)/$$proof.log | sed 's/^/  /'; \
	  case $$status in 0) result=PASS;; 4|8) result=UNDECIDED;; *) result=FAIL;; esac; \
	  [ $$status -eq 0 ] || failed="$$failed $$proof"; \
	  echo "build-invariant: $$proof $$result (sby exit $$status) in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "build-invariant: FAIL$$failed, logs in $(BUILD_INVARIANT_DIR)"; exit 1; fi; \
	echo "build-invariant: both proofs pass"

# SRAM read data used only in the cycle after a read of its macro, by induction on copies of the
# RTL and tests/formal. Only a pass (exit 0) of every proof passes, and an unknown or a time-out
# counts as undecided. SRAM_READ_PATCH=FILE runs the proofs on the RTL with that patch applied.
SRAM_READ_PROOFS = bank lemmas core
SRAM_READ_DIR = $(BUILD_DIR)/formal/sram_read
SRAM_READ_PATCH ?=
sram-read-proofs:
	@rm -rf $(SRAM_READ_DIR)
	@mkdir -p $(SRAM_READ_DIR)/tests
	@cp -r rtl $(SRAM_READ_DIR)/rtl
	@cp -r tests/formal $(SRAM_READ_DIR)/tests/formal
	$(if $(SRAM_READ_PATCH),patch -d $(SRAM_READ_DIR) -p1 -F0 -N --no-backup-if-mismatch -s -i $(abspath $(SRAM_READ_PATCH)))
	@failed=""; for proof in $(SRAM_READ_PROOFS); do \
	  echo "sram-read-proofs: $$proof running"; \
	  start=$$(date +%s); \
	  (cd $(SRAM_READ_DIR)/tests/formal && sby -f -d ../../$$proof sram_read.sby $$proof) > $(SRAM_READ_DIR)/$$proof.log 2>&1; \
	  status=$$?; \
	  grep -E 'summary: +failed assertion|DONE' $(SRAM_READ_DIR)/$$proof.log | sed 's/^/  /'; \
	  case $$status in 0) result=PASS;; 4|8) result=UNDECIDED;; *) result=FAIL;; esac; \
	  [ $$status -eq 0 ] || failed="$$failed $$proof"; \
	  echo "sram-read-proofs: $$proof $$result (sby exit $$status) in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "sram-read-proofs: FAIL$$failed, logs in $(SRAM_READ_DIR)"; exit 1; fi; \
	echo "sram-read-proofs: all $(words $(SRAM_READ_PROOFS)) proofs pass"

# Registers that the next release adds, by induction on copies of the RTL, release 1.2's RTL from
# git (commit REGISTER_BASE) and tests/formal: the tuple generator and the control equal release
# 1.2's units at every output in every cycle after reset, and the egress's output stage sends each
# beat it takes once, in order and stable under back-pressure. Only a pass (exit 0) of every proof
# passes, and an unknown or a time-out counts as undecided. REGISTER_PATCH=FILE runs the proofs on
# the current RTL with that patch applied.
REGISTER_BASE ?= ac3b6e9
REGISTER_PROOFS = tuple ctrl egress
REGISTER_DIR = $(BUILD_DIR)/formal/register
REGISTER_PATCH ?=
register-proofs:
	@rm -rf $(REGISTER_DIR)
	@mkdir -p $(REGISTER_DIR)/tests $(REGISTER_DIR)/base
	@cp -r rtl $(REGISTER_DIR)/rtl
	@cp -r tests/formal $(REGISTER_DIR)/tests/formal
	git archive -o $(REGISTER_DIR)/base.tar $(REGISTER_BASE) rtl && tar -xf $(REGISTER_DIR)/base.tar -C $(REGISTER_DIR)/base
	sed -i 's/^module rqd_tuple\b/module rqd_tuple_base/' $(REGISTER_DIR)/base/rtl/rqd_tuple.sv
	sed -i 's/^module rqd_ctrl\b/module rqd_ctrl_base/' $(REGISTER_DIR)/base/rtl/rqd_ctrl.sv
	$(if $(REGISTER_PATCH),patch -d $(REGISTER_DIR) -p1 -F0 -N --no-backup-if-mismatch -s -i $(abspath $(REGISTER_PATCH)))
	@failed=""; for proof in $(REGISTER_PROOFS); do \
	  echo "register-proofs: $$proof running"; \
	  start=$$(date +%s); \
	  (cd $(REGISTER_DIR)/tests/formal && sby -f -d ../../$$proof register.sby $$proof) > $(REGISTER_DIR)/$$proof.log 2>&1; \
	  status=$$?; \
	  grep -E 'summary: +failed assertion|DONE' $(REGISTER_DIR)/$$proof.log | sed 's/^/  /'; \
	  case $$status in 0) result=PASS;; 4|8) result=UNDECIDED;; *) result=FAIL;; esac; \
	  [ $$status -eq 0 ] || failed="$$failed $$proof"; \
	  echo "register-proofs: $$proof $$result (sby exit $$status) in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "register-proofs: FAIL$$failed, logs in $(REGISTER_DIR)"; exit 1; fi; \
	echo "register-proofs: all $(words $(REGISTER_PROOFS)) proofs pass"

# Unit benches of the RTL, each run by its own script
UNIT_BENCHES = $(sort $(wildcard tests/unit/*/run*.sh))
unit-tests:
	@test -n "$(UNIT_BENCHES)" || { echo "unit-tests: FAIL, no bench script under tests/unit"; exit 1; }
	@failed=""; for bench in $(UNIT_BENCHES); do \
	  echo "unit-tests: $$bench"; \
	  $$bench || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-tests: FAIL$$failed"; exit 1; fi; \
	echo "unit-tests: $(words $(UNIT_BENCHES)) benches pass"

# Unit benches on copies of the RTL with their deliberate mutants, BENCH:PATCH, each of which
# must fail its bench
UNIT_MUTANTS = egress:tests/cases/mutants/egress_registered_ready.patch peel:tests/cases/mutants/peel_pending_abort.patch \
  dense:tests/cases/mutants/backsub_stream_zero.patch
unit-mutants:
	@failed=""; for item in $(UNIT_MUTANTS); do \
	  bench=$${item%%:*}; patch=$${item#*:}; work=$(abspath $(BUILD_DIR))/unit/mutant_$$bench; \
	  echo "unit-mutants: $$bench with $$patch"; \
	  rm -rf $$work && mkdir -p $$work && cp -r rtl $$work/rtl && \
	  patch -s -d $$work -p1 -F0 -N --no-backup-if-mismatch -i $(abspath .)/$$patch || { failed="$$failed $$patch"; continue; }; \
	  out_name=$$(echo $$bench | tr a-z A-Z)_OUT; \
	  if env RTL_DIR=$$work/rtl $$out_name=$$work/out tests/unit/$$bench/run.sh > $$work/run.log 2>&1; then \
	    echo "unit-mutants: $$bench passed on $$patch, so the bench misses it"; failed="$$failed $$patch"; \
	  else \
	    echo "unit-mutants: $$bench fails on $$patch, as it must"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-mutants: FAIL$$failed"; exit 1; fi; \
	echo "unit-mutants: all $(words $(UNIT_MUTANTS)) mutants caught"

# Sign-off runs; --only and --early can give at best PARTIAL, and a whole run passes at PASS
signoff-ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/ci; \
	  status=$$?; python3 scripts/signoff_verdict.py $(BUILD_DIR)/signoff/ci/report.json --accept PARTIAL && exit $$status

signoff-early:
	@test -f $(PLACED_DEF) || (echo "signoff-early: $(PLACED_DEF) is missing"; exit 1)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/early; \
	  status=$$?; python3 scripts/signoff_verdict.py $(BUILD_DIR)/signoff/early/report.json --accept PARTIAL && exit $$status

# Grade 1300's early checks of the same placed layout
signoff-early-1300:
	@test -f $(PLACED_DEF) || (echo "signoff-early-1300: $(PLACED_DEF) is missing"; exit 1)
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1300) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/early_1300; \
	  status=$$?; python3 scripts/signoff_verdict.py $(BUILD_DIR)/signoff/early_1300/report.json --accept PARTIAL && exit $$status

# SIGNOFF_RECORD=--record writes the figures of a whole run into runs/signoff.csv
SIGNOFF_RECORD ?=
signoff-whole:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(DESIGN); \
	  status=$$?; python3 scripts/signoff_verdict.py $(BUILD_DIR)/signoff/$(DESIGN)/report.json --accept PASS && exit $$status

# Grade 1300's whole sign-off of the same layout, after the first, since each takes most of the memory
signoff-whole-1300:
	$(SIGNOFF) run $(SIGNOFF_CONFIG_1300) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD_DIR)/signoff/$(GRADE_1300); \
	  status=$$?; python3 scripts/signoff_verdict.py $(BUILD_DIR)/signoff/$(GRADE_1300)/report.json --accept PASS && exit $$status

# Start from no keys, an empty flow folder, no views and a new netlist, so that every step runs
# again
rebuild:
	$(MAKE) --no-print-directory clean-flow
	rm -rf $(KEY_DIR) $(VIEWS_DIR)
	rm -f $(NETLIST)
	$(MAKE) --no-print-directory gds

# Slack, router violations and crossbar overflow, from reports newer than the netlist
check-reports:
	python3 scripts/check_reports.py --reports $(FLOW_DIR)/reports --timing-stage $(REPORT_STAGE) \
	  --overflow-stage $(OVERFLOW_STAGE) --route-stage $(CHECK_STAGE) --newer-than $(NETLIST)

# No unknown control output after reset, in four states
xcheck:
	scripts/xcheck --parameter NUM_ENGINES=$(NUM_ENGINES) --work $(CHECKS_DIR)/xcheck -- $(SIMULATE)

# Release 1.2's RTL, taken from commit LOCKSTEP_BASE, beside the current RTL on the bench: each bench
# run of design.json, then the seeded runs again with each extra seed. Every output port is compared
# in every cycle from reset, except on the interfaces of LOCKSTEP_TRANSFER, whose transfers are
# compared in order. The bench reads STATUS, CYCLES and irq from the release that finishes later, so
# that its next access finds both releases done. LOCKSTEP_PATCH applies a patch to a copy of the
# current RTL first.
LOCKSTEP_BASE ?= ac3b6e9
LOCKSTEP_SEEDS ?= 2 3 4
LOCKSTEP_SEEDED_RUNS ?= small k405 stalls failures resets_midtraffic
LOCKSTEP_PATCH ?=
# Interfaces compared by their transfers in order, because the egress acts on a registered ready:
#   m_axis: under back-pressure its beats may leave in other cycles
#   irq: DONE may rise earlier or later, so its rises are compared by count and by the decode they come in
#   apb_after_done: DONE and the results may load earlier or later, so read data is compared per read, less STATUS before DONE and CYCLES
LOCKSTEP_TRANSFER ?= m_axis irq apb_after_done
# CYCLES that the current RTL adds, beside release 1.2's count, to each decode that sends its output
# (SUCCESS). The egress flags the end in the cycle after the last transfer, as release 1.2's does,
# so it adds none with m_axis_tready held high. Such a decode must read release 1.2's count plus
# this, and every other decode release 1.2's count. A decode in which an output beat of either
# release waited on m_axis_tready must read at most release 1.2's count plus this, because the
# egress frees each result buffer earlier and a back-pressured decode can end earlier.
# A RANK decode whose last row updates release 1.2 still held queued when it failed runs longer
# here and counts them in MULADDS, as the model does, so the check fails on such a decode. None
# of the bench's runs has one.
LOCKSTEP_CYCLES_ADDED ?= 0
# The bench's +seed reaches only the draws of its main thread. SIMULATE_SEED, the simulator's own
# seed option, also gives each extra seed to the draws of its always blocks.
LOCKSTEP_OPTIONS = $(if $(LOCKSTEP_PATCH),--patch $(LOCKSTEP_PATCH)) $(if $(SIMULATE_SEED),--seed-option='$(SIMULATE_SEED)')
lockstep:
	python3 scripts/lockstep.py --base='$(LOCKSTEP_BASE)' --seeds $(LOCKSTEP_SEEDS) --seeded-runs $(LOCKSTEP_SEEDED_RUNS) \
	  --transfer $(LOCKSTEP_TRANSFER) --cycles-added '$(LOCKSTEP_CYCLES_ADDED)' $(strip $(LOCKSTEP_OPTIONS)) \
	  --work $(CHECKS_DIR)/lockstep -- $(SIMULATE)

# SLVT share of the cells of the last stage
vt-share:
	python3 scripts/vt_share.py $(FLOW_DIR)/$(CHECK_STAGE).def --max-slvt-pct 32

# Feed points of the sign-off configuration, against those that its generator reads off the layout
feed-points: $(FLOW_DIR)/$(CHECK_STAGE).odb
	mkdir -p $(CHECKS_DIR)
	python3 scripts/feed_points.py $(FLOW_DIR)/$(CHECK_STAGE).def > $(CHECKS_DIR)/feed_points.txt
	for config in $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_1300); do \
	  grep -A3 "^# Generated by scripts/feed_points.py" $$config | diff - $(CHECKS_DIR)/feed_points.txt || exit 1; \
	  echo "feed-points: $$config holds the feed points of $(CHECK_STAGE)"; \
	done

# Activity and power
.PHONY: activity power-breakdown power-breakdown-1300

# Clock, read and write counts of each SRAM and the work cycles of each unit in the workload run on
# the RTL, or on the RTL of ACTIVITY_COMMIT
ACTIVITY_COMMIT ?=
ACTIVITY_DIR = $(BUILD_DIR)/activity$(if $(ACTIVITY_COMMIT),_$(ACTIVITY_COMMIT))
ACTIVITY_PERIOD_NS ?=
activity:
	python3 scripts/activity_counts.py --work $(ACTIVITY_DIR) $(if $(ACTIVITY_COMMIT),--rtl-commit $(ACTIVITY_COMMIT)) \
	  $(if $(ACTIVITY_PERIOD_NS),--period-ns $(ACTIVITY_PERIOD_NS)) -- $(SIMULATE)

# Power of a sign-off power check by SRAM group, unit, clock network and leakage, beside the activity
# of the RTL that its layout was built from
POWER_DIR ?= $(BUILD_DIR)/signoff/$(DESIGN)
POWER_NETLIST ?= $(FLOW_DIR)/7_1_eco.v
POWER_ACTIVITY ?= $(BUILD_DIR)/activity/counts.json
POWER_OUT ?= $(CHECKS_DIR)/power_breakdown.rst
power-breakdown:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/power_breakdown.py --power-dir $(POWER_DIR) --activity $(POWER_ACTIVITY) \
	  --netlist $(POWER_NETLIST) --lef $(CELL_LEFS) $(SRAM_LEFS) --out $(POWER_OUT)

# The same for grade 1300's power check, on the workload run at its own period
power-breakdown-1300:
	$(MAKE) --no-print-directory activity ACTIVITY_DIR=$(BUILD_DIR)/activity_1300 ACTIVITY_PERIOD_NS=0.$(GRADE_1300_PERIOD_PS)
	$(MAKE) --no-print-directory power-breakdown POWER_DIR=$(BUILD_DIR)/signoff/$(GRADE_1300) \
	  POWER_ACTIVITY=$(BUILD_DIR)/activity_1300/counts.json POWER_OUT=$(CHECKS_DIR)/power_breakdown_1300.rst
