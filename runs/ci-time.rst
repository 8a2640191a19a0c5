=====================================
ci-time: where the CI time goes
=====================================

CI took 1,825 to 1,930 s against the 20 minutes aimed at. We timed its steps one at a time instead
of running it whole, on the flow inputs of 8de45ea (v1.0). The synthesis, floorplan and power-grid
databases of run signoff-e were reused, since their inputs' checksums matched. Placement ran at 4
threads with a time mark after each step of ``flow/place.tcl`` and a time stamp on every tool line.
It wrote a database and DEF identical byte for byte to those of signoff-e, so the stage repeats
exactly at 4 threads.

Placement
=========

The stage took 931 s here against 1,237 s in signoff-e, on a quieter machine. Almost all of it is
the resizer inside the two timing-driven passes of ``global_placement``, which runs on one thread.

::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 1109 buffers in 457 nets.
       final |     -0.5% |    3698 |     3153 |         0
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-1001] Global placement finished at iteration 445

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - reading, constraints, tie cells
     - 8
   * - initial placement, Nesterov to iteration 283
     - 52
   * - timing-driven pass 1: ``repair_design``
     - 181
   * - timing-driven pass 1: no output, before the rebuffering
     - 136
   * - timing-driven pass 1: rebuffering (3,698 buffers removed, 3,153 inserted)
     - 444
   * - Nesterov to iteration 397
     - 14
   * - timing-driven pass 2
     - 66
   * - Nesterov to iteration 445
     - 6
   * - ``buffer_ports`` and ``repair_design``
     - 18
   * - writing the database, DEF and picture
     - 5
   * - total
     - 931

Only the Nesterov and initial placement steps use more than one thread. With 8 threads, the same
iterations 0 to 280 took 47.3 s against 42.3 s at 4, and the initial placement 6.3 s against 7.2 s,
so ``THREADS`` stays at 4. That probe ran ``global_placement`` without timing-driven mode and was
stopped at iteration 280, where its HPWL column still matched the 4-thread run.

Other steps
===========

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - before
     - after
   * - ``make model-test``, ``make model-check``
     - 2, 11
     - ahead of the flow
     - beside the flow
   * - ``make bench``
     - 147
     - beside the flow
     - beside the flow
   * - ``signoff run --only lock,design,bench,coverage,mutants`` at ``-j 4``
     - 273
     - beside the flow
     - beside the flow
   * - synthesis, flat netlist
     - 114 to 154 (166 in signoff-e)
     - on the path
     - on the path
   * - synthesis, unit report
     - 127 to 142
     - on the path
     - ``make synth`` and ``make signoff`` only
   * - floorplan, power grid (signoff-e)
     - 56, 26
     - on the path
     - on the path
   * - timing reports after placement, both modes
     - 37 one after the other, 15 side by side
     - on the path
     - on the path, side by side
   * - ``signoff run --early`` at ``-j 4``
     - 173
     - after the flow
     - after the flow
   * - ``flow/check_floorplan.py``
     - 6
     - after the early run
     - beside the early run

The side jobs end within five minutes, long before the flow, so the flow and the early run set
the CI time.

The unit report now runs in its own Yosys session. It repeats the flat synthesis first, because
the per-unit counts depend on the state that run leaves behind. A session with the unit pass alone
moved the counts by up to 1.1%. With the flat run first the report matched signoff-e exactly, and
so did the netlist and ``stat.rpt``. The timing reports side by side matched those of signoff-e.

Estimate
========

With the stage times of signoff-e, the path through CI comes to 1,856 s before (which fits the
1,825 to 1,930 s seen) and 1,673 s after. With the quieter times of this run it comes to about
1,355 s. Either way CI stays above 20 minutes, by about 150 to 470 s, because of the timing-driven passes
of global placement. Their settings set the design's closure, so they were left alone.

The side jobs in this estimate were timed with fewer cores than CI gives them (``-j 4`` instead of
``-j 6`` for the signoff command).

Measured
========

CI then ran whole, as ``bash .ci/run`` on a clean clone of commit 01046f8 (these changes, with the
new floorplan and the met5 check) with an empty ``HOME`` and an empty ``build/``. The machine was
shared with the synthesis and placement of the signing run, so the steps ran slower than alone::

   PASS model-test (1 s)
   PASS model-check (7 s)
   PASS bench (189 s)
   PASS signoff-function (254 s)
   PASS flow-place (1365 s)
   PASS signoff-early (120 s)
   PASS floorplan-check (6 s)
   CI time: 1485 s
   7 passed, 0 failed

