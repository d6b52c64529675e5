FLOW_HOME ?= /opt/orfs/flow
# top module, macro and cell name
DESIGN_TOP ?= shale_blc
VT_LIST ?= LVT
# flavours that only the low-Vt swap of the layout uses, and its budget of cells by unit
SWAP_VT ?=
SWAP_VT_BUDGET ?=
SWAP_VT_MARGIN_PS ?=
# setup margin of every repair in place of each stage's own, if set
SETUP_MARGIN_PS ?=
# die and signal pins of an earlier release to keep, as Tcl from flow/def_pins.py, if set
FLOORPLAN_FROM ?=
# signal pins of an earlier release whose edges and order to keep on a die of another size, if set
PIN_ORDER_FROM ?=
# hold slack of each data port of an earlier release, which the routed repair keeps, if set
PORT_HOLD_FROM ?=
# mean clk arrival at SS, on the routed wires, that a common trunk at the root of the tree brings the
# tree to, if set
CLOCK_TRUNK_TARGET_PS ?=
# where the trunk's buffers stand: at the root buffer, or at the clk pin
CLOCK_TRUNK_AT ?= root
# cell of the clk tree's root buffer, if set
CLOCK_ROOT_CELL ?=
# spare cells after global placement: the mix of a cluster and the grid's covering radius, if set
SPARE_MIX ?=
SPARE_RADIUS_UM ?= 12
export DESIGN_TOP FLOW_HOME VT_LIST SWAP_VT SWAP_VT_BUDGET SWAP_VT_MARGIN_PS SETUP_MARGIN_PS CLOCK_TRUNK_TARGET_PS FLOORPLAN_FROM PIN_ORDER_FROM \
	PORT_HOLD_FROM SPARE_MIX SPARE_RADIUS_UM CLOCK_TRUNK_AT CLOCK_ROOT_CELL
STITCH_FROM = $(if $(SPARE_MIX),spares,global_place)

