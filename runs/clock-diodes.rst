==========================================================
clock-diodes-a to -c: antenna diodes on the clock nets
==========================================================

Run signoff-i left 34 antenna diodes on clock nets at ``katsura_bf`` and 18 at ``katsura_bf_h4``. Its
record put them down to the leaf nets, whose global routes take met1 and met2. These three runs
looked at where the diodes really come from and tried two fixes. All three started from one rebuild
of commit 96d2ef0 (the flow inputs of run signoff-i) through detailed routing at both levels, at the
thread counts of ``make signoff``.

Where the diodes come from (clock-diodes-a)
===========================================

The global-route step's antenna repair put 11 diodes on 8 clock nets at ``katsura_bf`` and 12 on 9 at
the derivative. None of them is on a leaf net. Seven of the eight at ``katsura_bf`` are branch nets
of the tree, each driving two to five clock buffers across 200 to 1,280 um, and the eighth is the
``clk_cfg`` port net into its mux::

   net                                   diodes  loads  span of the pins
   clknet_0_clk_ds                            1      2  675 um
   clknet_0_clk_mf                            1      4  546 um
   clknet_2_0_0_clk_core_aon                  1      3  879 um
   clkbuf_2_1_0_clk_core_aon_split4_out       1      2  202 um
   clkbuf_2_1_0_clk_core_aon_split5_out       1      3  946 um
   clkbuf_2_1__f_clk_in_split17_out           1      5  1278 um
   clkbuf_2_0__f_clk_in_split19_out           4      4  942 um
   clk_cfg                                    1      1  mux about 100 um from its pin

After detailed routing the antenna check found 17 nets at ``katsura_bf``, three of them clock
branches, and each of those breaks the side-area ratio of met3 at a clock buffer input::

   Net: clknet_0_clk_ds
     Pin:   clkbuf_1_0_0_clk_ds/A (sky130_fd_sc_hd__clkbuf_16)
       Layer: met3
         Partial area ratio:  495.88
         Required ratio:  400.00 (Side area) (VIOLATED)

The required ratio of 400 is the one for a piece with no diffusion on it. The global route of this
net shows why. The driver climbs to met4, runs north on met4 and only then steps down to met3 for the
long east-west runs, so each met3 run reaches one buffer input and joins the driver only through
met4. At the met3 etch the run is charged to that one gate. The leaf nets, with 20 to 27 register
clock pins each, share their metal among many gates, and none broke the ratio at either step. The
derivative showed the same branch nets, and one leaf (``clknet_leaf_65_clk_mf``, met1 at 442
against 400). The global router's jumpers cannot mend a met3 run, since the jumper would need met5.
With ``-ratio_margin 0`` the repair still put diodes on the same branch nets.

First fix: leaf nets on the clock layers
========================================

This was the fix that run signoff-i's record proposed. After global routing, every leaf clock net
was routed again with the signal range narrowed to met3 and met4. The incremental router only takes
up a net whose pins changed, so one register of each leaf was taken off in a first pass and put back
in a second. It worked as routing: the met1 and met2 runs of the 334 leaf nets at ``katsura_bf`` fell
from 42.5 and 29.8 mm to 5.3 and 5.3 mm of guides. It made the antennas worse:

.. list-table::
   :header-rows: 1

   * - global route
     - antenna violations found first
     - diodes on clock nets
   * - ``katsura_bf``, as released
     - 675
     - 11
   * - ``katsura_bf``, leaf nets on met3 and met4
     - 699
     - 46, 34 of them on leaf nets
   * - ``katsura_bf_h4``, leaf nets on met3 and met4
     - 698
     - 50

The leaf nets then carry long met3 runs that reach registers before met4 joins them to the driver,
the same fault as on the branches. This fix was dropped.

Second fix: comb routes for the branch nets (clock-diodes-b)
============================================================

A branch net needs a route in which no met3 run reaches a gate without the driver. On the global
route of clock-diodes-a, the 11 diodes on clock nets were taken off and each of the 138 branch nets
(488 loads) got guides of a comb: a met3 spine on the driver's row, joined to the driver's pin below
it, and a met4 drop to each load. Detailed routing with those guides left no clock net over the
antenna ratio, but it did not converge: 64 iterations ended at 149 shorts, every one against an SRAM,
since a spine or drop ran across the macros, where met1 to met4 are blocked.

