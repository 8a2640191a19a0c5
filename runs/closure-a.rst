==============================================================
closure-a: capture fences, shift-mode clk_cfg root, hung sinks
==============================================================

Trial of three fixes at both levels, through global route, on the frozen netlists of e27da66. The
synthesis, floorplan and power-grid databases of run signoff-g were reused, since their inputs'
checksums matched, and placement, scan stitch, tree and global route ran anew at 4 threads. The
commits are 40d085d (placement) and 1d1a114 (tree). The figures before are those of the same stages
in run signoff-g.

Replica readback
================

Run signoff-g ended with the readback of ``u_rep0`` as the worst setup path at both levels::

   u_rep0.u_macro/dout0[28] -> u_regs.rep_capture_q[28]   -0.022 ns (katsura_bf, ss)
   u_rep0.u_macro/dout0[21] -> u_regs.rep_capture_q[21]   -0.048 ns (katsura_bf_h4, ss)

The macro launches on the falling edge, so this path has half a cycle. ``u_rep0`` stands in the
north row with its port-0 pins on its top edge, but placement had put the 32 capture registers at
about (1,400, 250) um, by the register port at the south edge, since the register port's state and
reply logic pull on them from there. The read data crossed the die through 14 repeaters.

Global placement (``flow/global_place.tcl``) now follows every SRAM's port-0 read-data nets to the
first registers and fences those registers, with the muxes in front of them, in a strip of six rows
beside the pins, a halo away from the macro::

   u_geo_capture: 64 cells in 214.9 x 16.3 um at (946.0, 76.2)
   u_rep0_capture: 64 cells in 214.9 x 16.3 um at (1589.9, 1751.7)
   u_rep1_capture: 64 cells in 214.9 x 16.3 um at (1589.9, 76.2)

The captured word then reaches the register port's read mux in the full cycle that follows. Worst
setup slack into the capture registers at placement, at ss with ideal clocks (our OpenSTA query,
typical SRAM view, so an estimate):

.. list-table::
   :header-rows: 1

   * - level
     - ``rep_capture_q`` before
     - after
     - ``geo_capture_q`` before
     - after
     - captured word to ``reply_rdata``, after
   * - ``katsura_bf``
     - +1.22 ns
     - +3.97 ns
     - +3.70 ns
     - +4.29 ns
     - +6.97 ns
   * - ``katsura_bf_h4``
     - +1.10 ns
     - +4.01 ns
     - +3.71 ns
     - +4.28 ns
     - not queried

clk_cfg tree in scan shift
==========================

Run signoff-g failed the port skew at ``katsura_bf`` in ``scan_shift``::

   fail port_skew/scan_shift/ss_100C_1v60/clk_scan: 1.5426 ns (at most 1.2), cfg_error$_DFFE_PN0P_/CLK at 4.952, mean 3.409

The tree step sized a delay at the clk_cfg root in func, from the short clk_cfg tree (1.12 ns) up to
the AON mean, so three ``clkdlybuf4s25_1`` (0.6 ns each at ss) went in. In shift, though, both roots
take ``clk_scan`` from the north edge, and its net reaches the clk_cfg root mux at the south edge
through about 1.8 mm of repeaters, 0.9 ns at ff and about 1.8 ns at ss. So the delay was counted
twice, and the register port's registers saw ``clk_scan`` 1.5 ns after the other port registers.
Our query of the signoff-g database in shift gave these hold slacks between the two trees::

   clk_cfg -> clk_core, ff   +0.64 ns (req_wdata[22] -> table_wdata[22])
   clk_core -> clk_cfg, ff   +0.02 ns (reply_rdata[20] -> cfg_rdata[20], through a dlygate4sd3 hold buffer)

These are functional paths that the timer still checks in shift, with every flop's scan enable held
at 1. Without the root delay (0.55 ns at ff) both sides would keep about +0.1 ns and +0.57 ns, so
the delay protected nothing that the shift hold repair of the ECO could not mend.

The tree step (``flow/cts.tcl``) now measures both trees in shift, in a session of its own that
reads ``constraints/scan_shift.sdc`` (``flow/shift_latency.tcl``), and adds root delay only while
the clk_cfg mean stays more than 0.1 ns under the AON mean there::

   katsura_bf     Shift at ss: clk_cfg mean 3.047 ns, AON mean 3.350 ns
                  Shift at ss with 1 root delay cells: clk_cfg mean 3.215 ns, AON mean 3.353 ns
   katsura_bf_h4  Shift at ss: clk_cfg mean 2.896 ns, AON mean 3.457 ns
                  Shift at ss with 2 root delay cells: clk_cfg mean 3.240 ns, AON mean 3.460 ns

