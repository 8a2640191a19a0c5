=============================================
cts-h3: the planned trunk at three hypotheses
=============================================

``flow/cts.tcl`` ran five times on the scan-stitched ``DOPPLER_HYPS`` = 3 placement, 4 threads a run,
about 12 minutes each. Latency is the propagated arrival at ss with placement parasitics and without
derates, as ``flow/cts.tcl`` prints it. The figures decided four changes to the script.

**Trees of three levels are slow and uneven.** With clusters of 50 sinks within 200 um, each regional
tree had three or four levels of ``clkbuf_16``, about 0.8 ns each at ss, and the leaves of one tree
spread over up to 1.3 ns (AON 2.27 to 3.57 ns, G_IN 2.90 to 3.71 ns). A leaf with 50 sinks took 0.6 to
0.8 ns on its own. Buffers along the long branches (``-distance_between_buffers`` 100 and 200 um)
made it worse: region means rose to 3.3 to 4.3 ns, and the spread stayed. Clusters of 30 sinks within
150 um took the leaf stage to about 0.35 ns.

**One branch with a register on it was never split.** ``clkbuf_3_7_0_clk_ds`` drove twelve leaves and
one register. The branch splitting skipped it because of that register, so its leaves saw 0.8 ns of
input slew and spent 0.6 ns each, and G_DS reached 3.78 ns. Splitting such branches too (the register
stays in the first group) brought the latest G_DS sink to 3.55 ns at density 0.5 and 3.48 ns at 0.35.

**A few late sinks pulled whole regions up.** The leaf pass lifted every leaf to 0.3 ns below the
latest sink of its region, and one late group in G_IN moved the region's mean from 3.18 to 3.64 ns.
The reference is now the 95th percentile. The region delays also overshot (a 0.46 ns need got a
0.55 ns delay cell, and AON's latest sink reached 3.61 ns), so a delay cell is taken only for 90% of
its step, and region and root delays stop where the latest sink would pass 3.45 ns.

**Early sinks were left below the window.** Registers that the tree builder hangs on an upper level,
and leaves early by less than one clock-buffer step, stayed at 2.69 to 2.83 ns. The pass over all
regions now gives each such register its own delay and lets a step overshoot by half, bounded by
3.45 ns at the latest sink.

.. list-table:: Latency at ss before routing, density 0.35: mean, then min to max (ns)
   :header-rows: 1

   * - region
     - plan
     - before the pass over all regions
     - final run
   * - AON
     - 3.20
     - 3.136, 2.717 to 3.357
     - 3.140, 3.015 to 3.357
   * - G_IN
     - 3.20
     - 3.076, 2.944 to 3.434
     - 3.076, 2.944 to 3.434
   * - G_DS
     - 3.20
     - 3.178, 2.794 to 3.480
     - 3.180, 2.934 to 3.480
   * - G_MF
     - 3.20
     - 3.077, 2.830 to 3.229
     - 3.078, 2.983 to 3.460

In the final run every sink lies in 2.934 to 3.480 ns, a spread of 0.546 ns. The gates see the clock
at 0.41 ns, not the planned 1.0 ns, because the trees below them take about 2.7 ns, so the enable
paths give up about 2.8 ns of the cycle. Setup after the tree and repair is +0.123 ns at ss and hold
+0.074 ns at ff. The ``clk_cfg`` tree's mean went from 1.12 to 2.68 ns with its root delay.

The routed figures, which the trunk plan's table holds, come from ``checks/clock_latency.tcl`` on
the routed database.
