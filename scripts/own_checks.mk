# Own sign-off checks

BUILD_DIR ?= build/pupil_tracker
FINAL_DB ?= $(BUILD_DIR)/7_final.odb
FINAL_NETLIST ?= $(BUILD_DIR)/7_final.v
CHAINS ?= $(BUILD_DIR)/scan_chains.tsv
CHAIN_REPORT ?= $(basename $(CHAINS)).rpt
OWN_DIR ?= $(BUILD_DIR)/own_checks
OPENROAD ?= openroad -no_init -exit

OWN_CHECKS := check-scan-chains check-slvt-share check-hold-buffers check-final-floorplan check-clock-slew \
	scan-shift four-state-final tap-controls-final
OWN_SELFTESTS := $(addsuffix -selftest,$(OWN_CHECKS))
OWN_SELFTEST_DIR := $(OWN_DIR)/selftest
OWN_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS) $(OWN_SELFTESTS)

# Run a check with its log kept, showing its own lines as they come
# $(1) name, $(2) command
define own_check
	@mkdir -p $(OWN_DIR)
	@echo "$(1): running, log in $(OWN_DIR)/$(1).log"
	@start=$$SECONDS; \
	$(2) 2>&1 | tee $(OWN_DIR)/$(1).log | { grep --line-buffered -E '^(PASS|FAIL|ERROR|Error|[A-Z-]+ (PASS|FAIL)|[A-Za-z_-]+: )' || true; }; \
	status=$${PIPESTATUS[0]}; \
	echo "$(1): exit status $$status after $$((SECONDS - start)) s"; \
	exit $$status
endef

# Run a check on a bad input, which passes only if the check fails with the message
# $(1) name, $(2) command, $(3) expected message as an extended regular expression
define own_selftest
	@mkdir -p $(OWN_SELFTEST_DIR)
	@start=$$SECONDS; \
	$(2) > $(OWN_SELFTEST_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|[A-Z-]+ FAIL)' $(OWN_SELFTEST_DIR)/$(1).log | head -5; \
	if [ $$status -ne 0 ] && grep -q -E '$(3)' $(OWN_SELFTEST_DIR)/$(1).log; then \
	    echo "$(1): passed, the check failed as expected ($$((SECONDS - start)) s)"; \
	else \
	    echo "$(1): FAILED, exit status $$status, no line matching '$(3)' in $(OWN_SELFTEST_DIR)/$(1).log"; exit 1; \
	fi
endef

# Copy the final database with one fault
# $(1) fault, $(2) target
define spoil
	SPOIL_SOURCE=$(FINAL_DB) SPOIL_TARGET=$(2) SPOIL_FAULT=$(1) $(OPENROAD) scripts/spoil_database.tcl > $(2).log 2>&1 \
	    || { tail -5 $(2).log; echo "$(1): cannot make the bad database"; exit 1; }
endef

# All checks, each run even when an earlier one fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAILED:$$failed"; exit 1; fi; \
	echo "own-checks: all $(words $(OWN_CHECKS)) checks passed"

own-checks-selftest:
	@failed=""; \
	for check in $(OWN_SELFTESTS); do $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks-selftest: FAILED:$$failed"; exit 1; fi; \
	echo "own-checks-selftest: all $(words $(OWN_SELFTESTS)) self-tests passed"

# Chains against the chain file and the database
check-scan-chains:
	$(call own_check,$@,FINAL_DB=$(FINAL_DB) CHAINS=$(CHAINS) CHAIN_REPORT=$(CHAIN_REPORT) $(OPENROAD) scripts/check_scan_chains.tcl)

# Swap two neighbouring flops in the chain file
check-scan-chains-selftest:
	@mkdir -p $(OWN_SELFTEST_DIR)
	python3 scripts/break_scan_chain.py swap $(CHAINS) $(OWN_SELFTEST_DIR)/swapped.tsv
	cp $(CHAIN_REPORT) $(OWN_SELFTEST_DIR)/swapped.rpt
	$(call own_selftest,$@,FINAL_DB=$(FINAL_DB) CHAINS=$(OWN_SELFTEST_DIR)/swapped.tsv CHAIN_REPORT=$(OWN_SELFTEST_DIR)/swapped.rpt \
	    $(OPENROAD) scripts/check_scan_chains.tcl,^FAIL connectivity: .* comes from pin)

check-slvt-share:
	$(call own_check,$@,FINAL_DB=$(FINAL_DB) $(OPENROAD) scripts/check_slvt_share.tcl)

check-slvt-share-selftest:
	@mkdir -p $(OWN_SELFTEST_DIR)
	$(call spoil,slvt,$(OWN_SELFTEST_DIR)/slvt.odb)
	$(call own_selftest,$@,FINAL_DB=$(OWN_SELFTEST_DIR)/slvt.odb $(OPENROAD) scripts/check_slvt_share.tcl,^FAIL slvt_share: .* limit 32%)

check-hold-buffers:
	$(call own_check,$@,FINAL_DB=$(FINAL_DB) $(OPENROAD) scripts/check_hold_buffers.tcl)

