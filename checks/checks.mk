CHECK_STAGE ?= placed
CHECK_NETLIST = build/$(CHECK_STAGE).v
CHECK_DATABASE = build/$(CHECK_STAGE).odb
CHECK_SPEF = $(wildcard build/$(CHECK_STAGE).spef)
CHECK_DIR = build/checks
SIM_THREADS ?= 4
CHECK_PYTHON = python3 -B
# the harnesses take the build's top module and reset panel width; the cases keep their own
PANEL_WIDTH ?= 1440
HARNESS_DEFINES = $(SIM_DEFINE)DESIGN_TOP=$(DESIGN_TOP) $(SIM_DEFINE)PANEL_WIDTH=$(PANEL_WIDTH)

RTL_MODELS = $(wildcard tb/macros/*.v)
MEMORY_MODELS = $(wildcard tb/macros/fake*.v)
KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

.PHONY: reset-x scan-shift gated-share slvt-share power-ratios
.PHONY: reset-x-case scan-shift-case gated-share-case slvt-share-case power-ratios-case

# the kit's cell models carry RVT names, so each flavour in use gets a renamed copy
$(CHECK_DIR)/stamps/cells.sha: $(KIT_MODELS) FORCE
	$(call stamp,$(VT_LIST) $(SWAP_VT))

$(CHECK_DIR)/cells.f: $(CHECK_DIR)/stamps/cells.sha
	rm -rf $(CHECK_DIR)/cells && mkdir -p $(CHECK_DIR)/cells
	for suffix in $(patsubst %VT,%,$(VT_LIST) $(SWAP_VT)); do \
		for model in $(KIT_MODELS); do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" $$model > $(CHECK_DIR)/cells/$${suffix}_$$(basename $$model); \
		done; \
	done
	ls $(CHECK_DIR)/cells/*.v > $@

# a run passes on a clean exit with the pass line of its harness or bench
define simulate
	mkdir -p $(dir $(1))
	$(2) > $(1) 2>&1 || { grep -v warning $(1) | tail -20; exit 1; }
	@grep -q '^$(3) PASS' $(1) || { grep -v warning $(1) | tail -20; exit 1; }
endef

# a bad case must fail, and for the reason given
define expect_failure
	mkdir -p $(dir $(1))
	@if $(2) > $(1) 2>&1; then echo "$(1): a bad case passed"; exit 1; fi
	@line=$$(grep -m 1 -E '$(3)' $(1)) || { echo "$(1): failed, but not with '$(3)'"; exit 1; }; \
		echo "bad case failed as it should: $$line"
endef

# four-state reset, RTL and netlist
reset-x: reset-x-case $(CHECK_NETLIST) $(CHECK_DIR)/cells.f
	$(call simulate,$(CHECK_DIR)/reset_x/rtl.log,$(RTL_SIM) $(HARNESS_DEFINES) checks/reset_x_harness.sv $(SIM_TOP) reset_x_harness,RESET-X)
	$(call simulate,$(CHECK_DIR)/reset_x/netlist.log,$(GATE_SIM) $(HARNESS_DEFINES) $(CHECK_NETLIST) checks/reset_x_harness.sv $(SIM_TOP) reset_x_harness,RESET-X)
	@grep '^reset-x:' $(CHECK_DIR)/reset_x/rtl.log $(CHECK_DIR)/reset_x/netlist.log

reset-x-case: $(CHECK_DIR)/cells.f
	$(call expect_failure,$(CHECK_DIR)/cases/reset_x.log,$(GATE_SIM) tests/cases/reset_x_unreset.v checks/reset_x_harness.sv $(SIM_TOP) reset_x_harness,s_axis_tready is unknown)

# scan shift through the chains as traced in the netlist
scan-shift: scan-shift-case $(CHECK_NETLIST) $(CHECK_DIR)/cells.f
	mkdir -p $(CHECK_DIR)/scan
	$(CHECK_PYTHON) checks/scan_chains.py $(CHECK_NETLIST) $(CHECK_DIR)/scan/chains.mem
	$(call simulate,$(CHECK_DIR)/scan/shift.log,$(GATE_SIM) $(HARNESS_DEFINES) $(CHECK_NETLIST) checks/scan_shift_harness.sv $(SIM_TOP) scan_shift_harness +chains=$(CHECK_DIR)/scan/chains.mem,SCAN-SHIFT)
	@grep -h '^scan-shift:' $(CHECK_DIR)/scan/shift.log

# one chain without its lockup latch, and one two flops longer than the rest
scan-shift-case: $(CHECK_DIR)/cells.f
	$(call expect_failure,$(CHECK_DIR)/cases/scan_chains.log,$(CHECK_PYTHON) checks/scan_chains.py tests/cases/scan_broken.v $(CHECK_DIR)/cases/chains.mem,differ by more than one)
	$(call expect_failure,$(CHECK_DIR)/cases/scan_shift.log,$(GATE_SIM) tests/cases/scan_broken.v checks/scan_shift_harness.sv $(SIM_TOP) scan_shift_harness +chains=$(CHECK_DIR)/cases/chains.mem,^chain 5: .* [1-9][0-9]* wrong)

# shares of gated flops and of SLVT cells
gated-share: gated-share-case $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/gated_share.py $(CHECK_NETLIST)

gated-share-case:
	$(call expect_failure,$(CHECK_DIR)/cases/gated_share.log,$(CHECK_PYTHON) checks/gated_share.py tests/cases/gated_share_low.v,gated share: .* FAIL)

slvt-share: slvt-share-case $(CHECK_NETLIST)
	$(CHECK_PYTHON) checks/slvt_share.py $(CHECK_NETLIST)

slvt-share-case:
	$(call expect_failure,$(CHECK_DIR)/cases/slvt_share.log,$(CHECK_PYTHON) checks/slvt_share.py tests/cases/slvt_share_high.v,slvt share: .* FAIL)

# power ratios of the three runs, each window measured on the RTL and then dumped from the netlist
POWER_RUNS = workload half_load idle
# plusargs of every bench run, such as another clock period
BENCH_ARGS ?=
POWER_DIR = $(CHECK_DIR)/power/$(CHECK_STAGE)
POWER_PARASITICS = $(if $(CHECK_SPEF),extracted ($(CHECK_SPEF)),estimated from placement)
BENCH_SOURCES = model/shale_blc_model.v tb/shale_blc_tb.sv
.PRECIOUS: $(POWER_DIR)/%.window

power-ratios: power-ratios-case $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).json)
	$(CHECK_PYTHON) checks/power_ratios.py $(POWER_DIR) $(CHECK_NETLIST) "$(POWER_PARASITICS)" build/power/ratios.txt

# the committed report, from the final layout of a sign-off run
.PHONY: power-report
power-report: power-ratios
	cp build/power/ratios.txt runs/power_ratios.txt

power-ratios-case:
	$(call expect_failure,$(CHECK_DIR)/cases/power_ratios.log,$(CHECK_PYTHON) checks/power_ratios.py tests/cases/power_idle_high tests/cases/power_idle_high none $(CHECK_DIR)/cases/ratios.txt,idle at .* exceeds)

$(POWER_DIR)/%.window: $(RTL_SOURCES) $(RTL_INCLUDES) $(RTL_MODELS) $(BENCH_SOURCES)
	$(call simulate,$(POWER_DIR)/$*.rtl.log,$(RTL_SIM) $(BENCH_SOURCES) $(SIM_TOP) shale_blc_tb +test=$* $(BENCH_ARGS),BENCH)
	awk '/^FIGURE activity_start_ns/ { start = $$3 } /^FIGURE activity_end_ns/ { end = $$3 } \
		END { if (start == "" || end == "") exit 1; print start, end }' $(POWER_DIR)/$*.rtl.log > $@

# the netlist run must print the window that the RTL run printed
$(POWER_DIR)/%.json: $(POWER_DIR)/%.window $(CHECK_NETLIST) $(CHECK_DATABASE) $(CHECK_SPEF) $(BENCH_SOURCES) \
		$(CHECK_DIR)/cells.f checks/power_harness.sv checks/vcd_pins.py checks/netlist.py checks/power.tcl constraints/func.sdc
	read start end < $<; \
	$(GATE_SIM) $(SIM_INCLUDE)rtl $(CHECK_NETLIST) $(BENCH_SOURCES) checks/power_harness.sv $(SIM_TOP) power_harness \
		+test=$* $(BENCH_ARGS) +activity_start_ns=$$start +activity_end_ns=$$end +dump=$(POWER_DIR)/$*.vcd > $(POWER_DIR)/$*.netlist.log 2>&1 \
		|| { grep -v warning $(POWER_DIR)/$*.netlist.log | tail -20; exit 1; }
	grep -q '^BENCH PASS' $(POWER_DIR)/$*.netlist.log || { echo "$*: the netlist run failed"; exit 1; }
	grep '^FIGURE activity' $(POWER_DIR)/$*.rtl.log > $(POWER_DIR)/$*.figures
	grep '^FIGURE activity' $(POWER_DIR)/$*.netlist.log | cmp -s - $(POWER_DIR)/$*.figures \
		|| { echo "$*: the netlist run moved the activity window"; exit 1; }
	$(CHECK_PYTHON) checks/vcd_pins.py $(CHECK_NETLIST) $(POWER_DIR)/$*.vcd $$(awk '{ printf "%d", $$2 * 1000 + 0.5 }' $<) $(POWER_DIR)/$*.pins.vcd
	rm -f $(POWER_DIR)/$*.vcd
	POWER_DATABASE=$(CHECK_DATABASE) POWER_SPEF="$(CHECK_SPEF)" POWER_DUMP=$(POWER_DIR)/$*.pins.vcd POWER_REPORT=$@.new \
		$(PNR) checks/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 || { tail -20 $(POWER_DIR)/$*.power.log; exit 1; }
	rm -f $(POWER_DIR)/$*.pins.vcd
	mv $@.new $@
