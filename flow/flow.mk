FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/ibadan_cfr/base
FLOW_CORES = 8
CONSTRAINTS ?= constraints

# DFFHQx4 has Q but no scan twin, so it is barred. The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place cts grt route final flow-clean
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# hold ECO on the routed block
# The flow times and repairs func alone, so the paths that only shift times (scan_in into the first flop of each chain, the reset pins into their synchronisers) are mended on the routed database, at its extracted parasitics. A second step swaps the threshold voltage of cells on func setup paths that routing left short, which moves no cell and no wire. The block is then streamed again as the eco variant.
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/ibadan_cfr/eco
ECO_HOLD_MARGIN = 10

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds:
	$(ORFS) finish

ECO_SETUP_MARGIN = 10

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds flow/eco_hold.tcl flow/eco_setup.tcl $(CONSTRAINTS)/shift.sdc $(CONSTRAINTS)/func.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/chains.tsv $(FLOW_RESULTS)/chains_summary.tsv $(FLOW_RESULTS)/slice_slots.tsv $(FLOW_RESULTS)/spares.tsv $(ECO_RESULTS)/
	ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef ECO_SDC=$(CURDIR)/$(CONSTRAINTS)/shift.sdc ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco run
	ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef ECO_SDC=$(CURDIR)/$(CONSTRAINTS)/func.sdc ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_setup run
	$(ORFS) FLOW_VARIANT=eco do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds

# floorplan and scan targets
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py \
  --lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_LEF)/fakeram7_64x28.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeram_256x64.lef \
  --config flow/config.mk --pdn flow/pdn.tcl
FLOORPLAN_CASE = tests/cases/floorplan_misplaced_pin.def

.PHONY: check-floorplan check-floorplan-case early check-place
# macros legal, every supply pin connected, cells legally placed
check-place:
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_splash -exit flow/check_place.tcl

.PHONY: check-floorplan check-floorplan-case early
check-floorplan:
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$(FLOW_RESULTS)/3_place.def openroad -no_splash -exit flow/write_def.tcl
	$(FLOORPLAN_CHECK) --def $(FLOW_RESULTS)/3_place.def --slots $(FLOW_RESULTS)/slice_slots.tsv

# The case moves in_b0_i[0] to the north edge, so the check must fail and name it.
check-floorplan-case:
	! $(FLOORPLAN_CHECK) --def $(FLOORPLAN_CASE) --only aspect,macros,keepouts,pins,layers > $(FLOW_BUILD)/floorplan_case.log
	grep -q 'FAIL pins: in_b0_i\[0\] is on the north edge' $(FLOW_BUILD)/floorplan_case.log
	@echo "the floorplan check fails on $(FLOORPLAN_CASE) as it must"

# drawn widths against the deck's width rules
TECH_LEF = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef
WIDTHS_CASE = tests/cases/widths_double_trunk.tcl

check-widths:
	python3 scripts/check_widths.py --tech-lef $(TECH_LEF) flow/pdn.tcl flow/clock_trunk.tcl

# The case gives the trunk twice the minimum width, as r08 drew it, and an M5 strap four times it, so the check must fail on both.
check-widths-case:
	mkdir -p $(FLOW_BUILD)
	! python3 scripts/check_widths.py --tech-lef $(TECH_LEF) $(WIDTHS_CASE) > $(FLOW_BUILD)/widths_case.log
	grep -q 'M5 width 0.048 um is 2 times the minimum' $(FLOW_BUILD)/widths_case.log
	grep -q 'M5 width 0.096 um is 4 times the minimum' $(FLOW_BUILD)/widths_case.log
	@echo "the width check fails on an even multiple of the minimum, as it must"

.PHONY: check-widths check-widths-case

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG))).early

# scan chains
# The case drops one flop from the recorded order of chain 3, so the trace of the placed chains must disagree with it.
check-chains:
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_DEF=$(FLOW_RESULTS)/3_place.def openroad -no_splash -exit flow/write_def.tcl
	$(FLOORPLAN_CHECK) --def $(FLOW_RESULTS)/3_place.def --chains $(FLOW_RESULTS)/chains.tsv --only scan,chains

