# Line coverage of the RTL

COVERAGE_BUILD  := $(abspath $(BUILD)/coverage)
COVERAGE_TREE   := $(COVERAGE_BUILD)/tree
COVERAGE_DATA   := $(COVERAGE_BUILD)/data
COVERAGE_WORK   := $(COVERAGE_BUILD)/work
COVERAGE_TOP    ?= all
COVERAGE_GRADES ?= 8,7
COVERAGE_JOBS   ?= 6
COVERAGE_BAR    ?= 90

# plusargs for every top-level test, for example +verilator+error+limit+1000
COVERAGE_TOP_ARGS ?=

# unit testbenches built with Verilator, each writing <name>.dat
COVERAGE_ENGINE := tb_port_allocator tb_aging_scanner tb_engine_planner tb_table_engine
COVERAGE_UNITS  ?= $(COVERAGE_ENGINE) tb_table_model port_statistics_tb fabric_tb lane_tb tb_bridge \
                   lookup mac
COVERAGE_EXPECT  = $(filter-out lookup mac,$(COVERAGE_UNITS)) \
                   $(if $(filter lookup,$(COVERAGE_UNITS)),tb_secded tb_table_memories tb_lookup) \
                   $(if $(filter mac,$(COVERAGE_UNITS)),mac_grade7_sub mac_grade8_prov)

.PHONY: coverage coverage-tree coverage-units coverage-top coverage-report
release: coverage

# Run every bench on one copy of the tree, so that edits made during the run never mix line numbers
coverage: coverage-tree
	-$(MAKE) -C $(COVERAGE_TREE) -k -j2 BUILD=$(COVERAGE_WORK) COVERAGE_BUILD=$(COVERAGE_BUILD) \
	  COVERAGE_UNITS="$(COVERAGE_UNITS)" coverage-units
	-$(MAKE) -C $(COVERAGE_TREE) BUILD=$(COVERAGE_WORK) COVERAGE_BUILD=$(COVERAGE_BUILD) \
	  COVERAGE_TOP=$(COVERAGE_TOP) COVERAGE_GRADES=$(COVERAGE_GRADES) COVERAGE_JOBS=$(COVERAGE_JOBS) \
	  COVERAGE_TOP_ARGS="$(COVERAGE_TOP_ARGS)" coverage-top
	$(MAKE) --no-print-directory coverage-report

# Copy the working tree, with its uncommitted changes, and note what it was
coverage-tree:
	rm -rf $(COVERAGE_TREE) $(COVERAGE_DATA) $(COVERAGE_WORK)/top/logs
	mkdir -p $(COVERAGE_TREE) $(COVERAGE_DATA)
	git ls-files -co --exclude-standard | while read -r file; do [ -f "$$file" ] && echo "$$file"; done \
	  | tar -cf - -T - | tar -xf - -C $(COVERAGE_TREE)
	{ echo "commit $$(git rev-parse HEAD)"; echo "taken $$(date '+%Y-%m-%d %H:%M %Z')"; \
	  git status --short; } > $(COVERAGE_BUILD)/tree.txt
	@echo "coverage: tree copied at $$(sed -n 's/^taken //p' $(COVERAGE_BUILD)/tree.txt)"

# Merge the data and write the figures and the lines never reached
coverage-report:
	python3 scripts/coverage_report.py --tree $(COVERAGE_TREE) --data $(COVERAGE_DATA) \
	  --tree-info $(COVERAGE_BUILD)/tree.txt --out $(COVERAGE_BUILD)/report \
	  --top $(COVERAGE_TOP) --grades $(COVERAGE_GRADES) --top-logs $(COVERAGE_WORK)/top/logs \
	  --bar $(COVERAGE_BAR) --expect $(COVERAGE_EXPECT)

# The targets below run inside the copy.

coverage-top:
	python3 tests/top/run_top.py $(COVERAGE_TOP) $(COVERAGE_TOP_ARGS) --grades $(COVERAGE_GRADES) \
	  --jobs $(COVERAGE_JOBS) --build $(BUILD)/top --coverage $(COVERAGE_DATA)

coverage-units: $(addprefix coverage-unit-,$(COVERAGE_UNITS))

# Build one bench with line coverage and run it. A failing check does not stop the target, and
# the verdict goes to verdicts.txt.
COVERAGE_BENCHES := $(filter-out lookup mac,$(COVERAGE_UNITS))

