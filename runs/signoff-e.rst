====================================================
signoff-e: clean make signoff of the release commit
====================================================

``make signoff`` ran in a fresh clone of commit 8de45ea beside the locked limits, with an empty
``build/``, from synthesis to GDS and then through ``scripts/signoff_all.sh``: ``signoff run`` whole
beside the project's own checks, then the worst-path excerpts. It took 11,316 s (3 h 9 min) at the
flow's pinned thread counts (4, and 8 for detailed routing and the ECO), with the machine otherwise
idle. Commit 8de45ea builds the same flow as 7c79667 (run signoff-c) and carries the records renewed
from that run, so this run is the repeat that the release needs.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, power grid
     - 308, 56, 26
   * - placement (with timing in both modes), scan stitch, clock tree
     - 1,237 (+37), 82, 478
   * - global route, detailed route
     - 479, 1,920
   * - ECO (trunk, shift hold, antenna, electrical, antenna, three extractions)
     - 3,375
   * - fill and views, GDS
     - 106, 23
   * - ``signoff run`` (DRC 3,124 of it)
     - 3,139
   * - own checks, beside it (scan shift, four-state, idle power, stop and restart, clock latency,
       floorplan), then path excerpts
     - 167, 58, 1,058, 33, 45, 6, then 39

Verdict
=======

The signoff command ended ``SIGNOFF PASS`` with 30 checks passing, the locked limits compared and
``signoff/pending`` empty. The four checks that did not apply have nothing to judge in this design::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 545 s
   PASS  electrical   19 of 19 items passed, 542 s
   PASS  lvs          11 of 11 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 3124 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS katsura_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

``frozen`` and ``rebuilt`` judge an ECO configuration against its frozen design, and the block's
configuration is not one.

Every own check passed::

   scan shift: 9 chains, 6,028 flops, 0 mismatches in 7,913 bits: PASS
   four-state control outputs: unknown at 0 of 804 sampled edges after reset (limit 0): PASS
   idle power ratio 8.9% (limit 15%, tt_025C_1v80, with parasitics, full load over 2.0 sample periods): PASS
   G_MF stop and restart: worst stop 2 edges, worst restart 3 edges (limit 3 each, from the edge that samples det_ready): PASS
   PASS  every sink within 2.9 to 3.5 ns: 0 of 5949 outside
   PASS  skew 0.467 ns, at most 0.6 ns
   die 2733.78 x 1822.52 um, core 2713.54 x 1800.64 um, utilization 44.87%

Repeatability
=============

Every database of this run is byte for byte that of run signoff-c (equal md5 sums): the synthesized
netlist, the placed, clock-tree, global-route and detailed-route databases, each ECO step's database
and the final database, and the layout picture. Only the GDS differs, in its time stamp. So the
figures below are those of run signoff-c, now from a clean build of the commit that is released.

.. list-table:: Figures against runs signoff-b and signoff-c
   :header-rows: 1

   * - figure
     - signoff-b
     - signoff-c and signoff-e
   * - ``func`` setup, ss / tt / ff
     - +0.331 / +2.286 / +2.976 ns
     - +0.089 / +2.271 / +2.914 ns
   * - ``func`` hold, ss / tt / ff
     - +0.436 / +0.136 / +0.058 ns
     - +0.469 / +0.188 / +0.088 ns
   * - ``scan_shift`` setup, ss / tt / ff
     - +14.065 ns at ss
     - +13.826 / +16.353 / +17.377 ns
   * - ``scan_shift`` hold, ss / tt / ff
     - +0.420 / +0.136 / +0.058 ns
     - +0.173 / +0.099 / +0.038 ns
   * - pins over the slew limit at ss, over a capacitance limit
     - 244 (worst 1.662 ns), 1
     - 0, 0 at every corner
   * - antenna nets, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - sinks outside 2.9 to 3.5 ns, skew (``checks/clock_latency.tcl``)
     - 1 of 5,949 (2.843 ns), 0.572 ns
     - 0 of 5,949 (2.972 to 3.439 ns), 0.467 ns
   * - region means against 3.2 ns, Gates against 0.40 ns
     - 3.138 to 3.163 ns, not judged
     - 3.079 to 3.169 ns, 0.375 ns
   * - clock slew at tt
     - 134.43 ps
     - 134.42 ps
   * - cell area, power at tt, IR drop
     - 493,847 um2, 103.69 mW, 0.43%
     - 507,243 um2, 104.69 mW, 0.44% (7.88 mV)
   * - idle power ratio, stop / restart edges
     - 8.9%, 2 / 3
     - 8.9%, 2 / 3

Electrical
==========

