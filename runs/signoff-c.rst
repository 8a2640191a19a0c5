====================================================
signoff-c: make signoff of the wire-limit flow
====================================================

``make signoff`` ran in a fresh clone of commit 7c79667 beside the locked limits, with an empty
``build/``, from synthesis to GDS and then through ``scripts/signoff_all.sh``: ``signoff run`` whole,
beside it the project's own checks on the routed netlist, and after it the worst-path excerpts. It took
11,038 s (3 h 4 min) at the flow's pinned thread counts (4, and 8 for detailed routing and the ECO),
while other jobs shared the machine for the first two hours.

.. list-table:: Stage times
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, power grid
     - 329, 62, 24
   * - placement (with timing in both modes), scan stitch, clock tree
     - 1,283, 60, 420
   * - global route, detailed route
     - 558, 2,046
   * - ECO (trunk, shift hold, antenna, electrical, antenna, three extractions)
     - 3,092
   * - fill and views, GDS
     - 86, 24
   * - ``signoff run`` (DRC 2,993 of it)
     - 3,005
   * - own checks, beside it (scan shift, four-state, idle power, stop and restart, clock latency,
       floorplan), then path excerpts
     - 153, 46, 989, 37, 57, 7, then 39

What changed against run signoff-b: a ``buf_8`` in place of the ``buf_2`` beside each distant SRAM
input, nets split at 400 um in every repair (run wire-trial), the trunk plan's Gates row at 0.40 ns
and judged, hold repair in scan shift kept off the input port nets, and the own checks beside the
signoff command.

Verdict
=======

