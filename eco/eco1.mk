# release 1.1: the patches of eco/ applied to a copy of the project. The patched RTL is synthesized
# there by the same script, the cone edits go onto the final database of release 1.0, and the copy's
# own checks and views then run on the ECO database in the copy's build folder.
ECO_TREE = build/eco1/tree
ECO_OUT = $(ECO_TREE)/build
ECO_PATCHES = eco/01_luma_weights.patch eco/02_luma_weights_bench.patch
ECO_COPIED = Makefile design.json rtl model tb constraints checks flow tools tests eco grade spare order cover
ECO_INPUTS = $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)

# make in the copy, with the ECO database taken as built
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) -o build/final.odb -o build/final.def -o build/final.v \
	-o build/final.spef -o build/placed.def -o build/floorplan.def
ECO_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(foreach sram,fakeram7_256x32 fakeregfile_64x64 fakeram_256x64,$(PLATFORM)/lef/$(sram).lef)

.PHONY: eco1-tree eco1-design eco1-synth eco1 eco1-gds eco1-views eco1-views-check eco1-image eco1-reports eco1-cells-check \
	eco1-checks eco1-except eco1-except-check
eco1-tree: build/eco1/tree.done
eco1-design: build/eco1/design.json

build/stamps/eco1_tree.sha: $(ECO_INPUTS) $(ECO_PATCHES) eco/eco1.mk FORCE
	$(call stamp,eco1)

build/eco1/tree.done: build/stamps/eco1_tree.sha
	mkdir -p $(ECO_TREE)
	cd $(ECO_TREE) && rm -rf $(ECO_COPIED)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# the copy's design description for its sign-off, with the sources named from the project's root
build/eco1/design.json: build/eco1/tree.done flow/eco_design.py
	python3 flow/eco_design.py $(ECO_TREE)/design.json $(ECO_TREE) $@

# the copy's synthesis stage redoes only on a change of its inputs' content
eco1-synth: build/eco1/tree.done
	$(MAKE) --no-print-directory -C $(ECO_TREE) synth
$(ECO_OUT)/synth/shale_blc.v: eco1-synth

# the fan-in cones of the registers that the equivalence checker finds changed, as layout edits
build/stamps/eco1_cone.sha: build/synth/shale_blc.v $(ECO_OUT)/synth/shale_blc.v build/final.v build/eco1/changed.txt \
		flow/eco_cone.py FORCE
	$(call stamp,eco1)

build/eco1/cone.tcl build/eco1/cone.json &: build/stamps/eco1_cone.sha
	python3 flow/eco_cone.py --old build/synth/shale_blc.v --new $(ECO_OUT)/synth/shale_blc.v --routed build/final.v \
		--changed build/eco1/changed.txt $(addprefix --lef ,$(ECO_LEFS)) \
		--tcl build/eco1/cone.tcl --summary build/eco1/cone.json

# the cone on the routed database, a repair for any negative slack, and the final views
build/stamps/eco1_layout.sha: build/final.odb build/final.spef build/eco1/cone.tcl $(FLOW_SETUP) constraints/shift.sdc \
		flow/eco_common.tcl flow/eco1.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/eco1_repair.sha: build/eco1/cone.odb $(FLOW_SETUP) constraints/shift.sdc flow/eco_common.tcl \
		flow/eco1_repair.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/eco1_finish.sha: build/eco1/repair.odb $(FLOW_SETUP) flow/eco1_finish.tcl FORCE
	$(call stamp,$(PNR_VERSION))

build/eco1/cone.odb: build/stamps/eco1_layout.sha
	mkdir -p build/logs
	$(PNR) -log build/logs/eco1_cone.log flow/eco1.tcl > /dev/null 2>&1 || { tail -30 build/logs/eco1_cone.log; exit 1; }
	@grep '^eco1:' build/logs/eco1_cone.log
build/eco1/repair.odb: build/stamps/eco1_repair.sha
	$(PNR) -log build/logs/eco1_repair.log flow/eco1_repair.tcl > /dev/null 2>&1 || { tail -30 build/logs/eco1_repair.log; exit 1; }
	@grep '^eco1_repair:' build/logs/eco1_repair.log
