# Fogbow-IQC

Fogbow-IQC is the receive IQ-imbalance and skew calibration engine of an 800G coherent DSP. It captures a training burst on four rails, correlates it with itself and with the known QPSK preamble on 12 multiply-accumulate lanes, accumulates the correlations over bursts, solves the 12x12 normal equations by Cholesky factorization, and loads 48 taps of 12 bits into the neighbouring 4x4 real FIR. It is one flat hard macro, `fogbow_iqc`, in ASAP7 at 1.0 GHz with seven SRAM macros.

Status: trial netlist. Not signed off.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz (clk), 500 MHz (hclk) | open | |
| window_cycles | at most 43,500 | open | |
| solve_cycles | at most 2,500 | open | |

## Use

The test command, which CI runs, is `make ci`.

Tools the project needs, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog and Python 3.