The root now carries one or two ``clkbuf_2`` (0.18 ns each) in place of 1.8 ns of delay cells. The
chains already keep to one tree each (eight on clk_core, one on clk_cfg), so no lockup latch is
needed.

Registers on upper branches
===========================

At the derivative, run signoff-g failed the clock slew at tt (253.67 ps on
``u_input.u_multiply_i.b[4]``) and the own latency check (2.860 ns) on one register that the tree
builder had hung on ``clknet_2_0_0_clk_in``, a branch driven from 220 um away. After the branch
split, the tree step now walks every tree and moves each register found on a net that also drives
buffers to the nearest leaf of its own tree, or, where no leaf lies within 120 um, puts a
``clkbuf_4`` of its own in front of it::

   katsura_bf     6 registers moved, 1 behind its own leaf
   katsura_bf_h4  5 registers moved, 3 behind their own leaves (u_input.weight_slot_q[1],
                  u_input.capture_first_q, hist_wdata[5])

A second pass at the end of the step found none. Latency at ss at the end of the tree step (placement
estimates):

.. list-table::
   :header-rows: 1

   * - region
     - ``katsura_bf`` before
     - after
     - ``katsura_bf_h4`` before
     - after
   * - AON
     - 2.978, 2.873 to 3.307
     - 3.097, 2.934 to 3.289
     - 3.006, 2.876 to 3.382
     - 3.096, 2.934 to 3.289
   * - G_IN
     - 3.123, 2.926 to 3.468
     - 3.076, 2.943 to 3.325
     - 3.193, 2.871 to 3.366
     - 3.113, 2.978 to 3.294
   * - G_DS
     - 3.343, 2.964 to 3.579
     - 3.315, 3.127 to 3.633
     - 3.387, 3.022 to 3.694
     - 3.310, 3.211 to 3.580
   * - G_MF
     - 3.061, 2.979 to 3.186
     - 3.180, 3.086 to 3.338
     - 3.086, 3.007 to 3.198
     - 3.067, 2.963 to 3.191

The placement estimate puts the clock wires about 0.35 ns slower than the extraction, which the
ECO's trunk step corrects on the routed wires, so the window is judged on the routed block.

Clock nets and antenna diodes
=============================

In run signoff-g, 42 diodes at ``katsura_bf`` and 34 at the derivative sat on clock nets, most on
upper branches. A walk of the routed DEF showed two causes. The ECO's antenna step reads no
constraints, so the global router could not tell clock nets from others, and it routed a rerouted
branch (``clkbuf_2_2_0_clk_in_split14_out``) on 416 um of met1 and 98 um of met2, which then needed
diodes. That step now reads the functional constraints first. The other cause lies in global route
itself, where some branches end with long met2 guides (580 um on ``clkbuf_2_1_0_clk_in_split17_out``)
although clock nets are limited to met3 and met4 there. It is not mended yet. Diodes on clock nets
after global route:

.. list-table::
   :header-rows: 1

   * - level
     - signoff-g
     - closure-a
   * - ``katsura_bf``
     - 13
     - 9
   * - ``katsura_bf_h4``
     - 25
     - 10

Placement, tree and global route
================================

.. list-table::
   :header-rows: 1

   * - stage
     - ``katsura_bf`` before
     - after
     - ``katsura_bf_h4`` before
     - after
   * - placement, ss, ideal clocks
     - +0.192 ns
     - -0.383 ns (``det_ready`` to ``det_record``)
     - +0.398 ns
     - +0.028 ns
   * - tree step, ss
     - +0.097 ns
     - +0.066 ns
     - -0.130 ns
     - +0.079 ns
   * - after repair at global route, ss / hold ff
     - +0.052 / +0.104 ns
     - +0.053 / +0.110 ns
     - -0.024 / +0.113 ns
     - +0.053 / +0.113 ns
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0

The placement figure of ``katsura_bf`` is the ``det_ready`` load enable before any timing repair,
through a ``buf_2`` that drives 31 loads (1.18 ns of slew). The tree step's repair takes it back.

CI stops after global placement
===============================

CI now runs ``make global-place`` and gives the early sign-off and the floorplan check the globally
placed database (``build/LEVEL/place/global.odb`` and ``.def``). Both judged it as they judge the
repaired one: on this build the early run passed the same five checks with the same items and
figures on both databases at both levels (only the count of cells in the taps note differs, by the
repair buffers), and the floorplan check printed the same lines. The time saved is small, though.
Global placement took 985 s at ``katsura_bf`` and 1,071 s at the derivative, and the repair after it
26 and 27 s plus two timing reports of 15 s. Almost all of the stage is the resizer inside the two
timing-driven passes of ``global_placement``, as ``runs/ci-time.rst`` found at release 1.0.

Not run here: detailed routing, the ECO, and the sign-off, which run signoff-h covers.
