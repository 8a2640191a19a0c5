==============================================================
signoff-w: the register port's wait after a core reset
==============================================================

``SIGNOFF_RECORD=1 make signoff`` of the RTL frozen at commit 5e010f9, both levels side by side, with
the locked limits, in a clean clone with an empty build. It ran in two passes on one build.

The first pass started at 16:18 on 2026-12-24 at commit 5e010f9. At 16:37, during placement, the
clone was moved to ee3c557, which adds the testbench's ARM trials and the specification's text and
changes no input of a flow stage, so every step that reads the bench ran at ee3c557. It built both
levels to GDS and signed off ``katsura_bf``, which failed the crossing check alone::

   FAIL  crossings    4 of 6 items passed, 331 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cfg.core_up_sync (clk_cfg) to
             u_regs.u_reset_sync.stage1_q (clk_core).
        fail synchroniser/req_level: reset_level: matches no crossing that an earlier entry has not taken
   SIGNOFF FAIL katsura_bf (not signed off): 28 passed; failed: crossings

The new crossing was listed under its RTL port name, ``reset_level``, but the netlist names the net
after the clk_cfg synchronizer's output, ``u_cfg.core_up_sync``. Commit e760e06 gives it an entry of
its own under that name at both levels. The derivative's sign-off had already started with the old
entry, so the pass was stopped at 18:44. The second pass, ``SIGNOFF_RECORD=1 make signoff`` at
e760e06 in the same clone and build from 18:45 to 19:58, found the inputs of every flow stage
unchanged (make compares their contents) and ran the signoff command and the own checks at both
levels. Its figures equal the first pass's wherever both exist.

Verdict
=======

::

   SIGNOFF PASS katsura_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS katsura_bf_h4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   katsura_bf: 10 passed, 0 failed
   katsura_bf_h4: 10 passed, 0 failed

The record check is not applicable because the run wrote the record (``runs/signoff.csv``).
Every own check passed at both levels, clock latency included, so ``signoff/pending`` is empty
and both levels are signed off.

Global route and ECO
====================

Global routing had no overflow at either level: usage 24.31% at ``katsura_bf`` and 24.37% at the
derivative. Setup after repair at global route was +0.011 ns at ``katsura_bf`` and +0.047 ns at the
derivative. After detailed routing the flow's own timing read +0.321 and +0.319 ns of setup at ss
and +0.032 and +0.023 ns of hold at ff, and the ECO's repair ended at +0.321 and +0.441 ns. At
``katsura_bf`` every ECO step ended with no routing fault. At the derivative the clock step ended with
60, as both levels did in run signoff-s (``runs/eco-h.rst``), and the next step's router cleared
them; the cause was not traced. The final databases have none.

Figures
=======

All from this run: the signoff command's report (``report.json``), the own checks' logs and, where
marked, our query of the run's final databases.

