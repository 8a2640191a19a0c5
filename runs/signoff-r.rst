=========================================================
signoff-r: make signoff of 310505f, stopped in the ECO
=========================================================

One ``SIGNOFF_RECORD=1 make signoff`` of commit 310505f (the mended sequencer and register port, the
new bench runs and the documents) in a clean clone with an empty build, both levels side by side,
from 02:38 on 2026-12-24. Synthesis, placement, the tree, global and detailed routing ran through at
both levels. Both levels then stopped in the ECO's first step (clock), in its detailed route::

   katsura_bf_h4  [ERROR DRT-1231] Pin u_input.capture_valid_q$_DFF_PN0_/RESET_B does not have access point
   katsura_bf     [ERROR DRT-1231] Pin _098935_/B does not have access point

Neither pin is on a net that the step had touched. Up to the stop the router already held 55 faults at
the derivative and 24 at ``katsura_bf`` after its first iteration. No sign-off step ran.

Stage figures before the stop (``func`` at ss, the flow's own reports):

.. list-table::
   :header-rows: 1

   * - stage
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - after the tree (worst setup, ideal data)
     - +0.080 ns, hold +0.098 ns
     - not read
   * - global route, before and after repair
     - -1.147 ns, then +0.096 ns, TNS 0, hold +0.099 ns
     - -1.089 ns, then +0.050 ns, TNS 0, hold +0.105 ns
   * - global route overflow
     - 0
     - 0
   * - detailed route
     - 0 violations
     - 0 violations

Diagnosis and the fix are in ``runs/eco-h.rst``. The next run, signoff-s, is ``make signoff`` of the
fixed flow in the same clone, whose stages through detailed routing it reuses, since their inputs did
not change.
