# MAC port targets

MAC_RUN = python3 tests/mac/run_mac.py --build $(BUILD)

.PHONY: mac-lint mac-test mac-selfcheck mac-synth mac-timing

mac-lint:
	$(MAC_RUN) lint

mac-test:
	$(MAC_RUN) test

mac-selfcheck:
	$(MAC_RUN) selfcheck

mac-synth:
	$(MAC_RUN) synth

mac-timing:
	$(MAC_RUN) timing
