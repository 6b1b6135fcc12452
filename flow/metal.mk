# metal-only ECO on the routed block
# METAL_CHANGE names a change file (see flow/eco_metal.tcl). The base is never rebuilt here, and the variant's views come from the same report and GDS steps as the hold ECO's. The changed RTL is synthesised on its own in METAL_SYNTH for sign-off's equivalence check.
METAL_CHANGE ?=
METAL_RESULTS = $(FLOW_BUILD)/results/asap7/ibadan_cfr/metal
METAL_SYNTH = $(CURDIR)/build/metal_synth

.PHONY: eco-metal metal-synth
eco-metal: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_final.gds: flow/eco_metal.tcl $(METAL_CHANGE)
	@test -n "$(METAL_CHANGE)" || { echo "eco-metal: METAL_CHANGE names no change file"; exit 1; }
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "eco-metal: no routed base at $(ECO_RESULTS)/6_final.odb (make eco)"; exit 1; }
	mkdir -p $(METAL_RESULTS)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/chains.tsv $(ECO_RESULTS)/chains_summary.tsv $(ECO_RESULTS)/slice_slots.tsv $(ECO_RESULTS)/spares.tsv $(METAL_RESULTS)/
	ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_CHANGE=$(abspath $(METAL_CHANGE)) \
	  $(ORFS) FLOW_VARIANT=metal RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=6_0_eco_metal run
	$(ORFS) FLOW_VARIANT=metal do-6_report do-gds
	$(MAKE) --no-print-directory handoff ECO_RESULTS=$(METAL_RESULTS) HANDOFF_DIR=$(CURDIR)/build/handoff_metal

metal-synth:
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(METAL_SYNTH)

