FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
THREADS ?= 8
SHELL := /bin/bash
export FLOW_DIR FLOW_HOME

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
ORFS_WORK = $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/fogbow_iqc/base

# The RTL list of design.json, or every rtl/*.sv with the package first.
RTL_FILES ?= $(shell $(PYTHON) flow/rtl_files.py)

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command
# line. It is kept in flow/dont_use.txt, which the flow's stages read too.
# DFFHQx4 has no scan twin, and RVT cells are only read for the port driver.
DONT_USE = $(shell cat flow/dont_use.txt)

.PHONY: repeat-stages all synth floorplan place check-floorplan early image ci clean-flow FORCE model-test cases check-cases bench function views integration-figures
all: place

$(FLOW_DIR):
	mkdir -p $@

# Content stamps. A stage runs again only when the checksum of its inputs changes.
define stamp
$(FLOW_DIR)/$(1).inputs: $(filter $(FLOW_DIR)/%,$(2)) FORCE | $(FLOW_DIR)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# One openroad stage: its script, the files it reads and the database it writes.
define stage
$(eval $(call stamp,$(1),flow/$(2).tcl flow/setup.tcl $(3)))
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	@start=$$$$(date +%s); set -o pipefail; \
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(2).tcl 2>&1 | tee $(FLOW_DIR)/$(1).log && \
	echo "STAGE $(1) $$$$(( $$$$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/$(1).log
endef

# SYNTHESIS
$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk flow/dont_use.txt))

