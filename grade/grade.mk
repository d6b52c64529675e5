# release 1.2: the speed grade of release 1.1 at a clk period of 820 ps. A copy of the project with
# the patches of eco/ and then of grade/ is built in its own folder from synthesis to GDS, with a
# low-Vt swap under a budget of cells by unit; its sign-off, views and own checks run in the copy.
GRADE_TREE = build/grade/tree
GRADE_OUT = $(GRADE_TREE)/build
GRADE_PATCHES = $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_COPIED = Makefile design.json rtl model tb constraints checks flow tools tests eco grade spare order cover
GRADE_INPUTS = $(shell find $(GRADE_COPIED) -type f 2>/dev/null | sort)
GRADE_PINS = build/grade/pins_1.1.tcl
GRADE_PORT_HOLD = build/grade/port_hold_1.1.txt
GRADE_VARS = SWAP_VT=SLVT SWAP_VT_BUDGET=grade/slvt_budget.txt BENCH_ARGS=+period_ns=0.820 \
	FLOORPLAN_FROM=$(abspath $(GRADE_PINS)) CLOCK_TRUNK_TARGET_PS=231.6 SETUP_MARGIN_PS=25 SWAP_VT_MARGIN_PS=10 \
	PORT_HOLD_FROM=$(abspath $(GRADE_PORT_HOLD))
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE_TREE) $(GRADE_VARS)

.PHONY: grade-tree grade-design grade-synth grade grade-views grade-views-check grade-image grade-reports \
	grade-checks grade-equivalence grade-survey grade-latency grade-early
grade-tree: build/grade/tree.done
grade-design: build/grade/design.json

build/stamps/grade_tree.sha: $(GRADE_INPUTS) $(GRADE_PATCHES) FORCE
	$(call stamp,grade)

build/grade/tree.done: build/stamps/grade_tree.sha
	mkdir -p $(GRADE_TREE)
	cd $(GRADE_TREE) && rm -rf $(GRADE_COPIED)
	cp -r $(GRADE_COPIED) $(GRADE_TREE)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the copy's design description for its sign-off, with the sources named from the project's root
build/grade/design.json: build/grade/tree.done flow/eco_design.py
	python3 flow/eco_design.py $(GRADE_TREE)/design.json $(GRADE_TREE) $@

# synthesis and layout in the copy, each stage redone only on a change of its inputs' content
grade-synth: build/grade/tree.done
	$(GRADE_MAKE) synth
grade: build/grade/tree.done $(GRADE_PINS) $(GRADE_PORT_HOLD)
	$(GRADE_MAKE) build/final.gds
$(GRADE_OUT)/final.gds: grade

# the die and signal pins of release 1.1, which the grade keeps
$(GRADE_PINS): $(ECO_OUT)/final.def flow/def_pins.py
	@mkdir -p $(dir $@)
	python3 flow/def_pins.py $< $@

# the hold slack at FF of each data port of release 1.1, which the grade keeps
$(GRADE_PORT_HOLD): $(ECO_OUT)/final.odb $(ECO_OUT)/final.spef build/eco1/tree.done flow/port_hold.tcl
	@mkdir -p $(dir $@)
	cd $(ECO_TREE) && PORT_HOLD_OUT=$(abspath $@).new $(PNR) -log $(abspath $(dir $@))/port_hold.log \
		$(abspath flow/port_hold.tcl) > /dev/null 2>&1 || { tail -20 $(abspath $(dir $@))/port_hold.log; exit 1; }
	grep '^port_hold' $(dir $@)port_hold.log
	mv $@.new $@

# the synthesized netlist before any layout, for the sign-off's early run
grade-early: grade-synth build/grade/design.json
	signoff run signoff/shale_blc_1220.toml --early $(GRADE_OUT)/synth/shale_blc.v -j 8 --out build/grade/early

grade-views: grade
	$(GRADE_MAKE) views views-shift

