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

# SYNTHESIS
# The frozen recipe of the Makefile, on the copy's RTL.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) flow/rtl_files.py))

eco-synth: eco-source
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" $(ECO_FLOW)/1_synth.v
