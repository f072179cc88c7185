Mutants, survivors of the second run
====================================

The five survivors of the mutant checks, four at the top and one in the partition, were worked through once more against the Matara-EGE specification and Matara-EGE ports and registers. No test case could be written for any of them, and no testbench file changed. Each reason is given below, with what sign-off itself reports on them.

Both checks were run again with the RTL and testbench of commit d72931a and the same draw, on two cores. Run top_mutants_4, ``signoff run signoff/ege_top.toml --only mutants -j 2``, passed both items in 767 s with the survivors of the second run::

   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Run shard_mutants_4, ``signoff run signoff/ege_shard.toml --only mutants -j 2``, is given with mutant 17.

What sign-off can decide
------------------------

Each survivor's equivalence proof runs under a fixed limit of 20 s of processor time (``prlimit --cpu=20`` on the proof's command line), and the analysis that sets a mutant aside runs under a limit of about 36 s at the top. The limit is the same in the top's configuration (patience 6) and in the partition's (patience 4), so patience, which multiplies the tools' time-outs, does not lengthen the proofs. Sign-off documents no other setting for them, and a mutant still undecided at the limit stays a survivor. In run top_mutants_4 the proofs of mutants 26 and 102 were stopped at the limit with no output.

Sign-off sets a mutant aside when it shows only while a clock gate's test pin is high and ``[[inserted]]`` holds the port on that pin at 0. Both configurations hold ``scan_en`` and ``test_mode`` at 0, but every gate's SE pin is driven by ``scan_en | test_mode`` (Matara-EGE specification, section Clocks and modes), not by a held port, so the rule does not apply. The analysis and the proof both take ``test_mode`` as a free input. For mutant 26 the analysis answered at once that the difference may reach an output (``Output 0 of miter "spread" was asserted in frame 1``). The second run's record said instead that this analysis did not decide within its time.

The specification defines two modes: func, with ``scan_en`` and ``test_mode`` at 0, and shift, with both at 1. With ``test_mode`` at 1 and ``scan_en`` at 0, which scan test uses for its capture cycles, every gate is open and every gated register loads at every edge. The specification gives no port outcome for that state. To see what the design does there, a copy of the testbench, kept outside the repository, was given one more case. It clears with seed 0x0123456789ABCDEF, looks up 48 new keys in func mode, then raises ``test_mode`` and looks the same keys up again. Before ``test_mode`` rose, every result matched. After it rose, the unmutated RTL returned a wrong result on all four lanes of the first group (lane 0: slot 0x112, new, where the key holds slot 0x100). With mutant 26 the results were wrong in other ways (lane 0: slot 0x00F, new). With mutants 22 and 102 the first twenty errors, after which the bench stops, were the same as without a mutant. A case in that state would have to take its expected results from the RTL, not from the specification, so none was added.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - outcome
   * - 22
     - ``reset_sync.sv:11``, first stage never reset
     - survives: the same as a release of the pin one cycle earlier
   * - 26
     - ``ege_control.sv:54``, ``test_mode`` stuck at 0 in the test enable of the clear transfer registers' clock gate
     - survives: differs only with ``test_mode`` at 1 and ``scan_en`` at 0, which is neither mode of the specification
   * - 95
     - ``ege_ahb_regs.sv:210``, ERROR phase bit 0 inverted where a refused CTRL.CLEAR decides whether it issues its request
     - survives: equivalent, whatever ``scan_en`` and ``test_mode`` are
   * - 102
     - ``ege_issue_queue.sv:85``, ``bypass`` stuck at 0 in the bank write of issue queue 3
     - survives: equivalent in func mode, proof stopped at 20 s
   * - 17 (partition)
     - ``ege_shard_insert.sv:138``, slot bit 1 of insert queue entry 2 stuck at 1 in the pending search
     - survives: equivalent at the top's ports in func mode

Mutant 22 keeps the reason given in the second run. The core leaves the reset one edge after the release instead of two, which is what a release one cycle earlier gives, and that is a legal input. The fabric sees the pin through its own synchronizer, and a shift of one core cycle there is within the uncertainty of two asynchronous clocks. In ``test_mode`` the pin drives the reset directly, so the mutant has no effect at all.

Mutant 26 takes ``test_mode`` out of the SE pin of one gate, the one in front of the clear transfer registers. In func mode both inputs of the OR are 0, and in shift mode ``scan_en`` alone holds SE at 1, so the mutant changes nothing in either mode. It differs only in the capture state, where the transfer registers of the unmutated design follow SEED_LO, SEED_HI and KICK_LIMIT at every edge, and after a requested clear the core's configuration registers, also open, follow them. Such a lookup then hashes with the seed of the registers at that moment, and not with the seed of the last clear as the specification states for func mode, while the mutant keeps the seed of the last clear. The experiment above shows that difference. It also shows that the design does not return the specification's results in that state.

Mutant 95 keeps the reason given in the second run. The refused CTRL.CLEAR issues its request only while the fabric sees the core in reset. In that state the request toggle is held by its realignment, so the only effect is that the clear transfer registers load the seed and kick limit. Every clear that the core later takes from them is issued first, and that issue loads them again. With the gates open the transfer registers load at every edge in both designs. The mutant therefore changes no output, whatever ``scan_en`` and ``test_mode`` are.

Mutant 102 keeps the reason given in the second run. An arrival that bypasses the empty queue is also written into the entry behind the head, which is not in use and is written again before the head reaches it. The proof takes ``test_mode`` as free as well and was stopped at its limit.

Mutant 17 has a more exact reason than the partition's record gave. The insert queue writes each lookup into entry ``queue_tail + result_new``. The tail counts the allocations one cycle after the slot counter does, so that index is the counter's value modulo 16, and the counter is what the entry stores as its slot, whether the lookup hits or not. Entry 2 therefore holds only slots of 2 modulo 16, all of which have bit 1 set, and the mutant sets a bit that is already 1. Any other match is ORed in as before, so even a key held at two slots cannot show it.

This holds as long as the tail and the counter restart together. A core reset restarts both and ``result_new`` with them. A ``clear_start`` restarts the tail and the counter but not ``result_new``, so a lookup whose new result is in flight at that edge moves the tail one past the counter, and entry 2 then takes slots of 1 modulo 16. The spine sends ``clear_start`` only after every accepted lookup has returned its result (Matara-EGE ports and registers, section Clear), and the partition asserts that no lookup arrives during its walk, so no input at the top's ports reaches that state. The partition's proof takes its ports, ``scan_en`` and ``test_mode`` as free, and it found a difference in its fifth cycle (``Networks are not equivalent``). The two ways in are that clear and the capture state, where every insert queue entry loads the current lookup at every edge. The specification gives no outcome for either, so no case can be written from it.

Run shard_mutants_4 passed both items in 250 s with the same draw::

   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)

Not run
-------

A second draw (``--seed``) was not run. The capture experiment ran only at the top, with the mutants of the top's draw. For mutant 17 there is only the reasoning above and the proof's verdict, whose counterexample sign-off does not print, so which of the two ways it took is not known.
