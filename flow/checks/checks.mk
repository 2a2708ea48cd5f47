# LAYOUT AND TIMING CHECKS
# Included by the Makefile, and run from the repository root. SPEF, when set,
# replaces the parasitics estimated from placement.
FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
ODB ?= $(FLOW_DIR)/3_3_place.odb
FLOORPLAN_ODB ?= $(FLOW_DIR)/2_1_floorplan.odb
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
SPEF ?=
CHECKS_DIR ?= $(FLOW_DIR)/checks
CHECK_TIMEOUT ?= 600

CHECK_ENV = ODB=$(ODB) FLOORPLAN_ODB=$(FLOORPLAN_ODB) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) SPEF=$(SPEF) \
  CHECKS_DIR=$(CHECKS_DIR) FLOW_HOME=$(FLOW_HOME)

.PHONY: slvt-share outline port-skew clock-slew layout-checks

layout-checks: slvt-share outline port-skew clock-slew

$(CHECKS_DIR):
	mkdir -p $@

# SESSIONS
# One openroad session for each MODE_CORNER, side by side, then one report and
# verdict from all. Without sessions the script runs once.
define sessions
@start=$$(date +%s); \
for session in $(or $(2),-); do \
  name=$(1)$$([ $$session = - ] || echo _$$session); rm -f $(CHECKS_DIR)/$$name.txt; \
  ( $(CHECK_ENV) MODE=$${session%_*} CORNER=$${session#*_} timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init \
      -threads 2 flow/checks/$(1).tcl > $(CHECKS_DIR)/$$name.log 2>&1; echo $$? > $(CHECKS_DIR)/$$name.status ) & \
done; wait; \
$(PYTHON) flow/checks/summary.py $(1) $(CHECKS_DIR) $(2) --seconds $$(( $$(date +%s) - start ))
endef

slvt-share: | $(CHECKS_DIR)
	$(call sessions,slvt_share)

outline: | $(CHECKS_DIR)
	$(call sessions,outline)

port-skew: | $(CHECKS_DIR)
	$(call sessions,port_skew,func_SS func_FF)

clock-slew: | $(CHECKS_DIR)
	$(call sessions,clock_slew,func_SS func_TT func_FF shift_SS shift_TT shift_FF)

# HOLD BUFFERS
# The hold<N> buffers of the final layout against HOLD_BUFFER_LIMIT, each
# counted against the stage that put it in, from 4_cts.odb to final.odb.
HOLD_BUFFER_LIMIT ?= 1200

.PHONY: hold-buffers hold-analysis
hold-buffers: CHECK_ENV += FLOW_DIR=$(FLOW_DIR) HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT)
hold-buffers: | $(CHECKS_DIR)
	$(call sessions,hold_buffers)

# The clock relation of each hold buffer's path in the final layout, with the
# worst path through every buffer searched at SS and FF side by side, then one
# report from both. This is a report, not a check.
HOLD_ANALYSIS_TIMEOUT ?= 3600
hold-analysis: ODB = $(FLOW_DIR)/final.odb
hold-analysis: SPEF = $(FLOW_DIR)/final.spef
hold-analysis: | $(CHECKS_DIR)
	@start=$$(date +%s); rm -f $(CHECKS_DIR)/hold_analysis.txt $(CHECKS_DIR)/hold_paths_*.status; \
	for corner in SS FF; do \
	  ( $(CHECK_ENV) FLOW_DIR=$(FLOW_DIR) STEP=paths MODE=func CORNER=$$corner timeout $(HOLD_ANALYSIS_TIMEOUT) \
	      $(OPENROAD) -exit -no_init -threads 2 flow/analysis/hold_paths.tcl > $(CHECKS_DIR)/hold_paths_$$corner.log 2>&1; \
	    echo $$? > $(CHECKS_DIR)/hold_paths_$$corner.status ) & \
	done; wait; \
	for corner in SS FF; do \
	  if [ "$$(cat $(CHECKS_DIR)/hold_paths_$$corner.status)" != 0 ]; then \
	    echo "hold-analysis: the $$corner session failed: $$(tail -1 $(CHECKS_DIR)/hold_paths_$$corner.log)"; exit 1; fi; \
	done; \
	$(CHECK_ENV) FLOW_DIR=$(FLOW_DIR) STEP=report timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -threads 2 \
	  flow/analysis/hold_paths.tcl > $(CHECKS_DIR)/hold_analysis.log 2>&1 \
	  || { echo "hold-analysis: the report failed: $$(tail -1 $(CHECKS_DIR)/hold_analysis.log)"; exit 1; }; \
	echo "hold-analysis: $(CHECKS_DIR)/hold_analysis.txt [$$(( $$(date +%s) - start )) s]"

# VIEWS
# The hand-off set against itself: pins of the LEF, the pin order file and the
# GDS labels; the Liberty views against the block's netlist and SPEF at each
# corner, within VIEW_TOLERANCE_PS; the SDC of each mode read in OpenSTA alone;
# two instances of the block linked, placed and timed from the views; and the
# same pair wired by OpenROAD's router, every block pin from the die edge,
# with no net unrouted and no marker of the router's rule check
# (ACCESS_THREADS threads).
# Views written as make views writes them agreed with the netlist to 0.6 ps,
# which is the linear reading of the clock-to-output tables. A slow view
# written with the port driver kept was 6.6 ps off on setup and 10.8 ps on
# clock-to-output, so the limit of 2 ps lies well between the two.
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEW_TOLERANCE_PS ?= 2
ACCESS_THREADS ?= 4
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
STA ?= sta
VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) CHECKS_DIR=$(CHECKS_DIR) FLOW_HOME=$(FLOW_HOME) VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) \
  NETLIST=$(VIEWS_DIR)/fogbow_iqc.v SPEF_FILE=$(VIEWS_DIR)/fogbow_iqc.spef SDC_VIEWS=constraints/views.sdc

.PHONY: views-check
views-check: | $(CHECKS_DIR)
	@start=$$(date +%s); rm -f $(CHECKS_DIR)/views_check_*.txt $(CHECKS_DIR)/views_check_*.status; \
	run() { name=$$1; shift; ( $(VIEW_ENV) timeout $(CHECK_TIMEOUT) "$$@" > $(CHECKS_DIR)/views_check_$$name.log 2>&1; \
	  echo $$? > $(CHECKS_DIR)/views_check_$$name.status ) & }; \
	run timing_SS env CORNER=SS $(OPENROAD) -exit -no_init -threads 1 flow/checks/views_timing.tcl; \
	run timing_FF env CORNER=FF $(OPENROAD) -exit -no_init -threads 1 flow/checks/views_timing.tcl; wait; \
	run sdc_func_SS env CORNER=SS MODE=func $(STA) -no_splash -exit flow/checks/views_sdc.tcl; \
	run sdc_shift_FF env CORNER=FF MODE=shift $(STA) -no_splash -exit flow/checks/views_sdc.tcl; wait; \
	run top $(OPENROAD) -exit -no_init -threads 1 flow/checks/views_top.tcl; \
	run pins $(PYTHON_KLAYOUT) flow/checks/views_pins.py $(VIEWS_DIR) $(CHECKS_DIR)/views_check_pins.txt; \
	run access $(OPENROAD) -exit -no_init -threads $(ACCESS_THREADS) flow/checks/pin_access.tcl; wait; \
	$(PYTHON) flow/checks/summary.py views_check $(CHECKS_DIR) pins timing_SS timing_FF sdc_func_SS sdc_shift_FF top access \
	  --every-text --seconds $$(( $$(date +%s) - start ))
