==========================
KATSURA-BF release notes
==========================

Release 1.6
===========

Release 1.6 signs off both levels, ``katsura_bf`` and the derivative ``katsura_bf_h4``. Run
signoff-w, a ``make signoff`` of the RTL frozen at 5e010f9 with the locked limits
(``runs/signoff-w.rst``), ended ``SIGNOFF PASS`` at both levels at commit e760e06, and every own
check passed at both, so ``signoff/pending`` is empty. It built both levels from an empty build in
a first pass, whose crossing check missed the new level under its RTL name, and signed both off in a
second pass on the same build once e760e06 had listed it by its netlist name. The hand-off views of
both levels were written from that build, and both view checks passed on them.
The release commit is 5c47159, named in full in the README (tag ``v1.6``, a label only).

What changed
------------

* **Register port after a short core reset.** A request that the host raised just after a short
  core reset could start before the port's synchronized core-in-reset flag showed the reset. The
  core, already out of reset, performed it, and the port then abandoned it and started it again, so
  it was performed twice and an ARM that had armed a ping was acknowledged as refused. The port's
  synchronized flag now goes back to the core as ``reset_level``, and the core takes no request
  after its reset until it has seen that level rise and fall (specification, section "Register port
  crossing"). The RTL is frozen at commit 5e010f9.
* **Testbench.** The run ``reset_core`` ends with 150 ARM trials at a 2 to 62 ns core reset, the
  ARM raised at the host's first drive after the release or during the pulse. On release 1.5's RTL
  62 of the 100 ARMs raised after the release are refused at both levels; on this RTL none.

This release is a new layout run, not an ECO of release 1.5. The flow's ECO stage runs in it as in
every build, and no ECO script or metal patch stands outside the build. The floorplan, constraints
and flow scripts are those of release 1.5.

What the chip sees differently
------------------------------

* A request raised just after a short core reset is performed once and acknowledged with the reply
  of that performance.
* Pins, outline, supplies, port budgets and register map are unchanged at both levels. The timing
  models are new views of a new build, so the chip must read them; at ``katsura_bf`` at ss the
  ``clk_core`` insertion is 2.891 to 3.303 ns and the latest ``det_*`` clock-to-output 4.635 ns at
  30 fF (integration notes, Port budgets).

Results
-------

Run signoff-w, at ss unless stated: ``func`` setup +0.331 ns at ``katsura_bf`` and +0.440 ns at the
derivative, hold +0.031 and +0.045 ns at ff, ``clk_core`` sinks within 2.984 to 3.393 ns and 2.930
to 3.392 ns, IR drop 0.44% and 0.46%, 106.66 and 109.97 mW at tt on the bench workload (estimates),
no DRC marker, LVS clean, no antenna violation, at both levels.

Release 1.5
===========

Release 1.5 signs off both levels, ``katsura_bf`` and the derivative ``katsura_bf_h4``. Run
signoff-v, a ``make signoff`` of commit dfae475 with the locked limits (``runs/signoff-v.rst``),
ended ``SIGNOFF PASS`` at both levels, and every own check passed at both, so ``signoff/pending`` is
empty. At ``katsura_bf`` the run reused the stages through global route of trial-w, which ran from
the same files; the derivative ran from the floorplan on. The hand-off views of both levels were
written from that build at commit dfae475, and both view checks passed on them. The release commit is
88b63fc, named in full in the README (tag ``v1.5``, a label only).

What changed
------------

* **Register port across a short core reset.** A request that is out when the port sees the core
  in reset is abandoned, and the port starts the host's held request again as a new handshake once
  the core is out of reset and has settled. The core leaves reset waiting for the request level to
  fall, so only that handshake is performed after the release. In release 1.4 the core performed
  the request on its own after a short reset and once more for the restarted handshake, so an ARM
  that had armed a ping was acknowledged as refused (specification, section "Register port
  crossing"). The RTL is frozen at commit ae7f6c2.
* **Testbench.** The run ``reset_core`` sweeps a ``rst_core_n`` pulse of 2.3 to 61.6 ns across an
  ARM, a write and a read, 120 trials each; it fails 21 ARM trials on release 1.4's RTL at both
  levels and passes on this one. Its limits are listed in the README's open items.
* **Floorplan.** The geometry table stands a macro channel east of the delay banks, which widens
  the channel in front of the register port's pins from 170 to 280 um at ``katsura_bf``. The first
  layout runs of the mended RTL overflowed global routing there (runs signoff-t and signoff-u,
  ``runs/signoff-t.rst``).
* **Documents.** The interface gives an idle engine's start after a stall in the first cycle in
  which its clock runs, and says that ``cfg_ack`` passes one gate with the acknowledge mask.

This release is a new layout run, not an ECO of release 1.4. The flow's ECO stage runs in it as in
every build, and no ECO script or metal patch stands outside the build.

What the chip sees differently
------------------------------

* An ARM, a write or a read that is out across a short core reset is acknowledged once with the
  reply of its one performance after the release.
* Pins, outline, supplies, port budgets and register map are unchanged at both levels. The timing
  models are new views of a new build, so the chip must read them; at ``katsura_bf`` at ss the
  ``clk_core`` insertion is 2.866 to 3.374 ns and the latest ``det_*`` clock-to-output 4.581 ns at
  30 fF (integration notes, Port budgets).

Results
-------

Run signoff-v, at ss unless stated: ``func`` setup +0.244 ns at ``katsura_bf`` and +0.336 ns at the
derivative, hold +0.034 and +0.037 ns at ff, ``clk_core`` sinks within 2.958 to 3.463 ns and 2.959
to 3.323 ns, IR drop 0.45% and 0.46%, 106.65 and 110.04 mW at tt on the bench workload (estimates),
no DRC marker, LVS clean, no antenna violation, at both levels.

Release 1.4
===========

Release 1.4 signs off both levels, ``katsura_bf`` and the derivative ``katsura_bf_h4``. Run
signoff-s, a ``make signoff`` of commit fc8c2ac with the locked limits (``runs/signoff-s.rst``),
ended ``SIGNOFF PASS`` at both levels, and every own check passed at both, so ``signoff/pending`` is
empty. The run reused the build of run signoff-r through detailed routing, since no input of those
stages changed between the two commits; the ECO and everything after it ran anew, and the run wrote
the record. The hand-off views of both levels were written from that build at commit 0987baa, which
adds the run's records and changes no input of the build, and both view checks passed on them. The
release commit is f86463c, named in full in the README (tag ``v1.4``, a label only).

What changed
------------

* **Engine start.** A range sample that waits behind another now starts in the cycle after the
  last step of the one before, so waiting samples are issued 1,024 cycles apart and their records
  stay 16 cycles apart across the boundary. In release 1.3 they were 1,025 cycles apart, and a
  writer that kept the duty rule after one long stall overran a 100-sample ping near sample 67.
* **Register port across a core reset.** A three-flop reset synchronizer of the core reset in
  ``clk_cfg`` removes ``cfg_ack`` at the pin from the assertion until the third edge after the
  release. The acknowledge decision still reads the core-in-reset flag through its two
  synchronizer flops, and a request whose acknowledge the reset removed is started again, as the
  host still holds it. New requests wait until the synchronized flag has been clear for three
  cycles. In release 1.3 a reset that asserted in the two cycles before the decision or while
  ``cfg_ack`` was high could leave a write acknowledged but lost, or a later request acknowledged
  with an earlier request's reply (specification, section "Register port crossing").
* **Testbench.** The new run ``backlog`` and the handshake trials inside ``reset_core`` fail on
  release 1.3's RTL and pass on this one at both levels.
* **Documents.** The interface gives the stall budget by phase (3,785 cycles whatever its phase,
  about 4,040 when the stall begins after a start), the duty rule over consecutive cycles, when a
  sample counts as complete and when the engine starts it, and an upper bound of 11 ``clk_cfg``
  cycles for ``cfg_ack`` outside resets. The gate enable row of the budget table now uses the
  trunk plan's 0.40 ns gate arrival (9.3 ns).
* **ECO routing.** The ECO's detailed route on a repaired block goes on past a DRT-1231 stop and
  routes again whole the nets that it names and the nets of faults left at its end. Run signoff-r, of
  commit 310505f, had stopped there at both levels. In run signoff-s the faults of the clock step
  were cleared by the next step's router, not by the repeated runs (``runs/eco-h.rst``).

What the chip sees differently
------------------------------

* A waiting range sample starts 1,024 cycles after the one before, so a writer that keeps the duty
  rule and the stall budget of the interface no longer loses a ping. The records' order and content
  are unchanged.
* A core reset takes ``cfg_ack`` low from its assertion until the third ``clk_cfg`` edge after its
  release. A request whose acknowledge was removed stays with the host and is performed again after
  the release and acknowledged once. A request raised just after a core reset waits three
  ``clk_cfg`` cycles longer than in release 1.3.
* Pins, outline, supplies, port budgets and register map are unchanged at both levels. The timing
  models are new views of a new build. ``cfg_ack`` now leaves through the acknowledge mask, so its
  clock-to-output at ss is 3.42 to 3.51 ns at 10 fF at ``katsura_bf`` (``cfg_rdata`` 2.27 to
  3.03 ns), inside the 29.6 ns budget.

Results
-------

Every figure is from run signoff-s, against release 1.3 (run signoff-q).

.. list-table::
   :header-rows: 1
   :widths: 31 17 17 17 18

   * - figure
     - target
     - ``katsura_bf`` 1.3
     - ``katsura_bf`` 1.4
     - ``katsura_bf_h4`` 1.4
   * - ``func`` setup slack, ss / tt / ff
     - at least 0
     - +0.094 / +2.070 / +2.797 ns
     - +0.084 / +2.067 / +2.843 ns
     - +0.272 / +2.160 / +2.852 ns
   * - ``func`` hold slack, ss / tt / ff
     - at least 0
     - +0.324 / +0.084 / +0.030 ns
     - +0.335 / +0.110 / +0.057 ns
     - +0.400 / +0.114 / +0.048 ns
   * - ``scan_shift`` setup slack, ss / tt / ff
     - at least 0
     - +16.021 / +17.535 / +18.162 ns
     - +16.641 / +17.884 / +18.384 ns
     - +16.646 / +17.901 / +18.402 ns
   * - ``scan_shift`` hold slack, ss / tt / ff
     - at least 0
     - +0.098 / +0.045 / +0.012 ns
     - +0.287 / +0.110 / +0.057 ns
     - +0.318 / +0.114 / +0.040 ns
   * - port skew at ss, ``func`` clk_core / clk_cfg, ``scan_shift``
     - 0.5 / 1.5, 1.2 ns
     - 0.241 / 0.014, 0.312 ns
     - 0.248 / 0.008, 0.445 ns
     - 0.225 / 0.010, 0.223 ns
   * - worst clock slew at tt
     - at most 150 ps
     - 134.97 ps
     - 130.55 ps
     - 128.75 ps
   * - ``clk_core`` insertion at every sink, skew
     - 2.9 to 3.5 ns, at most 0.6 ns
     - 2.957 to 3.455 ns, 0.497 ns
     - 2.963 to 3.454 ns, 0.491 ns
     - 2.947 to 3.477 ns, 0.530 ns
   * - region means against the 3.2 ns plan
     - within 0.2 ns
     - 3.119 to 3.277 ns
     - 3.124 to 3.247 ns
     - 3.087 to 3.204 ns
   * - endpoints under the timing exceptions
     - the record
     - 2,328
     - 2,340
     - 2,340
   * - DRC, LVS, antennas, slew and capacitance
     - clean
     - 0 markers, clean, 0 nets, 0 pins
     - 0 markers, clean, 0 nets, 0 pins
     - 0 markers, clean, 0 nets, 0 pins
   * - static IR drop per rail, power at tt
     - at most 3%
     - 0.45%, 106.76 mW
     - 0.45%, 106.63 mW
     - 0.46%, 110.53 mW
   * - idle power, G_MF stop / restart
     - at most 15%, 3 / 3 cycles
     - 10.2%, 2 / 3 cycles
     - 10.3%, 2 / 3 cycles
     - 9.8%, 2 / 3 cycles
   * - die area against its goal
     - 4,983,000 / 5,054,000 um2
     - 4,982,369 um2
     - 4,982,369 um2
     - 5,053,040 um2
   * - logic cells, cell area
     - at most 111,000
     - 58,177, 521,334 um2
     - 58,265, 513,425 um2
     - 61,715, 552,200 um2
   * - antenna diodes on clock nets (our query)
     - none
     - 27 on 8 nets
     - 34 on 13 nets
     - 32 on 10 nets

The power and IR figures and the paths through SRAM pins rest on the macros' typical-only views and
are estimates. The derivative of release 1.3 missed clock latency (47 sinks above 3.5 ns); in release
1.4 its sinks lie within the window with no change to the tree step, so the cause described in
``runs/eco-f.rst`` is not removed and may return with another netlist.

Known limits of 1.4
-------------------

* Clock nets carry antenna diodes, 34 on 13 nets at ``katsura_bf`` and 32 on 10 at the derivative.
  The clock slew limit holds with them.
* The ECO's clock step leaves faults that the next step's router clears (``runs/eco-h.rst``).
* The bound of 11 ``clk_cfg`` cycles to ``cfg_ack`` is derived, not tested.
* ``DOPPLER_HYPS`` = 5 does not fit the 45% outline, one mutant of sum lane 0's range tag survives,
  and the SRAM macros have typical-only Liberty.

Release 1.3
===========

Release 1.3 signs off ``katsura_bf`` again and carries the derivative ``katsura_bf_h4`` built by the
same flow, which the signoff command passes but the project's own clock latency check does not, so
**the derivative is not signed off in release 1.3** (see Known limits of 1.3). The clean ``make
signoff`` of commit f4e5cf1 (run signoff-q, ``runs/signoff-q.rst``) built both levels from an empty
``build/`` side by side, with the locked limits and the record of run signoff-p compared. It ended
``SIGNOFF PASS`` at both levels. Every own check passed at ``katsura_bf``; at the derivative every own
check passed but clock latency, which stands in ``signoff/pending``. The hand-off views of both
levels were written from that build at commit c7c0b07, which adds the run's trunk tables and
records and changes no input of the build, and both view checks passed on them. The release commit
is bda9b7b (tag ``v1.3``, a label only; the README names the commit in full).

What changed
------------

* **Register port.** The address decode is registered in a DECODE cycle, the weights' index is a
  register of its own, a weight read is captured before the reply, the configuration registers'
  write strobes are registered and STATUS reads the engine's busy level a cycle late (RTL frozen at
  af852a3 for both levels; specification, section "RTL freeze"). In release 1.2 the five worst setup
  paths at both levels began at the command address bit ``apod_index[0]`` (+0.056 ns at
  ``katsura_bf``, +0.133 ns at the derivative, run signoff-i). In run signoff-q the five worst of the
  class are +2.541 to +3.415 ns at ``katsura_bf`` and +1.792 to +2.770 ns at the derivative, all into
  the weight capture ``u_regs.apod_capture_q`` (``runs/register-port-paths.rst``).
* **Placement.** Global placement puts each weight readback capture register onto the read mux's
  last gate. ``and2_0`` is out of use, since abutting 14 other cells it breaks ``npc.2``
  (``runs/npc-a.rst``). The floorplan builds the fixed outline of each level.
* **Constraints.** The reset exceptions end at the registers' data and asynchronous pins. Without a
  ``-to`` they had taken in the antenna diodes on the reset nets, so the count of excepted endpoints
  moved with routing (2,364 and 2,326 in run signoff-k against 2,356 and 2,334 in the record of
  signoff-i; ``runs/excepted-a.rst``). It is now 2,328 at both levels, equal in runs signoff-p and
  signoff-q.
* **Clock tree and routing.** The clock tree's branch nets are routed as combs and the ``clk_cfg`` mux
  sits on its pin; each SRAM clock leaf gets a branch buffer of its own.
* **ECO.** The electrical repair runs at a 20% margin with the scan controls free, again after the
  setup repair, and buffers the routed runs that the repair cannot see on its estimates
  (``runs/eco-e.rst``). Each antenna round gives the repaired nets back the guides that their wires
  follow, which ends the DRT-1231 stop of run signoff-n (``runs/eco-g.rst``), and scan-shift hold is
  repaired again after the electrical step (``runs/signoff-o.rst``). ``conb_1`` keeps its padding in
  every ECO step.
* **make signoff.** A memory gate (``scripts/memory_gate.py``) starts each level's flow, signoff
  command and own check only when its measured peak fits beside the steps already running under
  80% of the machine's memory, read from the machine when the run starts, with each step's budget
  from the memory records of runs signoff-i, signoff-m and signoff-n. Thread counts stay pinned and
  no check is dropped. Run signoff-q peaked at 21.72 of 47.20 GB (``runs/signoff-q-memory.rst``),
  against 44.77 GB in run signoff-i and a killed routing tile in run signoff-k.

What the chip sees differently
------------------------------

* Each register port access takes one ``clk_core`` cycle (12.5 ns) more inside the block, a weight
  read three more, ahead of the crossing back to ``clk_cfg``. ``cfg_ack`` still ends every access,
  and the interface specifies no cycle count, so a host that waits for ``cfg_ack`` sees only the
  longer wait.
* Pins, outline, supplies, port budgets and register map are unchanged at both levels.
* The timing models of both levels are new views of a new build. At ``katsura_bf`` at ss the
  ``clk_core`` insertion is 2.865 to 3.365 ns (2.896 to 3.350 ns in 1.2), the ``in_*`` setup
  -0.092 ns (0.179 ns), the latest ``det_*`` clock-to-output 4.535 ns (4.514 ns) and the ``cfg_*``
  clock-to-output 2.201 to 2.820 ns (2.092 to 2.427 ns). The derivative's ss insertion reaches
  3.530 ns (3.306 ns), from the late G_DS sinks. The integration notes, section "Changes from
  release 1.2", give the rest.

Results
-------

Every figure is from run signoff-q, against release 1.2 (run signoff-i).

.. list-table::
   :header-rows: 1
   :widths: 31 17 17 17 18

   * - figure
     - target
     - ``katsura_bf`` 1.2
     - ``katsura_bf`` 1.3
     - ``katsura_bf_h4`` 1.3
   * - ``func`` setup slack, ss / tt / ff
     - at least 0
     - +0.056 / +2.094 / +2.811 ns
     - +0.094 / +2.070 / +2.797 ns
     - +0.086 / +2.190 / +2.875 ns
   * - ``func`` hold slack, ss / tt / ff
     - at least 0
     - +0.419 / +0.150 / +0.053 ns
     - +0.324 / +0.084 / +0.030 ns
     - +0.434 / +0.163 / +0.074 ns
   * - ``scan_shift`` setup slack, ss / tt / ff
     - at least 0
     - +16.543 / +17.807 / +18.366 ns
     - +16.021 / +17.535 / +18.162 ns
     - +16.562 / +17.847 / +18.361 ns
   * - ``scan_shift`` hold slack, ss / tt / ff
     - at least 0
     - +0.386 / +0.093 / +0.030 ns
     - +0.098 / +0.045 / +0.012 ns
     - +0.240 / +0.117 / +0.031 ns
   * - port skew at ss, ``func`` clk_core / clk_cfg, ``scan_shift``
     - 0.5 / 1.5, 1.2 ns
     - 0.189 / 0.012, 0.264 ns
     - 0.241 / 0.014, 0.312 ns
     - 0.206 / 0.010, 0.203 ns
   * - worst clock slew at tt
     - at most 150 ps
     - 133.10 ps
     - 134.97 ps
     - 126.84 ps
   * - ``clk_core`` insertion at every sink, skew
     - 2.9 to 3.5 ns, at most 0.6 ns
     - 2.989 to 3.440 ns, 0.451 ns
     - 2.957 to 3.455 ns, 0.497 ns
     - 2.965 to 3.626 ns (47 of 6,382 sinks above), 0.660 ns: miss
   * - region means against the 3.2 ns plan
     - within 0.2 ns
     - 3.118 to 3.221 ns
     - 3.119 to 3.277 ns
     - 3.097 to 3.291 ns
   * - endpoints under the timing exceptions
     - the record
     - 2,356
     - 2,328
     - 2,328
   * - DRC, LVS, antennas, slew and capacitance
     - clean
     - 0 markers, clean, 0 nets, 0 pins
     - 0 markers, clean, 0 nets, 0 pins
     - 0 markers, clean, 0 nets, 0 pins
   * - static IR drop per rail, power at tt
     - at most 3%
     - 0.44%, 105.29 mW
     - 0.45%, 106.76 mW
     - 0.46%, 110.41 mW
   * - idle power, G_MF stop / restart
     - at most 15%, 3 / 3 cycles
     - 9.0%, 2 / 3 cycles
     - 10.2%, 2 / 3 cycles
     - 9.9%, 2 / 3 cycles
   * - die area against its goal
     - 4,983,000 / 5,054,000 um2
     - 4,982,369 um2
     - 4,982,369 um2
     - 5,053,040 um2
   * - logic cells, cell area
     - at most 111,000
     - 57,965, 510,015 um2
     - 58,177, 521,334 um2
     - 61,624, 557,030 um2
   * - antenna diodes on clock nets (our query)
     - none
     - 34
     - 27 on 8 nets
     - 42 on 13 nets

The power and IR figures and the paths through SRAM pins rest on the macros' typical-only views and
are estimates. The worst setup paths at ss of release 1.3 are ``det_ready`` into the output FIFO's
count at ``katsura_bf`` (+0.094 ns) and the input stage's element index into the weight multiplier
at the derivative (+0.086 ns).

Known limits of 1.3
-------------------

* **The derivative is not signed off.** Its clock latency (own check, ``signoff/pending``) has 47 of
  6,382 ``clk_core`` sinks above 3.5 ns (up to 3.626 ns) and a skew of 0.660 ns against 0.6 ns, all
  on G_DS (mean 3.291 ns), run signoff-q. The late leaves hang on ``clkbuf_4_0_0_clk_ds``, which drives
  0.282 pF to leaves up to 640 um away in 0.649 ns at ss, six ``clkbuf_16`` stages past the gate. An
  own branch buffer for each SRAM leaf (de4f3c0) and two ECO trials with twins of the late branches
  (``runs/eco-f.rst``) did not bring them inside. Release 1.2 stays the last signed-off derivative.
* Clock nets carry antenna diodes, 27 on 8 nets at ``katsura_bf`` and 42 on 13 at the derivative
  (34 and 18 in release 1.2), most of them on the nets that run alone from a branch to an SRAM clock
  leaf (23 and 35). The clock slew limit holds with them.
* ``DOPPLER_HYPS`` = 5 does not fit the 45% outline, one mutant of sum lane 0's range tag survives,
  and the SRAM macros have typical-only Liberty.

Release 1.2
===========

Release 1.2 signs off two levels from one RTL: ``katsura_bf`` at three Doppler hypotheses, as
before, and the derivative ``katsura_bf_h4`` at four, the count that the requirements plan. The clean
``make signoff`` of commit e5a5b3f (run signoff-i, ``runs/signoff-i.rst``) built both levels from an
empty ``build/`` side by side, with the locked limits compared, and ended ``SIGNOFF PASS`` at both,
with ``signoff/pending`` empty and every own check passing at both. The run recorded its figures.
Commit 0a3ab5f adds that record, the measured trunk tables and the pictures and changes no input of
the build. The hand-off views of both levels were written at 0a3ab5f from that build, and both view
checks passed on them. The release is tagged ``v1.2``.

What changed
------------

* **A second level.** ``katsura_bf_h4`` is the same RTL at four Doppler hypotheses, the count that
  the requirements plan, with an outline of its own (2,753.10 x 1,835.40 um against 2,733.78 x
  1,822.52 um). Its top and sign-off configuration are generated from ``katsura_bf``'s, and one
  ``make signoff`` builds and signs off both levels side by side.
* **Matched-filter restart flops.** Synthesis keeps each lane's restart flops. Merged, one flop drove
  every lane's accumulator selects and began the worst placed path at four (run trial-h4). The RTL
  is frozen at commit e27da66 for both levels.
* **SRAM capture fences.** Global placement fences the port-0 capture registers of every SRAM, and
  their read muxes, beside the macro's data pins. The ``u_rep0`` readback into the register port's
  replica capture had been placed 1.5 mm away and limited release 1.1 at +0.025 ns.
* **The clk_cfg root in scan shift.** The tree step sizes the delay at the ``clk_cfg`` root in scan
  shift, where ``clk_scan`` already reaches that root late, in place of three 0.6 ns delay cells sized
  in func. The register port's registers had seen ``clk_scan`` 1.5 ns late in shift.
* **Clock tree.** Registers that the tree builder hangs on a branch move to the nearest leaf or get a
  leaf buffer of their own, and a leaf whose registers spread wider than 1.5 cluster diameters is
  split in two.
* **Scan chain ends.** Scan stitch never ends a chain on the first stage of a crossing, which it
  finds by structure.
* **ECO.** The electrical step repairs setup on the extracted wires, every hold repair keeps the
  setup margin, and the antenna step reads the constraints so that rerouted clock nets keep to met3
  and met4.
* **Sign-off run.** ``make signoff`` runs the signoff command at ``-j 4`` per level and samples each
  step's memory into ``build/memory.rst``. CI stops after global placement.

What the chip sees differently
------------------------------

* The ``clk_cfg`` insertion delay is 1.120 to 1.144 ns at ss in ``katsura_bf``'s models, against
  2.484 to 2.499 ns in release 1.1, since the three delay cells at the ``clk_cfg`` root are gone. The
  register port's clock-to-output is 2.092 to 2.427 ns at ss (3.446 to 3.988 ns in 1.1).
* ``katsura_bf``'s ``in_*`` setup at ss is 0.179 ns (the worst pin), against -0.774 ns in 1.1, and
  its ``det_*`` clock-to-output is 3.969 to 4.514 ns (3.987 to 4.679 ns).
* The derivative has its own outline, pins, models and abstract (integration notes, section "The
  derivative katsura_bf_h4").

Results
-------

Every figure is from run signoff-i, against release 1.1 (run signoff-f).

.. list-table::
   :header-rows: 1
   :widths: 31 17 17 17 18

   * - figure
     - target
     - ``katsura_bf`` 1.1
     - ``katsura_bf`` 1.2
     - ``katsura_bf_h4`` 1.2
   * - ``func`` setup slack, ss / tt / ff
     - at least 0
     - +0.025 / +2.196 / +2.897 ns
     - +0.056 / +2.094 / +2.811 ns
     - +0.133 / +2.059 / +2.783 ns
   * - ``func`` hold slack, ss / tt / ff
     - at least 0
     - +0.479 / +0.188 / +0.097 ns
     - +0.419 / +0.150 / +0.053 ns
     - +0.400 / +0.138 / +0.063 ns
   * - ``scan_shift`` setup slack at ss, hold at ss / tt / ff
     - at least 0
     - +13.758, +0.142 / +0.091 / +0.032 ns
     - +16.543, +0.386 / +0.093 / +0.030 ns
     - +16.714, +0.368 / +0.092 / +0.032 ns
   * - port skew, ``func`` / ``scan_shift`` at ss
     - 0.5 (clk_core) / 1.2 ns
     - 1.177 ns in shift
     - 0.189 / 0.264 ns
     - 0.207 / 0.263 ns
   * - worst clock slew at tt
     - at most 150 ps
     - 145.39 ps
     - 133.10 ps
     - 142.72 ps
   * - ``clk_core`` insertion at every sink, skew
     - 2.9 to 3.5 ns, at most 0.6 ns
     - 2.990 to 3.373 ns, 0.382 ns
     - 2.989 to 3.440 ns, 0.451 ns
     - 3.037 to 3.402 ns, 0.365 ns
   * - region means against the 3.2 ns plan
     - within 0.2 ns
     - 3.145 to 3.187 ns
     - 3.118 to 3.221 ns
     - 3.184 to 3.211 ns
   * - replica readback at ss (estimate)
     - none
     - +0.025 ns
     - +3.72 ns
     - +3.91 ns
   * - DRC, LVS, antennas, slew and capacitance
     - clean
     - 0 markers, clean, 0 nets, 0 pins
     - 0 markers, clean, 0 nets, 0 pins
     - 0 markers, clean, 0 nets, 0 pins
   * - static IR drop per rail, power at tt
     - at most 3%
     - 0.45%, 105.96 mW
     - 0.44%, 105.29 mW
     - 0.45%, 108.40 mW
   * - idle power, G_MF stop / restart
     - at most 15%, 3 / 3 cycles
     - 8.4%, 2 / 3 cycles
     - 9.0%, 2 / 3 cycles
     - 8.3%, 2 / 3 cycles
   * - die area against its goal
     - 4,983,000 / 5,054,000 um2
     - 4,982,369 um2
     - 4,982,369 um2
     - 5,053,040 um2
   * - logic cells, cell area
     - at most 111,000
     - 57,966, 510,247 um2
     - 57,965, 510,015 um2
     - 61,565, 539,087 um2

The readback figure is our query of the run's ss SPEF. It, the power and IR figures, and the paths
through SRAM pins rest on the macros' typical-only views and are estimates. The worst setup path at
ss is the register port's weight readback at ``katsura_bf`` (+0.056 ns) and its read of
``mag_shift`` at the derivative (+0.133 ns).

Known limits of 1.2
-------------------

* The record was written by the release run itself (``SIGNOFF_RECORD=1``), so in that run the
  record check was not applicable. The signoff command was then run again on the same build at
  0a3ab5f with the record compared (see ``runs/signoff-i.rst``). No second clean run from an empty
  ``build/`` has been made.
* Clock nets still carry antenna diodes, 34 at ``katsura_bf`` and 18 at the derivative. At release
  they were put down to the leaf nets' met1 and met2 routes (``runs/signoff-i.rst``). Runs
  clock-diodes-a to -c found that cause wrong: the diodes sit on the tree's branch nets, whose met3
  runs reach a clock buffer input before met4 joins them to the driver, and on the ``clk_cfg`` port
  net (``runs/clock-diodes.rst``).
* ``DOPPLER_HYPS`` = 5 does not fit the 45% outline, one mutant of sum lane 0's range tag survives,
  and the SRAM macros have typical-only Liberty.
* The machine's memory peaked at 44.77 of 47.20 GB during the run, while both idle-power checks and
  a routing check ran together.
* CI took 1,393 s (run ci-j), against the 20 minutes aimed at.

Release 1.1
===========

Release 1.1 puts every met5 supply shape of the block on the chip grid, gives the abstract the
antenna figures of every signal pin, and sizes up the repeaters on the ``det_*`` outputs. The RTL is
unchanged (frozen at ad14688), and so is the synthesized netlist. It is tagged ``v1.1`` at commit 7377aac. The clean
``make signoff`` of commit 01046f8 (run signoff-f) built the block from an empty ``build/`` and
passed every own check and every check of the signoff command but the record, which was then
renewed on that build. ``make signoff`` at 7377aac, which adds the record and changes no input of
the build, ended ``SIGNOFF PASS`` on the same build. The hand-off views were written at 7377aac
from that build, and both view checks passed on them.

What changed
------------

* **met5 straps on the chip grid.** In release 1.0 the channels between the core edge and the south
  and north macro rows were 52 um tall, so each was crossed by a met5 strap of one net only. The
  met4 straps of the other net in each channel reached no met5 strap, and the power-grid generator
  drew a met5 stripe of that net into the channel, off the grid (``VDD`` at y = 35.7 um, ``VSS`` at
  y = 1,786.7 um, 1.3 to 1.8 mm long). The floorplan now grows each edge channel until it holds a
  whole strap of each net, which moves the south row 29.92 um north and the north row 8.16 um south.
  No met5 shape lies off the grid any more, and the cells in the channels are fed from both nets
  through met4 and the grid. ``flow/check_floorplan.py`` holds every met5 shape of the power-grid,
  placed and final DEFs to the grid (``make check-power-grid``, in ``make signoff``, and on the placed
  design in CI). It failed on the power grid of release 1.0, with both stripes named (run grid-trial).
* **Antenna figures in the abstract.** Every signal pin carries the gate area that its net reaches in
  the block, the diffusion area of its driver and diodes, and the block's metal and cut areas on the
  net per layer, in the statements and units of the sky130 technology LEF. ``make check-abstract``
  recomputes them from the routed database and the cell LEFs (see the integration notes).
* **East-edge repeaters.** Placement sizes every repeater between a ``det_*`` register and its port
  buffer up to ``buf_4``. The worst ``det_*`` output path gained 0.31 ns (+2.040 to +2.349 ns).
* **Net report.** ``flow/net_report.tcl`` counts diodes on signal nets only and gives their total.
* **CI.** The model checks run beside the flow and the early sign-off beside the floorplan check,
  the per-unit cell report left the path to placement, and the two timing reports after placement
  run side by side. CI took 1,485 and 1,729 s on clean clones (run ci-time), against 1,825 to
  1,930 s before.

Results
-------

Every figure is from run signoff-f (``runs/signoff-f.rst``), against release 1.0 (run signoff-e).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - target
     - release 1.0
     - release 1.1
   * - ``func`` setup slack, ss / tt / ff
     - at least 0
     - +0.089 / +2.271 / +2.914 ns
     - +0.025 / +2.196 / +2.897 ns
   * - ``func`` hold slack, ss / tt / ff
     - at least 0
     - +0.469 / +0.188 / +0.088 ns
     - +0.479 / +0.188 / +0.097 ns
   * - ``scan_shift`` setup slack at ss, hold at ss / tt / ff
     - at least 0
     - +13.826, +0.173 / +0.099 / +0.038 ns
     - +13.758, +0.142 / +0.091 / +0.032 ns
   * - ``clk_core`` insertion at every sink, skew
     - 2.9 to 3.5 ns, at most 0.6 ns
     - 2.972 to 3.439 ns, 0.467 ns
     - 2.990 to 3.373 ns, 0.382 ns
   * - region means against the 3.2 ns plan
     - within 0.2 ns
     - 3.079 to 3.169 ns
     - 3.145 to 3.187 ns
   * - met5 shapes off the chip grid
     - none
     - 2 stripes
     - none
   * - DRC, LVS, antennas, slew and capacitance
     - clean
     - 0 markers, clean, 0 nets, 0 pins
     - 0 markers, clean, 0 nets, 0 pins
   * - static IR drop per rail (edge channels), power at tt
     - at most 3%
     - 0.44%, 104.69 mW
     - 0.45% (at most 0.37%), 105.96 mW
   * - idle power, G_MF stop / restart
     - at most 15%, 3 / 3 cycles
     - 8.9%, 2 / 3 cycles
     - 8.4%, 2 / 3 cycles
   * - cell area
     - none
     - 507,243 um2
     - 510,247 um2

Power and IR drop, and the paths through SRAM pins, rest on the macros' typical-only views and are
estimates. The worst setup path at ss is still the ``u_rep0`` read into the register port's replica
capture, now at +0.025 ns.

Known limits of 1.1
-------------------

* The clean ``make signoff`` of 01046f8 failed the signoff command's record check on one figure that
  the new placement moved, the endpoints that the scan_shift reset exceptions cover (2,348 against
  2,388). It was recorded on that build with ``signoff run --record``, and ``make
  signoff`` at 7377aac then ended ``SIGNOFF PASS`` on the same build. No clean run of 7377aac from an
  empty ``build/`` has been made; its build inputs are those of 01046f8.
* ``DOPPLER_HYPS`` = 5 does not fit the 45% outline, one mutant of sum lane 0's range tag survives,
  and the SRAM macros have typical-only Liberty, as in release 1.0.
* CI takes 25 to 29 minutes, against the 20 aimed at, because of the timing-driven passes of global
  placement.

Release 1.0
===========

Release 1.0 is the first hand-off of KATSURA-BF, the receive beamformer and Doppler matched-filter
bank of the sonar processor, as a flat sky130hd block with eight SRAM macros at 80 MHz. It is tagged
``v1.0`` at commit 8de45ea. A ``make signoff`` from a clean checkout of that commit, beside the
locked limits, ended ``SIGNOFF PASS`` and passed every own check (run signoff-e). The hand-off views
were written by ``make handoff`` at the same commit from the build of that run, and both view checks
passed on them. These notes, the record of run signoff-e and the renewed view manifest were added
after the tag. They change no file that the build reads.

Results of 1.0
--------------

Every figure is from run signoff-e (``runs/signoff-e.rst``). Timing is the signoff command's, on
parasitics extracted from the routed layout with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - target
     - release 1.0
   * - ``func`` setup slack, ss / tt / ff
     - at least 0
     - +0.089 / +2.271 / +2.914 ns
   * - ``func`` hold slack, ss / tt / ff
     - at least 0
     - +0.469 / +0.188 / +0.088 ns
   * - ``scan_shift`` setup slack at ss, hold at ss / tt / ff
     - at least 0
     - +13.826, +0.173 / +0.099 / +0.038 ns
   * - ``clk_core`` insertion at every sink, skew
     - 2.9 to 3.5 ns, at most 0.6 ns
     - 2.972 to 3.439 ns, 0.467 ns
   * - region means against the 3.2 ns plan
     - within 0.2 ns
     - 3.079 to 3.169 ns
   * - DRC, LVS, antennas, slew and capacitance
     - clean
     - 0 markers, clean, 0 nets, 0 pins
   * - static IR drop per rail, power at tt
     - at most 3%
     - 0.44% (estimate), 104.69 mW (estimate)
   * - idle power, G_MF stop / restart
     - at most 15%, 3 / 3 cycles
     - 8.9%, 2 / 3 cycles
   * - outline, cell area
     - 3:2, at most 4,983,000 um2
     - 2,733.78 x 1,822.52 um, 507,243 um2 of cells

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - contents
   * - RTL
     - ``rtl/`` and ``design.json``, frozen at commit ad14688, built with ``DOPPLER_HYPS`` = 3
   * - reference model and testbench
     - ``model/`` with the cases it writes into ``tests/cases/``, and the self-checking testbench in
       ``tb/`` with its sustained workload run and the range tag probes of ``make bench``
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/scan_shift.sdc``
   * - flow
     - ``flow/``, one Yosys or OpenROAD script per stage with its checkpoint, the ECO steps on the
       routed database, all driven by the ``Makefile``
   * - sign-off configuration
     - ``signoff/``, with the locked limits and an empty pending list
   * - the project's own checks
     - ``checks/`` (scan shift, four-state, idle power, stop and restart, clock latency, timing
       models, abstract) and ``flow/check_floorplan.py``
   * - documents and run records
     - the specification, the interface, the trunk plan, the integration notes and the design review
       in ``doc/``, and the runs in ``runs/``
   * - hand-off views
     - built by ``make handoff HANDOFF_RUN=NAME`` into ``build/handoff``: GDS, abstract LEF, timing
       models of func and scan_shift at ss, tt and ff, SPEF at ss, tt and ff, the gate-level netlist,
       the SDC of both modes and the trunk plan with measured latencies, listed with size, checksum,
       corner, run and commit in ``runs/handoff_manifest.rst``

The integration notes give the outline, pins, clocks, budgets, resets, scan, power hookup, placement
rules and the views' checks.

Known limits of 1.0
-------------------

* ``DOPPLER_HYPS`` = 5 does not fit the 45% outline (run synth-trial). The design accepts 3 to 5, but
  a fifth hypothesis needs a larger outline or another site for the ninth macro.
* One mutant survives the testbench, an inverted range tag bit of sum lane 0
  (``u_lane0.sum_m_q[5]``). The range tag probes of ``make bench`` found the premise of the
  specification's argument that it changes no output true in every bench run, which does not prove
  it, and the sign-off proof did not settle it.
* The SRAM macros have typical-only Liberty, so every timing figure on an SRAM pin is an estimate,
  and so are power and IR drop. The worst setup path at ss (+0.089 ns) is such a path.
* The abstract carries no antenna figures, and two met5 supply stripes, which the power-grid
  generator adds in the channels between the core edge and the south and north macro rows, lie off
  the 90 um grid. Release 1.1 removes both.
* CI takes 27 to 32 minutes on a clean clone, against the 20 minutes aimed at.

Rebuilding
==========

The build needs the installed ``signoff`` command, Yosys with ``read_slang``, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the sky130A PDK at ``$PDK_ROOT`` and the
sky130hd platform of OpenROAD-flow-scripts at ``$FLOW_HOME``. Without ``signoff`` nothing can be
signed off, and nothing replaces it. ``build/`` should be a link to a folder outside the checkout.

From a clean checkout of a release tag (``v1.1``, or ``v1.0`` for the first release):

.. code-block:: sh

   git checkout v1.1
   bash .ci/run
   make signoff
   make handoff HANDOFF_RUN=NAME
   make check-timing-model check-abstract

``bash .ci/run`` runs what CI runs on every landing. ``make signoff`` builds the block from synthesis
to GDS, ECO included, and then runs ``signoff run`` whole, the project's own checks and the
worst-path excerpts. It took about 3 hours in runs signoff-c, signoff-e and signoff-f. Its summary counts
``SIGNOFF OPEN`` as a passing step, so the verdict is the last line of
``build/signoff/all/signoff.log``. ``make handoff`` writes the views and their manifest from the
routed database that ``make signoff`` left, and the last two checks compare the timing models and
the abstract with it.
