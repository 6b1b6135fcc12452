VERIFY_BUILD = build/verify
IVERILOG = iverilog -g2012
MACRO_MODELS = macros/fakeram7_64x28.sv macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv

# cell models
# The kit's models are RVT only, so the LVT and SLVT names get renamed copies. Flops and latches get 10 ps to Q, because with zero delays a flop behind a clock gate would capture data launched on the same edge.
ASAP7_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(foreach vt,R L SL,$(VERIFY_BUILD)/cells/asap7_$(vt).v)

$(VERIFY_BUILD)/cells/asap7_%.v:
	mkdir -p $(@D)
	cat $(ASAP7_MODELS)/asap7sc7p5t_*.v $(ASAP7_MODELS)/empty.v | sed \
	  -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/buf (\(QN*\), int_fwire_\(IQN*\));/buf #0.01 (\1, int_fwire_\2);/' \
	  -e '/ifnone/d' > $@.part
	mv $@.part $@

.PHONY: xprop xprop-rtl scan-shift scan-shift-case scan-shift-link-case scan-shift-reset-case

# reset with unknown registers
XPROP_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
XPROP_SETTLE ?= 0

xprop: $(CELL_MODELS)
	@test -f "$(XPROP_NETLIST)" || { echo "XPROP FAIL: no netlist at $(XPROP_NETLIST)"; exit 1; }
	$(IVERILOG) -s xprop_tb -o $(VERIFY_BUILD)/xprop.vvp scripts/xprop/xprop_tb.sv $(XPROP_NETLIST) $(CELL_MODELS) $(MACRO_MODELS)
	vvp -n $(VERIFY_BUILD)/xprop.vvp +settle_cycles=$(XPROP_SETTLE) | tee $(VERIFY_BUILD)/xprop.log
	grep -q '^XPROP PASS' $(VERIFY_BUILD)/xprop.log

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

xprop-rtl: $(CELL_MODELS)
	$(IVERILOG) -s xprop_tb -o $(VERIFY_BUILD)/xprop_rtl.vvp scripts/xprop/xprop_tb.sv $(RTL_FILES) $(CELL_MODELS) $(MACRO_MODELS)
	vvp -n $(VERIFY_BUILD)/xprop_rtl.vvp +settle_cycles=$(XPROP_SETTLE) | tee $(VERIFY_BUILD)/xprop_rtl.log
	grep -q '^XPROP PASS' $(VERIFY_BUILD)/xprop_rtl.log

# scan shift
# Without a final netlist the newest database after stitching is written out and used.
SCAN_RESULTS ?= $(FLOW_RESULTS)
SCAN_NETLIST ?= $(or $(wildcard $(SCAN_RESULTS)/6_final.v),$(firstword $(shell ls -t $(SCAN_RESULTS)/3_[345]_*.odb $(SCAN_RESULTS)/3_place.odb $(SCAN_RESULTS)/[45]_*.odb 2>/dev/null)))
SCAN_CHAINS ?= $(wildcard $(SCAN_RESULTS)/chains.tsv)
SCAN_VERILOG = $(if $(filter %.odb,$(SCAN_NETLIST)),$(VERIFY_BUILD)/scan_netlist.v,$(SCAN_NETLIST))
SCAN_ASYNC = $(VERIFY_BUILD)/scan_async.sv
SCAN_MODELS = $(SCAN_ASYNC) $(CELL_MODELS) $(MACRO_MODELS)

scan-shift: $(CELL_MODELS)
	@test -f "$(SCAN_NETLIST)" || { echo "SCAN FAIL: no stitched netlist under $(SCAN_RESULTS)"; exit 1; }
	@echo "scan-shift: $(SCAN_NETLIST)"
	$(if $(filter %.odb,$(SCAN_NETLIST)),SCAN_ODB=$(SCAN_NETLIST) SCAN_VERILOG=$(SCAN_VERILOG) openroad -no_splash -exit scripts/scan_shift/write_netlist.tcl)
	$(PYTHON) scripts/scan_shift/trace_chains.py $(SCAN_VERILOG) --out $(VERIFY_BUILD)/scan_chains.txt --async-pins $(SCAN_ASYNC) $(if $(SCAN_CHAINS),--expect $(SCAN_CHAINS))
	$(IVERILOG) -s scan_shift_tb -o $(VERIFY_BUILD)/scan_shift.vvp scripts/scan_shift/scan_shift_tb.sv $(SCAN_VERILOG) $(SCAN_MODELS)
	vvp -n $(VERIFY_BUILD)/scan_shift.vvp +chains=$(VERIFY_BUILD)/scan_chains.txt | tee $(VERIFY_BUILD)/scan_shift.log
	grep -q '^SCAN PASS' $(VERIFY_BUILD)/scan_shift.log

