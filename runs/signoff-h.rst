=============================================
signoff-h: both levels with the closure fixes
=============================================

One ``make signoff`` of commit b882060 in a clean clone with an empty build, both levels side by side,
with ``SIGNOFF_RECORD=1`` so that the signoff command wrote each level's figures to
``runs/signoff.csv``. It carries the fixes tried in run closure-a: capture fences beside the SRAM
data pins, the clk_cfg root delay sized in scan shift, registers moved off clock branches, the
antenna ECO reading the constraints, CI ending at global placement, and the memory watcher. It ran
from 00:29 to 03:35 (11,170 s).

Verdict
=======

Both levels ended ``SIGNOFF FAIL``. All three misses of run signoff-g that the fixes aimed at are
gone, and three new ones came up, one per class::

   katsura_bf     FAIL  crossings    reset/u_rst_core_sync.stage2_q: stage 1 of 2 (u_cfg.core_reset_flag_q)
                                     must feed one flip-flop of its own clock and nothing else, and feeds
                                     scan_out[8], u_cfg.u_core_up_sync.stage1_q
                  FAIL  slack        setup/func/ss_100C_1v60: -0.020339 ns, apod_index[0]$_DFFE_PP_/Q to
                                     reply_rdata[12]$_SDFFE_PP0P_/D; 1 of 12472 endpoints miss
   katsura_bf_h4  FAIL  clocks       slew/func/tt_025C_1v80: 163.36 ps (at most 150),
                                     u_input.weight_element_q[1]$_DFF_P_/CLK; 24 of 6418 pins over

The record check was not applicable in this run, since it wrote the figures (20 at each level). Every
other check of the signoff command passed at both levels: DRC 0, LVS, antennas, routing, IR drop,
electrical limits, gate-level bench, equivalence, coverage, mutants and the die-area goals. Every
own check passed at both levels.

New misses and their fixes
==========================

* Crossings at ``katsura_bf``. The new placement gave the clk_cfg chain another order, and its end
  landed on the register port's core-in-reset flag. That flag is set by the core reset and feeds the
  two-flop synchronizer ``u_core_up_sync``, so it is the first stage of a crossing, though its name
  is not a synchronizer's, and the chain made ``scan_out[8]`` its second load. Scan stitch now finds
  such flops by structure (data, set or reset from a flop on the other root, through repair buffers)
  and never ends a chain on one (commit 6f176cf). On the closure-a placement the clk_cfg chain then
  ends on ``u_cfg.ack_busy_sync`` at both levels.
* Setup at ``katsura_bf``, -0.020 ns. The path is the register port's read of an apodization weight,
  from ``apod_index`` to the weight mux in the input stage and back to ``reply_rdata``, 11.7 ns of
  data. Hold repair at global route had turned a ``buf_1`` on it into a ``dlymetal6s4s_1`` (1.12 ns),
  and the global-route estimate left it just above zero; the extraction was 0.07 ns slower. The
  ECO's electrical step already saw the miss (``Routed, func: worst setup slack -0.022 ns``) and had
  no setup repair. It now has one on the extracted wires (commit 0622b2e), and the hold repairs keep
  the setup margin (commit 69161ee). The next four paths of that read sit at +0.126 to +0.218 ns.
* Clock slew at tt at the derivative, 163.36 ps. The tree builder made leaf
  ``clkbuf_leaf_44_clk_in`` of 25 registers spread over about 320 um, and part of its wiring went on
  met1 (a 180 um met1 guide). The tree step now halves any leaf wider than 1.5 cluster diameters, the
  far half behind a buffer of the leaf's size from the same branch (commit 69161ee). On the closure-a
  placement that split 13 leaves at the derivative. With the new chain ends as well, the tree
  step's setup slack went from +0.079 to +0.063 ns and no region mean moved by more than 0.001 ns.