# ORFS makes 1_2_yosys.v and its .sdc with one recipe that races with
# itself under -j, so its make runs serially even inside make ci.
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.inputs
	rm -rf $(ORFS_WORK)
	$(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  PROJECT_ROOT=$(CURDIR) VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(DONT_USE)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/fogbow_iqc/base/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt
	cp $(ORFS_WORK)/logs/asap7/fogbow_iqc/base/1_2_yosys.log $(FLOW_DIR)/1_synth.log

synth: $(FLOW_DIR)/1_synth.v

# FLOORPLAN
$(eval $(call stage,2_1_floorplan,floorplan,$(FLOW_DIR)/1_synth.v))
$(eval $(call stage,2_2_macros,macros,$(FLOW_DIR)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pins,pins,flow/pins.order $(FLOW_DIR)/2_2_macros.odb))
$(eval $(call stage,2_4_taps,taps,$(FLOW_DIR)/2_3_pins.odb))
$(eval $(call stage,2_5_pdn,pdn,$(FLOW_DIR)/2_4_taps.odb))
$(eval $(call stage,2_6_region,region,$(FLOW_DIR)/2_5_pdn.odb))
$(eval $(call stage,2_7_scan,scan_swap,$(FLOW_DIR)/2_6_region.odb))
$(eval $(call stage,2_8_ports,port_registers,$(FLOW_DIR)/2_7_scan.odb))

floorplan: $(FLOW_DIR)/2_8_ports.odb

# PLACEMENT
$(eval $(call stage,3_1_global,global_place,constraints/flow.sdc $(FLOW_DIR)/2_8_ports.odb))
$(eval $(call stage,3_2_stitch,scan_stitch,$(FLOW_DIR)/3_1_global.odb))
$(eval $(call stage,3_3_legal,detail_place,constraints/flow.sdc $(FLOW_DIR)/3_2_stitch.odb))
$(eval $(call stage,3_3_place,place_mirror,$(FLOW_DIR)/3_3_legal.odb))

# The report stage also fails the build on an unconstrained endpoint, an illegal
# macro, a supply pin off its net or an illegal placement.
$(eval $(call stamp,3_place_report,flow/place_report.tcl flow/setup.tcl constraints/flow.sdc $(FLOW_DIR)/3_3_place.odb))
$(FLOW_DIR)/3_place_report.txt: $(FLOW_DIR)/3_place_report.inputs
	set -o pipefail; $(OPENROAD) -exit -no_init -threads $(THREADS) flow/place_report.tcl 2>&1 | tee $@.tmp
	mv $@.tmp $@

place: $(FLOW_DIR)/3_place_report.txt

# CLOCK TREE AND ROUTING
$(eval $(call stage,4_1_tree,cts,constraints/flow.sdc $(FLOW_DIR)/3_3_place.odb))
$(eval $(call stage,4_cts,mirror,constraints/flow.sdc $(FLOW_DIR)/4_1_tree.odb))
$(eval $(call stage,4_2_legal,clock_eco,constraints/flow.sdc $(FLOW_DIR)/4_cts.odb))
$(eval $(call stage,4_2_clock,clock_mirror,constraints/flow.sdc $(FLOW_DIR)/4_2_legal.odb))
$(eval $(call stage,5_1_grt,global_route,constraints/flow.sdc $(FLOW_DIR)/4_2_clock.odb))
$(eval $(call stage,5_2_route,detail_route,constraints/flow.sdc $(FLOW_DIR)/5_1_grt.odb))
$(eval $(call stage,5_3_eco,route_eco,flow/extract.tcl flow/clock_nets.tcl flow/eco_common.tcl constraints/flow.sdc $(FLOW_DIR)/5_2_route.odb))
$(eval $(call stage,5_3_last,route_last,flow/extract.tcl flow/clock_nets.tcl flow/eco_common.tcl flow/last_repair.tcl constraints/flow.sdc $(FLOW_DIR)/5_3_eco.odb))
$(eval $(call stage,5_4_fill,fill,constraints/flow.sdc $(FLOW_DIR)/5_3_last.odb))
$(eval $(call stage,final,final,constraints/flow.sdc flow/wire_ends.tcl $(FLOW_DIR)/5_4_fill.odb))

# REPEATED STAGES
# Each stage that legalizes and mirrors cells, run REPEAT_RUNS times on one
# input database, in fresh folders: every run must write the same bytes.
REPEAT_RUNS ?= 4
REPEAT_DIR ?= $(FLOW_DIR)/../repeat
repeat-stages: $(FLOW_DIR)/3_2_stitch.odb $(FLOW_DIR)/4_1_tree.odb $(FLOW_DIR)/4_cts.odb
	$(PYTHON) flow/repeat_stage.py --runs $(REPEAT_RUNS) --threads $(THREADS) --work $(REPEAT_DIR)/place \
	  --input $(FLOW_DIR)/3_2_stitch.odb detail_place:3_3_legal.odb place_mirror:3_3_place.odb
	$(PYTHON) flow/repeat_stage.py --runs $(REPEAT_RUNS) --threads $(THREADS) --work $(REPEAT_DIR)/tree \
	  --input $(FLOW_DIR)/4_1_tree.odb mirror:4_cts.odb
	$(PYTHON) flow/repeat_stage.py --runs $(REPEAT_RUNS) --threads $(THREADS) --work $(REPEAT_DIR)/clock \
	  --input $(FLOW_DIR)/4_cts.odb clock_eco:4_2_legal.odb clock_mirror:4_2_clock.odb

cts: $(FLOW_DIR)/4_2_clock.odb
route: $(FLOW_DIR)/5_3_last.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds

# GDS
# The cells stay instances of the kit's GDS. The fakeram and fakeregfile macros
# have no layout, and the merge stops on an empty cell unless they are allowed.
# The .lyt finds its LEFs from the DEF's folder, or the vias go missing.
# KLayout joins a run whose first or last segment is shorter than half the wire
# width and draws it with the extensions of its end points alone, which can
# drop metal that the database holds. final.tcl rewrites such ends, and a
# warning of this kind left in the log stops the GDS.
KLAYOUT ?= klayout
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(FLOW_DIR)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) --reference-dir $(abspath $(FLOW_DIR))

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=fogbow_iqc \
	  -rd in_def=$(abspath $(FLOW_DIR))/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= \
	  -rd out_file=$(abspath $(FLOW_DIR))/final.tmp.gds -rd tech_file=$(abspath $(FLOW_DIR))/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/final_gds.log
	@if grep "Joining path" $(FLOW_DIR)/final_gds.log; then \
	  echo "GDS: $$(grep -c "Joining path" $(FLOW_DIR)/final_gds.log) runs joined by the DEF reader"; exit 1; fi
	mv $(FLOW_DIR)/final.tmp.gds $@

