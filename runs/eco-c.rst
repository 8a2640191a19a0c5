========================================================
eco-c: trunk, electrical and shift-hold steps in the ECO
========================================================

This run tried the ECO steps that follow from run signoff-a, on the same routed database (run
route-h3): ``make eco ECO_STEPS="clock electrical shift_hold antenna"`` (``flow/eco.tcl`` at commit
823703c, 8 threads), then ``make gds`` and ``signoff run -D final=build/final3``. It is not the flow's
default, because of the setup loss below.

What each step did, from its own log:

::

   clock       AON  routed mean 2.794 ns, latest 2.994 ns, short of the plan by 0.406 ns
               G_IN routed mean 2.740 ns, latest 3.008 ns, short of the plan by 0.460 ns
               G_DS routed mean 2.916 ns, latest 3.157 ns, short of the plan by 0.284 ns
               G_MF routed mean 2.834 ns, latest 3.171 ns, short of the plan by 0.366 ns
               Trunk delay cells added: 6
   electrical  [INFO RSZ-0038] Inserted 20 buffers in 68 nets.
               [INFO RSZ-0032] Inserted 4 hold buffers.
               After repair: worst setup slack 0.401 ns (ss), TNS 0.000 ns, worst hold slack 0.102 ns (ff)
   shift_hold  Routed, scan_shift: worst setup slack 14.137 ns (ss), TNS 0.000 ns, worst hold slack -0.054 ns (ff)
               [INFO RSZ-0032] Inserted 6 hold buffers.
   antenna     104, 44, 32 nets in three rounds, 22 left

.. list-table:: Against run signoff-a
   :header-rows: 1

   * - figure
     - signoff-a
     - eco-c
   * - region means (``checks/clock_latency.tcl``)
     - 2.74 to 2.92 ns, all fail
     - 3.01 to 3.12 ns, all pass
   * - sinks outside 2.9 to 3.5 ns, skew
     - 4,153 of 5,949, 0.615 ns
     - 2 of 5,949 (down to 2.855 ns in G_DS), 0.491 ns
   * - pins over the slew limit at ss
     - 1,448
     - 467 (worst ``u_hist0`` ``din0[24]``, 2.368 ns)
   * - pins over a capacitance limit at ss
     - 10
     - 3
   * - ``scan_shift`` hold at ss
     - -0.215 ns, 5 endpoints
     - met
   * - antenna nets
     - 23
     - 22
   * - ``func`` setup at ss
     - +0.252 ns
     - -0.795 ns, 42 endpoints, TNS -14.56 ns
   * - clock slew at tt
     - 152.45 ps on 26 sinks
     - 152.51 ps on 26 sinks

Bench, coverage, mutants, gatesim, equiv, crossings, structure, grid, macros, placement, routing,
power, IR, LVS and DRC (0 markers) passed again. The run ended ``SIGNOFF FAIL`` with 25 checks
passing: slack failed on the setup loss below, and record because its figures moved from those of
run signoff-a, while antenna, clocks and electrical stayed within their pending rows.

**The setup loss.** Every failing path starts at ``det_ready``. The electrical step's hold repair,
which runs with a margin of 0.1 ns, found four endpoints below that margin and put a
``dlygate4sd3_1`` (1.20 ns at ss) between the ``det_ready`` pin and its input buffer, in front of the
load enable of the 41 output registers and the FIFO count. The hold of ``func`` was met before it
(+0.075 ns at ff in the step's own report). The step's timing showed no setup loss after the
insertion (+0.401 ns), so the session saw that path differently from the signoff command, and that
is not understood yet.

**Next.** Leave hold repair out of the electrical step (``func`` hold was met without it), find why the
session missed the loss on ``det_ready``, and make the clock step's default. Until then
``ECO_STEPS`` defaults to the antenna rounds alone, which is the flow of run signoff-a.
