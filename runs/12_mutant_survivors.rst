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
