# release 1.4.2: shale_blc_cover, the block for the cover-screen pipe, with four grid SRAMs and an outline
# of its own, and with the grid reads and the lines that complete a grid row held behind the filter as in
# release 1.3.3. A copy of the project with the patches of releases 1.1 and 1.3.1 and then its own is
# built in its own folder from its own synthesis to GDS, with spare cells in its base as in release 1.3;
# its sign-off, views and own checks run in the copy.
COVER_TREE = build/cover/tree
COVER_OUT = $(COVER_TREE)/build
COVER_TOP = shale_blc_cover
COVER_COPIED = $(GRADE_COPIED)
COVER_INPUTS = $(shell find $(COVER_COPIED) -type f 2>/dev/null | sort)
COVER_FIX = cover/03_grid_reads.patch
COVER_WINDOW_FIX = cover/05_window_rows.patch
COVER_PATCHES = $(ECO_PATCHES) eco/03_black_level.patch eco/04_black_level_bench.patch cover/01_cover_rtl.patch \
	cover/02_cover_bench.patch $(COVER_FIX) cover/04_grid_reads_bench.patch $(COVER_WINDOW_FIX) cover/06_window_rows_bench.patch

# the design description's hunk of eco/04 carries the grade's period, so the derivative's bench runs
# come from its own patch
COVER_DROPPED = eco/04_black_level_bench.patch:a/design.json

COVER_PINS = build/cover/pins_1.0.tcl
COVER_BASE_PINS = build/cover/pins_1.4.tcl

# the die and pins of release 1.4, and the tree target of releases 1.2 and 1.3, met by a common trunk at
# the root buffer (run r22)
COVER_VARS = DESIGN_TOP=$(COVER_TOP) SPARE_MIX=spare/mix.txt SPARE_RADIUS_UM=13 CLOCK_TRUNK_TARGET_PS=231.6 \
	CLOCK_TRUNK_AT=root FLOORPLAN_FROM=$(abspath $(COVER_BASE_PINS)) PANEL_WIDTH=1080 \
	FLOORPLAN_CHECK_ARGS="--grid-srams 4 --with-spares --pin-order-from $(abspath build/floorplan.def)"
COVER_MAKE = $(MAKE) --no-print-directory -C $(COVER_TREE) $(COVER_VARS)

# release 1.4's floorplan, from its own synthesis with its outline derived at 52% and release 1.0's pin
# order, in a copy without the read order
COVER_BASE_TREE = build/cover/base
COVER_BASE_PATCHES = $(filter-out $(COVER_FIX) cover/04_grid_reads_bench.patch $(COVER_WINDOW_FIX) cover/06_window_rows_bench.patch,\
	$(COVER_PATCHES))
COVER_BASE_VARS = DESIGN_TOP=$(COVER_TOP) SPARE_MIX=spare/mix.txt SPARE_RADIUS_UM=13 \
	PIN_ORDER_FROM=$(abspath $(COVER_PINS)) PANEL_WIDTH=1080

.PHONY: cover-tree cover-design cover-synth cover cover-early cover-views cover-views-check cover-views-commit \
	cover-image cover-reports cover-equivalence cover-checks cover-latency cover-population cover-names \
	cover-bench-largest cover-bench-case cover-outline \
	cover-bench-tail cover-bench-tail-case cover-bench-taps3
cover-tree: build/cover/tree.done
cover-design: build/cover/design.json

build/stamps/cover_tree.sha: $(COVER_INPUTS) $(COVER_PATCHES) cover/cover.mk FORCE
	$(call stamp,cover)

# copy the project and apply the patches, each without the files that COVER_DROPPED names for it
define cover_copy
	mkdir -p $(1)
	cd $(1) && rm -rf $(COVER_COPIED)
	cp -r $(COVER_COPIED) $(1)/
	for patch in $(2); do \
		drop=$$(echo "$(COVER_DROPPED)" | tr ' ' '\n' | awk -F: -v patch=$$patch '$$1 == patch { print $$2 }'); \
		awk -v drop="$$drop" '/^--- / { skip = ($$2 == drop) } !skip' $$patch \
			| patch -d $(1) -p1 --no-backup-if-mismatch || exit 1; \
	done
