==============================================
trial-h4: four hypotheses on the released flow
==============================================

The only earlier runs at four (place-h4, backend-h4-trial) came before placement density 0.35 and
the present trunk and ECO stages. This run took ``DOPPLER_HYPS`` = 4 through synthesis, the floorplan,
the power grid, placement at ss with scan flops, clock gates, derates and uncertainty, scan stitching,
the trunk and global route, with the flow of release 1.1 and the scan stitch change below (commit
1393dd0). It synthesized ``katsura_bf`` with the parameter set to 4, which is the body of the
derivative top ``katsura_bf_h4``, before that top existed. The netlist has the same cells, and only
the top module's name differs. Four threads, in a build folder of its own.

Results
=======

.. list-table:: Against release 1.1 at three (run signoff-f), same stages
   :header-rows: 1

   * - figure
     - signoff-f, three
     - trial-h4, four
   * - logic cells, flat netlist
     - 57,966
     - 61,574
   * - ``u_mf`` / ``u_peak`` logic cells
     - 10,721 / 3,761
     - 14,141 / 3,916
   * - die
     - 2,733.78 x 1,822.52 um
     - 2,753.10 x 1,835.40 um
   * - utilization at the floorplan / after global placement
     - 45.02% / 45.21%
     - 45.01% / 45.23%
   * - placed setup at ss, ideal clocks (WNS / TNS)
     - -0.159 / -0.313 ns
     - -0.008 / -0.015 ns
   * - placed hold
     - +0.305 ns
     - +0.302 ns
   * - G_MF sinks
     - 1,659
     - 2,043
   * - global route overflow
     - 0
     - 0
   * - routing use, met1 / met2 / met3 / met4
     - 31.6 / 27.0 / 19.7 / 12.5%
     - 32.8 / 27.9 / 21.0 / 12.2%
   * - setup / hold after repair at global route
     - +0.022 (ss) / +0.112 ns (ff)
     - +0.039 (ss) / +0.113 ns (ff)
   * - antenna diodes after repair
     - 1,224 on 470 nets
     - 1,291 on 509 nets
   * - slew / capacitance misses left for the ECO
     - 10 / 2
     - 65 / 5
   * - placement, tree, global route
     - 1,096, 341, 507 s
     - 1,274, 461, 656 s

Every unit but the matched filter and the peak selector synthesized to the same count as at three
(within 50 cells per sum lane). Placed timing is within 0.1% of the period, well inside the 5%
(0.625 ns) that lets the work go on, and global route has no overflow.

Worst paths
===========

The worst placed path starts at a restart flop of lane 3 and ends in lane 0's quadrature
accumulator::

   Startpoint: u_mf.g_lane3.u_lane3.sum_restart$_DFF_P_
   Endpoint: u_mf.u_lane0.y_q[27]$_DFF_P_
       2    0.018    0.169    0.678    0.678 v u_mf.g_lane3.u_lane3.sum_restart$_DFF_P_/Q
      35    0.234    0.414    0.500    1.744 ^ place6998/X (sky130_fd_sc_hd__buf_12)
      11    0.072    0.555    0.756    2.500 ^ place6995/X (sky130_fd_sc_hd__buf_2)
     ...
                   0.103    0.000   11.649 v u_mf.u_lane0.y_q[27]$_DFF_P_/D
                                    -0.008   slack (VIOLATED)

Flat synthesis had merged the four lanes' equal restart flops into one, in lane 3, so a buffer tree
across the band carried it to every lane's accumulator selects (2.8 ns to the first gate of the
add). The rest of the path is the 29-bit add after the carry-save step, 21 gates at ss. Lane 1's
accumulators follow at +0.10 ns, and the beam combine's ``sum_i`` at +0.08 ns.

At three the worst placed path (run signoff-f) is the beam combine's ``sum_i[29]`` at -0.159 ns,
from the first-element flag of sum lane 0.

Scan stitching
==============

Stitching stopped at four::

   Error: scan_stitch.tcl, 277 chain 5 has no flop with reset to end on

The chains are cut from west to east by flop count, and at four chain 5 falls wholly inside the
matched-filter lanes, whose flops have no reset. A chain must end on a flop with reset, or
``scan_out`` is unknown after reset until G_MF runs. The stitch now lets such a chain take the
nearest flop with reset from another chain of the same root, which keeps one of its own. Here chain
5 took ``u_mf.stage1_valid`` from chain 6 (652 um away), and the chains came to 788 to 791 flops.
No chain at three lacks such a flop, so nothing changes there.

Trunk
=====

Latencies after the tree, on placement estimates of the clock wires (the ECO's trunk step sets them
on the routed wires, as at three):

.. list-table::
   :header-rows: 1

   * - region
     - signoff-f, three
     - trial-h4, four
   * - AON
     - 3.006 ns (2.886 to 3.297)
     - 3.151 ns (2.994 to 3.405)
   * - G_IN
     - 3.345 ns (3.218 to 3.686)
     - 3.022 ns (2.867 to 3.373)
   * - G_DS
     - 3.339 ns (3.205 to 3.565)
     - 3.374 ns (3.280 to 3.729)
   * - G_MF
     - 3.045 ns (2.946 to 3.140)
     - 3.117 ns (3.000 to 3.214)

The 384 extra G_MF sinks did not move that region's spread.

The matched-filter band
=======================

The north and south macro rows sit on the met5 strap grid, each edge channel holding a whole strap of
each net. At four the die is 12.88 um taller, which is less than one strap half-pitch (45 um), so
the north row stays where it was and the extra height goes to the north edge channel. The band
between the rows is 1,263.2 x 842.8 um at both counts. Its cell density after placement
(``openroad`` on the placed database, cells whose centre lies in the band) went from 19.2% to 20.7%,
and the strip of the same size west of it from 19.1% to 20.5%. Routing use grew by about one point on
met1 to met3. With the band at a fifth of its area and no overflow anywhere, we keep the rows on the
strap grid and leave the height in the north channel. Moving the north row up by a half-pitch would
take about 22 um more die height than 45% utilization gives.

The placed block is ``runs/images/trial-h4-placed.png``.

Fixes
=====

* Synthesis keeps each matched-filter lane's restart flops (``keep`` on the flops behind
  ``first_delayed``, commit 657f842), at both levels. The lanes then have four flops each where they
  had one in all. The frozen netlist at four has 61,565 logic cells and the same die.
* The scan stitch change above (commit 1393dd0), at both levels.

The final add was left to ABC. A synthesis at an ABC target of 10 ns in place of 11 ns (netlist only,
no placement) mapped the same add in 22 gates and gave that path 0.57 ns before placement, for 0.3%
more cells. That is no change of structure, and the path met after repair at global route, so the
target stays.

Not checked here: detailed routing, the ECO and every sign-off figure, which come from the first full
pass of both levels.
