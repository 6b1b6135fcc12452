# metal-only revisions
# A change file takes free spares on a released layout, and only once that layout's GDS equals the release's layer digest. Release 1.2 is made on the release 1.1 base that make base builds from the release commit, and the revision that ships (REVISION_VARIANT) is made on release 1.2. The 983.04 MHz grade sets the REVISION variables to its own release. Each stage's views come from the same report and GDS steps as the hold ECO's, run one after the other, because under make -j the GDS step would start before the report has written its DEF. The changed RTL is synthesised on its own in METAL_SYNTH for sign-off's equivalence check.
METAL_12_CHANGE = eco/release_1_2/change.tcl
METAL_BASE ?= $(BASE_RESULTS)
METAL_12_RESULTS = $(FLOW_BUILD)/results/asap7/ibadan_cfr/metal
METAL_SYNTH ?= $(CURDIR)/build/metal_synth
METAL_DIGEST_PASS = $(FLOW_BUILD)/digest/base.pass
METAL_DIGEST = handoff/release_1_2/layer_digest.tsv

REVISION_VARIANT ?= metal_1_4
REVISION_CHANGE ?= eco/release_1_4/change.tcl
REVISION_BASE ?= $(METAL_12_RESULTS)
REVISION_BASE_PASS ?= $(FLOW_BUILD)/digest/release_1_2.pass
REVISION_DIGEST ?= handoff/release_1_4/layer_digest.tsv
METAL_RESULTS = $(FLOW_BUILD)/results/asap7/ibadan_cfr/$(REVISION_VARIANT)

# $(call metal_stage,BASE_RESULTS,CHANGE,RESULTS)
# spare_map.tsv lists every spare taken since the base of release 1.1, the earlier stages' first.
define metal_stage
	mkdir -p $(3)
	cp $(1)/6_1_fill.sdc $(3)/6_1_fill.sdc
	cp $(1)/chains.tsv $(1)/chains_summary.tsv $(1)/slice_slots.tsv $(1)/spares.tsv $(3)/
	ECO_ODB=$(1)/6_final.odb ECO_CHANGE=$(abspath $(2)) \
	  $(ORFS) FLOW_VARIANT=$(notdir $(3)) RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal run
	$(ORFS) FLOW_VARIANT=$(notdir $(3)) do-6_report
	$(ORFS) FLOW_VARIANT=$(notdir $(3)) do-gds
	{ head -n 1 $(3)/eco_map.tsv; for map in $(1)/spare_map.tsv $(3)/eco_map.tsv; do if [ -f $$map ]; then tail -n +2 $$map; fi; done; } > $(3)/spare_map.tsv
endef

.PHONY: eco-metal eco-metal-1-2 metal-synth
eco-metal: $(METAL_RESULTS)/6_final.gds

eco-metal-1-2: $(METAL_12_RESULTS)/6_final.gds

$(METAL_DIGEST_PASS): $(METAL_BASE)/6_final.gds $(BASE_DIGEST) scripts/layer_digest.py
	mkdir -p $(@D)
	$(LAYER_DIGEST) -rd gds=$(METAL_BASE)/6_final.gds -rd expect=$(BASE_DIGEST) > $(@D)/base.log
	grep -q '^PASS digest' $(@D)/base.log || { cat $(@D)/base.log; exit 1; }
	tail -1 $(@D)/base.log | tee $@

$(METAL_12_RESULTS)/6_final.gds: flow/eco_metal.tcl $(METAL_12_CHANGE) $(METAL_DIGEST_PASS)
	$(call metal_stage,$(METAL_BASE),$(METAL_12_CHANGE),$(METAL_12_RESULTS))

# release 1.2 rebuilt exactly, layers and netlist, before the next change is made on it
$(FLOW_BUILD)/digest/release_1_2.pass: $(METAL_12_RESULTS)/6_final.gds $(METAL_DIGEST) scripts/layer_digest.py
	$(MAKE) --no-print-directory metal-release > $(FLOW_BUILD)/digest/release_1_2.log 2>&1 || { cat $(FLOW_BUILD)/digest/release_1_2.log; exit 1; }
	grep '^PASS digest' $(FLOW_BUILD)/digest/release_1_2.log | tee $@

$(METAL_RESULTS)/6_final.gds: flow/eco_metal.tcl $(REVISION_CHANGE) $(REVISION_BASE_PASS)
	$(call metal_stage,$(REVISION_BASE),$(REVISION_CHANGE),$(METAL_RESULTS))

metal-synth:
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(METAL_SYNTH)

# masks that the revision renews
# Lists each layer of the revision's GDS against the release it is made on, with the shapes removed and added, so the release notes can name the masks to renew.
metal-masks:
	mkdir -p $(FLOW_BUILD)/digest
	$(LAYER_DIGEST) -rd gds=$(METAL_RESULTS)/6_final.gds -rd base=$(REVISION_BASE)/6_final.gds > $(FLOW_BUILD)/digest/masks.tsv
	grep -v '^same' $(FLOW_BUILD)/digest/masks.tsv

