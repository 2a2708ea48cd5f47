Surviving mutants: one more attempt each
=========================================

Signoff's mutant check catches 24 of the 30 mutants of its default draw, against a bar of 26, and 17 of the 20 in control logic, against 14. We gave each of the six survivors (2, 10, 12, 15, 17 and 29) one more attempt, either a new test in the top-level testbench or a longer run of signoff's own equivalence proof. None of them was caught, and the longer proof showed survivor 2 to be equivalent. The bench of commit 0962362 carries the new tests, and the RTL is the frozen one.

Runs
----

Both figures come from ``signoff run signoff/fogbow_iqc.toml --only mutants -j 2``, before on commit 53cfca7 and after on commit 0962362. These are the tool's lines of the run before, cut after the file name, and the control item from its report.json::

   OPEN  mutants      1 of 2 items passed, 884 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see .../mutants/mutants.csv
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The run after printed the same lines with 826 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (53cfca7)
     - After (0962362)
   * - Default draw caught
     - 24 of 30 (80%)
     - 24 of 30 (80%)
   * - Control draw caught
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - Mutant check, wall time
     - 884 s
     - 826 s
   * - Bench runs
     - 9
     - 10
   * - Bench simulation (rtl_simulation_s)
     - 17.6 s
     - 16.8 s
   * - Lines and branches covered
     - 97.9%, 97.3%
     - 97.9%, 97.3%

test=handshake takes 4,333 cycles and about 0.03 s. The preamble read-back adds 16 reads to the workload. Both differences in time are below the spread between repeated runs. The new run is the shortest, so it is now the run that catches seven mutants which an earlier run caught before (20, 27, 30, 92, 99, 107 and 108).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change, as signoff prints it
     - Attempt
     - Outcome
   * - 2
     - fogbow_solver.sv:487, lane 0's issue stuck at 1 in the set term of the pending bit of entry 45
     - signoff's proof command outside CI, with 600 s of CPU in place of 20 s
     - proved equivalent after 512 s of CPU
   * - 10
     - fogbow_ahb_slave.sv:120, phase[0] stuck at 1 in the WAIT_ACK_LOW compare of the phase register
     - test=handshake: hresetn alone falling in each of 14 clk cycles from the address phase of a bank read, a DIAG_LOAD write and a preamble read, rst_n alone in the same cycles of a bank read, then six transfers back to back from the first edge the master may use
     - not caught
   * - 12
     - fogbow_rsqrt.sv:58, the DIVIDE match of the state register stuck at 0
     - the same longer proof, 600 s of CPU, then 1,800 s
     - undecided, killed at the limit both times
   * - 15
     - fogbow_sram_256x64.sv:11, preamble SRAM enable stuck at 1
     - workload reads the preamble back once the engine has released it after the solve; the longer proof
     - not caught; the proof finds a difference, which is not at a port
   * - 17
     - fogbow_regs.sv:276, access_state[2] stuck at 0 in the idle test of the bank request
     - test=handshake's bank reads cut by either reset, each followed at once by another bank read
     - not caught
   * - 29
     - fogbow_corr_lane.sv:116, lane 1's clock gate enable stuck at 1
     - the same longer proof, 600 s of CPU
     - the proof finds a difference, which is not at a port

The longer proofs ran ``yosys-abc`` with signoff's own command (``miter``, ``&lcorr``, ``&scorr`` and ``dprove -F 2``) on the proof model that signoff wrote for the mutant check, with the mutant's select line set to 1 as signoff does for each mutant. They ran outside CI, and the committed patience of 4 is unchanged. A run with ``patience = 16`` in a copy of the configuration kept the same limits for the proofs (``prlimit --cpu=20``, and ``--cpu=17`` for the analysis that sets mutants aside), so patience does not lengthen them and we stopped that run.

