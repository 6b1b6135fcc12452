SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ibadan_cfr.toml
SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/verify.mk
include flow/base.mk
include flow/metal.mk
include flow/refs.mk

.PHONY: model-test cases bench bench-base mutants ci signoff

# model and cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/gen_cases.py

# function checks
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

# release 1.1's bench on its own RTL, from the release commit
bench-base: base-tree
	cd $(BASE_TREE) && signoff run signoff/ibadan_cfr.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants,coverage --out build/signoff/mutants

# continuous integration
ci: model-test bench bench-base mutants place check-place early check-floorplan check-floorplan-case check-widths check-widths-case xprop scan-shift check-gated-clocks check-gated-clocks-case check-refs check-refs-case
	@echo "ci: 17 passed, 0 failed"

# full sign-off
# Release 1.1's base is built and signed off by its own commit's Makefile and configuration in build/base, at its own record. Release 1.2 is then made on it in metal and signed off here. Once the base is built, make -j2 signoff runs the two side by side.
# Every check runs even when an earlier one fails. A failing own check whose key stands in signoff/pending counts as open, as signoff counts its own rows.
SIGNOFF_RECORD ?=

.PHONY: signoff-base signoff-metal
signoff: signoff-base signoff-metal

# The base's view check reads release 1.0's LEF from this clone's history.
# Release 1.1's own SDC writer lists the RAMs' derates in an order that changes from run to run, so its sign-off can fail rebuilt on func.sdc and shift.sdc alone. That failure counts as open only while a base:rebuilt row stands in signoff/pending and base-sdc-content finds both files equal but for that order.
BASE_SIGNOFF_LOG = $(BASE_TREE)/build/signoff/run.log

signoff-base: base
	mkdir -p build/signoff
	status=0; \
	$(BASE_MAKE) signoff HANDOFF_RELEASE_LEF=$(HANDOFF_RELEASE_LEF) > build/signoff/base.log 2>&1 || status=1; \
	grep -E '^(SIGNOFF|PASS|OPEN|FAIL) ' build/signoff/base.log || true; \
	if [ $$status != 0 ] && grep -q '^SIGNOFF FAIL ibadan_cfr (not signed off): [0-9]* passed; failed: rebuilt;' $(BASE_SIGNOFF_LOG) \
	  && ! grep -E '^ +fail ' $(BASE_SIGNOFF_LOG) | grep -vqE 'fail handoff/(func|shift)\.sdc: differs from build/handoff/(func|shift)\.sdc' \
	  && ! grep -q '^FAIL' $(BASE_TREE)/build/signoff/own.log \
	  && grep -q '^base:rebuilt ' signoff/pending && $(MAKE) --no-print-directory base-sdc-content; then \
	  echo "OPEN  base:rebuilt  (signoff/pending)"; status=0; \
	fi; \
	exit $$status

# base SDC against release 1.1's, but for the order of the library-cell derates
base-sdc-content:
	for mode in func shift; do python3 scripts/sdc_content.py $(BASE_TREE)/handoff/$$mode.sdc $(BASE_TREE)/build/handoff/$$mode.sdc || exit 1; done

# The case drops the late derate of one RAM from a copy of the built func.sdc, so the comparison must fail.
base-sdc-content-case:
	mkdir -p build/digest
	grep -v -- '-late 1.1000 \[get_lib_cells {fakeram_256x64' $(BASE_TREE)/build/handoff/func.sdc > build/digest/func_dropped.sdc
	! python3 scripts/sdc_content.py $(BASE_TREE)/handoff/func.sdc build/digest/func_dropped.sdc > build/digest/func_dropped.log
	grep -q '^SDC FAIL: .*library-cell derates differ: 2 missing, 0 added' build/digest/func_dropped.log
	@echo "the SDC content check fails with a RAM derate dropped, as it must"

.PHONY: base-sdc-content base-sdc-content-case

METAL_SIGNOFF_OUT = build/signoff/ibadan_cfr_metal
METAL_LOGS = build/signoff/metal
METAL_OWN_CHECKS = scan_shift:scan-shift-case scan_link:scan-shift-link-case xprop:xprop final_layout:check-final clock_tree:clock-report slvt_share:slvt-share handoff_views:check-views spares:spare-report spares_untied:spare-report-untied-case scan_en:scan-en-signoff
METAL_OWN_SETTINGS = ECO_RESULTS=$(METAL_RESULTS) SCAN_RESULTS=$(METAL_RESULTS) XPROP_NETLIST=$(METAL_RESULTS)/6_final.v \
  HANDOFF_DIR=$(CURDIR)/build/handoff_metal HANDOFF_PARASITICS=$(CURDIR)/$(METAL_SIGNOFF_OUT)/parasitics \
  SIGNOFF_PARASITICS=$(CURDIR)/$(METAL_SIGNOFF_OUT)/parasitics FLOW_BUILD=$(FLOW_BUILD)/metal_checks VERIFY_BUILD=build/verify_metal

# The hand-off views are built first, because sign-off holds the committed ones to them.
signoff-metal: base
	$(MAKE) --no-print-directory eco-metal metal-synth
	mkdir -p $(METAL_LOGS) $(FLOW_BUILD)/metal_checks
	$(MAKE) --no-print-directory handoff ECO_RESULTS=$(METAL_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff_metal > $(METAL_LOGS)/handoff.log 2>&1
	status=0; \
	signoff run signoff/ibadan_cfr_metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(METAL_SIGNOFF_OUT) | tee $(METAL_LOGS)/run.log || status=1; \
	$(MAKE) --no-print-directory metal-masks > $(METAL_LOGS)/masks.log 2>&1 || { echo "FAIL  metal:masks  ($(METAL_LOGS)/masks.log)"; status=1; }; \
	$(MAKE) --no-print-directory metal-flop-slack FLOP_PARASITICS=$(CURDIR)/$(METAL_SIGNOFF_OUT)/parasitics > $(METAL_LOGS)/flop_slack.log 2>&1 || { echo "FAIL  metal:flop_slack  ($(METAL_LOGS)/flop_slack.log)"; status=1; }; \
	for entry in $(METAL_OWN_CHECKS); do \
	  key=$${entry%%:*}; target=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target $(METAL_OWN_SETTINGS) > $(METAL_LOGS)/$$key.log 2>&1; then \
	    echo "PASS  metal:$$key"; \
	  elif grep -q "^metal:$$key " signoff/pending; then \
	    echo "OPEN  metal:$$key  ($(METAL_LOGS)/$$key.log)"; \
	  else \
	    echo "FAIL  metal:$$key  ($(METAL_LOGS)/$$key.log)"; status=1; \
	  fi; \
	done | tee $(METAL_LOGS)/own.log; \
	grep -q '^FAIL' $(METAL_LOGS)/own.log && status=1; \
	exit $$status
