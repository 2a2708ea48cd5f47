Fogbow-IQC plan
===============

Fogbow-IQC measures the receive IQ imbalance and skew of one coherent channel from a training burst, and loads 48 FIR taps into the neighbouring 4x4 real FIR of the datapath. It is one flat hard macro, ``fogbow_iqc``, closed in ASAP7 at 1.0 GHz and placed twice on the chip. This document is the specification of the block: its formats, schedules, resets, floorplan, clocking and budgets. The ports and registers are specified in the interface document, and the chip-level figures in the integration notes.

Data flow
---------

A training burst brings 256 beats on each of the four rails XI, XQ, YI and YQ, with 16 signed 8-bit samples a beat. Capture writes each beat as one 128-bit word into the rail's capture SRAM, so a window holds 4,096 samples a rail. The correlator then sweeps the window and forms 126 correlations, which the accumulator adds into the active bank. After the programmed number of windows the banks swap. The solver scales the full bank, factors the 12x12 matrix, solves for the four output rails and converts the solutions to taps, which the tap output presents on the tap bus with a one-cycle load strobe.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Memories
   * - Capture
     - fogbow_capture
     - four fakeram_256x128 (XI, XQ, YI, YQ)
   * - Correlator
     - fogbow_correlator, fogbow_corr_lane
     - one fakeram_256x64 (preamble)
   * - Accumulator
     - fogbow_accumulator
     - two fakeregfile_128x64 (bank 0, bank 1)
   * - Solver
     - fogbow_solver, fogbow_solver_load, fogbow_regfile, fogbow_msub_lane, fogbow_rsqrt
     - none
   * - Tap output
     - fogbow_tap_output
     - none
   * - Control
     - fogbow_ahb_slave (hclk), fogbow_regs (clk)
     - none
   * - Wrappers
     - fogbow_sram_256x128, fogbow_sram_256x64, fogbow_sram_128x64, fogbow_clock_gate, fogbow_reset_sync
     -

The lane count ``LANES`` is set in ``fogbow_pkg``. It may range from 8 to 16, and 12 is the smallest count that meets the window-cycle bound. The first synthesis at 12 lanes gave 53,247 cells and the first placement 52,567, above the 50,000 first planned, so we keep 12 lanes. With the one-hot read selects, synthesis gives 53,730 cells and placement 53,524, and the routed block holds about 60,000 to 63,500 once the clock trees, hold buffers and slew repair are in (63,537 in the first make signoff run, 60,626 in the run of ed04eb6, whose clock tree puts in about 3,000 hold buffers against 7,400 in the first), so we plan for about 60,000 to 65,000 cells in the final layout. The main excess over the first estimate is in the lanes (about 970 cells each) and in the register file's four read ports (about 9,800 cells).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Sample
     - signed 8 bit, two's complement
   * - Preamble symbol
     - one bit a sample, 0 for +32 and 1 for -32
   * - Lane product
     - signed 16 bit, exact
   * - Lane sum
     - signed 27 bit, exact for 4,094 products
   * - Bank entry
     - signed 32 bit, saturating at -2^31 and 2^31 - 1
   * - Solver data (matrix, L, right-hand side, solution)
     - signed 18 bit with 16 fraction bits, range [-2, 2)
   * - Solver reciprocal (diagonal of the factor)
     - signed 18 bit with 12 fraction bits, range [-32, 32)
   * - Tap
     - signed 12 bit with 10 fraction bits, range [-2, 2)
   * - Diagonal load
     - unsigned 16 bit, in units of the solver data LSB (2^-16)

A lane sum cannot overflow, because 4,094 x 128 x 128 = 67,076,096 is below 2^26. Saturation therefore happens only when a window sum is added into a bank entry.

Correlations
------------