check-hold-buffers-selftest:
	@mkdir -p $(OWN_SELFTEST_DIR)
	$(call spoil,hold,$(OWN_SELFTEST_DIR)/hold.odb)
	$(call own_selftest,$@,FINAL_DB=$(OWN_SELFTEST_DIR)/hold.odb $(OPENROAD) scripts/check_hold_buffers.tcl,^FAIL hold_buffers: .* limit 8%)

# Utilization, aspect, pins and the rest of the floorplan check on the final database
check-final-floorplan:
	$(call own_check,$@,FLOORPLAN_DB=$(FINAL_DB) $(OPENROAD) scripts/check_floorplan.tcl)

check-final-floorplan-selftest:
	@mkdir -p $(OWN_SELFTEST_DIR)
	$(call spoil,pin,$(OWN_SELFTEST_DIR)/moved_pin.odb)
	$(call own_selftest,$@,FLOORPLAN_DB=$(OWN_SELFTEST_DIR)/moved_pin.odb $(OPENROAD) scripts/check_floorplan.tcl,^FAIL pins: cam_in_data\[0\] on the south edge)

check-clock-slew:
	$(call own_check,$@,FINAL_DB=$(FINAL_DB) CLOCK_SLEW_DIR=$(OWN_DIR)/clock_slew scripts/check_clock_slew.sh)

