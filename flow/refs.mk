# references in the records
# Every commit, tag and branch that README.md, runs/ and doc/ name must resolve in this clone. A missing one passes only on a line that says it was not kept.
PYTHON ?= python3
REFS_OUT ?= $(CURDIR)/build/refs
REFS_CHECK = $(PYTHON) scripts/check_refs.py -C $(CURDIR)
REFS_CASE = tests/cases/refs_unknown.rst

.PHONY: check-refs check-refs-case
check-refs:
	mkdir -p $(REFS_OUT)
	$(REFS_CHECK) | tee $(REFS_OUT)/refs.log
	grep -q '^REFS PASS' $(REFS_OUT)/refs.log

# The case reads a copy of the records with a case file that names a commit and a tag the repository never held, so the check must fail on both.
check-refs-case:
	rm -rf $(REFS_OUT)/case
	mkdir -p $(REFS_OUT)/case/runs $(REFS_OUT)/case/doc
	cp README.md $(REFS_OUT)/case/
	cp runs/*.rst $(REFS_OUT)/case/runs/
	cp doc/*.rst $(REFS_OUT)/case/doc/
	! $(REFS_CHECK) --root $(REFS_OUT)/case $(REFS_CASE) > $(REFS_OUT)/case.log
	grep -q '^REFS FAIL' $(REFS_OUT)/case.log
	grep -q 'refs_unknown.rst:4: commit 5e1f0c7a93: no such commit' $(REFS_OUT)/case.log
	grep -q 'refs_unknown.rst:4: tag release-0.9: no refs/tags/release-0.9' $(REFS_OUT)/case.log
	@echo "the reference check fails on an unknown commit and an unknown tag, as it must"
