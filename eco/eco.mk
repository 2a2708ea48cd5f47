# FUNCTIONAL ECO
# Included by the Makefile. The patches under eco/patches change a copy of the
# frozen sources, which is synthesized with the frozen script and then patched
# into the released layout by eco/eco.tcl.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_PATCHES = $(sort $(wildcard eco/patches/*.patch))
ECO_COPIED = rtl tb macros model doc tests/cases

# SOURCE COPY
# Rebuilt in a scratch folder and synchronized by content, so that only files
# that the patches really change look new to the stages after it.
.PHONY: eco-source eco-synth
eco-source:
	rm -rf $(ECO_DIR)/src.new && mkdir -p $(ECO_DIR)/src.new/tests
	for name in $(ECO_COPIED); do cp -r $$name $(ECO_DIR)/src.new/$$name; done
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR)/src.new --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) eco/design_json.py $(ECO_SRC) $(ECO_DIR)/src.new/design.json
	mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO_DIR)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/src.new

# MODEL AND VECTORS OF THE COPY
# As model-test and check-cases do for the frozen model: the patched model's
# unit tests, and the patched vectors (saturated.hex among them) against what
# the patched model writes.
.PHONY: eco-model-test
eco-model-test: eco-source
	cd $(ECO_SRC) && $(PYTHON) -m unittest discover -s model
	rm -rf $(ECO_DIR)/cases
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --output $(abspath $(ECO_DIR))/cases
	diff -r -x README.rst $(ECO_SRC)/tests/cases $(ECO_DIR)/cases

# SYNTHESIS
# The frozen recipe of the Makefile, on the copy's RTL.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) flow/rtl_files.py))

# The sub-make runs every time and resynthesizes only when its content stamp
# changes. It reads this file too, where the rules below stay out of its way.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW)))
$(ECO_FLOW)/1_synth.v: eco-source
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" $(ECO_FLOW)/1_synth.v

eco-synth: $(ECO_FLOW)/1_synth.v

