Mutant 22 caught by the count of edges after the core reset
===========================================================

Mutant 22 leaves the first flop of ``reset_sync`` without its reset, so it loads 1 at every edge
even while ``core_rst_n`` is asserted. The synchronized reset then ends one edge after the release
instead of two. The second run's record took that for a legal input, a release one cycle earlier,
because no document said when the core accepts its first transfer. Matara-EGE specification,
section Resets, now requires it: counting the first rising edge after the release as edge 1, the
ready outputs rise after edge 263 and a waiting transfer is taken at edge 264. A trace of the
unmutated RTL with idle ports gave these edges for both a power-up release and a release after a
reset of 20 cycles:

.. code-block:: text

   edge 2    reset_sync 11, synchronized reset released
   edge 3    spine_idle 1
   edge 5    clear_start
   edge 262  clear_busy 0000
   edge 263  core_hold 0, id_ready 1111, grad_ready 1

The testbench now checks the rise of both ready outputs after every release, in every run, and
test=core_reset also checks that the ID and gradient waiting at the ports in mid-traffic are
taken at edge 264.

Runs
----

All twelve bench runs passed on the RTL (Verilator, built as sign-off builds the bench, seed 1), and
so did sign-off's own bench check (``--only design,bench``, 16 of 16 items).
Mutant 22 alone was then run on sign-off's mutated netlist of release_5 (the RTL is unchanged
since), built with the new testbench and selected with ``+signoff_mutant=22``:

.. code-block:: text

   ERROR edge 308: ready outputs rose after edge 262 from the release of core_rst_n, expected edge 263
   ERROR edge 1043: ready outputs rose after edge 262 from the release of core_rst_n, expected edge 263
   ERROR edge 1077: first ids after the reset taken at edge 263 from the release, expected 264
   ERROR edge 1077: first gradients after the reset taken at edge 263 from the release, expected 264
   BENCH FAIL

test=core_reset, test=fabric_reset and test=workload fail with the mutant and pass without it
(``+signoff_mutant=150``). Run top_mutants_5, ``signoff run signoff/ege_top.toml --only mutants -j 2``
with the same draw, passed both items in 782 s:

.. list-table::
   :header-rows: 1

   * - item
     - top_mutants_4
     - top_mutants_5
   * - all
     - 28 of 30 (survivors 22, 26)
     - 29 of 30 (survivor 26); 22 caught by test=overflow
   * - control
     - 18 of 20 (survivors 95, 102)
     - 18 of 20 (survivors 95, 102)

The other survivors keep the reasons of run record mutants_4. Mutant 26 differs only with
``test_mode`` at 1 and ``scan_en`` at 0, for which the specification gives no outcome. Mutant 95 is
equivalent whatever the modes, mutant 102 is equivalent in func mode, and the partition's mutant 17
is equivalent at the top's ports. No test can be written from the specification for any of them,
and no case was added.

Not run
-------

The gate-level runs of the bench (sign-off's gatesim), coverage and the partition's mutant check
were not run with the new testbench. The count was traced and tested at a core period of 1 ns
only. A release inside the synchronizer's recovery time, which may add one edge, was not simulated.
