# release 1.3.3: release 1.3.1's function with the grid reads held behind the filter's writes and the lines
# that complete a grid row held behind the filter's tail, laid out afresh with spare cells in its base as
# in release 1.3, on the die and pins of releases 1.1 to 1.3.2. A copy of the project with the patches of
# release 1.3.1 and then its own is built in its own folder from synthesis to GDS; its sign-off, views and
# own checks run in the copy.
ORDER_TREE = build/order/tree
ORDER_OUT = $(ORDER_TREE)/build
ORDER_COPIED = $(GRADE_COPIED)
ORDER_INPUTS = $(shell find $(ORDER_COPIED) -type f 2>/dev/null | sort)
ORDER_FIX = order/01_grid_reads.patch
ORDER_WINDOW_FIX = order/03_window_rows.patch
ORDER_PATCHES = $(ECO2_PATCHES) $(ORDER_FIX) order/02_grid_reads_bench.patch $(ORDER_WINDOW_FIX) \
	order/04_window_rows_bench.patch
# the trunk stands at the root buffer: at the pin, the routed wire to the root took the mean 7.4 ps past the
# routed stage's reading and over the target (run r22)
ORDER_VARS = $(GRADE_VARS) SPARE_MIX=spare/mix.txt CLOCK_TRUNK_AT=root
ORDER_MAKE = $(MAKE) --no-print-directory -C $(ORDER_TREE) $(ORDER_VARS)

.PHONY: order-tree order-design order-synth order order-early order-views order-views-check order-views-commit \
	order-image order-reports order-equivalence order-latency order-checks order-population order-port-hold \
	order-bench-tail order-bench-case order-bench-taps3
order-tree: build/order/tree.done
order-design: build/order/design.json

build/stamps/order_tree.sha: $(ORDER_INPUTS) $(ORDER_PATCHES) order/order.mk FORCE
	$(call stamp,order)

# a copy of the project with the patches applied, in $(1), whose build folder is kept
define order_copy
	mkdir -p $(1)
	cd $(1) && rm -rf $(ORDER_COPIED)
	cp -r $(ORDER_COPIED) $(1)/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
endef

build/order/tree.done: build/stamps/order_tree.sha
	$(call order_copy,$(ORDER_TREE),$(ORDER_PATCHES))
	touch $@

build/order/design.json: build/order/tree.done flow/eco_design.py
	python3 flow/eco_design.py $(ORDER_TREE)/design.json $(ORDER_TREE) $@

order-synth: build/order/tree.done
	$(ORDER_MAKE) synth
order: build/order/tree.done $(GRADE_PINS) $(GRADE_PORT_HOLD)
	$(ORDER_MAKE) build/final.gds
$(ORDER_OUT)/final.gds: order

order-early: order-synth build/order/design.json
	signoff run signoff/shale_blc_order.toml --early $(ORDER_OUT)/synth/shale_blc.v -j 8 --out build/order/early

order-views: order
	$(ORDER_MAKE) views views-shift

# the abstract must be release 1.2's, byte for byte, since the parent takes any release from 1.2 on; then
# the models against the block, the parent routing trial on the abstract, and the port arcs against 1.3.1's
order-views-check: order-views
	cmp views/1.2/shale_blc.lef $(ORDER_OUT)/views/shale_blc.lef
	$(ORDER_MAKE) views-check views-shift-check parent-route
	@mkdir -p build/order/reports
	for corner in ss tt ff; do \
		echo "$$corner:"; python3 flow/lib_compare.py views/1.3.1/shale_blc_$$corner.lib $(ORDER_OUT)/views/shale_blc_$$corner.lib || exit 1; \
	done > build/order/reports/arcs.txt
	cat build/order/reports/arcs.txt

# the views that are committed under views/1.3.3 and compared by the sign-off's rebuilt check
order-views-commit: order-views
	@mkdir -p views/1.3.3
	cp $(addprefix $(ORDER_OUT)/views/,$(GRADE_VIEWS)) views/1.3.3/

order-reports: order
	$(ORDER_MAKE) reports

order-equivalence: order
	$(ORDER_MAKE) equivalence

order-latency: order
	$(ORDER_MAKE) check-latency