Third fix: combs that keep off the macros (clock-diodes-c)
==========================================================

The spine now takes the driver's row only where that row and every drop are clear of the macros.
Otherwise it takes the nearest clear row, and then the driver joins it by a met4 drop too, so that the
spine touches no gate before met4. A net with no clear row keeps the global router's route. Searching
30 rows either side, 131 of 138 branch nets at ``katsura_bf`` got a comb and 138 of 145 at the
derivative. Detailed routing converged in five iterations with no violation at both levels, as before
(the released flow takes five). The antenna check after routing:

.. list-table::
   :header-rows: 1

   * - routed
     - nets over the antenna ratio
     - clock nets among them
   * - ``katsura_bf``, as released (clock-diodes-a)
     - 17
     - 3 branch nets
   * - ``katsura_bf``, combs (clock-diodes-c)
     - 11
     - none
   * - ``katsura_bf_h4``, as released
     - 23
     - 1 leaf
   * - ``katsura_bf_h4``, combs
     - 26
     - the same leaf, and one comb

The comb at the derivative (``clkbuf_2_1__f_clk_in_split16_out``) had its spine one row from a load,
``clk_macro_leaf5``, and the router joined that load to the spine on met3 across the gap (met3 at
2163 against 400). So a spine away from the driver's row now keeps at least one free row from every
pin, and the search runs over the whole die. On the same global routes that leaves three branch nets
at ``katsura_bf`` and two at the derivative with their router's routes, because some of their loads
sit on both sides of a macro row. The ``clk_cfg`` diode comes from the mux, which placement left
about 100 um from the pin (25 um west and 73 um north). The tree step now puts the mux on its pin.

Sign-off runs
=============

These changes (``flow/clock_guides.tcl``, the comb step at the end of global routing and after each
ECO reroute, the mux placement in ``flow/cts.tcl``, and a count of the diodes on clock nets in the
global-route and final logs) went into ``make signoff`` of both levels. These runs reused the
synthesis, floorplan, power-grid, placement and scan-stitch databases of the clock-diodes-a build,
whose input checksums match, so they are not clean runs.

A first start from commit 072b814 stopped in the repair at global route of ``katsura_bf``::

   [ERROR GRT-0183] Net clk_cfg_root: heap underflow during 3D maze routing.

With the mux on its pin at the die's edge, the net from it to the ``clk_cfg`` root buffer still carried
the tree's non-default rule, which is known to stop the incremental router in this way. The global
route step now takes that rule off the net.

Run signoff-j (commit 5745903) then routed both levels. The global-route step combed 134 branch nets at
``katsura_bf`` and kept 3, and combed 142 and kept 2 at the derivative. Its diodes on clock nets fell
to 2 at ``katsura_bf`` and 3 at the derivative, all on the kept nets, and the ``clk_cfg`` diode was
gone. Detailed routing converged in five iterations at both levels. After routing, the antenna check
found one clock net at ``katsura_bf`` and three at the derivative, against three and one in
clock-diodes-a. Two of them are combs, ``clknet_2_0_0_clk_core_aon`` (at both levels) and
``clknet_4_5__leaf_clk_ds`` (at the derivative), and the third is the leaf ``clknet_leaf_65_clk_mf``::

   Net: clknet_2_0_0_clk_core_aon
     Pin:   clkbuf_leaf_33_clk_core_aon/A (sky130_fd_sc_hd__clkbuf_16)
       Layer: met3
         Partial area ratio:  738.69
         Required ratio:  400.00 (Side area) (VIOLATED)

That comb's spine lies on a clear row two rows from the load, with the free row between, and 738.69 is
about the side area of the whole 400 um spine over one ``clkbuf_16`` gate. So the detailed router
joined the load to the spine below met4, outside the guides by one row, and a free row is not enough.
The ECO's clock step combed the branch nets it routed again (38 and 23). Then the ECO's first antenna round crashed at both levels::

   Antenna round 1: 16 nets
   [INFO GRT-0012] Found 64 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

The repair names each new diode ``ANTENNA_`` and the count of diodes already in the block plus one.
The global-route step had taken 4 diodes off combed nets, so 1,355 diodes carried names up to
``ANTENNA_1359``, the first new name was taken, the instance was not made, and the repair read a null
instance. The global-route step now gives the freed names to the highest-numbered diodes.

