===========================================================
signoff-v: the mended register port, both levels signed off
===========================================================

``SIGNOFF_RECORD=1 make signoff`` of commit dfae475, both levels side by side, with the locked limits,
from 12:00 to 14:16 on 2026-12-24, in the clone of runs signoff-t and signoff-u. Make checked the
contents of every stage's inputs. At ``katsura_bf`` it reused the synthesis of signoff-u and the
floorplan, power grid, placement, scan, tree and global route of trial-w (``runs/signoff-t.rst``),
which ran from the same files; detailed routing and every stage and check after it ran here. At the
derivative it reused the synthesis of signoff-u and ran every stage from the floorplan on. Since the
flow repeats exactly at its pinned thread counts, a run from an empty build of dfae475 gives the same
stages. The hand-off views and the trunk tables were written from this build.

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

Global routing had no overflow at either level: usage 23.75% at ``katsura_bf`` and 24.38% at the
derivative. Setup after repair at global route was -0.006 ns at ``katsura_bf`` and -0.384 ns (one
endpoint) at the derivative; the ECO's repair on the extracted wires ended at +0.244 and +0.344 ns
by the flow's own timing. The router did not stop on DRT-1231 at either level. The final databases
have no routing fault.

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
     - +0.244 / +2.113 / +2.815 ns
     - +0.336 / +2.146 / +2.839 ns
   * - hold, ``func``, ss / tt / ff
     - +0.291 / +0.097 / +0.034 ns
     - +0.368 / +0.116 / +0.041 ns
   * - setup, ``scan_shift``, ss / tt / ff
     - +15.915 / +17.464 / +18.131 ns
     - +16.128 / +17.624 / +18.235 ns
   * - hold, ``scan_shift``, ss / tt / ff
     - +0.217 / +0.097 / +0.034 ns
     - +0.159 / +0.080 / +0.037 ns
   * - port skew, ``func`` at ss, clk_core / clk_cfg (limits 0.5 / 1.5 ns)
     - 0.252 / 0.007 ns
     - 0.152 / 0.009 ns
   * - port skew, ``scan_shift`` at ss (limit 1.2 ns)
     - 0.280 ns
     - 0.200 ns
   * - worst clock-pin slew at tt
     - 127.30 ps
     - 131.98 ps
   * - ``clk_core`` sinks in 2.9 to 3.5 ns, range, skew (own check)
     - all 5,996, 2.958 to 3.463 ns, 0.505 ns
     - all 6,382, 2.959 to 3.323 ns, 0.364 ns
   * - region means AON / G_IN / G_DS / G_MF, gates (plan 3.20, 0.40 ns)
     - 3.122 / 3.203 / 3.205 / 3.328, 0.383 ns
     - 3.192 / 3.107 / 3.117 / 3.197, 0.385 ns
   * - IR drop, worst rail; edge channels (own check)
     - 0.448% (8.07 mV); 0.376%
     - 0.460% (8.27 mV); 0.384%
   * - power at tt, bench workload (estimate)
     - 106.65 mW
     - 110.04 mW
   * - idle ratio, G_MF stop / restart (own checks)
     - 10.5%, 2 / 3 edges
     - 9.5%, 2 / 3 edges
   * - scan shift (own check)
     - 9 chains, 6,075 flops, 0 mismatches in 7,992 bits
     - 9 chains, 6,461 flops, 0 mismatches in 8,452 bits
   * - four-state (own check)
     - 0 of 879 edges unknown
     - 0 of 879 edges unknown
   * - die area, goal
     - 4,982,368.73 um2, at most 4,983,000
     - 5,053,039.74 um2, at most 5,054,000
   * - logic cells, cell area
     - 58,198, 516,538 um2
     - 61,647, 544,661 um2
   * - DRC, LVS, antennas, routing faults
     - 0, clean, pass, 0
     - 0, clean, pass, 0
   * - endpoints under the timing exceptions
     - 2,334
     - 2,334
   * - coverage lines / branches, mutants all / control
     - 99.74% / 99.66%, 29 of 30 / 20 of 20
     - 99.74% / 99.66%, 29 of 30 / 20 of 20
   * - antenna diodes on clock nets (our query, ``scripts/clock_diodes.tcl``)
     - 20 on 9 nets
     - 35 on 16 nets

Worst paths at ss in ``func``: ``det_ready`` into ``u_fifo.count_q[2]`` at +0.244 ns at ``katsura_bf``, sum
lane 0's carry row ``u_lane0.u_product_qc.carry_row_q[1]`` into ``u_lane0.product_qc[26]`` at +0.336 ns at
the derivative. The excerpts are in ``runs/signoff-v-paths-katsura_bf.rst``
and ``runs/signoff-v-paths-katsura_bf_h4.rst``.

What changed against signoff-s
==============================

The RTL (commit ae7f6c2, the register port) and the floorplan (dfae475: ``u_geo`` 60 um east of the
bank column, the channel in front of the cfg pins 280 um wide instead of 170 um). The excepted
endpoints went from 2,340 to 2,334 at both levels; we did not trace which endpoints changed.

Hand-off
========

The views of both levels were written from this build in the same clone at commit dfae475, the
commit that was built (``runs/handoff_manifest.rst``, ``runs/handoff_manifest_katsura_bf_h4.rst``).
``make check-timing-model`` passed on all six models at both levels (largest difference 0.7 ps at
ss, 0.5 ps at tt and 0.4 ps at ff at each), with the ss ``clk_core`` insertion 0.086 to 0.094 ns and
0.093 to 0.099 ns below the measured trunk, and ``make check-abstract`` passed with 181 signal pins
and 40 straps at both. Both selftests failed on the changed views at both levels, as they must. The
derivative's trunk table was written by ``make check-clock-latency`` ahead of the run's own check of
it, so that its views could be written while the run's other own checks went on; the run's check
then wrote the same table. The pin timing figures of the integration notes were read from the
models by ``scripts/model_figures.py``.

Memory
======

The machine peaked at 20.38 of 47.19 GB at 13:53:22 (``runs/signoff-v-memory.rst``). The stages of
``katsura_bf`` through global route, which came from trial-w, are not in this record.

Not checked in this run: the register port's ``apod_index`` class (``scripts/register_port_paths.tcl``
was not run on this build).