Sample ``n`` of a window (0 to 4,095) is sample ``n mod 16`` of beat ``n / 16``. The regressor has twelve entries, ``u_j[n] = rail_(j / 3)[n - (j mod 3)]`` for ``j`` = 0 to 11, so entry ``j`` is input rail ``j / 3`` (XI, XQ, YI, YQ) at delay ``j mod 3``. The desired output of output rail ``o`` is the preamble rail ``o`` one sample late, ``d_o[n] = p_o[n - 1]``, so the FIR can correct a skew of one sample either way. Every sum runs over the 4,094 indices ``n`` = 2 to 4,095, for which all three delays lie inside the window.

The 126 correlations are numbered ``c`` = 0 to 125.

- ``c`` below 78 is the matrix entry ``R[i][j] = sum u_i[n] u_j[n]`` for ``i >= j``, with ``c = i (i + 1) / 2 + j``. The diagonal entry of row ``i`` is ``c = i (i + 1) / 2 + i``.
- ``c`` from 78 is the cross-correlation ``P[o][j] = sum d_o[n] u_j[n]``, with ``c = 78 + 12 o + j``.

Sweep schedule
~~~~~~~~~~~~~~

A sweep reads the whole window once, and each lane forms one correlation over it. In sweep ``s`` lane ``l`` forms correlation ``c = s LANES + l``. With ``F = 126 / LANES`` full sweeps (integer division) there are ``r = 126 - F LANES`` correlations left over. If ``2 r`` is at most ``LANES``, the last sweep is split. Correlation ``F LANES + m`` is then formed by lane ``2 m`` over the even indices ``n`` and by lane ``2 m + 1`` over the odd indices, two samples a cycle from the same capture word, and the two lane sums are added before the bank. Otherwise the leftover correlations take one more full sweep.

.. list-table::
   :header-rows: 1

   * - LANES
     - Full sweeps
     - Last sweep
     - Sweep cycles
   * - 12
     - 10
     - split, 6 correlations
     - 43,008
   * - 13
     - 9
     - full, 9 correlations
     - 40,960
   * - 14
     - 9
     - none
     - 36,864
   * - 16
     - 7
     - full, 14 correlations
     - 32,768

A full sweep presents one sample index a cycle, ``n`` = 0 to 4,095, and a split sweep one pair ``(2 m, 2 m + 1)`` a cycle. Each capture SRAM is read every cycle at the word that holds the current sample. A position select for each rail drives a 16-bit pair bus to every lane. In a full sweep the bus carries the current sample in its low byte, and in a split sweep the even sample in its low byte and the odd sample in its high byte. The preamble SRAM is read at the same word address and gives one sign bit a rail, in pairs likewise.

A lane registers the pairs of its two operand rails in the SRAM access cycle and keeps the previous pairs. The delay select after these registers gives delays 0, 1 and 2 from the last three samples in a full sweep. In a split sweep it gives (even now, odd before, even before) to the even lane and (odd now, even now, odd before) to the odd lane. The 8x8 product takes one stage and the accumulate one more. A lane adds only the products of indices 2 to 4,095. The operand of a cross-correlation is the preamble rail at delay 1, taken as +32 or -32.

At the end of a sweep the lane sums move to result registers, and the accumulator adds them into the bank while the next sweep runs.

Accumulator banks
-----------------

A bank is one fakeregfile_128x64. Word ``w`` holds correlation ``2 w`` in bits 31:0 and correlation ``2 w + 1`` in bits 63:32, so the 126 correlations fill words 0 to 62. The accumulator reads a word, adds the two 27-bit window sums with 32-bit saturation, and writes it back. The first window of a bank writes its sums instead of adding them, so a bank is never cleared.

Each bank run has working registers, the burst count and the diagonal load, which are copied from their programming registers when the bank starts. A bank starts at reset, at a swap, and when the engine is enabled from idle. When the last bank write of a window retires, the window count of the bank rises by one. If it is then greater than or equal to the working burst count (a count of zero counts as one), the banks swap: the full bank's working diagonal load is copied into the solver's own register, the solve of the full bank starts, and the other bank starts. A swap waits for the solver to be idle, which it always is in practice, because a window takes over 40,000 cycles and a solve under 2,500.

Solver
------

Register file
~~~~~~~~~~~~~