.. list-table::
   :header-rows: 1

   * - figure
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - setup, ``func``, ss / tt / ff
     - +0.331 / +2.188 / +2.858 ns
     - +0.440 / +2.271 / +2.937 ns
   * - hold, ``func``, ss / tt / ff
     - +0.302 / +0.081 / +0.031 ns
     - +0.359 / +0.114 / +0.049 ns
   * - setup, ``scan_shift``, ss / tt / ff
     - +16.462 / +17.834 / +18.375 ns
     - +16.048 / +17.644 / +18.306 ns
   * - hold, ``scan_shift``, ss / tt / ff
     - +0.280 / +0.081 / +0.031 ns
     - +0.339 / +0.102 / +0.045 ns
   * - port skew, ``func`` at ss, clk_core / clk_cfg (limits 0.5 / 1.5 ns)
     - 0.229 / 0.010 ns
     - 0.176 / 0.013 ns
   * - port skew, ``scan_shift`` at ss (limit 1.2 ns)
     - 0.230 ns
     - 0.293 ns
   * - worst clock-pin slew at tt
     - 141.45 ps
     - 133.40 ps
   * - ``clk_core`` sinks in 2.9 to 3.5 ns, range, skew (own check)
     - all 6,000, 2.984 to 3.393 ns, 0.409 ns
     - all 6,386, 2.930 to 3.392 ns, 0.462 ns
   * - region means AON / G_IN / G_DS / G_MF, gates (plan 3.20, 0.40 ns)
     - 3.137 / 3.161 / 3.120 / 3.244, 0.382 ns
     - 3.165 / 3.111 / 3.238 / 3.181, 0.385 ns
   * - IR drop, worst rail; edge channels (own check)
     - 0.445% (8.01 mV); 0.369%
     - 0.458% (8.23 mV); 0.384%
   * - power at tt, bench workload (estimate)
     - 106.66 mW
     - 109.97 mW
   * - idle ratio, G_MF stop / restart (own checks)
     - 10.5%, 2 / 3 edges
     - 9.9%, 2 / 3 edges
   * - scan shift (own check)
     - 9 chains, 6,079 flops, 0 mismatches in 7,970 bits
     - 9 chains, 6,465 flops, 0 mismatches in 8,466 bits
   * - four-state (own check)
     - 0 of 879 edges unknown
     - 0 of 879 edges unknown
   * - die area, goal
     - 4,982,368.73 um2, at most 4,983,000
     - 5,053,039.74 um2, at most 5,054,000
   * - logic cells, cell area
     - 58,278, 519,183 um2
     - 61,629, 545,003 um2
   * - DRC, LVS, antennas, routing faults
     - 0, clean, pass, 0
     - 0, clean, pass, 0
   * - endpoints under the timing exceptions
     - 2,344
     - 2,344
   * - coverage lines / branches, mutants all / control
     - 99.48% / 99.49%, 29 of 30 / 20 of 20
     - 99.48% / 99.49%, 29 of 30 / 20 of 20
   * - crossings
     - pass, 89
     - pass, 89
   * - antenna diodes on clock nets (our query, ``scripts/clock_diodes.tcl``)
     - 21 on 12 nets
     - 44 on 11 nets

Worst paths at ss in ``func``: the register port's command direction ``u_regs.cmd_write_q`` into the sticky
STATUS bit ``u_regs.clip_q`` at +0.331 ns at ``katsura_bf`` (33 cells, 10.949 ns of data; the port's
write enable fans out through two ``buf_6`` wire buffers), then ``det_ready`` into
``u_fifo.count_q[2]`` at +0.383 ns; ``det_ready`` into ``u_fifo.count_q[2]`` at +0.440 ns at the
derivative. The excerpts are in ``runs/signoff-w-paths-katsura_bf.rst``
and ``runs/signoff-w-paths-katsura_bf_h4.rst``.

What changed against signoff-v
==============================

The RTL (commit 5e010f9, the register port) and the testbench. The core side of the port has a
two-flop synchronizer for ``reset_level`` and one more state bit, so ``katsura_bf`` has 6,079 flops
against 6,075 and 6,000 ``clk_core`` sinks against 5,996, and the derivative 6,465 and 6,386. The
floorplan, constraints and flow scripts are those of signoff-v. The excepted endpoints went from
2,334 to 2,344 at ``katsura_bf``; we did not trace which endpoints changed. The coverage fell from
99.74% to 99.48% of lines because the core side's state register now has unused codes, so its
``default`` branch counts and is never taken. The clock nets carry more antenna diodes than in
signoff-v (our query), and the worst clock-pin slew at tt rose from 127.30 to 141.45 ps at
``katsura_bf``, under its 150 ps limit.

Hand-off
========

The views of both levels were written from this build in the same clone at commit ee3c557, after
the first pass's own clock-latency checks had written the trunk tables (``runs/handoff_manifest.rst``,
``runs/handoff_manifest_katsura_bf_h4.rst``). The views are the same at e760e06, which changes only
the sign-off configuration. ``make check-timing-model`` passed on all six models at both levels
(largest difference 0.6 and 0.7 ps at ss, 0.5 ps at tt and 0.4 ps at ff), with the ss ``clk_core``
insertion 0.087 to 0.089 ns and 0.093 to 0.098 ns below the measured trunk, and ``make
check-abstract`` passed with 181 signal pins and 40 straps at both. Both selftests failed on the
changed views at both levels, as they must. The pin timing figures of the integration notes were
read from the models by ``scripts/model_figures.py``.

Memory
======

The first pass peaked at 21.61 of 47.19 GB at 18:33:29, while the hand-off views were written beside
it, and the second pass at 20.82 GB at 19:47:46. Both records are in ``runs/signoff-w-memory.rst``;
the first was written when the pass was stopped.

Not checked in this run: the register port's ``apod_index`` class (``scripts/register_port_paths.tcl``
was not run on this build).
