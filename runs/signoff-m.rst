=============================================
signoff-m: second release candidate after 1.2
=============================================

``SIGNOFF_RECORD=1 make signoff`` of commit 8a9d807 in a clean clone with an empty build, both levels,
with the locked limits compared and the memory gate. Against signoff-l it has the register port's
second change (af852a3: the any-select and the configuration write strobes registered, the STATUS
busy bit read a cycle late), the fixed outlines, and the ECO's electrical repair at a 20% margin and
again after its setup repair (8a9d807). Started 00:05; the derivative ended at 01:43.

``katsura_bf``: stopped in the ECO
==================================

The final antenna step stopped on the padding check (``DPL-0011 Padding check failed (1)``,
``DPL-0033``): the electrical step, which repairs more nets now and a second time, had legalized a
new cell against a ``conb_1`` without the padding that only the antenna step set. Commit a2819e8 sets
the padding for every ECO step. The ECO's own figures before the stop: ``Routed, func`` -0.138 ns,
after setup repair +0.118 ns, after the second electrical repair +0.118 ns, hold +0.034 ns at ff.

``katsura_bf`` again from the ECO, at a2819e8
=============================================

In the same clone, pulled to a2819e8, ``make gds`` reused the routed database and ran the ECO,
finish and GDS again (the ECO passed), then ``scripts/signoff_all.sh katsura_bf`` ran the signoff
command without ``--record`` and without the memory gate (02:05 to 02:45). Not a clean run.

* ``SIGNOFF FAIL``, 28 passed; failed ``electrical`` and ``record``.
* ``electrical``: one pin over the slew limit at ss, ``wire7793/A`` 1.817 ns (at most 1.5), and one
  over the SDC's capacitance limit for the SRAM outputs, ``u_rep1.u_macro/dout1[5]`` 30.47 fF at ss
  and 28.94 fF at tt (at most 27.56). Not yet read.
* ``record``: against signoff-i's record, cell area 522,205 um2 (510,020 recorded), wire length
  2,905,600 um (2,758,600) and ``excepted_endpoints`` 2,328 (2,356), moved by the RTL change, the
  wider electrical margin and the reset exceptions' ``-to`` (174 + 2 x 1,077).
* Passed: setup ``func`` ss/tt/ff +0.023/+2.077/+2.795 ns, hold ss/tt/ff +0.293/+0.099/+0.033 ns;
  ``scan_shift`` setup +16.259 ns at ss, hold +0.033 ns at ff; clock slew at tt 129.52 ps; port skew
  0.286 ns; IR drop 0.45%; power 106.33 mW (estimate); die 4,982,368.73 um2 (goal 4,983,000); logic
  cells 58,177; registers 6,075; DRC 0; LVS, antennas, routing, crossings, equivalence and the
  gate-level bench.
* Own checks, all passed: scan shift (9 chains, 6,075 flops, 0 mismatches), four-state (0 of 844),
  stop-restart (2 / 3 edges), idle power 9.5%, clock latency (0 of 5,996 sinks outside, 2.954 to
  3.484 ns, skew 0.530 ns; means AON 3.125, G_IN 3.148, G_DS 3.174, G_MF 3.289 ns; gates 0.382 ns),
  floorplan, power grid, path excerpts, channel drop.
* The worst func setup path at ss is the weight read mux into ``u_regs.apod_capture_q[1]``
  (+0.023 ns): that capture register sits by the reply mux, seven wire buffers from the read mux
  (``runs/register-port-paths.rst``).
* Clock-net diodes in the finished database: 22 on 10 clock nets (6 on 4 in signoff-l); the
  derivative's signoff-m database has 5 on 4.

``katsura_bf_h4``: SIGNOFF FAIL, 28 passed, failed drc
======================================================

* ``drc``: one ``npc.2`` marker (NPC spacing below 0.27 um) at (1518.54, 676.18), between
  ``_087722_`` (``o21ai_0``, x 1516.62 to 1518.46 um) and ``_087726_`` (``and2_0``, from 1518.46 um),
  abutting in the row at y 674.56 um. The two cells were put side by side by the tree step's
  legalization (their places in the tree, route and ECO databases are the same); no ``conb_1`` is
  near. The closing manual names such pairs with a ``conb_1``; this one has none. Not yet mended.
* Every other check passed: setup ``func`` ss/tt/ff +0.267/+2.083/+2.809 ns, hold ss/tt/ff
  +0.377/+0.148/+0.067 ns; ``scan_shift`` setup +15.777/+17.445/+18.119 ns, hold
  +0.270/+0.137/+0.067 ns; clock slew at tt 126.92 ps; port skew 0.243 ns; IR drop 0.45% (8.18 mV);
  power 109.92 mW at tt (estimate); die 5,053,039.74 um2 (goal 5,054,000); logic cells 61,624;
  registers 6,461; coverage 99.735% of lines and 99.657% of branches; mutants 29 of 30 and 20 of 20;
  ``excepted_endpoints`` 2,328 (174 + 2 x 1,077: six more reset registers than before, the write
  strobes and the busy register); LVS, antennas, routing, electrical, crossings, equivalence and the
  gate-level bench passed.
* Own checks: scan shift (9 chains, 6,461 flops, 0 mismatches), four-state (0 of 844 edges),
  stop-restart (2 / 3 edges), idle power (9.6%), floorplan, power grid, path excerpts and channel
  drop passed. The clock-latency check failed: 33 of 6,382 sinks outside 2.9 to 3.5 ns, skew 0.707
  ns against 0.6, all at the top of G_DS (up to 3.640 ns, ``u_hist0``'s clock pin and the
  ``hist_wdata`` registers beside it); the region means are 3.079 (AON), 3.103 (G_IN), 3.266 (G_DS)
  and 3.244 ns (G_MF) against the 3.2 ns plan. Its cause is not yet read.

The register port's paths at the derivative
===========================================

Our query of this run's ss SPEF with the signoff command's effective SDC
(``runs/register-port-paths.rst``): the worst setup path from the port's command, select, index and
strobe registers is +1.719 ns (``apod_index[1]`` to ``u_regs.apod_capture_q[4]``, the read mux), and
the worst into ``reply_rdata`` or ``mag_shift`` +5.238 ns; against +0.133 ns in signoff-i.

Memory
======

The gate opened at 36.01 GB (80% of 47.20 GB less 1.75 GB in use). The machine peaked at 28.99 GB at
01:33 (``runs/signoff-m-memory.rst``), with the derivative's routing check (9.73 GB), its stop-restart
check (7.89 GB) and its signoff command's other checks running. The stop-restart check peaked at
9.15 GB and ran 934 s, against 0.06 GB and 21 s in signoff-i: since the idle-power check runs after
the signoff command, the stop-restart check builds the gate-level simulation, and the gate had
budgeted it at signoff-i's figure. Commit 8a03deb takes each step's largest peak over both records.
