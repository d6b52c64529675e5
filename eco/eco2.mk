# release 1.3.1: the black-level pass-through as a metal-only change on release 1.3. A copy of the project
# with the patches of release 1.2 and then those of the change is synthesized by the same script; the
# change goes onto the final database of release 1.3 by rewiring spare cells only, its nets are routed
# alone with every other net held, and the copy's own checks and views run on the result.
ECO2_TREE = build/eco2/tree
ECO2_OUT = $(ECO2_TREE)/build
ECO2_SYNTH = $(ECO2_OUT)/synth
ECO2_PATCHES = $(GRADE_PATCHES) eco/03_black_level.patch eco/04_black_level_bench.patch
ECO2_INPUTS = $(shell find $(GRADE_COPIED) -type f 2>/dev/null | sort)
ECO2_MAKE = $(MAKE) --no-print-directory -C $(ECO2_TREE) $(SPARE_VARS) -o build/final.odb -o build/final.def \
	-o build/final.v -o build/final.spef -o build/placed.def -o build/floorplan.def
ECO2_TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef

.PHONY: eco2-tree eco2-design eco2-synth eco2 eco2-gds eco2-views eco2-views-check eco2-views-commit eco2-image \
	eco2-reports eco2-checks eco2-equivalence eco2-compare eco2-bench-black eco2-bench-case eco2-masks
eco2-tree: build/eco2/tree.done
eco2-design: build/eco2/design.json

build/stamps/eco2_tree.sha: $(ECO2_INPUTS) $(ECO2_PATCHES) eco/eco2.mk FORCE
	$(call stamp,eco2)

build/eco2/tree.done: build/stamps/eco2_tree.sha
	mkdir -p $(ECO2_TREE)
	cd $(ECO2_TREE) && rm -rf $(GRADE_COPIED)
	cp -r $(GRADE_COPIED) $(ECO2_TREE)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

build/eco2/design.json: build/eco2/tree.done flow/eco_design.py
	python3 flow/eco_design.py $(ECO2_TREE)/design.json $(ECO2_TREE) $@

eco2-synth: build/eco2/tree.done
	$(MAKE) --no-print-directory -C $(ECO2_TREE) $(SPARE_VARS) synth
$(ECO2_SYNTH)/shale_blc.v: eco2-synth

# the registers whose next state differs between the synthesized netlist of release 1.3 and the
# patched RTL, from the diagnosis of a proof that must end NOT-EQUIVALENT
ECO2_CHANGED_JOB = -e 's/^budget_wall_s: .*/budget_wall_s: 300/'
build/stamps/eco2_changed.sha: $(SPARE_OUT)/synth/shale_blc.v $(ECO2_SYNTH)/shale_blc.v tools/eqcheck.yaml \
		tools/drop_port.py tools/eqcheck_changed.py FORCE
	$(call stamp,$(EQUIV_VERSION) $(ECO2_CHANGED_JOB))

# the change shows at the ports only once a measured grid meets a dark pixel, which the search from reset
# does not reach, so the proof has a budget of five minutes and its diagnosis is taken without a trace
build/eco2/changed.txt: build/stamps/eco2_changed.sha
	$(call rtl_proof,$(realpath build)/eco2/changed,$(SPARE_OUT)/synth/shale_blc.v,$(SPARE_OUT)/synth/stages,$(ECO2_SYNTH),$(ECO2_CHANGED_JOB))
	@status=$$(cat build/eco2/changed/status); test "$$status" = 1 -o "$$status" = 2 \
		|| { echo "eco2: the proof ended with $$status, neither NOT-EQUIVALENT nor undecided"; exit 1; }
	python3 tools/eqcheck_changed.py build/eco2/changed/report.json --unreached > $@.new
	mv $@.new $@
	cat $@

# the spares rewired on the final database of release 1.3, the nets whose pins changed unrouted
ECO2_ENV = ECO_SDC=$(SPARE_TREE)/constraints/func.sdc
build/stamps/eco2_rewire.sha: $(SPARE_OUT)/final.odb $(SPARE_OUT)/final.spef build/eco2/changed.txt $(FLOW_SETUP) \
		$(SPARE_TREE)/constraints/func.sdc flow/eco_common.tcl flow/eco2.tcl FORCE
	$(call stamp,$(PNR_VERSION))