The register file holds 90 entries of 18 bits. Entries 0 to 77 hold the lower triangle of the matrix, entry ``i (i + 1) / 2 + j`` for row ``i`` and column ``j <= i``, in the same order as the correlations. The factorization overwrites them with L, and the diagonal entry of each row with the reciprocal ``1 / L[i][i]`` in the reciprocal format. Entries 78 to 89 hold the right-hand side ``b_0`` to ``b_11`` of one output rail, and the forward and back solves overwrite them with the intermediate vector and then the solution.

It has four read ports and two write ports. A read goes from the registered address to the operand register in one cycle. The lanes register each read address decoded, one flip-flop an entry and port (360 in all), from the address of the issue cycle, so that each select flip-flop drives the 18 read gates of one entry and the cycle holds only the AND-OR select. With the address registered in binary and decoded in the read cycle, the first routed layout missed setup by 67 ps on these reads and broke the slew limit on the decoded select nets. Each entry is flip-flops behind a clock gate of its own.

Loading
~~~~~~~

The loader reads the twelve diagonal entries of the full bank and takes the largest, ``D``. Let ``m`` be the position of its highest set bit (``m = 0`` when ``D`` is zero or one), and ``e = 15 - m``, the scaling exponent, from -15 to 15. Every loaded entry ``X`` becomes ``X 2^e``, which puts the largest diagonal in [0.5, 1). The diagonal load is added to each diagonal entry before rounding. The value is then rounded to nearest with ties to even at the data LSB and saturated to 18 bits. A left shift is exact. The 48 cross-correlations are scaled in the same way, with the same ``e``, as each output rail's right-hand side is loaded.

Multiply-subtract lanes
~~~~~~~~~~~~~~~~~~~~~~~

Each lane owns two read ports and one write port. An operation reads ``a`` and ``b`` and computes one of

- ``MSUB``: ``c - round(a b)``, where ``c`` is the lane's own last result;
- ``PROD``: ``round(a b)``.

The ``b`` operand may be the constant 1.0 (65,536) in place of a read, so ``PROD`` with ``b = 1.0`` loads ``a`` unchanged. ``round`` is ``(a b + 2^15) >> 16`` for a data product and ``(a b + 2^11) >> 12`` for a product by a reciprocal, with an arithmetic shift, so ties round towards plus infinity, negative products included. The result is saturated to 18 bits after the subtraction. A product is saturated in the same way when it is the result.

The pipeline has five stages: read, two multiply stages, round with subtract and saturate, and write. The entry is written at the end of the write stage, and the sequencer may issue a read of it in the next cycle, so a dependent read follows 5 cycles after the operands of the producing operation were read. The requirement is 6 cycles or less. The sequencer keeps a pending bit for each entry. It is set when an operation that writes the entry issues and cleared one cycle before the write, and an operation is issued only when none of its operands is pending.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The unit takes a pivot ``v`` from lane 0's result, as an integer ``V`` in data LSBs, and returns ``min(floor(2^27 / q), 2^17 - 1)`` where ``q = floor(sqrt(V 2^14))``. That is the reciprocal of the square root of ``v`` in the reciprocal format, rounded down and saturated. It takes one bit a cycle, 16 cycles for the root and up to 18 for the quotient, and writes the result through lane 0's write port in the first cycle in which that port is free.

Order of operations
~~~~~~~~~~~~~~~~~~~

Each product is rounded, so the order is part of the function. Every value below is a chain on one lane: a ``PROD`` by 1.0 loads the first term, and each ``MSUB`` subtracts one product.

Factorization, for ``j`` = 0 to 11:

#. Pivot: ``v = A[j][j]``, then ``v = v - L[j][k] L[j][k]`` for ``k`` = 0 to ``j - 1``. If ``v <= 0`` the solve stops.
#. ``r_j = rsqrt(v)``, written into the diagonal entry of row ``j``.
#. For each row ``i > j``: ``s = A[i][j]``, then ``s = s - L[i][k] L[j][k]`` for ``k`` = 0 to ``j - 1``, written in place.
#. For each row ``i > j``: ``L[i][j] = s r_j``, a ``PROD`` by the reciprocal.

