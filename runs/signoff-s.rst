=====================================================
signoff-s: release 1.4, both levels signed off
=====================================================

``SIGNOFF_RECORD=1 make signoff`` of commit fc8c2ac, both levels side by side, with the locked limits,
from 03:53 to 06:07 on 2026-12-24. It ran in the clone of run signoff-r (``runs/signoff-r.rst``),
moved from 310505f to fc8c2ac, which changes only ``flow/eco.tcl`` (``runs/eco-h.rst``). Make checked
the contents of every stage's inputs and reused signoff-r's synthesis, floorplan, power grid,
placement, scan, tree, global route and detailed route at both levels; the ECO and every stage and
check after it ran anew. So this is not a run from an empty build. Since the flow repeats exactly at
its pinned thread counts, a run from an empty build of fc8c2ac gives the same stages. The hand-off
views (see below) and the trunk tables were written from this build.

Verdict
=======

::

   SIGNOFF PASS katsura_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS katsura_bf_h4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   katsura_bf: 10 passed, 0 failed
   katsura_bf_h4: 10 passed, 0 failed

The record check is not applicable because the run wrote the record (``runs/signoff.csv``). Every own
check passed at both levels, clock latency included, so ``signoff/pending`` is empty and both levels
are signed off.

ECO
===

The clock step stopped on DRT-1231 at both levels, as in signoff-r, and then went on with the new
``route_repaired``; its second and third runs of the router left 24 faults at ``katsura_bf`` and 55 at
the derivative, which the next step's router cleared (``runs/eco-h.rst``). Every later step ended with
0 faults, and the antenna rounds needed 2 rounds at ``katsura_bf`` and 3 at the derivative in the first
antenna step. Shift hold repair inserted 38 and 17 buffers in its first step.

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
     - +0.084 / +2.067 / +2.843 ns
     - +0.272 / +2.160 / +2.852 ns
   * - hold, ``func``, ss / tt / ff
     - +0.335 / +0.110 / +0.057 ns
     - +0.400 / +0.114 / +0.048 ns
   * - setup, ``scan_shift``, ss / tt / ff
     - +16.641 / +17.884 / +18.384 ns
     - +16.646 / +17.901 / +18.402 ns
   * - hold, ``scan_shift``, ss / tt / ff
     - +0.287 / +0.110 / +0.057 ns
     - +0.318 / +0.114 / +0.040 ns
   * - port skew, ``func`` at ss, clk_core / clk_cfg (limits 0.5 / 1.5 ns)
     - 0.248 / 0.008 ns
     - 0.225 / 0.010 ns
   * - port skew, ``scan_shift`` at ss (limit 1.2 ns)
     - 0.445 ns
     - 0.223 ns
   * - worst clock-pin slew at tt
     - 130.55 ps
     - 128.75 ps
   * - ``clk_core`` sinks in 2.9 to 3.5 ns, range, skew (own check)
     - all 5,996, 2.963 to 3.454 ns, 0.491 ns
     - all 6,382, 2.947 to 3.477 ns, 0.530 ns
   * - region means AON / G_IN / G_DS / G_MF, gates (plan 3.20, 0.40 ns)
     - 3.124 / 3.247 / 3.203 / 3.232, 0.384 ns
     - 3.184 / 3.087 / 3.204 / 3.178, 0.386 ns
   * - IR drop, worst rail; edge channels (own check)
     - 0.447% (8.05 mV); 0.358%
     - 0.464% (8.35 mV); 0.380%
   * - power at tt, bench workload (estimate)
     - 106.63 mW
     - 110.53 mW
   * - idle ratio, G_MF stop / restart (own checks)
     - 10.3%, 2 / 3 edges
     - 9.8%, 2 / 3 edges
   * - scan shift (own check)
     - 9 chains, 6,078 flops, 0 mismatches in 7,971 bits
     - 9 chains, 6,464 flops, 0 mismatches in 8,449 bits
   * - four-state (own check)
     - 0 of 879 edges unknown
     - 0 of 879 edges unknown
   * - die area, goal
     - 4,982,368.73 um2, at most 4,983,000
     - 5,053,039.74 um2, at most 5,054,000
   * - logic cells, cell area
     - 58,265, 513,425 um2
     - 61,715, 552,200 um2
   * - DRC, LVS, antennas, routing faults
     - 0, clean, pass, 0
     - 0, clean, pass, 0
   * - endpoints under the timing exceptions
     - 2,340
     - 2,340
   * - coverage lines / branches, mutants all / control
     - 99.74% / 99.66%, 29 of 30 / 20 of 20
     - 99.74% / 99.66%, 29 of 30 / 20 of 20
   * - antenna diodes on clock nets (our query, ``scripts/clock_diodes.tcl``)
     - 34 on 13 nets
     - 32 on 10 nets

Worst paths at ss in ``func``: ``det_ready`` into ``u_fifo.count_q[2]`` at +0.084 ns at ``katsura_bf``,
``u_input.capture_first_q`` into ``u_input.u_multiply_i.b[4]`` at +0.272 ns at the derivative. The
excerpts are in ``runs/signoff-s-paths-katsura_bf.rst`` and ``runs/signoff-s-paths-katsura_bf_h4.rst``.

The excepted endpoints rose from 2,328 to 2,340 at both levels: the reset exceptions end at the
registers' data and asynchronous pins, and the mended register port adds registers on the core reset,
among them the acknowledge mask's three flops. We did not trace the other new endpoints. The count is
recorded anew by this run.

What changed against signoff-q
==============================

The RTL (commit c68303d) and the ECO's routing (fc8c2ac). The derivative's clock latency, a miss in
signoff-q (47 of 6,382 sinks above 3.5 ns, up to 3.626 ns, skew 0.660 ns), passes here with the
latest sink at 3.477 ns. The tree step did not change, so this comes from the new netlist's placement
and tree and is not a fix of the cause that ``runs/eco-f.rst`` describes; a later netlist may meet
it again. We did not trace how the new tree differs.

Hand-off
========

The views of both levels were written from this build in the same clone at commit 0987baa, which adds
the run's trunk tables and records and changes no input of the build (``runs/handoff_manifest.rst``,
``runs/handoff_manifest_katsura_bf_h4.rst``). ``make check-timing-model`` passed on all six models at
both levels (largest difference 0.7 ps at ss, 0.5 ps at tt, 0.4 and 0.5 ps at ff), with the ss
``clk_core`` insertion 0.086 to 0.090 ns and 0.098 to 0.101 ns below the measured trunk, and ``make
check-abstract`` passed with 181 signal pins and 40 straps at both. Both selftests failed on the changed
views, as they must.

Memory
======

The machine peaked at 21.19 of 47.20 GB at 05:24:15 (``runs/signoff-s-memory.rst``), during the signoff command's
checks of both levels (the routing check of ``katsura_bf`` at 8.94 GB). The stages reused from
signoff-r are not in this record.

Not checked in this run: the register port's ``apod_index`` class (``scripts/register_port_paths.tcl``
was not run on this build).
