# POWER AND REPAIR ANALYSIS
# Included by the Makefile, and run from the repository root. The reports are
# read from a run of the sign-off command (SIGNOFF_OUT) and from the flow's
# databases, and are written to ANALYSIS_DIR. Nothing in the flow is changed.
FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff/fogbow_iqc
SDC_FUNC ?= constraints/func.sdc
ANALYSIS_DIR ?= $(FLOW_DIR)/analysis
ANALYSIS_ODB ?= $(FLOW_DIR)/final.odb
ANALYSIS_SPEF ?= $(FLOW_DIR)/final.spef
REPAIR_BASE_ODB ?= $(FLOW_DIR)/2_8_ports.odb
ANALYSIS_TIMEOUT ?= 1800

.PHONY: power-analysis sizing-analysis enable-analysis

$(ANALYSIS_DIR):
	mkdir -p $@

# One openroad session with two threads: script, report name and variables.
define analysis_session
@start=$$(date +%s); \
if ! $(3) timeout $(ANALYSIS_TIMEOUT) $(OPENROAD) -exit -no_init -threads 2 flow/analysis/$(1).tcl \
    > $(ANALYSIS_DIR)/$(2).log 2>&1; then \
  tail -20 $(ANALYSIS_DIR)/$(2).log; echo "$@: FAIL, see $(ANALYSIS_DIR)/$(2).log"; exit 1; \
fi; \
cat $(ANALYSIS_DIR)/$(2).txt; echo "$@: $(ANALYSIS_DIR)/$(2).txt in $$(( $$(date +%s) - start )) s"
endef

# POWER BY GROUP AND UNIT
power-analysis: | $(ANALYSIS_DIR)
	@start=$$(date +%s); \
	$(PYTHON) flow/analysis/power_units.py $(SIGNOFF_OUT) --report $(ANALYSIS_DIR)/power_units.md && \
	echo "$@: $(ANALYSIS_DIR)/power_units.md in $$(( $$(date +%s) - start )) s"

# REPAIR SIZING BY SLACK
# Masters of the floorplan's netlist against the final layout, timed at SS.
sizing-analysis: | $(ANALYSIS_DIR)
	$(call analysis_session,repair_sizing,repair_sizing,BASE_ODB=$(REPAIR_BASE_ODB) ODB=$(ANALYSIS_ODB) \
	  SPEF=$(ANALYSIS_SPEF) SDC_FUNC=$(SDC_FUNC) CORNER=SS CHECKS_DIR=$(ANALYSIS_DIR) FLOW_HOME=$(FLOW_HOME) \
	  INSTANCES=$(SIGNOFF_OUT)/power/instances.tsv)

# REGISTERS CLOCKED WITH THEIR ENABLE LOW
enable-analysis: | $(ANALYSIS_DIR)
	$(call analysis_session,enable_clocking,enable_clocking,ODB=$(ANALYSIS_ODB) SIGNOFF_OUT=$(SIGNOFF_OUT) \
	  ANALYSIS_DIR=$(ANALYSIS_DIR) FLOW_HOME=$(FLOW_HOME))
