Fogbow-IQC interface
====================

The block has a sample bus from the front end, a tap bus to the neighbouring FIR, an AHB-Lite slave on the fabric clock with one interrupt, clocks and resets, and scan ports. Everything a port or a register shows is given here, with the outcome wherever two requests can meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - hclk
     - in
     - 1
     -
     - AHB-Lite clock, clk divided by two, rising edges on rising edges of clk
   * - rst_n
     - in
     - 1
     - async
     - clk-domain reset, active low
   * - hresetn
     - in
     - 1
     - hclk
     - hclk-domain reset, active low, released on hclk
   * - smp_xi, smp_xq, smp_yi, smp_yq
     - in
     - 128 each
     - clk
     - one beat of 16 samples a rail, sample ``s`` in bits ``8 s + 7`` to ``8 s``, sample 0 first in time
   * - smp_valid
     - in
     - 1
     - clk
     - the beat is valid
   * - smp_sof
     - in
     - 1
     - clk
     - frame start, read only with smp_valid
   * - tap_data
     - out
     - 576
     - clk
     - tap ``t`` in bits ``12 t + 11`` to ``12 t``
   * - tap_load
     - out
     - 1
     - clk
     - high for one cycle, in which tap_data is valid
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hready, hwdata[31:0]
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata[31:0]
     - out
     -
     - hclk
     - AHB-Lite slave outputs, straight from registers
   * - irq
     - out
     - 1
     - hclk
     - level interrupt, straight from a register
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - 16 each
     - clk, hclk
     - scan chains 0 to 14 on clk, chain 15 on hclk

Sample bus
----------

A beat is taken on each clk edge at which smp_valid is high. A beat with smp_sof high is beat 0 of a frame. Beats are counted from there, and beat 255 completes the window. Beats outside a frame, and every beat while the engine is disabled, are ignored.

.. list-table::
   :header-rows: 1

   * - Frame start arrives while
     - Outcome
   * - disabled
     - ignored and not counted
   * - enabled, capture idle, correlator idle
     - a new window starts with this beat as beat 0
   * - a window is being captured
     - the window restarts with this beat as beat 0, SHORT_FRAMES counts one and the SHORT_FRAME event is set
   * - a captured window waits for its sweep or is being swept (from the edge after beat 255 until its last result set is taken)
     - the frame is dropped with all its beats, DROPPED_FRAMES counts one and the DROPPED_FRAME event is set

Clearing ENABLE discards a window that is being captured, and capture is idle on the next cycle. A window that is fully captured is still swept and added to its bank, and a swap that it causes still starts the solve.

Tap bus
-------

Tap ``t = (4 o + q) 3 + d`` is the coefficient of input rail ``q`` at delay ``d`` in output rail ``o``, with rails numbered XI, XQ, YI, YQ from 0. A tap is signed, 12 bits, with 10 fraction bits. tap_load is high for exactly one cycle at the end of a successful solve, and tap_data is valid in that cycle. The tap registers change only during a solve, and after reset they are zero.

AHB-Lite slave
--------------

Every transfer is a single word transfer. The block has no HBURST, HPROT or HMASTLOCK ports. A transfer is taken when hsel, htrans[1] and hready are high at an hclk edge. IDLE and BUSY transfers get a zero-wait OKAY. A taken transfer inserts wait states while the access is made in the clk domain, and ends with OKAY or with the two-cycle ERROR response (hresp high with hreadyout low, then hresp high with hreadyout high). A transfer that ends with OKAY takes 2 or 3 wait states for a register and 3 to 5 for a memory window. One that ends with ERROR may take fewer, never more.

The block answers ERROR to:

- a transfer whose hsize is not 2 (a word);
- any transfer while the clk domain is in reset, including one that was waiting when the clk domain entered reset;
- a write to a read-only register (ID, STATUS, SHORT_FRAMES, DROPPED_FRAMES, SOLVE_INFO, TAPS) or to the BANK or CAPTURE window;
- any access to a memory window that is not granted.

A transfer answered with ERROR has no effect, but a write that waits on the clk domain when it enters reset may have been made.

An address that maps to nothing reads as zero and ignores writes, with OKAY. haddr[1:0] is ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x46424951
     - identification
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x0008
     - STATUS
     - RO
     - 0x20
     - [0] BUSY, [1] CAPTURING, [2] CORRELATING, [3] SOLVING, [4] ACTIVE_BANK, [5] GRANTED, [15:8] WINDOWS
   * - 0x000C
     - EVENTS
     - RW1C
     - 0
     - [0] WINDOW_DONE, [1] SOLVE_DONE, [2] SOLVE_FAIL, [3] SHORT_FRAME, [4] DROPPED_FRAME, [5] SATURATED
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0], one bit for each event
   * - 0x0014
     - BURSTS
     - RW
     - 1
     - [7:0] windows a bank, 0 counts as 1
   * - 0x0018
     - DIAG_LOAD
     - RW
     - 0
     - [15:0] diagonal load in solver data LSBs
   * - 0x001C
     - SHORT_FRAMES
     - RO
     - 0
     - [15:0] frames restarted during capture, saturating
   * - 0x0020
     - DROPPED_FRAMES
     - RO
     - 0
     - [15:0] frames dropped during a sweep, saturating
   * - 0x0024
     - SOLVE_INFO
     - RO
     - 0
     - [4:0] scaling exponent of the last solve, failed or not (signed), [11:8] column of the last failed pivot since reset
   * - 0x0100 + 4 t
     - TAPS
     - RO
     - 0
     - tap ``t`` (0 to 47), sign-extended to 32 bits

