# hand-off views in a wrapper against sign-off's port slacks
# The views are read from WRAPPER_VIEWS_DIR, sign-off's per-corner parasitics from WRAPPER_PARASITICS and the database from ECO_RESULTS. Neither side runs the scripts that write the views.
WRAPPER_DIR ?= $(CURDIR)/build/wrapper_check
WRAPPER_VIEWS_DIR ?= $(HANDOFF_DIR)
WRAPPER_PARASITICS ?= $(HANDOFF_PARASITICS)
WRAPPER_FUNC_SDC ?= $(CURDIR)/$(CONSTRAINTS)/func.sdc
WRAPPER_SHIFT_SDC ?= $(CURDIR)/$(CONSTRAINTS)/shift.sdc
# A session that hangs is stopped, and the check fails.
WRAPPER_TIMEOUT ?= 30m
WRAPPER_PARTS = $(addprefix wrapper-,$(HANDOFF_VIEWS))
WRAPPER_COMPARE = python3 scripts/wrapper_compare.py
WRAPPER_TIMING = $(foreach view,$(HANDOFF_VIEWS),--timing $(call view_mode,$(view)) $(call view_corner,$(view)) $(WRAPPER_DIR)/signoff_$(view).tsv $(WRAPPER_DIR)/wrapper_$(view).tsv)

wrapper_sdc = $(if $(filter func,$(call view_mode,$(1))),$(WRAPPER_FUNC_SDC),$(WRAPPER_SHIFT_SDC))
wrapper_spef = $(WRAPPER_PARASITICS)/$(if $(filter ss,$(call view_corner,$(1))),SS,FF).spef

WRAPPER_SESSION = WRAPPER_CORNER=$(call view_corner,$(1)) WRAPPER_SDC=$(call wrapper_sdc,$(1)) WRAPPER_REFERENCE=$(WRAPPER_DIR)/reference_$(1).tsv

.PHONY: check-wrapper wrapper-slacks check-wrapper-case $(WRAPPER_PARTS)
check-wrapper:
	$(MAKE) --no-print-directory -j4 wrapper-slacks

wrapper-slacks: $(WRAPPER_PARTS)
	$(WRAPPER_COMPARE) $(WRAPPER_TIMING) | tee $(WRAPPER_DIR)/compare.log

# sign-off's slacks and reference arrivals on the routed block, then the view in its wrapper
$(WRAPPER_PARTS): wrapper-%:
	mkdir -p $(WRAPPER_DIR)
	rm -f $(WRAPPER_DIR)/reference_$*.tsv $(WRAPPER_DIR)/signoff_$*.tsv $(WRAPPER_DIR)/wrapper_$*.tsv
	$(call WRAPPER_SESSION,$*) WRAPPER_ODB=$(ECO_RESULTS)/6_final.odb WRAPPER_SPEF=$(call wrapper_spef,$*) WRAPPER_OUT=$(WRAPPER_DIR)/signoff_$*.tsv \
	  timeout $(WRAPPER_TIMEOUT) openroad -no_splash -threads 1 -exit scripts/wrapper_timing.tcl > $(WRAPPER_DIR)/signoff_$*.log 2>&1
	$(call WRAPPER_SESSION,$*) WRAPPER_VIEW=$(WRAPPER_VIEWS_DIR)/$(call view_lib,$*) WRAPPER_VERILOG=$(WRAPPER_DIR)/wrapper_$*.v WRAPPER_OUT=$(WRAPPER_DIR)/wrapper_$*.tsv \
	  timeout $(WRAPPER_TIMEOUT) sta -no_splash -exit scripts/wrapper_timing.tcl > $(WRAPPER_DIR)/wrapper_$*.log 2>&1

# The case takes 5 ps off the hold constraint of in_b0_i[13] against dsp_clk, in every table value of a copy of the func SS view, so the comparison must fail and name that port.
# It reads sign-off's side of func SS from the last check-wrapper, and that port must have passed there.
WRAPPER_CASE_PIN = in_b0_i[13]
WRAPPER_CASE = $(WRAPPER_DIR)/case

check-wrapper-case:
	test -s $(WRAPPER_DIR)/signoff_func_ss.tsv -a -s $(WRAPPER_DIR)/reference_func_ss.tsv -a -s $(WRAPPER_DIR)/compare.log
	! grep -F 'FAIL func ss: $(WRAPPER_CASE_PIN) hold' $(WRAPPER_DIR)/compare.log
	mkdir -p $(WRAPPER_CASE)
	awk -v pin='$(WRAPPER_CASE_PIN)' '/^ *pin\("/ { current = index($$0, "\"" pin "\"") > 0 } \
	  current && /^ *timing\(\) \{/ { related = ""; type = "" } \
	  current && /related_pin : "dsp_clk"/ { related = 1 } \
	  current && /timing_type : hold_rising;/ { type = 1 } \
	  current && related && type && /^ *values\(/ { match($$0, /"[^"]*"/); \
	    count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); text = ""; \
	    for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] - 5); \
	    $$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1); changed++ } \
	  { print } END { if (changed != 2) exit 1 }' \
	  $(WRAPPER_VIEWS_DIR)/ibadan_cfr_ss.lib > $(WRAPPER_CASE)/ibadan_cfr_ss.lib
	$(call WRAPPER_SESSION,func_ss) WRAPPER_VIEW=$(WRAPPER_CASE)/ibadan_cfr_ss.lib WRAPPER_VERILOG=$(WRAPPER_CASE)/wrapper.v WRAPPER_OUT=$(WRAPPER_CASE)/wrapper_func_ss.tsv \
	  timeout $(WRAPPER_TIMEOUT) sta -no_splash -exit scripts/wrapper_timing.tcl > $(WRAPPER_CASE)/wrapper.log 2>&1
	! $(WRAPPER_COMPARE) --timing func ss $(WRAPPER_DIR)/signoff_func_ss.tsv $(WRAPPER_CASE)/wrapper_func_ss.tsv > $(WRAPPER_CASE)/compare.log
	grep -F 'FAIL func ss: $(WRAPPER_CASE_PIN) hold slack is' $(WRAPPER_CASE)/compare.log
	@echo "the wrapper comparison fails on a func SS view with the hold constraint of $(WRAPPER_CASE_PIN) 5 ps kinder, as it must"
