=============================================
eco-f: late clock leaves at katsura_bf_h4
=============================================

Run signoff-m left 33 clk_core sinks of the derivative above the 3.5 ns window (up to 3.640 ns) behind
one G_DS split buffer that shared its branch with the far leaf of SRAM ``u_hist0``. Commit de4f3c0 gives
every SRAM clock leaf a branch buffer of its own in the tree step (first attempt). In run signoff-n's
tree the SRAM leaves no longer share such a buffer, but the ECO's clock step read G_DS on the routed
wires at a mean of 3.288 ns and a latest sink of 3.624 ns: the late sinks had moved to other leaves.

Where they are (our query on signoff-n's routed derivative with the ECO's own ss extraction, no
derates): 47 sinks of all clock pins above 3.5 ns, on leaves ``clkbuf_leaf_145``, ``_0``, ``_2``,
``clk_own_leaf6`` and ``7`` of one branch buffer, and on ``clkbuf_leaf_119`` to ``122`` under
``clkbuf_4_10_0_clk_ds``. The worst path::

   clkbuf_2_0_0_clk_ds   19 loads  0.263 pF  0.541 ns
   clkbuf_4_0_0_clk_ds    6 loads  0.281 pF  0.656 ns
   clkbuf_leaf_145_clk_ds 20 loads 0.085 pF  0.483 ns   sink at 3.624 ns

``clkbuf_4_0_0_clk_ds`` (727, 914 um) drives six leaves from y = 269 to 805 um; its farthest leaf is 640
um south. The tree builder put the branch buffer at one end of its leaves, and the tree step's branch
split (at most four leaves a buffer, the new buffer beside the old) only splits nets with more than
four leaves.

Two further attempts, each the ECO's clock step of a scratch copy of eco.tcl on signoff-n's routed
derivative at 8 and 4 threads (detailed route included), then the ECO's extraction and the same query.
Neither is in the flow.

.. list-table::
   :header-rows: 1

   * - attempt
     - change in the clock step, ahead of the trunk and window delays
     - latest sink
     - sinks above 3.5 ns
   * - signoff-n as routed
     - none
     - 3.624 ns
     - 47
   * - eco-f1
     - each leaf whose latest sink is past 3.40 ns moves to a twin of its branch buffer, beside it and
       driven from the same net (10 twins, five of them from ``clkbuf_4_0_0_clk_ds``)
     - 3.516 ns
     - 88
   * - eco-f2
     - each branch with such a leaf gets one twin, which takes the half of its leaves on the late
       leaf's side along the longer axis (4 twins)
     - 3.533 ns
     - 19

In eco-f1 the far leaves came in by about 0.1 ns, but the six twins' inputs (7.45 fF each) and the
rerouted comb put ``clknet_2_0_0_clk_ds`` from 0.263 to 0.332 pF, and every leaf below it came 0.117 ns
later (``clkbuf_leaf_32_clk_ds``: 3.40 to 3.516 ns). In eco-f2 the upper net took less, but
``clkbuf_leaf_145_clk_ds`` stayed on a twin with two other leaves and its 640 um run (3.533 ns). A
branch buffer near the middle of its leaves, which the tree builder's placement decides, is what
these leaves lack; the three attempts leave the miss open.
