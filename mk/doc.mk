# Specification documents

DOC_BUILD := $(BUILD)/doc
DOC_FILES := $(sort $(wildcard doc/*.rst))

.PHONY: doc-check doc-check-selftest doc-budgets

# check every document, references and wording
doc-check:
	python3 scripts/check_docs.py $(DOC_FILES)

# show that the check rejects bad documents
doc-check-selftest:
	rm -rf $(DOC_BUILD)/selftest
	python3 scripts/check_docs.py --selftest $(DOC_BUILD)/selftest

# print the figures of the budgets section
doc-budgets:
	python3 scripts/doc_budgets.py

test: doc-check-selftest
