# Top-level testbench

TOP_RUN    = python3 tests/top/run_top.py --build $(BUILD)/top
TOP_GRADES ?= 8,7

.PHONY: top-test top-test-all rate-test top-selftest top-one

# Short CI set: the testbench self-test, then smoke and the quick named tests
top-test: top-selftest
	$(TOP_RUN) quick --grades $(TOP_GRADES)

# Every named test on both grades
top-test-all: top-selftest
	$(TOP_RUN) all --grades $(TOP_GRADES)

# Full-length line-rate run with 1 M/s new bindings, figures in build/top/rate_<grade>.txt
rate-test:
	$(TOP_RUN) rate --grades $(TOP_GRADES)

# Show that the PHY, scoreboard and Gray checks fail on bad input
top-selftest:
	$(TOP_RUN) selftest

# One test by name, for example make top-one TOP_TEST=test_aging TOP_GRADES=7
TOP_TEST ?= smoke
top-one:
	$(TOP_RUN) one --test $(TOP_TEST) --grades $(TOP_GRADES)

test: top-test