# The case ties the SI pin of one flop in chain 3 to 0 in a copy of the netlist. Run with the lengths traced from the good netlist, the shift simulation must fail on chain 3.
scan-shift-case: scan-shift
	$(PYTHON) scripts/scan_shift/break_chain.py $(SCAN_VERILOG) --chains $(SCAN_CHAINS) --chain 3 --out $(VERIFY_BUILD)/scan_broken.v
	$(IVERILOG) -s scan_shift_tb -o $(VERIFY_BUILD)/scan_broken.vvp scripts/scan_shift/scan_shift_tb.sv $(VERIFY_BUILD)/scan_broken.v $(SCAN_MODELS)
	! vvp -n $(VERIFY_BUILD)/scan_broken.vvp +chains=$(VERIFY_BUILD)/scan_chains.txt > $(VERIFY_BUILD)/scan_broken.log
	grep -q '^SCAN FAIL: chain 3,' $(VERIFY_BUILD)/scan_broken.log
	@echo "the shift simulation fails on a chain with one SI tied low, as it must"

# A metal revision can put a spare flop on a chain behind an AO22 scan multiplexer. The case feeds the element after that flop from the net ahead of the multiplexer, so the flop drops out of its chain, and both the trace and the shift simulation must fail on that chain. A netlist with no such flop cannot run the case, which then fails.
SCAN_LINK_CHAIN = $(if $(SCAN_CHAINS),$(shell awk -F'\t' '$$4 ~ /^DFF/ { print $$1; exit }' $(SCAN_CHAINS)))

scan-shift-link-case: scan-shift
	@test -n "$(SCAN_LINK_CHAIN)" || { echo "SCAN FAIL: no non-scan flop on a chain in $(or $(SCAN_CHAINS),a missing chains.tsv)"; exit 1; }
	$(PYTHON) scripts/scan_shift/break_chain.py $(SCAN_VERILOG) --chains $(SCAN_CHAINS) --chain $(SCAN_LINK_CHAIN) --bypass --out $(VERIFY_BUILD)/scan_bypass.v
	! $(PYTHON) scripts/scan_shift/trace_chains.py $(VERIFY_BUILD)/scan_bypass.v --out $(VERIFY_BUILD)/scan_bypass_chains.txt --expect $(SCAN_CHAINS) > $(VERIFY_BUILD)/scan_bypass_trace.log
	grep -q '^TRACE FAIL: chain $(SCAN_LINK_CHAIN):' $(VERIFY_BUILD)/scan_bypass_trace.log
	$(IVERILOG) -s scan_shift_tb -o $(VERIFY_BUILD)/scan_bypass.vvp scripts/scan_shift/scan_shift_tb.sv $(VERIFY_BUILD)/scan_bypass.v $(SCAN_MODELS)
	! vvp -n $(VERIFY_BUILD)/scan_bypass.vvp +chains=$(VERIFY_BUILD)/scan_chains.txt > $(VERIFY_BUILD)/scan_bypass.log
	grep -q '^SCAN FAIL: chain $(SCAN_LINK_CHAIN),' $(VERIFY_BUILD)/scan_bypass.log
	@echo "the trace and the shift simulation fail on chain $(SCAN_LINK_CHAIN) with its spare flop bypassed, as they must"