$(ECO_OUT)/final.odb $(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/final.spef &: build/stamps/eco1_finish.sha
	$(PNR) -log build/logs/eco1_finish.log flow/eco1_finish.tcl > /dev/null 2>&1 || { tail -30 build/logs/eco1_finish.log; exit 1; }
	mkdir -p $(ECO_OUT)/logs
	cp build/floorplan.def $(ECO_OUT)/floorplan.def
	cp $(ECO_OUT)/final.def $(ECO_OUT)/placed.def

eco1: $(ECO_OUT)/final.odb

# the copy's GDS rule takes the database as built, so its GDS is removed first
eco1-gds: $(ECO_OUT)/final.gds
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb flow/merge_gds.py
	rm -f $@
	$(ECO_MAKE) build/final.gds

eco1-views: $(ECO_OUT)/final.gds
	$(ECO_MAKE) views views-shift

# the hand-off views of release 1.1 against the block, and the parent routing trial on its abstract
eco1-views-check: eco1-views
	$(ECO_MAKE) views-check views-shift-check parent-route

# the layout picture of release 1.1 beside that of 1.0
eco1-image: runs/layout_1.1.png
runs/layout_1.1.png: $(ECO_OUT)/final.gds flow/layout_image.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_image.py --layers $(PLATFORM)/KLayout/asap7.lyp $< $@

# cells of 1.0 and 1.1 matched by instance name, and the worst paths of the ECO database; the copy's
# own cell breakdown is not run, because the patched synthesis names its gates afresh
eco1-reports: eco1-cells-check build/eco1/reports/cells.txt $(ECO_OUT)/final.odb
	$(ECO_MAKE) build/reports/paths.txt

build/eco1/reports/cells.txt: build/final.v $(ECO_OUT)/final.v flow/eco_cells.py
	@mkdir -p build/eco1/reports
	python3 flow/eco_cells.py build/final.v $(ECO_OUT)/final.v > $@.new
	mv $@.new $@
	cat $@

# and once on a netlist with a line that is no gate, which must fail
eco1-cells-check:
	$(call expect_failure,build/eco1/cases/eco_cells_bad.log,python3 flow/eco_cells.py tests/cases/eco_cells_bad.v build/final.v,eco_cells_bad.v:[0-9]+: cannot parse)

# the project's own checks on the ECO database, the power runs side by side
ECO_JOBS ?= 3
CHECK_THREADS ?= 2
eco1-checks: $(ECO_OUT)/final.gds
	$(ECO_MAKE) -k -j $(ECO_JOBS) SIM_THREADS=$(CHECK_THREADS) CHECK_STAGE=final $(OWN_CHECKS)

# the removed cells that the ECO's frozen table lets go, from the cone of this build
eco1-except: build/eco1/cone.json
	python3 flow/eco_except.py build/eco1/cone.json

# and once with the first name left out, which must fail
eco1-except-check: build/eco1/cone.json
	python3 flow/eco_except.py build/eco1/cone.json --check signoff/shale_blc_eco1.toml
	@mkdir -p build/eco1/cases
	awk '/^except = \[/ { print; getline; sub(/^    "[^"]*", /, "    ") } { print }' signoff/shale_blc_eco1.toml \
		> build/eco1/cases/except_short.toml
	$(call expect_failure,build/eco1/cases/except_short.log,python3 flow/eco_except.py build/eco1/cone.json --check build/eco1/cases/except_short.toml,lists [0-9]+ cells for [0-9]+ removed)

# the luma run on the release tree, and on a case with the 1.0 RTL under the release bench and model
ECO_BENCH_CASE = build/eco1/bench_case
ECO_LUMA_RUN = $(RTL_SIM) $(BENCH_SOURCES) $(SIM_TOP) shale_blc_tb +test=luma_weights

# the simulator exits cleanly after BENCH FAIL, so the case is failed on a missing pass line
ECO_PASS_LINE = awk '{ print } /^BENCH PASS/ { pass = 1 } END { exit !pass }'

.PHONY: eco1-bench-luma eco1-bench-case
eco1-bench-luma: build/eco1/tree.done
	$(call simulate,build/eco1/bench/luma.log,(cd $(ECO_TREE) && $(ECO_LUMA_RUN)),BENCH)

build/eco1/bench_case.done: build/stamps/eco1_tree.sha
	rm -rf $(ECO_BENCH_CASE) && mkdir -p $(ECO_BENCH_CASE)
	cp -r $(ECO_COPIED) $(ECO_BENCH_CASE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_BENCH_CASE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	rm -rf $(ECO_BENCH_CASE)/rtl && cp -r rtl $(ECO_BENCH_CASE)/
	touch $@

eco1-bench-case: build/eco1/bench_case.done
	$(call expect_failure,build/eco1/bench/case.log,(cd $(ECO_BENCH_CASE) && $(ECO_LUMA_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame)
