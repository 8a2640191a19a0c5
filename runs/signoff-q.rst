=============================================
signoff-q: release 1.3, the clean release run
=============================================

One ``make signoff`` of commit f4e5cf1 in a clean clone with an empty build, both levels side by
side, with the locked limits and the record of run signoff-p compared (no ``SIGNOFF_RECORD``). The
inputs of the build are those of signoff-p (commit c2a788c); the later commits changed only records
and documents. It ran from 14:11 to 16:45 on 2026-12-23, with nothing else on the machine but our
diode queries (about a minute each, from 15:55) and a first hand-off of the derivative (16:16 to
16:21), which was later written again (see Hand-off).

Verdict
=======

::

   SIGNOFF PASS katsura_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS katsura_bf_h4: 30 passed; not applicable: frozen, rebuilt, levels, faults

   katsura_bf: 10 passed, 0 failed
   katsura_bf_h4: 9 passed, 1 failed (clock-latency)

The record check compared every recorded figure with signoff-p's and passed at both levels. Every
own check passed at ``katsura_bf``. At the derivative every own check passed but clock latency::

   FAIL  every sink within 2.9 to 3.5 ns: 47 of 6382 outside
   FAIL  skew 0.660 ns, at most 0.6 ns

That miss stands in ``signoff/pending`` after three attempts (``runs/eco-f.rst``), so ``make signoff``
ended with the derivative's level failing and **the derivative is not signed off**. ``katsura_bf``
is signed off.

Repeatability
=============

Every stage repeated signoff-p's at its pinned thread count. The ECO's slack lines at both levels are
the same line for line, the final DEFs differ only in the order of the members of the placement
groups, and every figure of the signoff command's report equals signoff-p's (the record check
passed with no figure moved). The excepted endpoints stay at 2,328 at both levels.

Figures
=======

All from this run: the signoff command's report (``report.json``), the own checks' logs and, where
marked, our queries of the run's final databases and ss SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - setup, ``func``, ss / tt / ff
     - +0.094 / +2.070 / +2.797 ns
     - +0.086 / +2.190 / +2.875 ns
   * - hold, ``func``, ss / tt / ff
     - +0.324 / +0.084 / +0.030 ns
     - +0.434 / +0.163 / +0.074 ns
   * - setup, ``scan_shift``, ss / tt / ff
     - +16.021 / +17.535 / +18.162 ns
     - +16.562 / +17.847 / +18.361 ns
   * - hold, ``scan_shift``, ss / tt / ff
     - +0.098 / +0.045 / +0.012 ns
     - +0.240 / +0.117 / +0.031 ns
   * - port skew, ``func`` at ss, clk_core / clk_cfg (limits 0.5 / 1.5 ns)
     - 0.241 / 0.014 ns
     - 0.206 / 0.010 ns
   * - port skew, ``scan_shift`` at ss / tt / ff (limit 1.2 ns)
     - 0.312 / 0.119 / 0.074 ns
     - 0.203 / 0.139 / 0.085 ns
   * - worst clock-pin slew at tt
     - 134.97 ps, ``u_input.weight_q[22][1]``
     - 126.84 ps, ``u_input.weight_q[19][14]``
   * - ``clk_core`` sinks in 2.9 to 3.5 ns, range, skew (own check)
     - all 5,996, 2.957 to 3.455 ns, 0.497 ns
     - 6,335 of 6,382, 2.965 to 3.626 ns, 0.660 ns (fail)
   * - region means AON / G_IN / G_DS / G_MF, gates (plan 3.20, 0.40 ns)
     - 3.119 / 3.190 / 3.176 / 3.277, 0.381 ns
     - 3.210 / 3.097 / 3.291 / 3.146, 0.385 ns
   * - IR drop, worst rail; edge channels (own check)
     - 0.445% (8.01 mV); 0.359%
     - 0.457% (8.23 mV); 0.368%
   * - power at tt, bench workload (estimate)
     - 106.76 mW
     - 110.41 mW
   * - idle ratio, G_MF stop / restart (own checks)
     - 10.2%, 2 / 3 edges
     - 9.9%, 2 / 3 edges
   * - scan shift (own check)
     - 9 chains, 6,075 flops, 0 mismatches in 7,974 bits
     - 9 chains, 6,461 flops, 0 mismatches in 8,452 bits
   * - four-state (own check)
     - 0 of 844 edges unknown
     - 0 of 844 edges unknown
   * - die area, goal
     - 4,982,368.73 um2, at most 4,983,000
     - 5,053,039.74 um2, at most 5,054,000
   * - logic cells, cell area
     - 58,177, 521,334 um2
     - 61,624, 557,030 um2
   * - DRC, LVS, antennas
     - 0, clean, pass
     - 0, clean, pass
   * - endpoints under the timing exceptions
     - 2,328
     - 2,328
   * - coverage lines / branches, mutants all / control
     - 99.73% / 99.66%, 29 of 30 / 20 of 20
     - 99.73% / 99.66%, 29 of 30 / 20 of 20
   * - antenna diodes on clock nets (our query, ``scripts/clock_diodes.tcl``)
     - 27 on 8 nets, 23 of them on the 4 nets from a branch to an SRAM clock leaf
     - 42 on 13 nets, 35 of them on 7 such nets
   * - ``apod_index`` class, five worst at ss (our query, ``scripts/register_port_paths.tcl``)
     - +2.541, +3.329, +3.358, +3.386, +3.415 ns
     - +1.792, +2.128, +2.715, +2.749, +2.770 ns

