# 983.04 MHz grade
# The grade runs the same flow, checks and views as the 921.6 MHz block, with its own settings, constraints and build folder. Its views also get each input pin's early and late capacitance, so that a chip timing them meets sign-off's port slacks within 1 ps (R24). make grade-TARGET runs any target of this Makefile that way, for example grade-place, grade-eco or grade-early.
GRADE_BUILD = $(CURDIR)/build/grade_983
GRADE_CONFIG = signoff/ibadan_cfr_983.toml
GRADE_SIGNOFF_OUT = build/signoff/ibadan_cfr_983
GRADE_RESULTS = $(GRADE_BUILD)/flow/results/asap7/ibadan_cfr/metal_2_1
GRADE_SETTINGS = FLOW_BUILD=$(GRADE_BUILD)/flow FLOW_CONFIG=$(CURDIR)/flow/grade_983/config.mk CONSTRAINTS=constraints/grade_983 \
  SIGNOFF_CONFIG=$(GRADE_CONFIG) BENCH_OUT=build/signoff/bench_983 \
  REVISION_VARIANT=metal_2_1 REVISION_CHANGE=eco/release_2_1/change.tcl REVISION_BASE=$(GRADE_BASE_RESULTS) \
  REVISION_BASE_PASS=$(GRADE_BUILD)/digest/release_2_0.pass REVISION_DIGEST=handoff/release_2_1/layer_digest.tsv METAL_SYNTH=$(GRADE_BUILD)/metal_synth \
  HANDOFF_DIR=$(GRADE_BUILD)/handoff HANDOFF_CHECK_DIR=$(GRADE_BUILD)/handoff_check HANDOFF_PIN_RANGES=1 \
  HANDOFF_PARASITICS=$(CURDIR)/$(GRADE_SIGNOFF_OUT)/parasitics SIGNOFF_PARASITICS=$(CURDIR)/$(GRADE_SIGNOFF_OUT)/parasitics \
  HANDOFF_KINDER_ARC='hold rise of in_b0_i\[13\]' WRAPPER_DIR=$(GRADE_BUILD)/wrapper_check VERIFY_BUILD=$(GRADE_BUILD)/verify

grade-%:
	$(MAKE) --no-print-directory $* $(GRADE_SETTINGS)

# release 2.0 base
# Release 2.1 is made in metal on release 2.0's layout, so that layout is built from the release commit's own files, by that commit's own make, and must equal release 2.0's layer digest before the change is made on it.
GRADE_BASE_COMMIT = 350489ec887bd213a3e6b048ce6b932868188fbf
GRADE_BASE_TREE = $(CURDIR)/build/grade_base
GRADE_BASE_RESULTS = $(GRADE_BASE_TREE)/build/grade_983/flow/results/asap7/ibadan_cfr/eco
GRADE_DIGEST = handoff/release_2_0/layer_digest.tsv
GRADE_BASE_MAKE = env -u MAKEFLAGS -u MFLAGS $(addprefix -u ,$(foreach setting,$(MAKEOVERRIDES),$(firstword $(subst =, ,$(setting))))) \
  GIT_DIR=$(CURDIR)/.git $(MAKE) --no-print-directory -C $(GRADE_BASE_TREE)

.PHONY: grade-base-tree grade-base
grade-base-tree:
	@git cat-file -e $(GRADE_BASE_COMMIT)^{commit} 2>/dev/null || [ "$$(git rev-parse --is-shallow-repository)" != true ] || git fetch --quiet --unshallow || true
	@git cat-file -e $(GRADE_BASE_COMMIT)^{commit} 2>/dev/null || { echo "grade-base-tree: commit $(GRADE_BASE_COMMIT) of release 2.0 is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(GRADE_BASE_TREE)/.base_commit 2>/dev/null)" != "$(GRADE_BASE_COMMIT)" ]; then \
	  rm -rf $(GRADE_BASE_TREE) && mkdir -p $(GRADE_BASE_TREE) && \
	  git archive $(GRADE_BASE_COMMIT) | tar -x -C $(GRADE_BASE_TREE) && \
	  echo $(GRADE_BASE_COMMIT) > $(GRADE_BASE_TREE)/.base_commit && \
	  echo "grade-base-tree: release 2.0 sources of $(GRADE_BASE_COMMIT) in $(GRADE_BASE_TREE)"; \
	fi
	@git archive $(GRADE_BASE_COMMIT) | tar -d -C $(GRADE_BASE_TREE) || { echo "grade-base-tree: $(GRADE_BASE_TREE) differs from $(GRADE_BASE_COMMIT)"; exit 1; }

grade-base: grade-base-tree
	$(GRADE_BASE_MAKE) grade-eco