The signoff command ended ``SIGNOFF FAIL`` with 28 checks passing. Both failures were in the records,
not the block. Electrical failed only because its two rows in ``signoff/pending`` had nothing left
under them. Record failed because the cell area had moved by 2.7% (507,243 um2 against 493,847) and
the excepted endpoints from 2,382 to 2,388, which it compares exactly::

   FAIL  electrical   19 of 21 items passed, 454 s
         fail pending/slew/*: nothing fails under the pending row katsura_bf:electrical:slew/*: remove the row
   FAIL  record       20 of 22 items passed, 0 s
         fail cell_area_um2: 5.0724e+05, recorded as 4.9385e+05 (within 9.88e+03)
         fail excepted_endpoints: 2388, recorded as 2382 (within 0.02)
   SIGNOFF FAIL katsura_bf (not signed off): 28 passed; failed: electrical, record

Every own check passed. So ``signoff/pending`` was emptied (1630404), and ``signoff run --record
--only`` on this build wrote the moved figures into ``runs/signoff.csv`` (d3f2fe3 and f53aa4d).

Run signoff-c2 then ran ``signoff run`` whole at commit f53aa4d, in a clone beside the locked limits,
on this run's build. Commit f53aa4d changes no file that the build reads (only the bench, the
hand-off scripts and checks, ``signoff/pending`` and the records), so its build is this one, and its
bench, coverage and mutant checks ran with the range tag probes' reset case::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 428 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS katsura_bf: 30 passed; not applicable: frozen, rebuilt, levels, faults

A clean ``make signoff`` of f53aa4d (run signoff-d) was started to repeat the whole run from that
commit. Its synthesized netlist and its placed, clock-tree, global-route and detailed-route
databases are byte for byte those of this run (equal md5 sums; detailed routing took 1,902 s and
ended with 0 violations). It was stopped at the start of the ECO, so its verdict is not recorded.
Run signoff-e then repeated the whole run from a clean clone of commit 8de45ea, which builds the same
flow, and ended ``SIGNOFF PASS`` (``runs/signoff-e.rst``).

.. list-table:: Against run signoff-b
   :header-rows: 1

   * - figure
     - signoff-b
     - signoff-c
   * - ``func`` setup, ss / tt / ff
     - +0.331 / +2.286 / +2.976 ns
     - +0.089 / +2.271 / +2.914 ns
   * - ``func`` hold, ss / tt / ff
     - +0.436 / +0.136 / +0.058 ns
     - +0.469 / +0.188 / +0.088 ns
   * - ``scan_shift`` setup at ss, hold ss / tt / ff
     - +14.065, +0.420 / +0.136 / +0.058 ns
     - +13.826, +0.173 / +0.099 / +0.038 ns
   * - pins over the slew limit at ss, over a capacitance limit
     - 244 (worst 1.662 ns), 1
     - 0, 0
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

Scan shift (9 chains, 6,028 flops, 0 mismatches in 7,913 bits), four-state (0 unknown of 804 edges)
and the floorplan check (44.87%) passed as before.

Electrical
==========

``flow/finish.tcl`` reports the nets into the macros on the final database. The longest net in front
of each macro (to the ``buf_8`` beside its pin) is 410, 401 and 386 um at the delay banks, 399 and
401 um at the history macros, 395 um at ``u_rep0`` and 626 um at ``u_geo`` and ``u_rep1``, where
``table_wdata`` fans out to three macros. On signal nets there are 1,400 diodes on 572 nets, 93 nets
carry more than four, and the most on one net is 16 (against 69 in run signoff-b). Its own count line
gives 2,852 for the most, because it also counts the diodes' supply pins on ``VSS``. The ECO's
electrical repair after the diodes, with its 10% margin, found 27 slew and 4 capacitance misses on
its extraction and mended them with 27 resized cells and 3 buffers. The signoff command then found
no pin over a slew or capacitance limit at any corner.

Hold and its margins
====================

Hold is repaired with a 0.1 ns margin in the tree step and at global route, on estimated parasitics,
and with 0.03 ns in scan shift on the routed block. In scan shift the ``cfg_*`` inputs have a minimum
delay of 0 ns, and the ``clk_cfg`` registers that take them see ``clk_scan`` later than the
register that the port delay counts from (1.69 against 1.20 ns at ff in the signoff command's
report), so they missed by up to 0.704 ns in the ECO's own timing before the repair. The repair
could not touch the 115 nets at the input ports and behind their buffers, and put 47 delay cells
deeper on those paths, which have 29.6 ns in func. No hold cell sits on a ``det_*`` or ``det_ready``
path. ``in_*`` paths carry cells from the repair at global route and keep +3.755 ns of setup.

Worst paths
===========

From ``scripts/path_excerpts.py`` (``build/signoff/paths/excerpts.txt``). The five worst setup paths at
ss in ``func`` are all SRAM reads of ``u_rep0`` into the register port's replica capture, and the same
five lead ``scan_shift``::

   func setup ss      +0.089  u_rep0.u_macro -> u_regs.rep_capture_q[22]  19 cells, data 4.973, clock 3.479 / 2.899
                      +0.092 / +0.106 / +0.115 / +0.116  rep_capture_q[16], [21], [19], [26]
   scan_shift setup   +13.826 to +13.852, the same five paths on clk_scan
   func hold ff       +0.088  hist0_addr[1] -> u_fifo.entry_q[2][4] (SCD)  and four more chain hops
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
* ``in_valid``: 3.8 ns to spare; nothing to do.

The layout picture in the README (``doc/images/katsura_bf_routed.png``) is this build's. The hand-off
views were written from this build afterwards, at commit f53aa4d (``runs/handoff_manifest.rst``), and
both view checks passed on them: ``make check-abstract`` (181 signal pins, 40 planned met5 straps)
and ``make check-timing-model`` (six models, largest difference 0.7 ps, ``clk_core`` insertion in the
ss model 2.879 to 3.349 ns, 0.091 ns below the measured trunk, which counts the port's ``buf_2``).
On the same views each check failed, as it must, on its selftest's damaged copy: the abstract with
``in_data[0]`` one met3 track north and with one ``VDD`` strap left out, and the ss model with the
setup of ``in_data[0]`` raised by 0.2 ns (-1.5072 against -1.7072 ns). The path excerpts refused a
setup report cut inside its second path.