Worst path of each mode and corner (from the run's reports)::

   katsura_bf    func       ss setup +0.094  det_ready -> u_fifo.count_q[2]
                 func       ss hold  +0.324  u_seq.lag_q[2] -> u_mf.rep_capture[44]
                 func       tt setup +2.070  det_ready -> det_record[5]
                 func       tt hold  +0.084  u_lane0.last_q[0] -> u_mf.rep_capture[40]
                 func       ff setup +2.797  det_ready -> det_record[5]
                 func       ff hold  +0.030  u_lane0.last_q[0] -> u_mf.rep_capture[40]
                 scan_shift ss setup +16.021  u_dline0.u_macro -> u_lane0.sample_q_q[11]
                 scan_shift ss hold  +0.098  cfg_wdata[31] -> req_wdata[31]
                 scan_shift tt setup +17.535  u_dline0.u_macro -> u_lane0.sample_q_q[11]
                 scan_shift tt hold  +0.045  cfg_wdata[31] -> req_wdata[31]
                 scan_shift ff setup +18.162  u_dline0.u_macro -> u_lane0.sample_q_q[1]
                 scan_shift ff hold  +0.012  cfg_wdata[31] -> req_wdata[31]
   katsura_bf_h4 func       ss setup +0.086  u_input.next_element_q[0] -> u_input.u_multiply_i.b[1]
                 func       ss hold  +0.434  phase[8] -> u_lane0.phase_q[8]
                 func       tt setup +2.190  det_ready -> det_record[26]
                 func       tt hold  +0.163  hist0_addr[5] -> det_record[5]
                 func       ff setup +2.875  det_ready -> det_record[26]
                 func       ff hold  +0.074  hist0_addr[5] -> det_record[5]
                 scan_shift ss setup +16.562  u_geo.u_macro -> u_delay.steer_next_q[0]
                 scan_shift ss hold  +0.240  cfg_wdata[17] -> req_wdata[17]
                 scan_shift tt setup +17.847  u_geo.u_macro -> u_delay.steer_next_q[0]
                 scan_shift tt hold  +0.117  cfg_wdata[17] -> req_wdata[17]
                 scan_shift ff setup +18.361  u_geo.u_macro -> u_delay.steer_next_q[0]
                 scan_shift ff hold  +0.031  cfg_addr[0] -> req_addr[0]

The five worst paths at ss (setup) and ff (hold) in each mode, and the worst through each port group,
are in ``runs/signoff-q-paths-katsura_bf.rst`` and ``runs/signoff-q-paths-katsura_bf_h4.rst``.

Memory
======

``scripts/memory_watch.py`` sampled every process of the run every 2 s (``runs/signoff-q-memory.rst``).
The machine peaked at 21.72 of 47.20 GB at 15:56:46, while the derivative's signoff command ran its
routing check (9.74 GB), its own process (7.30 GB), LVS and DRC. In run signoff-i it had peaked at
44.77 GB, and in run signoff-k a routing tile was killed at 47.20 GB. This is the first full run in
which the memory gate read every record (``runs/signoff-i-memory.rst``, ``-m-`` and ``-n-``). The gate
held 37.01 GB (80% of the machine, less 0.75 GB in use at the start) for the budgeted steps, so each
level's signoff command (budget 31.19 GB) ran alone: the derivative's waited 31 minutes for
``katsura_bf``'s flow, and ``katsura_bf``'s 25 minutes for the derivative's command. The gate log is
in the build (``build/memory_gate/gate.log``). The largest steps, in GB:

.. list-table::
   :header-rows: 1

   * - step
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - signoff command's routing check
     - 9.41
     - 9.74
   * - own stop-restart check
     - 8.88
     - 9.18
   * - signoff command's own process
     - 7.16
     - 7.86
   * - ECO antenna step
     - 7.06
     - 6.48

The run took 2 hours 34 minutes, against 2 hours 47 minutes for signoff-i.

Hand-off
========

The views of both levels were written from this build by ``make handoff HANDOFF_RUN=signoff-q`` in a
clean clone of commit c7c0b07, which adds the run's measured trunk tables, pictures, path excerpts and
memory record and changes no input of the build (``runs/handoff_manifest.rst``,
``runs/handoff_manifest_katsura_bf_h4.rst``). A first hand-off of the derivative, written during the
run from the checkout of f4e5cf1 with the trunk table just rewritten, was marked ``-dirty`` in its
manifest and was replaced. On the views of c7c0b07::

   timing model of katsura_bf: 6 models against full timing, tolerance 2 ps on checks and insertion, 5 ps on clock-to-output: PASS
   abstract of katsura_bf: 181 signal pins with their antenna figures and 40 planned met5 straps against katsura_bf.odb: PASS
   timing model of katsura_bf_h4: 6 models against full timing, tolerance 2 ps on checks and insertion, 5 ps on clock-to-output: PASS
   abstract of katsura_bf_h4: 181 signal pins with their antenna figures and 40 planned met5 straps against katsura_bf_h4.odb: PASS

The largest model difference is 0.7 ps at ss, 0.5 ps at tt and 0.4 ps at ff at both levels. The ss
model's ``clk_core`` insertion lies 0.085 to 0.095 ns below the measured trunk at ``katsura_bf``
(2.865 to 3.365 ns) and 0.100 to 0.102 ns at the derivative (2.868 to 3.530 ns). Both selftests
(``make check-timing-model-selftest check-abstract-selftest``) saw each check fail on its changed
views at both levels, as they must.

Not run or not passed
=====================

* The derivative's clock latency (above). No fourth attempt was made for this release.
* The surviving mutant of sum lane 0's range tag and ``DOPPLER_HYPS`` = 5 stay open as before.