check-chains-case:
	awk -F'\t' '!($$1 == 3 && $$2 == 10)' $(FLOW_RESULTS)/chains.tsv > $(FLOW_BUILD)/chains_case.tsv
	! $(FLOORPLAN_CHECK) --def $(FLOW_RESULTS)/3_place.def --chains $(FLOW_BUILD)/chains_case.tsv --only chains > $(FLOW_BUILD)/chains_case.log
	grep -q 'chain 3 differs from the recorded order' $(FLOW_BUILD)/chains_case.log
	@echo "the chain check fails on a recorded order with a flop missing, as it must"

# routed database
# The DEF goes beside the results, because the flow streams the GDS from its own 6_final.def.
check-final:
	FLOW_ODB=$(ECO_RESULTS)/6_final.odb FLOW_DEF=$(FLOW_BUILD)/check_final.def openroad -no_splash -exit flow/write_def.tcl
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/check_final.def --slots $(ECO_RESULTS)/slice_slots.tsv --chains $(ECO_RESULTS)/chains.tsv --only utilization,macros,pins,layers,scan,chains,slots

# clock tree
CLOCK_STAGE ?= 6_final
CLOCK_RESULTS ?= $(ECO_RESULTS)
CLOCK_REPORT = CLOCK_ODB=$(CLOCK_RESULTS)/$(CLOCK_STAGE).odb CLOCK_SDC=$(CONSTRAINTS)/func.sdc CLOCK_SPEF=$(CLOCK_RESULTS)/$(CLOCK_STAGE).spef \
  openroad -no_splash -exit scripts/clock_report.tcl

clock-report:
	$(CLOCK_REPORT) | tee $(FLOW_BUILD)/clock_report.log

# The case lowers the insertion limit to 200 ps, which the tree cannot meet.
clock-report-case:
	! LATENCY_LIMIT_PS=200 $(CLOCK_REPORT) > $(FLOW_BUILD)/clock_report_case.log
	grep -q 'FAIL dsp_clk: insertion' $(FLOW_BUILD)/clock_report_case.log
	@echo "the clock report fails at a 200 ps insertion limit, as it must"

# On a metal revision with a spare flop on apb_clk, the same limit must fail on that flop by name.
clock-report-spare-case:
	! LATENCY_LIMIT_PS=200 $(CLOCK_REPORT) > $(FLOW_BUILD)/clock_report_spare_case.log
	grep -q 'FAIL apb_clk: spare flop spare_[0-9]*_flop/CLK insertion' $(FLOW_BUILD)/clock_report_spare_case.log
	@echo "the clock report fails on the spare flop at a 200 ps insertion limit, as it must"

.PHONY: clock-report-spare-case

# scan_en in shift
# SCAN_EN_SPEF may name sign-off's parasitics in place of the flow's.
SCAN_EN_CORNER ?= ss
SCAN_EN_RESULTS ?= $(ECO_RESULTS)
SCAN_EN_SPEF ?= $(SCAN_EN_RESULTS)/6_final.spef
SCAN_EN_CASE = tests/cases/scan_en_late.sdc
SCAN_EN_REPORT = SCAN_EN_ODB=$(SCAN_EN_RESULTS)/6_final.odb SCAN_EN_SDC=$(CONSTRAINTS)/shift.sdc SCAN_EN_SPEF=$(SCAN_EN_SPEF) SCAN_EN_CORNER=$(SCAN_EN_CORNER) \
  openroad -no_splash -exit scripts/scan_en_report.tcl

scan-en-report:
	$(SCAN_EN_REPORT) | tee $(FLOW_BUILD)/scan_en_report_$(SCAN_EN_CORNER).log

# The case drives scan_en 9.8 ns after the clock edge, so the setup check must fail.
scan-en-report-case:
	! SCAN_EN_EXTRA_SDC=$(SCAN_EN_CASE) $(SCAN_EN_REPORT) > $(FLOW_BUILD)/scan_en_report_case.log
	grep -q '^FAIL scan_en setup: slack -' $(FLOW_BUILD)/scan_en_report_case.log
	@echo "the scan_en report fails with scan_en 9.8 ns late, as it must"