ORDER_JOBS ?= 3
order-checks: order
	$(ORDER_MAKE) -k -j $(ORDER_JOBS) SIM_THREADS=$(CHECK_THREADS) CHECK_STAGE=final $(OWN_CHECKS) check-latency

# the spare population on the final layout, and three broken copies of it, which must fail
order-population: build/order/reports/spares.txt
	python3 flow/spare_cases.py --mix spare/mix.txt $(addprefix --lef ,$(SPARE_LEFS)) $(ORDER_OUT)/final.def build/order/cases

build/order/reports/spares.txt: $(ORDER_OUT)/final.gds spare/mix.txt flow/check_spares.py
	@mkdir -p build/order/reports
	python3 flow/check_spares.py --mix spare/mix.txt $(addprefix --lef ,$(SPARE_LEFS)) \
		--boxes build/order/reports/clusters.txt $(ORDER_OUT)/final.def > $@.new \
		|| { grep -v -E 'not judged: [^0-9]' $@.new; exit 1; }
	mv $@.new $@
	grep -v -E 'not judged: [^0-9]' $@

# the hold slack at FF of every data port against release 1.1's, and once against a copy of 1.1's figures
# with one output raised by 100 ps, which must fail
ORDER_PORT_HOLD = build/order/reports/port_hold.txt
order-port-hold: $(ORDER_PORT_HOLD) $(GRADE_PORT_HOLD) flow/port_hold_compare.py
	python3 flow/port_hold_compare.py $(GRADE_PORT_HOLD) $(ORDER_PORT_HOLD)
	awk '$$1 == "m_axis_tdata[19]" { $$2 += 100 } { print }' $(GRADE_PORT_HOLD) > build/order/cases/port_hold_raised.txt
	$(call expect_failure,build/order/cases/port_hold.log,python3 flow/port_hold_compare.py \
		build/order/cases/port_hold_raised.txt $(ORDER_PORT_HOLD),m_axis_tdata.19. .* under )

$(ORDER_PORT_HOLD): $(ORDER_OUT)/final.gds flow/port_hold.tcl
	@mkdir -p build/order/reports build/order/cases
	cd $(ORDER_TREE) && PORT_HOLD_OUT=$(abspath $@).new $(PNR) -log $(abspath build/order/reports/port_hold.log) \
		$(abspath flow/port_hold.tcl) > /dev/null 2>&1 || { tail -20 build/order/reports/port_hold.log; exit 1; }
	mv $@.new $@

# the layout picture with the spare clusters outlined
order-image: runs/layout_1.3.3.png
runs/layout_1.3.3.png: $(ORDER_OUT)/final.gds flow/layout_image.py build/order/reports/spares.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_image.py --layers $(PLATFORM)/KLayout/asap7.lyp \
		--mark build/order/reports/clusters.txt $< $@

# the frames of one-pixel lines after a well-formed frame, on the release tree at four and at three taps,
# and on copies without the read order and the window hold, which must fail at both
ORDER_TAIL_RUN = $(RTL_SIM) $(BENCH_SOURCES) $(SIM_TOP) shale_blc_tb +test=grid_tail +period_ns=0.820
ORDER_CASE = build/order/bench_case
ORDER_TAPS3 = build/order/taps3
ORDER_TAPS3_CASE = build/order/taps3_case
ORDER_UNFIXED = $(filter-out $(ORDER_FIX) $(ORDER_WINDOW_FIX),$(ORDER_PATCHES))
define three_taps
	sed -i -e 's/SHALE_TAPS_X 4/SHALE_TAPS_X 3/' -e 's/SHALE_TAPS_Y 4/SHALE_TAPS_Y 3/' $(1)/rtl/shale_blc_params.vh
	grep -q 'SHALE_TAPS_X 3' $(1)/rtl/shale_blc_params.vh && grep -q 'SHALE_TAPS_Y 3' $(1)/rtl/shale_blc_params.vh
endef

