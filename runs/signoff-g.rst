=====================================================
signoff-g: first full pass of both levels
=====================================================

``make signoff`` ran in a fresh clone of commit e27da66 beside the locked limits, with an empty
``build/``. It built ``katsura_bf`` and ``katsura_bf_h4`` side by side from synthesis to GDS and then
ran ``scripts/signoff_all.sh`` at each: the signoff command (``-j 6`` each) beside the own checks,
then the path excerpts and the channel drop. It took 11,321 s (3 h 9 min). CI ran on another clone
during its first 27 minutes (run ci-g).

Against release 1.1 (run signoff-f) the build differs in three ways. Synthesis keeps each
matched-filter lane's restart flops, so ``katsura_bf``'s netlist moved by one logic cell and every
stage after it was built anew. The scan stitch can borrow a flop with reset for a chain that has
none, which changes nothing at three. Routing and the ECO run on 7 threads in place of 8, so that two
levels fit on the machine.

.. list-table:: Stage times, seconds
   :header-rows: 1

   * - stage
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - synthesis, floorplan, power grid
     - 154, 50, 22
     - 164, 60, 28
   * - placement, scan stitch, tree, global route
     - 1,109, 44, 307, 454
     - 1,241, 49, 398, 549
   * - detailed route
     - 1,848
     - 1,957
   * - ECO (trunk, shift hold, antenna, electrical, antenna, with extractions)
     - 3,841
     - 3,388
   * - fill and views, GDS, unit report
     - 61, 22, 314
     - 62, 25, 324
   * - ``signoff run`` (DRC 2,859 and 2,989 of it)
     - 2,873
     - 3,003

Verdict
=======

Neither level signed off. Every own check passed at ``katsura_bf``, and all but clock latency at the
derivative::

   SIGNOFF FAIL katsura_bf (not signed off): 26 passed; failed: routing, slack, clocks, record
   SIGNOFF FAIL katsura_bf_h4 (not signed off): 27 passed; failed: slack, clocks, record
   katsura_bf: 9 passed, 1 failed
   katsura_bf_h4: 8 passed, 2 failed

The misses, each now a row of ``signoff/pending``:

* Setup at ss in ``func``, at both levels, on the replica readback from ``u_rep0`` into the register
  port's capture registers, -0.022 ns at ``katsura_bf`` and -0.048 ns at the derivative::

     fail setup/func/ss_100C_1v60: -0.047964 ns (at least 0), u_rep0.u_macro/dout0[21] to u_regs.rep_capture_q[21]$_DFFE_PP_/D; 1 of 13244 endpoints miss

  The macro launches on the falling edge through the AON tree at 9.72 ns, and its read data reaches
  ``rep_capture_q`` through 14 repeaters and a ``mux2_1`` (4.7 ns of wire and buffers), because the
  capture registers sit with the register port by the south edge and ``u_rep0`` is in the north row.
  It was +0.025 ns at three in release 1.1.
* Port skew in ``scan_shift`` at ss at ``katsura_bf``, 1.543 ns against 1.2 ns::

     fail port_skew/scan_shift/ss_100C_1v60/clk_scan: 1.5426 ns (at most 1.2), cfg_error$_DFFE_PN0P_/CLK at 4.952, mean 3.409; 84 of 180 port registers over

  In shift both roots carry ``clk_scan``, and the clk_cfg tree, whose root delay is set so that its
  registers do not launch early into the clk_core side, puts the 84 port registers of the register
  port about 1.5 ns after the others. In run signoff-f the same figure was 1.177 ns, just inside.
* Clock slew at tt at the derivative, 253.67 ps against 150 ps, on one pin::

     fail slew/func/tt_025C_1v80: 253.67 ps (at most 150), u_input.u_multiply_i.b[4]$_DFF_P_/CLK; 1 of 6418 pins over

  The tree builder hung this register on an upper branch of the G_IN tree (``clknet_2_0_0_clk_in``,
  driven from 220 um away), and antenna repair put eight diodes beside its clock pin. The same
  register is the one sink outside the latency window (2.860 ns), so the own clock-latency check
  fails on it too.
* The routing check of ``katsura_bf`` could not finish: the operating system killed one tile of its
  rule check for memory (``Out of memory: Killed process (openroad.bin) ... anon-rss:9706388kB``)
  while both levels signed off at ``-j 6`` beside both idle-power builds. Run again alone on the
  same build (``signoff run --only routing -j 4``), it passed::

     PASS  routing      6 of 6 items passed, 358 s
