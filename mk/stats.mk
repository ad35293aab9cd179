# Port statistics

STATS_BUILD := $(BUILD)/stats

STATS_RTL := rtl/stats/port_counters.sv \
             rtl/stats/port_statistics.sv

STATS_TB := tests/stats/port_statistics_tb.sv

STATS_OOC := tests/stats/port_statistics_ooc.sv

STATS_VERILATOR := verilator --binary --timing --quiet --timescale 1ns/1ps -j 4 \
                   --top-module port_statistics_tb

STATS_OOC_SEED ?= 1

.PHONY: stats-lint stats-test stats-test-planted stats-timing
test: stats-lint stats-test

stats-lint:
	@mkdir -p $(STATS_BUILD)
	@echo "stats-lint: verilator port_statistics"
	@verilator --lint-only --quiet -Wall --top-module port_statistics $(STATS_RTL)
	@echo "stats-lint: icarus port_statistics"
	@iverilog -g2012 -o $(STATS_BUILD)/lint.vvp -s port_statistics $(STATS_RTL) \
	  > $(STATS_BUILD)/lint_icarus.log 2>&1 || { cat $(STATS_BUILD)/lint_icarus.log; exit 1; }
	@echo "stats-lint: read_slang port_statistics"
	@yosys -q -p "read_slang $(STATS_RTL) --top port_statistics; hierarchy -check" \
	  > $(STATS_BUILD)/lint_slang.log 2>&1 || { cat $(STATS_BUILD)/lint_slang.log; exit 1; }
	@echo "stats-lint: verilator testbench"
	@verilator --lint-only --quiet -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL --timescale 1ns/1ps --timing \
	  --top-module port_statistics_tb $(STATS_RTL) $(STATS_TB)
	@echo "stats-lint: icarus testbench"
	@iverilog -g2012 -o $(STATS_BUILD)/lint_tb.vvp -s port_statistics_tb $(STATS_RTL) $(STATS_TB) \
	  > $(STATS_BUILD)/lint_icarus_tb.log 2>&1 || { cat $(STATS_BUILD)/lint_icarus_tb.log; exit 1; }
	@echo "stats-lint: done"

stats-test:
	@mkdir -p $(STATS_BUILD)
	@rm -rf $(STATS_BUILD)/sim
	@$(STATS_VERILATOR) -Mdir $(STATS_BUILD)/sim -o tb $(STATS_RTL) $(STATS_TB)
	@$(STATS_BUILD)/sim/tb | tee $(STATS_BUILD)/test.log
	@grep -Eq "^[0-9]+ passed, 0 failed$$" $(STATS_BUILD)/test.log

# Plant one fault at a time in a copy of the RTL, and overdrive one counter on the clean
# copy. Each must fail a test that passes on the clean copy.
STATS_PLANTED := \
  'rtl/stats/port_counters.sv|s/count\[0\] <= (select \&\& event_pulse\[offset\]) ||/count[0] <= 1'"'"'b0 ||/' \
  'rtl/stats/port_statistics.sv|s/stored\[39:32\] == capture_epoch;/1'"'"'b1;/' \
  'rtl/stats/port_statistics.sv|s/count_part\[update_state\[5:4\]\];/count_part[0];/' \
  'rtl/stats/port_statistics.sv|s/assign forward_last  = update_valid \&\& update_row == capture_row;/assign forward_last  = 1'"'"'b0;/' \
  'rtl/stats/port_statistics.sv|s/low\[line\] = read_offset\[2:0\] == 3'"'"'(line) || cleared/low[line] = read_offset[2:0] == 3'"'"'(line)/' \
  'overdrive|'

