=====================================================
backend-h4-trial: first pass of scan, trunk and route
=====================================================

The back-end scripts (``flow/scan_stitch.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``) ran on a copy of
the place-h4 database (``DOPPLER_HYPS`` = 4), 4 threads a run. The run reached detailed routing and was
stopped there because it was not converging in the time left.

Scan stitching made eight clk_core chains of 789 or 790 flops and one clk_cfg chain of 95 flops,
stitched by placement in strips from west to east, with no chain ending on a synchronizer's first
stage (66 s).

The trunk was built as planned: ``u_clk_core_mux`` under the clock pin, the three gates and the AON
tap in one cluster 40 um south of it, one tree per tap net, SRAM clock pins on leaf buffers of their
own, crowded branches split, and delay cells in front of early leaves. Latency at ss with placement
parasitics, without derates (from ``flow/cts.tcl``, 331 s):

.. list-table::
   :header-rows: 1

   * - region
     - plan (ns)
     - mean (ns)
     - min to max (ns)
   * - gate cluster
     - 1.00
     - 0.41
     -
   * - AON
     - 3.20
     - 3.09
     - 2.80 to 3.44
   * - G_IN
     - 3.20
     - 3.23
     - 3.09 to 3.47
   * - G_DS
     - 3.20
     - 3.23
     - 3.06 to 3.55
   * - G_MF
     - 3.20
     - 3.10
     - 2.92 to 3.31

Every region's mean lies within 0.2 ns of the plan, but 150 of 6,333 sinks fall outside 2.9 to
3.5 ns and the skew is 0.75 ns. The gates see 0.41 ns rather than 1.0 ns because the trees below them
take about 2.8 ns, so the enable path gives up about 2.8 ns of the cycle, not 2.2.

Slack with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss
     - setup ff
     - hold ss
     - hold ff
   * - func
     - +0.03
     - +2.65
     - +0.40
     - +0.10
   * - scan_shift
     - +14.8
     - +17.8
     - -0.26
     - -0.24

Global routing had no overflow (1 min 47 s). The scan_shift hold misses (133 endpoints) are between
the clk_cfg and clk_core trees, which both carry clk_scan in that mode but start 1.8 mm apart.
Antenna repair at global route left 39 violations reported by the global router.

Detailed routing took 21 minutes for iteration 0 and left 28,493 violations, 14,498 of them met1
shorts (met1 carries 965 mm of wire); iteration 1 was at 25,666 when it was stopped. A met1 derate of
0.8 with met2 at 0.5 overflowed at global route. The next run should lower met1's share differently
(a derate near 0.6) or keep cells out of the channel mouths between the SRAMs.

Not run: detailed routing to the end, fill, GDS, ``checks/clock_latency.tcl`` on a routed database,
and the sign-off. ``constraints/func.sdc`` then gave ``scan_in`` no input delay, which the stitched
design needs; the scripts added one in their own session, and the SDC has it since.
