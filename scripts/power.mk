# Power sources and the IR figure

POWER_DIR ?= build/power
POWER_GRID_DB ?= $(BUILD_DIR)/4_pdn.odb
POWER_LAYOUT ?= $(BUILD_DIR)/7_final
POWER_JOBS ?= 4
POWER_SOURCES ?= signoff/power_sources.toml

.PHONY: power-sources power-sources-check power-sources-selftest ir-figure ir-figure-judge ir-figure-selftest

# Bump feed points on the M9 straps
power-sources:
	python3 scripts/power_sources.py --odb $(POWER_GRID_DB) --output $(POWER_SOURCES)

# The committed points must equal what the grid gives now
power-sources-check:
	python3 scripts/power_sources.py --odb $(POWER_GRID_DB) --compare $(POWER_SOURCES) --scratch $(POWER_DIR)

# Spoiled point files must be refused, and so must a stale copy of the committed one
power-sources-selftest:
	python3 scripts/power_sources.py --odb $(POWER_GRID_DB) --self-test $(POWER_DIR)/sources_selftest
	@sed '0,/\["M9", \([0-9.]*\), /s//["M9", 1.000, /' $(POWER_SOURCES) > $(POWER_DIR)/sources_selftest/stale.toml
	@if $(MAKE) --no-print-directory -f scripts/power.mk power-sources-check POWER_GRID_DB=$(POWER_GRID_DB) POWER_DIR=$(POWER_DIR) POWER_SOURCES=$(POWER_DIR)/sources_selftest/stale.toml > $(POWER_DIR)/sources_selftest/stale.log 2>&1; then \
	    echo "power-sources-selftest: FAILED, a stale point file passed the check"; exit 1; \
	else \
	    grep -m1 "differs" $(POWER_DIR)/sources_selftest/stale.log; \
	    echo "power-sources-selftest: passed, the check refused a stale point file"; \
	fi

# Drop at 1.25 times the larger of the saccade-burst and BIST power, from a signoff run of each
ir-figure:
	python3 scripts/ir_figure.py run --layout $(POWER_LAYOUT) --out $(POWER_DIR) --jobs $(POWER_JOBS)

# The same from the reports already in POWER_DIR
ir-figure-judge:
	python3 scripts/ir_figure.py judge --layout $(POWER_LAYOUT) --out $(POWER_DIR)

ir-figure-selftest:
	python3 scripts/ir_figure.py self-test --out $(POWER_DIR)