# the abstract must be release 1.1's, byte for byte, since the parent takes either release; then the
# models against the block, and the parent routing trial on the abstract
grade-views-check: grade-views
	cmp views/1.1/shale_blc.lef $(GRADE_OUT)/views/shale_blc.lef
	$(GRADE_MAKE) views-check views-shift-check parent-route
	$(MAKE) --no-print-directory grade-arcs

# the port arcs of the grade's models against release 1.1's at each corner, and once against a
# model without pins, which must fail
.PHONY: grade-arcs
grade-arcs: grade-views
	$(call expect_failure,build/grade/cases/lib_no_pins.log,python3 flow/lib_compare.py views/1.1/shale_blc_ff.lib tests/cases/lib_no_pins.lib,no pin with a timing arc)
	@mkdir -p build/grade/reports
	for corner in ss tt ff; do \
		echo "$$corner:"; python3 flow/lib_compare.py views/1.1/shale_blc_$$corner.lib $(GRADE_OUT)/views/shale_blc_$$corner.lib || exit 1; \
	done > build/grade/reports/arcs.txt
	cat build/grade/reports/arcs.txt

# the views that are committed under views/1.2 and compared by the sign-off's rebuilt check
GRADE_VIEWS = shale_blc.lef $(foreach corner,ss tt ff shift_ss shift_ff,shale_blc_$(corner).lib)
.PHONY: grade-views-commit
grade-views-commit: grade-views
	@mkdir -p views/1.2
	cp $(addprefix $(GRADE_OUT)/views/,$(GRADE_VIEWS)) views/1.2/

grade-image: runs/layout_1.2.png
runs/layout_1.2.png: $(GRADE_OUT)/final.gds flow/layout_image.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_image.py --layers $(PLATFORM)/KLayout/asap7.lyp $< $@

# cell counts and worst paths of the grade, and the low-Vt cells that each layout stage spent by unit
grade-reports: grade
	$(GRADE_MAKE) reports
	grep -h '^vt_swap: .* of a budget' $(GRADE_OUT)/logs/placed.log $(GRADE_OUT)/logs/cts.log $(GRADE_OUT)/logs/eco.log

# the proof of the placed netlist against the copy's own patched RTL
grade-equivalence: grade
	$(GRADE_MAKE) equivalence

# mean clock arrival at the registers at SS, TT and FF against release 1.1's
grade-latency: grade
	$(GRADE_MAKE) check-latency

GRADE_JOBS ?= 3
grade-checks: grade
	$(GRADE_MAKE) -k -j $(GRADE_JOBS) SIM_THREADS=$(CHECK_THREADS) CHECK_STAGE=final $(OWN_CHECKS) check-latency

# the routed database of release 1.1 timed at 820 ps: failing setup paths by unit, and the cells that
# a low-Vt swap alone takes by unit, under the grade's budget
GRADE_SURVEY = build/grade/survey
grade-survey: $(GRADE_SURVEY)/units.txt
$(GRADE_SURVEY)/units.txt: $(ECO_OUT)/final.odb $(ECO_OUT)/final.spef build/eco1/tree.done build/grade/tree.done flow/grade_survey.tcl \
		flow/grade_survey.py flow/vt_swap.tcl grade/slvt_budget.txt
	mkdir -p $(GRADE_SURVEY)
	cd $(ECO_TREE) && SURVEY_SDC=$(abspath $(GRADE_TREE))/constraints/func.sdc SURVEY_OUT=$(abspath $(GRADE_SURVEY)) \
		SWAP_VT=SLVT SWAP_VT_BUDGET=$(abspath grade/slvt_budget.txt) SWAP_VT_MARGIN_PS= \
		$(PNR) -log $(abspath $(GRADE_SURVEY))/survey.log $(abspath flow/grade_survey.tcl) > /dev/null 2>&1 \
		|| { tail -20 $(abspath $(GRADE_SURVEY))/survey.log; exit 1; }
	python3 flow/grade_survey.py $(GRADE_SURVEY)/failing.json > $@.new
	grep -E '^(worst slack|tns|vt_swap)' $(GRADE_SURVEY)/survey.log >> $@.new
	mv $@.new $@
	cat $@