* The record: at ``katsura_bf`` the endpoints that the scan_shift reset exceptions cover went from
  2,348 to 2,334, because the chains follow the new placement. Every other recorded figure stayed
  within 2%. That figure was recorded on the same build afterwards (``signoff run --record --only
  exceptions``, 661 s), and its pending row removed. The derivative has no record yet.

DRC, LVS, antennas, slew and capacitance, IR drop, equivalence, crossings, the gate-level bench,
coverage and mutants passed at both levels.

Figures
=======

.. list-table:: Timing, clocks and power; signoff-f is release 1.1 at three
   :header-rows: 1

   * - figure
     - signoff-f
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - ``func`` setup, ss / tt / ff
     - +0.025 / +2.196 / +2.897 ns
     - -0.022 / +2.194 / +2.867 ns
     - -0.048 / +2.204 / +2.864 ns
   * - ``func`` hold, ss / tt / ff
     - +0.479 / +0.188 / +0.097 ns
     - +0.434 / +0.168 / +0.070 ns
     - +0.305 / +0.077 / +0.034 ns
   * - ``scan_shift`` setup at ss, hold ss / tt / ff
     - +13.758, +0.142 / +0.091 / +0.032 ns
     - +13.711, +0.107 / +0.025 / +0.015 ns
     - +13.669, +0.305 / +0.077 / +0.034 ns
   * - sinks outside 2.9 to 3.5 ns
     - 0 of 5,949
     - 0 of 5,953 (2.95 to 3.42 ns)
     - 1 of 6,339 (2.86 to 3.41 ns)
   * - skew (own check)
     - 0.382 ns
     - 0.463 ns
     - 0.546 ns
   * - region means AON / G_IN / G_DS / G_MF
     - 3.181 / 3.178 / 3.187 / 3.145 ns
     - 3.085 / 3.091 / 3.199 / 3.135 ns
     - 3.088 / 3.172 / 3.105 / 3.168 ns
   * - Gates against its 0.40 ns plan
     - 0.376 ns
     - 0.374 ns
     - 0.381 ns
   * - clock slew at tt
     - 145.39 ps
     - 135.56 ps
     - 253.67 ps (one pin)
   * - port skew, ``scan_shift`` at ss
     - 1.177 ns
     - 1.543 ns
     - 0.817 ns (worst over the modes)
   * - IR drop, worst rail
     - 0.45% (8.07 mV)
     - 0.44% (7.99 mV)
     - 0.45% (8.15 mV)
   * - edge channels, worst drop
     - south VDD 6.58 mV (0.37%)
     - south VDD 6.48 mV (0.36%)
     - south VDD 6.58 mV (0.37%)
   * - power at tt, bench workload
     - 105.96 mW
     - 104.73 mW
     - 108.57 mW
   * - idle power ratio
     - 8.4%
     - 9.0%
     - 8.3%
   * - G_MF stop / restart
     - 2 / 3 cycles
     - 2 / 3 cycles
     - 2 / 3 cycles

.. list-table:: Layout and checks
   :header-rows: 1

   * - figure
     - signoff-f
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - logic cells, cell area
     - 57,966, 510,247 um2
     - 57,965, 508,345 um2
     - 61,565, 542,609 um2
   * - die, utilization after global placement
     - 2,733.78 x 1,822.52 um, 44.87%
     - 2,733.78 x 1,822.52 um, 44.87%
     - 2,753.10 x 1,835.40 um, 44.88%
   * - DRC, LVS, antennas
     - 0, clean, pass
     - 0, clean, pass
     - 0, clean, pass
   * - slew, capacitance and fanout misses
     - 0
     - 0
     - 0
   * - floorplan check, met5 grid check (power grid and final)
     - pass, pass
     - pass, pass
     - pass, pass
   * - scan shift
     - 9 chains, 6,028 flops, 0 mismatches
     - 9 chains, 6,032 flops, 0 mismatches
     - 9 chains, 6,418 flops, 0 mismatches
   * - four-state, control outputs unknown after reset
     - 0 of 804
     - 0 of 804
     - 0 of 804

Figures on paths through the SRAM pins, power and IR drop rest on the typical-only SRAM views and are
estimates.

