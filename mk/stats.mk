# Port statistics

STATS_BUILD := $(BUILD)/stats

STATS_RTL := rtl/stats/port_counters.sv \
             rtl/stats/port_statistics.sv

STATS_TB := tests/stats/port_statistics_tb.sv

STATS_OOC := tests/stats/port_statistics_ooc.sv

STATS_VERILATOR := verilator --binary --timing --quiet --timescale 1ns/1ps -j 4 \
                   --top-module port_statistics_tb

# out-of-context timing target, about a third above the 75 MHz grade-7 core clock
STATS_OOC_MHZ  ?= 100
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
  'rtl/stats/port_counters.sv|s/{28'"'"'d0, update_count, update_event}/{28'"'"'d0, update_count, 1'"'"'b0}/' \
  'rtl/stats/port_statistics.sv|s/{28'"'"'d0, count, carry}/{28'"'"'d0, count, 1'"'"'b0}/' \
  'rtl/stats/port_counters.sv|s/write_held <= write_q \&\& host_turn;/write_held <= 1'"'"'b0;/' \
  'rtl/stats/port_counters.sv|s/if (clear_all) *cleared <= 1'"'"'b1;/if (core_rst) cleared <= 1'"'"'b1;/' \
  'rtl/stats/port_counters.sv|s/assign forward = update \&\& update_row == offset;/assign forward = 1'"'"'b0;/' \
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

# Synthesize alone, then place and route out of context behind input and output flops
stats-timing:
	@mkdir -p $(STATS_BUILD)
	yosys -q -l $(STATS_BUILD)/synth.log \
	  -p "read_slang -D SYNTHESIS $(STATS_RTL) --top port_statistics; synth_ecp5 -nowidelut -top port_statistics; tee -o $(STATS_BUILD)/utilisation.txt stat"
	yosys -q -l $(STATS_BUILD)/synth_ooc.log \
	  -p "read_slang -D SYNTHESIS $(STATS_RTL) $(STATS_OOC) --top port_statistics_ooc; synth_ecp5 -nowidelut -top port_statistics_ooc -json $(STATS_BUILD)/ooc.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 7 --out-of-context --freq $(STATS_OOC_MHZ) \
	  --seed $(STATS_OOC_SEED) --json $(STATS_BUILD)/ooc.json \
	  --report $(STATS_BUILD)/report.json -l $(STATS_BUILD)/pnr.log
	@grep -E "LUT4|TRELLIS_FF|TRELLIS_DPR16X4|CCU2C" $(STATS_BUILD)/utilisation.txt | tail -4
	@grep -E "Max frequency for clock|TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:" $(STATS_BUILD)/pnr.log | tail -4
	@grep -q "Max frequency for clock 'core_clk'.*PASS" $(STATS_BUILD)/pnr.log
