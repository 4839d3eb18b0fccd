# Pupil tracker implementation

DESIGN := pupil_tracker
NUM_THREADS ?= 8
BUILD_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/flow.sdc
FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS BUILD_DIR RTL_FILES SDC_FILE FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
XVFB ?= xvfb-run -a
TIME := /usr/bin/time -f "%e %M"

SETTINGS := flow/settings.tcl flow/checks.tcl
# The flow SDC and the files that it sources; the mode SDCs are sign-off's alone
SDC_DEPS := $(SDC_FILE) $(addprefix $(dir $(SDC_FILE)),$(shell sed -n 's|^source $$sdc_dir/||p' $(SDC_FILE))) $(wildcard /opt/signoff/sdc.tcl)
TOOL_VERSIONS := $(shell $(YOSYS) -V 2>&1; openroad -version 2>&1 | head -1)
STAGE_VARS := $(NUM_THREADS) $(FLOW_HOME) $(RTL_FILES) $(SDC_FILE) $(TOOL_VERSIONS)

LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

# Run a stage unless the content of its inputs is unchanged since its last pass.
# $(1) stage, $(2) inputs, $(3) outputs, $(4) commands, each given to step to be logged and timed
define run_stage
	@mkdir -p $(BUILD_DIR)/reports $(LOG_DIR) $(STAMP_DIR)
	@hash=$$( { echo "$(1) $(STAGE_VARS)"; sha256sum $(2); } | sha256sum | cut -c1-64 ) || exit 1; \
	stamp=$(STAMP_DIR)/$(1).hash; \
	log=$(LOG_DIR)/$(1).log; \
	times=$(LOG_DIR)/$(1).time; \
	step() { $(TIME) -a -o $$times "$$@" >> $$log 2>&1 || { tail -20 $$log; echo "$(1): FAILED, log in $$log"; exit 1; }; }; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ] && ls $(3) > /dev/null 2>&1; then \
	    echo "$(1): inputs unchanged, skipped"; \
	else \
	    rm -f $$stamp $$times; \
	    echo "$(1): running, log in $$log"; \
	    : > $$log; \
	    $(4); \
	    grep -h -E '^(Outline|Floorplan|Synthesis|Scan|Pins|Macros|Supply|Constraints|Area):|^(wns|tns) ' $$log || true; \
	    awk -v stage=$(1) '{ s += $$1; if ($$2 > m) m = $$2 } END { printf "%s: %.0f s, %.0f MB\n", stage, s, m / 1024 }' $$times; \
	    echo $$hash > $$stamp; \
	fi
endef

.PHONY: cts stitch hold groute droute eco final layout all flow synth floorplan scan pdn place check-floorplan check-floorplan-selftest times clean-flow \
	cases cases-check model-test bench four-state four-state-selftest ci signoff

all: flow

flow: place
	@$(MAKE) --no-print-directory times

synth:
	$(call run_stage,synth,flow/synth.tcl flow/synth_check.tcl $(SETTINGS) $(RTL_FILES) $(SDC_DEPS),$(BUILD_DIR)/1_synth.v,\
	    step $(YOSYS) -c flow/synth.tcl; step $(OPENROAD) flow/synth_check.tcl)

floorplan: synth
	$(call run_stage,floorplan,flow/floorplan.tcl $(SETTINGS) $(SDC_DEPS) $(BUILD_DIR)/1_synth.v,$(BUILD_DIR)/2_floorplan.odb,\
	    step $(OPENROAD) flow/floorplan.tcl)

scan: floorplan
	$(call run_stage,scan,flow/scan.tcl $(SETTINGS) $(SDC_DEPS) $(BUILD_DIR)/2_floorplan.odb,$(BUILD_DIR)/3_scan.odb,\
	    step $(OPENROAD) flow/scan.tcl)

pdn: scan
	$(call run_stage,pdn,flow/pdn.tcl $(SETTINGS) $(SDC_DEPS) $(BUILD_DIR)/3_scan.odb,$(BUILD_DIR)/4_pdn.odb,\
	    step $(OPENROAD) flow/pdn.tcl)

# The picture needs a display and a writable home, so it gets both of its own
place: pdn
	$(call run_stage,place,flow/place.tcl flow/image.tcl $(SETTINGS) $(SDC_DEPS) $(BUILD_DIR)/4_pdn.odb,$(BUILD_DIR)/5_place.odb $(BUILD_DIR)/reports/5_place.png,\
	    step $(OPENROAD) flow/place.tcl; mkdir -p $(BUILD_DIR)/home; \
	    step env HOME=$(abspath $(BUILD_DIR))/home $(XVFB) openroad -no_init -gui flow/image.tcl)
	@test -s $(BUILD_DIR)/reports/5_place.png || { echo "place: no layout picture"; rm -f $(STAMP_DIR)/place.hash; exit 1; }