Forward solve of one output rail, for ``i`` = 0 to 11: ``v = b_i``, then ``v = v - L[i][k] y_k`` for ``k`` = 0 to ``i - 1``, and ``y_i = v r_i``.

Back solve, for ``i`` = 11 down to 0: ``v = y_i``, then ``v = v - L[k][i] w_k`` for ``k`` = 11 down to ``i + 1``, and ``w_i = v r_i``.

Tap conversion: tap ``12 o + i`` is ``w_i`` rounded to nearest with ties to even at ``2^-10`` (a shift by 6) and saturated to 12 bits. Tap ``t = (4 o + q) 3 + d`` weights input rail ``q`` at delay ``d`` in output rail ``o``, which is regressor entry ``j = 3 q + d``.

The four output rails are solved in the order XI, XQ, YI, YQ. The tap conversion takes each ``w_i`` from the write port as it is written, so the tap registers of a rail change during its back solve. The taps on the bus are valid only in the cycle in which ``tap_load`` is high, at the end of the solve.

Sequencer
~~~~~~~~~

Each lane issues in order from its own loop counters. Lane 0 takes the pivots and the row chains ``j + 2``, ``j + 4`` and so on, and lane 1 takes the scalings by ``r_j`` and the rows ``j + 1``, ``j + 3`` and so on. In both solves step ``i`` runs on lane ``i mod 2``, and the chain value ``v`` of a step is written into its right-hand-side entry, from which the scaling product reads it. A chain whose only term is a product by 1.0 (the column-0 row chains, forward step 0 and back step 11) is left out, which changes no result.

A pending bit protects only an entry whose producer has issued, so the lanes also keep an order between them:

- lane 1 scales column ``j`` only after lane 0 has reached pivot ``j``;
- lane 0's pivot terms wait for lane 1's scalings of the earlier columns, and its last pivot term for the first scaling of column ``j - 1``;
- lane 0's row chains of a column wait until lane 1 has scaled the column before;
- in the solves, a lane reads the other lane's ``y_k`` or ``w_k`` only after that lane has finished step ``k``.

The schedule does not depend on the data. A loaded solve takes 1,550 cycles from the edge that samples ``solve_start``, which is the bank swap, to the edge that raises ``tap_load``: 56 to load, 525 to factor, 242 for each output rail, and one in which the tap output registers the solver's commit into ``tap_load``. The bench measured 1,550 in the release run of 1.1 (commit eeef690, run record "Release run of 1.1").

Failure
~~~~~~~

A pivot that is zero or negative stops the solve. The taps are not loaded, ``tap_load`` stays low, the tap registers keep their values, and the event ``SOLVE_FAIL`` is set with the column in ``SOLVE_INFO``. All-zero samples with no diagonal load end this way at column 0. With a diagonal load the same samples give zero taps, which are loaded.

Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Window, 12 lanes: 10.5 sweeps of 4,096 sample cycles
     - 43,008
   * - Fill and drain, up to 20 a sweep and the last bank writes
     - about 220
   * - Window total, bound 43,500
     - about 43,230
   * - Loading: 12 diagonal reads, the maximum, 39 words of the matrix
     - about 60
   * - Factorization: 12 columns of about 40 cycles of reciprocal square root and 15 of chain and write latency
     - about 700
   * - Four output rails: 6 right-hand-side words, then 12 steps of about 10 cycles in each of the two solves
     - about 4 x 260
   * - Solve total, bound 2,500
     - about 1,800

``window_cycles`` counts the clk cycles from the edge that samples the last beat of a window to the edge that writes its last bank word. ``solve_cycles`` counts from the bank swap, which is the edge after the last bank write of the full bank, to the edge that raises ``tap_load``. The bench measures both at the ports. The window-done event is set on the edge after the last bank write, and the irq register samples it on the next hclk edge, so ``irq`` rises 2 or 3 clk cycles after the last bank write. The bench takes the last bank write as 2 cycles before ``irq`` rises for ``window_cycles``. For ``solve_cycles`` it counts from 2 cycles before ``irq`` rises for the window-done event of the bank's last window, which it takes as the swap, to the cycle in which it sees ``tap_load`` high. The bench counts cycles in its own processes, so each figure may differ from the count inside the design by one or two cycles either way (the workload reads 1,550, the count of the schedule). The margins against the bounds, 427 and 950 cycles, are far larger.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - clk
     - clk
     - 1.0 ns
     - capture, correlator, accumulator, solver, taps, control registers, every SRAM
   * - hclk
     - hclk
     - 2.0 ns
     - AHB-Lite address and data phase, request register, reply register, irq register