Run signoff-k (commit 26e2593) repeats signoff-j with that change. Its global route combed and kept the
same nets, and after detailed routing the antenna check found 16 and 30 nets again, with the same
clock nets among them. The ECO's antenna rounds then ran clean of the crash (16, 1 and 0 nets at
``katsura_bf``, 30, 1 and 0 at the derivative), and the finished databases carry::

   katsura_bf     Final: 10 diodes on 10 clock nets (clkbuf_2_1_0_clk_core_aon_split5_out,
                  clkbuf_2_1__f_clk_in_split17_out, clk_core_root, clknet_leaf_17_clk_ds,
                  clknet_leaf_79_clk_ds, clknet_4_0__leaf_clk_ds, clknet_4_11__leaf_clk_ds,
                  clknet_leaf_8_clk_in, clknet_leaf_29_clk_mf, clknet_2_0_0_clk_core_aon)
   katsura_bf_h4  Final: 9 diodes on 8 clock nets (clkbuf_2_1_0_clk_core_aon_split5_out,
                  clkbuf_2_1__f_clk_in_split18_out, net8397, clknet_4_5__leaf_clk_ds,
                  clknet_leaf_8_clk_in, clknet_leaf_54_clk_mf, clknet_leaf_65_clk_mf,
                  clknet_2_0_0_clk_core_aon)

against 34 and 18 in run signoff-i. The rest sit on the nets that keep the router's route, on the two
combs joined below met4, on the root net from the ``clk_core`` mux, and on leaf nets that the ECO's
rounds repair with their 30% ratio margin after routing.

The signoff command then ended ``SIGNOFF FAIL`` at both levels, and every own check passed at both::

   SIGNOFF FAIL katsura_bf (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL katsura_bf_h4 (not signed off): 27 passed; failed: routing, record; not applicable: lock, frozen, rebuilt, levels, faults
   katsura_bf     fail excepted_endpoints: 2364, recorded as 2356 (within 0.02)
   katsura_bf_h4  fail excepted_endpoints: 2326, recorded as 2334 (within 0.02)
   katsura_bf_h4  error rules: openroad exited with -9

The record check compares with run signoff-i, and the count of endpoints under the timing exceptions
moved by 8 at each level. Why the tree and routing change moves it is not yet known. The routing
check's rules tile at the derivative was killed for memory: the machine reached 47.20 of 47.20 GB at
20:36, when both levels' idle-power checks (7.81 and 7.61 GB), both signoff commands and both DRC and
LVS runs overlapped the routing checks. Run again alone on the same build (``--only routing``) it
passed, 6 of 6 items. ``scripts/signoff_all.sh`` now starts the idle-power check after the signoff
command. The lock check is not applicable in this worktree, which has no locked copy beside it. All
three misses stand in ``signoff/pending``.

.. list-table:: Run signoff-k against run signoff-i
   :header-rows: 1

   * - figure
     - ``katsura_bf`` signoff-i
     - ``katsura_bf`` signoff-k
     - ``katsura_bf_h4`` signoff-i
     - ``katsura_bf_h4`` signoff-k
   * - diodes on clock nets
     - 34
     - 10
     - 18
     - 9
   * - worst setup / hold slack
     - +0.056 / +0.030 ns
     - +0.115 / +0.039 ns
     - +0.133 / +0.032 ns
     - +0.110 / +0.033 ns
   * - sinks outside 2.9 to 3.5 ns, skew
     - 0 of 5,953, 0.451 ns
     - 0 of 5,953, 0.464 ns
     - 0 of 6,339, 0.365 ns
     - 0 of 6,339, 0.416 ns
   * - region means
     - 3.118 to 3.221 ns
     - 3.116 to 3.201 ns
     - 3.184 to 3.211 ns
     - 3.108 to 3.317 ns
   * - idle ratio
     - 9.0%
     - 9.1%
     - 8.3%
     - 8.5%
   * - power at tt (estimate)
     - 105.29 mW
     - 105.61 mW
     - 108.40 mW
     - 108.71 mW

Not done: a spine away from the driver's row should keep more than one free row from the pins, so that
the detailed router cannot join a load to it below met4. The comb takes no account of the routing demand of the signal nets, whose global routes
stay as they were, a branch net whose loads sit on both sides of a macro row keeps the router's route
and its diodes, and the leaf at the derivative that breaks the met1 ratio is left to the ECO's diodes.
