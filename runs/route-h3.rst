==============================================
route-h3: detailed routing and the antenna ECO
==============================================

The final clock-tree database of run cts-h3 (``DOPPLER_HYPS`` = 3, density 0.35) was routed with
``make route``: global routing and repair on its parasitics in ``flow/global_route.tcl`` (4 threads),
then ``flow/route.tcl`` (8 threads).

Global routing had no overflow. Its parasitics showed -1.215 ns at ss (TNS -37.3 ns), which repair
took to +0.053 ns with 42 upsized cells and 49 buffers for slew, hold at ff +0.119 ns. Antenna repair
at global route went from 837 nets to 80 in five iterations.

Detailed routing converged in seven iterations and 28.7 minutes, with no violation left:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 19,400
     - 7,460
     - 6,405
     - 454
     - 23
     - 7
     - 0
   * - minutes
     - 6.5
     - 6.4
     - 6.0
     - 3.7
     - 0.7
     - 0.0
     - 0.0

Iteration 0 left 8,287 met1 shorts and 4,749 met1 spacing faults, against 14,498 met1 shorts in run
backend-h4-trial. The lower placement density (run place-h3-d35) and the global router's met1
adjustment of 0.6 made the difference. Wire: 2,670 mm, 847 mm of it on met1.

The router's own antenna check then found 115 nets over their ratio, nearly all of them nets into
SRAM inputs. Their met4 run to the macro pin breaks the side-area ratio that the macro's declared
gate area of 0.06 um2 allows (net7472 into ``u_dline0`` ``din0[20]``: 24,695 against 12,520).
``flow/eco.tcl`` puts diodes on them and routes the touched nets again, in rounds.