# HAND-OFF VIEWS
# Each timing view is written in a session of its own with one corner loaded,
# from constraints without the port driver. The SDC of each mode is written
# plain, with the reference pins that the mean arrival picked. The views
# folder holds the set that the chip takes, as hard links.
VIEWS_DIR ?= $(FLOW_DIR)/views
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(FLOW_DIR)/fogbow_iqc_%.lib: $(FLOW_DIR)/final.odb flow/timing_view.tcl flow/setup.tcl constraints/views.sdc
	set -o pipefail; CORNER=$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/timing_view.tcl 2>&1 \
	  | tee $(FLOW_DIR)/view_$*.log

$(FLOW_DIR)/fogbow_iqc_%.sdc: $(FLOW_DIR)/final.odb flow/handoff_sdc.tcl flow/setup.tcl constraints/%.sdc constraints/flow.sdc
	set -o pipefail; MODE=$* $(OPENROAD) -exit -no_init -threads $(THREADS) flow/handoff_sdc.tcl 2>&1 \
	  | tee $(FLOW_DIR)/view_$*_sdc.log

# The LEF's pin cut-outs are measured against the metal of the GDS.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The block's LEF view is kept out of the DEF's folder: the GDS stream reads
# every LEF there, and a second MACRO fogbow_iqc would stop it when the GDS is
# made again in a folder that already holds the views.
$(FLOW_DIR)/abstract/fogbow_iqc.lef: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds flow/abstract_lef.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/abstract_lef.py $(FLOW_DIR)/final.lef $(FLOW_DIR)/final.gds $(TECH_LEF) $@

$(FLOW_DIR)/pins.order: flow/pin_order.py rtl/fogbow_iqc.sv | $(FLOW_DIR)
	$(PYTHON) flow/pin_order.py rtl/fogbow_iqc.sv $@
	cmp $@ flow/pins.order

VIEW_FILES = fogbow_iqc.gds:final.gds fogbow_iqc.lef:abstract/fogbow_iqc.lef fogbow_iqc.v:final.v \
  fogbow_iqc.spef:final.spef fogbow_iqc_slow.lib:fogbow_iqc_slow.lib fogbow_iqc_fast.lib:fogbow_iqc_fast.lib \
  fogbow_iqc_func.sdc:fogbow_iqc_func.sdc fogbow_iqc_shift.sdc:fogbow_iqc_shift.sdc pins.order:pins.order