# both corners on sign-off's parasitics, after a sign-off run
SIGNOFF_PARASITICS ?= $(CURDIR)/build/signoff/ibadan_cfr/parasitics

scan-en-signoff:
	$(MAKE) --no-print-directory scan-en-report SCAN_EN_CORNER=ss SCAN_EN_SPEF=$(SIGNOFF_PARASITICS)/SS.spef
	$(MAKE) --no-print-directory scan-en-report SCAN_EN_CORNER=ff SCAN_EN_SPEF=$(SIGNOFF_PARASITICS)/FF.spef

.PHONY: scan-en-report scan-en-report-case scan-en-signoff

# threshold voltage mix
slvt-share:
	python3 scripts/slvt_share.py $(ECO_RESULTS)/6_final.v

slvt-share-case:
	! python3 scripts/slvt_share.py $(ECO_RESULTS)/6_final.v --limit 1 > $(FLOW_BUILD)/slvt_case.log
	grep -q 'FAIL slvt' $(FLOW_BUILD)/slvt_case.log
	@echo "the SLVT count fails at a 1% limit, as it must"

# spare cells
# On a metal revision the change's map beside the database names the spares it took.
SPARE_ODB = $(ECO_RESULTS)/6_final.odb
SPARE_MAP ?= $(firstword $(wildcard $(ECO_RESULTS)/spare_map.tsv $(ECO_RESULTS)/eco_map.tsv))
SPARE_REPORT = SPARE_ODB=$(SPARE_ODB) SPARE_LIST=$(ECO_RESULTS)/spares.tsv SPARE_MAP=$(SPARE_MAP) openroad -no_splash -exit scripts/spare_report.tcl

spare-report:
	$(SPARE_REPORT) | tee $(FLOW_BUILD)/spare_report.log

# The case lowers the distance limit to 2 um, which no spread of 72 clusters can meet.
spare-report-case:
	! SPARE_LIMIT_UM=2 $(SPARE_REPORT) > $(FLOW_BUILD)/spare_report_case.log
	grep -q 'FAIL spares: a register is' $(FLOW_BUILD)/spare_report_case.log
	@echo "the spare report fails at a 2 um distance limit, as it must"

# The case disconnects one input of a spare that no change has taken, in a copy of the database, so the report must fail and name it.
SPARE_UNTIED = spare_0_nand2_1
SPARE_UNTIED_PIN = B

define SPARE_UNTIE_TCL
read_db $(ECO_RESULTS)/6_final.odb
set inst [[ord::get_db_block] findInst $(SPARE_UNTIED)]
$$inst setDoNotTouch 0
[$$inst findITerm $(SPARE_UNTIED_PIN)] disconnect
$$inst setDoNotTouch 1
write_db $(FLOW_BUILD)/spare_untied.odb
endef

spare-report-untied-case: SPARE_ODB = $(FLOW_BUILD)/spare_untied.odb
spare-report-untied-case:
	$(file >$(FLOW_BUILD)/spare_untie.tcl,$(SPARE_UNTIE_TCL))
	openroad -no_splash -exit $(FLOW_BUILD)/spare_untie.tcl > $(FLOW_BUILD)/spare_untie.log
	! $(SPARE_REPORT) > $(FLOW_BUILD)/spare_report_untied.log
	grep -q 'FAIL spares: $(SPARE_UNTIED)/$(SPARE_UNTIED_PIN) is not tied' $(FLOW_BUILD)/spare_report_untied.log
	@echo "the spare report fails with $(SPARE_UNTIED)/$(SPARE_UNTIED_PIN) untied, as it must"

.PHONY: spare-report spare-report-case spare-report-untied-case

# layout picture
layout-png:
	klayout -zz -r scripts/layout_png.py -rd gds=$(ECO_RESULTS)/6_final.gds -rd png=$(FLOW_BUILD)/ibadan_cfr.png

.PHONY: check-chains check-chains-case check-final clock-report clock-report-case slvt-share slvt-share-case layout-png