hclk is divided by two from clk outside the block, and each rising edge of hclk falls on a rising edge of clk. The two clocks are timed together. Each path between them runs register to register in one clk cycle, so the request and reply cross as levels with an acknowledge (a four-phase handshake). The clk side detects the rising edge of the request, so a request acts once although an hclk level lasts two clk cycles. The hclk side raises a new request only when the acknowledge is low.

rst_n resets the clk domain. It is asynchronous at the pin and enters fogbow_reset_sync, whose two flip-flops assert asynchronously and release on clk. Two plain flip-flops follow, so that the reset seen by the clk logic both asserts and releases on a clk edge. hresetn resets the hclk domain. AHB-Lite releases it synchronously to hclk but may assert it at any time, so the hclk flip-flops are reset while both hresetn and a two-flop copy of it on hclk are low. Assertion then takes effect on an hclk edge, two cycles after hresetn falls, and release takes effect on the edge at which the master leaves reset, so the first transfer after reset meets a slave that is out of reset. The transfer control does not wait for the copy: from the first hclk edge that sees hresetn low it takes no transfer, loads no write data and raises no request, and drops the transfer it holds, since a master in reset drives IDLE and no longer drives the write data. A write whose data phase meets hresetn is therefore made with the master's data when hresetn is high at the edge that takes its write data (the first hclk edge after the edge that takes its address), and not made when hresetn is low at that edge, so its target keeps the old value or takes the written one. Every clock gate in front of flip-flops that reset is open while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_n alone
     - 8 clk cycles
     - The clk logic is in reset from the second clk edge after rst_n falls, and every clk register holds its reset value after the third: the engine is idle and disabled, both window counts are zero, the taps are zero and tap_load is low, the events and counters are clear. Bank, capture and preamble contents are kept, and the first window after reset writes its bank. A transfer that waits on the clk domain ends with the two-cycle ERROR response, and every transfer gets ERROR until the clk domain leaves reset, 4 or 5 clk cycles after rst_n rises.
   * - hresetn alone
     - 4 hclk cycles
     - The AHB state, the request, reply and irq registers are cleared. From the first hclk edge that sees hresetn low, no transfer is taken and no request raised: a write whose write data would be taken at that edge is not made. A request in flight is dropped on the hclk side. The clk side completes an access it has started, a write included, but raises no acknowledge for it, and the next request is served once that access is over. irq rises again after reset if an enabled event is still pending in the clk domain.
   * - both
     - the longer of the two
     - Both effects. Every transfer ends with ERROR until the clk domain leaves reset, 4 or 5 clk cycles after rst_n rises, in whichever order the resets are released.

Modes are ``func`` (clk 1.0 ns, hclk 2.0 ns, scan_en at 0) and ``shift`` (both clocks 10 ns, scan_en at 1). Scan is full scan in 16 chains, 15 of equal length on clk and one on hclk, none mixing clocks and none ending on a synchronizer's first stage. The flip-flops other than the reset synchronizer's have synchronous resets, so each can become a scan flip-flop, since ASAP7's scan flip-flop has no reset. Each clock gate wraps an LVT ICG cell with its test enable on scan_en.

Each port of an accumulator bank is clocked through a clock gate of its own, opened by the port's enable (read or write). The macro does nothing on an edge with its enable low and its read port holds its data, so the gate changes no result. The macro's Liberty view charges 1.345 pJ for every clock edge whatever its enables do, and in the sustained workload a bank port is enabled in under 0.4% of the cycles, so its two clock pins took 5.4 mW for each bank in release 1.2. The capture SRAMs and the preamble SRAM are enabled in 92% of the cycles, and they stay on the clock.

