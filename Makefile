SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ibadan_cfr.toml
SIGNOFF_CORES ?= 8
BENCH_OUT ?= build/signoff/bench

include flow/flow.mk
include flow/verify.mk
include flow/base.mk
include flow/metal.mk
include flow/refs.mk
include flow/grade.mk
include flow/cases.mk
include flow/wrapper.mk

.PHONY: model-test cases bench bench-base mutants ci signoff

# model and cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/gen_cases.py

# function checks
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BENCH_OUT)

# release 1.1's bench on its own RTL, from the release commit
bench-base: base-tree
	cd $(BASE_TREE) && signoff run signoff/ibadan_cfr.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants,coverage --out build/signoff/mutants

# continuous integration
ci: model-test bench bench-base mutants place check-place early check-floorplan check-floorplan-case check-widths check-widths-case xprop scan-shift check-gated-clocks check-gated-clocks-case check-refs check-refs-case ci-grade
	@echo "ci: 22 passed, 0 failed"

# the 983.04 MHz grade: lock, design and bench at its period with the old reset case refused, then its placement and the early check
.PHONY: ci-grade
ci-grade: grade-bench bench-old-reset-case grade-place grade-check-place grade-early

# full sign-off
# Release 1.1's base is built and signed off by its own commit's Makefile and configuration in build/base, at its own record. Release 1.2 is then rebuilt on it in metal, and release 1.4 is made on release 1.2 in metal and signed off here. The 983.04 MHz grade's release 2.0 is built from its own commit in build/grade_base, and release 2.1 is made on it in metal and signed off in build/grade_983 (flow/grade.mk). make -j3 signoff builds the base and the grade side by side, and then runs the three sign-offs side by side.
# Every check runs even when an earlier one fails. A failing own check whose key stands in signoff/pending counts as open, as signoff counts its own rows.
SIGNOFF_RECORD ?=

.PHONY: signoff-base signoff-metal signoff-metal-own
signoff: signoff-base signoff-metal signoff-983

# The base's view check reads release 1.0's LEF from this clone's history.
# Release 1.1's own SDC writer lists the RAMs' derates in the order of their addresses, which changes from run to run, so its rebuilt check passed or failed by chance. The base's SDC views are therefore written by this tree's writer, which keeps the libraries' reading order, from the base's own database and constraints, and the release's sign-off then runs with its SDC step left out (HANDOFF_PARTS names its other views). No mask, netlist or other view of the base is touched.
BASE_HANDOFF = $(BASE_TREE)/build/handoff
BASE_SDC_WRITER = HANDOFF_ODB=$(BASE_RESULTS)/6_final.odb HANDOFF_SPEF=$(BASE_RESULTS)/6_final.spef openroad -no_splash -exit scripts/handoff_sdc.tcl

signoff-base: base
	mkdir -p build/signoff $(BASE_HANDOFF)
	status=0; \
	{ for mode in func shift; do \
	    HANDOFF_SDC=$(BASE_TREE)/constraints/$$mode.sdc HANDOFF_OUT=$(BASE_HANDOFF)/$$mode.sdc $(BASE_SDC_WRITER) || exit 1; \
	  done && \
	  $(BASE_MAKE) signoff HANDOFF_PARTS="handoff-ss handoff-ff" HANDOFF_RELEASE_LEF=$(HANDOFF_RELEASE_LEF); } > build/signoff/base.log 2>&1 || status=1; \
	grep -E '^(SIGNOFF|PASS|OPEN|FAIL) ' build/signoff/base.log || true; \
	if { $(MAKE) --no-print-directory base-sdc-repeat && $(MAKE) --no-print-directory base-sdc-repeat-case; } > build/signoff/base_sdc_repeat.log 2>&1; then echo "PASS  base:sdc_repeat"; \
	else echo "FAIL  base:sdc_repeat  (build/signoff/base_sdc_repeat.log)"; status=1; fi; \
	exit $$status

# the writer three times on the base's database, each SDC byte-identical to release 1.1's committed file
BASE_SDC_RUNS = $(foreach run,1 2 3,$(foreach mode,func shift,build/digest/sdc_$(run)/$(mode).sdc))

.PHONY: base-sdc-repeat base-sdc-repeat-case $(BASE_SDC_RUNS)
$(BASE_SDC_RUNS): build/digest/sdc_%.sdc:
	mkdir -p $(@D)
	HANDOFF_SDC=$(BASE_TREE)/constraints/$(notdir $*).sdc HANDOFF_OUT=$(CURDIR)/$@ $(BASE_SDC_WRITER) > $@.log

