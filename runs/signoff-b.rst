====================================================
signoff-b: make signoff from a clean checkout
====================================================

``make signoff`` ran in a fresh clone of commit a8ff4d0, with an empty ``build/``, from synthesis to GDS
and then through ``scripts/signoff_all.sh``: ``signoff run`` whole and the project's own checks on the
routed netlist. It took 11,775 s (3 h 16 min) at the flow's pinned thread counts (4, and 8 for detailed
routing and the ECO).

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, power grid
     - 291, 58, 17
   * - placement, scan stitch, clock tree
     - 1,068, 70, 350
   * - global route, detailed route
     - 473, 1,889
   * - ECO (clock, shift hold, electrical, antenna, with three extractions)
     - 3,261
   * - fill and views, GDS
     - 85, 23
   * - ``signoff run`` (DRC 2,878 of it)
     - 2,892
   * - own checks (scan shift, four-state, idle power, stop and restart, clock latency, floorplan)
     - 171, 58, 944, 33, 45, 5

What changed against run signoff-a, all in the back end: a buffer beside every distant SRAM pin at
global route (398 inputs, 145 read-data pins), chains that end on a flop with reset, leaf clusters of 26
sinks within 120 um, and the ECO steps on by default with the shift hold margin at 0.03 ns.

::

   SRAM pin buffers: 398 at inputs, 145 at outputs
   After global route: worst setup slack -1.224 ns (ss), TNS -43.657 ns, worst hold slack 0.028 ns (ff)
   After repair at global route: worst setup slack 0.072 ns (ss), TNS 0.000 ns, worst hold slack 0.100 ns (ff)
   [INFO DRT-0199]   Number of violations = 0.          (ninth iteration)
   [INFO ANT-0002] Found 37 net violations.           (after detailed routing; 115 in run route-h3)
   Antenna round 1: 38 nets / round 2: 1 nets / round 3: 0 nets

The signoff command ended ``SIGNOFF FAIL`` with 24 checks passing. Antenna, slack and clocks failed only
because their rows in ``signoff/pending`` had nothing left under them, and record because the figures
had moved from those of run signoff-a (worst hold +0.058 ns against -0.215, 2,382 excepted endpoints
against 2,374). Electrical stayed open. The clone stood where the locked limits could not be found, so
lock was not applicable there. A second ``signoff run --record`` on the same build, from a clone at
commit 350619c beside them (only ``signoff/pending`` changed), compared the lock and wrote
``runs/signoff.csv``.

.. list-table:: Against run signoff-a
   :header-rows: 1

   * - figure
     - signoff-a
     - signoff-b
   * - ``func`` setup, ss / tt / ff
     - +0.252 / +2.231 / +2.924 ns
     - +0.331 / +2.286 / +2.976 ns
   * - ``func`` hold, ss / tt / ff
     - +0.344 / +0.154 / +0.070 ns
     - +0.436 / +0.136 / +0.058 ns
   * - ``scan_shift`` hold, ss / tt / ff
     - -0.215 / -0.136 / -0.130 ns
     - +0.420 / +0.136 / +0.058 ns
   * - antenna nets
     - 23
     - 0
   * - pins over the slew limit at ss
     - 1,448 (worst 2.469 ns)
     - 244 (worst 1.662 ns, all on nets with diodes)
   * - pins over a capacitance limit at ss
     - 10
     - 1 (``_074238_/Y``, 16.03 fF against 15.57)
   * - clock slew at tt
     - 152.45 ps
     - 134.43 ps
   * - region means at ss (``checks/clock_latency.tcl``)
     - 2.74 to 2.92 ns
     - 3.138 to 3.163 ns, all within 0.2 ns of 3.2
   * - sinks outside 2.9 to 3.5 ns, skew
     - 4,153 of 5,949, 0.615 ns
     - 1 of 5,949 (2.843 ns), 0.572 ns
   * - four-state, ``scan_out`` after reset
     - unknown at 646 of 804 edges
     - 0 unknown
   * - idle power ratio, stop / restart edges
     - 8.5%, 2 / 3
     - 8.9%, 2 / 3
   * - power on the workload (tt), IR drop
     - 103.05 mW, 0.43%
     - 103.69 mW, 0.43% (7.82 mV)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

Scan shift (9 chains, 6,028 flops, 0 mismatches in 7,913 bits) and the floorplan check (44.87%) passed
as well.

**Diagnosis.** The slew misses moved from the SRAM pins to the long nets that now end on the SRAM input
buffers. Such a net runs up to 0.7 mm from a placement buffer to a ``buf_2`` whose gate area is 0.159
um2, so global route still hung up to 69 diodes on it, and the diode pins themselves see 1.5 to 1.66
ns. The ECO's electrical step ran before the antenna rounds and found only 7 slew misses, since most of
those diodes came later. The one early sink, ``u_lane1.u_product_is.sum_row_q[9]`` in G_DS, sits on a
leaf that the trunk step cannot reach, since it only adds delay at a region's tap.

The recording run ended ``SIGNOFF OPEN``: 28 checks passed, lock among them, and electrical stood open
under its pending row. ``make handoff`` on the same build then wrote every hand-off view (GDS, abstract
LEF, timing models and SPEF at ss and ff, netlist, SDC) without rebuilding a stage.

**Next.** Run eco-d moved the electrical step after the antenna rounds, on this run's routed database,
with a 10% margin, and cleared every slew and capacitance miss. Its third trial added a window pass to
the trunk step, which brought the early sink into the window.