.PHONY: metal-masks

# slack of the flops that the changes take from the spares
# A report for the run record, on sign-off's parasitics in both modes at SS and FF. Sign-off's own slack check covers every endpoint.
FLOP_PARASITICS ?= $(CURDIR)/build/signoff/ibadan_cfr_metal/parasitics
FLOP_NAMES = $(shell awk -F'\t' '$$2 == "flop" { print $$3 }' $(METAL_RESULTS)/spare_map.tsv)

metal-flop-slack:
	@test -n "$(FLOP_NAMES)" || { echo "FAIL flop slack: no flop in $(METAL_RESULTS)/spare_map.tsv"; exit 1; }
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
# Release 1.2 must be rebuilt exactly before the next change is made on it: every layer of its GDS equal to the digest written from run r12's GDS (whose SHA-256 heads the file and matches release 1.2's notes), and its netlist equal to release 1.2's by SHA-256. The LEF is held to release 1.1's by sign-off's rebuilt check.
METAL_NETLIST_SHA256 = e6fbc7cc88bc051211b7c5736bf0cda7b13b31213ca63d6b1db7fa69a848f1e5

.PHONY: metal-release metal-release-case
metal-release:
	mkdir -p $(FLOW_BUILD)/digest
	$(LAYER_DIGEST) -rd gds=$(METAL_12_RESULTS)/6_final.gds -rd expect=$(METAL_DIGEST) | tee $(FLOW_BUILD)/digest/metal.log
	grep -q '^PASS digest' $(FLOW_BUILD)/digest/metal.log
	echo "$(METAL_NETLIST_SHA256)  $(METAL_12_RESULTS)/6_final.v" | sha256sum --check --strict

# The case moves one register by one site in a copy of release 1.2's GDS, and changes one line in a copy of its netlist, so both comparisons must fail.
metal-release-case:
	mkdir -p $(FLOW_BUILD)/digest
	klayout -b -r scripts/move_cell.py -rd gds=$(METAL_12_RESULTS)/6_final.gds -rd out=$(FLOW_BUILD)/digest/metal_moved.gds > $(FLOW_BUILD)/digest/metal_moved.log
	! $(LAYER_DIGEST) -rd gds=$(FLOW_BUILD)/digest/metal_moved.gds -rd expect=$(METAL_DIGEST) > $(FLOW_BUILD)/digest/metal_moved_compare.log
	grep -q '^FAIL digest' $(FLOW_BUILD)/digest/metal_moved_compare.log
	sed '0,/^module /s//module  /' $(METAL_12_RESULTS)/6_final.v > $(FLOW_BUILD)/digest/metal_changed.v
	! echo "$(METAL_NETLIST_SHA256)  $(FLOW_BUILD)/digest/metal_changed.v" | sha256sum --check --strict
	@echo "the release comparison fails on a moved register and on a changed netlist, as it must"

# layer digest of the revision that ships
# The committed digest is written from the revision's GDS by revision-digest-write, and a rebuild must equal it on every layer. The case moves one register by one site in a copy of the GDS, so the comparison must fail.
.PHONY: revision-digest revision-digest-case revision-digest-write
revision-digest-write:
	$(LAYER_DIGEST) -rd gds=$(METAL_RESULTS)/6_final.gds -rd out=$(REVISION_DIGEST)

revision-digest:
	@test -f $(METAL_RESULTS)/6_final.gds || { echo "FAIL digest: no revision GDS at $(METAL_RESULTS)/6_final.gds"; exit 1; }
	mkdir -p $(FLOW_BUILD)/digest
	$(LAYER_DIGEST) -rd gds=$(METAL_RESULTS)/6_final.gds -rd expect=$(REVISION_DIGEST) | tee $(FLOW_BUILD)/digest/revision.log
	grep -q '^PASS digest' $(FLOW_BUILD)/digest/revision.log

revision-digest-case:
	mkdir -p $(FLOW_BUILD)/digest
	klayout -b -r scripts/move_cell.py -rd gds=$(METAL_RESULTS)/6_final.gds -rd out=$(FLOW_BUILD)/digest/revision_moved.gds > $(FLOW_BUILD)/digest/revision_moved.log
	! $(LAYER_DIGEST) -rd gds=$(FLOW_BUILD)/digest/revision_moved.gds -rd expect=$(REVISION_DIGEST) > $(FLOW_BUILD)/digest/revision_moved_compare.log
	grep -q '^FAIL digest' $(FLOW_BUILD)/digest/revision_moved_compare.log
	@echo "the digest check fails on the revision with one cell moved, as it must"
