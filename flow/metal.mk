# metal-only revision on the release 1.1 base
# The change file is applied to the base that make base built from the release commit, and only once that base's GDS equals the release's layer digest. The revision's views come from the same report and GDS steps as the hold ECO's, run one after the other, because under make -j the GDS step would start before the report has written its DEF. The changed RTL is synthesised on its own in METAL_SYNTH for sign-off's equivalence check.
METAL_CHANGE ?= eco/release_1_2/change.tcl
METAL_BASE ?= $(BASE_RESULTS)
METAL_RESULTS = $(FLOW_BUILD)/results/asap7/ibadan_cfr/metal
METAL_SYNTH = $(CURDIR)/build/metal_synth
METAL_DIGEST_PASS = $(FLOW_BUILD)/digest/base.pass

.PHONY: eco-metal metal-synth
eco-metal: $(METAL_RESULTS)/6_final.gds

$(METAL_DIGEST_PASS): $(METAL_BASE)/6_final.gds $(BASE_DIGEST) scripts/layer_digest.py
	mkdir -p $(@D)
	$(LAYER_DIGEST) -rd gds=$(METAL_BASE)/6_final.gds -rd expect=$(BASE_DIGEST) > $(@D)/base.log
	grep -q '^PASS digest' $(@D)/base.log || { cat $(@D)/base.log; exit 1; }
	tail -1 $(@D)/base.log | tee $@

$(METAL_RESULTS)/6_final.gds: flow/eco_metal.tcl $(METAL_CHANGE) $(METAL_DIGEST_PASS)
	mkdir -p $(METAL_RESULTS)
	cp $(METAL_BASE)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_BASE)/chains.tsv $(METAL_BASE)/chains_summary.tsv $(METAL_BASE)/slice_slots.tsv $(METAL_BASE)/spares.tsv $(METAL_RESULTS)/
	ECO_ODB=$(METAL_BASE)/6_final.odb ECO_CHANGE=$(abspath $(METAL_CHANGE)) \
	  $(ORFS) FLOW_VARIANT=metal RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal run
	$(ORFS) FLOW_VARIANT=metal do-6_report
	$(ORFS) FLOW_VARIANT=metal do-gds

metal-synth:
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(METAL_SYNTH)

# masks that the revision renews
# Lists each layer of the revision's GDS against the base's, with the shapes removed and added, so the release notes can name the masks to renew.
metal-masks:
	mkdir -p $(FLOW_BUILD)/digest
	$(LAYER_DIGEST) -rd gds=$(METAL_RESULTS)/6_final.gds -rd base=$(METAL_BASE)/6_final.gds > $(FLOW_BUILD)/digest/masks.tsv
	grep -v '^same' $(FLOW_BUILD)/digest/masks.tsv

.PHONY: metal-masks

# slack of the flops that the change takes from the spares
# A report for the run record, on sign-off's parasitics in both modes at SS and FF. Sign-off's own slack check covers every endpoint.
FLOP_PARASITICS ?= $(CURDIR)/build/signoff/ibadan_cfr_metal/parasitics
FLOP_NAMES = $(shell awk -F'\t' '$$2 == "flop" { print $$3 }' $(METAL_RESULTS)/eco_map.tsv)

metal-flop-slack:
	@test -n "$(FLOP_NAMES)" || { echo "FAIL flop slack: no flop in $(METAL_RESULTS)/eco_map.tsv"; exit 1; }
	for mode in func shift; do \
	  for corner in ss ff; do \
	    FLOP_CORNER=$$corner FLOP_ODB=$(METAL_RESULTS)/6_final.odb FLOP_SDC=$(CURDIR)/constraints/$$mode.sdc \
	      FLOP_SPEF=$(FLOP_PARASITICS)/$$(echo $$corner | tr a-z A-Z).spef FLOP_NAMES="$(FLOP_NAMES)" \
	      openroad -no_splash -exit scripts/flop_slack.tcl > $(FLOW_BUILD)/flop_slack_$${mode}_$$corner.log; \
	    grep -E '^(FAIL|[A-Z]+ (setup|hold))' $(FLOW_BUILD)/flop_slack_$${mode}_$$corner.log | sed "s/^/$$mode /"; \
	    ! grep -q '^FAIL' $(FLOW_BUILD)/flop_slack_$${mode}_$$corner.log; \
	  done; \
	done

.PHONY: metal-flop-slack

# release 1.2's layout and netlist
# Release 1.3 renews views only, so the revision must rebuild release 1.2 exactly: every layer of its GDS equal to the digest written from run r12's GDS (whose SHA-256 heads the file and matches release 1.2's notes), and its netlist equal to release 1.2's by SHA-256. The LEF is held to release 1.1's by sign-off's rebuilt check.
METAL_DIGEST = handoff/release_1_2/layer_digest.tsv
METAL_NETLIST_SHA256 = e6fbc7cc88bc051211b7c5736bf0cda7b13b31213ca63d6b1db7fa69a848f1e5

.PHONY: metal-release metal-release-case
metal-release:
	mkdir -p $(FLOW_BUILD)/digest
	$(LAYER_DIGEST) -rd gds=$(METAL_RESULTS)/6_final.gds -rd expect=$(METAL_DIGEST) | tee $(FLOW_BUILD)/digest/metal.log
	grep -q '^PASS digest' $(FLOW_BUILD)/digest/metal.log
	echo "$(METAL_NETLIST_SHA256)  $(METAL_RESULTS)/6_final.v" | sha256sum --check --strict

# The case moves one register by one site in a copy of the revision's GDS, and changes one line in a copy of its netlist, so both comparisons must fail.
metal-release-case:
	mkdir -p $(FLOW_BUILD)/digest
	klayout -b -r scripts/move_cell.py -rd gds=$(METAL_RESULTS)/6_final.gds -rd out=$(FLOW_BUILD)/digest/metal_moved.gds > $(FLOW_BUILD)/digest/metal_moved.log
	! $(LAYER_DIGEST) -rd gds=$(FLOW_BUILD)/digest/metal_moved.gds -rd expect=$(METAL_DIGEST) > $(FLOW_BUILD)/digest/metal_moved_compare.log
	grep -q '^FAIL digest' $(FLOW_BUILD)/digest/metal_moved_compare.log
	sed '0,/^module /s//module  /' $(METAL_RESULTS)/6_final.v > $(FLOW_BUILD)/digest/metal_changed.v
	! echo "$(METAL_NETLIST_SHA256)  $(FLOW_BUILD)/digest/metal_changed.v" | sha256sum --check --strict
	@echo "the release comparison fails on a moved register and on a changed netlist, as it must"
