export DESIGN_NAME = fogbow_iqc
export DESIGN_NICKNAME = fogbow_iqc
export PLATFORM = asap7

# SOURCES
# VERILOG_FILES comes from the Makefile, which reads the list in design.json.
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc

# MACROS
# The kit's LEF and Liberty views only. The behavioural models are for simulation,
# and slang black-boxes every cell that ADDITIONAL_LIBS names.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# LIBRARIES
# Flip-flops and clock buffers come from the first Vt. The RVT buffer library is
# read only for the port driver of the SDC, and its cells are kept out of mapping.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# SYNTHESIS
# Keep every module as its own level, so that placement can find the solver by
# its instance path.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_OPT_HIER = 1

# The stock adder map (FAx1, HAxp5) and the fast ABC pass of Yosys give slow
# carry chains. Map adders as plain logic and let one ABC run map for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

export NUM_CORES = 8

# ROUTING
# M8 and M9 carry the chip grid, so signals stop at M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