# hand-off views
# The views are taken from a finished ECO run and never rebuild it, so 'make eco' comes first. Each part is a session of its own, and make -j4 runs them side by side.
HANDOFF_DIR = $(CURDIR)/build/handoff
HANDOFF_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef
HANDOFF = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_SPEF=$(ECO_RESULTS)/6_final.spef
FUNC_SDC_FILE = $(CURDIR)/$(CONSTRAINTS)/func.sdc
HANDOFF_VIEWS = func_ss func_ff shift_ss shift_ff
HANDOFF_PARTS = $(addprefix handoff-,$(HANDOFF_VIEWS)) handoff-func handoff-shift

# a view's mode, corner and file: func_ss gives ibadan_cfr_ss.lib, shift_ss gives ibadan_cfr_shift_ss.lib
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
view_lib = ibadan_cfr_$(if $(filter func,$(call view_mode,$(1))),,$(call view_mode,$(1))_)$(call view_corner,$(1)).lib

.PHONY: handoff $(HANDOFF_PARTS)
handoff: $(HANDOFF_PARTS)
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF_DIR)/ibadan_cfr.gds
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF_DIR)/ibadan_cfr.spef
	cp flow/slice_plan $(ECO_RESULTS)/slice_slots.tsv $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# Liberty of each mode and corner, and LEF and netlist with func at SS
# The timing model gives the arcs. Its tables are then set from sign-off's paths in the same mode and corner, on the same parasitics: the port timing session reads the SDC as sign-off does, drivers and derates included, and times each output at every load point of its table.
$(addprefix handoff-,$(HANDOFF_VIEWS)): handoff-%: $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)/model
	$(HANDOFF) HANDOFF_SDC=$(CURDIR)/$(CONSTRAINTS)/$(call view_mode,$*).sdc HANDOFF_MODE=$(call view_mode,$*) HANDOFF_CORNER=$(call view_corner,$*) \
	  openroad -no_splash -exit flow/handoff.tcl > $(HANDOFF_DIR)/model/$*.log
	PORT_CORNER=$(call view_corner,$*) PORT_ODB=$(ECO_RESULTS)/6_final.odb PORT_SPEF=$(ECO_RESULTS)/6_final.spef \
	  PORT_SDC=$(CURDIR)/$(CONSTRAINTS)/$(call view_mode,$*).sdc PORT_VIEW=$(HANDOFF_DIR)/model/$(call view_lib,$*) \
	  PORT_OUT=$(HANDOFF_DIR)/model/$*_timing.tsv openroad -no_splash -exit scripts/port_timing.tcl > $(HANDOFF_DIR)/model/$*_timing.log
	python3 scripts/handoff_liberty.py $(HANDOFF_DIR)/model/$(call view_lib,$*) $(HANDOFF_DIR)/model/$*_timing.tsv \
	  $(call view_corner,$*) $(call view_mode,$*) $(HANDOFF_DIR)/$(call view_lib,$*)
	$(if $(HANDOFF_PIN_RANGES),DRIVE_CORNER=$(call view_corner,$*) DRIVE_ODB=$(ECO_RESULTS)/6_final.odb DRIVE_SPEF=$(ECO_RESULTS)/6_final.spef \
	  DRIVE_SDC=$(CURDIR)/$(CONSTRAINTS)/$(call view_mode,$*).sdc DRIVE_OUT=$(HANDOFF_DIR)/model/$*_drive.tsv openroad -no_splash -exit scripts/pin_drive.tcl > $(HANDOFF_DIR)/model/$*_drive.log && \
	  python3 scripts/liberty_pin_ranges.py $(HANDOFF_DIR)/$(call view_lib,$*) $(HANDOFF_DIR)/model/$*_drive.tsv)

# SDC of each mode with the port budgets' reference pins written out
handoff-func handoff-shift: handoff-%: $(HANDOFF_INPUTS)
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF) HANDOFF_SDC=$(CURDIR)/$(CONSTRAINTS)/$*.sdc HANDOFF_OUT=$(HANDOFF_DIR)/$*.sdc openroad -no_splash -exit scripts/handoff_sdc.tcl

