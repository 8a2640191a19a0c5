===========================================
signoff-i: release 1.2 of both levels
===========================================

One ``make signoff`` of commit e5a5b3f in a clean clone with an empty build, both levels side by side,
with the locked limits compared and ``SIGNOFF_RECORD=1`` so that the signoff command wrote each
level's figures to ``runs/signoff.csv``. It is the first full run with the three fixes made after
run signoff-h: scan stitch never ends a chain on the first stage of a crossing (commit 6f176cf), the
tree step halves leaves wider than 1.5 cluster diameters and hold repair keeps the setup margin
(commit 69161ee), and the ECO repairs setup on the extracted wires (commit 0622b2e). It ran from
04:51 to 07:38 (about 10,000 s). CI (run ci-j) ran beside its first 23 minutes at nice 15.

Verdict
=======

Both levels ended ``SIGNOFF PASS``, and every own check passed at both::

   katsura_bf     SIGNOFF PASS katsura_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   katsura_bf_h4  SIGNOFF PASS katsura_bf_h4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   katsura_bf: 10 passed, 0 failed       (signoff, scan-shift, four-state, idle-power, stop-restart,
   katsura_bf_h4: 10 passed, 0 failed     clock-latency, floorplan, power-grid, path-excerpts, channel-drop)

The record check is not applicable in a run that writes the record. ``frozen``, ``rebuilt``,
``levels`` and ``faults`` have no entries in either configuration. ``signoff/pending`` was empty.

The misses of run signoff-h
===========================

.. list-table::
   :header-rows: 1

   * - miss in signoff-h
     - fix
     - signoff-i
   * - ``katsura_bf`` crossings: the clk_cfg chain ended on ``u_cfg.core_reset_flag_q``
     - scan stitch finds crossing first stages by structure
     - pass at both levels, the chain ends on ``u_cfg.ack_busy_sync``
   * - ``katsura_bf`` setup at ss, -0.020 ns on the weight readback
     - setup repair on the extracted wires, hold repair keeps the setup margin
     - +0.056 ns (ECO: ``Routed, func: worst setup slack -0.010 ns``, then ``After setup repair``
       +0.058 ns)
   * - ``katsura_bf_h4`` clock slew at tt, 163.36 ps on one 320 um leaf
     - the tree step halves wide leaves
     - 142.72 ps, 0 of 6,418 pins over 150 ps

The weight readback (``apod_index`` to ``reply_rdata``) is still the worst setup path at
``katsura_bf``, now at +0.056 ns. At the derivative the worst is the register port's read of
``mag_shift`` at +0.133 ns.

Figures
=======