Floorplan
---------

The outline is a rectangle of 2:1 at 52% starting utilization, where the utilization counts the synthesized cells and the 6,882 um2 of macros (four 16.72 x 84.0 um, one 16.72 x 42.0 um and two 8.36 x 33.6 um). The core area is therefore (cell area + 6,882 um2) / 0.52, and the height is the square root of half of it. The first placed run set the figures and the RTL freeze fixed them: the die is 231.66 x 117.99 um (27,333.6 um2) and the core 227.34 x 113.67 um (25,841.7 um2). The outline is now the specification's: its limits hold the die area to at most 27,334 um2 as a goal. The floorplan stage sets this core directly. A later synthesis with smaller cells (release 1.3) lowers the starting utilization, to 47.6%, and leaves the outline and the pins as they are. The solver fence kept the width that the freeze gave it (54.108 um) until the kit's low-drive cells filled it to 58.3% by the placer's count: its routes detoured, and 41 clock tree pins came out over 60 ps of slew at SS once routed, some of them at three times their global-route estimate (run record "The routed ECO on the low-drive layout"). It is now 60.48 um wide, with the solver's cells at 46.1% of it at the floorplan, and the banks and the preamble SRAM stand 6.4 and 3.2 um further west; the lane array between the capture SRAMs and the banks gives up 6.4 um. In the first such run the detailed route ended clean in 13 iterations against 17, and the extracted layout had 30 clock tree pins over 55 ps against 64 and met setup at SS by 1.8 ps against -8.6 ps.

The 1,091 south pins (512 sample bits, smp_valid, smp_sof, 576 tap bits and tap_load) sit on M5 and M7. They are ordered west to east as the datapath neighbour expects: the rails XI and XQ by sample, LSB first, then smp_valid and smp_sof, then YI and YQ, then the taps in tap order and tap_load. The sample pins take the west part of the edge and the tap pins the east part. The north edge holds the AHB ports and irq over the west half, the clocks and resets at the middle, and the test ports at the two ends.

- The capture SRAMs stand in two facing pairs in the south-west, XI (mirrored) and XQ with a channel between them, then YI (mirrored) and YQ, each pair above its rails' pins, with a band under them for the input registers.
- The lane array lies east of the capture SRAMs, with the preamble SRAM on its north side. The two banks stand between the lanes and the solver, pins towards the loader.
- The solver region lies east of the banks: the register file in the middle, one multiply-subtract lane on each side, the reciprocal square root on the north side and the tap conversion on the south side. The 576 tap registers line the south edge under the east half, each within 10 um of its pin.
- The control logic and the AHB slave sit in the band between the capture SRAMs and the north edge.
- Macros get 2 um halos and lie on the placement grid.

Power uses M1 and M2 rails, M5 and M6 straps and M7 straps, which are the block's VDD and VSS pins. The SRAM supply pins on M4 join M5 in a macro grid. Signals route on M1 to M7 and never above, because M8 and M9 carry the chip grid. The static drop is fed at the points where the chip's M8 straps cross the M7 straps, at the pitch given in the integration notes, and is held within 1.5% on each rail. The 3% from the bumps to any cell is shared between the levels, since the drops add: 1.5% for the block from the feed points to its cells, and 1.5% for the chip grid from the bumps to the feed points. The specification's limit for the block's own analysis stays at 3%, which the block's share meets with margin.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - smp_* pin to input register
     - 1,000 - 400 - 30 = 570 ps, register within 10 um of its pin
   * - Tap register to tap_* pin
     - 1,000 - 450 - 30 = 520 ps
   * - AHB ports and irq
     - 2,000 - 1,000 - 30 = 970 ps, outputs straight from registers
   * - Capture SRAM to lane operand register
     - SRAM 218 ps with 10% derate 240, position select 100, wire of up to 120 um 70, rail select 40, setup 20, uncertainty 30: about 500 ps
   * - Register file read
     - one-hot address register to operand register in one cycle, a 90-to-1 AND-OR select over about 40 x 40 um
   * - SRAM inputs
     - about 50 ps of hold at every corner
   * - smp_* pin to input register, hold
     - no minimum input delay, so the port buffer of each bit is an HB4xp67 delay cell (about 31 ps at FF) where a BUFx2 gave 13 ps, which covers a register near the mean arrival, and hold repair pads the registers that arrive later
   * - Between hclk and clk
     - 1,000 ps less the residual gap between the trees and the pin phase budget
   * - Residual gap between the trees
     - mean hclk arrival within 30 ps of the mean clk arrival at SS and at FF, on the final layout
   * - Port registers
     - clock arrival within 5% of the period of the mean at every corner, 50 ps on clk and 100 ps on hclk
   * - Clock pins
     - slew at most 60 ps at the slow corner, which is the tightest, under every clock gate too

