FLOW_HOME ?= /opt/orfs/flow
VT_LIST ?= LVT
export FLOW_HOME VT_LIST

RTL_SOURCES := $(sort $(wildcard rtl/*.v))
RTL_INCLUDES := $(sort $(wildcard rtl/*.vh))
FLOW_SETUP := flow/setup.tcl constraints/func.sdc

.PHONY: all synth floorplan place stitch dplace check-floorplan early FORCE
all: dplace check-floorplan

synth: build/synth/shale_blc.v
floorplan: build/scan.odb
place: build/global_place.odb
stitch: build/stitch.odb
dplace: build/placed.odb

early: build/placed.odb
	signoff run signoff/shale_blc.toml --early build/placed.def

include tools/tools.mk

# a stage runs again only when the content of its inputs changes, since each stamp holds
# their hashes and the tool's version and is rewritten only when these differ
define stamp
	@mkdir -p $(dir $@)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/stamps/synth.sha: $(RTL_SOURCES) $(RTL_INCLUDES) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(SYNTH_VERSION) $(VT_LIST))
build/stamps/floorplan.sha: build/synth/shale_blc.v $(FLOW_SETUP) flow/floorplan.tcl FORCE
	$(call stamp,$(PNR_VERSION) $(VT_LIST))
build/stamps/pdn.sha: build/floorplan.odb $(FLOW_SETUP) flow/pdn.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/scan.sha: build/pdn.odb $(FLOW_SETUP) flow/scan_swap.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/global_place.sha: build/scan.odb $(FLOW_SETUP) flow/place.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/stitch.sha: build/global_place.odb $(FLOW_SETUP) flow/scan_stitch.tcl FORCE
	$(call stamp,$(PNR_VERSION))
build/stamps/placed.sha: build/stitch.odb $(FLOW_SETUP) flow/detail_place.tcl FORCE
	$(call stamp,$(PNR_VERSION))

# floorplan and scan targets on the placed design, and once on a broken case, which must fail
check-floorplan: build/placed.def
	python3 flow/check_floorplan.py build/floorplan.def build/placed.def
	@if python3 flow/check_floorplan.py tests/cases/bad_floorplan.def tests/cases/bad_floorplan.def > build/bad_floorplan.log 2>&1; then \
		echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	@grep -E '^check_floorplan: [1-9][0-9]* failed' build/bad_floorplan.log

# continuous integration: the bench under sign-off with coverage and mutants, the flow through
# placement with its own checks, the proof of the placed netlist and the early sign-off
.PHONY: ci
ci:
	signoff run signoff/shale_blc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_ci
	$(MAKE) dplace eqcheck check-floorplan
	signoff run signoff/shale_blc.toml --early build/placed.def -j 8 --out build/signoff_early

# layout picture of the placed design, reduced for the README
.PHONY: image-placed
image-placed: build/placed.def flow/image.tcl
	LAYOUT_DEF=build/placed.def LAYOUT_PNG=build/placed_full.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl
	convert build/placed_full.png -resize 720x -colors 64 runs/placed.png