views: $(addprefix $(FLOW_DIR)/,final.gds abstract/fogbow_iqc.lef fogbow_iqc_slow.lib fogbow_iqc_fast.lib \
    fogbow_iqc_func.sdc fogbow_iqc_shift.sdc pins.order)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for pair in $(VIEW_FILES); do ln -f $(FLOW_DIR)/$${pair#*:} $(VIEWS_DIR)/$${pair%%:*}; done
	ls -l $(VIEWS_DIR)

# The figures of the integration notes, from the final database as it stands.
# It builds nothing, so that it can run on a copied database.
integration-figures:
	@test -f $(FLOW_DIR)/final.odb -a -f $(FLOW_DIR)/final.spef || { echo "integration-figures: no final database"; exit 1; }
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/integration_figures.tcl

# A picture of the routed block for the run records. The wires need a
# palette of 32 colours to stay under 300 KB.
route-image: $(FLOW_DIR)/final.odb
	IMAGE=$(FLOW_DIR)/route_full.png ODB=final.odb xvfb-run -a $(OPENROAD) -no_init -no_settings -gui -exit flow/image.tcl
	pngquant --force 32 --output $(FLOW_DIR)/route.png $(FLOW_DIR)/route_full.png

# A floorplan picture of the final layout for the README: macros, the solver
# fence and the pin groups, without wires or fill.
overview-image: $(FLOW_DIR)/final.odb
	IMAGE=$(FLOW_DIR)/overview_full.png ODB=final.odb xvfb-run -a $(OPENROAD) -no_init -no_settings -gui -exit flow/overview_image.tcl
	pngquant --force 32 --output $(FLOW_DIR)/overview.png $(FLOW_DIR)/overview_full.png

# CHECKS
# The pin order file is committed with its generator, and must equal its output.
PIN_ORDER ?= flow/pins.order

check-floorplan: $(FLOW_DIR)/3_3_place.odb
	$(PYTHON) flow/pin_order.py rtl/fogbow_iqc.sv $(FLOW_DIR)/pins.order
	cmp $(FLOW_DIR)/pins.order flow/pins.order
	set -o pipefail; PIN_ORDER=$(PIN_ORDER) $(OPENROAD) -exit -no_init flow/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_DIR)/check_floorplan.txt

# A picture of the placed block for the run records, quantized to stay small.
# Needs xvfb-run and pngquant (Debian packages xvfb and pngquant).
image: $(FLOW_DIR)/3_place_report.txt
	IMAGE=$(FLOW_DIR)/3_place_full.png ODB=3_3_place.odb xvfb-run -a $(OPENROAD) -no_init -no_settings -gui -exit flow/image.tcl
	pngquant --force --quality=40-80 --output $(FLOW_DIR)/3_place.png $(FLOW_DIR)/3_place_full.png

early: $(FLOW_DIR)/3_3_place.odb
	signoff run signoff/fogbow_iqc.toml --early $(FLOW_DIR)/3_3_place.odb $(SIGNOFF_CORES)

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) model/gen_cases.py

# The committed vectors must be what the model writes.
check-cases:
	rm -rf $(FLOW_DIR)/../cases
	$(PYTHON) model/gen_cases.py --output $(FLOW_DIR)/../cases
	diff -r -x README.rst tests/cases $(FLOW_DIR)/../cases

# FUNCTION
# Each partial run has its own folder, since a run empties its folder first and
# the full sign-off run uses the default one. SIGNOFF_JOBS caps signoff's cores
# (default every core).
SIGNOFF_JOBS ?=
SIGNOFF_CORES = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/fogbow_iqc.toml --only lock,design,bench --out build/signoff/bench $(SIGNOFF_CORES)

function:
	signoff run signoff/fogbow_iqc.toml --only $(FUNCTION_CHECKS) --out build/signoff/function $(SIGNOFF_CORES)

# CI
# The function checks need no flow and run beside it, as do the place report,
# the floorplan check and the early run, which all read the placed database.
# The flow keeps THREADS (the sign-off flow's 8), and signoff gets the other
# cores of the machine. Every part runs even when another fails.
CI_CORES ?= $(shell nproc)
CI_PARTS = model-test check-cases function place check-floorplan early

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) -k --output-sync=target $(CI_PARTS) \
	  SIGNOFF_JOBS=$$(( $(CI_CORES) > $(THREADS) + 1 ? $(CI_CORES) - $(THREADS) : 1 )); status=$$?; \
	echo "CI $$( [ $$status = 0 ] && echo PASS || echo FAIL ) in $$(( $$(date +%s) - start )) s"; exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)

# The supply feed points for signoff's drop analysis, from the M7 straps of the
# grid. The file is committed with this generator and must equal its output.
signoff/fogbow_iqc.sources.toml: $(FLOW_DIR)/2_5_pdn.odb flow/power_sources.tcl
	SOURCES=$@ $(OPENROAD) -exit -no_init flow/power_sources.tcl

