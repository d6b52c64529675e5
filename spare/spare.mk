# release 1.3: release 1.2 with spare cells in its base. A copy of the project with the patches of
# release 1.2 is built in its own folder from the same synthesis, with the spare stage after global
# placement; its sign-off, views and own checks run in the copy.
SPARE_TREE = build/spare/tree
SPARE_OUT = $(SPARE_TREE)/build
SPARE_COPIED = $(GRADE_COPIED)
SPARE_INPUTS = $(shell find $(SPARE_COPIED) -type f 2>/dev/null | sort)
SPARE_VARS = $(GRADE_VARS) SPARE_MIX=spare/mix.txt CLOCK_TRUNK_AT=pin
SPARE_MAKE = $(MAKE) --no-print-directory -C $(SPARE_TREE) $(SPARE_VARS)

.PHONY: spare-tree spare-design spare-synth spare spare-views spare-views-check spare-image spare-reports \
	spare-checks spare-equivalence spare-latency spare-early spare-same-synth
spare-tree: build/spare/tree.done
spare-design: build/spare/design.json

build/stamps/spare_tree.sha: $(SPARE_INPUTS) $(GRADE_PATCHES) FORCE
	$(call stamp,spare)

build/spare/tree.done: build/stamps/spare_tree.sha
	mkdir -p $(SPARE_TREE)
	cd $(SPARE_TREE) && rm -rf $(SPARE_COPIED)
	cp -r $(SPARE_COPIED) $(SPARE_TREE)/
	for patch in $(GRADE_PATCHES); do patch -d $(SPARE_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

build/spare/design.json: build/spare/tree.done flow/eco_design.py
	python3 flow/eco_design.py $(SPARE_TREE)/design.json $(SPARE_TREE) $@

# synthesis and layout in the copy; the netlist must be release 1.2's, byte for byte
spare-synth: build/spare/tree.done
	$(SPARE_MAKE) synth
spare-same-synth: spare-synth grade-synth
	cmp $(GRADE_OUT)/synth/shale_blc.v $(SPARE_OUT)/synth/shale_blc.v
spare: build/spare/tree.done $(GRADE_PINS) $(GRADE_PORT_HOLD) spare-same-synth
	$(SPARE_MAKE) build/final.gds
$(SPARE_OUT)/final.gds: spare

spare-early: spare-synth build/spare/design.json
	signoff run signoff/shale_blc_spare.toml --early $(SPARE_OUT)/synth/shale_blc.v -j 8 --out build/spare/early

spare-views: spare
	$(SPARE_MAKE) views views-shift

# the abstract must be release 1.2's, byte for byte, since the parent takes either release; then the
# models against the block, the parent routing trial on the abstract, and the port arcs against 1.2's
spare-views-check: spare-views
	cmp views/1.2/shale_blc.lef $(SPARE_OUT)/views/shale_blc.lef
	$(SPARE_MAKE) views-check views-shift-check parent-route
	@mkdir -p build/spare/reports
	for corner in ss tt ff; do \
		echo "$$corner:"; python3 flow/lib_compare.py views/1.2/shale_blc_$$corner.lib $(SPARE_OUT)/views/shale_blc_$$corner.lib || exit 1; \
	done > build/spare/reports/arcs.txt
	cat build/spare/reports/arcs.txt

# the views that are committed under views/1.3 and compared by the sign-off's rebuilt check
.PHONY: spare-views-commit
spare-views-commit: spare-views
	@mkdir -p views/1.3
	cp $(addprefix $(SPARE_OUT)/views/,$(GRADE_VIEWS)) views/1.3/

spare-reports: spare
	$(SPARE_MAKE) reports

spare-equivalence: spare
	$(SPARE_MAKE) equivalence

spare-latency: spare
	$(SPARE_MAKE) check-latency

SPARE_JOBS ?= 3
spare-checks: spare
	$(SPARE_MAKE) -k -j $(SPARE_JOBS) SIM_THREADS=$(CHECK_THREADS) CHECK_STAGE=final $(OWN_CHECKS) check-latency

# the spare population on the final layout, and three broken copies of it, which must fail
SPARE_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(foreach sram,fakeram7_256x32 fakeregfile_64x64 fakeram_256x64,$(PLATFORM)/lef/$(sram).lef)
.PHONY: spare-population
spare-population: build/spare/reports/spares.txt
	python3 flow/spare_cases.py --mix spare/mix.txt $(addprefix --lef ,$(SPARE_LEFS)) $(SPARE_OUT)/final.def build/spare/cases

build/spare/reports/spares.txt: $(SPARE_OUT)/final.gds spare/mix.txt flow/check_spares.py
	@mkdir -p build/spare/reports
	python3 flow/check_spares.py --mix spare/mix.txt $(addprefix --lef ,$(SPARE_LEFS)) \
		--boxes build/spare/reports/clusters.txt $(SPARE_OUT)/final.def > $@.new \
		|| { grep -v -E 'not judged: [^0-9]' $@.new; exit 1; }
	mv $@.new $@
	grep -v -E 'not judged: [^0-9]' $@

# the layout picture with the spare clusters outlined
spare-image: runs/layout_1.3.png
runs/layout_1.3.png: $(SPARE_OUT)/final.gds flow/layout_image.py build/spare/reports/spares.txt
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_image.py --layers $(PLATFORM)/KLayout/asap7.lyp \
		--mark build/spare/reports/clusters.txt $< $@
