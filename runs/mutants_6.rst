A SNAPSHOT write that answers before its acknowledgement
========================================================

The fault: in ``ege_ahb_regs``, the data phase of a CTRL write with SNAPSHOT set waits in the
snapshot-wait state for the handshake's acknowledgement. With the condition of that wait inverted
(``!snapshot_pending`` read as ``snapshot_pending``), the write answers OKAY in the first cycle of
the wait, while the request is still crossing to the core. The counters are still copied, and a
counter read that follows waits in the same state until the acknowledgement and then returns the
new values, so every value the testbench compared was right and all twelve runs passed.

What the ports show: Matara-EGE interface, section Register accesses that cross to the core, gives
a SNAPSHOT write a wait until the counters are copied, and a counter read no wait state except
while SNAPSHOT_BUSY is 1 after a fabric reset cut a snapshot short. With the fault, the counter read
right after a SNAPSHOT write waits two or three ``hclk`` cycles, and STATUS read then shows
SNAPSHOT_BUSY 1.

The testbench now checks this on every transfer of every run: from a SNAPSHOT write that ends OKAY
until the next fabric reset, or a SNAPSHOT write that ends in ERROR, each counter read must end with
no wait state and each STATUS read must show SNAPSHOT_BUSY 0. A core reset in between does not end
the check, since the interface gives counter reads no wait state while CORE_RESET is 1 and the
handshake is realigned by it. The end of each run reports how many reads the check saw.

Runs
----

Benches built by hand as sign-off builds its bench (Verilator 5.046, same options, its
``models.sv`` and probe), run with each of the twelve ``+test=`` arguments of the design
description:

.. list-table::
   :header-rows: 1

   * - RTL
     - testbench
     - outcome
   * - with the fault
     - before the check (1e7e9e4)
     - 12 of 12 runs BENCH PASS; test=ahb reports the SNAPSHOT write's wait as 2 cycles
   * - with the fault
     - with the check (9f4fd0e)
     - 0 of 12 pass; every run fails on the check, first in test=ahb at edge 1188: counter read
       of 040 after a SNAPSHOT write ended OKAY, with no fabric reset since: 3 wait states
   * - unchanged
     - with the check (9f4fd0e)
     - 12 of 12 runs BENCH PASS; the check saw 10 to 1,924 reads a run (87 in test=ahb, where the
       SNAPSHOT write waits 6 cycles)

Errors the check reported with the fault: test=highfield 20, clear 18, core_reset 5, fabric_reset 5,
ahb 4 (three on counter reads, one on STATUS 00000003), and one in each other run.

Sign-off's own mutant check with this testbench ran in the CI run on a clean clone of 9f4fd0e
(``--only lock,design,bench,mutants,coverage``, 13 CI steps passed, 0 failed): bench 16 of 16
items, 29 of 30 and 18 of 20 mutants caught, with the survivors 26, 95 and 102 of release_13, and
coverage 98.4% of lines and 97.5% of branches. Its draw holds no mutant of the line changed here.
