# Bench probes and bench self-tests

BENCH_SELFTESTS_MK := $(lastword $(MAKEFILE_LIST))
BENCH_PROBE_DIR ?= build/bench_probes
BENCH_PROBE_RUNS ?= resets radius camera workload
BENCH_PROBE_THREADS ?= 4
VERILATOR ?= verilator

PROBE_SELFTEST_DIR := $(BENCH_PROBE_DIR)/selftest
PROBE_DESIGN := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PROBE_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
PROBE_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	-j $(BENCH_PROBE_THREADS) --top-module pupil_tracker_tb -o bench
BENCH_SELFTESTS := solver-range-selftest cross-ack-selftest ring-ack-selftest ack-reset-selftest case-input-selftest \
	glint-age-selftest sweep-hold-selftest sweep-step-selftest held-age-selftest tap-update-selftest

.PHONY: bench-probes bench-selftests $(BENCH_SELFTESTS) probe-run probe-cut-check

# Checks bound inside the design, which signoff's bench may not do
define PROBE_BINDS
bind conic_solver solver_range_check u_range_check (
  .clk             (clk),
  .rst             (rst),
  .used            (read_valid || convert_read),
  .file_a_used     (read_op.a_source == A_FILE || read_op.base == BASE_OLD || convert_read),
  .file_b_used     (read_op.b_source == B_FILE),
  .inverse_used    (read_op.b_source == B_INVERSE),
  .read_a          (read_op.read_a),
  .read_b          (read_op.read_b),
  .inverse_index   (read_op.inverse_index),
  .file_entries    ($$size(file)),
  .inverse_entries ($$size(inverse))
);

bind csr cross_ack_cut_monitor u_cut_monitor (
  .clk       (clk),
  .rst       (rst),
  .cross_ack (cross_ack),
  .req_sync  (req_sync)
);
endef
export PROBE_BINDS

# Build the bench with the probes bound in
# $(1) folder, $(2) design files
define probe_build
	@mkdir -p $(1)
	@printf '%s\n' "$$PROBE_BINDS" > $(1)/binds.sv
	@echo "bench probes: building in $(1)"
	@$(VERILATOR) $(PROBE_FLAGS) --Mdir $(1)/obj tb/sequential_cells.v $(2) $(PROBE_BENCH) $(1)/binds.sv \
	    > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "bench probes: FAIL, build"; exit 1; }
endef

# Run one bench run, which passes with BENCH PASS last and no error or failed assertion
# $(1) folder, $(2) run, $(3) log name
define probe_run
	@echo "bench probes: run $(2)"
	@$(1)/obj/bench +verilator+seed+1 +verilator+error+limit+20 +test=$(2) +period_ns=1 > $(1)/$(3).log 2>&1; \
	grep -E 'BENCH FAIL|%Error|Assertion failed' $(1)/$(3).log | head -5; \
	if grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(1)/$(3).log || [ "$$(grep '^BENCH' $(1)/$(3).log | tail -1)" != "BENCH PASS" ]; then \
	    echo "bench probes: FAIL, run $(2), log in $(1)/$(3).log"; exit 1; \
	fi
endef

# Every ACK_RESET operation must drop cross_ack by the core reset
# $(1) log of the resets run
define ack_cut_check
	@awk '/^ACK_RESET: rst_n asserted/ { open = 1; cut = 0; operations++ } \
	    /^PROBE: cross_ack cut/ { if (open) cut = 1 } \
	    /^ACK_RESET: .* acknowledged/ { if (open && cut) hits++; open = 0 } \
	    END { printf "bench probes: %d of %d ACK_RESET operations cut cross_ack\n", hits, operations; \
	        exit !(operations > 0 && hits == operations) }' $(1) \
	    || { echo "bench probes: FAIL, an ACK_RESET reset missed cross_ack"; exit 1; }
endef

# Build the bench with one RTL file changed and run it: passes only if the run fails with the message
# $(1) name, $(2) RTL file, $(3) sed arguments, $(4) run, $(5) expected message as an extended regex
define bad_design_selftest
	@mkdir -p $(PROBE_SELFTEST_DIR)/$(1)
	@sed $(3) $(2) > $(PROBE_SELFTEST_DIR)/$(1)/$(notdir $(2))
	@if cmp -s $(2) $(PROBE_SELFTEST_DIR)/$(1)/$(notdir $(2)); then echo "$(1): FAILED, the bad design was not made"; exit 1; fi
	$(call probe_build,$(PROBE_SELFTEST_DIR)/$(1),$(subst $(2),$(PROBE_SELFTEST_DIR)/$(1)/$(notdir $(2)),$(PROBE_DESIGN)))
	@$(call expect_failure,$(1),$(PROBE_SELFTEST_DIR)/$(1),$(4),$(5))