endef

build/cover/tree.done: build/stamps/cover_tree.sha
	$(call cover_copy,$(COVER_TREE),$(COVER_PATCHES))
	touch $@

build/cover/design.json: build/cover/tree.done flow/eco_design.py
	python3 flow/eco_design.py $(COVER_TREE)/design.json $(COVER_TREE) $@

cover-synth: build/cover/tree.done
	$(COVER_MAKE) synth
cover: build/cover/tree.done $(COVER_BASE_PINS) build/floorplan.def
	$(COVER_MAKE) build/final.gds

build/cover/base.done: build/stamps/cover_tree.sha
	$(call cover_copy,$(COVER_BASE_TREE),$(COVER_BASE_PATCHES))
	touch $@

.PHONY: cover-base
cover-base: build/cover/base.done $(COVER_PINS)
	$(MAKE) --no-print-directory -C $(COVER_BASE_TREE) $(COVER_BASE_VARS) build/floorplan.def
$(COVER_BASE_TREE)/build/floorplan.def: cover-base

# the die and signal pins of release 1.4, which release 1.4.2 keeps
$(COVER_BASE_PINS): $(COVER_BASE_TREE)/build/floorplan.def flow/def_pins.py
	@mkdir -p $(dir $@)
	python3 flow/def_pins.py $< $@

# the signal pins of release 1.0, whose edges and order the derivative keeps
$(COVER_PINS): build/floorplan.def flow/def_pins.py
	@mkdir -p $(dir $@)
	python3 flow/def_pins.py $< $@
$(COVER_OUT)/final.gds: cover

# the outline's figures from the floorplan stage, for the specification
cover-outline: cover
	grep '^floorplan:' $(COVER_OUT)/logs/floorplan.log

cover-early: cover-synth build/cover/design.json
	signoff run signoff/shale_blc_cover.toml --early $(COVER_OUT)/synth/shale_blc.v -j 8 --out build/cover/early

cover-views: cover
	$(COVER_MAKE) views views-shift

# the abstract must be release 1.4's, byte for byte, then the models against the block, the parent routing
# trial on the abstract, and no name that release 1.3.3's views give to another object
cover-views-check: cover-views cover-names
	cmp views/1.4/$(COVER_TOP).lef $(COVER_OUT)/views/$(COVER_TOP).lef
	$(COVER_MAKE) views-check views-shift-check parent-route

# the views that are committed under views/1.4.2 and compared by the sign-off's rebuilt check
COVER_VIEWS = $(COVER_TOP).lef $(foreach corner,ss tt ff shift_ss shift_ff,$(COVER_TOP)_$(corner).lib)
cover-views-commit: cover-views
	@mkdir -p views/1.4.2
	cp $(addprefix $(COVER_OUT)/views/,$(COVER_VIEWS)) views/1.4.2/

cover-reports: cover
	$(COVER_MAKE) reports

# the placed netlist against the copy's own patched RTL
cover-equivalence: cover
	$(COVER_MAKE) equivalence

cover-latency: cover
	$(COVER_MAKE) check-latency

COVER_JOBS ?= 3
cover-checks: cover
	$(COVER_MAKE) -k -j $(COVER_JOBS) SIM_THREADS=$(CHECK_THREADS) CHECK_STAGE=final $(OWN_CHECKS) check-latency

# the spare population on the final layout, and three broken copies of it, which must fail
.PHONY: cover-population
cover-population: build/cover/reports/spares.txt
	python3 flow/spare_cases.py --mix spare/mix.txt $(addprefix --lef ,$(SPARE_LEFS)) $(COVER_OUT)/final.def build/cover/cases

build/cover/reports/spares.txt: $(COVER_OUT)/final.gds spare/mix.txt flow/check_spares.py
	@mkdir -p build/cover/reports
	python3 flow/check_spares.py --mix spare/mix.txt $(addprefix --lef ,$(SPARE_LEFS)) \
		--boxes build/cover/reports/clusters.txt $(COVER_OUT)/final.def > $@.new \
		|| { grep -v -E 'not judged: [^0-9]' $@.new; exit 1; }
	mv $@.new $@
	grep -v -E 'not judged: [^0-9]' $@

