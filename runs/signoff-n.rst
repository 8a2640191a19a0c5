==============================================
signoff-n: third release candidate after 1.2
==============================================

``SIGNOFF_RECORD=1 make signoff`` of commit de4f3c0 in a clean clone with an empty build, both levels,
with the locked limits compared and the memory gate, started 04:28. Against signoff-m it has
``and2_0`` out of use (``runs/npc-a.rst``), the weight readback capture registers placed on the read
mux's last gate, a branch buffer of its own for each SRAM clock leaf, and the ECO's electrical step
with the scan controls free and buffers on the routed runs that repair leaves (``runs/eco-e.rst``).

First pass (de4f3c0)
====================

* ``katsura_bf`` stopped in the ECO's first antenna step (05:39): after 101 diodes the detailed route
  stopped with ``[ERROR DRT-1231] Pin u_delay.fetch_q\[3\]$_DFF_PN0_/RESET_B does not have access
  point``, a reset net that the step had not touched. Commit 0e77bc0 routes again without the wires of
  the nets that the error names.
* ``katsura_bf_h4`` ran to the end (signoff 05:40 to 06:06). ``SIGNOFF FAIL``, 28 passed, failed
  ``drc`` and ``record``, and each only because a ``signoff/pending`` row had nothing left to cover:
  ``npc.2`` (the DRC found no marker) and the record's cell area and wire length (a run that records
  does not compare). Its own clock-latency check failed (47 of 6,382 sinks above 3.5 ns, up to
  3.607 ns, skew 0.644 ns against 0.6; ``runs/eco-f.rst``); every other own check passed.
* The gate budgeted each step from signoff-i's record alone (the Makefile passed one of the two
  records; fixed in c837cca): the stop-restart check ran at 9.13 GB against a budget of 0.06 GB. The
  machine peaked at 29.37 of 47.20 GB at 05:51:57.

Second pass (0e77bc0)
=====================

In the same clone, pulled to 0e77bc0, ``SIGNOFF_RECORD=1 make signoff`` again from 06:26: both levels
reused their routed databases (the inputs of every stage up to the route were unchanged) and ran the
ECO, finish, GDS and sign-off again. In ``katsura_bf``'s first antenna step the detailed route stopped
on the same DRT-1231 and ran again without the wires of ``net4906``.
That retry ran 64 iterations and ended with 119 violations (89 shorts and 30 metal-spacing markers on
met1, over cells across the die and none at a new diode), so ``katsura_bf`` was stopped there (07:03)
and 0e77bc0 was taken back (bdeaf84). Two scratch trials of the same antenna step from the same
database (4 threads) gave: with ``pin_access`` for every instance ahead of the route, the same
DRT-1231; routing again without the net's wires but with no incremental global route, the same 119
violations after 64 iterations. The 119 are what the route held when it stopped on DRT-1231 (125
after its first iteration); no cell had moved in the antenna repair (compared before and after it).
The cause is not found, and ``katsura_bf`` has no sign-off run with this flow.

The derivative reran its ECO from the same routed database and ended with the same figures as in
the first pass (sign-off 07:03 to 07:30, the gate having held it 480 s for its 31.18 GB budget).

``katsura_bf_h4``
=================

* ``SIGNOFF FAIL``, 28 passed; failed ``drc`` and ``record`` on the pending rows alone, as above:
  the layout has no DRC marker, and the record was written, not compared.
* Setup ``func`` ss/tt/ff +0.083/+2.195/+2.877 ns (``u_input.next_element_q[0]`` to
  ``u_input.u_multiply_i.b[1]``), hold +0.435/+0.162/+0.073 ns; ``scan_shift`` setup
  +16.576/+17.856/+18.366 ns, hold +0.238/+0.115/+0.030 ns.
* Port skew at ss: ``func`` 0.203 ns (clk_core) and 0.010 ns (clk_cfg), ``scan_shift`` 0.200 ns. Worst
  clock-pin slew at tt 127.13 ps. IR drop 0.457% (8.23 mV), edge channels 0.368%. Power 110.38 mW at
  tt (estimate). Die 5,053,039.74 um2 (goal 5,054,000); logic cells 61,624; registers 6,461; cell
  area 557,059 um2; wire length 3,066,200 um; ``excepted_endpoints`` 2,328.