# PATCH OF THE RELEASED LAYOUT
# The edit list comes from the two synthesized netlists. The stage starts from
# the released design's final database and its extracted parasitics.
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM
ECO_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE,$(wildcard $(NLDM_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib.gz $(NLDM_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_2*.lib.gz)) \
  $(NLDM_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(NLDM_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

ECO_EDIT_INPUTS = eco/netlist_patch.py tests/netlist/verilog_netlist.py $(FLOW_DIR)/1_synth.v $(ECO_FLOW)/1_synth.v
$(ECO_FLOW)/eco_edits.inputs: $(ECO_EDIT_INPUTS) FORCE
	@md5sum $(ECO_EDIT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/eco_edits.tcl: $(ECO_FLOW)/eco_edits.inputs
	$(PYTHON) eco/netlist_patch.py --old $(FLOW_DIR)/1_synth.v --new $(ECO_FLOW)/1_synth.v \
	  --liberty $(ECO_LIBERTY) --edits $@ --report $(ECO_FLOW)/eco_patch.txt

# The final stage writes the SPEF beside its database.
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb ;

ECO_STAGE_INPUTS = eco/eco.tcl flow/setup.tcl flow/wire_ends.tcl constraints/flow.sdc $(ECO_FLOW)/eco_edits.tcl \
  $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef
$(ECO_FLOW)/final.inputs: $(ECO_STAGE_INPUTS) FORCE
	@md5sum $(ECO_STAGE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.inputs
	@start=$$(date +%s); set -o pipefail; \
	FLOW_DIR=$(ECO_FLOW) ECO_START=$(FLOW_DIR)/final.odb ECO_START_SPEF=$(FLOW_DIR)/final.spef \
	  ECO_EDITS=$(ECO_FLOW)/eco_edits.tcl $(OPENROAD) -exit -no_init -threads $(THREADS) eco/eco.tcl 2>&1 \
	  | tee $(ECO_FLOW)/eco.log && \
	echo "STAGE eco $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/eco.log

.PHONY: eco eco-views
eco: $(ECO_FLOW)/final.odb

# HAND-OFF VIEWS OF THE ECO
# The recipes of the released views, on the ECO's final database.
$(ECO_FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(ECO_FLOW)/final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(abspath $(ECO_FLOW))

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb $(ECO_FLOW)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=fogbow_iqc \
	  -rd in_def=$(abspath $(ECO_FLOW))/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(abspath $(ECO_FLOW))/final.tmp.gds -rd tech_file=$(abspath $(ECO_FLOW))/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_FLOW)/final_gds.log
	@if grep "Joining path" $(ECO_FLOW)/final_gds.log; then \
	  echo "GDS: $$(grep -c "Joining path" $(ECO_FLOW)/final_gds.log) runs joined by the DEF reader"; exit 1; fi
	mv $(ECO_FLOW)/final.tmp.gds $@

$(ECO_FLOW)/fogbow_iqc_%.lib: $(ECO_FLOW)/final.odb flow/timing_view.tcl flow/setup.tcl constraints/views.sdc
	set -o pipefail; FLOW_DIR=$(ECO_FLOW) CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/timing_view.tcl 2>&1 \
	  | tee $(ECO_FLOW)/view_$*.log

$(ECO_FLOW)/fogbow_iqc_%.sdc: $(ECO_FLOW)/final.odb flow/handoff_sdc.tcl flow/setup.tcl constraints/%.sdc constraints/flow.sdc
	set -o pipefail; FLOW_DIR=$(ECO_FLOW) MODE=$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/handoff_sdc.tcl 2>&1 \
	  | tee $(ECO_FLOW)/view_$*_sdc.log

$(ECO_FLOW)/abstract/fogbow_iqc.lef: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds flow/abstract_lef.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/abstract_lef.py $(ECO_FLOW)/final.lef $(ECO_FLOW)/final.gds $(TECH_LEF) $@

$(ECO_FLOW)/pins.order: flow/pin_order.py rtl/fogbow_iqc.sv | $(ECO_FLOW)/final.odb
	$(PYTHON) flow/pin_order.py $(ECO_SRC)/rtl/fogbow_iqc.sv $@
	cmp $@ flow/pins.order

ECO_VIEWS_DIR = $(ECO_FLOW)/views
eco-views: $(addprefix $(ECO_FLOW)/,final.gds abstract/fogbow_iqc.lef fogbow_iqc_slow.lib fogbow_iqc_fast.lib \
    fogbow_iqc_func.sdc fogbow_iqc_shift.sdc pins.order)
	rm -rf $(ECO_VIEWS_DIR) && mkdir -p $(ECO_VIEWS_DIR)
	for pair in $(VIEW_FILES); do ln -f $(ECO_FLOW)/$${pair#*:} $(ECO_VIEWS_DIR)/$${pair%%:*}; done
	ls -l $(ECO_VIEWS_DIR)

endif

# ASSERTION FAULTS OF THE ECO
# The patches under eco/faults plant a fault in the patched copy, and the
# assertion that each names must fire in the patched bench.
.PHONY: eco-assertion-faults
eco-assertion-faults: eco-source
	$(PYTHON) tests/faults/run.py --source $(ECO_SRC) --build $(ECO_DIR)/faults --jobs 3 \
	  --report $(ECO_DIR)/faults/report.txt $(sort $(wildcard eco/faults/*.patch))

# A picture of the ECO's layout for the run records: the new cells and the
# nets that they touch, highlighted over the placement.
.PHONY: eco-image
eco-image:
	@test -f $(ECO_FLOW)/final.odb || { echo "eco-image: no ECO database"; exit 1; }
	FLOW_DIR=$(ECO_FLOW) IMAGE=$(ECO_FLOW)/eco_full.png xvfb-run -a $(OPENROAD) -no_init -no_settings -gui -exit eco/eco_image.tcl
	pngquant --force 32 --output $(ECO_FLOW)/eco.png $(ECO_FLOW)/eco_full.png

# WORST PATHS THROUGH THE NEW LOGIC
# A report for the run records, not a check: eco/new_paths.tcl on the ECO's
# final database and SPEF in func mode, at SS and FF, for the cells that the
# ECO stage names on its "ECO cell" lines.
.PHONY: eco-new-paths
eco-new-paths: $(ECO_FLOW)/final.odb
	grep "^ECO cell" $(ECO_FLOW)/eco.log | awk '{print $$3}' > $(ECO_FLOW)/new_cells.txt
	set -o pipefail; for corner in SS FF; do \
	  CORNER=$$corner ODB=$(ECO_FLOW)/final.odb SPEF=$(ECO_FLOW)/final.spef NEW_CELLS=$(ECO_FLOW)/new_cells.txt \
	    $(OPENROAD) -exit -no_init -threads 1 eco/new_paths.tcl 2>&1 | grep "^NEW_PATHS" || exit 1; \
	done | tee $(ECO_FLOW)/new_paths.txt