# the layout picture with the spare clusters outlined
cover-image: runs/layout_1.4.2.png
runs/layout_1.4.2.png: $(COVER_OUT)/final.gds flow/layout_image.py build/cover/reports/spares.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_image.py --layers $(PLATFORM)/KLayout/asap7.lyp \
		--mark build/cover/reports/clusters.txt $< $@

# the drop's feed points in the configuration against the final layout's straps, and once against release
# 1.3.3's, which must fail
.PHONY: cover-sources
cover-sources: $(COVER_OUT)/final.gds flow/power_sources.py
	@mkdir -p build/cover/reports
	awk '/^sources\./,/^]/' signoff/shale_blc_cover.toml > build/cover/reports/sources_config.toml
	python3 flow/power_sources.py $(COVER_OUT)/final.def | diff build/cover/reports/sources_config.toml -
	@echo "cover-sources: the feed points of signoff/shale_blc_cover.toml are the final layout's"
	$(call expect_failure,build/cover/cases/sources.log,python3 flow/power_sources.py $(ORDER_OUT)/final.def \
		| diff build/cover/reports/sources_config.toml -,^[<>] )

# the names in the derivative's views against release 1.3.3's, where a name in both must be the same
# object, and then a via of other content and 1.3.3's library name planted in the derivative's set, which
# must fail
COVER_NAMES = python3 flow/view_names.py $(COVER_OUT)/views $(COVER_TOP) $(ORDER_OUT)/views shale_blc
cover-names: cover-views order-views flow/view_names.py
	@mkdir -p build/cover/reports
	$(COVER_NAMES) > build/cover/reports/names.txt; status=$$?; cat build/cover/reports/names.txt; exit $$status
	$(call expect_failure,build/cover/cases/names_via.log,$(COVER_NAMES) --plant structure:VIA_VIA12,clash structure VIA_VIA12: content differs)
	$(call expect_failure,build/cover/cases/names_library.log,$(COVER_NAMES) --plant library:$(COVER_TOP)_ss=shale_blc_ss,clash library shale_blc_ss: in )

# the largest panel on the derivative, with its grid store watched through probes that only the RTL has,
# bound into the bench from a file of their own, and on a copy whose grid 1 is read from the wrong macros,
# which must fail
COVER_BENCH_CASE = build/cover/bench_case
COVER_LARGEST_RUN = $(RTL_SIM) $(BENCH_SOURCES) tb/grid_probes.sv $(SIM_TOP) shale_blc_tb +test=largest_panel
cover-bench-largest: build/cover/tree.done
	$(call simulate,build/cover/bench/largest.log,(cd $(COVER_TREE) && $(COVER_LARGEST_RUN)),BENCH)
	@grep -E '^FIGURE (grid|macro)' build/cover/bench/largest.log

build/cover/bench_case.done: build/stamps/cover_tree.sha cover/cases/grid1_select.patch
	$(call cover_copy,$(COVER_BENCH_CASE),$(COVER_PATCHES) cover/cases/grid1_select.patch)
	touch $@