* DRC 0, LVS clean (455,757 instances, 69,884 nets), antennas 0 nets, routing, electrical (no pin
  over a slew or capacitance limit), crossings, equivalence and the gate-level bench passed; coverage
  99.735% of lines and 99.657% of branches; mutants 29 of 30 and 20 of 20 in control.
* Own checks: scan shift (9 chains, 6,461 flops, 0 mismatches), four-state (0 of 844 edges),
  stop-restart (worst stop 2, restart 3 edges), idle power 9.9%, floorplan, power grid, path excerpts
  and channel drop passed. The clock-latency check failed: 47 of 6,382 sinks outside 2.9 to 3.5 ns
  (the latest ``u_lane2.sample_q_q[6]`` at 3.607 ns, G_DS 3.140 to 3.608 ns), skew 0.644 ns against
  0.6 (``runs/eco-f.rst``); the region means passed: AON 3.204, G_IN 3.093, G_DS 3.284 and G_MF
  3.144 ns against the 3.2 ns plan, the gates 0.385 ns against 0.40.
* The ECO's electrical step buffered one SRAM read data pin (``u_rep1.u_macro/dout1[0]``) that its
  repair had left; no slew pin was left.
* Clock-net diodes in the final database: 41 on 13 nets (``scripts/clock_diodes.tcl``, our query, which stops with an error on a missing database or one without clock nets, tried on a missing file; 5 on 4 in
  signoff-m), 19 of them on two nets that now run alone from a branch to an SRAM's ``clkbuf_8`` clock
  leaf (14 on ``clkbuf_2_1_0_clk_in_split26_out``, 5 on ``clkbuf_4_15_0_clk_ds_split32_out``) and 11 on
  ``clkbuf_2_1_0_clk_core_aon_split10_out``.
* The register port's class: +1.876 ns from the port's registers, +4.508 ns into the reply
  (``runs/register-port-paths.rst``).

Memory
======

First pass: the machine peaked at 29.37 of 47.20 GB at 05:51:57, with the derivative's routing check
(9.72 GB), its stop-restart check (7.91 GB) and its signoff command (6.67 GB) running
(``runs/signoff-n-memory.rst``). The gate read signoff-i's record alone (fixed in c837cca), so it
budgeted the stop-restart check at 0.06 GB; it peaked at 9.13 GB.

The derivative signed again with ``signoff/pending`` empty
==========================================================

On the same build, ``signoff run signoff/katsura_bf_h4.toml -j 4 --record --out
build/signoff/katsura_bf_h4_p`` with ``signoff/pending`` emptied (07:31 to 07:53, no memory gate)::

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS katsura_bf_h4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of the sign-off above. The own checks were not run again; their results above
stand, with the clock-latency check failed.

Third pass at katsura_bf (e0cdd19)
==================================

In the same clone, pulled to e0cdd19, ``make signoff-level LEVEL=katsura_bf`` with ``SIGNOFF_RECORD=1``
and a memory gate of its own (opened at 26.40 GB beside the derivative's signoff run, set to 37.01 GB
by hand once that run had ended; ``katsura_bf`` alone, no memory watcher), from 07:39: the ECO again
from the routed database. In the first antenna step the route stopped on the same DRT-1231; the
fallback of e0cdd19 took the wires off the 67 nets whose pins the diodes had changed, gave the 4 clock
branches among them their combs, and routed again: 652 violations, then 238, and in the next
iteration the same DRT-1231 on ``u_delay.fetch_q[3]/RESET_B`` (08:06). Commit 3da537d takes the
fallback back. ``katsura_bf`` has no sign-off run with this flow.

Two more scratch trials of ``katsura_bf``'s first antenna step, from the same database (the ECO's
shift-hold output) at 4 threads:

* The antenna step built as the other ECO steps (cells locked, incremental global route, the 67 nets
  whose pins the diodes changed routed whole, 4 clock combs): 533 violations, then 117, then the same
  DRT-1231.
* No diodes; only the wires of ``net4906`` (the named pin's net, 8 pins over 266 by 84 um) taken off
  and routed again, 8 iterations at most: 10, 6, 6 and 0 violations, no DRT-1231. The pin has access
  when its net is routed whole. The router stops when it rips up part of that untouched net while it
  mends the 117 to 119 violations that the diodes' reroutes leave, which it also cannot mend with the
  net taken off. Why those violations stay is the open question.