The flow took synthesis 151 s, floorplan 67 s, power grid 28 s and placement 1,104 s, with 14 s
of timing reports. CI took 1,485 s, 285 s over the 20 minutes aimed at, and placement is still
three quarters of it.

CI ran whole once more on a clean clone of the release 1.1 documents commit, 28571c1, which changes
no input of the flow, with the machine otherwise idle::

   PASS model-test (1 s)
   PASS model-check (8 s)
   PASS bench (197 s)
   PASS signoff-function (263 s)
   PASS flow-place (1574 s)
   PASS signoff-early (155 s)
   PASS floorplan-check (10 s)
   CI time: 1729 s
   7 passed, 0 failed

Synthesis took 163 s, floorplan 60 s, power grid 26 s and placement 1,302 s, with 41 s of timing
reports. Placement time varies from run to run by more than the machine's load explains (1,096 to
1,302 s in this session's runs at the same thread count, on the same inputs), so CI takes 25 to
29 minutes.

Both levels (run ci-g)
======================

CI now runs every per-level step at ``katsura_bf`` and ``katsura_bf_h4``, side by side. The two
placements take 4 threads each. The side jobs take the other 7 cores in two lines, one per level,
each running its bench and its function checks (``-j 3``) one after the other, in opposite order so
that a bench build overlaps only the other level's function run. After placement each level's early
sign-off runs at ``-j 6`` beside its floorplan check.

``bash .ci/run`` on a clean clone of commit e27da66 with an empty ``HOME``, while the two-level
``make signoff`` of run signoff-g ran its synthesis and placement beside it::

   PASS model-test (2 s)
   PASS model-check (16 s)
   PASS model-check-selftest (17 s)
   PASS level-files (1 s)
   PASS katsura_bf/bench (221 s)
   PASS katsura_bf/signoff-function (453 s)
   PASS katsura_bf/flow-place (1390 s)
   PASS katsura_bf/signoff-early (112 s)
   PASS katsura_bf/floorplan-check (5 s)
   PASS katsura_bf_h4/bench (213 s)
   PASS katsura_bf_h4/signoff-function (461 s)
   PASS katsura_bf_h4/flow-place (1496 s)
   PASS katsura_bf_h4/signoff-early (115 s)
   PASS katsura_bf_h4/floorplan-check (6 s)
   CI time: 1611 s
   14 passed, 0 failed

The second level adds little time, since the placements run side by side and each is mostly one
thread. CI took 1,611 s, 411 s over the 20 minutes aimed at, with the placement of the derivative
(synthesis to the end of placement, 1,496 s) as its longest step. The floorplan check gave 44.87% at
``katsura_bf`` and 44.88% at ``katsura_bf_h4`` after global placement.

``bash .ci/run`` again on a clean clone of commit a3360d7 (the records of run signoff-g, with its
pending rows), with an empty ``HOME`` and a lighter machine (run ci-h): 14 passed in 1,597 s. The
placements took 1,336 and 1,439 s, the function checks 418 and 400 s.

CI ending at global placement (run ci-i)
========================================

CI now runs ``make global-place`` and gives the early sign-off and the floorplan check the globally
placed database and DEF. On the closure-a build both checks gave the same items and figures on that
database as on the repaired one (``runs/closure-a.rst``). ``bash .ci/run`` on a clean clone of commit
0622b2e with an empty ``HOME``, while two flow jobs of other work (a detailed route and an ECO, 7
threads each) ran beside it at the lowest priority::

   PASS katsura_bf/bench (189 s)
   PASS katsura_bf/signoff-function (429 s)
   PASS katsura_bf/flow-place (1359 s)
   PASS katsura_bf/signoff-early (153 s)
   PASS katsura_bf/floorplan-check (9 s)
   PASS katsura_bf_h4/bench (218 s)
   PASS katsura_bf_h4/signoff-function (414 s)
   PASS katsura_bf_h4/flow-place (1486 s)
   PASS katsura_bf_h4/signoff-early (136 s)
   PASS katsura_bf_h4/floorplan-check (8 s)
   CI time: 1622 s
   14 passed, 0 failed

The stage that CI no longer runs took 26 and 27 s in run closure-a, plus two timing reports of
15 s that ran in parallel, so it could save about 45 s. The flow steps here (synthesis to the end of
global placement) took longer than in run ci-h, most likely because of the jobs beside them, and CI
stayed at 1,622 s, 422 s over the 20 minutes aimed at. Global placement alone took 985 and 1,071 s in
run closure-a; most of it is the resizer in the two timing-driven passes of ``global_placement``.

Run ci-j
========