The final database's net report (``flow/finish.tcl``) gives the longest net in front of each macro,
up to the ``buf_8`` beside its pin: 410, 401 and 386 um at the delay banks, 401 and 399 um at the
history macros, 395 um at ``u_rep0`` and 626 um at ``u_geo`` and ``u_rep1``, where ``table_wdata``
fans out to three macros::

   Final, extracted at ss: longest net into u_geo.u_macro 626 um (table_wdata\[17\])
   Final, extracted at ss: 592 nets carry diodes, 95 carry more than four, at most 2852 on one net
   Final, extracted at ss: 0 slew and 0 capacitance misses

That count line includes the supply nets, whose diode pins it also counts (2,852 is ``VSS``). On
signal nets alone, counted on the same database in run signoff-c, 1,400 diodes sit on 572 nets, 93
nets carry more than four and the most on one net is 16. The ECO's electrical repair after the
diodes, at a 10% margin, mended 27 slew and 4 capacitance misses of its own extraction, and the
signoff command then found no pin over a slew or capacitance limit at any corner.

Hold margins
============

Hold is repaired with a 0.1 ns margin in the tree step and at global route, on estimated parasitics,
and with 0.03 ns in scan shift on the routed block, where the repair leaves the 115 nets at the input
ports and behind their buffers alone. No hold cell sits on a ``det_*`` or ``det_ready`` path. The
signoff command's worst hold slack is +0.088 ns in ``func`` and +0.038 ns in ``scan_shift``, both at
ff.

Worst paths
===========

From ``scripts/path_excerpts.py`` (``build/signoff/paths/excerpts.txt``), the same lines as in run
signoff-c::

   func setup ss      +0.089  u_rep0.u_macro -> u_regs.rep_capture_q[22]  19 cells, data 4.973, clock 3.479 / 2.899
                      +0.092 / +0.106 / +0.115 / +0.116  rep_capture_q[16], [21], [19], [26]
   scan_shift setup   +13.826 to +13.852, the same five paths on clk_scan
   func hold ff       +0.088  hist0_addr[1] -> u_fifo.entry_q[2][4] (SCD)
                      +0.092 / +0.100 / +0.101 / +0.102  four more chain hops into u_fifo.entry_q
   scan_shift hold ff +0.038  cfg_wdata[26] -> req_wdata[26]  (hold cell dlygate4sd3_1 0.379)
                      +0.044 / +0.044 / +0.046  cfg_wdata[5], [3], [11];  +0.049 cfg_req -> u_cfg.state_q[3]
   det_* out setup    +2.040  det_record[33] (clock-to-output through buf_1 place7690 and the port buffer)
   det_ready setup    +0.557  det_ready -> u_fifo.count_q[2]  (10 cells, maj3_2 0.666)
   in_* setup         +3.755  in_valid -> u_input.capture_valid_q
   det_* hold         +0.267  det_record[27];  det_ready hold +0.228 -> ready_q;  in_* hold +0.266 in_data[18]

* ``u_rep0`` to ``rep_capture_q``: the macro's clock pin sees 3.48 ns against 2.90 ns at the capture
  register, and 17 to 19 cells of mux and repeaters cross the east half. Next: place the capture
  registers beside ``u_rep0`` or give the macro leaf an earlier tap.
* The chain hops into ``u_fifo.entry_q``: one flop to the next SCD pin with no cell between, held by
  the 0.1 ns hold repair on estimates. Next: a delay cell at the hop if the margin shrinks.
* ``cfg_wdata`` into ``req_wdata`` in shift: the 0.03 ns margin of the shift hold repair. Next: a
  larger margin now that the port nets are held out.
* ``det_ready`` to the FIFO count: the 4.0 ns budget, with a ``maj3`` adder stage in the count. Next:
  a one-hot count.
* ``det_record`` clock-to-output: a ``buf_1`` repeater ahead of the port buffer. Next: size it up.
* ``in_valid``: 3.8 ns to spare, nothing to do.

The layout picture in the README (``doc/images/katsura_bf_routed.png``) is this build's, equal to
run signoff-c's file.

Hand-off views
==============

``make handoff HANDOFF_RUN=signoff-e`` then wrote the views from this build in the same clone, at
commit 8de45ea (``runs/handoff_manifest.rst``). The final database's checksum, the abstract, the
netlist, both SDC files and all six timing models are byte for byte those written from run
signoff-c; the GDS and SPEF files differ only in their time stamps. The view's trunk plan is the one
of commit 8de45ea, whose text still names run signoff-c for the same figures. Both view checks passed::

   timing model: 6 models against full timing, tolerance 2 ps on checks and insertion, 5 ps on clock-to-output: PASS
   abstract: 181 signal pins and 40 planned met5 straps against katsura_bf.odb: PASS

The largest model difference is 0.7 ps at ss, 0.5 ps at tt and 0.4 ps at ff, and the ss model's
``clk_core`` insertion (2.879 to 3.349 ns) lies 0.091 ns below the measured trunk. On the same views
each selftest failed as it must: the timing model with one arc changed, the abstract with
``in_data[0]`` one met3 track north and with one ``VDD`` strap left out.