BUSY is high while a window is captured or swept, bank writes are pending, a solve runs or the tap bus is loading. GRANTED is high when ENABLE is low and BUSY is low, so STATUS reads 0x20 after reset. ACTIVE_BANK is 0 after reset and toggles only at a swap, and enabling from idle restarts the active bank without toggling it. CORRELATING is high from the cycle after beat 255 is written until the last result set of the window is taken, and a frame start is dropped over that whole time. WINDOWS counts the windows added into the active bank, and saturates at 255. Reserved bits read as zero.

An event bit is set by its event and cleared by writing 1 to it. SOLVE_DONE is set only by a solve that loads the taps, and SOLVE_FAIL only by one that stops. When a set and a clear of one bit fall in the same cycle, the bit stays set. irq is the OR of the events enabled in IRQ_ENABLE, registered on hclk.

The status bits, events and counters follow the engine with the latencies below, counted in clk edges from the reference edge. A register read in the cycle after that many edges sees the new value.

.. list-table::
   :header-rows: 1

   * - Reference edge
     - Result
     - clk edges
   * - takes a frame start, capture idle
     - CAPTURING high, and BUSY high if it was low
     - 1
   * - takes a frame start during a capture
     - SHORT_FRAME set, SHORT_FRAMES counts one
     - 2
   * - takes a frame start that is dropped
     - DROPPED_FRAME set, DROPPED_FRAMES counts one
     - 2
   * - raises tap_load
     - SOLVING low
     - 0
   * - raises tap_load
     - SOLVE_DONE set
     - 1
   * - raises tap_load
     - BUSY low, if nothing else is busy
     - 2
   * - the swap, for a solve that stops at column k
     - SOLVE_FAIL set and SOLVING low
     - 63 + 44 k
   * - the swap, for a solve that stops at column k
     - BUSY low, if nothing else is busy
     - 64 + 44 k

SATURATED is set when a result set of a later window is added into the active bank and one of the correlations that it writes is clamped to the largest or smallest 32-bit value. The first window of a bank writes its sums instead of adding them, so it never clamps. SATURATED follows the bank write that clamped with the same delay as WINDOW_DONE follows the last bank write of the window. A clamp in the last result set of a window therefore sets SATURATED in the same cycle as WINDOW_DONE, and a clamp in an earlier set sets it earlier. The solve of that bank then runs on clamped correlations, and firmware can lower BURSTS and train again.

BURSTS and DIAG_LOAD are copied into the bank's working registers when a bank starts, so a write takes effect at the next bank, and never half way through a bank or a solve. The swap copies the full bank's working diagonal load into the solver, which holds it until the solve ends.

Writing ENABLE from 0 to 1 while BUSY is low starts a new active bank: its window count is zero, its first window writes instead of adding, and its working registers are copied. Writing ENABLE to 1 while BUSY is high enables capture but keeps the active bank as it is.

Memory windows
--------------

The engine owns every SRAM while it is enabled or busy. An access to a window is granted only while GRANTED is high, and the grant is decided in the clk domain at the start of the access, which is one cycle. A capture starts only while ENABLE is high, so an access never meets a capture or a sweep.

.. list-table::
   :header-rows: 1

   * - Address
     - Window
     - Access
     - Layout
   * - 0x1000 to 0x17FC
     - PREAMBLE
     - RW
     - word ``w`` (0 to 255): bits 31:0 at ``0x1000 + 8 w``, bits 63:32 at ``+ 4``
   * - 0x2000 to 0x27FC
     - BANK
     - RO
     - bank ``k`` word ``w`` (0 to 127): bits 31:0 at ``0x2000 + 0x400 k + 8 w``, bits 63:32 at ``+ 4``
   * - 0x4000 to 0x7FFC
     - CAPTURE
     - RO
     - rail ``r`` word ``w``: bits ``32 q + 31`` to ``32 q`` at ``0x4000 + 0x1000 r + 16 w + 4 q``

Preamble word ``w`` holds samples ``16 w`` to ``16 w + 15``, with the sign bit of rail ``o`` sample ``16 w + s`` in bit ``16 o + s``. A write of the low half stores the data in a holding register. A write of the high half writes the whole word, its high half from the write and its low half from the holding register, so firmware writes the low half first. A read of either half reads the memory, never the holding register. The holding register keeps its value after a high-half write and is cleared by rst_n.

Bank word ``w`` holds correlation ``2 w`` in bits 31:0 and ``2 w + 1`` in bits 63:32. Capture word ``w`` of a rail holds beat ``w`` of the last window captured, including one that was discarded part way, in which the words after the last beat written are from an earlier window.