base-sdc-repeat: base-tree
	$(MAKE) --no-print-directory -j6 $(BASE_SDC_RUNS)
	for file in $(BASE_SDC_RUNS); do cmp $(BASE_TREE)/handoff/$$(basename $$file) $$file || exit 1; done
	@echo "PASS sdc repeat: $(words $(BASE_SDC_RUNS)) files from three runs equal release 1.1's"

# The case swaps the first two library-cell derate lines in a copy of one run's func.sdc, the difference that release 1.1's writer made, so the comparison must fail.
base-sdc-repeat-case:
	test -f build/digest/sdc_1/func.sdc
	awk '/^set_timing_derate .*get_lib_cells/ && state == 0 { held = $$0; state = 1; next } state == 1 && /^set_timing_derate .*get_lib_cells/ { print; print held; state = 2; next } 1' \
	  build/digest/sdc_1/func.sdc > build/digest/func_swapped.sdc
	! cmp -s build/digest/sdc_1/func.sdc build/digest/func_swapped.sdc
	! cmp $(BASE_TREE)/handoff/func.sdc build/digest/func_swapped.sdc
	@echo "the SDC comparison fails with two derate lines swapped, as it must"

METAL_SIGNOFF_OUT = build/signoff/ibadan_cfr_metal
METAL_LOGS = build/signoff/metal
METAL_OWN_CHECKS = release_1_2:metal-release release_1_2_case:metal-release-case layers:revision-digest layers_case:revision-digest-case scan_shift:scan-shift-case scan_link:scan-shift-link-case xprop:xprop final_layout:check-final clock_tree:clock-report slvt_share:slvt-share handoff_views:check-views wrapper_views:check-wrapper wrapper_case:check-wrapper-case spares:spare-report spares_untied:spare-report-untied-case scan_en:scan-en-signoff
METAL_OWN_SETTINGS = METAL_RESULTS=$(METAL_RESULTS) ECO_RESULTS=$(METAL_RESULTS) SCAN_RESULTS=$(METAL_RESULTS) XPROP_NETLIST=$(METAL_RESULTS)/6_final.v \
  HANDOFF_DIR=$(CURDIR)/build/handoff_metal HANDOFF_PARASITICS=$(CURDIR)/$(METAL_SIGNOFF_OUT)/parasitics \
  SIGNOFF_PARASITICS=$(CURDIR)/$(METAL_SIGNOFF_OUT)/parasitics FLOW_BUILD=$(FLOW_BUILD)/metal_checks VERIFY_BUILD=build/verify_metal \
  METAL_12_RESULTS=$(METAL_12_RESULTS) WRAPPER_DIR=$(CURDIR)/build/wrapper_metal

# The hand-off views are built first, because sign-off holds the committed ones to them.
signoff-metal: base
	$(MAKE) --no-print-directory eco-metal metal-synth
	mkdir -p $(METAL_LOGS) $(FLOW_BUILD)/metal_checks
	$(MAKE) --no-print-directory -j4 handoff ECO_RESULTS=$(METAL_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff_metal HANDOFF_PIN_RANGES=1 > $(METAL_LOGS)/handoff.log 2>&1
	status=0; \
	signoff run signoff/ibadan_cfr_metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(METAL_SIGNOFF_OUT) | tee $(METAL_LOGS)/run.log || status=1; \
	$(MAKE) --no-print-directory metal-masks > $(METAL_LOGS)/masks.log 2>&1 || { echo "FAIL  metal:masks  ($(METAL_LOGS)/masks.log)"; status=1; }; \
	$(MAKE) --no-print-directory metal-flop-slack FLOP_PARASITICS=$(CURDIR)/$(METAL_SIGNOFF_OUT)/parasitics > $(METAL_LOGS)/flop_slack.log 2>&1 || { echo "FAIL  metal:flop_slack  ($(METAL_LOGS)/flop_slack.log)"; status=1; }; \
	$(MAKE) --no-print-directory signoff-metal-own || status=1; \
	exit $$status

# the own checks on the revision, alone (METAL_OWN_CHECKS can name some of them)
signoff-metal-own:
	mkdir -p $(METAL_LOGS) $(FLOW_BUILD)/metal_checks
	for entry in $(METAL_OWN_CHECKS); do \
	  key=$${entry%%:*}; target=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target $(METAL_OWN_SETTINGS) > $(METAL_LOGS)/$$key.log 2>&1; then \
	    echo "PASS  metal:$$key"; \
	  elif grep -q "^metal:$$key " signoff/pending; then \
	    echo "OPEN  metal:$$key  ($(METAL_LOGS)/$$key.log)"; \
	  else \
	    echo "FAIL  metal:$$key  ($(METAL_LOGS)/$$key.log)"; \
	  fi; \
	done | tee $(METAL_LOGS)/own.log
	! grep -q '^FAIL' $(METAL_LOGS)/own.log

