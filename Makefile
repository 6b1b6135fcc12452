SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ibadan_cfr.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/verify.mk
include flow/base.mk
include flow/metal.mk

.PHONY: model-test cases bench mutants ci signoff

# model and cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/gen_cases.py

# function checks
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants,coverage --out build/signoff/mutants

# continuous integration
ci: model-test bench mutants place check-place early check-floorplan check-floorplan-case check-widths check-widths-case xprop scan-shift check-gated-clocks check-gated-clocks-case
	@echo "ci: 14 passed, 0 failed"

# full sign-off
# Every check runs even when an earlier one fails. A failing own check whose key stands in signoff/pending counts as open, as signoff counts its own rows.
OWN_CHECKS = scan_shift:scan-shift-case xprop:xprop final_layout:check-final clock_tree:clock-report slvt_share:slvt-share handoff_views:check-views spares:spare-report scan_en:scan-en-signoff
SIGNOFF_OUT = build/signoff/ibadan_cfr
SIGNOFF_RECORD ?=

# The hand-off views are built first, because sign-off holds the committed ones to them.
signoff: eco
	mkdir -p build/signoff
	$(MAKE) --no-print-directory handoff > build/signoff/handoff.log 2>&1
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) | tee build/signoff/run.log || status=1; \
	for entry in $(OWN_CHECKS); do \
	  key=$${entry%%:*}; target=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target SCAN_RESULTS=$(ECO_RESULTS) > build/signoff/$$key.log 2>&1; then \
	    echo "PASS  $$key"; \
	  elif grep -q "^$$key " signoff/pending; then \
	    echo "OPEN  $$key  (build/signoff/$$key.log)"; \
	  else \
	    echo "FAIL  $$key  (build/signoff/$$key.log)"; status=1; \
	  fi; \
	done | tee build/signoff/own.log; \
	grep -q '^FAIL' build/signoff/own.log && status=1; \
	exit $$status