The proof model observes 1,508 points, while the ports have 628 output bits. We take the rest to be the inputs of the instances that the model cuts out, chiefly the seven SRAM macros with 914 input pins, but did not check this. Signoff's analysis for setting mutants aside is the one that judges changes at SRAM pins. For 15 and 29 the longer proof reports a difference in the first frame, and we did not identify the point (``bmc3`` names only its index in the model, 553 for 15 and 557 for 29). No simulation showed either at a port, so these two results say nothing about the ports and the mutants stay survivors. For 15 the changed pin is the preamble SRAM's ce_in itself.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Result of the longer proof
   * - 2
     - ``Networks are equivalent.  Time =   511.82 sec``
   * - 12
     - no verdict in 600 s, nor in a second run of 1,800 s of CPU
   * - 15
     - ``Networks are not equivalent``, asserted in frame 0
   * - 29
     - ``Networks are not equivalent``, asserted in frame 0

Why they survive
----------------

The solver's schedule does not depend on the data, so two of the survivors act in cycles that no solve reaches. We measured this in a scratch copy of the bench with a probe inside the design, which the committed bench never does. In the workload and extreme_load solves, lane 0's round stage is never busy in the last divide cycle of any of the 12 columns, and the nearest busy cycle is at least 15 cycles away, with the same distances in both cases. Survivor 12 needs exactly that coincidence. No lane-0 operation that writes or pivots ever names entry 45, which is the only way survivor 2 can set its pending bit, and the proof above confirms it.

Survivor 10 acts only in WAIT_ACK_LOW, which a transfer enters only when ack is still high as it is taken. ack falls one clk cycle after req, while the next transfer can be taken two clk cycles after req falls at the earliest, and after either reset later still. The coverage run agrees: with test=handshake the branches into and within WAIT_ACK_LOW (fogbow_ahb_slave.sv:96 and :110) and the DIVIDE to HOLD path of the reciprocal square root (fogbow_rsqrt.sv:60 to :65) are still never reached.

Survivor 17 repeats a bank read while the reply waits for req to fall. The last repeated read ends its done pulse on the edge at which the next window access can first start, so the pulse never meets an access. Survivor 15 reads the preamble SRAM while it is idle, and no word read that way reaches a lane sum or the host port. Survivor 29 clocks the operand and product registers of lane 1 outside the active cycles, while its sum only loads on setup and accumulate.

What is still open
------------------

The default draw stays at 24 of 30 in CI, two below the bar. Survivor 2 is equivalent, but signoff's 20 s proof limit does not reach the 512 s it needs, so CI still counts it as a survivor. For 10, 12, 15, 17 and 29 we found no stimulus within the specification that shows them at the ports.

The coverage run also shows that a window access whose request falls before it completes (fogbow_regs.sv:230) is never reached. hresetn takes effect two hclk cycles after it falls, and a window access taken before that completes on or before the edge at which req falls, so the rule of the plan (Clocks, resets and modes) that the clk side completes such an access without an acknowledge is exercised only for register accesses. We list this as a gap of the bench, not of the design.

Third attempt: port tests from the specification
------------------------------------------------

We then gave each survivor a third attempt of another kind, a test at the ports in the top-level testbench, written from the interface document and the plan with stimulus that they allow. The tests are in a new run, test=spacing, and in test=sequence, at commits e50d573 and 0c0b5e3. No survivor was caught, and none of the new checks fails on the frozen RTL.

test=spacing writes a register or a preamble word and reads it back with nothing between the two transfers, or with one to three cycles of IDLE, of transfers to another slave, or of another slave's wait states. For the last kind the bench's bus master now holds hready low after an unselected transfer for a given number of cycles, as a slave in its data phase would. Every read is compared with the value written, masked to its fields, and every OKAY transfer is held to the 2 or 3 wait states of a register and the 3 to 5 of a memory window (interface document, AHB-Lite slave). The run also reads preamble words as power-up left them, writes only their low halves and reads them again, which must give the same words. Last, it reads bank, capture and preamble words once each, far apart, and then again back to back and with a DIAG_LOAD write, a DIAG_LOAD read, an ID read or a gap between each two.