All from this run: the signoff command's report, its own checks' logs and, where marked, our query
of the run's ss SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - setup, ``func``, ss / tt / ff
     - +0.056 / +2.094 / +2.811 ns
     - +0.133 / +2.059 / +2.783 ns
   * - hold, ``func``, ss / tt / ff
     - +0.419 / +0.150 / +0.053 ns
     - +0.400 / +0.138 / +0.063 ns
   * - setup, ``scan_shift``, ss / tt / ff
     - +16.543 / +17.807 / +18.366 ns
     - +16.714 / +17.914 / +18.418 ns
   * - hold, ``scan_shift``, ss / tt / ff
     - +0.386 / +0.093 / +0.030 ns
     - +0.368 / +0.092 / +0.032 ns
   * - port skew, ``func`` at ss, clk_core / clk_cfg
     - 0.189 / 0.012 ns (limits 0.5 / 1.5)
     - 0.207 / 0.014 ns
   * - port skew, ``scan_shift`` at ss / tt / ff
     - 0.264 / 0.170 / 0.118 ns (limit 1.2)
     - 0.263 / 0.180 / 0.124 ns
   * - worst clock-pin slew at tt
     - 133.10 ps, ``u_seq.accept_count_q[11]``
     - 142.72 ps, ``u_input.weight_element_q[5]``
   * - sinks in 2.9 to 3.5 ns, range, skew (own check)
     - all 5,953, 2.989 to 3.440 ns, 0.451 ns
     - all 6,339, 3.037 to 3.402 ns, 0.365 ns
   * - region means AON / G_IN / G_DS / G_MF, gates (plan 3.20, 0.40 ns)
     - 3.118 / 3.221 / 3.201 / 3.137, 0.377 ns
     - 3.205 / 3.211 / 3.196 / 3.184, 0.381 ns
   * - replica readback into ``rep_capture_q`` at ss (our query, estimate)
     - +3.72 ns (+3.73 in signoff-h, -0.022 in signoff-g)
     - +3.91 ns (+3.92 in signoff-h, -0.048 in signoff-g)
   * - IR drop, worst rail; edge channels (own check)
     - 0.44% (7.91 mV); 0.356%
     - 0.45% (8.04 mV); 0.359%
   * - power at tt, bench workload (estimate)
     - 105.29 mW
     - 108.40 mW
   * - idle ratio (own check)
     - 9.0%
     - 8.3%
   * - G_MF stop / restart (own check)
     - 2 / 3 edges
     - 2 / 3 edges
   * - scan shift (own check)
     - 9 chains, 6,032 flops, 0 mismatches in 7,927 bits
     - 9 chains, 6,418 flops, 0 mismatches in 8,405 bits
   * - four-state (own check)
     - 0 of 804 edges unknown
     - 0 of 804 edges unknown
   * - die area, goal
     - 4,982,369 um2, at most 4,983,000
     - 5,053,040 um2, at most 5,054,000
   * - logic cells, cell area
     - 57,965, 510,015 um2
     - 61,565, 539,087 um2
   * - DRC, LVS, antennas
     - 0, clean, 0 nets
     - 0, clean, 0 nets
   * - coverage lines / branches, mutants all / control
     - 99.45% / 99.48%, 29 of 30 / 20 of 20
     - 99.45% / 99.48%, 29 of 30 / 20 of 20
   * - antenna diodes on clock nets (our query of the final database)
     - 34
     - 18

The readback figure is our OpenSTA query of the run's ss SPEF and the committed func SDC, with 5%
OCV and 10% on the macros, on the macros' typical view. The diode count takes every diode whose net
the routed database types as a clock net.

