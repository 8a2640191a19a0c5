=====================================================
signoff-f: release 1.1, met5 on the grid, antennas
=====================================================

``make signoff`` ran in a fresh clone of commit 01046f8 beside the locked limits, with an empty
``build/``, from synthesis to GDS and then through ``scripts/signoff_all.sh``. It took 10,491 s
(2 h 55 min) at the pinned thread counts. CI ran on another clone during its first 25 minutes, and
the hand-off views were written beside its sign-off step.

The commit carries three changes to the build against release 1.0 (run signoff-e, 8de45ea). The
floorplan grows the edge channels under the south and over the north macro rows until each holds a
met5 strap of both nets (run grid-trial), placement sizes the repeaters between the ``det_*``
registers and their port buffers up to ``buf_4``, and the net report counts diodes on signal nets
only. The RTL and the synthesized netlist are those of release 1.0.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, power grid
     - 138, 58, 22
   * - placement (with timing in both modes, side by side), scan stitch, clock tree
     - 1,096 (+14), 63, 341
   * - global route, detailed route
     - 507, 1,692
   * - ECO (trunk, shift hold, antenna, electrical, antenna, three extractions)
     - 3,289
   * - fill and views, GDS, unit report
     - 56, 19, 310
   * - ``signoff run`` (DRC 2,796 of it)
     - 2,812
   * - own checks, beside it (scan shift, four-state, idle power, stop and restart, clock latency,
       floorplan, power grid), then path excerpts and channel drop
     - 177, 71, 992, 34, 49, 5, 25, then 51 and 13

Verdict
=======