stats-test-planted:
	@mkdir -p $(STATS_BUILD)/planted
	@n=0; for fault in 'none|' $(STATS_PLANTED); do \
	  file=$${fault%%|*}; edit=$${fault#*|}; args=""; \
	  rm -rf $(STATS_BUILD)/planted/$$n; mkdir -p $(STATS_BUILD)/planted/$$n; \
	  cp --parents $(STATS_RTL) $(STATS_TB) $(STATS_BUILD)/planted/$$n/; \
	  if [ "$$file" = overdrive ]; then \
	    args="+overdrive +verilator+error+limit+1000"; echo "planted $$n: +overdrive"; \
	  elif [ $$n -gt 0 ]; then \
	    sed -i "$$edit" $(STATS_BUILD)/planted/$$n/$$file; \
	    if cmp -s $$file $(STATS_BUILD)/planted/$$n/$$file; then echo "planted $$n: edit did not apply"; exit 1; fi; \
	    echo "planted $$n: $$file $$edit"; \
	  else \
	    echo "planted 0: unmodified baseline"; \
	  fi; \
	  ( cd $(STATS_BUILD)/planted/$$n && $(STATS_VERILATOR) -Mdir sim -o tb $(STATS_RTL) $(STATS_TB) > compile.log 2>&1 \
	    && sim/tb $$args > run.log 2>&1 ); \
	  result=$$(grep -E "^[0-9]+ passed, [0-9]+ failed$$" $(STATS_BUILD)/planted/$$n/run.log); \
	  grep -E "^test .*: FAIL" $(STATS_BUILD)/planted/$$n/run.log | sed 's/ (.*//' | sort > $(STATS_BUILD)/planted/$$n/fails; \
	  if [ -z "$$result" ]; then \
	    echo "planted $$n: no result line, the run stopped"; tail -2 $(STATS_BUILD)/planted/$$n/run.log; \
	    if [ $$n -eq 0 ]; then exit 1; fi; \
	    echo "stopped on an assertion" >> $(STATS_BUILD)/planted/$$n/fails; \
	  fi; \
	  echo "planted $$n: $$result"; \
	  sed "s/^/planted $$n:   /" $(STATS_BUILD)/planted/$$n/fails; \
	  if [ $$n -eq 0 ] && [ -s $(STATS_BUILD)/planted/0/fails ]; then echo "planted 0: baseline fails"; exit 1; fi; \
	  if [ $$n -gt 0 ] && [ ! -s $(STATS_BUILD)/planted/$$n/fails ]; then echo "planted $$n: not caught"; exit 1; fi; \
	  n=$$((n + 1)); \
	done; echo "stats-test-planted: every planted fault caught"

# Synthesize alone, then place and route out of context behind input and output flops on
# both grades, a third above the core clock of each
stats-timing:
	@mkdir -p $(STATS_BUILD)
	yosys -q -l $(STATS_BUILD)/synth.log \
	  -p "read_slang -D SYNTHESIS $(STATS_RTL) --top port_statistics; synth_ecp5 -nowidelut -top port_statistics; tee -o $(STATS_BUILD)/utilisation.txt stat"
	yosys -q -l $(STATS_BUILD)/synth_ooc.log \
	  -p "read_slang -D SYNTHESIS $(STATS_RTL) $(STATS_OOC) --top port_statistics_ooc; synth_ecp5 -nowidelut -top port_statistics_ooc -json $(STATS_BUILD)/ooc.json"
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 125 \
	  --seed $(STATS_OOC_SEED) --json $(STATS_BUILD)/ooc.json \
	  --report $(STATS_BUILD)/report8.json -l $(STATS_BUILD)/pnr8.log --quiet
	-nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --placer static --freq 100 \
	  --seed $(STATS_OOC_SEED) --json $(STATS_BUILD)/ooc.json \
	  --report $(STATS_BUILD)/report7.json -l $(STATS_BUILD)/pnr7.log --quiet
	@grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD" $(STATS_BUILD)/utilisation.txt | tail -4
	@for grade in 8 7; do \
	  echo "grade $$grade:"; \
	  grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" $(STATS_BUILD)/pnr$$grade.log | tail -4; \
	done
	@for grade in 8 7; do \
	  grep "Max frequency for clock 'core_clk'" $(STATS_BUILD)/pnr$$grade.log | tail -1 | grep -q PASS \
	    || { echo "stats-timing: grade $$grade misses its clock"; exit 1; }; \
	done; echo "stats-timing: both grades meet their clock"