test=sequence now starts with a capture that ENABLE discards after 64 beats, and reads those words back while the lanes are idle, before the first window, whose bank is compared with the model. It also reads the preamble in the transfer right after the write that clears ENABLE in mid-capture, which the interface document (Sample bus, Memory windows) grants at once. After the truncated burst it repeats the mixed reads on the bank that holds one window's sums, where neighbouring words differ, so a reply taken from the access before would show.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
     - Outcome
   * - 2
     - none, since the longer proof above shows it equivalent and no stimulus can then show it
     - survives in CI, equivalent
   * - 10
     - a write then a read of DIAG_LOAD, CTRL and EVENTS, and of preamble words, with each gap above; with no gap the read starts in the hclk cycle in which ack falls
     - not caught
   * - 12
     - none, see below
     - survives
   * - 15
     - power-up preamble words before and after low-half writes, write then read of one word with each gap, and the preamble read right after ENABLE clears
     - not caught
   * - 17
     - bank reads of a filled bank back to back, and with a register access, an ID read or a gap between them
     - not caught
   * - 29
     - a discarded capture and host reads of its words while the lanes are idle, then a window whose bank is compared with the model
     - not caught

For 12 we looked for a register or mode that moves the solver's schedule and found none. The plan (Solver, Sequencer) states that the schedule does not depend on the data and fixes a loaded solve at 1,551 cycles, and the plan (Solver, Reciprocal square root) fixes the unit at one bit a cycle, writing through lane 0's write port in the first free cycle. The programming registers (interface document, Registers) set the burst count, the diagonal load, the interrupt mask and ENABLE, which change the values and the number of solves but not the order or timing of a solve. The lane count is a constant of the package, not a register. A failing pivot only ends the solve early. No test at the ports can therefore bring lane 0's write port and the last divide cycle together.

A scratch build of signoff's mutant bench with the new testbench ran test=spacing on every mutant of both draws. It failed on 1, 20, 27, 30, 92, 94, 99, 104, 107 and 108, with the new read-back, wait-state and irq checks among the first errors, so the new checks do fail on a bad design. With +signoff_mutant set to 2, 10, 12, 15, 17 and 29, test=spacing and test=sequence passed.

Both lines below come from ``signoff run signoff/fogbow_iqc.toml --only mutants -j 2``, before on commit c345904 and after on commit 0c0b5e3, cut after the file name::

   OPEN  mutants      1 of 2 items passed, 726 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see .../mutants/mutants.csv

   OPEN  mutants      1 of 2 items passed, 817 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside); see .../mutants/mutants.csv

Signoff names the survivors the same way in both runs, for example::

   note: survivor 17 (all): rtl/fogbow_regs.sv:276: u_regs.access_state[2] stuck at 0 in 'access_state == IDLE', in the logic of u_regs.host_req_bank (Yosys's $logic_not, pin A, bit 2 of 3)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (c345904)
     - After (0c0b5e3)
   * - Default draw caught
     - 24 of 30 (80%)
     - 24 of 30 (80%)
   * - Control draw caught
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - Mutant check, wall time
     - 726 s
     - 817 s
   * - Bench runs
     - 10
     - 11
   * - Bench cycles, all runs
     - 2,019,712
     - 2,029,027
   * - Bench simulation, unmutated runs of the mutant check
     - 13.8 s
     - 21.2 s
   * - Lines and branches covered
     - 97.9%, 97.3%
     - 97.9%, 97.3%

test=spacing takes 6,177 cycles and 0.03 to 0.07 s, and test=sequence grows from 182,177 to 185,315 cycles, so the bench simulates 9,315 cycles (0.5%) more. The times in the table move with the machine's load by far more than that: test=saturate, which did not change, took 9.7 s in the run before and 14.8 s in the run after, and the mutant check took 790 s on commit e50d573, between the two. In the run after, test=spacing is the first run to catch mutants 1, 94 and 104, which test=resets and test=midreset caught before.

The coverage run (``--only coverage``) still reports the WAIT_ACK_LOW branches (fogbow_ahb_slave.sv:96 and :110) and the DIVIDE to HOLD path of the reciprocal square root (fogbow_rsqrt.sv:60 to :65) as never reached, so the new transfers at each spacing did not enter the state in which survivor 10 acts.

What the third attempt leaves open
----------------------------------

The default draw stays at 24 of 30, two below the bar, with survivor 2 equivalent but undecided within signoff's 20 s. Survivors 10, 15, 17 and 29 were given tests of a new kind, which did not catch them, and for 12 the specification admits no stimulus that reaches it. Each has now had three attempts.