Every check of the signoff command passed but one. The record check failed on one figure, the
number of endpoints that the exceptions cover::

   PASS  slack        45 of 45 items passed, 564 s
   PASS  lvs          11 of 11 items passed, 1656 s
   PASS  drc          3 of 3 items passed, 2796 s
   FAIL  record       21 of 22 items passed, 0 s
           fail excepted_endpoints: 2348, recorded as 2388 (within 0.02)
   SIGNOFF FAIL katsura_bf (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The two scan_shift exceptions on the reset ports (``constraints/scan_shift.sdc``, the
``set_max_delay`` and the ``set_false_path -hold`` from the resets) cover 1,087 endpoints each here
against 1,107 in run signoff-e. In shift the resets reach on through the clear arcs of the flops
they reset, and along the chains into the scan inputs that follow them. The chains are stitched by
location, so the new placement put 20 fewer scan inputs behind such a flop. The timed endpoints went
from 25,734 to 25,714 for the same reason. No constraint changed.

The figures of the checks that set the record (placement, routing, power, slack, constrained,
exceptions) were then recorded on this build with ``signoff run --record --only`` and committed in
``runs/signoff.csv``. The bench and size figures are unchanged. See `Second sign-off`_ for the run of
the whole command with the new record.

Every own check passed::

   scan shift: 9 chains, 6,028 flops, 0 mismatches in 7,913 bits: PASS
   four-state control outputs: unknown at 0 of 804 sampled edges after reset (limit 0): PASS
   idle power ratio 8.4% (limit 15%, tt_025C_1v80, with parasitics, full load over 2.0 sample periods): PASS
   G_MF stop and restart: worst stop 2 edges, worst restart 3 edges (limit 3 each, from the edge that samples det_ready): PASS
   PASS  every sink within 2.9 to 3.5 ns: 0 of 5949 outside
   PASS  skew 0.382 ns, at most 0.6 ns
   die 2733.78 x 1822.52 um, core 2713.54 x 1800.64 um, utilization 44.87%
   met5: 40 stripes and 120 pin shapes checked against the 90 um chip grid
   power grid check passed

The power grid check ran on the power-grid and the final DEF and passed on both. The same check
failed on the power grid of release 1.0, with its two stripes named (``runs/grid-trial.rst``).

Second sign-off
===============

The renewed ``runs/signoff.csv``, the trunk plan's measured columns and the layout picture were
committed as 7377aac, which changes no input of the build. ``make signoff`` at 7377aac in the same
clone then rebuilt no stage, since every stage's inputs were unchanged, and ran
``scripts/signoff_all.sh`` alone (2,871 s). Every figure of the signoff command equalled the first
run's but the bench's simulation time::

   PASS  lvs          11 of 11 items passed, 1567 s
   PASS  drc          3 of 3 items passed, 2785 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS katsura_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   10 passed, 0 failed

``signoff/pending`` is empty, and every own check passed again. Commit 7377aac is release 1.1 (tag
``v1.1``). No clean run of 7377aac from an empty ``build/`` was made in this session. Its build
inputs are byte for byte those of 01046f8, and each earlier pair of clean runs of one flow
(signoff-c and signoff-e) gave identical databases.

Figures
=======

.. list-table:: Against run signoff-e
   :header-rows: 1

   * - figure
     - signoff-e (1.0)
     - signoff-f
   * - ``func`` setup, ss / tt / ff
     - +0.089 / +2.271 / +2.914 ns
     - +0.025 / +2.196 / +2.897 ns
   * - ``func`` hold, ss / tt / ff
     - +0.469 / +0.188 / +0.088 ns
     - +0.479 / +0.188 / +0.097 ns
   * - ``scan_shift`` setup, ss / tt / ff
     - +13.826 / +16.353 / +17.377 ns
     - +13.758 / +16.414 / +17.449 ns
   * - ``scan_shift`` hold, ss / tt / ff
     - +0.173 / +0.099 / +0.038 ns
     - +0.142 / +0.091 / +0.032 ns
   * - pins over a slew or capacitance limit, every corner
     - 0, 0
     - 0, 0
   * - antenna nets, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - sinks outside 2.9 to 3.5 ns, skew (``checks/clock_latency.tcl``)
     - 0 of 5,949 (2.972 to 3.439 ns), 0.467 ns
     - 0 of 5,949 (2.990 to 3.373 ns), 0.382 ns
   * - region means AON / G_IN / G_DS / G_MF against 3.2 ns, Gates against 0.40 ns
     - 3.079 / 3.138 / 3.169 / 3.090 ns, 0.375 ns
     - 3.181 / 3.178 / 3.187 / 3.145 ns, 0.376 ns
   * - clock slew at tt
     - 134.42 ps
     - 145.39 ps
   * - cell area, wire length
     - 507,243 um2, 2,701,220 um
     - 510,247 um2, 2,705,398 um
   * - power at tt, IR drop
     - 104.69 mW, 0.44% (7.88 mV)
     - 105.96 mW, 0.45% (8.07 mV)
   * - idle power ratio, stop / restart edges
     - 8.9%, 2 / 3
     - 8.4%, 2 / 3
   * - met5 shapes off the chip grid (power grid and final)
     - 2 stripes, 4 pieces
     - none

Power and IR drop rest on the macros' typical-only views and are estimates. Every figure but the
endpoint counts lies within 2% of signoff-e (a slack within 2% of the period).

IR drop in the edge channels
============================

``scripts/channel_drop.py`` reads the signoff command's own IR analysis (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, feeds at the met5 strap ends, 5 mW in each SRAM) and reports the worst
instance in each edge channel::

   south channel: x = 800.52 to 2693.64 um, y = 10.88 to 93.36 um
   north channel: x = 1450.50 to 2693.64 um, y = 1751.18 to 1811.52 um
   south VDD: worst drop 6.58 mV (0.366%) at clkbuf_leaf_26_clk_core_aon (1384.6, 84.3)
   south VSS: worst drop 5.45 mV (0.303%) at hold11657 (1386.0, 87.0)
   north VDD: worst drop 4.67 mV (0.260%) at FILLER_641_3129 (1451.3, 1754.4)
   north VSS: worst drop 5.20 mV (0.289%) at FILLER_640_3129 (1451.3, 1751.7)
   block VDD: worst drop 8.07 mV (0.448%) at u_geo.u_macro (1050.4, 302.1)
   block VSS: worst drop 7.18 mV (0.399%) at u_rep0.u_macro (1700.4, 1542.4)

On the 1.0 build, with the extra stripes, the same script read 5.97 / 6.18 mV in the south channel
and 4.84 / 4.82 mV in the north one. The channels now draw from both nets through their met4 straps
and the two planned met5 straps that cross each, and stay below the block's worst drop, which lies
in the SRAMs.

Electrical
==========

The final net report (``flow/finish.tcl``), now on signal nets only::

   Final, extracted at ss: longest net into u_geo.u_macro 763 um (table_wdata\[31\])
   Final, extracted at ss: 1289 diodes on 511 signal nets, 85 nets carry more than four, at most 16 on one net
   Final, extracted at ss: 0 slew and 0 capacitance misses

``table_wdata`` fans out from the register port at the south edge to three macros in the south row,
which moved 30 um north, and its longest net grew from 626 to 763 um. The other macro inputs stay
at 387 to 417 um. The signoff command found no pin over a slew or capacitance limit.

Worst paths
===========

From ``scripts/path_excerpts.py`` (``build/signoff/paths/excerpts.txt``)::

   func setup ss      +0.025  u_rep0.u_macro -> u_regs.rep_capture_q[14]  18 cells, data 5.291, clock 3.508 / 3.159
                      +0.072 / +0.113 / +0.120 / +0.222  rep_capture_q[15], [23], [16], [22]
   func hold ff       +0.097  u_delay.u_focus_product.carry_row_q[4] -> u_regs.rep_capture_q[13] (SCD)
   scan_shift hold ff +0.032  cfg_wdata[26] -> req_wdata[26]  (hold cell dlygate4sd3_1 0.358)
   det_* out setup    +2.349  det_valid (sdfrtp_1 1.081, buf_4 place4026 0.458, port buffer)
   det_ready setup    +0.437  det_ready -> u_fifo.count_q[2]  (10 cells, maj3_2 0.664)
   in_* setup         +3.489  in_valid -> u_input.capture_valid_q

* ``det_*`` clock-to-output gained 0.31 ns (+2.040 to +2.349 ns). The 14 repeaters between the
  ``det_*`` registers and their port buffers are now ``buf_4``, and the worst output path is
  ``det_valid``, whose reset flop is the slowest stage.
* ``u_rep0`` to ``rep_capture_q`` lost 0.064 ns (+0.089 to +0.025 ns). The macro's clock pin now
  sees 3.508 ns against 3.159 ns at the capture register (0.58 ns apart in 1.0, 0.35 ns now), but
  the data path grew from 4.97 to 5.29 ns, since the register port's capture registers sit by the
  south edge and the path crosses the taller south channel. We did not move the capture registers
  or give the macro an earlier clock in this release: the path needed a placement change that no
  trial had measured, and the signing run had to carry the floorplan change alone. It stays the
  next step, and it is an estimate on the macro's typical view.
* ``det_ready`` into the FIFO count: 0.12 ns less than in 1.0, with the same ``maj3`` adder stage.

The layout picture in the README (``doc/images/katsura_bf_routed.png``) is this build's.

Hand-off views
==============

``make handoff HANDOFF_RUN=signoff-f`` wrote the views from this build in the same clone. Its first
pass ran before the clock-latency check had written the measured columns into ``doc/trunk_plan.rst``,
and ``make check-timing-model`` failed on the stale plan (model 3.282 ns against 3.44 ns, outside
+0.04 to +0.14 ns), as it should. A second pass at 01046f8 with the new columns passed both checks.
The views of the release were then written a third time, at commit 7377aac, which holds those
columns (``runs/handoff_manifest.rst``). They equal the second pass byte for byte but for the time
stamps in the SPEF headers. Both view checks passed on them::

   trunk plan     clk_core at ss: mean 3.17 ns, 2.99 to 3.37 ns
   trunk plan     min insertion: model 2.898 ns, plan 2.99 ns, plan less model +0.092 ns
   trunk plan     max insertion: model 3.282 ns, plan 3.37 ns, plan less model +0.088 ns
   timing model: 6 models against full timing, tolerance 2 ps on checks and insertion, 5 ps on clock-to-output: PASS
   abstract: 181 signal pins with their antenna figures and 40 planned met5 straps against katsura_bf.odb: PASS

The largest model difference is 0.7 ps at ss, 0.5 ps at tt and 0.5 ps at ff. The abstract now has
antenna figures on all 181 signal pins and no supply shape off the grid. The largest gate area is
1.485 um2, on ``scan_mode`` and ``scan_en``, and five inputs also carry a diode's diffusion. Each
selftest failed as it must: the timing model with one arc changed, the abstract with ``in_data[0]``
one met3 track north, with one ``VDD`` strap left out and with one gate area raised, and the power
grid check with one ``VSS`` strap moved 1 um.