build/order/bench_copies.done: build/stamps/order_tree.sha
	rm -rf $(ORDER_CASE) $(ORDER_TAPS3) $(ORDER_TAPS3_CASE) $(ORDER_WINDOW_CASE) $(ORDER_WINDOW_TAPS3_CASE)
	$(call order_copy,$(ORDER_CASE),$(ORDER_UNFIXED))
	$(call order_copy,$(ORDER_TAPS3),$(ORDER_PATCHES))
	$(call three_taps,$(ORDER_TAPS3))
	$(call order_copy,$(ORDER_TAPS3_CASE),$(ORDER_UNFIXED))
	$(call three_taps,$(ORDER_TAPS3_CASE))
	$(call order_copy,$(ORDER_WINDOW_CASE),$(filter-out $(ORDER_WINDOW_FIX),$(ORDER_PATCHES)))
	$(call order_copy,$(ORDER_WINDOW_TAPS3_CASE),$(filter-out $(ORDER_WINDOW_FIX),$(ORDER_PATCHES)))
	$(call three_taps,$(ORDER_WINDOW_TAPS3_CASE))
	touch $@

order-bench-tail: build/order/tree.done
	$(call simulate,build/order/bench/tail.log,(cd $(ORDER_TREE) && $(ORDER_TAIL_RUN)),BENCH)
	@grep '^FIGURE grid_tail' build/order/bench/tail.log

order-bench-taps3: build/order/bench_copies.done
	$(call simulate,build/order/bench/tail_taps3.log,(cd $(ORDER_TAPS3) && $(ORDER_TAIL_RUN)),BENCH)
	@grep '^FIGURE grid_tail' build/order/bench/tail_taps3.log

order-bench-case: build/order/bench_copies.done
	$(call expect_failure,build/order/bench/case.log,(cd $(ORDER_CASE) && $(ORDER_TAIL_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame)
	$(call expect_failure,build/order/bench/case_taps3.log,(cd $(ORDER_TAPS3_CASE) && $(ORDER_TAIL_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame)

# a frame of short lines whose line 31 is full, right after a well-formed frame, on the release tree at
# four and at three taps and at the panel heights whose grid rows reach the window rows of the filter's
# tail, and on copies with the read order but without the window hold, which must fail at both tap counts
ORDER_WINDOW_RUN = $(RTL_SIM) $(BENCH_SOURCES) $(SIM_TOP) shale_blc_tb +test=window_tail +period_ns=0.820
ORDER_WINDOW_CASE = build/order/window_case
ORDER_WINDOW_TAPS3_CASE = build/order/window_taps3_case
WINDOW_HEIGHTS = 320 352 384 416 512 544 576 608 640 3200

.PHONY: order-bench-window order-bench-window-taps3 order-bench-window-case order-bench-window-heights
order-bench-window: build/order/tree.done
	$(call simulate,build/order/bench/window.log,(cd $(ORDER_TREE) && $(ORDER_WINDOW_RUN)),BENCH)
	@grep '^FIGURE window_tail' build/order/bench/window.log

order-bench-window-taps3: build/order/bench_copies.done
	$(call simulate,build/order/bench/window_taps3.log,(cd $(ORDER_TAPS3) && $(ORDER_WINDOW_RUN)),BENCH)
	@grep '^FIGURE window_tail' build/order/bench/window_taps3.log

order-bench-window-case: build/order/bench_copies.done
	$(call expect_failure,build/order/bench/window_case.log,(cd $(ORDER_WINDOW_CASE) && $(ORDER_WINDOW_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame)
	$(call expect_failure,build/order/bench/window_case_taps3.log,(cd $(ORDER_WINDOW_TAPS3_CASE) && $(ORDER_WINDOW_RUN) 2>&1) | $(ECO_PASS_LINE),pixel mismatch in frame)

order-bench-window-heights: build/order/tree.done
	for height in $(WINDOW_HEIGHTS); do \
		$(MAKE) --no-print-directory order-bench-window-height WINDOW_HEIGHT=$$height || exit 1; \
	done

.PHONY: order-bench-window-height
order-bench-window-height:
	$(call simulate,build/order/bench/window_$(WINDOW_HEIGHT).log,(cd $(ORDER_TREE) && $(ORDER_WINDOW_RUN) +window_tail_height=$(WINDOW_HEIGHT)),BENCH)
	@echo "height $(WINDOW_HEIGHT): $$(grep '^FIGURE window_tail' build/order/bench/window_$(WINDOW_HEIGHT).log)"