endef

# $(1) name, $(2) folder, $(3) run, $(4) expected message as an extended regex
expect_failure = if $(MAKE) --no-print-directory -f $(BENCH_SELFTESTS_MK) probe-run \
	    PROBE_RUN_DIR=$(2) PROBE_RUN=$(3) PROBE_LOG=run > $(2)/run.out 2>&1; then \
	    echo "$(1): FAILED, the bad input passed"; exit 1; \
	fi; \
	grep -m3 -E '$(4)' $(2)/run.log; \
	if grep -q -E '$(4)' $(2)/run.log; then \
	    echo "$(1): passed, the bad input failed as expected"; \
	else \
	    echo "$(1): FAILED, the bad input failed without the expected message, log in $(2)/run.log"; exit 1; \
	fi

$(BENCH_PROBE_DIR)/obj/bench: $(PROBE_DESIGN) $(PROBE_BENCH) tb/sequential_cells.v $(BENCH_SELFTESTS_MK)
	$(call probe_build,$(BENCH_PROBE_DIR),$(PROBE_DESIGN))

bench-probes: $(BENCH_PROBE_DIR)/obj/bench
	@for run in $(BENCH_PROBE_RUNS); do \
	    $(MAKE) --no-print-directory -f $(BENCH_SELFTESTS_MK) probe-run PROBE_RUN_DIR=$(BENCH_PROBE_DIR) \
	        PROBE_RUN=$$run PROBE_LOG=$$run || exit 1; \
	done
	$(call ack_cut_check,$(BENCH_PROBE_DIR)/resets.log)
	@echo "bench probes: passed"

bench-selftests: $(BENCH_SELFTESTS)

# Move the centre's scratch entry past the file and its inverse past the divider's slots
solver-range-selftest:
	$(call bad_design_selftest,$@,rtl/conic_solver.sv,-e "s/ENTRY_TQ = 5'd20/ENTRY_TQ = 5'd30/" \
	    -e "s/op.inverse_index = 3'd5/op.inverse_index = 3'd6/",camera,solver reads (file entry 30|inverse 6))
	@grep -q 'solver reads file entry 30' $(PROBE_SELFTEST_DIR)/$@/run.log \
	    && grep -q 'solver reads inverse 6' $(PROBE_SELFTEST_DIR)/$@/run.log \
	    || { echo "$@: FAILED, not both out-of-range reads were reported"; exit 1; }

# Delay the register port's own reset by one more cycle, so an acknowledge can leave late in a ring reset
RING_LATE_RESET_SED := -e 's/^  logic       ack_pulse;/&\n  logic       ring_rst_late;/' \
	-e 's/if (ring_rst) begin/if (ring_rst_late) begin/' \
	-e 's/^  assign ring_ack = ack_pulse;/  always_ff @(posedge ring_clk) ring_rst_late <= ring_rst;\n&/'
ring-ack-selftest:
	$(call bad_design_selftest,$@,rtl/ring_port.sv,$(RING_LATE_RESET_SED),resets,ring_ack [0-9]+ ring_clk edges after ring_rst_n fell)

# Acknowledge an access cut by a core reset when the core is back, without repeating it
RING_NO_RETRY_SED := -e '/end else if (ready_sync && !ack_sync) begin/,/end/{s/cross_req <= 1.b1;/ack_pulse <= ready_sync;/;s/state <= REQUEST;/state <= RELEASE;/}'
ack-reset-selftest:
	$(call bad_design_selftest,$@,rtl/ring_port.sv,$(RING_NO_RETRY_SED),resets,\(ACK_RESET\): SURFACE read back)

# Keep a cluster while its saturated age is within the limit, so that a limit of 15 never expires one
glint-age-selftest:
	$(call bad_design_selftest,$@,rtl/glint_tracker.sv,-e 's/(age < cfg_glint_age)/(aged <= cfg_glint_age)/',camera,packet [0-9]+ \(batch [0-9]+\) differs from the model)

# Offer slots whatever the sweep holds, so that a bank busy in every cycle starves its sweep
sweep-hold-selftest:
	$(call bad_design_selftest,$@,rtl/evt_intake.sv,-e 's/~sweep_hold & //',one_bank,packet [0-9]+ \(batch [0-9]+\) differs from the model)