``bash .ci/run`` on a clean clone of commit e5a5b3f with an empty ``HOME``, at nice 15 beside the
first half hour of run signoff-i (synthesis and placement of both levels, 4 threads each)::

   PASS katsura_bf/bench (176 s)
   PASS katsura_bf/signoff-function (373 s)
   PASS katsura_bf/flow-place (1174 s)
   PASS katsura_bf/signoff-early (115 s)
   PASS katsura_bf/floorplan-check (6 s)
   PASS katsura_bf_h4/bench (187 s)
   PASS katsura_bf_h4/signoff-function (359 s)
   PASS katsura_bf_h4/flow-place (1277 s)
   PASS katsura_bf_h4/signoff-early (111 s)
   PASS katsura_bf_h4/floorplan-check (5 s)
   CI time: 1388 s
   14 passed, 0 failed

The whole command took 1,393 s, 193 s over the 20 minutes aimed at. The flow inputs are those of run
ci-i, so the 229 s gained come from the machine, not from the flow. The derivative's placement
(synthesis to the end of global placement, 1,277 s) is still the longest step, and most of it is the
resizer inside the timing-driven passes of global placement.

ci-k
====

``bash .ci/run`` on a clean clone of 2a1dfc3 with an empty ``HOME``, on an otherwise idle machine,
03:09 to 03:21 on 2026-12-23. The command took 752 s. An earlier clone of 083e816 took 779 s and
failed ``model-check``, which took the memory gate's test record ``tests/cases/memory_gate`` for a
stray case set; 2a1dfc3 mends the check. The placements took 631 and 685 s against 1,174 and 1,277 s in
ci-j. The RTL and the floorplan changed since, and the machine was idle here; which of these gave
the time was not measured::

   PASS model-test (1 s)
   PASS model-check (6 s)
   PASS model-check-selftest (6 s)
   PASS level-files (1 s)
   PASS memory-gate-selftest (7 s)
   PASS katsura_bf/bench (99 s)
   PASS katsura_bf/signoff-function (177 s)
   PASS katsura_bf/flow-place (631 s)
   PASS katsura_bf/signoff-early (60 s)
   PASS katsura_bf/floorplan-check (3 s)
   PASS katsura_bf_h4/bench (105 s)
   PASS katsura_bf_h4/signoff-function (178 s)
   PASS katsura_bf_h4/flow-place (685 s)
   PASS katsura_bf_h4/signoff-early (64 s)
   PASS katsura_bf_h4/floorplan-check (5 s)
   CI time: 749 s
   15 passed, 0 failed

ci-l
====

``bash .ci/run`` on a clean clone of de4f3c0 with an empty ``HOME`` (``env -i`` with ``PATH``,
``PDK_ROOT`` and ``PYTHON_EXE`` only) at nice 15, beside the flow stages of run signoff-n, 04:30 to
04:45 on 2026-12-23. The command took 873 s; the placements took 739 and 810 s against 631 and 685 s
on the idle machine of ci-k::

   PASS model-test (1 s)
   PASS model-check (10 s)
   PASS model-check-selftest (7 s)
   PASS level-files (1 s)
   PASS memory-gate-selftest (8 s)
   PASS katsura_bf/bench (115 s)
   PASS katsura_bf/signoff-function (200 s)
   PASS katsura_bf/flow-place (739 s)
   PASS katsura_bf/signoff-early (62 s)
   PASS katsura_bf/floorplan-check (4 s)
   PASS katsura_bf_h4/bench (111 s)
   PASS katsura_bf_h4/signoff-function (210 s)
   PASS katsura_bf_h4/flow-place (810 s)
   PASS katsura_bf_h4/signoff-early (63 s)
   PASS katsura_bf_h4/floorplan-check (4 s)
   CI time: 873 s
   15 passed, 0 failed

ci-p
====

``bash .ci/run`` on a clean clone of 26cc297 with ``HOME`` empty, on an otherwise idle machine, from
13:44 on 2026-12-23. The command took 780 s, 13 minutes of wall time::

   PASS katsura_bf/bench (104 s)
   PASS katsura_bf/signoff-function (182 s)
   PASS katsura_bf/flow-place (685 s)
   PASS katsura_bf_h4/bench (101 s)
   PASS katsura_bf_h4/signoff-function (194 s)
   PASS katsura_bf_h4/flow-place (721 s)
   CI time: 780 s
   15 passed, 0 failed

ci-q
====

