How the trunk is built
~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` enters at the middle of the north edge, and ``u_clk_core_mux`` is placed right under
the pin. Its output runs through the root delay cells (``trunk_delay*``), if the plan needs any, to a
cluster 40 um south of the pin. The cluster holds the three regional gates (``u_gate_in``,
``u_gate_ds``, ``u_gate_mf``), each followed by a strong tap buffer (``clk_in_tap``, ``clk_ds_tap``,
``clk_mf_tap``), and the AON tap buffer (``clk_core_aon_tap``). Delay goes in at the root only
while the clock inputs of the cluster are short of the Gates row's plan and no region would then
pass its own plan or push its latest sink past 3.45 ns. The output of each tap buffer is the tap net of one region, and
clock tree synthesis builds one tree on each tap net, in clusters of at most 26 sinks within
120 um. A region whose tree is shorter than the plan gets delay cells between its gate and its tap
buffer, under the same two bounds.

The tree builder would give the SRAM clock pins a short tree of their own, so they are taken off
the tap nets for clock tree synthesis. Each then gets a leaf buffer of its own, driven from the same
branch as the nearest register leaf, so it sits at the depth of the registers. A branch buffer can drive
a dozen leaf buffers, which costs up to 0.8 ns of slew at ss and 0.3 ns more in each of its
leaves, so such a branch is split into buffers of at most four leaves each, placed beside the
original one. Registers that the tree builder hangs on a branch which also drives buffers are moved to the
nearest leaf of their own tree, or, with no leaf within 120 um, get a ``clkbuf_4`` of their own. In
run signoff-g one such register at the derivative hung on a branch driven from 220 um away and saw
the clock early and with 254 ps of slew (run closure-a). A leaf that sees the clock more than 0.3 ns
before the 95th percentile of its region then gets delay cells in front of it. After timing repair one more pass looks at all regions together: a leaf whose
earliest sink is below 2.95 ns gets delay cells, as long as its own latest sink stays below 3.45 ns.

Every clk_core sink must see 2.9 to 3.5 ns at ss (1.60 V, 100 C), so the skew over all of them is
at most 0.6 ns, and the mean of each region must lie within 0.2 ns of its plan. Latencies are the
propagated clock arrival at the sink from the ``clk_core`` port, with the port's driving cell,
without the timing derates. The gate enables are launched at about 3.2 ns by AON flops and are
captured at the gates' own arrival in the next cycle, so that path gives up the difference. The ``clk_cfg`` tree is
built from ``u_clk_cfg_mux`` at the south edge and has no latency target in func. In scan shift
both roots carry ``clk_scan``, and functional paths between the ``clk_cfg`` and ``clk_core``
registers are still timed there, so the two trees must see ``clk_scan`` at about the same time.
``clk_scan`` enters at the north edge and reaches the ``clk_cfg`` root through a long net of
repeaters, which already delays that tree by about as much as the trunk delays the others. The tree
step therefore measures both trees in shift, in a session of its own with the shift constraints,
and adds delay cells at the ``clk_cfg`` root only while its mean lies more than 0.1 ns below the AON
mean there. Sizing that delay in func had counted the repeaters' delay twice and put the register
port's registers 1.5 ns late in shift (run signoff-g, see ``runs/closure-a.rst``).

The tree is balanced on placement estimates of the clock wires, and the extracted routing is faster.
So the ECO on the routed block measures each region again from an extraction and puts delay cells
in front of its tap buffer until the region's mean reaches the plan, as long as its latest sink stays
under 3.45 ns. A clock buffer whose registers still see less than 2.95 ns then gets a ``clkbuf_2``
ahead of it, under the same bound. The ``clk_cfg`` tree is left as it is.

The measured columns below are written by ``checks/clock_latency.tcl`` from the routed database and
its extracted parasitics (max calibre rules) at ss. Antenna diodes on the clock nets are not counted
as sinks. The figures now in the table are from run signoff-w (commit ee3c557, release 1.6). Every
region lands within 0.08 ns of its plan, all 6,000 sinks lie within 2.984 to 3.393 ns, and the skew is
0.409 ns. At the derivative every region lands within 0.09 ns, and its 6,386 sinks lie within 2.930
to 3.392 ns, a skew of 0.462 ns. In release 1.3 (run signoff-q) 47 of the derivative's G_DS sinks
under one branch buffer arrived above 3.5 ns (up to 3.626 ns), which failed the All row.

The derivative ``katsura_bf_h4`` is built to the same plan. Its measured columns go into a table of
their own, ``doc/trunk_latency_katsura_bf_h4.rst``, which the same check writes whole from the routed
derivative with the planned columns copied from this table. So the tree stage of either level reads
exactly one set of planned rows, those below, and the two levels never write the same file when they
are signed off side by side. Each level's hand-off carries its own table as ``trunk_plan.rst``.

.. table:: Trunk plan and measured latency at ss

   ======  =============  ================  =========  =========  ========  ========  ======
   Region  Tap net        Gate or tap       Plan (ns)  Mean (ns)  Min (ns)  Max (ns)  Result
   ======  =============  ================  =========  =========  ========  ========  ======
   Gates   clk_core_root  cluster           0.40       0.38       0.38      0.38      pass
   AON     clk_core_aon   clk_core_aon_tap  3.20       3.14       3.01      3.28      pass
   G_IN    clk_in         u_gate_in         3.20       3.16       2.99      3.39      pass
   G_DS    clk_ds         u_gate_ds         3.20       3.12       2.98      3.23      pass
   G_MF    clk_mf         u_gate_mf         3.20       3.24       3.07      3.31      pass
   All     clk_core       sinks             3.20       3.16       2.98      3.39      pass
   ======  =============  ================  =========  =========  ========  ========  ======

The Gates row gives the arrival at the clock inputs of the cluster. The plan first put it at
1.0 ns, but the tree step never got there: in run signoff-b it added no delay ahead of the gates,
because a region's latest sink would have passed 3.45 ns first, and the gates saw 0.37 ns. So the
plan now takes the arrival that the root mux and the 40 um to the cluster give, 0.40 ns, and the row
is judged like a region, within 0.2 ns of its plan. What that arrival sets is the enable path from
the AON flops (see the clock gate budget in the specification): at 0.2 to 0.6 ns it leaves 9.1 to
9.5 ns for clock-to-output, wire and the gate's setup, and the hold margin stays above 2.9 ns. The All row
holds every sink to the 2.9 to 3.5 ns window, and its result also covers the skew.
