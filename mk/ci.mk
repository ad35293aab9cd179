# Whole-design checks and the continuous integration set

CI_BUILD := $(BUILD)/ci

.PHONY: lint fault-checks planted-faults planted-faults-draw release

# Lint the whole design from the synthesis file list
lint:
	@mkdir -p $(CI_BUILD)
	@echo "lint: verilator cgnat_top"
	verilator --lint-only -Wall rtl/lint.vlt -f flow/files.f --top-module cgnat_top
	@echo "lint: read_slang cgnat_top"
	yosys -q -p "read_slang -D SYNTHESIS -v $$(yosys-config --datdir)/ecp5/cells_bb.v -f flow/files.f --top cgnat_top; hierarchy -check -top cgnat_top" \
	  > $(CI_BUILD)/lint_slang.log 2>&1 || { cat $(CI_BUILD)/lint_slang.log; exit 1; }
	@echo "lint: 2 passed, 0 failed"

# The checks a planted fault must trip, cheapest first
fault-checks: check-constraints lint ref-test mac-test bridge-test stats-test lookup-test \
              engine-test top-test lane-test

# Plant every fault of the committed table in a copy and run the checks on it
planted-faults:
	python3 scripts/planted_faults.py check --build $(BUILD)

# Add rows to the table (never run in CI)
planted-faults-draw:
	python3 scripts/planted_faults.py draw

test: check-constraints check-constraints-selftest check-cells-selftest doc-check ref-lint ref-test ref-selftest \
      ref-mutants mac-lint mac-test lint pack planted-faults

# Every full-length result from committed files
release: model table-load lane-test-all top-test-all rate-test unit-cells cell-gate pnr pnr7
