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

# SLACK UNDER ESTIMATES AND EXTRACTION
# The global-route database under its own estimates against the detail-routed
# one, which holds the same cells, under the routed ECO stage's first
# extraction, for hold (slack-change-hold) or setup (slack-change-setup). The
# spread sets the margins of global-route repair.
.PHONY: slack-change-hold slack-change-setup
slack-change-hold: SLACK_SIDE = slack_min
slack-change-setup: SLACK_SIDE = slack_max
slack-change-hold slack-change-setup: | $(ANALYSIS_DIR)
	@for side in estimated extracted; do \
	  if [ $$side = estimated ]; then odb=5_1_grt.odb; spef=; else odb=5_2_route.odb; spef=$(FLOW_DIR)/5_3_eco_1.spef; fi; \
	  ( FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) STAGE_ODB=$$odb SPEF=$$spef SIDE=$(SLACK_SIDE) \
	    OUT=$(ANALYSIS_DIR)/$(SLACK_SIDE)_$$side.tsv timeout $(ANALYSIS_TIMEOUT) $(OPENROAD) -exit -no_init -threads 2 \
	    flow/analysis/endpoint_slack.tcl > $(ANALYSIS_DIR)/$(SLACK_SIDE)_$$side.log 2>&1; \
	    echo $$? > $(ANALYSIS_DIR)/$(SLACK_SIDE)_$$side.status ) & \
	done; wait; \
	for side in estimated extracted; do \
	  if [ "$$(cat $(ANALYSIS_DIR)/$(SLACK_SIDE)_$$side.status)" != 0 ]; then \
	    echo "$@: FAIL, the $$side session failed: $$(tail -1 $(ANALYSIS_DIR)/$(SLACK_SIDE)_$$side.log)"; exit 1; fi; \
	done
	$(PYTHON) flow/analysis/slack_change.py $(ANALYSIS_DIR)/$(SLACK_SIDE)_estimated.tsv \
	  $(ANALYSIS_DIR)/$(SLACK_SIDE)_extracted.tsv --near $(if $(filter slack_max,$(SLACK_SIDE)),160,40) --bins \
	  | tee $(ANALYSIS_DIR)/$@.txt

# CELL AREA BY ORIGIN
# One database's standard cells by the stage or repair that put them in.
.PHONY: area-analysis
area-analysis: | $(ANALYSIS_DIR)
	@set -o pipefail; FLOW_DIR=$(FLOW_DIR) ODB=$(ANALYSIS_ODB) timeout $(ANALYSIS_TIMEOUT) \
	  $(OPENROAD) -exit -no_init -threads 1 flow/analysis/area_origin.tcl 2>&1 | grep -v "^OpenROAD\|^Features\|^This program\|^Components" \
	  | tee $(ANALYSIS_DIR)/area_origin.txt; \
	grep -q "^total (no taps)" $(ANALYSIS_DIR)/area_origin.txt || { echo "$@: FAIL, no total"; exit 1; }
