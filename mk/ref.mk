# Reference model

REF_RUN = python3 tests/ref/run_ref.py --build $(BUILD)/ref

.PHONY: ref-test ref-mutants ref-selftest ref-lint ref-smoke-case

ref-test:
	$(REF_RUN) test

# Both reuse the driver that ref-test builds, so they never build it side by side.
ref-mutants: ref-test
	$(REF_RUN) mutants

ref-selftest: ref-test
	$(REF_RUN) selftest

ref-lint:
	$(REF_RUN) lint

ref-smoke-case:
	python3 tests/ref/gen_smoke.py -o tests/cases/ref_smoke.txt
