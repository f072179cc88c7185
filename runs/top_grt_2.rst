Top through global route on fitted estimates
============================================

The first build of the top with the fitted wire capacitance of run record top_rc_2 from placement
on, the global route without the critical-nets option, the hold margin at 10 ps and the Feistel
rounds grouped as a balanced XOR tree. The partition is 115.182 um wide (its freeze derivation) in
the same die. Flow of commit 68ef7e1, 8 threads, built by make in the main build folder.

.. list-table:: stage reports of the top, SS setup and FF hold in ps (TNS in ps)
   :header-rows: 1

   * - stage
     - release_5 WNS / TNS / hold
     - this run WNS / TNS / hold
   * - placement
     - -2.35 / -13.8 / +10.5
     - -6.95 / -65.4 / +10.3
   * - clock tree
     - -33.53 / -924.4 / +11.8
     - -18.36 / -306.7 / +3.1
   * - global route
     - -19.84 / -607.7 / +15.0
     - -18.95 / -299.3 / +5.8

Release_5 read its global route on the platform's figures and routed at -118.4 ps before its swaps.
This run reads on figures fitted to that routed extraction, so its -18.95 ps is the first global-route
figure of the top that is expected to hold after routing; whether it does is the check of
``scripts/slack_correlation.py`` on this build's route.

The worst path is still the ingress path, ``u_ingress.g_lane[0].shard[1]`` to
``g_issue[3].u_issue_queue.lk_hash[27]``: clock to output 75.7 ps, flight 182.6 ps (three buffers,
88.6 ps of it one wire), whitening and rounds 503 ps in 13 XOR levels and two NAND/NOR (release_5:
534 ps in 16 levels), select 150.5 ps. The capture register's clock arrives 78.9 ps before the launch
register's (ingress gate copy 428.7 ps, issue gate copy 349.8 ps), less 21.0 ps of reconvergence
credit, and this skew is now the largest single term after the rounds. At placement, with ideal
clocks, the path met (the worst there was ``id_ready[0]`` at -6.95 ps).

The worst output path, ``u_ingress.lane_onehot[2]`` to ``id_ready[0]``, read -6.95 ps at placement
with 142 ps of wire in two long runs; after the tree the output budgets count from the reference
arrival and it met.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - class
     - release_5 after the tree (counted in run record top_chains_1)
     - this run after the tree
     - this run after global route
   * - scan inputs
     - 10,037
     - 4,133
     - 4,962
   * - input-port paths
     - 1,157
     - 895
     - 921
   * - functional
     - 177
     - 49
     - 65
   * - total
     - 11,371 (11,629 after global route)
     - 5,077
     - 5,948

The 10 ps margin halved the count. The tree stage added 5,077 and global route 871; global route's
hold repair still ended at +5.8 ps against its 10 ps margin. The north-east square (x = 140 to
160 um, y = 400 to 420 um) still holds 344 um2 of cells, with 592 hold buffers, 527 of them on
``grad_data`` input paths. The scan inputs are the subject of run record top_chains_1 (chains cut
again after the tree by leaf driver), the ports of run record top_cts_6.

Global route had no overflow (M5 at 50.6%, M7 at 42.2%). 12 pins exceeded the 320 ps slew limit, the
worst 467 ps, against 30 lines of violations in release_5's report.
