# NETLIST SIMULATIONS
# Included by the Makefile, and run from the repository root.
FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
NETLIST ?= $(FLOW_DIR)/1_synth.v
ODB ?= $(FLOW_DIR)/3_3_place.odb
NETLIST_DIR ?= $(FLOW_DIR)/netlist
SIM_TIMEOUT ?= 600
BUILD_JOBS ?= $(or $(THREADS),8)
CELL_FLAVOURS = L SL R

NETLIST_BENCH = tb/fogbow_tb.sv tests/netlist/netlist_bench.sv
NETLIST_PLUSARGS ?=
NETLIST_TOOLS = tests/netlist/verilog_netlist.py tests/netlist/probe_paths.py tests/netlist/verilate.sh

.PHONY: reset-x scan-shift msub-dependency netlist-cycles netlist-checks FORCE
FORCE:

netlist-checks: reset-x scan-shift msub-dependency netlist-cycles

$(NETLIST_DIR):
	mkdir -p $@

# CELL MODELS
# The kit's models with 10 ps on every flip-flop output keep Icarus from
# clocking a new value into a flip-flop whose clock arrives delta cycles later.
# Verilator takes two-state models whose flip-flops assign with <= and need no delay.
$(NETLIST_DIR)/cells_kit.v: tests/netlist/cell_models.py | $(NETLIST_DIR)
	$(PYTHON) tests/netlist/cell_models.py --flow-home $(FLOW_HOME) --style kit --q-delay 0.01 --output $@ $(CELL_FLAVOURS)

$(NETLIST_DIR)/cells_two_state.v: tests/netlist/cell_models.py | $(NETLIST_DIR)
	$(PYTHON) tests/netlist/cell_models.py --flow-home $(FLOW_HOME) --style two-state --output $@ $(CELL_FLAVOURS)