$(addprefix coverage-unit-,$(COVERAGE_BENCHES)): coverage-unit-%:
	@echo "coverage: building $*"
	@rm -rf $(COVERAGE_WORK)/$*; mkdir -p $(COVERAGE_WORK)/$*
	@verilator --binary -j 4 --coverage-line $(COVERAGE_FLAGS_$*) --Mdir $(COVERAGE_WORK)/$* \
	  --top-module $* -o $* $(COVERAGE_SOURCES_$*) > $(COVERAGE_WORK)/$*/build.log 2>&1 \
	  || { tail -n 20 $(COVERAGE_WORK)/$*/build.log; \
	       echo "$* did not build" >> $(COVERAGE_DATA)/verdicts.txt; exit 1; }
	@echo "coverage: running $*"
	-@cd $(COVERAGE_WORK)/$* && ./$* $(COVERAGE_ARGS_$*) +verilator+coverage+file+$(COVERAGE_DATA)/$*.dat \
	  > $(COVERAGE_DATA)/$*.log 2>&1
	@result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(COVERAGE_DATA)/$*.log | tail -n 1); \
	echo "$* $${result:-no summary line}" | tee -a $(COVERAGE_DATA)/verdicts.txt

# Flags, sources and run arguments of each bench, as its own target builds it
COVERAGE_ENGINE_FLAGS   = -Wno-fatal -Wno-lint -Wno-style -Itests/engine
COVERAGE_ENGINE_SOURCES = $(ENGINE_RTL) $(ENGINE_MODEL) tests/engine/engine_unit.sv
$(foreach bench,$(COVERAGE_ENGINE),$(eval COVERAGE_FLAGS_$(bench) = $$(COVERAGE_ENGINE_FLAGS)))
$(foreach bench,$(COVERAGE_ENGINE),$(eval \
  COVERAGE_SOURCES_$(bench) = $$(COVERAGE_ENGINE_SOURCES) tests/engine/$(bench).sv))
COVERAGE_ARGS_tb_table_engine = $(ENGINE_TABLE_ARGS)

COVERAGE_SOURCES_tb_table_model = $(TABLE_PACKAGES) tests/table/tb_table_model.sv
COVERAGE_ARGS_tb_table_model    = +check_every=1

COVERAGE_FLAGS_port_statistics_tb   = --timing --quiet --timescale 1ns/1ps
COVERAGE_SOURCES_port_statistics_tb = $(STATS_RTL) $(STATS_TB)

COVERAGE_FLAGS_fabric_tb   = --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
COVERAGE_SOURCES_fabric_tb = $(FABRIC_RTL) $(FABRIC_TB)

# Verilator stops at the first $error and Icarus carries on, so the limit is raised to match the
# simulator that the lane testbench is written for.
COVERAGE_FLAGS_lane_tb   = --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
COVERAGE_SOURCES_lane_tb = $(LANE_RTL) $(LANE_TB)
COVERAGE_ARGS_lane_tb    = +verilator+error+limit+1000000000

COVERAGE_FLAGS_tb_bridge   = --timing -Wno-fatal -Wno-lint -Wno-style -DFIFO_HOST_OWN_QUEUES
COVERAGE_SOURCES_tb_bridge = $(BRIDGE_RTL) $(BRIDGE_TB)

coverage-unit-lookup:
	-python3 tests/lookup/run_tests.py --build $(COVERAGE_WORK)/lookup --jobs 4 \
	  --coverage $(COVERAGE_DATA) $(LOOKUP_ARGS) | tee $(COVERAGE_WORK)/lookup.log
	@sed -n 's/^run_tests: \(tb_[a-z_]*\): \([0-9]* passed.*\)/\1 \2/p' $(COVERAGE_WORK)/lookup.log \
	  | tee -a $(COVERAGE_DATA)/verdicts.txt

coverage-unit-mac:
	-python3 tests/mac/run_mac.py test --build $(COVERAGE_WORK) --jobs 4 --coverage $(COVERAGE_DATA) \
	  | tee $(COVERAGE_WORK)/mac.log
	@sed -n 's/^  \([a-z0-9_]*\): \([0-9]* passed.*\)/mac_\1 \2/p' $(COVERAGE_WORK)/mac.log \
	  | tee -a $(COVERAGE_DATA)/verdicts.txt
