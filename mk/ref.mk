# Reference model

REF_RUN = python3 tests/ref/run_ref.py --build $(BUILD)/ref

.PHONY: ref-test ref-mutants ref-selftest ref-lint ref-smoke-case

ref-test:
	$(REF_RUN) test

ref-mutants:
	$(REF_RUN) mutants

ref-selftest:
	$(REF_RUN) selftest

ref-lint:
	$(REF_RUN) lint

ref-smoke-case:
	python3 tests/ref/gen_smoke.py -o tests/cases/ref_smoke.txt
