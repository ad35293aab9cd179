# Binding table model targets

TABLE_BUILD    := $(BUILD)/table
TABLE_PACKAGES := rtl/pkg/cgnat_pkg.sv rtl/pkg/h3_tables_pkg.sv ref/table_model_pkg.sv
TABLE_SEEDS    ?= 1 2 3 4 5
TABLE_JOBS     ?= 4

.PHONY: table-h3 table-h3-check table-model-test table-model-mutants table-load
test: table-h3-check table-model-test table-model-mutants

# Every target rebuilds from scratch, so a content change is never missed.

table-h3:
	python3 scripts/gen_h3.py -o rtl/pkg/h3_tables_pkg.sv

table-h3-check:
	mkdir -p $(TABLE_BUILD)
	python3 scripts/gen_h3.py -o $(TABLE_BUILD)/h3_tables_pkg.sv
	diff -u rtl/pkg/h3_tables_pkg.sv $(TABLE_BUILD)/h3_tables_pkg.sv
	@echo "table-h3-check: committed hash package matches the generator"

# Run the directed checks on both simulators and compare their digests
table-model-test:
	rm -rf $(TABLE_BUILD)/model-verilator $(TABLE_BUILD)/model-icarus
	mkdir -p $(TABLE_BUILD)/model-verilator $(TABLE_BUILD)/model-icarus
	verilator --binary -j $(TABLE_JOBS) --Mdir $(TABLE_BUILD)/model-verilator \
	  --top-module tb_table_model $(TABLE_PACKAGES) tests/table/tb_table_model.sv -o tb_table_model
	$(TABLE_BUILD)/model-verilator/tb_table_model +check_every=1 | tee $(TABLE_BUILD)/model-verilator/run.log
	iverilog -g2012 -o $(TABLE_BUILD)/model-icarus/tb_table_model.vvp $(TABLE_PACKAGES) tests/table/tb_table_model.sv
	vvp -N $(TABLE_BUILD)/model-icarus/tb_table_model.vvp +check_every=500 | tee $(TABLE_BUILD)/model-icarus/run.log
	python3 tests/table/compare_runs.py $(TABLE_BUILD)/model-verilator/run.log $(TABLE_BUILD)/model-icarus/run.log

table-model-mutants:
	rm -rf $(TABLE_BUILD)/mutants
	python3 tests/table/run_mutants.py --build $(TABLE_BUILD)/mutants --jobs $(TABLE_JOBS)

table-load:
	rm -rf $(TABLE_BUILD)/load
	mkdir -p $(TABLE_BUILD)/load
	verilator --binary -j $(TABLE_JOBS) --Mdir $(TABLE_BUILD)/load \
	  --top-module tb_table_load $(TABLE_PACKAGES) tests/table/tb_table_load.sv -o tb_table_load
	for seed in $(TABLE_SEEDS); do \
	  $(TABLE_BUILD)/load/tb_table_load +seed=$$seed +check_every=256 | tee $(TABLE_BUILD)/load/seed$$seed.log || exit 1; \
	done
	python3 tests/table/compare_runs.py --summary $(TABLE_BUILD)/load/seed*.log
