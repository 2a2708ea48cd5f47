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
