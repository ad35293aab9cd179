# Host bridge, register block and MDIO masters

BRIDGE_BUILD := $(BUILD)/bridge
BRIDGE_FILES := tests/bridge/files.f
BRIDGE_RTL    = $(shell cat $(BRIDGE_FILES))
BRIDGE_TB    := tests/bridge/ft245_host.sv tests/bridge/tb_bridge.sv

.PHONY: bridge-test bridge-lint bridge-ooc

# run the bridge testbench in Icarus and require a clean summary line
bridge-test:
	mkdir -p $(BRIDGE_BUILD)
	iverilog -g2012 -DFIFO_HOST_OWN_QUEUES -o $(BRIDGE_BUILD)/tb_bridge.vvp -s tb_bridge $(BRIDGE_RTL) $(BRIDGE_TB)
	vvp -n $(BRIDGE_BUILD)/tb_bridge.vvp > $(BRIDGE_BUILD)/tb_bridge.log 2>&1 || true
	grep -E 'PASS|FAIL|^test:|passed,' $(BRIDGE_BUILD)/tb_bridge.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(BRIDGE_BUILD)/tb_bridge.log

# lint with Verilator and elaborate with slang
bridge-lint:
	mkdir -p $(BRIDGE_BUILD)
	verilator --lint-only -Wall tests/bridge/lint.vlt $(BRIDGE_RTL) --top-module bridge
	verilator --lint-only -Wall tests/bridge/lint.vlt $(BRIDGE_RTL) --top-module register_block
	TMPDIR=/tmp yosys -q -p 'read_slang -D SYNTHESIS -f $(BRIDGE_FILES) --top bridge; hierarchy -check -top bridge'

# Synthesize the bridge alone and time it out of context on both grades, with the core clock
# a third above its running rate on each. Both grades run even when the first misses, and the
# target fails at the end if either does.
bridge-ooc:
	mkdir -p $(BRIDGE_BUILD)/ooc8 $(BRIDGE_BUILD)/ooc7
	TMPDIR=/tmp BRIDGE_BUILD=$(BRIDGE_BUILD) yosys -q -l $(BRIDGE_BUILD)/yosys.log -c tests/bridge/synth_bridge.tcl
	-BRIDGE_CORE_MHZ=125 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(BRIDGE_BUILD)/bridge.json \
	  --out-of-context --pre-pack tests/bridge/bridge_ooc_clocks.py --placer static --seed 1 \
	  --report $(BRIDGE_BUILD)/ooc8/report.json --log $(BRIDGE_BUILD)/ooc8/nextpnr.log --quiet
	-BRIDGE_CORE_MHZ=100 nextpnr-ecp5 --85k --package CABGA381 --speed 7 --json $(BRIDGE_BUILD)/bridge.json \
	  --out-of-context --pre-pack tests/bridge/bridge_ooc_clocks.py --placer static --seed 1 \
	  --report $(BRIDGE_BUILD)/ooc7/report.json --log $(BRIDGE_BUILD)/ooc7/nextpnr.log --quiet
	@for grade in 8 7; do \
	  echo "grade $$grade:"; \
	  grep -E 'Max frequency for clock' $(BRIDGE_BUILD)/ooc$$grade/nextpnr.log | tail -2; \
	  grep -E 'TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:' $(BRIDGE_BUILD)/ooc$$grade/nextpnr.log | head -4; \
	done
	@for grade in 8 7; do \
	  grep -E 'Max frequency for clock' $(BRIDGE_BUILD)/ooc$$grade/nextpnr.log | tail -2 | grep -q FAIL \
	    && { echo "bridge-ooc: grade $$grade misses a clock"; exit 1; }; \
	  grep -q 'Max frequency for clock' $(BRIDGE_BUILD)/ooc$$grade/nextpnr.log \
	    || { echo "bridge-ooc: grade $$grade gave no timing report"; exit 1; }; \
	done; echo "bridge-ooc: both grades meet their clocks"

test: bridge-lint bridge-test
