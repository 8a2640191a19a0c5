=====================================================
signoff-l: first release candidate after release 1.2
=====================================================

``SIGNOFF_RECORD=1 make signoff`` of commit 36a7f8b in a clean clone with an empty build, both levels,
with the locked limits compared, the memory gate of commit 09db57a, the reset exceptions ending at
register pins (daa1c59) and the register port's first change (af95639: registered decode, the
weights' index register, weight reads captured). Started 22:31; ``katsura_bf``'s signoff command
ended at 23:56 with ``SIGNOFF FAIL``. The run was stopped at 00:04 during the derivative's signoff
command, after the causes of ``katsura_bf``'s misses were mended, to start the next candidate
(signoff-m). Nothing of this run is recorded in ``runs/signoff.csv``.

``katsura_bf``: SIGNOFF FAIL, 26 passed
=======================================

.. list-table::
   :header-rows: 1

   * - miss
     - cause
     - fix
   * - setup at ss -0.017 ns, ``u_regs.cmd_write_q`` to ``mag_shift[4]`` (2 of 12,542 endpoints)
     - the path from the port's decode through the refusal to the configuration registers' enable
       ran three times between the port's state machine at the south edge (x 1,330, y 180 um) and the
       configuration registers' enable logic (x 1,615, y 700 um) before reaching ``mag_shift`` (x 2,300,
       y 800 um); wire buffers were most of its 14.5 ns. The worst path from the port's registers ran
       from ``u_regs.sel_apod`` to ``mag_shift[4]`` at +0.031 ns (our query of the run's ss SPEF)
     - af852a3: the any-select registered in DECODE, each configuration register's write strobe
       registered in EXECUTE, the STATUS busy bit read from a register
   * - slew at ss: 27 pins over 1.5 ns, at most 1.631 ns (``_101456_/A``, a long wire-buffered net)
       and 1.523 ns (``u_input.weight_q[10][11]`` scan enable, a ``buf_2`` leaf of 26 flops)
     - the ECO's electrical repair at a 10% margin had passed these nets on its own extraction
     - 8a9d807: margin 20%, and a second repair after the ECO's setup repair
   * - die-area goal: 4,992,434 um2 against at most 4,983,000 (die 2,736.54 x 1,824.36 um); the own
       floorplan check failed on the same (``die ... is not the outline of katsura_bf``)
     - the floorplan sized the die from the cell area, and the port's new registers crossed one
       track step
     - 8a9d807: the floorplan builds the level's fixed outline

Its other figures: hold at ss/tt/ff +0.404/+0.149/+0.074 ns, scan_shift setup +16.804 ns and hold
+0.038 ns at ff, clock slew at tt 131.40 ps, IR drop 0.45%, DRC 0, coverage 99.73% of lines and
99.66% of branches, mutants 29 of 30 and 20 of 20 in control logic, ``excepted_endpoints`` 2,316
(174 + 2 x 1,071: the reset exceptions now end at the 1,071 register pins, see
``runs/excepted-a.rst``). Own checks: scan shift, four-state, stop-restart, clock latency and power
grid passed; floorplan failed as above; idle-power was stopped with the run.

``katsura_bf_h4``: not finished
===============================

Stopped in its signoff command. Its timing reports, written before the stop, give func setup at ss
+0.318 ns (``det_ready`` to ``u_fifo.count_q[2]``) and no slew over the limit outside the SRAM pins
that ``[[timing.macro_pin]]`` lists. Its die, from the cell area, was its outline, 2,753.10 x
1,835.40 um.

Memory gate
===========

The gate opened at 37.01 GB (80% of 47.20 GB less 0.75 GB in use). Both flows ran side by side
(22.19 GB budgeted); ``katsura_bf``'s signoff command (28.97 GB) waited 105 s for the derivative's
flow to end, and the derivative's signoff command (29.99 GB) waited 1,315 s for it. The own checks
ran beside within the limit.