build/eco2/rewire.def build/eco2/nets.txt &: build/stamps/eco2_rewire.sha
	mkdir -p build/logs
	ln -sfn $(abspath $(SPARE_OUT)/final.odb) build/eco2/base.odb
	$(ECO2_ENV) ECO_BASE_SPEF=$(SPARE_OUT)/final.spef $(PNR) -log build/logs/eco2_rewire.log flow/eco2.tcl > /dev/null 2>&1 \
		|| { tail -30 build/logs/eco2_rewire.log; exit 1; }
	@grep '^eco2:' build/logs/eco2_rewire.log

# those nets routed alone, every other net held as special wiring, and spliced into the rewired layout;
# the database is read from a copy with the supply pins last, where release 1.3's database has them, so
# that the abstract lists its pins in the same order
build/stamps/eco2_route.sha: build/eco2/rewire.def build/eco2/nets.txt flow/eco_route.tcl FORCE
	$(call stamp,$(PNR_VERSION))

build/eco2/routed.def: build/stamps/eco2_route.sha
	ECO_DEF=build/eco2/rewire.def ECO_NETS=build/eco2/nets.txt ECO_ROUTED_DEF=$@.new ECO_SHAPE_LOG=build/eco2/route_shapes.txt \
		$(PNR) -log build/logs/eco2_route.log flow/eco_route.tcl > /dev/null 2>&1 || { tail -30 build/logs/eco2_route.log; exit 1; }
	@grep '^eco_route:' build/logs/eco2_route.log
	mv $@.new $@

build/stamps/eco2_finish.sha: build/eco2/routed.def build/eco2/rewire.def build/eco2/nets.txt flow/def_splice.py \
		$(FLOW_SETUP) $(SPARE_TREE)/constraints/func.sdc flow/eco2_finish.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(ECO2_OUT)/final.odb $(ECO2_OUT)/final.def $(ECO2_OUT)/final.v $(ECO2_OUT)/final.spef &: build/stamps/eco2_finish.sha
	mkdir -p $(ECO2_OUT)/logs
	python3 flow/def_splice.py build/eco2/rewire.def build/eco2/routed.def build/eco2/nets.txt $(ECO2_OUT)/final.def \
		--lef $(ECO2_TECH_LEF) > build/eco2/splice.txt; status=$$?; cat build/eco2/splice.txt; exit $$status
	awk '/^PINS / { pins = 1 } pins && /^    - / { special = / \+ SPECIAL / } pins && /^END PINS/ { printf "%s", held; pins = 0 } \
		pins && special { held = held $$0 "\n"; next } { print }' $(ECO2_OUT)/final.def > build/eco2/database.def
	$(ECO2_ENV) ECO_OUT=$(ECO2_OUT) ECO_DEF=build/eco2/database.def ECO_CHANGED=build/eco2/changed.txt $(PNR) -log build/logs/eco2_finish.log \
		flow/eco2_finish.tcl > /dev/null 2>&1 || { tail -30 build/logs/eco2_finish.log; exit 1; }
	@grep '^eco2_finish:' build/logs/eco2_finish.log
	cp $(SPARE_OUT)/floorplan.def $(ECO2_OUT)/floorplan.def
	cp $(ECO2_OUT)/final.def $(ECO2_OUT)/placed.def

eco2: build/eco2/tree.done $(ECO2_OUT)/final.odb

# every net but the changed ones has the wiring of release 1.3, shape for shape
eco2-compare: def-compare-case eco2
	python3 flow/def_compare.py $(SPARE_OUT)/final.def $(ECO2_OUT)/final.def --expect build/eco2/nets.txt \
		> build/eco2/compare.txt; status=$$?; cat build/eco2/compare.txt; exit $$status

# a net outside the list moved from M8 to M7, which must fail, and an added net that the list names, which
# must pass although the net count differs
DEF_CASES = tests/cases/def_compare
.PHONY: def-compare-case
def-compare-case:
	$(call expect_failure,build/cases/def_compare/moved.log,python3 flow/def_compare.py $(DEF_CASES)/base.def \
		$(DEF_CASES)/moved_m7.def --expect $(DEF_CASES)/expected_n1.txt,1 nets differ. 1 of them unexpected)
	python3 flow/def_compare.py $(DEF_CASES)/base.def $(DEF_CASES)/added.def --expect $(DEF_CASES)/added_nets.txt

# the copy's GDS rule takes the database as built, so its GDS is removed first
eco2-gds: $(ECO2_OUT)/final.gds
$(ECO2_OUT)/final.gds: $(ECO2_OUT)/final.odb flow/merge_gds.py
	rm -f $@
	$(ECO2_MAKE) build/final.gds

eco2-views: $(ECO2_OUT)/final.gds
	$(ECO2_MAKE) views views-shift