Worst path of each mode and corner (from the run's reports)::

   katsura_bf     func  ss setup +0.056  apod_index[0]                      -> reply_rdata[11]
                        ss hold  +0.419  u_delay.g_lane[2].focus_product_v2[29] -> u_input.weight_element_q[3]
                        tt setup +2.094  det_ready                          -> u_fifo.count_q[2]
                        tt hold  +0.150  hist0_addr[2]                      -> det_record[25]
                        ff setup +2.811  det_ready                          -> u_fifo.count_q[2]
                        ff hold  +0.053  hist0_addr[2]                      -> det_record[25]
                  shift ss setup +16.543 u_dline2.u_macro                   -> u_lane2.sample_q_q[15]
                        ss/tt/ff hold +0.386 / +0.092 / +0.030  req_wdata[18] -> table_wdata[18]
   katsura_bf_h4  func  ss setup +0.133  apod_index[0]                      -> mag_shift[3]
                        ss/tt/ff hold +0.400 / +0.138 / +0.063  u_delay.beam_e_q[4] -> u_input.multiply_element_q[11]
                        tt setup +2.059  det_ready                          -> det_record[35]
                        ff setup +2.783  det_ready                          -> det_record[35]
                  shift ss setup +16.714 u_dline2.u_macro                   -> u_lane2.sample_q_q[0]
                        ss hold  +0.368  req_wdata[7]                       -> apod_wdata[7]
                        tt/ff hold +0.092 / +0.032  req_wdata[11]           -> apod_wdata[11]

The five worst paths at ss (setup) and ff (hold) in each mode, and the worst through each port group,
are in ``runs/signoff-i-paths-katsura_bf.rst`` and ``runs/signoff-i-paths-katsura_bf_h4.rst``.

Memory
======

``scripts/memory_watch.py`` sampled every process of the run every 2 s (``runs/signoff-i-memory.rst``).
The machine peaked at 44.77 GB of 47.20 GB at 07:06, when both idle-power checks (7.61 and 7.44 GB),
both signoff commands' own processes (6.45 and 6.89 GB), the derivative's routing check (5.64 GB)
and timing (4.27 GB), and ``katsura_bf``'s DRC (3.34 GB) and LVS (2.40 GB) ran together. That left
2.4 GB, less than the 4.6 GB of run signoff-h, and no step was killed. The routing check finished
inside the whole run at both levels, at ``-j 4`` per level. Peaks by step, in GB (``katsura_bf`` /
``katsura_bf_h4``):

.. list-table::
   :header-rows: 1

   * - step
     - peak
   * - routing check
     - 9.31 / 9.65
   * - own idle-power check
     - 8.90 / 9.12
   * - signoff command's own process
     - 7.41 / 7.87
   * - ECO steps
     - 5.57 / 5.72
   * - timing checks
     - 5.46 / 5.60
   * - DRC
     - 4.38 / 4.36
   * - detailed route
     - 3.86 / 3.95
   * - own scan-shift check, path excerpts
     - 3.57 / 3.56, 3.61 / 3.67
   * - global route, tree, synthesis, global placement
     - 1.61 / 1.69, 1.29 / 1.33, 1.34 / 1.44, 0.74 / 0.77

The two idle-power checks and the two routing checks are the largest steps, and in this run they
overlapped. The margin is thin, so the next change to ``make signoff`` should start each idle-power
check only once its level's routing check has ended.

Record
======

The figures of both levels were written by this run to ``runs/signoff.csv`` (20 each), as the
release build of both. Against the figures of run signoff-h none moved past the record's bar: at
``katsura_bf`` setup slack rose by 0.076 ns (-0.020 to +0.056 ns, the ECO's setup repair), the
worst hold slack fell by 0.019 ns (+0.050 to +0.030 ns, scan_shift at ff, a different path after the
new tree), cell area grew 0.05% and the endpoints under the reset exceptions 0.3% (the chain order).
At the derivative setup slack fell by 0.079 ns (+0.212 to +0.133 ns) and hold by 0.038 ns (+0.069
to +0.032 ns), both inside 2% of the period (0.25 ns), the wire length fell 0.05% and the excepted
endpoints 0.6%.

Release
=======

The record, the measured trunk tables and the pictures went into commit 0a3ab5f, which changes no
input of the build. At that commit ``signoff run`` of each level was run again on this build (with
the record compared; both ended ``SIGNOFF PASS ...: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with ``record 22 of 22 items passed``), and the hand-off views of both levels were written from it
(``runs/handoff_manifest.rst``, ``runs/handoff_manifest_katsura_bf_h4.rst``).

Not run: a second clean ``make signoff`` of the release commit from an empty build.

Clock nets at global route
==========================

The clock nets still carry diodes (34 and 18 above). The global route of this run shows why. Of
``katsura_bf``'s 352 leaf clock nets, 310 have met1 or met2 guides longer than 20 um, 53.8 mm in all,
while only 3 of the 108 nets above the leaves have any (0.35 mm). The router keeps the clock layer
range (met3 and met4) on the nets that drive clock buffers, and gives the nets that drive registers
the signal range, met1 to met4. Long met1 and met2 runs into register clock pins then break the
antenna ratio. This is not mended. A fix needs the leaf nets routed on met3 and met4 by another
means, for example a global route of the leaf nets alone with the signal range narrowed, ahead of
the others.

Later runs found this diagnosis wrong. The diodes sit on the tree's branch nets and the ``clk_cfg``
port net, and routing the leaf nets on met3 and met4 made them more (``runs/clock-diodes.rst``).
