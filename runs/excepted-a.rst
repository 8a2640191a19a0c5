========================================================
excepted-a: why the endpoints under the exceptions moved
========================================================

Question
========

The sign-off record's ``excepted_endpoints`` was 2,356 at ``katsura_bf`` and 2,334 at
``katsura_bf_h4`` in run signoff-i (commit e5a5b3f), and 2,364 and 2,326 in run signoff-k (commit
26e2593, the comb routes of the clock branches). The RTL, netlist and constraints were the same;
only clock tree, routing and ECO scripts had changed.

What was run
============

* The figure is the sum, over the audited exceptions of both modes, of the endpoints that each
  exception's ``-from``/``-to`` reaches (the signoff command's exceptions audit, ``covers`` rows of
  ``timing/MODE/ss_100C_1v60/audit.tsv``). In signoff-k at ``katsura_bf``: ``func`` 35 + 35 + 46 +
  46 + 6 + 6 = 174 (clock crossings and the reset exceptions), ``scan_shift`` 1,095 + 1,095 (the
  reset ports' ``set_max_delay`` and ``set_false_path -hold``, both without ``-to``). 174 + 2 x 1,095
  = 2,364. Only the ``scan_shift`` reset exceptions differ between the runs.
* Our query (OpenROAD, ss Liberty, the ``scan_shift`` SDC of the run's commit) listed the
  endpoints of ``find_timing_paths -path_delay min_max -from {rst_core_n rst_cfg_n}``, as that
  audit counts them, on signoff-k's final databases and on signoff-i's ECO output rebuilt at e5a5b3f
  (a worktree of that commit, its early stages taken from this session's identical synthesis and
  placement, clock tree, global route, detailed route and ECO rerun at 4 and 7 threads). The rebuilt
  counts give back signoff-i's figures exactly: 1,091 and 1,080, so 174 + 2 x 1,091 = 2,356 and
  174 + 2 x 1,080 = 2,334.

Result
======

.. list-table:: Endpoints of the ``scan_shift`` reset exception (each counted twice in the figure)
   :header-rows: 1

   * - level
     - run
     - endpoints
     - register D pins
     - RESET_B / SET_B pins
     - DIODE pins of antenna cells
   * - katsura_bf
     - signoff-i (rebuilt)
     - 1,091
     - 768
     - 303
     - 20
   * - katsura_bf
     - signoff-k
     - 1,095
     - 768
     - 303
     - 24
   * - katsura_bf_h4
     - signoff-i (rebuilt)
     - 1,080
     - 768
     - 303
     - 9
   * - katsura_bf_h4
     - signoff-k
     - 1,076
     - 768
     - 303
     - 5

At both levels the register endpoints are the same pins in both runs (no difference in the sorted
lists); every endpoint that entered or left is the ``DIODE`` pin of an ``ANTENNA_*`` cell:

* ``katsura_bf``, left (signoff-i only): ANTENNA_75, 430, 431, 437, 467 to 470, 472, 697, 698, 818,
  1147, 1408 to 1412, 1455, 1456; entered (signoff-k only): ANTENNA_74, 440, 441, 451, 481 to 485,
  487, 706, 707, 833, 1129, 1228, 1392 to 1398, 1427, 1440. The diodes sit on the same reset-tree
  nets in both runs (``_048927_`` 5, ``_048543_`` 4, ``net6172`` 2, ``net4312`` 2, ...), plus
  ``net4005`` (2 in signoff-k, 1 in signoff-i), ``net3955``, ``net4023``, ``_048555_`` and
  ``_049133_`` in signoff-k only. Most names differ only because the diodes are numbered in the
  order the router's repair made them.
* ``katsura_bf_h4``, left: ANTENNA_411 to 413, 481, 482, 1321, 1322, 1329, 1330 (9 diodes on
  ``net4311`` 3, ``net7811`` 2, ``net4088`` 2, ``_051037_`` 2); entered: ANTENNA_419 to 421, 1339,
  1371 (5 on ``net4311`` 3, ``net5048``, ``net4091``).

Cause
=====

The reset exceptions of both SDCs had ``-from`` the reset ports and no ``-to``. A ``set_max_delay``
makes every load that its paths reach an endpoint, and an antenna diode's ``DIODE`` pin is a load
without a timing check. How many diodes the global router's repair and the ECO's antenna rounds put
on the reset tree's nets follows the routing, so the count moved when the clock routes changed. It
does not move between two runs of the same inputs: the rebuilt signoff-i database gave the same
counts as signoff-i.

Fix
===

Commit daa1c59: both SDCs name the endpoints, ``-to [concat [all_registers -data_pins]
[all_registers -async_pins]]``, for the reset ``set_max_delay`` and ``set_false_path -hold``. On
signoff-k's ``katsura_bf`` database the exception then has 1,071 endpoints, the register pins
above, and the signoff command's timing group on that database with the new SDCs (``signoff run
--only timing``, our run excepted-a) passed 8 of 8 with ``excepted_endpoints`` 2,312 (the ``func``
reset exceptions lost their diode endpoints as well). The figure is recorded again by the release
candidate's run.