# the abstract must be release 1.3's, byte for byte, then the models against the block and the parent
# routing trial on the abstract
eco2-views-check: eco2-views
	cmp views/1.3/shale_blc.lef $(ECO2_OUT)/views/shale_blc.lef
	$(ECO2_MAKE) views-check views-shift-check parent-route

.PHONY: eco2-views-commit
eco2-views-commit: eco2-views
	@mkdir -p views/1.3.1
	cp $(addprefix $(ECO2_OUT)/views/,$(GRADE_VIEWS)) views/1.3.1/

# the change drawn over release 1.3's layout around it
eco2-image: runs/layout_1.3.1.png
runs/layout_1.3.1.png: $(SPARE_OUT)/final.gds $(ECO2_OUT)/final.gds flow/change_image.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/change_image.py --layers $(PLATFORM)/KLayout/asap7.lyp \
		$(SPARE_OUT)/final.gds $(ECO2_OUT)/final.gds $@ > build/eco2/masks.txt; status=$$?; cat build/eco2/masks.txt; \
		exit $$status

eco2-reports: eco2
	$(ECO2_MAKE) build/reports/paths.txt

# the final netlist against the patched RTL; the spare flops have no reader in functional mode
build/stamps/eco2_equivalence.sha: $(ECO2_OUT)/final.v $(ECO2_SYNTH)/shale_blc.v tools/eqcheck.yaml tools/drop_port.py FORCE
	$(call stamp,$(EQUIV_VERSION))

eco2-equivalence: build/eco2/equivalence/pass
build/eco2/equivalence/pass: build/stamps/eco2_equivalence.sha
	$(call rtl_proof,$(realpath build)/eco2/equivalence,$(ECO2_OUT)/final.v,$(ECO2_SYNTH)/stages,$(ECO2_SYNTH))
	@test "$$(cat build/eco2/equivalence/status)" = 0 || { echo "eco2: the final netlist is not proved equal to the patched RTL"; exit 1; }
	touch $@

ECO2_JOBS ?= 3
eco2-checks: $(ECO2_OUT)/final.gds
	$(ECO2_MAKE) -k -j $(ECO2_JOBS) SIM_THREADS=$(CHECK_THREADS) CHECK_STAGE=final $(OWN_CHECKS) check-latency

# the black-level run on the release tree, and on a case with the RTL of release 1.2 under the patched
# bench and model, which must fail
ECO2_BENCH_CASE = build/eco2/bench_case
ECO2_BLACK_RUN = $(RTL_SIM) $(BENCH_SOURCES) $(SIM_TOP) shale_blc_tb +test=black_level +period_ns=0.820
eco2-bench-black: build/eco2/tree.done
	$(call simulate,build/eco2/bench/black.log,(cd $(ECO2_TREE) && $(ECO2_BLACK_RUN)),BENCH)

build/eco2/bench_case.done: build/stamps/eco2_tree.sha
	rm -rf $(ECO2_BENCH_CASE) && mkdir -p $(ECO2_BENCH_CASE)
	cp -r $(GRADE_COPIED) $(ECO2_BENCH_CASE)/
	for patch in $(filter-out eco/03_black_level.patch,$(ECO2_PATCHES)); do \
		patch -d $(ECO2_BENCH_CASE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco2-bench-case: build/eco2/bench_case.done
	$(call expect_failure,build/eco2/bench/case.log,(cd $(ECO2_BENCH_CASE) && $(ECO2_BLACK_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame)

# the merged masks of 1.3.1 against 1.3's: the first metal, the two top ones and the vias between them
# must not differ, and once with a square planted on M1, which must fail
ECO2_FROZEN_MASKS = M1 M8 M9 V8
eco2-masks: $(ECO2_OUT)/final.gds $(SPARE_OUT)/final.gds flow/mask_compare.py
	@mkdir -p build/eco2/reports
	$(PYTHON_EXE) flow/mask_compare.py $(SPARE_OUT)/final.gds $(ECO2_OUT)/final.gds --frozen $(ECO2_FROZEN_MASKS) \
		> build/eco2/reports/masks.txt; status=$$?; cat build/eco2/reports/masks.txt; exit $$status
	$(call expect_failure,build/eco2/cases/masks_planted.log,$(PYTHON_EXE) flow/mask_compare.py $(SPARE_OUT)/final.gds \
		$(ECO2_OUT)/final.gds --frozen $(ECO2_FROZEN_MASKS) --plant M1,FAIL frozen masks differ: M1)