# Drop one mode SDC, then set a 1 ps clock-path limit that no tree meets
check-clock-slew-selftest:
	@rm -rf $(OWN_SELFTEST_DIR)/no_tap $(OWN_SELFTEST_DIR)/tight
	@mkdir -p $(OWN_SELFTEST_DIR)/no_tap $(OWN_SELFTEST_DIR)/tight
	cp constraints/*.sdc $(OWN_SELFTEST_DIR)/no_tap/
	rm $(OWN_SELFTEST_DIR)/no_tap/tap.sdc
	$(call own_selftest,$@-missing,CONSTRAINTS_DIR=$(OWN_SELFTEST_DIR)/no_tap FINAL_DB=$(FINAL_DB) scripts/check_clock_slew.sh,^FAIL clock_slew: .*tap.sdc is missing)
	cp constraints/*.sdc $(OWN_SELFTEST_DIR)/tight/
	echo 'set_max_transition 1 -clock_path [all_clocks]' >> $(OWN_SELFTEST_DIR)/tight/func.sdc
	$(call own_selftest,$@-tight,CONSTRAINTS_DIR=$(OWN_SELFTEST_DIR)/tight FINAL_DB=$(FINAL_DB) CLOCK_SLEW_DIR=$(OWN_SELFTEST_DIR)/clock_slew \
	    scripts/check_clock_slew.sh,^FAIL clock_slew func SS: [0-9]+ pins over their limit)

# Shift through every chain of the final netlist
scan-shift:
	$(call own_check,$@,SCAN_SHIFT_DIR=$(OWN_DIR)/scan_shift scripts/scan_shift.sh $(FINAL_NETLIST) $(CHAINS))

# Feed one flop from the element two places back, which drops a bit and an inversion
scan-shift-selftest:
	@mkdir -p $(OWN_SELFTEST_DIR)
	python3 scripts/break_scan_chain.py reconnect $(CHAINS) $(FINAL_NETLIST) $(OWN_SELFTEST_DIR)/reconnected.v
	$(call own_selftest,$@,SCAN_SHIFT_DIR=$(OWN_SELFTEST_DIR)/scan_shift scripts/scan_shift.sh $(OWN_SELFTEST_DIR)/reconnected.v $(CHAINS),^scan-shift: chain 5 FAIL)

four-state-final:
	$(call own_check,$@,FOUR_STATE_DIR=$(OWN_DIR)/four_state scripts/four_state.sh $(FINAL_NETLIST))

four-state-final-selftest:
	$(call own_selftest,$@,FOUR_STATE_DIR=$(OWN_SELFTEST_DIR)/four_state scripts/four_state.sh $(FINAL_NETLIST) +no_tms_reset,^FOUR-STATE FAIL (after release|during initialization))

# Boundary register controls driven by flops, on the synthesized netlist by default
TAP_CONTROLS_NETLIST ?= $(BUILD_DIR)/1_synth.v
TAP_CONTROLS_DIR := $(OWN_SELFTEST_DIR)/tap_controls
TAP_DECODE_SED := -e '/^  always_ff @(negedge tck) begin$$/{N;/tap_bsr_capture/{s/always_ff @(negedge tck)/always_comb/;s/<= /= /}}' \
	-e 's/^\(    tap_bsr_[a-z]*\) <= /\1 = /'

.PHONY: tap-controls tap-controls-selftest

tap-controls:
	scripts/tap_controls.py $(TAP_CONTROLS_NETLIST)

tap-controls-final:
	$(call own_check,$@,scripts/tap_controls.py $(FINAL_NETLIST))

# Synthesize the TAP alone
# $(1) RTL file, $(2) netlist
define tap_synth
	@echo "tap-controls-selftest: synthesizing $(1)"
	@TAP_SOURCE=$(1) TAP_NETLIST=$(2) $(YOSYS) -c scripts/tap_controls_synth.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; echo "tap-controls-selftest: FAILED, cannot synthesize $(1)"; exit 1; }
endef

# The TAP as it is must pass. With the four controls decoded by logic again it
# must fail on every port, and so must a netlist with a line it cannot parse
# and one without tap_bsr_update.
tap-controls-selftest:
	@rm -rf $(TAP_CONTROLS_DIR)
	@mkdir -p $(TAP_CONTROLS_DIR)
	@sed $(TAP_DECODE_SED) rtl/tap.sv > $(TAP_CONTROLS_DIR)/tap_decoded.sv
	@test $$(grep -c '^    tap_bsr_[a-z]* = ' $(TAP_CONTROLS_DIR)/tap_decoded.sv) -eq 4 \
	    || { echo "$@: FAILED, the decoded TAP was not made"; exit 1; }
	$(call tap_synth,rtl/tap.sv,$(TAP_CONTROLS_DIR)/tap.v)
	$(call tap_synth,$(TAP_CONTROLS_DIR)/tap_decoded.sv,$(TAP_CONTROLS_DIR)/tap_decoded.v)
	@scripts/tap_controls.py $(TAP_CONTROLS_DIR)/tap.v > $(TAP_CONTROLS_DIR)/tap.check.log 2>&1 \
	    || { cat $(TAP_CONTROLS_DIR)/tap.check.log; echo "$@: FAILED, the TAP as it is failed"; exit 1; }
	@echo "$@: the TAP as it is passed"
	$(call own_selftest,$@-decoded,scripts/tap_controls.py $(TAP_CONTROLS_DIR)/tap_decoded.v,^TAP-CONTROLS FAIL: 4 of 4 ports)
	@sed 's/^endmodule/  always @(negedge tck) tap_bsr_shift <= 1'"'"'b0;\n&/' $(TAP_CONTROLS_DIR)/tap.v > $(TAP_CONTROLS_DIR)/tap_unparsed.v
	$(call own_selftest,$@-unparsed,scripts/tap_controls.py $(TAP_CONTROLS_DIR)/tap_unparsed.v,^TAP-CONTROLS FAIL: .* not parsed: line [0-9]+)
	@sed 's/\btap_bsr_update\b/tap_bsr_updated/g' $(TAP_CONTROLS_DIR)/tap.v > $(TAP_CONTROLS_DIR)/tap_no_port.v
	$(call own_selftest,$@-port,scripts/tap_controls.py $(TAP_CONTROLS_DIR)/tap_no_port.v,^FAIL tap_bsr_update: no output port)

tap-controls-final-selftest: tap-controls-selftest

# Clock latency and skew of every clock, mode and corner, on the final database
CLOCK_REPORT_DIR ?= $(OWN_DIR)/clock_report
CLOCK_REPORT_JOBS ?= 2

.PHONY: clock-report clock-report-selftest

clock-report:
	$(call own_check,$@,FINAL_DB=$(FINAL_DB) CLOCK_REPORT_DIR=$(CLOCK_REPORT_DIR) CLOCK_REPORT_JOBS=$(CLOCK_REPORT_JOBS) \
	    $(OPENROAD) scripts/clock_report.tcl)

# Drop tck from the tap mode, name a corner with no Liberty, and leave out a mode SDC
clock-report-selftest:
	@rm -rf $(OWN_SELFTEST_DIR)/no_tck $(OWN_SELFTEST_DIR)/no_bist
	@mkdir -p $(OWN_SELFTEST_DIR)/no_tck $(OWN_SELFTEST_DIR)/no_bist
	cp constraints/*.sdc $(OWN_SELFTEST_DIR)/no_tck/
	echo 'delete_clock [get_clocks tck]' >> $(OWN_SELFTEST_DIR)/no_tck/tap.sdc
	$(call own_selftest,$@-clock,CONSTRAINTS_DIR=$(OWN_SELFTEST_DIR)/no_tck CLOCK_REPORT_MODES=tap CLOCK_REPORT_CORNERS=SS \
	    FINAL_DB=$(FINAL_DB) CLOCK_REPORT_DIR=$(OWN_SELFTEST_DIR)/clock_report $(OPENROAD) scripts/clock_report.tcl,^FAIL clock-report tap SS: clock tck is not defined)
	$(call own_selftest,$@-corner,CLOCK_REPORT_CORNERS="SS XX" FINAL_DB=$(FINAL_DB) CLOCK_REPORT_DIR=$(OWN_SELFTEST_DIR)/clock_report \
	    $(OPENROAD) scripts/clock_report.tcl,^FAIL clock-report XX: no Liberty for the corner)
	cp constraints/*.sdc $(OWN_SELFTEST_DIR)/no_bist/
	rm $(OWN_SELFTEST_DIR)/no_bist/bist.sdc
	$(call own_selftest,$@-mode,CONSTRAINTS_DIR=$(OWN_SELFTEST_DIR)/no_bist FINAL_DB=$(FINAL_DB) CLOCK_REPORT_DIR=$(OWN_SELFTEST_DIR)/clock_report \
	    $(OPENROAD) scripts/clock_report.tcl,^FAIL clock-report bist: .*bist.sdc is missing)
