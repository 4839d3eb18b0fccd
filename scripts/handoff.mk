# Hand-off views for chip integration

BUILD_DIR ?= build/pupil_tracker
FINAL_DB ?= $(BUILD_DIR)/7_final.odb
FINAL_NETLIST ?= $(BUILD_DIR)/7_final.v
FINAL_GDS ?= $(BUILD_DIR)/7_final.gds
CHAINS ?= $(BUILD_DIR)/scan_chains.tsv
CHAIN_REPORT ?= $(basename $(CHAINS)).rpt
OWN_DIR ?= $(BUILD_DIR)/own_checks
OPENROAD ?= openroad -no_init -exit

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_TAP_RTL ?= rtl/tap.sv
HANDOFF_INTERFACE ?= doc/interface.rst
HANDOFF_MODES := func shift capture bist tap
HANDOFF_MODELS ?= $(foreach mode,$(HANDOFF_MODES),$(mode)_SS $(mode)_FF)
HANDOFF_MARGIN_PS ?= 10
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
HANDOFF_SELFTEST_DIR ?= $(HANDOFF_DIR)/selftest
# The whole sign-off run whose gatesim and layout netlist the checks read
SIGNOFF_OUT ?= build/signoff/full

HANDOFF_ENV := HANDOFF_DIR=$(HANDOFF_DIR) FINAL_DB=$(FINAL_DB) HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS)
HANDOFF_CHECK_ENV := HANDOFF_DIR=$(HANDOFF_DIR) FINAL_DB=$(FINAL_DB) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_MARGIN_PS=$(HANDOFF_MARGIN_PS)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/pupil_tracker.$(mode).sdc)
HANDOFF_LIBS := $(foreach view,$(HANDOFF_MODELS),$(HANDOFF_DIR)/lib/pupil_tracker_$(view).lib $(HANDOFF_DIR)/lib/pupil_tracker_$(view)_early.lib)
HANDOFF_SPEFS := $(foreach corner,SS TT FF,$(HANDOFF_DIR)/spef/pupil_tracker.$(corner).spef)
HANDOFF_MODEL_CHECKS := $(addprefix handoff-check-model-,$(HANDOFF_MODELS))
HANDOFF_CHECKS := handoff-check-lef handoff-check-netlist $(HANDOFF_MODEL_CHECKS)
HANDOFF_MODEL_SELFTESTS := $(addprefix handoff-check-model-selftest-,$(HANDOFF_MODES))
HANDOFF_SELFTESTS := handoff-check-lef-selftest handoff-check-netlist-selftest $(HANDOFF_MODEL_SELFTESTS) \
	handoff-sdc-selftest handoff-tables-selftest final-netlist-sims-selftest

.PHONY: handoff handoff-layout handoff-spef handoff-sdc handoff-models handoff-tables handoff-check handoff-check-selftest handoff-sdc-report \
	$(HANDOFF_CHECKS) $(HANDOFF_SELFTESTS) handoff-check-model-selftest final-netlist-sims