# Invert the sweep step of bank 1 alone, so that the bank never raises its sweep hold
SWEEP_STEP_SED := -e '/assign sweep_step = /{s/functional & (held_age/functional \& ((BANK == 1) ^ (held_age/;s/sweep_write)));/sweep_write))));/}'
sweep-step-selftest:
	$(call bad_design_selftest,$@,rtl/ts_bank.sv,$(SWEEP_STEP_SED),one_bank,packet [0-9]+ \(batch [0-9]+\) differs from the model)

# Let bank 5 alone age its held word while an event is in stage 2, where a hit's merge overwrites the aged word
HELD_AGE_SED := -e 's/assign bank_quiet = ~s1_valid & ~s2_valid;/assign bank_quiet = ~s1_valid \& (~s2_valid | (BANK == 5));/'
HELD_AGE_MESSAGE := register FITTED read 0x[0-9a-f]+, expected 0x[0-9a-f]+
held-age-selftest:
	$(call bad_design_selftest,$@,rtl/ts_bank.sv,$(HELD_AGE_SED),one_bank,$(HELD_AGE_MESSAGE))

# Apply an MBIST_CTRL update in Update-DR whatever TMS is, so that a TAP reset
# through Update-DR raises the start level for two tck cycles
TAP_UPDATE_SED := -e '/^      if (tap_tms) begin$$/,/^      end$$/c\      ctrl <= dr_shift[2:0];'
tap-update-selftest:
	$(call bad_design_selftest,$@,rtl/tap.sv,$(TAP_UPDATE_SED),bist_traffic,evt_ready low for [0-9]+ clk cycles with no BIST or core reset asked)

# Raise the request after a flagged ring reset two cycles late, and expect a passing BIST
# status in the capture during a core reset
case-input-selftest: $(BENCH_PROBE_DIR)/obj/bench
	@mkdir -p $(PROBE_SELFTEST_DIR)/$@
	@awk 'previous == "6000000000010008" { $$0 = substr($$0, 1, 1) "0014" substr($$0, 6) } \
	    $$0 == "d000000000000004" { $$0 = "d000000000000007" } { print; previous = $$0 }' \
	    tests/cases/resets.ops.hex > $(PROBE_SELFTEST_DIR)/$@/resets_bad.ops.hex
	@cp tests/cases/resets.packets.hex $(PROBE_SELFTEST_DIR)/$@/resets_bad.packets.hex
	@test $$(diff tests/cases/resets.ops.hex $(PROBE_SELFTEST_DIR)/$@/resets_bad.ops.hex | grep -c '^>') -eq 2 \
	    || { echo "$@: FAILED, the bad case was not made"; exit 1; }
	@ln -sfn $(abspath $(BENCH_PROBE_DIR)/obj) $(PROBE_SELFTEST_DIR)/$@/obj
	@$(call expect_failure,$@,$(PROBE_SELFTEST_DIR)/$@,$(shell realpath -m --relative-to=tests/cases $(PROBE_SELFTEST_DIR)/$@)/resets_bad,request raised [0-9]+ ring_clk edges|captured .* into a core reset)
	@grep -q 'request raised [0-9]* ring_clk edges' $(PROBE_SELFTEST_DIR)/$@/run.log \
	    && grep -q 'captured .* into a core reset' $(PROBE_SELFTEST_DIR)/$@/run.log \
	    || { echo "$@: FAILED, not both bad operations were reported"; exit 1; }

# Assert the reset ten clk cycles after cross_ack has fallen, which cuts nothing
cross-ack-selftest: $(BENCH_PROBE_DIR)/obj/bench
	@mkdir -p $(PROBE_SELFTEST_DIR)
	@$(BENCH_PROBE_DIR)/obj/bench +verilator+seed+1 +test=resets +ack_reset_late=40 +period_ns=1 \
	    > $(PROBE_SELFTEST_DIR)/resets_late.log 2>&1 || true
	@if $(MAKE) --no-print-directory -f $(BENCH_SELFTESTS_MK) probe-cut-check \
	        PROBE_CUT_LOG=$(PROBE_SELFTEST_DIR)/resets_late.log; then \
	    echo "$@: FAILED, a late reset passed"; exit 1; \
	else \
	    echo "$@: passed, the check failed on a reset after cross_ack fell"; \
	fi

# Helpers for the targets above
probe-run:
	$(call probe_run,$(PROBE_RUN_DIR),$(PROBE_RUN),$(PROBE_LOG))

probe-cut-check:
	$(call ack_cut_check,$(PROBE_CUT_LOG))