# views against sign-off
# Sign-off's per-corner parasitics are read from HANDOFF_PARASITICS, the views from HANDOFF_DIR and the database from ECO_RESULTS.
HANDOFF_CHECK_DIR = $(CURDIR)/build/handoff_check
HANDOFF_PARASITICS = $(CURDIR)/build/signoff/ibadan_cfr/parasitics
HANDOFF_CHECK_PARTS = $(addprefix check-handoff-,$(HANDOFF_VIEWS)) check-handoff-pins check-handoff-release check-handoff-func check-handoff-shift
HANDOFF_COMPARE = python3 scripts/compare_views.py
HANDOFF_TIMING = $(foreach view,$(HANDOFF_VIEWS),--timing $(call view_corner,$(view)) $(call view_mode,$(view)) $(HANDOFF_DIR)/$(call view_lib,$(view)) $(HANDOFF_CHECK_DIR)/signoff_$(view).tsv)

.PHONY: check-handoff check-handoff-case check-handoff-release-case check-handoff-model-case check-handoff-release-1-2-case check-handoff-scan-case $(HANDOFF_CHECK_PARTS)
check-handoff: $(HANDOFF_CHECK_PARTS)
	$(HANDOFF_COMPARE) $(HANDOFF_TIMING) \
	  --lef $(HANDOFF_DIR)/ibadan_cfr.lef --pins $(HANDOFF_CHECK_DIR)/pins.tsv --release-lef $(HANDOFF_CHECK_DIR)/release.lef \
	  --sdc func $(HANDOFF_DIR)/func.sdc $(HANDOFF_CHECK_DIR)/func_source.tsv $(HANDOFF_CHECK_DIR)/func_delivered.tsv \
	  --sdc shift $(HANDOFF_DIR)/shift.sdc $(HANDOFF_CHECK_DIR)/shift_source.tsv $(HANDOFF_CHECK_DIR)/shift_delivered.tsv \
	  | tee $(HANDOFF_CHECK_DIR)/compare.log

# sign-off's port timing, one mode and corner a session, at the load points of the view under check
$(addprefix check-handoff-,$(HANDOFF_VIEWS)): check-handoff-%:
	mkdir -p $(HANDOFF_CHECK_DIR)
	PORT_CORNER=$(call view_corner,$*) PORT_ODB=$(ECO_RESULTS)/6_final.odb PORT_SPEF=$(HANDOFF_PARASITICS)/$(subst ss,SS,$(subst ff,FF,$(call view_corner,$*))).spef \
	  PORT_SDC=$(CURDIR)/$(CONSTRAINTS)/$(call view_mode,$*).sdc PORT_VIEW=$(HANDOFF_DIR)/$(call view_lib,$*) \
	  PORT_OUT=$(HANDOFF_CHECK_DIR)/signoff_$*.tsv openroad -no_splash -exit scripts/port_timing.tcl > $(HANDOFF_CHECK_DIR)/signoff_$*.log

check-handoff-pins:
	mkdir -p $(HANDOFF_CHECK_DIR)
	HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/pins.tsv openroad -no_splash -exit scripts/handoff_pins.tcl > $(HANDOFF_CHECK_DIR)/pins.log

# The pins must stay where release 1.0 put them, so its LEF is taken from the release commit in the clone's history. Without git or that commit the check cannot run and fails.
HANDOFF_RELEASE_LEF = 2ee86395754ce4df02932137dc4103eb1cd078df:handoff/ibadan_cfr.lef

check-handoff-release:
	mkdir -p $(HANDOFF_CHECK_DIR)
	git show $(HANDOFF_RELEASE_LEF) > $(HANDOFF_CHECK_DIR)/release.lef

# port slacks from the source SDC on the database, and from the delivered SDC in a plain sta session on the delivered netlist
check-handoff-func check-handoff-shift: check-handoff-%:
	mkdir -p $(HANDOFF_CHECK_DIR)
	HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/ibadan_cfr.spef HANDOFF_SDC=$(CURDIR)/$(CONSTRAINTS)/$*.sdc \
	  HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/$*_source.tsv openroad -no_splash -exit scripts/handoff_slacks.tcl > $(HANDOFF_CHECK_DIR)/$*_source.log
	HANDOFF_NETLIST=$(HANDOFF_DIR)/ibadan_cfr.v HANDOFF_SPEF=$(HANDOFF_DIR)/ibadan_cfr.spef HANDOFF_SDC=$(HANDOFF_DIR)/$*.sdc \
	  HANDOFF_OUT=$(HANDOFF_CHECK_DIR)/$*_delivered.tsv sta -no_splash -exit scripts/handoff_slacks.tcl > $(HANDOFF_CHECK_DIR)/$*_delivered.log