# Clock tree, scan chains and routing, outside CI. The chains are stitched on
# the built tree, so that chain neighbours share its leaf nets.
cts: place
	$(call run_stage,cts,flow/cts.tcl flow/clock_balance.tcl $(SETTINGS) $(SDC_DEPS) $(BUILD_DIR)/5_place.odb,$(BUILD_DIR)/6_cts.odb,\
	    step $(OPENROAD) flow/cts.tcl)

stitch: cts
	$(call run_stage,stitch,flow/stitch.tcl $(SETTINGS) $(SDC_DEPS) $(BUILD_DIR)/6_cts.odb,$(BUILD_DIR)/6_stitch.odb $(BUILD_DIR)/scan_chains.tsv,\
	    step $(OPENROAD) flow/stitch.tcl)

hold: stitch
	$(call run_stage,hold,flow/hold.tcl $(SETTINGS) $(SDC_DEPS) $(BUILD_DIR)/6_stitch.odb,$(BUILD_DIR)/6_hold.odb,\
	    step $(OPENROAD) flow/hold.tcl)

groute: hold
	$(call run_stage,groute,flow/groute.tcl $(SETTINGS) $(SDC_DEPS) $(BUILD_DIR)/6_hold.odb,$(BUILD_DIR)/7_groute.odb,\
	    step $(OPENROAD) flow/groute.tcl)

droute: groute
	$(call run_stage,droute,flow/droute.tcl $(SETTINGS) $(SDC_DEPS) $(BUILD_DIR)/7_groute.odb,$(BUILD_DIR)/7_route.odb,\
	    step $(OPENROAD) flow/droute.tcl)

# Fix the last timing and slew misses on the routed wires; the stage also
# times rst_n at the capture mode's budget, and takes out router patches that
# touch nothing of their net
eco: droute
	$(call run_stage,eco,flow/eco.tcl flow/eco_apply.tcl flow/vt_swap.tcl flow/floating_patches.py $(SETTINGS) $(SDC_DEPS) $(dir $(SDC_FILE))resets_scan.sdc $(BUILD_DIR)/7_route.odb,$(BUILD_DIR)/7_eco.odb,\
	    step $(OPENROAD) flow/eco.tcl; step $(OPENROAD) flow/eco_apply.tcl; \
	    step env FLOATING_DB=$(BUILD_DIR)/7_eco.odb FLOATING_DIR=$(BUILD_DIR)/floating $(OPENROAD) -python flow/floating_patches.py)

# The ECO route stage (flow/eco_route.tcl, eco_route_nets.tcl,
# eco_route_passes.sh, eco_route_splice.py, eco_route_check.tcl) split nets
# that the extracted wires showed over a slew or capacitance limit; the
# layout no longer needs it, and its scripts stay outside the build. They
# run at commit 255e60c, whose Makefile calls them between eco and final.

# The final stage fills, streams and draws the layout
final: eco
	$(call run_stage,final,flow/final.tcl flow/gds.sh flow/image.tcl $(SETTINGS) $(SDC_DEPS) $(BUILD_DIR)/7_eco.odb,$(BUILD_DIR)/7_final.odb $(BUILD_DIR)/7_final.gds $(BUILD_DIR)/reports/7_final.png,\
	    step $(OPENROAD) flow/final.tcl; step flow/gds.sh; mkdir -p $(BUILD_DIR)/home; \
	    step env HOME=$(abspath $(BUILD_DIR))/home IMAGE_DB=$(BUILD_DIR)/7_final.odb IMAGE_FILE=$(BUILD_DIR)/reports/7_final.png $(XVFB) openroad -no_init -gui flow/image.tcl)

layout: final
	@$(MAKE) --no-print-directory times STAGES="synth floorplan scan pdn place cts stitch hold groute droute eco final"

# Sum up time and memory of every stage
STAGES ?= synth floorplan scan pdn place
times:
	@for stage in $(STAGES); do \
	    awk -v stage=$$stage '{ s += $$1; if ($$2 > m) m = $$2 } END { printf "%-10s %8.0f s %8.0f MB\n", stage, s, m / 1024 }' $(LOG_DIR)/$$stage.time; \
	done | tee $(BUILD_DIR)/reports/stage_times.rpt

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# Move one camera pin to the south edge in a copy of the database: the check
# must fail on the pin's side and on its buffer's distance
SELFTEST_DIR := $(BUILD_DIR)/selftest
check-floorplan-selftest: place
	@mkdir -p $(SELFTEST_DIR)
	@printf '%s\n' \
	    'read_db $$::env(BUILD_DIR)/5_place.odb' \
	    'place_pin -pin_name {cam_in_data[0]} -layer M5 -location {150.012 0.2} -pin_size {0.024 0.4} -placed_status' \
	    'write_db $$::env(SELFTEST_DIR)/moved_pin.odb' > $(SELFTEST_DIR)/move_pin.tcl
	SELFTEST_DIR=$(SELFTEST_DIR) $(OPENROAD) $(SELFTEST_DIR)/move_pin.tcl > $(SELFTEST_DIR)/move_pin.log 2>&1
	@FLOORPLAN_DB=$(SELFTEST_DIR)/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(SELFTEST_DIR)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL)' $(SELFTEST_DIR)/check.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL pins: cam_in_data\[0\] on the south edge' $(SELFTEST_DIR)/check.log \
	    && grep -q "FAIL port_buffers: .*cam_in_data\[0\]'s buffer" $(SELFTEST_DIR)/check.log; then \
	    echo "check-floorplan-selftest: passed, the check failed on the moved pin and on its buffer, now far from it"; \
	else \
	    echo "check-floorplan-selftest: FAILED, the moved pin or its distant buffer was not reported"; exit 1; \
	fi