``bash .ci/run`` on a clean clone of c7c0b07 with an empty ``HOME`` (``env -i`` with ``PATH``,
``PDK_ROOT`` and ``PYTHON_EXE`` only), from 17:27 to 17:44 on 2026-12-23, after run signoff-q and its
hand-off had ended and with no other run on the machine. The command took 977 s (980 s of wall time),
against 780 s in ci-p on the same inputs of the flow; both placements took about 160 to 190 s longer.
We did not find the cause of the difference::

   PASS model-test (1 s)
   PASS model-check (7 s)
   PASS model-check-selftest (6 s)
   PASS level-files (1 s)
   PASS memory-gate-selftest (8 s)
   PASS katsura_bf/bench (122 s)
   PASS katsura_bf/signoff-function (243 s)
   PASS katsura_bf/flow-place (848 s)
   PASS katsura_bf/signoff-early (72 s)
   PASS katsura_bf/floorplan-check (5 s)
   PASS katsura_bf_h4/bench (139 s)
   PASS katsura_bf_h4/signoff-function (225 s)
   PASS katsura_bf_h4/flow-place (908 s)
   PASS katsura_bf_h4/signoff-early (69 s)
   PASS katsura_bf_h4/floorplan-check (5 s)
   CI time: 977 s
   15 passed, 0 failed

ci-r
====

``bash .ci/run`` on a clean clone of 7a7c8e2 (release 1.4) with an empty ``HOME`` (``env -i`` with
``PATH``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), from 06:11 to 06:25 on
2026-12-24, with nothing else running on the machine. The command took 817 s (821 s of wall time).
The function checks took about twice as long as in ci-q (482 and 487 s against 243 and 225 s),
since the bench gained the run ``backlog`` and the handshake trials in ``reset_core``, which the
mutants repeat; the placements took about 160 s less than in ci-q::

   PASS model-test (1 s)
   PASS model-check (7 s)
   PASS model-check-selftest (8 s)
   PASS level-files (1 s)
   PASS memory-gate-selftest (8 s)
   PASS katsura_bf/bench (167 s)
   PASS katsura_bf/signoff-function (482 s)
   PASS katsura_bf/flow-place (689 s)
   PASS katsura_bf/signoff-early (66 s)
   PASS katsura_bf/floorplan-check (3 s)
   PASS katsura_bf_h4/bench (190 s)
   PASS katsura_bf_h4/signoff-function (487 s)
   PASS katsura_bf_h4/flow-place (754 s)
   PASS katsura_bf_h4/signoff-early (63 s)
   PASS katsura_bf_h4/floorplan-check (3 s)
   CI time: 817 s
   15 passed, 0 failed

ci-s
====

``bash .ci/run`` on a clean clone of ec2442c with an empty ``HOME`` (``env -i`` with ``PATH``,
``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), ending at 12:27 on 2026-12-24,
while run signoff-v placed and routed both levels on the same machine. The command took 1,054 s
(1,060 s of wall time); the bench, function and placement steps took 13 to 34% longer than in
ci-r, which ran on an idle machine::

   PASS model-test (1 s)
   PASS model-check (8 s)
   PASS model-check-selftest (9 s)
   PASS level-files (1 s)
   PASS memory-gate-selftest (8 s)
   PASS katsura_bf/bench (215 s)
   PASS katsura_bf/signoff-function (619 s)
   PASS katsura_bf/flow-place (897 s)
   PASS katsura_bf/signoff-early (74 s)
   PASS katsura_bf/floorplan-check (4 s)
   PASS katsura_bf_h4/bench (214 s)
   PASS katsura_bf_h4/signoff-function (652 s)
   PASS katsura_bf_h4/flow-place (980 s)
   PASS katsura_bf_h4/signoff-early (74 s)
   PASS katsura_bf_h4/floorplan-check (3 s)
   CI time: 1054 s
   15 passed, 0 failed

ci-t
====

``bash .ci/run`` on a clean clone of e760e06 with an empty ``HOME`` (``env -i`` with ``PATH``,
``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` only), from 19:53 on 2026-12-24, while the
second pass of run signoff-w ran the derivative's sign-off and both levels' own checks on the same
machine. The command took 973 s (976 s of wall time)::

   PASS model-test (2 s)
   PASS model-check (6 s)
   PASS model-check-selftest (9 s)
   PASS level-files (1 s)
   PASS memory-gate-selftest (8 s)
   PASS katsura_bf/bench (218 s)
   PASS katsura_bf/signoff-function (610 s)
   PASS katsura_bf/flow-place (826 s)
   PASS katsura_bf/signoff-early (76 s)
   PASS katsura_bf/floorplan-check (4 s)
   PASS katsura_bf_h4/bench (228 s)
   PASS katsura_bf_h4/signoff-function (619 s)
   PASS katsura_bf_h4/flow-place (888 s)
   PASS katsura_bf_h4/signoff-early (85 s)
   PASS katsura_bf_h4/floorplan-check (5 s)
   CI time: 973 s
   15 passed, 0 failed