$(GRADE_BUILD)/digest/release_2_0.pass: $(GRADE_BASE_RESULTS)/6_final.gds $(GRADE_DIGEST) scripts/layer_digest.py
	mkdir -p $(@D)
	$(LAYER_DIGEST) -rd gds=$(GRADE_BASE_RESULTS)/6_final.gds -rd expect=$(GRADE_DIGEST) > $(@D)/release_2_0.log
	grep -q '^PASS digest' $(@D)/release_2_0.log || { cat $(@D)/release_2_0.log; exit 1; }
	tail -1 $(@D)/release_2_0.log | tee $@

# sign-off of the grade
# The views are built first, because sign-off holds the committed ones to them. Every own check runs even when an earlier one fails.
GRADE_LOGS = build/signoff/grade_983
GRADE_OWN_CHECKS = release_2_0:digest-983 release_2_0_case:digest-983-case layers:revision-digest layers_case:revision-digest-case scan_shift:scan-shift-case xprop:xprop final_layout:check-final clock_tree:clock-report slvt_share:slvt-share handoff_views:check-views wrapper_views:check-wrapper wrapper_case:check-wrapper-case spares:spare-report spares_untied:spare-report-untied-case scan_en:scan-en-signoff
GRADE_OWN_SETTINGS = $(GRADE_SETTINGS) ECO_RESULTS=$(GRADE_RESULTS) SCAN_RESULTS=$(GRADE_RESULTS) XPROP_NETLIST=$(GRADE_RESULTS)/6_final.v

.PHONY: signoff-983 signoff-983-own
# The flow's own Makefile cannot build from scratch under a parallel make's job server (no rule for 2_1_floorplan.sdc), so release 2.0 is built by a make of its own, which runs the flow's steps in order, each with its own threads.
signoff-983: grade-base
	$(MAKE) --no-print-directory grade-eco-metal grade-metal-synth
	mkdir -p $(GRADE_LOGS)
	$(MAKE) --no-print-directory -j4 grade-handoff ECO_RESULTS=$(GRADE_RESULTS) > $(GRADE_LOGS)/handoff.log 2>&1
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out $(GRADE_SIGNOFF_OUT) | tee $(GRADE_LOGS)/run.log || status=1; \
	$(MAKE) --no-print-directory grade-metal-masks > $(GRADE_LOGS)/masks.log 2>&1 || { echo "FAIL  grade_983:masks  ($(GRADE_LOGS)/masks.log)"; status=1; }; \
	$(MAKE) --no-print-directory signoff-983-own || status=1; \
	exit $$status

signoff-983-own:
	mkdir -p $(GRADE_LOGS)
	for entry in $(GRADE_OWN_CHECKS); do \
	  key=$${entry%%:*}; target=$${entry#*:}; \
	  if $(MAKE) --no-print-directory $$target $(GRADE_OWN_SETTINGS) > $(GRADE_LOGS)/$$key.log 2>&1; then \
	    echo "PASS  grade_983:$$key"; \
	  elif grep -q "^grade_983:$$key " signoff/pending; then \
	    echo "OPEN  grade_983:$$key  ($(GRADE_LOGS)/$$key.log)"; \
	  else \
	    echo "FAIL  grade_983:$$key  ($(GRADE_LOGS)/$$key.log)"; \
	  fi; \
	done | tee $(GRADE_LOGS)/own.log
	! grep -q '^FAIL' $(GRADE_LOGS)/own.log

# release 2.0's layer digest
# The committed digest was written from release 2.0's GDS by digest-983-write, and the base rebuilt from the release commit must equal it on every layer. The case moves one register by one site in a copy of that GDS, so the comparison must fail.
.PHONY: digest-983-write digest-983 digest-983-case
digest-983-write:
	$(LAYER_DIGEST) -rd gds=$(GRADE_BASE_RESULTS)/6_final.gds -rd out=$(GRADE_DIGEST)

digest-983:
	@test -f $(GRADE_BASE_RESULTS)/6_final.gds || { echo "FAIL digest: no release 2.0 GDS at $(GRADE_BASE_RESULTS)/6_final.gds"; exit 1; }
	mkdir -p $(GRADE_BUILD)/digest
	$(LAYER_DIGEST) -rd gds=$(GRADE_BASE_RESULTS)/6_final.gds -rd expect=$(GRADE_DIGEST) | tee $(GRADE_BUILD)/digest/grade.log
	grep -q '^PASS digest' $(GRADE_BUILD)/digest/grade.log

digest-983-case:
	mkdir -p $(GRADE_BUILD)/digest
	klayout -b -r scripts/move_cell.py -rd gds=$(GRADE_BASE_RESULTS)/6_final.gds -rd out=$(GRADE_BUILD)/digest/moved.gds > $(GRADE_BUILD)/digest/moved.log
	! $(LAYER_DIGEST) -rd gds=$(GRADE_BUILD)/digest/moved.gds -rd expect=$(GRADE_DIGEST) > $(GRADE_BUILD)/digest/moved_compare.log
	grep -q '^FAIL digest' $(GRADE_BUILD)/digest/moved_compare.log
	@echo "the digest check fails on release 2.0 with one cell moved, as it must"