The hclk tree is much shallower than the clk tree, so buffers at its root, put in by the clock-tree stage after the buffer at the clk pin, bring its mean arrival to that of clk. A gap between the two means takes the same amount from the hold margin of the crossings in one direction and from their setup in the other. Setup on these register-to-register hops has hundreds of ps to spare, so the gap is held to 30 ps (3% of the clk period) for the hold padding it costs. The clock-tree stage matches the means to within 8 ps at SS, which leaves the rest for the fast corner and for the change from estimated to extracted wires. ``make port-skew`` measures the gap on the final layout at SS and FF and fails above 30 ps.

Clock pin slew is judged at SS on extracted wires, and the clock-tree stage's placement estimates read long clock nets far too low: a net from one BUFx16f to three leaf buffers up to 144 um away read under 50 ps there and 91.7 ps once routed, in the first run with the 60.48 um fence. The clock-tree stage therefore splits a net by length as well as by estimated slew: a net of two sinks or more whose farthest sink is over 90 um from its buffer gets a copy of that buffer, at the same depth of the tree, for the farther half of its sinks, and the copy stands on the line from its driver to the centre of those sinks where the longer of its input wire and its farthest output wire is least. In that run, copies 98 and 100 um from their two sinks stayed under 60 ps and one 102 um from its farthest sink read 61.5 ps. The routed ECO stage then splits and upsizes what extraction still shows over 55 ps, in both of its rounds, since its route after a round moves slews by several ps. The last repair stage after it resizes the driver of each clock net still over 55 ps, or gives it a copy of its driver for its farther sinks where its wire, not its driver, sets the slew, and gives a signal net whose wire sets its slew, or whose driver is already the largest of its kind, such as a scan_en branch along a column of clock gates in the solver fence, a buffer for its farther group of sinks.

Each stage that legalizes cells, detailed placement, the clock-tree stage and the clock ECO, ends with its last legalization and writes its database, and the legalizer's mirror step, which only mirrors cells in their sites, runs in a stage of its own on that database read from its file, before anything else is loaded (flow/place_mirror.tcl, flow/mirror.tcl, flow/clock_mirror.tcl). The step breaks ties between cells in an order set by where the session put the nets in memory, and at the end of a session that had repaired the design on several threads it mirrored a different set of clock buffers from one input in different runs, so clean builds of one commit took different layouts (DR-52). make repeat-stages runs each of these stages four times on one input database and fails unless all four write the same bytes.

The chip may deliver hclk up to 50 ps before or after clk at the pins (integration notes). The constraints add this pin phase to the uncertainty of the paths between the two clocks (80 ps for setup, 58 ps for hold). Release 1.2 set it as a source latency of -50 and +50 ps on hclk, which counted the phase between the AHB ports and the hclk registers too, since OpenSTA gives no common-path credit to a launch at a reference pin. The AHB inputs and outputs then needed about 100 ps of hold padding (864 hold buffers) for a phase that they do not have.

