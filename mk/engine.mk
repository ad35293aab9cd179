# Table engine, port allocator and aging scanner

ENGINE_BUILD := $(BUILD)/engine

ENGINE_RTL := rtl/pkg/cgnat_pkg.sv \
              rtl/pkg/h3_tables_pkg.sv \
              rtl/bridge/reg_pkg.sv \
              rtl/lane/lane_pkg.sv \
              rtl/table/engine_pkg.sv \
              rtl/table/secded.sv \
              rtl/table/table_memories.sv \
              rtl/table/lookup_pipeline.sv \
              rtl/table/lookup_pool_share.sv \
              rtl/table/port_allocator.sv \
              rtl/table/aging_scanner.sv \
              rtl/table/engine_planner.sv \
              rtl/table/table_engine.sv \
              rtl/table/binding_table.sv

ENGINE_MODEL := ref/table_model_pkg.sv

ENGINE_TOPS := port_allocator aging_scanner engine_planner table_engine binding_table

ENGINE_WAIVE := -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL

# engine testbench run: fill, churn and the step count between full model checks
ENGINE_TABLE_ARGS ?= +fill=11000 +churn=3000 +check_every=1

# out-of-context clocks, a third above 93.75 MHz (grade 8) and 75 MHz (grade 7)
ENGINE_OOC_UNITS := port_allocator engine_planner aging_scanner
ENGINE_OOC_MHZ_8 := 125
ENGINE_OOC_MHZ_7 := 100
ENGINE_OOC_SEED  ?= 1

.PHONY: engine-lint engine-test engine-mutants engine-timing engine-timing-units engine-timing-table
test: engine-lint engine-test

# Every target rebuilds from scratch, so a content change is never missed.

engine-lint:
	@mkdir -p $(ENGINE_BUILD)/lint
	@for top in $(ENGINE_TOPS); do \
	  echo "engine-lint: verilator $$top"; \
	  verilator --lint-only -Wall $(ENGINE_WAIVE) tests/engine/lint.vlt --top-module $$top $(ENGINE_RTL) || exit 1; \
	  echo "engine-lint: icarus $$top"; \
	  iverilog -g2012 -o $(ENGINE_BUILD)/lint/$$top.vvp -s $$top $(ENGINE_RTL) \
	    > $(ENGINE_BUILD)/lint/icarus_$$top.log 2>&1 || { cat $(ENGINE_BUILD)/lint/icarus_$$top.log; exit 1; }; \
	  if grep -v "sorry: constant selects" $(ENGINE_BUILD)/lint/icarus_$$top.log | grep -q .; then \
	    cat $(ENGINE_BUILD)/lint/icarus_$$top.log; exit 1; fi; \
	  echo "engine-lint: read_slang $$top"; \
	  yosys -q -p "read_slang $(ENGINE_RTL) --top $$top; hierarchy -check -top $$top" \
	    > $(ENGINE_BUILD)/lint/slang_$$top.log 2>&1 || { cat $(ENGINE_BUILD)/lint/slang_$$top.log; exit 1; }; \
	done
	@echo "engine-lint: done"

# Compile one testbench with Verilator and run it: $(1) top, $(2) run arguments
define engine_run
	rm -rf $(ENGINE_BUILD)/$(1)
	verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $(ENGINE_BUILD)/$(1) \
	  -Itests/engine --top-module $(1) $(ENGINE_RTL) $(ENGINE_MODEL) tests/engine/engine_unit.sv \
	  tests/engine/$(1).sv -o $(1) \
	  > $(ENGINE_BUILD)/$(1).compile.log 2>&1 || { cat $(ENGINE_BUILD)/$(1).compile.log; exit 1; }
	$(ENGINE_BUILD)/$(1)/$(1) $(2) | tee $(ENGINE_BUILD)/$(1).log
	grep -Eq "^[0-9]+ passed, 0 failed$$" $(ENGINE_BUILD)/$(1).log
endef

engine-test:
	@mkdir -p $(ENGINE_BUILD)
	$(call engine_run,tb_port_allocator,)
	$(call engine_run,tb_aging_scanner,)
	$(call engine_run,tb_engine_planner,)
	$(call engine_run,tb_table_engine,$(ENGINE_TABLE_ARGS))

# Each unit test must catch its planted faults
engine-mutants:
	rm -rf $(ENGINE_BUILD)/mutants
	python3 tests/engine/run_mutants.py --build $(ENGINE_BUILD)/mutants

# Place and route each unit alone on both grades, then the whole binding table on both grades
engine-timing: engine-timing-units engine-timing-table