# All views, then a checksum of each beside the database's
handoff: handoff-layout handoff-spef handoff-sdc handoff-models handoff-tables
	@cd $(HANDOFF_DIR) && sha256sum gds/* lef/* netlist/* lib/* spef/* sdc/* scan/* > manifest.sha256
	@echo "source $$(sha256sum $(FINAL_DB))" >> $(HANDOFF_DIR)/manifest.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/manifest.sha256) files listed in $(HANDOFF_DIR)/manifest.sha256"

# GDS, netlists and the abstract
handoff-layout:
	$(call run_stage,handoff_layout,flow/handoff_views.tcl $(SETTINGS) $(FINAL_DB) $(FINAL_GDS),\
	    $(HANDOFF_DIR)/gds/pupil_tracker.gds $(HANDOFF_DIR)/netlist/pupil_tracker.v $(HANDOFF_DIR)/lef/pupil_tracker.lef,\
	    mkdir -p $(HANDOFF_DIR)/gds; step cp $(FINAL_GDS) $(HANDOFF_DIR)/gds/pupil_tracker.gds; \
	    step cmp $(FINAL_GDS) $(HANDOFF_DIR)/gds/pupil_tracker.gds; \
	    step env $(HANDOFF_ENV) HANDOFF_VIEW=layout $(OPENROAD) flow/handoff_views.tcl)

# Parasitics, one extraction for every corner, since the kit has one set of RC rules
handoff-spef: handoff-layout
	$(call run_stage,handoff_spef,flow/handoff_views.tcl $(SETTINGS) $(FINAL_DB),$(HANDOFF_SPEFS),\
	    step env $(HANDOFF_ENV) HANDOFF_VIEW=spef $(OPENROAD) flow/handoff_views.tcl; \
	    step cp $(HANDOFF_DIR)/spef/pupil_tracker.SS.spef $(HANDOFF_DIR)/spef/pupil_tracker.TT.spef; \
	    step cp $(HANDOFF_DIR)/spef/pupil_tracker.SS.spef $(HANDOFF_DIR)/spef/pupil_tracker.FF.spef)

# Each mode's constraints in one file, with the reference pins of this layout
handoff-sdc: handoff-spef
	$(call run_stage,handoff_sdc,flow/handoff_views.tcl scripts/handoff_sdc.py $(SETTINGS) $(FINAL_DB) \
	    $(sort $(wildcard $(HANDOFF_CONSTRAINTS)/*.sdc)) $(wildcard /opt/signoff/sdc.tcl) $(HANDOFF_SPEFS),$(HANDOFF_SDCS),\
	    for mode in $(HANDOFF_MODES); do \
	        step env $(HANDOFF_ENV) HANDOFF_VIEW=arrival HANDOFF_MODE=$$mode $(OPENROAD) flow/handoff_views.tcl; \
	        step python3 scripts/handoff_sdc.py --constraints $(HANDOFF_CONSTRAINTS) --mode $$mode \
	            --arrivals $(HANDOFF_DIR)/work/$$mode.arrivals --output $(HANDOFF_DIR)/sdc/pupil_tracker.$$mode.sdc \
	            --boundary $(HANDOFF_DIR)/work/$$mode.boundary.sdc; \
	    done)

# Timing models, one session each with only its corner loaded
handoff-models: handoff-sdc
	$(call run_stage,handoff_models,flow/handoff_views.tcl scripts/port_slacks.tcl scripts/handoff_model_derate.py $(SETTINGS) $(FINAL_DB) $(HANDOFF_SDCS) $(HANDOFF_SPEFS),$(HANDOFF_LIBS),\
	    for view in $(HANDOFF_MODELS); do \
	        step env $(HANDOFF_ENV) HANDOFF_VIEW=model HANDOFF_MODE=$${view%_*} HANDOFF_CORNER=$${view#*_} $(OPENROAD) flow/handoff_views.tcl; \
	        step python3 scripts/handoff_model_derate.py --raw $(HANDOFF_DIR)/work/pupil_tracker_$$view.raw.lib \
	            --deltas $(HANDOFF_DIR)/work/$$view.derate.tsv --output $(HANDOFF_DIR)/lib/pupil_tracker_$$view.lib \
	            --outputs $(HANDOFF_DIR)/work/$$view.outputs.tsv --early $(HANDOFF_DIR)/lib/pupil_tracker_$${view}_early.lib; \
	    done)

# Worst setup and hold slack of each mode under its delivered SDC, at SS and FF
handoff-sdc-report:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@rm -f $(HANDOFF_CHECK_DIR)/sdc_slack.txt
	@for mode in $(HANDOFF_MODES); do for corner in SS FF; do \
	    env $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(OPENROAD) scripts/handoff_sdc_slack.tcl \
	        > $(HANDOFF_CHECK_DIR)/sdc_slack.$$mode.$$corner.log 2>&1 || { tail -3 $(HANDOFF_CHECK_DIR)/sdc_slack.$$mode.$$corner.log; exit 1; }; \
	    grep '^sdc slack:' $(HANDOFF_CHECK_DIR)/sdc_slack.$$mode.$$corner.log | tee -a $(HANDOFF_CHECK_DIR)/sdc_slack.txt; \
	done; done

# Scan chains and TAP instructions, the latter checked against the netlist's TAP register
handoff-tables: handoff-layout
	$(call run_stage,handoff_tables,scripts/handoff_tables.py $(CHAINS) $(CHAIN_REPORT) $(HANDOFF_TAP_RTL) $(HANDOFF_INTERFACE) $(FINAL_DB),\
	    $(HANDOFF_DIR)/scan/scan_chains.txt $(HANDOFF_DIR)/scan/tap_instructions.txt,\
	    step python3 scripts/handoff_tables.py chains --chains $(CHAINS) --summary $(CHAIN_REPORT) --output $(HANDOFF_DIR)/scan; \
	    step python3 scripts/handoff_tables.py tap --rtl $(HANDOFF_TAP_RTL) --doc $(HANDOFF_INTERFACE) \
	        --netlist $(HANDOFF_DIR)/netlist/pupil_tracker.v --output $(HANDOFF_DIR)/scan/tap_instructions.txt)

# Checks of the views, each run even when an earlier one fails
handoff-check:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAILED:$$failed"; exit 1; fi; \
	echo "handoff-check: all $(words $(HANDOFF_CHECKS)) checks passed"

handoff-check-selftest:
	@failed=""; \
	for check in $(HANDOFF_SELFTESTS); do $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "handoff-check-selftest: FAILED:$$failed"; exit 1; fi; \
	echo "handoff-check-selftest: all $(words $(HANDOFF_SELFTESTS)) self-tests passed"

# The abstract read back against the layout
handoff-check-lef:
	$(call own_check,$@,env FINAL_DB=$(FINAL_DB) HANDOFF_LEF=$(HANDOFF_DIR)/lef/pupil_tracker.lef $(OPENROAD) scripts/handoff_lef_check.tcl)

# Move one camera input to the east edge
handoff-check-lef-selftest:
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	python3 scripts/handoff_spoil.py lef --pin 'cam_in_data[0]' --input $(HANDOFF_DIR)/lef/pupil_tracker.lef --output $(HANDOFF_SELFTEST_DIR)/moved_pin.lef
	$(call own_selftest,$@,env FINAL_DB=$(FINAL_DB) HANDOFF_LEF=$(HANDOFF_SELFTEST_DIR)/moved_pin.lef $(OPENROAD) scripts/handoff_lef_check.tcl,^FAIL lef: cam_in_data\[0\] on the east edge)

# The netlist without physical cells against the one that signoff's gate-level runs read, and
# against the flow's final netlist without its physical cells
handoff-check-netlist:
	$(call own_check,$@,python3 scripts/handoff_netlist_check.py netlist --netlist $(HANDOFF_DIR)/netlist/pupil_tracker.v \
	    --reference $(SIGNOFF_OUT)/layout/final.v --report $(SIGNOFF_OUT)/report.json --odb $(FINAL_DB))
	$(call own_check,$@-flow,python3 scripts/handoff_netlist_check.py netlist --netlist $(HANDOFF_DIR)/netlist/pupil_tracker.v \
	    --reference $(FINAL_NETLIST) --drop-masters $(HANDOFF_DIR)/netlist/physical_cells.txt)

# Swap the nets of two D pins
handoff-check-netlist-selftest:
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	python3 scripts/handoff_spoil.py netlist --input $(HANDOFF_DIR)/netlist/pupil_tracker.v --output $(HANDOFF_SELFTEST_DIR)/swapped.v
	$(call own_selftest,$@,python3 scripts/handoff_netlist_check.py netlist --netlist $(HANDOFF_SELFTEST_DIR)/swapped.v \
	    --reference $(SIGNOFF_OUT)/layout/final.v,^FAIL netlist: .* differs in connection D)

# Each model's port timing against the flat layout's at the same corner
$(HANDOFF_MODEL_CHECKS): handoff-check-model-%:
	$(call own_check,$@,env $(HANDOFF_CHECK_ENV) scripts/handoff_model_check.sh $*)

# Delay every arc of res_valid by 500 ps in a copy of each mode's SS model
handoff-check-model-selftest: $(HANDOFF_MODEL_SELFTESTS)

$(HANDOFF_MODEL_SELFTESTS): handoff-check-model-selftest-%:
	@mkdir -p $(HANDOFF_SELFTEST_DIR)/$*
	python3 scripts/handoff_spoil.py lib --pin res_valid --add-ps 500 --input $(HANDOFF_DIR)/lib/pupil_tracker_$*_SS.lib \
	    --output $(HANDOFF_SELFTEST_DIR)/$*/pupil_tracker_$*_SS.lib
	$(call own_selftest,$@,env $(HANDOFF_CHECK_ENV) HANDOFF_CHECK_DIR=$(HANDOFF_SELFTEST_DIR)/$* scripts/handoff_model_check.sh $*_SS \
	    $(HANDOFF_SELFTEST_DIR)/$*/pupil_tracker_$*_SS.lib,^FAIL model $* SS: res_valid setup slack .* \(-[45][0-9][0-9]\.[0-9] ps\))

