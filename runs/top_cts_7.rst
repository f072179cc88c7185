Useful skew after the top's clock tree
=====================================

After the tree, the top's worst paths end at registers whose clock arrives well before the clock of
the register that launches into them: the ingress shard bits into the issue queues' ``lk_hash``
(capture 79 ps early, run record top_grt_2) and the result store's ``fetch_pointer`` into
``store_room`` (60 ps early, run record top_grt_3). The tree builder ignores ``set_clock_latency``
on pins, so the flow now delays such registers' clock with a cell (``flow/common/useful_skew.tcl``,
called in the tree stage between ``repair_design`` and ``repair_timing``):

- every register whose data pin is below the target (10 ps) at SS, and whose worst path does not
  start at an input port, marks its leaf net;
- on each marked leaf, every register whose launched paths keep 30 ps of setup and whose data pin
  keeps 20 ps of hold after one more buffer goes onto a new net behind one ``BUFx2_ASAP7_75t_R`` at
  the group's centre, so that scan neighbours on the leaf keep one clock;
- three rounds, each timed again on re-read port budgets (the mean arrival moves with the
  registers).

Registers that capture from input ports keep their clock, since their arrival sets the port's hold.

A first version ran before ``repair_design`` and saw the unrepaired wires: the partition read
-221 ps there. A second re-read the port budgets only at the end, and its second round read -59.9 ps
on the partition, because the budgets' reference register had moved. Both were corrected before the
top's trial.

Trial on release_6's placement
------------------------------

Tree and global-route stages of commit c2bdf90's flow (without the commit's comment change) on
release_6's ``3_place.odb``, at 4 threads, by hand in a scratch folder. Release_6 ran the same
stages without the step at 8 threads.

.. list-table:: SS setup and FF hold in ps, hold buffers (scan input, port, functional)
   :header-rows: 1

   * - stage
     - release_6
     - with useful skew
   * - tree
     - -15.93 / TNS -249.2 / hold +7.6; 1,234 (288, 895, 51)
     - -12.22 / TNS -90.5 / hold +6.5; 1,448 (597, 801, 50)
   * - global route
     - -96.87 / TNS -45,810 / hold +9.8; 1,390 (395, 907, 88)
     - -27.67 / TNS -264.8 / hold -2.8; 1,694 (700, 931, 63)

The step moved 2,744 registers behind 573 buffers (474, 79 and 2 leaf groups in its three rounds).
Before timing repair the tree stage counted 1,242 endpoints below its margin instead of 3,095.
After the tree the worst paths are ``store_room`` again (-12.2 ps) and ``grad_ready`` (-9.9 ps).
After global route, which needed 12 extra iterations to end without overflow, they are input and
output paths of ingress lane 0: ``id_ready[0]`` from ``u_ingress.lane_onehot[0]`` (-27.7 ps) and
``id_valid[0]`` into lane 0's clock-gate copies (-27.4 ps), which the step does not move. One hold
endpoint reads -2.8 ps after the incremental route (``u_grad_dispatch.g_lane[0].value[52]``, a
``grad_data`` port path).

The make-up of those two port paths after global route, read from the stage's report:

- ``id_valid[0]`` to ``u_ingress.g_lane[0].u_clock_gate.u_icg_copy5/ENA``: the budget counts from
  the reference register ``u_result_store.entry_lookup[539]`` (clock at 439.6 ps, itself behind a
  clock gate), while the gate copy's clock pin sees 342.5 ps, 97 ps earlier, since the copy stands
  ahead of its registers; two hold buffers on the port net (``hold26372``, ``hold26373``, 62 ps
  together, for the hold of lane 0's registers on the same net), the AND with the lane's enable
  (54 ps at 18.4 fF), three long-wire buffers to the eight copies (176 ps), and the copy's setup
  time of 39.6 ps.
- ``u_ingress.lane_onehot[0]`` to ``id_ready[0]``: the register's output runs through a buffer into
  35.4 fF of wire, and the next buffer's stage takes 137 ps, before eight gates of the ready logic
  and the port buffer.

The cost is 309 more hold buffers on scan inputs: a moved register's scan predecessor on another
leaf now launches earlier than its capture. A variant that cut the chains again after the step
(trial ``pbus2``, on the placement of run record top_place_3) saved 65 of them, but it left each
chain's new head net unrepaired: ``scan_in[0]``'s port buffer drove 87.7 fF straight to
``u_bus_station2.q[425]/SI`` at 1,410 ps of slew (-117.4 ps). That variant is not in the flow. A third
(trial ``us3``, release_6's placement, 4 threads) cut the chains again after the step and then ran
``repair_design`` once more: the tree read -12.22 ps (TNS -92.0 ps, hold +7.4 ps) with 1,331 hold
buffers (480 scan input, 801 port, 50 functional), 117 fewer than without the second cut at the
same WNS. Its global route was stopped, to leave the memory to a detailed route, so it is not in
the flow either.

The database of this trial is routed in detail as the flow's next test (run record top_route_6).
