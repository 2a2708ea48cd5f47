include = ["signoff/fogbow_iqc.limits.toml", "signoff/fogbow_iqc.sources.toml"]
design = "design.json"
patience = 4
related_clocks = [["clk", "hclk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"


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

# POWER AND AREA RECOVERY
# Both bounds are 5% under release 1.2's sign-off figures at the sustained
# workload (55.19 mW, of which 16.0 mW is the specification's SRAM load, and
# 7,929.6 um2 of standard cells). The hold buffer bound of 1,200 is held by
# make hold-buffers, since the command has no such figure.
[[goal]]
figure = "power_mw"
max = 52.4

[[goal]]
figure = "cell_area_um2"
max = 7530
