=================================================
eco-d: electrical repair after the antenna diodes
=================================================

Run signoff-b left 244 pins over the slew limit at ss, all on long nets that end on an SRAM input buffer
and carry dozens of antenna diodes, and one small gate over its capacitance limit. Its ECO had run the
electrical step before the antenna rounds, when most of those diodes were not yet there.

Two trials took the database of run signoff-b after its shift hold step and ran the remaining steps in
another order, at 6 threads, from their scripts in a scratch folder, then fill and ``signoff run --only
parasitics,slack,clocks,electrical,antenna``:

- eco-d1: antenna, electrical, antenna (commit a8ff4d0 scripts).
- eco-d2: the same with a 10% slew and capacitance margin in the electrical step (``ELECTRICAL_MARGIN``).

::

   eco-d1 electrical   [INFO RSZ-0034] Found 10 slew violations.   Inserted 9 buffers in 11 nets.
   eco-d1 signoff      slew/func/ss_100C_1v60: 51 pins over; worst sram_input169008/A 1.516 ns (at most 1.5)
   eco-d2 electrical   [INFO RSZ-0034] Found 55 slew violations.   Inserted 23 buffers in 29 nets.
   eco-d2 antenna      Antenna round 1: 6 nets / round 2: 1 nets / round 3: 0 nets
   eco-d2 signoff      PASS electrical, slack, clocks, antenna

.. list-table:: Against run signoff-b
   :header-rows: 1

   * - figure
     - signoff-b
     - eco-d1
     - eco-d2
   * - pins over the slew limit at ss
     - 244 (worst 1.662 ns)
     - 51 (worst 1.516 ns)
     - 0
   * - pins over a capacitance limit at ss
     - 1
     - 1
     - 0
   * - antenna nets
     - 0
     - 0
     - 0
   * - ``func`` setup at ss, hold at ff
     - +0.331, +0.058 ns
     - +0.333, +0.058 ns
     - +0.332, +0.058 ns
   * - clock slew at tt
     - 134.43 ps
     - 134.42 ps
     - 134.38 ps
   * - region means, sinks below 2.9 ns, skew
     - 3.138 to 3.163 ns, 1, 0.572 ns
     - not measured
     - 3.143 to 3.165 ns, 1 (2.842 ns), 0.578 ns

Without a margin the ECO session's extraction put the last 51 pins just under 1.5 ns, where the signoff
command's put them just over. The margin takes them and the capacitance pin. The second antenna pass
mends the few nets that the new buffers reroute.

**Fix.** ``ECO_STEPS`` is now ``clock shift_hold antenna electrical antenna`` with ``ELECTRICAL_MARGIN``
of 10%.

**The early sink.** A third trial, eco-d3, ran only the trunk step on the routed database of run
signoff-b, with a window pass added after the region delays: a clock buffer that drives a clk_core
register seen below 2.95 ns gets a ``clkbuf_2`` ahead of it, as long as its latest sink stays under
3.45 ns. ``checks/clock_latency.tcl`` then measured the result from a fresh extraction:

::

   clkbuf_4_4__f_clk_ds: earliest sink 2.824 ns, latest 3.203 ns, one clock buffer ahead
   trunk_delay3: earliest sink 2.946 ns, latest 2.946 ns, one clock buffer ahead
   PASS  G_DS mean 3.171 ns against a plan of 3.20 ns, 2661 sinks from 3.051 to 3.430 ns
   PASS  every sink within 2.9 to 3.5 ns: 0 of 5949 outside
   PASS  skew 0.429 ns, at most 0.6 ns

Its first version also delayed the ``clk_cfg`` tree, which has no window and whose root delay is set
for shift hold, so the pass now leaves every ``clk_cfg`` sink alone. The window pass is now part of the
flow's trunk step.

DRC, LVS and the rest of the sign-off were not run on these trials, and the flow as a whole with these
changes has not yet run through ``make signoff``.