Every stage of ``katsura_bf`` was built anew from a netlist with the lanes' own restart flops, and
routed on 7 threads, so placement, tree and routing differ throughout from release 1.1. That
explains the figures that moved by more than 2%: the skew (0.382 to 0.463 ns), the port skew in
shift (1.177 to 1.543 ns), the clock slew at tt (145 to 136 ps) and the idle ratio (8.4 to 9.0%).
Slacks moved by less than 2% of the period. Where a figure moved against us, its cause is given
above.

Hard spots
==========

Worst setup slack at ss in ``func`` by endpoint group, from OpenSTA on each run's ss SPEF with the
committed SDC (our own query, beside the signoff command's reports):

.. list-table::
   :header-rows: 1

   * - group
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - matched-filter lanes (``u_mf``)
     - +0.524 ns, lane 1 restart flop to its ``y_q[23]``
     - +0.748 ns, lane 1 restart flop to its ``y_q[27]``
   * - peak selector (``u_peak``)
     - +1.460 ns, square stage
     - +1.569 ns, square tree
   * - ``u_rep0`` readback into ``rep_capture_q``
     - -0.022 ns
     - -0.048 ns
   * - east edge, ``det_*`` outputs / ``det_ready``
     - +2.281 / +0.361 ns
     - +2.396 / +0.500 ns

* The matched-filter band holds at four. Each lane's restart now starts in its own lane, and the
  worst lane path is +0.748 ns where placement at four had started at -0.008 ns (run trial-h4).
* The four-way compare is no hard spot: the peak selector works one magnitude per two cycles, and
  its worst path is the squarer at +1.569 ns.
* The ``u_rep0`` readback is the worst path at both levels and the only setup miss. At four it is
  0.026 ns worse than at three.
* The east edge keeps more than 0.3 ns at both levels beside the denser band.

Own checks at the derivative
============================

Every own check took ``LEVEL=katsura_bf_h4`` in this pass. Each was then run once on a bad input at
the derivative, on this build, and reported the miss. Four-state, idle power and stop and restart
were seen to fail on the synthesized derivative before the pass. The view checks ran on the
derivative's hand-off views written from this build (``make handoff LEVEL=katsura_bf_h4``), and both
passed (6 timing models within tolerance, 181 signal pins and 40 straps in the abstract)::

   check-clock-latency-selftest at katsura_bf_h4: the check failed on a plan with G_MF 0.3 ns later, as it must: PASS
   check-floorplan-selftest at katsura_bf_h4: the check failed on a placed design with clk_core off the middle, as it must: PASS
   check-power-grid-selftest at katsura_bf_h4: the check failed on a power grid with one strap moved, as it must: PASS
   channel-drop-selftest at katsura_bf_h4: the check failed on an IR analysis with one south channel cell 3.5% down, as it must: PASS
   path-excerpts-selftest at katsura_bf_h4: no excerpts from a cut setup report, as it must be: PASS
   check-scan-shift-selftest at katsura_bf_h4: the check failed on a netlist with SCD tied mid chain 3, as it must: PASS
   check-scan-shift-selftest at katsura_bf_h4: the check failed on a chain list with chain 3 a flop short, as it must: PASS
   check-timing-model-selftest at katsura_bf_h4: the check failed on a model with one arc changed, as it must: PASS
   check-abstract-selftest at katsura_bf_h4: the check failed on an abstract with one pin moved, as it must: PASS
   check-abstract-selftest at katsura_bf_h4: the check failed on an abstract with one strap missing, as it must: PASS
   check-abstract-selftest at katsura_bf_h4: the check failed on an abstract with one gate area changed, as it must: PASS

What we would try next
======================

* The readback: place ``u_regs.rep_capture_q`` and its select beside ``u_rep0``'s port 0 data
  pins, as the plan asks of every SRAM capture register, and let the register port's read mux take
  the captured word across the die in the full cycle that follows.
* The port skew in shift: lower the clk_cfg root delay that the tree step adds for shift until the
  register port's port registers sit within 1.2 ns of the mean, keeping the hold margin it was added
  for.
* The derivative's clock pin: give any register that the tree builder hangs on an upper branch a
  leaf buffer of its own before antenna repair, so no diodes load a branch at a register.
* Memory: ``make signoff`` now runs each level's signoff command at ``-j 4``, which has not yet been
  tried.

Not run in this pass: the hand-off views of ``katsura_bf`` (the derivative's were written from this
build, see ``runs/handoff_manifest_katsura_bf_h4.rst``, and carry a ``-dirty`` commit because the
checks had just written the measured trunk tables into ``doc/``) and ``make bench-random``.