# views against sign-off, then the same checks on a moved pin, a shifted pin, the timing model as the tool writes it, release 1.2's slow view and a shift view without one scan arc
# The sessions are independent, so they run four at a time.
.PHONY: check-views
check-views:
	$(MAKE) --no-print-directory -j4 check-handoff
	$(MAKE) --no-print-directory check-handoff-case check-handoff-release-case check-handoff-model-case check-handoff-release-1-2-case check-handoff-scan-case

# The case moves in_b0_i[0] from the west to the north edge in a copy of the LEF, so the pin check must fail and name it.
HANDOFF_MOVED_PIN = in_b0_i[0]
check-handoff-case: check-handoff-pins
	awk -v pin='$(HANDOFF_MOVED_PIN)' '$$1 == "SIZE" { height = $$4 } $$1 == "PIN" { moving = ($$2 == pin) } \
	  moving && $$1 == "RECT" { $$0 = sprintf("        RECT  1 %g 1.024 %g ;", height - 0.24, height); moving = 0 } 1' \
	  $(HANDOFF_DIR)/ibadan_cfr.lef > $(HANDOFF_CHECK_DIR)/moved_pin.lef
	! $(HANDOFF_COMPARE) --only pins --lef $(HANDOFF_CHECK_DIR)/moved_pin.lef --pins $(HANDOFF_CHECK_DIR)/pins.tsv > $(HANDOFF_CHECK_DIR)/moved_pin.log
	grep -qF 'FAIL pins: $(HANDOFF_MOVED_PIN) is on the north edge' $(HANDOFF_CHECK_DIR)/moved_pin.log
	@echo "the view check fails on a LEF with $(HANDOFF_MOVED_PIN) on the north edge, as it must"

# The case shifts out_b0_i[3] one M4 track (0.048 um) north along its edge, so the comparison with release 1.0 must fail and name it.
HANDOFF_SHIFTED_PIN = out_b0_i[3]
check-handoff-release-case: check-handoff-release
	awk -v pin='$(HANDOFF_SHIFTED_PIN)' '$$1 == "PIN" { moving = ($$2 == pin) } \
	  moving && $$1 == "RECT" { $$0 = sprintf("        RECT  %g %g %g %g ;", $$2, $$3 + 0.048, $$4, $$5 + 0.048); moving = 0 } 1' \
	  $(HANDOFF_DIR)/ibadan_cfr.lef > $(HANDOFF_CHECK_DIR)/shifted_pin.lef
	! $(HANDOFF_COMPARE) --only release --lef $(HANDOFF_CHECK_DIR)/shifted_pin.lef --release-lef $(HANDOFF_CHECK_DIR)/release.lef > $(HANDOFF_CHECK_DIR)/shifted_pin.log
	grep -qF 'FAIL release: $(HANDOFF_SHIFTED_PIN) moved 0.048 um' $(HANDOFF_CHECK_DIR)/shifted_pin.log
	@echo "the release check fails on a LEF with $(HANDOFF_SHIFTED_PIN) one track north, as it must"

# The case holds the fast timing model as write_timing_model leaves it, without derates and with the latest clock-to-output, as release 1.0 delivered it, so the comparison must refuse it.
check-handoff-model-case:
	! $(HANDOFF_COMPARE) --only timing --timing ff func $(HANDOFF_DIR)/model/ibadan_cfr_ff.lib $(HANDOFF_CHECK_DIR)/signoff_func_ff.tsv > $(HANDOFF_CHECK_DIR)/model_ff.log
	grep -qF 'FAIL timing func ff: min_clock_to_output rise of out_b0_i[3] against dsp_clk' $(HANDOFF_CHECK_DIR)/model_ff.log
	grep -qF 'FAIL timing func ff: hold rise of in_b0_q[12] against dsp_clk' $(HANDOFF_CHECK_DIR)/model_ff.log
	@echo "the timing comparison fails on the fast timing model as the tool writes it, as it must"