RTL_SOURCES := $(sort $(wildcard rtl/*.v))
RTL_INCLUDES := $(sort $(wildcard rtl/*.vh))
FLOW_SETUP = flow/setup.tcl flow/vt_swap.tcl constraints/func.sdc $(PNR_HOOKS) $(SWAP_VT_BUDGET)

.PHONY: all synth floorplan place stitch dplace cts route eco final check-floorplan check-clock image signoff early FORCE
all: dplace check-floorplan

synth: build/synth/shale_blc.v
floorplan: build/scan.odb
place: build/global_place.odb
stitch: build/stitch.odb
dplace: build/placed.odb
cts: build/cts.odb
route: build/route.odb
eco: build/eco.odb
final: build/final.gds

early: build/placed.odb
	signoff run signoff/shale_blc.toml --early build/placed.def

include tools/tools.mk

# a stage runs again only when the content of its inputs changes, since each stamp holds
# their hashes and the tool's version and is rewritten only when these differ; the new stamp is
# written under a name of its own, since the checks of the releases run side by side
define stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

build/stamps/synth.sha: $(RTL_SOURCES) $(RTL_INCLUDES) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(SYNTH_VERSION) $(VT_LIST) $(DESIGN_TOP))
build/stamps/floorplan.sha: build/synth/shale_blc.v $(FLOW_SETUP) flow/floorplan.tcl flow/spare_grid.tcl $(FLOORPLAN_FROM) $(PIN_ORDER_FROM) \
		$(SPARE_MIX) FORCE
	$(call stamp,$(PNR_VERSION) $(VT_LIST) $(SWAP_VT) $(SWAP_VT_MARGIN_PS) $(SETUP_MARGIN_PS) $(SPARE_RADIUS_UM))
build/stamps/pdn.sha: build/floorplan.odb $(FLOW_SETUP) flow/pdn.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/scan.sha: build/pdn.odb $(FLOW_SETUP) flow/scan_swap.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/global_place.sha: build/scan.odb $(FLOW_SETUP) flow/place.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/spares.sha: build/global_place.odb $(FLOW_SETUP) flow/spares.tcl flow/spare_grid.tcl $(SPARE_MIX) FORCE
	$(call stamp,$(PNR_VERSION) $(SPARE_RADIUS_UM))
build/stamps/stitch.sha: build/$(STITCH_FROM).odb $(FLOW_SETUP) flow/scan_stitch.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/placed.sha: build/stitch.odb $(FLOW_SETUP) flow/detail_place.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/cts.sha: build/placed.odb $(FLOW_SETUP) constraints/shift.sdc flow/cts.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/route.sha: build/cts.odb $(FLOW_SETUP) flow/route.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/eco.sha: build/route.odb $(FLOW_SETUP) constraints/shift.sdc flow/eco.tcl $(PORT_HOLD_FROM) FORCE
	$(call stamp,$(PNR_VERSION) $(CLOCK_TRUNK_TARGET_PS)$(if $(filter-out root,$(CLOCK_TRUNK_AT)), $(CLOCK_TRUNK_AT))$(if $(CLOCK_ROOT_CELL), $(CLOCK_ROOT_CELL)))
build/stamps/final.sha: build/eco.odb $(FLOW_SETUP) flow/finish.tcl FORCE
	$(call stamp,$(PNR_VERSION))

# spare cells, clock tree, routing, the timing repair on the routed layout and the final views
$(eval $(call layout_stage,spares,spares))
$(eval $(call layout_stage,cts,cts))
$(eval $(call layout_stage,route,route))
$(eval $(call layout_stage,eco,eco))
$(eval $(call layout_stage,final,finish))
build/final.def build/final.v build/final.spef: build/final.odb
build/floorplan.def: build/floorplan.odb

# the GDS, cell layouts merged into the routed DEF; the SRAMs have no layout and stay abstract
PYTHON_EXE ?= python3
PLATFORM = $(FLOW_HOME)/platforms/asap7
build/stamps/gds.sha: build/final.def flow/merge_gds.py FORCE
	$(call stamp,$(SWAP_VT))
build/final.gds: build/stamps/gds.sha
	$(PYTHON_EXE) flow/merge_gds.py --def build/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
		--lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		$(foreach vt,$(SWAP_VT),--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef) \
		$(foreach sram,fakeram7_256x32 fakeregfile_64x64 fakeram_256x64,--lef $(PLATFORM)/lef/$(sram).lef) \
		--gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
		$(foreach vt,$(SWAP_VT),--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds) --allow-empty '^fake' \
		--out $@ > build/logs/merge_gds.log 2>&1 || { cat build/logs/merge_gds.log; exit 1; }
	cat build/logs/merge_gds.log

image: runs/layout.png
runs/layout.png: build/final.gds flow/layout_image.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_image.py --layers $(PLATFORM)/KLayout/asap7.lyp build/final.gds $@

# insertion delay and skew of clk at SS on the final layout, and once with a skew limit of 5 ps,
# which must fail
check-clock: build/final.odb
	$(PNR) -log build/logs/check_clock.log flow/check_clock.tcl > /dev/null 2>&1 || { grep check_clock build/logs/check_clock.log; exit 1; }
	grep '^check_clock' build/logs/check_clock.log
	@if CLOCK_SKEW_PS=5 $(PNR) -log build/logs/check_clock_bad.log flow/check_clock.tcl > /dev/null 2>&1; then \
		echo "check_clock passed a skew limit of 5 ps"; exit 1; \
	fi
	@grep -E 'check_clock: [1-9] failed' build/logs/check_clock_bad.log

# mean clock arrival at the registers at SS, TT and FF against the tree target of release 1.1,
# one corner a session, and once against a target 20 ps later, which must fail
LATENCY_TARGET ?= ss:231.6 tt:171.2 ff:137.7
LATENCY_TOLERANCE_PS ?= 5
.PHONY: check-latency
check-latency: build/final.odb build/final.spef flow/check_latency.tcl
	@mkdir -p build/logs
	for target in $(LATENCY_TARGET); do \
		corner=$${target%%:*}; \
		LATENCY_CORNER=$$corner LATENCY_REFERENCE_PS=$${target##*:} LATENCY_TOLERANCE_PS=$(LATENCY_TOLERANCE_PS) \
			$(PNR) -log build/logs/check_latency_$$corner.log flow/check_latency.tcl > /dev/null 2>&1; status=$$?; \
		grep '^check_latency' build/logs/check_latency_$$corner.log || echo "check_latency: no result at $$corner"; \
		[ $$status -eq 0 ] || exit 1; \
	done
	@target="$(firstword $(LATENCY_TARGET))"; \
	if LATENCY_CORNER=$${target%%:*} LATENCY_REFERENCE_PS=$$(awk "BEGIN { print $${target##*:} + 20 }") LATENCY_TOLERANCE_PS=$(LATENCY_TOLERANCE_PS) \
		$(PNR) -log build/logs/check_latency_bad.log flow/check_latency.tcl > /dev/null 2>&1; then \
		echo "check_latency passed a target 20 ps late"; exit 1; \
	fi
	@grep -E '^check_latency: .* FAIL' build/logs/check_latency_bad.log

# the four releases in one call: release 1.0 from the RTL to GDS and its views, release 1.1 as the ECO
# on its final database, and releases 1.3.3 and 1.4.2 each from its own synthesis to GDS, each with its
# views; then the sign-off runs, the reports, the further checks of 1.1, 1.3.3 and 1.4.2, and the own
# checks of all four. A sign-off run holds 12 to 21 GB here, and two side by side reached 40.8 GB of the
# machine's 47 GB (run r18), so they run two at a time on seven cores each: 1.0 and 1.1, then 1.3.3 and
# 1.4.2, and then the reports and the own checks, which read no sign-off result (four jobs of two checks of
# two threads). Releases 1.2 to 1.3.2, 1.4 and 1.4.1 are built and signed off at the commits that the
# README names.
OWN_CHECKS = check-floorplan check-clock reset-x scan-shift gated-share slvt-share power-ratios
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 7
CHECK_JOBS ?= 2
CHECK_THREADS ?= 2
SIGNOFF_FAILED = build/signoff.failed build/eco1/signoff.failed build/order/signoff.failed build/cover/signoff.failed
.PHONY: signoff-1.0 signoff-1.1 signoff-1.3.3 signoff-1.4.2 signoff-own checks-1.0 checks-1.1 checks-1.3.3 checks-1.4.2
signoff: build/final.gds views runs/layout.png eco1-design eco1-views eco1-image order-design order-views order-image \
		cover-design cover-views cover-image
	rm -f $(SIGNOFF_FAILED) build/own_checks.failed
	$(MAKE) --no-print-directory -j 2 signoff-1.0 signoff-1.1
	$(MAKE) --no-print-directory -j 2 signoff-1.3.3 signoff-1.4.2
	$(MAKE) --no-print-directory signoff-own
	@failed=0; for release in 1.0:build 1.1:build/eco1 1.3.3:build/order 1.4.2:build/cover; do \
		if [ -e $${release#*:}/signoff.failed ]; then \
			echo "make signoff: the sign-off run or a further check of release $${release%%:*} failed"; failed=1; \
		fi; \
	done; \
	if [ -e build/own_checks.failed ]; then echo "make signoff: an own check failed (see above)"; failed=1; fi; \
	exit $$failed

# the reports, the further checks of 1.1, 1.3.3 and 1.4.2, and the own checks of the four releases side by
# side; a failure is written down and the rest still runs
signoff-own:
	$(MAKE) --no-print-directory reports || touch build/signoff.failed
	$(MAKE) --no-print-directory -k eco1-reports eco1-equivalence eco1-except-check eco1-bench-luma eco1-bench-case \
		eco1-views-check || touch build/eco1/signoff.failed
	$(MAKE) --no-print-directory -k order-reports order-equivalence order-views-check order-population order-port-hold \
		order-bench-tail order-bench-case order-bench-taps3 order-bench-window order-bench-window-taps3 \
		order-bench-window-case order-bench-window-heights def-compare-case || touch build/order/signoff.failed
	$(MAKE) --no-print-directory -k cover-reports cover-equivalence cover-views-check cover-population cover-sources \
		cover-bench-largest cover-bench-case cover-bench-tail cover-bench-tail-case cover-bench-taps3 \
		cover-bench-window cover-bench-window-taps3 cover-bench-window-case cover-bench-window-heights \
		|| touch build/cover/signoff.failed
	$(MAKE) --no-print-directory -k -j 4 checks-1.0 checks-1.1 checks-1.3.3 checks-1.4.2 || touch build/own_checks.failed

signoff-1.0:
	signoff run signoff/shale_blc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch build/signoff.failed

signoff-1.1:
	signoff run signoff/shale_blc_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch build/eco1/signoff.failed

signoff-1.3.3:
	@mkdir -p build/order
	signoff run signoff/shale_blc_order.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch build/order/signoff.failed

signoff-1.4.2:
	@mkdir -p build/cover
	signoff run signoff/shale_blc_cover.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch build/cover/signoff.failed

checks-1.0:
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) SIM_THREADS=$(CHECK_THREADS) CHECK_STAGE=final $(OWN_CHECKS)

checks-1.1:
	$(MAKE) --no-print-directory eco1-checks ECO_JOBS=$(CHECK_JOBS) CHECK_THREADS=$(CHECK_THREADS)

checks-1.3.3:
	$(MAKE) --no-print-directory order-checks ORDER_JOBS=$(CHECK_JOBS) CHECK_THREADS=$(CHECK_THREADS)

checks-1.4.2:
	$(MAKE) --no-print-directory cover-checks COVER_JOBS=$(CHECK_JOBS) CHECK_THREADS=$(CHECK_THREADS)

# other draws of the sign-off's sampled DRC on a release's final layout, one after another, each with
# its own seed and folder, and the windows of the die that they covered; a draw without window clips
# must fail the count
DRC_CONFIG ?= signoff/shale_blc_eco1.toml
DRC_SEEDS ?= 1 2 3
DRC_JOBS ?= 4
DRC_NAME = $(basename $(notdir $(DRC_CONFIG)))
# the windows divide the die of the configuration's layout on a grid that must hold as many windows as
# the check counts: 21 x 13 on the outline of releases 1.0 to 1.3.1, 20 x 13 on release 1.4's
DRC_DEF = $(shell python3 -c "import tomllib; print(tomllib.load(open('$(DRC_CONFIG)', 'rb'))['files']['def'])")
DRC_GRID ?= 21 13
.PHONY: drc-draws drc-windows
drc-draws:
	@mkdir -p build/drc
	for seed in $(DRC_SEEDS); do \
		[ -f build/drc/$(DRC_NAME)_s$$seed/report.json ] && continue; \
		signoff run $(DRC_CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) --out build/drc/$(DRC_NAME)_s$$seed \
			> build/drc/$(DRC_NAME)_s$$seed.log 2>&1 || { tail -5 build/drc/$(DRC_NAME)_s$$seed.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory drc-windows

drc-windows:
	$(call expect_failure,build/drc/cases/empty.log,$(PYTHON_EXE) flow/drc_windows.py --die 203.04 126.9 empty=tests/cases/drc_draw_empty,no window clips)
	$(call expect_failure,build/drc/cases/grid.log,$(PYTHON_EXE) flow/drc_windows.py --def $(DRC_DEF) --grid 1 1 \
		grid=build/drc/$(DRC_NAME)_s$(firstword $(DRC_SEEDS)),the check names [0-9]+ windows)
	$(PYTHON_EXE) flow/drc_windows.py --def $(DRC_DEF) --grid $(DRC_GRID) \
		$(foreach seed,$(DRC_SEEDS),s$(seed)=build/drc/$(DRC_NAME)_s$(seed)) > build/drc/$(DRC_NAME)_windows.txt.new \
		|| { cat build/drc/$(DRC_NAME)_windows.txt.new; exit 1; }
	mv build/drc/$(DRC_NAME)_windows.txt.new build/drc/$(DRC_NAME)_windows.txt
	cat build/drc/$(DRC_NAME)_windows.txt

# cell counts by origin and the five worst paths of each mode and check, for the run record
.PHONY: reports
reports: build/reports/cells.txt build/reports/paths.txt
build/reports/cells.txt: build/final.v build/synth/shale_blc.v flow/cell_breakdown.py
	@mkdir -p build/reports
	python3 flow/cell_breakdown.py build/final.v build/synth/shale_blc.v > $@
	cat $@
build/reports/paths.txt: build/final.odb build/final.spef $(FLOW_SETUP) constraints/shift.sdc flow/worst_paths.tcl flow/worst_paths.py
	@mkdir -p build/reports
	$(PNR) -log build/logs/worst_paths.log flow/worst_paths.tcl > /dev/null 2>&1 || { tail -20 build/logs/worst_paths.log; exit 1; }
	python3 flow/worst_paths.py build/paths > $@
	cat $@

# floorplan and scan targets on the placed design, and once on a broken case, which must fail
FLOORPLAN_CHECK_ARGS ?=
check-floorplan: build/placed.def
	python3 flow/check_floorplan.py build/floorplan.def build/placed.def $(FLOORPLAN_CHECK_ARGS)
	@if python3 flow/check_floorplan.py tests/cases/bad_floorplan.def tests/cases/bad_floorplan.def > build/bad_floorplan.log 2>&1; then \
		echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	@grep -E '^check_floorplan: [1-9][0-9]* failed' build/bad_floorplan.log

# continuous integration: the bench under sign-off with coverage and mutants, the flow through
# placement with its own checks, the proof of the placed netlist and the early sign-off; then the
# patched bench of release 1.1 on the patched RTL; the frames of one-pixel lines of 1.3.3 and 1.4.2 at four
# and three taps and their cases without the read order, the DEF comparison's cases, the frames of short
# lines with a full line 31 at four and three taps and several panel heights and their cases without the
# window hold, the largest-panel run of 1.4.2 and its case; the bench of 1.3.3 and the locks of 1.3.3 and
# 1.4.2 under the sign-off; and the early sign-offs of 1.3.3 and 1.4.2 on their synthesis
.PHONY: ci
ci:
	signoff run signoff/shale_blc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci
	$(MAKE) dplace equivalence check-floorplan
	$(MAKE) CHECK_STAGE=placed scan-shift reset-x gated-share slvt-share
	signoff run signoff/shale_blc.toml --early build/placed.def -j 8 --out build/signoff_early
	$(MAKE) eco1-design eco1-bench-luma eco1-bench-case
	signoff run signoff/shale_blc_eco1.toml --only lock,design,bench -j 8 --out build/eco1/signoff_ci
	$(MAKE) order-design order-bench-tail order-bench-case order-bench-taps3 def-compare-case
	$(MAKE) order-bench-window order-bench-window-taps3 order-bench-window-case order-bench-window-heights
	signoff run signoff/shale_blc_order.toml --only lock,design,bench -j 8 --out build/order/signoff_ci
	$(MAKE) order-early
	$(MAKE) cover-design cover-bench-largest cover-bench-case cover-bench-tail cover-bench-tail-case cover-bench-taps3
	$(MAKE) cover-bench-window cover-bench-window-taps3 cover-bench-window-case cover-bench-window-heights
	signoff run signoff/shale_blc_cover.toml --only lock -j 8 --out build/cover/signoff_lock
	$(MAKE) cover-early

# layout picture of the placed design, reduced for the README
.PHONY: image-placed
image-placed: build/placed.def flow/image.tcl
	LAYOUT_DEF=build/placed.def LAYOUT_PNG=build/placed_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	convert build/placed_full.png -resize 720x -colors 64 runs/placed.png

include checks/checks.mk
include flow/views.mk
include eco/eco1.mk
include grade/grade.mk
include spare/spare.mk
include eco/eco2.mk
include order/order.mk
include cover/cover.mk
