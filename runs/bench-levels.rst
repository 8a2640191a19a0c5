======================================================
bench-levels: one bench and two case sets, both levels
======================================================

The bench took one case folder, instantiated ``katsura_bf`` by name and failed on a case made for
another hypothesis count, so cases regenerated at four would fail every run of ``katsura_bf``. The
bench now takes its top from ``KATSURA_TOP`` in the level's design description and loads
``tests/cases/hN`` for the count that the ID register reports. ``model/gen_cases.py`` writes both
sets and holds each case to reach targets, and ``make model-check`` checks both.

Two faults of the cases came up while writing the targets at four. Every hypothesis' replica had the
same phase at tap 0, so word 0 of every pulse in ``u_rep1`` had equal halves. The Doppler phase is
now counted from the pulse centre, which changes every case at three too. And no case had a tie
between neighbouring hypotheses at four. ``tie_lower`` and ``tie_upper`` give two neighbours the
same replica, and the run ``ties`` plays both.

Commit e27da66, ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 6`` at
each level, and ``make bench LEVEL=...`` with the range tag probes:

.. list-table::
   :header-rows: 1

   * - figure
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - lock, design, bench, coverage, mutants
     - pass
     - pass
   * - lines / branches covered
     - 99.454% (1,093 of 1,099) / 99.485% (579 of 582)
     - the same
   * - mutants caught, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20 (the same draw)
   * - ``bench_busy_cycles``, ``bench_cycles_per_record``
     - 1,024, 19.9
     - 1,024, 19.9
   * - eleven runs one after another
     - 10.4 s
     - 10.4 s
   * - ``make bench``
     - 11 of 11 pass
     - 11 of 11 pass

``make model-check-selftest`` files the cases made for three as the set for four::

   model-check-selftest: PASS, the check reports 9 of 9 cases made at the wrong count

The survivor at both levels is the known one, ``u_lane0.sum_m_q[5]`` inverted (see the
specification's Verification section). A peak selector whose compare lets a tie go to the later
index, built into a bench by hand, failed ``ties``, ``saturation`` and ``workload``, but on record 0,
where every magnitude is zero, and not first on the new pairwise ties. ``make bench-random`` was not
run.
