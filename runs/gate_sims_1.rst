Gate simulations, first run
===========================

The scan shift simulation and the four-state reset simulation ran on the placed databases of both levels, ``build/ege_shard/3_place.odb`` and ``build/ege_top/3_place.odb``, the top together with the partition's placed netlist, and on the partition's routed database ``build/ege_shard/6_final.odb``. Each script writes the netlist from the database with OpenROAD, leaving out taps and fillers, and simulates it in Icarus Verilog with the kit's RVT cell models without their timing, copied under the L and SL names. Flop outputs change 10 ps after the clock, and the 256x128 macros are the project's own behavioural model. Times are for the whole script on one core, netlist writing and compilation included.

Scan shift
----------

Every chain gets its own 64-bit random word followed by zeros, with ``scan_en`` and ``test_mode`` at 1 and both clocks in phase at 100 MHz. The bench stops once every word has come out, and the delay at which it came out gives the chain's length. The check passes when each chain returns its word, as sent or inverted, and the lengths add up to the scan flops in the netlist.

.. list-table::
   :header-rows: 1

   * - database
     - chains
     - scan flops
     - cycles
     - bits shifted
     - time
     - result
   * - ``ege_shard`` placed
     - 4
     - 3,322
     - 895
     - 3,580
     - 9 s
     - pass
   * - ``ege_shard`` routed
     - 4
     - 3,322
     - 895
     - 3,580
     - 9 s
     - pass
   * - ``ege_top`` placed
     - 21
     - 28,104
     - 3,698
     - 77,658
     - 194 s
     - pass

The partition's chains hold 831, 831, 831 and 829 flops, the counts that the stitching printed at placement, and each inverts. The routed netlist, with its clock tree and repair buffers, gives the same lengths. At the top the four core chains of the spine hold 3,634, 3,634, 3,634 and 3,632 flops and the fabric chain 282, none of them inverting, and chains 5 to 20 repeat the partition's four lengths in each of the four placements. The top's 28,104 scan flops are 14,816 of the spine and 4 x 3,322 of the partitions. The only flops without scan are the two stages of the core reset synchronizer, ``u_core_reset``. Of the top's 194 s, 10 s went to compilation and 183 s to the simulation. Five runs of it took between 194 and 260 s, depending on the other jobs on the machine.

Four-state reset
----------------

The simulation starts with every flop and macro word unknown, holds the core reset for 20 cycles (the fabric reset for four ``hclk`` cycles at the top) with all inputs idle, and samples the control outputs at every falling core clock edge for 400 cycles after the release.

.. list-table::
   :header-rows: 1

   * - database
     - control outputs
     - cycles after reset
     - time
     - result
   * - ``ege_shard`` placed
     - 9
     - 400
     - 3 s
     - pass
   * - ``ege_shard`` routed
     - 9
     - 400
     - 4 s
     - pass
   * - ``ege_top`` placed
     - 6
     - 400
     - 23 s
     - pass

No control output was X or Z in any sampled cycle. The partition alone holds ``clear_busy`` at 1 for the 256 cycles of its walk. At the top ``id_ready`` and ``grad_ready`` stay 0 for 263 cycles and then rise, and ``hreadyout`` is 1 throughout.

Bad inputs
----------

Each fault was written by the fixture generators into the partition's placed netlist, which the passing run had left in its work folder. Cutting the SI of scan flop 100 (``u_acc.acc_wdata[66]``) stops chain 0::

    python3 tests/fixtures/scan/break_chain.py ege_shard_3_place.v shard_cut.v
    python3 scripts/scan_shift.py ege_shard shard_cut.v --work shard_cut_scan

    chain 0: FAIL, its word did not come out in 3388 cycles
    flops: FAIL, 2491 on chains, 3322 scan flops in the netlist (all in the partition)
    scan_shift: 3 passed, 2 failed

Bypassing the same flop leaves chain 0 one flop short and no longer inverting. The chain itself passes, and the flop count fails::

    python3 tests/fixtures/scan/break_chain.py ege_shard_3_place.v shard_bypass.v --fault bypass
    python3 scripts/scan_shift.py ege_shard shard_bypass.v --work shard_bypass_scan

    chain 0: 830 flops, not inverting, pass
    flops: FAIL, 3321 on chains, 3322 scan flops in the netlist (all in the partition)
    scan_shift: 4 passed, 1 failed

Tying the reset input of the gate in front of the ``clear_busy`` flop to its inactive level (``NAND2x1`` ``_37690_``, pin B, fed from ``core_rst_n`` by one buffer) leaves that output unknown::

    python3 tests/fixtures/fourstate/cut_reset.py ege_shard_3_place.v shard_cut_reset.v
    python3 scripts/fourstate_sim.py ege_shard shard_cut_reset.v --work shard_cut_reset_fourstate

    clear_busy: FAIL, X or Z in 400 of 400 cycles, first in cycle 0, last value x
    fourstate_sim: 8 passed, 1 failed

Each of these runs exited with code 1, as did a copy edited by hand to wire ``scan_in[1]`` straight to ``scan_out[1]``, which failed chain 1 with "scan_out follows scan_in with no flop between them". The scan script also stopped with exit code 2 on a missing database, on a missing ``iverilog`` and on a simulation cut off by a 3 s time-out, and the reset script on a truncated netlist (an Icarus syntax error).

Not run
-------

The top's routed database did not exist, so neither script has run on ``build/ege_top/6_final.odb``, which ``make scan-shift`` and ``make fourstate`` take by default. The faults were run on the partition only, since a top-level run with a broken chain shifts for up to 28,170 cycles. The shift bench drives both clocks from one source, so it would not see a chain that mixes the two domains. The reset simulation covers only a power-up with both resets asserted and idle inputs, not each reset alone. Both simulations have no delays, so they judge connections and function, and shift timing is left to the shift mode in static timing.