# A constraints copy that sources a file from outside, and one whose arrival cannot be resolved
handoff-sdc-selftest:
	@rm -rf $(HANDOFF_SELFTEST_DIR)/foreign $(HANDOFF_SELFTEST_DIR)/measured
	@mkdir -p $(HANDOFF_SELFTEST_DIR)/foreign $(HANDOFF_SELFTEST_DIR)/measured
	cp $(HANDOFF_CONSTRAINTS)/*.sdc $(HANDOFF_SELFTEST_DIR)/foreign/
	echo 'source /tmp/extra.sdc' >> $(HANDOFF_SELFTEST_DIR)/foreign/clocks.sdc
	$(call own_selftest,$@-foreign,python3 scripts/handoff_sdc.py --constraints $(HANDOFF_SELFTEST_DIR)/foreign --mode func \
	    --arrivals $(HANDOFF_DIR)/work/func.arrivals --output $(HANDOFF_SELFTEST_DIR)/foreign.sdc,^FAIL sdc: clocks.sdc line [0-9]+ sources /tmp/extra.sdc)
	cp $(HANDOFF_CONSTRAINTS)/*.sdc $(HANDOFF_SELFTEST_DIR)/measured/
	echo 'set_input_delay [mean_clock_arrival clk] -clock clk [get_ports res_ready]' >> $(HANDOFF_SELFTEST_DIR)/measured/ports.sdc
	$(call own_selftest,$@-measured,python3 scripts/handoff_sdc.py --constraints $(HANDOFF_SELFTEST_DIR)/measured --mode func \
	    --arrivals $(HANDOFF_DIR)/work/func.arrivals --output $(HANDOFF_SELFTEST_DIR)/measured.sdc,^FAIL sdc: ports.sdc line [0-9]+ measures the clock)

# A chain summary that disagrees with the element list, an IDCODE code that the document does not give,
# and a netlist whose TAP register is shorter than the RTL's
handoff-tables-selftest:
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	sed '0,/^3 /s/^\(3 .* \)\([0-9]\+\)\( \+[0-9]\+\)$$/\11\3/' $(CHAIN_REPORT) > $(HANDOFF_SELFTEST_DIR)/short_chain.rpt
	$(call own_selftest,$@-chains,python3 scripts/handoff_tables.py chains --chains $(CHAINS) --summary $(HANDOFF_SELFTEST_DIR)/short_chain.rpt \
	    --output $(HANDOFF_SELFTEST_DIR)/scan,^FAIL chains: chain 3 has [0-9]+ flops)
	sed 's/^0001    IDCODE/0011    IDCODE/' $(HANDOFF_INTERFACE) > $(HANDOFF_SELFTEST_DIR)/interface.rst
	$(call own_selftest,$@-tap,python3 scripts/handoff_tables.py tap --rtl $(HANDOFF_TAP_RTL) --doc $(HANDOFF_SELFTEST_DIR)/interface.rst \
	    --output $(HANDOFF_SELFTEST_DIR)/tap_instructions.txt,^FAIL tap: IDCODE is 0001 in the RTL and 0011 in the document)
	printf '%s\n' 'u_tap.dr_shift[0]' 'u_tap.dr_shift[99]' > $(HANDOFF_SELFTEST_DIR)/short_tap.v
	$(call own_selftest,$@-netlist,python3 scripts/handoff_tables.py tap --rtl $(HANDOFF_TAP_RTL) --doc $(HANDOFF_INTERFACE) \
	    --netlist $(HANDOFF_SELFTEST_DIR)/short_tap.v --output $(HANDOFF_SELFTEST_DIR)/tap_instructions.txt,^FAIL tap: the netlist.s TAP data register has 100 bits)

# BYPASS, IDCODE and BIST through the TAP run in signoff's gatesim on the layout's netlist, which
# the netlist check ties to this database, so their results are read rather than run again. The
# chain shift is read from the log of the scan-shift check.
final-netlist-sims:
	$(call own_check,$@-tap-bist,python3 scripts/handoff_netlist_check.py gatesim --report $(SIGNOFF_OUT)/report.json \
	    --odb $(FINAL_DB) --runs test=tap test=bist)
	$(call own_check,$@-chains,python3 scripts/handoff_netlist_check.py scan-shift --log $(OWN_DIR)/scan_shift/run.log \
	    --netlist $(FINAL_NETLIST))

# A failed BIST run, a report of another database, and a chain that failed to shift
final-netlist-sims-selftest:
	@rm -rf $(HANDOFF_SELFTEST_DIR)/report && mkdir -p $(HANDOFF_SELFTEST_DIR)/report
	ln -sfn $(abspath $(SIGNOFF_OUT))/gatesim $(HANDOFF_SELFTEST_DIR)/report/gatesim
	python3 scripts/handoff_spoil.py report --fail-run test=bist --input $(SIGNOFF_OUT)/report.json --output $(HANDOFF_SELFTEST_DIR)/report/report.json
	$(call own_selftest,$@-failed,python3 scripts/handoff_netlist_check.py gatesim --report $(HANDOFF_SELFTEST_DIR)/report/report.json \
	    --odb $(FINAL_DB) --runs test=tap test=bist,^FAIL final-netlist-sims: gatesim final/test=bist: fail)
	python3 scripts/handoff_spoil.py report --other-database --input $(SIGNOFF_OUT)/report.json --output $(HANDOFF_SELFTEST_DIR)/report/other.json
	$(call own_selftest,$@-stale,python3 scripts/handoff_netlist_check.py gatesim --report $(HANDOFF_SELFTEST_DIR)/report/other.json \
	    --odb $(FINAL_DB) --runs test=tap test=bist,^FAIL final-netlist-sims: .* judged another database)
	python3 scripts/handoff_spoil.py chains --input $(OWN_DIR)/scan_shift/run.log --output $(HANDOFF_SELFTEST_DIR)/scan_shift.log
	$(call own_selftest,$@-chains,python3 scripts/handoff_netlist_check.py scan-shift --log $(HANDOFF_SELFTEST_DIR)/scan_shift.log \
	    --netlist $(FINAL_NETLIST),^FAIL final-netlist-sims: .* 15 of 16 chains)
