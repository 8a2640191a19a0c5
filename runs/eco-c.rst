========================================================
eco-c: trunk, electrical and shift-hold steps in the ECO
========================================================

This run tried the ECO steps that follow from run signoff-a, on the same routed database (run
route-h3): ``make eco ECO_STEPS="clock electrical shift_hold antenna"`` (``flow/eco.tcl`` at commit
823703c, 8 threads), then ``make gds`` and ``signoff run -D final=build/final3``. It is not the flow's
default at the time, because of the setup loss below.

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

**The setup loss.** Every failing path starts at ``det_ready``, through a ``dlygate4sd3_1`` (1.20 ns at
ss) between the ``det_ready`` pin and its input buffer, in front of the load enable of the 41 output
registers and the FIFO count. Its first account here blamed the electrical step's hold repair. Reading
the step databases afterwards showed otherwise. On ``electrical.odb``, timed with the parasitics
extracted from it, ``det_ready`` still reaches ``u_fifo.count_q[2]`` through its buffer alone, with
+0.419 ns at ss. The cell came from the shift hold step. In ``scan_shift``, ``det_ready`` reaches
``ready_q`` with 0.096 ns of hold at ff, which is under that step's margin of 0.1 ns, so the repair put
the delay cell on the port, where every func path from ``det_ready`` passes too:

::

   ready_q$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)    1.281    1.377    0.096 (MET)
   req_addr[0]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)    1.443    1.390   -0.054 (VIOLATED)

That session read only the ``scan_shift`` constraints, so no func report followed the insertion, and
the electrical step had already run. (Its own +0.401 ns was right for its database.)

**Fix.** The shift hold step repairs only below 0.03 ns (``SHIFT_HOLD_MARGIN``), which leaves the five
register-port endpoints and nothing else, and it now runs ahead of the electrical step, whose first
report then shows func setup after it. The electrical step no longer repairs hold, since func hold was
met at ff by the repair at global route. All four steps are the default from commit a8ff4d0.