# RESET-X
# Icarus, four-state, every flip-flop and SRAM word unknown at the start.
reset-x: $(NETLIST_DIR)/cells_kit.v
	@test -f $(NETLIST) || { echo "reset-x: FAIL, no netlist $(NETLIST)"; exit 1; }
	@start=$$(date +%s); \
	iverilog -g2012 -s reset_x_tb -o $(NETLIST_DIR)/reset_x.vvp $(NETLIST_DIR)/cells_kit.v macros/*.sv $(NETLIST) \
	  tests/netlist/reset_x_tb.sv > $(NETLIST_DIR)/reset_x_build.log 2>&1 \
	  || { grep -i error $(NETLIST_DIR)/reset_x_build.log | head -5; echo "reset-x: FAIL, the bench does not compile"; exit 1; }; \
	timeout $(SIM_TIMEOUT) vvp -n $(NETLIST_DIR)/reset_x.vvp > $(NETLIST_DIR)/reset_x.log 2>&1; status=$$?; \
	$(PYTHON) tests/netlist/results.py reset-x $(NETLIST_DIR)/reset_x.log --status $$status --netlist $(NETLIST) \
	  --report $(NETLIST_DIR)/reset_x.txt --seconds $$(( $$(date +%s) - start ))

# SCAN-SHIFT
# The stitched netlist is written from the database, its chains are traced
# from scan_in to scan_out, and Icarus shifts through them in shift mode and
# applies two captures. SCAN_SHIFT_ARGS passes plusargs to the bench, such as
# +scan_en_delay_ps=N for the time from a clk edge to a scan_en change.
SCAN_SHIFT_ARGS ?=

scan-shift: $(NETLIST_DIR)/cells_kit.v
	@test -f $(ODB) || { echo "scan-shift: FAIL, no database $(ODB)"; exit 1; }
	@start=$$(date +%s); \
	ODB=$(ODB) NETLIST_OUT=$(NETLIST_DIR)/stitched.v timeout $(SIM_TIMEOUT) $(OPENROAD) -exit -no_init \
	  tests/netlist/write_netlist.tcl > $(NETLIST_DIR)/stitched.log 2>&1 \
	  || { tail -3 $(NETLIST_DIR)/stitched.log; echo "scan-shift: FAIL, cannot write a netlist from $(ODB)"; exit 1; }; \
	longest=$$($(PYTHON) tests/netlist/scan_chains.py $(NETLIST_DIR)/stitched.v $(NETLIST_DIR)/chains.json) \
	  || { echo "$$longest"; exit 1; }; \
	iverilog -g2012 -s scan_shift_tb -o $(NETLIST_DIR)/scan_shift.vvp $(NETLIST_DIR)/cells_kit.v macros/*.sv \
	  $(NETLIST_DIR)/stitched.v tests/netlist/scan_shift_tb.sv > $(NETLIST_DIR)/scan_shift_build.log 2>&1 \
	  || { grep -i error $(NETLIST_DIR)/scan_shift_build.log | head -5; echo "scan-shift: FAIL, the bench does not compile"; exit 1; }; \
	timeout $(SIM_TIMEOUT) vvp -n $(NETLIST_DIR)/scan_shift.vvp +cycles=$$(( longest + 64 )) $(SCAN_SHIFT_ARGS) \
	  > $(NETLIST_DIR)/scan_shift.log 2>&1; status=$$?; \
	$(PYTHON) tests/netlist/results.py scan-shift $(NETLIST_DIR)/scan_shift.log --status $$status \
	  --chains $(NETLIST_DIR)/chains.json --netlist "$(NETLIST_DIR)/stitched.v (from $(ODB))" \
	  --report $(NETLIST_DIR)/scan_shift.txt --seconds $$(( $$(date +%s) - start ))

# CHIP TESTBENCH ON THE NETLIST
# One Verilator build and one workload run serve both checks below. The build
# is redone when the checksum of the netlist or of a source changes.
$(NETLIST_DIR)/bench.inputs: FORCE | $(NETLIST_DIR)
	@test -f $(NETLIST) || { echo "netlist bench: FAIL, no netlist $(NETLIST)"; exit 1; }
	@md5sum $(NETLIST) $(NETLIST_BENCH) $(NETLIST_TOOLS) macros/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST_DIR)/bench/netlist_bench: $(NETLIST_DIR)/bench.inputs $(NETLIST_DIR)/cells_two_state.v
	@start=$$(date +%s); \
	$(PYTHON) tests/netlist/probe_paths.py $(NETLIST) $(NETLIST_DIR)/msub_taps.sv && \
	tests/netlist/verilate.sh $(NETLIST_DIR)/bench netlist_bench $(BUILD_JOBS) $(NETLIST_DIR)/cells_two_state.v \
	  macros/*.sv $(NETLIST) $(NETLIST_DIR)/msub_taps.sv $(NETLIST_BENCH) > $(NETLIST_DIR)/bench_build.log 2>&1 \
	  || { tail -5 $(NETLIST_DIR)/bench_build.log; echo "netlist bench: FAIL, Verilator cannot build it"; exit 1; }; \
	echo "netlist bench: built in $$(( $$(date +%s) - start )) s"

# The run always ends with a log and its exit status, for the checks to judge.
$(NETLIST_DIR)/workload.log: $(NETLIST_DIR)/bench/netlist_bench
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $< +test=workload $(NETLIST_PLUSARGS) > $@.tmp 2>&1; echo $$? > $(NETLIST_DIR)/workload.status; \
	mv $@.tmp $@; echo $$(( $$(date +%s) - start )) > $(NETLIST_DIR)/workload.seconds

msub-dependency: $(NETLIST_DIR)/workload.log
	@$(PYTHON) tests/netlist/results.py msub-dependency $< --status $$(cat $(NETLIST_DIR)/workload.status) \
	  --netlist $(NETLIST) --report $(NETLIST_DIR)/msub_dependency.txt --seconds $$(cat $(NETLIST_DIR)/workload.seconds)

netlist-cycles: $(NETLIST_DIR)/workload.log
	@$(PYTHON) tests/netlist/results.py netlist-cycles $< --status $$(cat $(NETLIST_DIR)/workload.status) \
	  --netlist $(NETLIST) --report $(NETLIST_DIR)/netlist_cycles.txt --seconds $$(cat $(NETLIST_DIR)/workload.seconds)

# FROZEN NETLIST
# Assertions are not synthesized, so the synthesized netlist of the RTL freeze
# must come out again, with only Yosys's source attributes (file and line) moved.
.PHONY: frozen-netlist
frozen-netlist: $(FLOW_DIR)/1_synth.v
	$(PYTHON) tests/netlist/same_netlist.py tests/netlist/frozen_netlist.sha256 $(FLOW_DIR)/1_synth.v