# OWN SIGN-OFF SCRIPTS
include tests/netlist/netlist.mk flow/checks/checks.mk tests/faults/faults.mk flow/analysis/analysis.mk

# SIGN-OFF
# Everything from a clean checkout: the flow to GDS and the hand-off views, the
# sign-off command, and the project's own scripts on the final netlist,
# database and extracted parasitics. The parts run side by side, and every
# part runs even when another fails. Each writes its verdict to
# $(SIGNOFF_SUMMARY), and the target fails unless the command says SIGNOFF PASS
# and every own script passes.
# The sign-off command's figures are compared with runs/signoff.csv by its
# record check; SIGNOFF_ARGS=--record writes them there instead.
SIGNOFF_OUT ?= build/signoff/fogbow_iqc
SIGNOFF_SUMMARY = $(FLOW_DIR)/signoff_summary.txt
SIGNOFF_ARGS ?=
FINAL_CHECKS = ODB=$(FLOW_DIR)/final.odb SPEF=$(FLOW_DIR)/final.spef CHECKS_DIR=$(FLOW_DIR)/checks_final
FINAL_NETLIST_CHECKS = NETLIST=$(FLOW_DIR)/final.v ODB=$(FLOW_DIR)/final.odb NETLIST_DIR=$(FLOW_DIR)/netlist_final
OWN_CHECKS = frozen-netlist reset-x scan-shift msub-dependency netlist-cycles slvt-share outline port-skew clock-slew hold-buffers views-check assertion-faults

.PHONY: signoff signoff-command own-checks
signoff: | $(FLOW_DIR)
	@rm -f $(SIGNOFF_SUMMARY)
	-@$(MAKE) --no-print-directory -j 2 -k signoff-command own-checks
	@[ -s $(SIGNOFF_SUMMARY) ] || echo "flow FAIL: no views were built, so neither the sign-off command nor the own scripts ran ($$(grep -h "FAILED:" $(FLOW_DIR)/*.log 2>/dev/null | tail -1))" > $(SIGNOFF_SUMMARY)
	@echo "SUMMARY of make signoff"; cat $(SIGNOFF_SUMMARY)
	@! grep -qv "^[a-z-]* PASS:" $(SIGNOFF_SUMMARY)

# One run of the sign-off command: configuration, output folder, summary label.
define signoff_run
	@set -o pipefail; signoff run $(1) --out $(2) $(SIGNOFF_ARGS) 2>&1 | tee $(FLOW_DIR)/$(3).log; status=$$?; \
	verdict=$$(grep -o "^SIGNOFF [A-Z]*" $(FLOW_DIR)/$(3).log | tail -1); \
	result=$${verdict#SIGNOFF }; \
	echo "$(3) $${result:-FAIL}: $$(grep "^SIGNOFF" $(FLOW_DIR)/$(3).log | tail -1) (exit $$status)" \
	  >> $(SIGNOFF_SUMMARY); \
	[ "$$result" = PASS ]
endef

signoff-command: views
	$(call signoff_run,signoff/fogbow_iqc.toml,$(SIGNOFF_OUT),signoff-run)

# The own scripts.
own-checks: views
	@for check in $(OWN_CHECKS); do \
	  case $$check in reset-x|scan-shift|msub-dependency|netlist-cycles) vars="$(FINAL_NETLIST_CHECKS)";; \
	    *) vars="$(FINAL_CHECKS)";; esac; \
	  if $(MAKE) --no-print-directory $$check $$vars > $(FLOW_DIR)/own_$$check.log 2>&1; then result=PASS; else result=FAIL; fi; \
	  line=$$(grep -E "^$$check: (PASS|FAIL)" $(FLOW_DIR)/own_$$check.log | tail -1); \
	  echo "$$check $$result: $${line:-$$(tail -1 $(FLOW_DIR)/own_$$check.log)}" >> $(SIGNOFF_SUMMARY); \
	done