cover-bench-case: build/cover/bench_case.done
	$(call expect_failure,build/cover/bench/case.log,(cd $(COVER_BENCH_CASE) && $(COVER_LARGEST_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame 3 )

# the frames of one-pixel lines after a well-formed frame, on the release tree at four and at three taps,
# and on copies without the read order and the window hold, which must fail at both
COVER_TAIL_RUN = $(RTL_SIM) $(BENCH_SOURCES) $(SIM_TOP) shale_blc_tb +test=grid_tail
COVER_TAIL_CASE = build/cover/tail_case
COVER_TAPS3 = build/cover/taps3
COVER_TAPS3_CASE = build/cover/taps3_case

COVER_UNFIXED = $(filter-out $(COVER_FIX) $(COVER_WINDOW_FIX),$(COVER_PATCHES))

build/cover/tail_copies.done: build/stamps/cover_tree.sha
	rm -rf $(COVER_TAIL_CASE) $(COVER_TAPS3) $(COVER_TAPS3_CASE) $(COVER_WINDOW_CASE) $(COVER_WINDOW_TAPS3_CASE)
	$(call cover_copy,$(COVER_TAIL_CASE),$(COVER_UNFIXED))
	$(call cover_copy,$(COVER_TAPS3),$(COVER_PATCHES))
	$(call three_taps,$(COVER_TAPS3))
	$(call cover_copy,$(COVER_TAPS3_CASE),$(COVER_UNFIXED))
	$(call three_taps,$(COVER_TAPS3_CASE))
	$(call cover_copy,$(COVER_WINDOW_CASE),$(filter-out $(COVER_WINDOW_FIX),$(COVER_PATCHES)))
	$(call cover_copy,$(COVER_WINDOW_TAPS3_CASE),$(filter-out $(COVER_WINDOW_FIX),$(COVER_PATCHES)))
	$(call three_taps,$(COVER_WINDOW_TAPS3_CASE))
	touch $@

cover-bench-tail: build/cover/tree.done
	$(call simulate,build/cover/bench/tail.log,(cd $(COVER_TREE) && $(COVER_TAIL_RUN)),BENCH)
	@grep '^FIGURE grid_tail' build/cover/bench/tail.log

cover-bench-taps3: build/cover/tail_copies.done
	$(call simulate,build/cover/bench/tail_taps3.log,(cd $(COVER_TAPS3) && $(COVER_TAIL_RUN)),BENCH)
	@grep '^FIGURE grid_tail' build/cover/bench/tail_taps3.log

cover-bench-tail-case: build/cover/tail_copies.done
	$(call expect_failure,build/cover/bench/tail_case.log,(cd $(COVER_TAIL_CASE) && $(COVER_TAIL_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame)
	$(call expect_failure,build/cover/bench/tail_case_taps3.log,(cd $(COVER_TAPS3_CASE) && $(COVER_TAIL_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame)

# a frame of short lines whose line 31 is full, right after a well-formed frame, on the release tree at
# four and at three taps and at the panel heights whose grid rows reach the window rows of the filter's
# tail, and on copies with the read order but without the window hold, which must fail at both tap counts
COVER_WINDOW_RUN = $(RTL_SIM) $(BENCH_SOURCES) $(SIM_TOP) shale_blc_tb +test=window_tail
COVER_WINDOW_CASE = build/cover/window_case
COVER_WINDOW_TAPS3_CASE = build/cover/window_taps3_case
COVER_WINDOW_HEIGHTS = 320 352 384 416 512 544 576 608 640 2432

.PHONY: cover-bench-window cover-bench-window-taps3 cover-bench-window-case cover-bench-window-heights \
	cover-bench-window-height
cover-bench-window: build/cover/tree.done
	$(call simulate,build/cover/bench/window.log,(cd $(COVER_TREE) && $(COVER_WINDOW_RUN)),BENCH)
	@grep '^FIGURE window_tail' build/cover/bench/window.log

cover-bench-window-taps3: build/cover/tail_copies.done
	$(call simulate,build/cover/bench/window_taps3.log,(cd $(COVER_TAPS3) && $(COVER_WINDOW_RUN)),BENCH)
	@grep '^FIGURE window_tail' build/cover/bench/window_taps3.log

cover-bench-window-case: build/cover/tail_copies.done
	$(call expect_failure,build/cover/bench/window_case.log,(cd $(COVER_WINDOW_CASE) && $(COVER_WINDOW_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame)
	$(call expect_failure,build/cover/bench/window_case_taps3.log,(cd $(COVER_WINDOW_TAPS3_CASE) && $(COVER_WINDOW_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame)

cover-bench-window-heights: build/cover/tree.done
	for height in $(COVER_WINDOW_HEIGHTS); do \
		$(MAKE) --no-print-directory cover-bench-window-height WINDOW_HEIGHT=$$height || exit 1; \
	done

cover-bench-window-height:
	$(call simulate,build/cover/bench/window_$(WINDOW_HEIGHT).log,(cd $(COVER_TREE) && $(COVER_WINDOW_RUN) +window_tail_height=$(WINDOW_HEIGHT)),BENCH)
	@echo "height $(WINDOW_HEIGHT): $$(grep '^FIGURE window_tail' build/cover/bench/window_$(WINDOW_HEIGHT).log)"