Hold is repaired three times, each on better parasitics, and a fourth time where the routed ECO's last route leaves a miss. The clock-tree stage repairs to the 8 ps of the constraints alone, on placement estimates, once the tree is final, because global routing repairs again. Global routing repairs with a margin of 10 ps: on release 1.2's layout, of the 8,358 endpoints within 40 ps of a hold miss, 1% lost more than 8.5 ps at FF from the global-route estimate to extraction and 0.1% more than 12.7 ps (run record "Power and area recovery: analysis"), and on the fourth layout with the kit's low-drive cells, of 8,018 such endpoints, 1% lost more than 9.0 ps and 0.1% more than 15.6 ps (run record "The routed ECO on the low-drive layout"). The routed ECO stage repairs on extracted parasitics with a margin of 5 ps, and the slew limit with a margin of 10%: with 10 ps and 25% its first round on the fourth low-drive run put 263 buffers into the solver fence for one endpoint under 0 ps and 15 nets over the limit, and the block's route after it did not end in a usable time, while with 5 ps and 10% it put in 48 and the route ended clean in 22 iterations (run record "The routed ECO on the low-drive layout"). What the route after a round moves is repaired by the second round. What the second round's route moves (setup, hold, signal slew and clock pin slew) is repaired by a last repair in passes, each judged on extracted parasitics: a net whose wire sets its slew gets a buffer for its farther group of sinks, a clock net whose wire sets its slew a copy of its driver for its farther sinks, any other driver over a limit a cell of enough drive, and then setup and hold are repaired to 5 ps at SS and FF as in the routed ECO, where the pass's input misses them. The new and resized cells are legalized with a free site on each side, and only their nets are routed again between the kept wires, or the whole block from a new global route where that route does not end clean. Once setup and hold are met and nothing is over its limit the stage writes its database; where three passes leave a miss, or a route does not end clean, it stops the flow with an error, so that no later stage builds on it. The last repair is a stage of its own, which reads the routed ECO's database from its file: run in the routed ECO's session, where the detailed router kept its state from the second round's route, the same repair of the same database left 9 slew violations up to 398.1 ps, where a session of its own left none (run record "Second release run of 1.3"). Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which give up to 31 ps at FF in 0.10 um2 against 13 ps in 0.07 um2 from a BUFx2. Before each hold repair at global routing and in the routed ECO, scan links (QN to the next SI) under the margin get delay cells of their own in front of the SI pin, an HB1xp67 sized up as far as HB4xp67 and then another in series, since hold repair once stalled on such a link for 280 iterations and left the incremental global route unusable; an incremental global route that fails is replaced by a full one. Setup is repaired at global routing to a margin of 5 ps. On release 1.2's layout every endpoint within 60 ps of a setup miss at SS under the global-route estimate (38 of them, the solver's loader) gained 26.7 ps or more once extracted. Endpoints of the solver's pending flags and of the tap registers lost up to 41 ps, from 60 ps or more, so they kept at least 19 ps. With the low-drive cells, every endpoint within 20 ps of a setup miss gained 8.8 ps or more, while the pending flags lost up to 44.5 ps from 20 to 40 ps and a register-file entry 102.8 ps from 140 to 160 ps, on the register file's detours through the solver fence; a margin to cover those would repair hundreds of paths on estimates that are that far off, so the margin stays at 5 ps. Should such a path come within 5 ps at global routing, or miss once extracted, the routed ECO stage repairs it on extracted parasitics.

OCV is 5% on cells and nets and 10% on the SRAMs, which have only a typical view, so every figure on a macro path is an estimate. LVT is the first threshold (flip-flops and clock buffers), SLVT is used only where a path needs it and on at most 35% of the cells, and RVT serves power recovery.

Synthesis and repair may use the kit's low-drive cells (the xp33, xp5 and xp67 sizes), which the platform bars to ease congestion. An inverting gate of the smallest size takes 0.058 to 0.087 um2 where the x1 and x2 gates that synthesis otherwise maps to take 0.087 to 0.117 um2. On the same RTL the synthesized cells came to 5,428 um2 in 51,930 cells, against 6,563 um2 in 53,849 cells without them. The delay cells (HB1xp67 to HB4xp67) stay barred but for hold repair and the sample-bus port buffers, and the 1.5-drive sizes stay barred.