# The case ties RESETN of that flop low, so the trace must refuse it and the simulation must see the reset asserted.
scan-shift-reset-case: scan-shift
	@test -n "$(SCAN_LINK_CHAIN)" || { echo "SCAN FAIL: no non-scan flop on a chain in $(or $(SCAN_CHAINS),a missing chains.tsv)"; exit 1; }
	$(PYTHON) scripts/scan_shift/break_chain.py $(SCAN_VERILOG) --chains $(SCAN_CHAINS) --chain $(SCAN_LINK_CHAIN) --reset --out $(VERIFY_BUILD)/scan_reset.v
	! $(PYTHON) scripts/scan_shift/trace_chains.py $(VERIFY_BUILD)/scan_reset.v --out $(VERIFY_BUILD)/scan_reset_chains.txt --expect $(SCAN_CHAINS) > $(VERIFY_BUILD)/scan_reset_trace.log
	grep -q '^TRACE FAIL: chain $(SCAN_LINK_CHAIN): .*RESETN is not tied high' $(VERIFY_BUILD)/scan_reset_trace.log
	$(IVERILOG) -s scan_shift_tb -o $(VERIFY_BUILD)/scan_reset.vvp scripts/scan_shift/scan_shift_tb.sv $(VERIFY_BUILD)/scan_reset.v $(SCAN_MODELS)
	! vvp -n $(VERIFY_BUILD)/scan_reset.vvp +chains=$(VERIFY_BUILD)/scan_chains.txt > $(VERIFY_BUILD)/scan_reset.log
	grep -q '^SCAN FAIL: a set or reset pin of a chained flop' $(VERIFY_BUILD)/scan_reset.log
	@echo "the trace and the shift simulation fail with RESETN of the spare flop on chain $(SCAN_LINK_CHAIN) tied low, as they must"

# gated clocks while idle
# The testbench binds an edge counter into every cfr_clock_gate, which the sign-off bench may not do, so it runs here on the RTL. Each case holds one gate enable high in a patched copy of the RTL, and the test must fail and name that gate.
# The model is compiled at -O0, because the C++ compile takes far longer than the few microseconds simulated.
GATED_BUILD = $(VERIFY_BUILD)/gated_clocks
GATED_CELLS = $(VERIFY_BUILD)/cells/asap7_R.v
GATED_VERILATOR = verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module gated_clocks_tb -o gated_clocks -v $(GATED_CELLS) $(MACRO_MODELS) tb/gated_clocks_tb.sv
GATE_FAULTS = delay_lower transport

.PHONY: check-gated-clocks check-gated-clocks-case $(addprefix gate-fault-,$(GATE_FAULTS))

check-gated-clocks: $(GATED_CELLS)
	mkdir -p $(GATED_BUILD)/rtl
	$(GATED_VERILATOR) --Mdir $(GATED_BUILD)/rtl $(RTL_FILES) > $(GATED_BUILD)/rtl/build.log
	$(GATED_BUILD)/rtl/gated_clocks | tee $(GATED_BUILD)/rtl/run.log
	grep -q '^GATED CLOCKS PASS' $(GATED_BUILD)/rtl/run.log

check-gated-clocks-case: $(addprefix gate-fault-,$(GATE_FAULTS))

gate-fault-delay_lower: FAULT_GATE = u_ram_delay.u_lower_gate
gate-fault-transport: FAULT_GATE = u_gain_align.u_transport_gate

$(addprefix gate-fault-,$(GATE_FAULTS)): gate-fault-%: $(GATED_CELLS)
	rm -rf $(GATED_BUILD)/$*
	mkdir -p $(GATED_BUILD)/$*
	cp --parents $(RTL_FILES) $(GATED_BUILD)/$*/
	patch -p1 -d $(GATED_BUILD)/$* < tests/cases/gate_fault_$*.patch
	$(GATED_VERILATOR) --Mdir $(GATED_BUILD)/$*/obj $(addprefix $(GATED_BUILD)/$*/,$(RTL_FILES)) > $(GATED_BUILD)/$*/build.log
	! $(GATED_BUILD)/$*/obj/gated_clocks > $(GATED_BUILD)/$*/run.log
	grep '^GATED CLOCKS FAIL: .*\.$(FAULT_GATE) [0-9]* edges while idle' $(GATED_BUILD)/$*/run.log
	@echo "the gated-clock test fails on tests/cases/gate_fault_$*.patch and names $(FAULT_GATE), as it must"
