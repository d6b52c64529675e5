SYNTH := gatesyn
PNR := laypnr -threads 8 -exit
export PNR_HOOKS := tools/pnr_hooks.tcl
SIM := poppy sim
EQUIV := eqcheck

# simulator command lines of the own checks, on the RTL and on a netlist with the kit's cell models
SIM_TOP := --top-module
SIM_INCLUDE := +incdir+
SIM_DEFINE := +define+
RTL_SIM = $(SIM) --threads $(SIM_THREADS) $(SIM_INCLUDE)rtl $(RTL_SOURCES) $(RTL_MODELS)
GATE_SIM = $(SIM) --threads $(SIM_THREADS) +nospecify -f $(CHECK_DIR)/cells.f $(MEMORY_MODELS)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
empty :=
space := $(empty) $(empty)
comma := ,

# synthesis, from a copy of the RTL, so the equivalence proof reads what synthesis read
build/synth/shale_blc.v: build/stamps/synth.sha
	rm -rf build/synth/rtl && mkdir -p build/synth/rtl
	cp $(RTL_SOURCES) $(RTL_INCLUDES) build/synth/rtl/
	$(SYNTH) tools/synth.tcl > build/synth/synth.log 2>&1 || { tail -30 build/synth/synth.log; exit 1; }
	! grep 'OUT-017' build/synth/synth.log
	grep -E 'FLOW-04[0-6]|^(cells|registers|area|worst slack|total negative slack) ' build/synth/synth.log
	python3 flow/unit_cells.py build/synth/shale_blc.v > build/synth/units.txt; status=$$?; cat build/synth/units.txt; exit $$status
	python3 flow/unit_cells.py build/synth/shale_blc.v 2 > build/synth/units_inner.txt

# layout stages, each from the database of the one before
define layout_stage
build/$(1).odb: build/stamps/$(1).sha
	mkdir -p build/logs
	$$(PNR) -log build/logs/$(1).log flow/$(2).tcl > /dev/null 2>&1 || { tail -30 build/logs/$(1).log; exit 1; }
endef
$(eval $(call layout_stage,floorplan,floorplan))
$(eval $(call layout_stage,pdn,pdn))
$(eval $(call layout_stage,scan,scan_swap))
$(eval $(call layout_stage,global_place,place))
$(eval $(call layout_stage,stitch,scan_stitch))
$(eval $(call layout_stage,placed,detail_place))
build/placed.v build/placed.def: build/placed.odb

# equivalence of the placed, scan-stitched netlist with the RTL in functional mode, with the scan
# outputs off both designs and scan_en held at 0; eqcheck refuses paths through links and inputs
# in its working folder, so it runs in the real build folder with its inputs one folder below
EQUIV_DIR = $(realpath build)/equivalence
EQUIV_LIBS = $(foreach lib,INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz \
	OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(lib)) \
	$(foreach sram,fakeram7_256x32 fakeregfile_64x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)
.PHONY: equivalence
equivalence: build/equivalence/pass

build/stamps/equivalence.sha: build/placed.v build/synth/shale_blc.v tools/eqcheck.yaml tools/drop_port.py FORCE
	$(call stamp,$(EQUIV_VERSION))

build/equivalence/pass: build/stamps/equivalence.sha
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		-I build/synth/rtl -o $(EQUIV_DIR)/in/ref.v build/synth/rtl/*.v > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_port.py build/placed.v $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(realpath build/synth/stages) $(EQUIV_DIR)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))|" -e "s|@TOP@|$(DESIGN_TOP)|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -3 $(EQUIV_DIR)/run.log; exit $$status
	touch $@

# release 1.1: one proof of a netlist against the RTL of the patched copy, in $(1), with the netlist $(2)
# and the hints of the synthesis run that made it in $(3); the exit status is left in $(1)/status
ECO_SYNTH = build/eco1/tree/build/synth
define eco_proof
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		-I $(ECO_SYNTH)/rtl -o $(1)/in/ref.v $(ECO_SYNTH)/rtl/*.v > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	python3 tools/drop_port.py $(2) $(1)/in/net.v scan_out
	cp -r $(realpath $(3)) $(1)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))|" -e "s|@TOP@|$(DESIGN_TOP)|" tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	tail -3 $(1)/run.log
endef

# the registers whose next state differs between the synthesized netlist of release 1.0 and the
# patched RTL, from the diagnosis of a proof that must end NOT-EQUIVALENT
build/stamps/eco1_changed.sha: build/synth/shale_blc.v $(ECO_SYNTH)/shale_blc.v tools/eqcheck.yaml tools/drop_port.py \
		tools/eqcheck_changed.py FORCE
	$(call stamp,$(EQUIV_VERSION))

build/eco1/changed.txt: build/stamps/eco1_changed.sha
	$(call eco_proof,$(realpath build)/eco1/changed,build/synth/shale_blc.v,build/synth/stages)
	@test "$$(cat build/eco1/changed/status)" = 1 || { echo "eco1: the proof did not end NOT-EQUIVALENT"; exit 1; }
	python3 tools/eqcheck_changed.py build/eco1/changed/report.json > $@.new
	mv $@.new $@
	cat $@

# the ECO's final netlist against the patched RTL
.PHONY: eco1-equivalence
eco1-equivalence: build/eco1/equivalence/pass
build/stamps/eco1_equivalence.sha: build/eco1/tree/build/final.v $(ECO_SYNTH)/shale_blc.v tools/eqcheck.yaml \
		tools/drop_port.py FORCE
	$(call stamp,$(EQUIV_VERSION))

build/eco1/equivalence/pass: build/stamps/eco1_equivalence.sha
	$(call eco_proof,$(realpath build)/eco1/equivalence,build/eco1/tree/build/final.v,$(ECO_SYNTH)/stages)
	@test "$$(cat build/eco1/equivalence/status)" = 0 || { echo "eco1: the ECO netlist is not proved equal to the patched RTL"; exit 1; }
	touch $@

# one proof of a netlist against the RTL of a patched copy, in $(1), with the netlist $(2), the hints of
# the synthesis run that made it in $(3), the copy's synthesis folder in $(4) and sed edits of the job in $(5);
# the exit status is left in $(1)/status
define rtl_proof
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
		-I $(4)/rtl -o $(1)/in/ref.v $(4)/rtl/*.v > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	python3 tools/drop_port.py $(2) $(1)/in/net.v scan_out
	cp -r $(realpath $(3)) $(1)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),'$(comma) ',$(strip $(EQUIV_LIBS)))|" -e "s|@TOP@|$(DESIGN_TOP)|" $(5) tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; }
	tail -3 $(1)/run.log
endef
