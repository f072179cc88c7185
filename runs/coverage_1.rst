Coverage, first run
===================

The coverage check was run at both levels on commit 93bb58e with the testbench as committed, using ``signoff run signoff/ege_top.toml --only lock,design,bench,coverage -j 2`` and the same for ``signoff/ege_shard.toml``, and again with the additions described below, the partition then with ``--only coverage``. The partition has no bench of its own and is tested where it stands, so its figures come from the same twelve runs of the top-level testbench, counted over the partition's modules with its four instances as one. The bar is 90% of lines and 90% of branches at each level, over all runs together.

Both levels were above the bar before any change, and nothing is excluded. The first run left 29 lines and 17 branches of the top unreached, and 15 lines and 7 branches of the partition. Most of them were cases that Matara-EGE ports and registers gives but that no run produced: a register access that meets a crossing of the same kind left waiting by a fabric reset, a lookup that finds its key in the kick register, and a displaced resident that goes to entry 1 of its other bucket beside the resident of entry 0.

The new stimulus is written from Matara-EGE ports and registers, sections Registers, Resets, and Inserts, kicks and the stash. It sits in the existing runs, because the bench already has the twelve runs that sign-off allows. The fabric_reset run now cuts a window read and two snapshots short with ``hresetn``, and makes a window access, a counter read or a snapshot in the first cycle after each release. The highfield run now repeats the kick and stash cases in every shard, where it used to test shard 1 alone, and adds three cases in each shard. An insert elsewhere in the shard follows a full stash, after which every stashed key must still hit. A resident is displaced into a bucket whose entry 0 is taken, and the table is read back through the window. The keys of one bucket pair are looked up during a chain of 15 kick steps. A last case looks up keys from before a clear, each right behind a new key of its shard, and expects every one of them to be new. All twelve runs pass, and the highfield run grew from 6,245 to 32,105 core cycles, 0.8 s of simulation.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - lines after
     - branches before
     - branches after
   * - ``ege_top``
     - 97.27% (1,032 of 1,061)
     - 98.30% (1,043 of 1,061)
     - 95.62% (371 of 388)
     - 97.42% (378 of 388)
   * - ``ege_shard``
     - 95.97% (357 of 372)
     - 96.77% (360 of 372)
     - 96.50% (193 of 200)
     - 97.50% (195 of 200)

The run after the change reports::

   PASS  coverage     3 of 3 items passed, 193 s
   lines     98.303 % (at least 90), 1043 of 1061 covered
   branches  97.423 % (at least 90), 378 of 388 covered

and for the partition::

   PASS  coverage     3 of 3 items passed, 115 s
   lines     96.774 % (at least 90), 360 of 372 covered
   branches  97.5 % (at least 90), 195 of 200 covered

Four branches of ``ege_ahb_regs`` are still unreached. They take a core reset while a snapshot waits to be issued or to be acknowledged, or while a window access waits to be issued, and the core_reset run asserts the reset during a window read only. In ``ege_shard_window`` no run starts a clear walk while a window access is under way in a partition (four branches), and none makes a window access to macro codes 6 and 7, for which the specification defines no macro. The test-mode select of ``reset_sync`` is not reached because every run holds ``test_mode`` at 0. None of these is excluded. The top-level run after the change used the sign-off configuration of commit 93bb58e, because the one in the working tree was being changed at the time and could not be read. The RTL and the bench and coverage parts of the configuration are the same in both.

CI now runs the check at both levels: the function step adds ``coverage`` to its list, and a step of its own runs ``signoff run signoff/ege_shard.toml --only coverage``, which took 115 s here with two cores.