clean-flow:
	rm -rf $(BUILD_DIR)


# Bench cases from the reference model
cases:
	python3 model/gen_cases.py

# The committed cases must equal what the model writes now
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --output build/cases > build/cases.log
	diff -r -x README.rst tests/cases build/cases > build/cases.diff || { head -20 build/cases.diff; echo "cases-check: tests/cases differs from the model's output"; exit 1; }
	@echo "cases-check: tests/cases equals the model's output"

model-test:
	python3 -m pytest -q model/test_model.py

# Function through sign-off's own bench
bench:
	signoff run signoff/pupil_tracker.toml --only lock,design,bench --out build/signoff/function

# No control output unknown after the resets, in four-state Icarus
FOUR_STATE_NETLIST ?= $(BUILD_DIR)/1_synth.v
four-state: synth
	scripts/four_state.sh $(FOUR_STATE_NETLIST)

# Without the five TMS-high clocks the TAP stays unknown, and the check must say so
four-state-selftest: synth
	@if scripts/four_state.sh $(FOUR_STATE_NETLIST) +no_tms_reset > build/four_state_selftest.log 2>&1; then \
	    echo "four-state-selftest: FAILED, an unreset TAP passed"; exit 1; \
	else \
	    grep -m1 "FOUR-STATE FAIL" build/four_state_selftest.log; \
	    echo "four-state-selftest: passed, the check failed on an unreset TAP"; \
	fi

# CI: function, mutants, the flow through placement and its checks
ci:
	scripts/ci.sh

# The project's own checks on the final layout, and the power sources and IR figure
include scripts/own_checks.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/merge_test.mk
include scripts/bench_selftests.mk

# Whole sign-off run and the project's own checks, from a clean checkout to GDS,
# then the hand-off views and their checks. The merge fault campaign and the
# bench probes do not read the layout, and the own checks, the clock report,
# the IR figure and the hand-off views read it but not signoff's results, so
# both run beside signoff's run, each in its own log; the hand-off checks and
# the final-netlist simulations read signoff's results and follow its run.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, after a change that moves the
# run's main figures, from this run
SIGNOFF_ARGS ?=
signoff: layout
	@status=0; mkdir -p build/signoff; \
	{ part=0; \
	  $(MAKE) --no-print-directory merge-faults merge-faults-selftest MERGE_JOBS=3 || part=1; \
	  $(MAKE) --no-print-directory bench-probes bench-selftests BENCH_PROBE_THREADS=3 || part=1; \
	  exit $$part; } > build/signoff/beside.log 2>&1 & beside=$$!; \
	{ part=0; \
	  $(MAKE) --no-print-directory own-checks || part=1; \
	  $(MAKE) --no-print-directory own-checks-selftest || part=1; \
	  $(MAKE) --no-print-directory clock-report clock-report-selftest || part=1; \
	  $(MAKE) --no-print-directory power-sources-check power-sources-selftest || part=1; \
	  $(MAKE) --no-print-directory ir-figure ir-figure-selftest POWER_JOBS=3 || part=1; \
	  $(MAKE) --no-print-directory handoff || part=1; \
	  $(MAKE) --no-print-directory handoff-sdc-report || part=1; \
	  exit $$part; } > build/signoff/layout_checks.log 2>&1 & layout_checks=$$!; \
	signoff run signoff/pupil_tracker.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	wait $$layout_checks || { echo "signoff: an own check on the layout or the hand-off views failed"; status=1; }; \
	cat build/signoff/layout_checks.log; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(MAKE) --no-print-directory handoff-check-selftest || status=1; \
	$(MAKE) --no-print-directory final-netlist-sims || status=1; \
	$(MAKE) --no-print-directory final-netlist-sims-selftest || status=1; \
	wait $$beside || { echo "signoff: the merge fault campaign or the bench probes failed"; status=1; }; \
	cat build/signoff/beside.log; \
	exit $$status