# The wrapper registers every port as the top level does, and the block RAMs are placed on fixed
# sites, because the static placer does not legalize 142 EBR on its own.
ENGINE_TABLE_OOC := $(ENGINE_BUILD)/ooc-binding_table

engine-timing-table:
	@rm -rf $(ENGINE_TABLE_OOC); mkdir -p $(ENGINE_TABLE_OOC)
	@echo "engine-timing: synthesizing binding_table_ooc"
	yosys -q -l $(ENGINE_TABLE_OOC)/yosys.log \
	  -p "read_slang -D SYNTHESIS $(ENGINE_RTL) tests/engine/binding_table_ooc.sv --top binding_table_ooc; synth_ecp5 -nowidelut -top binding_table_ooc -json $(ENGINE_TABLE_OOC)/binding_table.json; tee -q -o $(ENGINE_TABLE_OOC)/stat.txt stat" \
	  > /dev/null
	python3 tests/engine/place_table_ebr.py $(ENGINE_TABLE_OOC)/binding_table.json
	@echo "engine-timing: binding_table grade 8 at $(ENGINE_OOC_MHZ_8) MHz and grade 7 at $(ENGINE_OOC_MHZ_7) MHz, side by side"
	@for grade in 8 7; do \
	  if [ $$grade = 8 ]; then mhz=$(ENGINE_OOC_MHZ_8); else mhz=$(ENGINE_OOC_MHZ_7); fi; \
	  ( nextpnr-ecp5 --85k --package CABGA381 --speed $$grade --json $(ENGINE_TABLE_OOC)/binding_table.json \
	      --out-of-context --freq $$mhz --placer static --seed $(ENGINE_OOC_SEED) \
	      --report $(ENGINE_TABLE_OOC)/report$$grade.json \
	      --log $(ENGINE_TABLE_OOC)/nextpnr$$grade.log --quiet > /dev/null 2>&1; \
	    echo $$? > $(ENGINE_TABLE_OOC)/status$$grade ) & \
	done; wait
	@status=0; for grade in 8 7; do \
	  echo "engine-timing: binding_table grade $$grade: $$(grep -E 'Max frequency for clock' $(ENGINE_TABLE_OOC)/nextpnr$$grade.log | tail -1)"; \
	  grep -q "Max frequency" $(ENGINE_TABLE_OOC)/nextpnr$$grade.log || status=1; \
	  [ "$$(cat $(ENGINE_TABLE_OOC)/status$$grade)" = 0 ] || { echo "engine-timing: binding_table grade $$grade FAILED"; status=1; }; \
	done; exit $$status

engine-timing-units:
	@mkdir -p $(ENGINE_BUILD)
	@for unit in $(ENGINE_OOC_UNITS); do \
	  rm -rf $(ENGINE_BUILD)/ooc-$$unit; mkdir -p $(ENGINE_BUILD)/ooc-$$unit; \
	  echo "engine-timing: synthesizing $$unit"; \
	  yosys -q -l $(ENGINE_BUILD)/ooc-$$unit/yosys.log \
	    -p "read_slang -D SYNTHESIS $(ENGINE_RTL) --top $$unit; synth_ecp5 -nowidelut -top $$unit -json $(ENGINE_BUILD)/ooc-$$unit/$$unit.json; stat" \
	    > /dev/null || exit 1; \
	  for grade in 8 7; do \
	    if [ $$grade = 8 ]; then mhz=$(ENGINE_OOC_MHZ_8); else mhz=$(ENGINE_OOC_MHZ_7); fi; \
	    echo "engine-timing: $$unit grade $$grade at $$mhz MHz"; \
	    nextpnr-ecp5 --85k --package CABGA381 --speed $$grade --json $(ENGINE_BUILD)/ooc-$$unit/$$unit.json \
	      --out-of-context --freq $$mhz --placer static --seed $(ENGINE_OOC_SEED) \
	      --report $(ENGINE_BUILD)/ooc-$$unit/report$$grade.json \
	      --log $(ENGINE_BUILD)/ooc-$$unit/nextpnr$$grade.log --quiet > /dev/null 2>&1 \
	      || { echo "engine-timing: $$unit grade $$grade FAILED"; grep -E "ERROR|Max frequency" $(ENGINE_BUILD)/ooc-$$unit/nextpnr$$grade.log | tail -3; exit 1; }; \
	    grep -E "Max frequency for clock" $(ENGINE_BUILD)/ooc-$$unit/nextpnr$$grade.log | tail -1; \
	  done; \
	done