Not run in this pass: these three fixes, which need the next full run.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - setup, ``func``, ss / tt / ff
     - -0.020 / +2.152 / +2.846 ns
     - +0.212 / +2.095 / +2.808 ns
   * - hold, ``func``, ss / tt / ff
     - +0.404 / +0.159 / +0.082 ns
     - +0.406 / +0.157 / +0.077 ns
   * - setup, ``scan_shift``, ss; hold ss / tt / ff
     - +16.573; +0.404 / +0.140 / +0.050 ns
     - +16.723; +0.406 / +0.150 / +0.069 ns
   * - port skew, ``func`` ss clk_core / clk_cfg; ``scan_shift`` ss
     - 0.206 / 0.015; 0.208 ns
     - 0.186 / 0.012; 0.194 ns
   * - worst clock-pin slew at tt
     - 144.06 ps
     - 163.36 ps (24 pins over 150)
   * - sinks in 2.9 to 3.5 ns, range, skew (own check)
     - all 5,953, 2.940 to 3.398 ns, 0.457 ns
     - all 6,339, 2.984 to 3.420 ns, 0.436 ns
   * - region means AON / G_IN / G_DS / G_MF, gates
     - 3.120 / 3.096 / 3.046 / 3.136, 0.38 ns
     - 3.127 / 3.215 / 3.197 / 3.155, 0.38 ns
   * - replica readback into ``rep_capture_q``, ss (our query, estimate)
     - +3.73 ns (-0.022 in signoff-g)
     - +3.92 ns (-0.048 in signoff-g)
   * - IR drop, worst rail
     - 0.44% (7.91 mV)
     - 0.45% (8.04 mV)
   * - power at tt, bench workload (estimate)
     - 105.22 mW
     - 108.28 mW
   * - idle ratio (own check)
     - 9.1%
     - 8.4%
   * - G_MF stop / restart (own check)
     - 2 / 3 edges
     - 2 / 3 edges
   * - scan shift (own check)
     - 9 chains, 6,032 flops, 0 mismatches
     - 9 chains, 6,418 flops, 0 mismatches
   * - die area, goal
     - 4,982,369 um2, at most 4,983,000
     - 5,053,040 um2, at most 5,054,000
   * - logic cells, cell area
     - 57,965, 509,745 um2
     - 61,565, 538,764 um2
   * - DRC, LVS, antennas
     - 0, clean, pass
     - 0, clean, pass
   * - antenna diodes on clock nets (our query)
     - 38 (42 in signoff-g)
     - 22 (34 in signoff-g)

The readback figure is our OpenSTA query of the run's ss SPEF and the committed SDC, on the macros'
typical view. The captured word's path on to ``reply_rdata`` keeps +5.42 ns at ``katsura_bf`` and
+6.01 ns at the derivative.

Worst setup paths at ss in ``func`` (``make path-excerpts``, from the run's reports)::

   katsura_bf
   1  -0.020  apod_index[0]$_DFFE_PP_  reply_rdata[12]$_SDFFE_PP0P_  data 11.698  place3792 dlymetal6s4s_1 1.121
   2  +0.126  apod_index[0]$_DFFE_PP_  reply_rdata[8]$_SDFFE_PP0P_   data 11.563  _055503_ a41oi_1 1.150
   3  +0.143  apod_index[1]$_DFFE_PP_  reply_rdata[10]$_SDFFE_PP0P_  data 11.719  _055362_ a21oi_1 1.150
   4  +0.217  u_input.next_element_q[0]$_DFFE_PN0P_  u_input.u_multiply_i.b[9]$_DFF_P_  data 11.491
   worst hold at ff: +0.082  u_delay.g_lane[2].focus_product_v2[29] -> u_input.weight_element_q[3]/SCD

Memory
======

``scripts/memory_watch.py`` sampled every process of the run every 2 s. The whole table is
``runs/signoff-h-memory.rst``. The machine peaked at 42.61 GB of 47.20 GB at 02:55, when the
routing check of ``katsura_bf`` (8.7 GB), both idle-power checks (7.6 and 6.3 GB), both signoff
commands' own processes (6.4 and 6.3 GB) and the DRC of ``katsura_bf`` (3.2 GB) ran together, with
about 1.5 GB of other work on the machine. The routing check finished inside the whole run at both
levels, at ``-j 4`` per level. Peaks by step, in GB (``katsura_bf`` / ``katsura_bf_h4``):

.. list-table::
   :header-rows: 1

   * - step
     - peak
   * - routing check
     - 9.31 / 9.65
   * - own idle-power check
     - 8.90 / 9.14
   * - signoff command's own process
     - 7.25 / 7.52
   * - timing checks
     - 4.50 / 6.57
   * - ECO steps
     - 5.55 / 5.73
   * - detailed route
     - 3.89 / 4.04
   * - DRC
     - 3.84 / 3.93
   * - own scan-shift check, path excerpts
     - 3.56 / 3.75, 3.46 / 3.68
   * - global route, tree, synthesis, global placement
     - 1.61 / 1.69, 1.29 / 1.33, 1.35 / 1.41, 0.74 / 0.81

A step's figure sums the resident memory of its processes, so pages that a tool's workers share
are counted more than once. A process that lives less than one sample can be missed.

Record
======

The figures of both levels were written by this run to ``runs/signoff.csv`` (20 each). The
derivative had none before. ``katsura_bf``'s rows held those of release 1.1 (run signoff-f, with the
endpoint count of signoff-g), and none of them moved past the record's bar: the wire length grew by
2.0% (2,705,400 to 2,758,525 um, the fences and the wider leaves of the new placement), the endpoints
under the reset exceptions by 0.7% (2,334 to 2,350, the chain order), and both slacks stayed within
2% of the period. The three fixes above do not touch placement but move the tree and the routing, so
the next full run records again.