# The case holds release 1.2's committed slow view of func, written without the derates, so the comparison must find it kinder than sign-off.
# A layout of its own names its own arc that the old view gives kinder: on the 983.04 MHz grade that view is stricter than sign-off on the setup of in_b0_i[13] and kinder on its hold.
HANDOFF_KINDER_ARC ?= setup rise of in_b0_i\[13\]

check-handoff-release-1-2-case:
	! $(HANDOFF_COMPARE) --only timing --timing ss func handoff/release_1_2/ibadan_cfr_ss.lib $(HANDOFF_CHECK_DIR)/signoff_func_ss.tsv > $(HANDOFF_CHECK_DIR)/release_1_2_ss.log
	grep -qE '^FAIL timing func ss: $(HANDOFF_KINDER_ARC) against dsp_clk is .*, kinder$$' $(HANDOFF_CHECK_DIR)/release_1_2_ss.log
	grep -qE '^FAIL timing func ss: clock_to_output rise of out_b0_i\[3\] against dsp_clk at 10.00 fF is .*, kinder$$' $(HANDOFF_CHECK_DIR)/release_1_2_ss.log
	@echo "the timing comparison finds release 1.2's slow view kinder than sign-off, as it must"

# The case removes the setup arc of scan_in[0] against apb_clk, the clock of chain 0's first register, from a copy of the slow shift view, so the comparison must miss it.
HANDOFF_SCAN_PIN = scan_in[0]
check-handoff-scan-case:
	awk -v pin='$(HANDOFF_SCAN_PIN)' '/^ *pin\("/ { current = $$0 } \
	  /^ *timing\(\) \{/ && index(current, "\"" pin "\"") { held = $$0 "\n"; depth = 1; next } \
	  depth { held = held $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth && held !~ /timing_type : setup_rising;/) printf "%s", held; next } 1' \
	  $(HANDOFF_DIR)/ibadan_cfr_shift_ss.lib > $(HANDOFF_CHECK_DIR)/scan_arc_removed.lib
	! cmp -s $(HANDOFF_DIR)/ibadan_cfr_shift_ss.lib $(HANDOFF_CHECK_DIR)/scan_arc_removed.lib
	! $(HANDOFF_COMPARE) --only timing --timing ss shift $(HANDOFF_CHECK_DIR)/scan_arc_removed.lib $(HANDOFF_CHECK_DIR)/signoff_shift_ss.tsv > $(HANDOFF_CHECK_DIR)/scan_arc_removed.log
	grep -qF 'FAIL timing shift ss: setup rise of $(HANDOFF_SCAN_PIN) against apb_clk is missing in the view' $(HANDOFF_CHECK_DIR)/scan_arc_removed.log
	grep -qF 'FAIL timing shift ss: setup fall of $(HANDOFF_SCAN_PIN) against apb_clk is missing in the view' $(HANDOFF_CHECK_DIR)/scan_arc_removed.log
	@echo "the timing comparison fails on a shift view without the setup arc of $(HANDOFF_SCAN_PIN), as it must"

# setup by path class
# CLASS_STAGE names a database of the flow; after the tree its clock is propagated on estimated wires.
CLASS_STAGE ?= 3_place
path-classes:
	CLASS_ODB=$(FLOW_RESULTS)/$(CLASS_STAGE).odb CLASS_SDC=$(CURDIR)/$(CONSTRAINTS)/func.sdc CLASS_CORNER=ss \
	  CLASS_PROPAGATED=$(if $(filter 1_% 2_% 3_%,$(CLASS_STAGE)),0,1) CLASS_OUT=$(FLOW_BUILD)/classes/$(CLASS_STAGE).tsv \
	  openroad -no_splash -exit -threads 4 scripts/path_classes.tcl > $(FLOW_BUILD)/classes_$(CLASS_STAGE).log
	column -t -s '	' $(FLOW_BUILD)/classes/$(CLASS_STAGE).tsv | cut -c1-120

.PHONY: path-classes
