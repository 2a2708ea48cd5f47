include = ["signoff/fogbow_iqc.limits.toml", "signoff/fogbow_iqc.sources.toml"]
name = "fogbow_iqc-eco"
design = "build/eco/src/design.json"
patience = 4
related_clocks = [["clk", "hclk"]]

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"


# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held inactive while chains shift"

# PORTS
# Scan ports are timed in shift mode only as a share of the 10 ns period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]

# Shift mode keeps the functional port delays.
[[timing.port]]
name = ["smp_*", "tap_*", "h*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every transfer is a single word, so the byte lane bits and the NONSEQ/SEQ bit of AHB-Lite carry nothing the slave uses"

# FROZEN LAYOUT
# The ECO starts from the released layout. The registers that it adds are new
# sinks of the released clock nets. The released cells that it removes are the
# old next-state logic of irq_source and ack_rdata[5], which drives nothing
# once those registers take their new cones (the list is the ECO stage's log).
[frozen]
start = "build/flow/final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_accumulator/ev_saturated$_SDFF_PP0_", "u_accumulator/write_clamp[0]$_DFF_P_", "u_accumulator/write_clamp[1]$_DFF_P_",
          "u_regs/events[5]$_SDFF_PP0_", "u_regs/irq_enable[5]$_SDFF_PP0_",
          "u_regs._1020_", "u_regs._1021_", "u_regs._1022_", "u_regs._1023_", "u_regs._1024_",
          "u_regs._1028_", "u_regs._1354_", "u_regs._1355_", "u_regs._1356_", "u_regs._1357_",
          "u_regs._1358_", "u_regs._1359_", "u_regs._1360_", "u_regs._1361_", "u_regs._1362_",
          "u_regs._1363_", "u_regs._1365_", "u_regs._1366_"]
reason = "the SATURATED event adds five registers on the released clock nets, and the old next-state logic of two registers that it changes is swept"

# ECO TARGETS
# The synthesized netlists differ by 115 cells (53,845 against 53,730). Each
# added cell brings its output net and taps about one released net, and the
# router may rip up as many neighbours again, so the bound on rerouted nets is
# three nets for each cell that the ECO may add.
[[goal]]
figure = "cells_added"
max = 230

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 690
