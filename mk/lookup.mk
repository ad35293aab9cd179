# Table memories and lookup pipelines

LOOKUP_BUILD := $(BUILD)/lookup
LOOKUP_FILES := tests/lookup/files.f
LOOKUP_RTL    = $(shell cat $(LOOKUP_FILES))
LOOKUP_LINT  := verilator --lint-only -Wall tests/lookup/lint.vlt
LOOKUP_JOBS  ?= 4
LOOKUP_ARGS  ?= +inserts=11000 +lookups=100000

# out-of-context target, a third above the core clock (75 MHz on grade 7,
# 93.75 MHz on grade 8, so LOOKUP_OOC_GRADE=8 LOOKUP_OOC_MHZ=125)
LOOKUP_OOC_GRADE  ?= 7
LOOKUP_OOC_MHZ    ?= 100
LOOKUP_OOC_SEED   ?= 1
LOOKUP_OOC_PLACER ?= heap
LOOKUP_OOC        := $(LOOKUP_BUILD)/ooc$(LOOKUP_OOC_GRADE)

.PHONY: lookup-lint lookup-test lookup-mutants lookup-ebr lookup-timing
test: lookup-lint lookup-test

# Lint every unit with Verilator, elaborate with Icarus and read_slang
lookup-lint:
	mkdir -p $(LOOKUP_BUILD)
	$(LOOKUP_LINT) $(LOOKUP_RTL) --top-module lookup_units
	$(LOOKUP_LINT) -GEXTERNAL=1 $(LOOKUP_RTL) --top-module lookup_pipeline
	$(LOOKUP_LINT) $(LOOKUP_RTL) --top-module table_memories
	$(LOOKUP_LINT) rtl/table/secded.sv --top-module secded
	iverilog -g2012 -o $(LOOKUP_BUILD)/lint.vvp -s lookup_units $(LOOKUP_RTL)
	yosys -q -p 'read_slang -D SYNTHESIS -f $(LOOKUP_FILES) --top lookup_units; hierarchy -check -top lookup_units'
	verilator --lint-only -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --timing --top-module tb_lookup \
	  $(LOOKUP_RTL) ref/table_model_pkg.sv tests/lookup/tb_lookup.sv
	@echo "lookup-lint: done"

# Build and run the codec, memory and pipeline testbenches in Verilator
lookup-test:
	python3 tests/lookup/run_tests.py --build $(LOOKUP_BUILD)/test --jobs $(LOOKUP_JOBS) $(LOOKUP_ARGS)

# Show that each planted fault fails its testbench
lookup-mutants:
	python3 tests/lookup/run_mutants.py --build $(LOOKUP_BUILD)/mutants --jobs $(LOOKUP_JOBS) \
	  +inserts=3000 +lookups=20000

# Check the block RAM inference of the memories
lookup-ebr:
	python3 tests/lookup/check_ebr.py --build $(LOOKUP_BUILD)/ebr

# Place and route the memories with both pipelines alone
lookup-timing:
	sh flow/stage.sh $(LOOKUP_OOC) $(LOOKUP_FILES) $(LOOKUP_RTL) mk/lookup.mk -- sh -c '\
	  mkdir -p $(LOOKUP_OOC)/seed$(LOOKUP_OOC_SEED) && \
	  yosys -q -l $(LOOKUP_OOC)/yosys.log -p "read_slang -D SYNTHESIS -f $(LOOKUP_FILES) --top lookup_units; \
	    hierarchy -check -top lookup_units; synth_ecp5 -nowidelut -top lookup_units -json $(LOOKUP_OOC)/lookup_units.json; \
	    tee -q -o $(LOOKUP_OOC)/utilisation.txt stat" && \
	  nextpnr-ecp5 --85k --package CABGA381 --speed $(LOOKUP_OOC_GRADE) --json $(LOOKUP_OOC)/lookup_units.json \
	    --out-of-context --freq $(LOOKUP_OOC_MHZ) --placer $(LOOKUP_OOC_PLACER) --seed $(LOOKUP_OOC_SEED) \
	    --report $(LOOKUP_OOC)/seed$(LOOKUP_OOC_SEED)/report.json \
	    --log $(LOOKUP_OOC)/seed$(LOOKUP_OOC_SEED)/nextpnr.log --quiet; \
	  echo $$? > $(LOOKUP_OOC)/seed$(LOOKUP_OOC_SEED)/status'
	python3 scripts/pnr_report.py $(LOOKUP_OOC) --grade $(LOOKUP_OOC_GRADE) --out-of-context --seeds $(LOOKUP_OOC_SEED)
