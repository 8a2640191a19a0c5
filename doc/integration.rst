=============================
KATSURA-BF integration notes
=============================

The block
=========

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of the sonar processor. It takes
the 48 elements of the array as 16-bit complex samples at 62.5 kS/s on its west edge, forms 64 beams
by delay-and-sum, correlates every beam against the replicas of three Doppler hypotheses
(``DOPPLER_HYPS`` = 3) and sends one 40-bit detection record per beam and range cell out of its east
edge. A register port on the south edge loads the settings and tables and arms each ping. The core
runs at 80 MHz, which is exactly 1,280 cycles per sample period.

It comes as a flat sky130hd hard block with eight SRAM macros inside. These notes give what the chip
has to provide and what it gets back. They describe ``katsura_bf``, and the last section gives what
differs in the derivative ``katsura_bf_h4``, the same block at four hypotheses. The behaviour at the pins in full is in the interface
specification (KATSURA-BF interface), and the design in the specification (KATSURA-BF
specification).

.. list-table:: Outline
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - die, which is also the abstract's outline
     - 2,733.78 x 1,822.52 um (3:2, long east-west), origin at the south-west corner
   * - core
     - 2,713.54 x 1,800.64 um, 10.12 um in from the west and east edges, 10.88 um from the south
       edge and 11.00 um from the north edge
   * - signal pins
     - 181, on met2 at the north and south edges and on met3 at the west and east edges
   * - supply pins
     - ``VDD`` and ``VSS``, horizontal met5 straps across the whole width
   * - layers used inside
     - met1 to met4 for signals and clocks, met5 for the supply straps only
   * - logic cells
     - 58,278 (run signoff-w)

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - edge
     - pins
     - count
     - layer
     - place
   * - north
     - ``clk_core``
     - 1
     - met2
     - at the middle of the edge (x = 1,366.89 um)
   * - north
     - ``clk_scan``, ``rst_core_n``
     - 2
     - met2
     - 10 to 60 um east of ``clk_core``
   * - north
     - ``scan_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 20
     - met2
     - in order, 410 to 1,230 um from the west edge
   * - west
     - ``in_valid``, ``in_first``, ``in_data[31:0]``
     - 34
     - met3
     - in order, 638 to 1,185 um from the south edge
   * - east
     - ``det_ready``, ``det_valid``, ``det_record[39:0]``
     - 42
     - met3
     - in order, 638 to 1,185 um from the south edge
   * - south
     - ``cfg_rdata[31:0]``, ``cfg_error``, ``cfg_ack``, ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``,
       ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - 82
     - met2
     - in order, 957 to 1,777 um from the west edge

The spans are those within which the flow places each group. The abstract gives every pin's exact
place.

.. list-table:: Ports
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``, ``in_first``
     - in
     - 1, 1
     - clk_core
     - element valid, and element 0 of a sample (read only with ``in_valid``)
   * - ``in_data``
     - in
     - 32
     - clk_core
     - I in [31:16], Q in [15:0], two's complement
   * - ``det_valid``, ``det_record``
     - out
     - 1, 40
     - clk_core
     - detection record and its valid
   * - ``det_ready``
     - in
     - 1
     - clk_core
     - image-memory writer ready, which also runs the engine
   * - ``clk_cfg``
     - in
     - 1
     -
     - register port clock, 20 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - clk_cfg
     - request with its fields, held until ``cfg_ack``
   * - ``cfg_ack``, ``cfg_error``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - clk_cfg
     - one-cycle acknowledge with error flag and read data
   * - ``clk_scan``
     - in
     - 1
     -
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - clk_scan
     - chains 0 to 7 in the clk_core domain, chain 8 in the clk_cfg domain

Every input goes to a register. Every output except ``scan_out`` and ``cfg_ack`` comes straight from a
register. ``cfg_ack`` passes one gate with the acknowledge mask, which ``rst_core_n`` clears without a
clock edge. No path runs from an input to an output inside the block. The ``in_*`` capture registers, the ``det_*``
output registers and the ``det_ready`` register (``ready_q``) sit within 50 um of their pins.

Changes from release 1.5
========================

The chip sees one change in behaviour, a mend of release 1.5's RTL (KATSURA-BF specification, RTL
freeze):

* A request that the host raises just after a short core reset is performed once, and the host
  receives the reply of that performance. In release 1.5 the port could start such a request before
  it had seen the reset, and the core performed it, then the port abandoned it and started it again,
  so it was performed twice and an ARM that had armed a ping was acknowledged as refused. The core
  now waits after its reset until the port has seen the reset and cleared it.

A core reset still removes ``cfg_ack`` at the pin from its assertion until the third ``clk_cfg``
edge after its release, and new requests still wait three ``clk_cfg`` cycles after the synchronized
core reset has cleared. Outside a core reset the register port's timing is unchanged: at most 11
``clk_cfg`` cycles from a request to its ``cfg_ack``.

Nothing else changed at the pins. The outline, pins and their places, supplies and met5 straps, port
budgets, register map, floorplan and scan behaviour are those of release 1.5 at both levels. The
timing models are new views of a new build: at ``katsura_bf`` at ss the model's ``clk_core``
insertion is 2.891 to 3.303 ns (rise), ``det_ready`` needs -0.094 ns of setup and 1.931 ns of hold,
and ``cfg_ack`` leaves with 2.885 to 2.956 ns of clock-to-output at 10 fF (``cfg_rdata`` 2.069 to
2.548 ns), well inside the 29.6 ns budget. The chip's timing must read each level's new
models, and the budgets that they meet are unchanged.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - clock
     - period
     - source
     - inside the block
   * - ``clk_core``
     - 12.5 ns (80 MHz)
     - chip clock generator, locked to the 62.5 kS/s sample rate
     - one free-running region (AON) and three gated ones (G_IN, G_DS, G_MF), gates in one cluster
       40 um south of the pin
   * - ``clk_cfg``
     - 50 ns (20 MHz)
     - register port, asynchronous to ``clk_core``
     - register port only, with no latency target in functional operation
   * - ``clk_scan``
     - 40 ns (25 MHz)
     - tester, scan shift only
     - drives both roots while ``scan_mode`` is 1

The chip balances the neighbours' flops at 3.2 ns, and the block's port budgets assume that its own
registers see each ``clk_core`` edge at the same moment as theirs. The block's tree therefore takes
the whole 3.2 ns from its ``clk_core`` pin. The chip must bring the edge to that pin from the point
where it starts counting the 3.2 ns, which is the root of its tree, and its tree builder should treat
the pin as a sink whose insertion delay is the one in the block's timing model. In the models that
delay is 2.891 to 3.303 ns at ss, 1.596 to 1.845 ns at tt and 1.066 to 1.228 ns at ff (run signoff-w),
measured without a driving cell on the pin.

We planned every region at 3.2 ns. Each region's mean must land within 0.2 ns of that, and every
``clk_core`` sink, the SRAM clock pins included, within 2.9 to 3.5 ns at ss, which keeps the skew
within 0.6 ns. The latencies are the propagated arrival from the pin at ss (1.60 V, 100 C), with a
``sky130_fd_sc_hd__buf_2`` driving the pin and without derates.

.. list-table:: clk_core latency at ss, run signoff-w
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - region
     - plan (ns)
     - mean (ns)
     - earliest (ns)
     - latest (ns)
   * - AON
     - 3.20
     - 3.14
     - 3.01
     - 3.28
   * - G_IN
     - 3.20
     - 3.16
     - 2.99
     - 3.39
   * - G_DS
     - 3.20
     - 3.12
     - 2.98
     - 3.23
   * - G_MF
     - 3.20
     - 3.24
     - 3.07
     - 3.31
   * - all 6,000 sinks
     - 3.20
     - 3.16
     - 2.98
     - 3.39

The exact region means of run signoff-w are 3.120 to 3.244 ns, and the skew over all sinks is
0.409 ns. The gate cluster sees the edge at 0.382 ns against its 0.40 ns plan.

The block was closed against fixed external delays, so any difference between the block's mean
arrival and the neighbours' comes out of the chip's side. If the block's registers see the edge
0.1 ns later than the neighbours, the chip has 0.1 ns less for its part of every ``det_*`` output
path and must give every input 0.1 ns more minimum delay for hold. If they see it 0.1 ns earlier,
the ``in_*`` and ``det_ready`` input paths lose 0.1 ns and the neighbours' flops lose 0.1 ns of hold.
The east edge has the least room, so that is where a late block clock shows first.

``clk_cfg`` has no latency target. The register port's budgets count from the block's mean
``clk_cfg`` arrival, which is 1.107 to 1.125 ns at ss, 0.600 to 0.611 ns at tt and 0.398 to 0.405 ns
at ff in the models (run signoff-w). At a 50 ns period a host whose clock differs from that by a few nanoseconds uses
that much of its 20 ns share. ``clk_scan`` is not used in functional operation and can be held low.

Port budgets
============

Every budget counts from the block's mean clock arrival at its registers, with 375 ps setup and
50 ps hold uncertainty and 5% on-chip variation (10% on the SRAMs). The external delay is the chip's
share of the period, and the block's share is what is left after the setup uncertainty. For the
detection output that is 12.5 - 8.1 - 0.375 = 4.0 ns for clock-to-output, port buffer and wire.

.. list-table:: What the chip must hold, func mode
   :header-rows: 1
   :widths: 28 8 10 18 14 22

   * - ports
     - edge
     - clock
     - chip side, max and min
     - block side
     - drive or load at the pin
   * - ``in_valid``, ``in_first``, ``in_data``
     - west
     - clk_core
     - input delay 5.6 ns (45%), 0 ns
     - 6.5 ns
     - ``buf_2``
   * - ``det_ready``
     - east
     - clk_core
     - input delay 8.1 ns (65%), 0 ns
     - 4.0 ns
     - ``buf_2``
   * - ``det_valid``, ``det_record``
     - east
     - clk_core
     - output delay 8.1 ns (65%), 0 ns
     - 4.0 ns
     - 30 fF
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - south
     - clk_cfg
     - input delay 20 ns, 0 ns
     - 29.6 ns
     - ``buf_2``
   * - ``cfg_ack``, ``cfg_error``, ``cfg_rdata``
     - south
     - clk_cfg
     - output delay 20 ns, 0 ns
     - 29.6 ns
     - 10 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - clk_core
     - 6.25 ns, 0 ns
     - 5.9 ns
     - ``buf_2``, 10 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - north
     - clk_cfg
     - 25 ns, 0 ns
     - 24.6 ns
     - ``buf_2``, 10 fF
   * - ``rst_core_n``, ``rst_cfg_n``
     - north, south
     - none
     - asynchronous
     -
     - ``buf_2``
   * - ``clk_core``, ``clk_cfg``, ``clk_scan``, ``scan_mode``, ``scan_en``
     - north, south
     -
     -
     -
     - ``buf_2``

``buf_2`` is ``sky130_fd_sc_hd__buf_2``. The chip must drive each input no more weakly than a
``buf_2`` at the pin, and load each output with at most 10 fF, or 30 fF on ``det_valid`` and
``det_record``. The image-memory writer sits across the die, so the ``det_*`` nets need a repeater
close to the block, whose input and wire up to it stay within the 30 fF. The block's figures in the
models hold for this drive and load.

For hold the block assumes a minimum delay of 0 ns on the chip's side of every port. An input may
change right at the balanced edge, and the chip must meet the hold time of each flop that takes a
block output from the block's earliest clock-to-output in the fast model.

The scan chain ports carry no function in func mode, but they are driven by flops once the chains
are stitched, so they keep a budget of half the period of their domain. The chip can tie
``scan_in`` low in functional operation and leave ``scan_out`` open. Both resets are asynchronous
and are released through a synchronizer inside the block, so the chip needs no timing relation
between a reset and a clock. In scan shift every port gets 16 ns (40% of the ``clk_scan`` period) on
the tester's side and the block keeps 23.6 ns.

.. list-table:: Pin timing in the models
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports and figure
     - ss
     - tt
     - ff
   * - ``in_*`` setup, hold
     - -0.441, 1.959
     - -0.316, 1.168
     - -0.253, 0.764
   * - ``det_ready`` setup, hold
     - -0.094, 1.931
     - -0.271, 1.122
     - -0.243, 0.762
   * - ``det_valid``, ``det_record`` clock-to-output, earliest and latest
     - 4.034 to 4.635
     - 2.219 to 2.512
     - 1.474 to 1.658
   * - ``cfg_*`` inputs setup, hold
     - 2.754, 0.576
     - 1.335, 0.342
     - 0.773, 0.236
   * - ``cfg_*`` outputs clock-to-output, earliest and latest
     - 2.069 to 2.956
     - 1.088 to 1.538
     - 0.708 to 0.977

The figures are in ns and count from the clock pin, so they contain the block's insertion delay. A
``det_*`` clock-to-output of 7.2 ns at ss would use the whole 4.0 ns budget on top of a 3.2 ns tree,
and the latest in the block is 4.635 ns. A negative setup time means that the data may arrive after
the edge reaches the pin. The figures are read from the handed-off models of run signoff-w by ``scripts/model_figures.py``, with each clock-to-output taken
at the planned load (10 fF, 30 fF on ``det_*``), and ``make check-timing-model`` found the models
within 5 ps of full static timing on the routed block. Each figure is the largest setup or hold of
the group, or the range of its clock-to-output, over both edges of the data. ``cfg_ack`` gives the
latest ``cfg_*`` output, because it leaves through the acknowledge mask. No port arc passes through an SRAM macro, so
these figures do not rest on the macros' typical-only model. The models are written without the
SDC's driving cells and output loads, so the chip's own driver at ``clk_core`` and its own loads take
their place.

The image-memory writer
=======================

A record is transferred at a ``clk_core`` edge where ``det_valid`` and ``det_ready`` are both 1. The
pin ``det_ready`` goes straight to the load enable of the 41 output registers and to the FIFO's read
pointer, so at that edge the output registers take the next record, if there is one, and the FIFO
pops in the same cycle. While ``det_valid`` is 1 and ``det_ready`` is 0, ``det_record`` holds still.
``det_valid`` falls only after a transfer or when ``rst_core_n`` asserts, and every record is
transferred exactly once. With ``det_ready`` high the records of one range sample come 16 cycles
apart, and a long ping averages one record every 20 cycles.

``det_ready`` is also the engine's run signal. It is registered in ``ready_q`` at the port, and
``ready_q`` low stops the G_DS and G_MF clocks together, so the whole engine freezes and the input
stage keeps writing.

.. list-table:: Stop, det_ready falling just before edge 1
   :header-rows: 1
   :widths: 12 14 14 26 34

   * - edge
     - ``det_ready``
     - ``ready_q``
     - region enables
     - G_DS and G_MF
   * - 1
     - 0
     - becomes 0
     - 1
     - clocked
   * - 2
     - 0
     - 0
     - become 0
     - clocked
   * - 3
     - 0
     - 0
     - 0
     - gated, and every later edge

A restart runs the same way with the levels swapped, so the engine stops and restarts within 3 cycles
of ``det_ready``. On the routed netlist of run signoff-w the stop took 2 cycles and the restart 3
(``checks/stop_restart.py``). The three cycles are what the 4-entry output FIFO is sized for, so no
register can be added on this path inside the block. At a stop the block holds at most 2 records,
one on ``det_record`` and one inside. The chip must carry ``det_ready``, ``det_valid`` and
``det_record`` between the writer and the block without registers, because a transfer is decided by
both signals at the block's pins in one cycle.

The writer must therefore:

* raise ``det_ready`` without waiting for ``det_valid``, since no record can form while the engine's
  clock is stopped,
* keep ``det_ready`` high for at least 1,024 of every 1,280 consecutive cycles, apart from one stall
  within the budget below. Idle time is not banked, so a higher duty earlier in a ping does not make
  up for a lower one later, and
* keep a single stall within budget. From steady state the block absorbs one stall of up to 3,785
  cycles whatever its phase, and one that begins while the engine works on a sample, up to about
  4,040 cycles.

A lower duty or a longer stall lets the engine fall behind the input until an ``in_first`` finds 3
samples waiting. The ping is then aborted, STATUS.overrun is set, the records that the block already
holds are still delivered, and no further record of the ping is sent. A writer that holds
``det_ready`` low at the end of a ping keeps that ping active, and until it ends the host cannot arm
the next one.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and released synchronously,
each in its own domain. Either may be asserted alone at any time, in mid-traffic too, or both
together. No port accepts a transfer while the logic behind it is in reset. The release needs the
clock of its domain running, and the core leaves reset on the second ``clk_core`` edge after
``rst_core_n`` rises.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - while asserted
     - ``rst_core_n`` alone
     - ``rst_cfg_n`` alone
     - both
   * - ``in_*``
     - ignored
     - taken as usual
     - ignored
   * - ``det_*``
     - ``det_valid`` 0, the records held in the block are lost
     - as usual
     - as with ``rst_core_n``
   * - ``cfg_*``
     - no ``cfg_ack``. A request in flight, or made now, waits
     - ``cfg_ack`` and ``cfg_error`` 0. A request in flight is abandoned, and the core may still
       perform it once, exactly as requested
     - both effects
   * - registers, tables, ping
     - registers go to their reset values, every GEO and REP word becomes undefined, the ping ends
     - unchanged, a running ping goes on
     - as with ``rst_core_n``

After a core reset, CTRL, STATUS, PING_LEN, SCALE, D0, KAPPA and PULSE read 0 and every
apodization weight reads 0x8000. The delay lines, the beam history and the whole of the GEO and REP
tables are undefined, not only a word that was being written. The host must load the tables again
before it arms. Input samples are ignored until a ping is armed and its first ``in_first``
arrives, and ``det_valid`` stays 0 until the new ping sends a record. A request that was in flight
or made during the reset is performed once more after the release and acknowledged once with the
reply of that performance. It may also have been performed before the reset. A request raised in the first ``clk_cfg`` cycle after
the release waits until the release has passed the port's synchronizers and is then performed once.
An ARM that is in flight across a core reset is performed after the release and starts a ping on
undefined tables. The host must let that ping end, or reset the core again, before it can load the
tables.

After a cfg reset alone, processing has gone on throughout. A request raised in the first cycle
after the release is taken a few cycles later, once the port's reset synchronizer has let go and the
core has finished any abandoned handshake. It is performed once and never merged with the abandoned
one. If the abandoned request was an ARM, a repeat is refused with ``cfg_error`` when the first one
took effect and arms the ping otherwise, and the host can read CTRL to tell which.

After both resets, no request is pending and the block is as after power-up, with undefined tables.
Every accepted write is idempotent and no read has a side effect, so repeating an unacknowledged
request after any reset is safe.

The assertion reaches ``det_valid`` and ``cfg_ack`` without waiting for a clock edge, so the writer
and the host can see them fall at any point of a cycle. The chip should reset the writer together
with the core and the host's port together with the register port, so that neither samples a
falling output.

Scan
====

Every flop is a mux-D scan flop, stitched after placement into nine chains, each within one clock
domain so that no shift path crosses between the two trees. In run signoff-w the chains held 6,079
flops and the shift simulation through all of them on the routed netlist found no mismatch in 7,970
bits (``checks/scan_shift.py``).

.. list-table:: Chains, run signoff-w
   :header-rows: 1
   :widths: 20 30 50

   * - chain
     - domain
     - flops
   * - 0 to 7
     - clk_core
     - 748 each, 5,984 together
   * - 8
     - clk_cfg
     - 95

With ``scan_mode`` = 1 the root multiplexers of both domains take ``clk_scan`` and both resets go
straight from their pins to the flops. ``scan_en`` = 1 shifts every chain and holds every regional
clock gate open. Each chain ends on a flop with reset, so ``scan_out`` is known from reset on in
functional operation, and none ends on the first stage of a synchronizer. The four-state simulation
of run signoff-w found no control output unknown after reset in 879 sampled edges
(``checks/four_state.py``). In functional operation ``scan_mode`` and ``scan_en`` must be 0 and
``scan_mode`` must not change.

The root multiplexers are plain ``sky130_fd_sc_hd__mux2_2`` cells, so a change of ``scan_mode``
while a clock is high can send a runt pulse to every flop. We enter and leave test mode in this
order:

#. Stop ``clk_core``, ``clk_cfg`` and ``clk_scan`` low.
#. Hold ``rst_core_n`` and ``rst_cfg_n`` high, because in test mode a low reset clears the flops
   directly.
#. Set ``scan_mode`` to 1, then ``scan_en`` to 1.
#. Shift all nine chains together with ``clk_scan`` at 25 MHz, holding ``in_*``, ``det_ready`` and
   ``cfg_*`` steady. The longest chain fills in 748 cycles, about 29.9 us.
#. To leave, stop ``clk_scan`` low, set ``scan_en`` and then ``scan_mode`` to 0, start ``clk_core``
   and ``clk_cfg``, and reset both domains as after power-up.

The shift conditions of step 4 are those of the shift simulation. The entry and exit steps have not
been simulated. The block is timed in two modes, func and scan_shift, so a capture cycle
(``scan_en`` = 0 under ``scan_mode`` = 1) has no signed-off timing.

Power
=====

The block has one supply pair for its cells and its SRAM macros. Its pins ``VDD`` and ``VSS`` are
the met5 straps themselves, 3.2 um wide and running the whole width of the die from 0 to
2,733.78 um. Below them are met4 straps 1.6 um wide on a 27.14 um pitch and the met1 rails, and the
met5 straps cross every macro to reach its ``vccd1`` and ``vssd1``. The block has no other met5
shape, which ``make check-power-grid`` confirms on the power-grid and final databases.

.. list-table:: met5 straps, counted from the die's south edge to the strap centre
   :header-rows: 1
   :widths: 15 45 15 25

   * - net
     - centres
     - straps
     - width
   * - ``VDD``
     - 90, 180, ... 1,800 um (every multiple of 90 um)
     - 20
     - 3.2 um
   * - ``VSS``
     - 45, 135, ... 1,755 um (halfway between)
     - 20
     - 3.2 um

The chip grid reaches the block only on met5. Its straps, at the same heights and width, must join
every block strap at both its west and its east end, 80 feed points in all. The block's IR drop was
analysed with exactly these feeds. A strap fed from one end only drops four times as much in the
middle, since a uniformly loaded strap drops I R / 2 from one end against I R / 8 from both.

On the bench's workload at tt the block draws 106.66 mW (run signoff-w), about 59 mA at 1.80 V. With
5 mW taken for each SRAM macro, the static drop inside the block from those feed points is 8.01 mV,
0.44% of the supply, against its limit of 3% per rail (run signoff-w). The worst drop lies at the
SRAMs. In the channels between the core edge and the south and north macro rows, which are crossed
by a strap of each net, no cell drops more than 6.64 mV (0.37%, run signoff-w). Both figures are estimates, because
the macros' views are typical-only.

Drops in the chip grid and in the block add, so the limit is split between the two levels, and the
chip decides the split. The share it gives the block must cover the block's 0.44%, and what is left
is the chip grid's up to the strap ends. With a chip limit of 3% per rail, for example, the chip
grid may drop 2.55% up to the feed points. Keeping the block's full 3% in reserve would leave the
chip grid nothing.

Placement
=========

* Place the block unrotated and unmirrored (R0).
* Put its south edge on a line where the chip grid centres a ``VDD`` strap, that is on a multiple of
  90 um of the chip's met5 grid. The block's straps then continue the chip's.
* A north-south mirror or any rotation moves the straps off the chip grid. An east-west mirror keeps
  them, but it puts ``in_*`` on the east edge and ``det_*`` on the west, against the neighbours that
  the port budgets assume. Neither is supported.
* The front-end neighbour must sit next to the west edge, because the ``in_*`` budget leaves the chip
  5.6 ns. The image-memory writer may be across the die, within its 8.1 ns.
* Keep chip routing off the block. Its met1 to met4 are obstructed over the whole die, and its met5
  carries the straps.

The pins sit on the block's own tracks (met2 at 0.23 um plus multiples of 0.46 um, met3 at 0.34 um
plus multiples of 0.68 um, from the block's origin). A west edge on a multiple of 0.46 um keeps the
north and south pins on the chip's met2 tracks. The 90 um rule puts the west and east pins on the
chip's met3 tracks only where the south edge also falls on a multiple of 0.68 um, which happens every
1,530 um, so elsewhere the chip's router reaches them off its track grid.

Hand-off views
==============

``make handoff`` writes the views from the routed database of one run into ``build/LEVEL/handoff``.
The views of release 1.6 come from run signoff-w (``runs/signoff-w.rst``) and were written from its
build at commit ee3c557.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - view
     - contents
     - corners
   * - layout (GDS)
     - the routed block with its filler cells and SRAM macros
     - none
   * - abstract (LEF)
     - outline equal to the die, signal pins on their planned edges and layers with their antenna
       figures, ``VDD`` and ``VSS`` pins on the met5 straps, met1 to met4 obstructed over the whole die
     - none
   * - timing models (Liberty)
     - setup, hold and clock-to-output at every pin and the clock insertion delay, each corner written
       in an OpenROAD session of its own so that no model takes another corner's delays
     - ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C
   * - parasitics (SPEF)
     - the routed block, extracted with the rules of its corner
     - ss, tt, ff
   * - gate-level netlist
     - the routed block in Verilog, with its scan chains and clock tree
     - none
   * - constraints (SDC)
     - the sign-off constraints of func and scan_shift, without the input drivers and output loads
     - all
   * - trunk plan
     - regions, gate sites, tap points and planned latency, with each region's measured latency on
       the routed block (KATSURA-BF specification, Clock trunk plan)
     - ss
   * - manifest
     - every view above with its size, checksum, corner, source run and commit, written by its
       generator into ``runs/handoff_manifest.rst`` (``runs/handoff_manifest_katsura_bf_h4.rst`` for the
       derivative)
     -

The constraints count every port delay from the clock pin of a register near the block's mean
arrival, which is how the block's budgets were set. They describe the block alone, and the chip's own
constraints take the chip side of each budget from the table in `Port budgets`_.

The abstract also gives every signal pin the antenna figures of its net inside the block, in the
units and statements of the sky130 technology LEF. ``ANTENNAGATEAREA``, under ``ANTENNAMODEL
OXIDE1``, is the gate area of the cell and SRAM inputs on the net, and ``ANTENNADIFFAREA`` the
diffusion of the cell output that drives it and of any diode on it. The partial areas are the block's
own metal on the net, with the pin shape and the via pads, merged per layer:
``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALMETALSIDEAREA`` for li1 to met4, and
``ANTENNAPARTIALCUTAREA`` for mcon to via3. The side area is the outline of the metal times the
layer's thickness, because the technology states its metal rules as side-area ratios and its cut
rules as area ratios. Every input carries a gate area, and four of them (``in_first``,
``in_data[4]``, ``[5]`` and ``[8]``) also the diffusion of a diode. Every output carries its driver's
diffusion and no gate area. The largest gate area is 1.485 um2, on ``in_valid``, ``det_ready``,
``scan_en`` and ``scan_mode`` (run signoff-w).

The chip's antenna check adds its own wiring on each layer to the block's partial area of that
layer and divides the sum by the gate area. The diffusion area raises the allowed ratio along the
technology's PWL table. For example, ``in_data[0]`` has 0.126 um2 of gate and 4.104 um2 of met3 side
area in the block (run signoff-w). With no diffusion on the net the met3 limit is a side-area ratio
of 400, so the chip's met3 on that net can add up to 400 x 0.126 - 4.104 = 46.3 um2 of side area,
about 29 um of wire at the layer's 0.8 um thickness, before it needs a diode.

The sign-off command checks the block's layout and netlist. It does not compare a block's Liberty
with its layout, and a fault in an abstract shows there only in the chip's LVS. Two checks of the
project compare both views with the routed block.

``make check-timing-model`` runs full static timing on the routed block with the extracted
parasitics and the same constraints, and compares every port group's setup, hold and clock-to-output
with the model at each corner. It also compares the model's ``clk_core`` insertion delay with the
trunk as measured. A figure passes within 2 ps for setup, hold and insertion delay, since both sides are the same timer on the same parasitics and the model rounds to five decimals, and 5 ps for clock-to-output, since the model interpolates its table and lumps the load. The ss model's ``clk_core`` insertion must lie 0.04 to 0.14 ns below the trunk plan's measured earliest and latest sink, because the plan counts the ``buf_2`` that drives the pin in the measurement (about 0.09 ns at ss) and the model does not.
Its result on these views is a pass on all six models, with a largest difference of 0.6 ps at ss,
0.5 ps at tt and 0.4 ps at ff, and the ss model's ``clk_core`` insertion (2.891 to 3.303 ns) 0.087 to
0.089 ns below the measured trunk (run signoff-w).

``make check-abstract`` compares the abstract with the routed database. Every signal pin must have
the database's name, layer, edge and position, and antenna figures that equal those recomputed from
the database and the cell and macro LEFs to the six decimals that the abstract gives. A pin without
antenna figures fails. The supply pins must be met5 straps at the 90 um pitch, and the outline must
equal the die. Its result on these views is a pass: 181 signal pins with their antenna figures and
40 planned met5 straps, with no supply shape off the grid (run signoff-w). Each check also failed
once, as it must, on views changed on purpose (``make check-timing-model-selftest
check-abstract-selftest``).

In run signoff-w the layout had no DRC marker and was LVS clean, no net broke an antenna rule, no pin
was over a slew or capacitance limit, and the netlist passed the testbench at gate level, equivalence
with the RTL and the crossing check.

The derivative katsura_bf_h4
============================

``katsura_bf_h4`` is the same block at four Doppler hypotheses (``DOPPLER_HYPS`` = 4), the count that
the requirements plan. Its ports, clocks, modes, port budgets, register map, reset behaviour, scan
entry and exit, supply pins and placement rules are those of ``katsura_bf`` above. Records carry
hypotheses 0 to 3 in ``det_record[21:19]``, so ``det_record[21]`` is still always 0, ID reads
0x4B420004 and the REP2 range is refused as at three. Throughput is unchanged. Every figure in this
section is from run signoff-w, and the views were written at commit ee3c557
(``runs/handoff_manifest_katsura_bf_h4.rst``), except the pin places below, which were read in run
signoff-q and not again, since the pins and their places are unchanged. The abstract's cell, the GDS top cell and the Liberty
cell are all named ``katsura_bf_h4``, so both blocks can sit in one chip library.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - die and abstract outline
     - 2,733.78 x 1,822.52 um (4,982,369 um2)
     - 2,753.10 x 1,835.40 um (5,053,040 um2)
   * - core
     - 2,713.54 x 1,800.64 um, 11.00 um from the north edge
     - 2,732.86 x 1,811.52 um, 13.00 um from the north edge
   * - logic cells
     - 58,198
     - 61,647

Both cores sit 10.12 um in from the west and east edges and 10.88 um from the south edge. The
derivative is 19.32 um wider and 12.88 um taller, so a chip floorplan made for ``katsura_bf`` needs
that much more room.

The flow places each pin group within the same fraction of its edge at both levels, so the spans
grow with the die and every pin moves a few micrometres. The groups land near the middle of their
spans. The table gives where they landed, pin centres from the die's west or south edge, and the
abstract gives every pin's exact place.

.. list-table:: Pin groups as placed, run signoff-q (not read again in runs signoff-s, signoff-v and signoff-w)
   :header-rows: 1
   :widths: 34 10 28 28

   * - pins
     - edge
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - ``clk_core``
     - north
     - 1,366.89 um
     - 1,376.55 um
   * - ``clk_scan``, ``rst_core_n``
     - north
     - 1,377.01 to 1,377.93 um
     - 1,387.13 to 1,388.05 um
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 1,212.33 to 1,229.81 um
     - 1,220.61 to 1,238.09 um
   * - ``in_valid``, ``in_first``, ``in_data``
     - west
     - 866.66 to 911.54 um
     - 874.82 to 919.70 um
   * - ``det_ready``, ``det_valid``, ``det_record``
     - east
     - 910.18 to 965.94 um
     - 915.62 to 971.38 um
   * - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - south
     - 1,400.93 to 1,475.45 um
     - 1,407.37 to 1,481.89 um

The spans within which the flow may place each group are, at four, 413 to 1,239 um (north scan
pins), 642 to 1,193 um (west and east) and 964 to 1,790 um (south), against 410 to 1,230, 638 to
1,185 and 957 to 1,777 um at three.

Power
-----

The supply pins are the same 40 met5 straps at the same heights (``VDD`` every 90 um from the south
edge up to 1,800 um, ``VSS`` halfway between), now 2,753.10 um long, so the chip grid joins them at
the same 80 feed points. On the bench's workload at tt the derivative draws 109.97 mW, 3.3 mW more
than ``katsura_bf``, about 61 mA at 1.80 V. The static drop inside it from the feed points is
8.23 mV (0.46%), and no cell in the edge channels drops more than 6.92 mV (0.38%). Both figures are
estimates, as at three.

Clock and timing models
-----------------------

The trunk follows the same plan. G_MF has 2,049 sinks, against 1,663 at three, and the block has
6,386 ``clk_core`` sinks in all.

.. include:: trunk_latency_katsura_bf_h4.rst

The region means lie within 0.09 ns of the plan, and all 6,386 sinks lie within 2.930 to 3.392 ns, a
skew of 0.462 ns. In release 1.3, 47 G_DS sinks arrived above 3.5 ns (up to 3.626 ns), which kept the
derivative from sign-off. The port registers' skew is 0.152 ns at ss. The ``clk_core`` insertion
delay in the models is 2.832 to 3.297 ns at ss, 1.536 to 1.864 ns at tt and 1.015 to 1.235 ns at ff.
The ``clk_cfg`` arrival is 1.098 to 1.122 ns at ss, 0.599 to 0.614 ns at tt and 0.397 to 0.408 ns at
ff, within 0.01 ns of that at three at ss.

.. list-table:: Pin timing in the derivative's models, ns
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports and figure
     - ss
     - tt
     - ff
   * - ``in_*`` setup, hold
     - -0.422, 1.884
     - -0.320, 1.130
     - -0.253, 0.738
   * - ``det_ready`` setup, hold
     - -0.007, 2.046
     - -0.238, 1.185
     - -0.241, 0.803
   * - ``det_valid``, ``det_record`` clock-to-output, earliest and latest
     - 4.083 to 4.612
     - 2.262 to 2.509
     - 1.497 to 1.640
   * - ``cfg_*`` inputs setup, hold
     - 3.006, 0.052
     - 1.430, 0.130
     - 0.868, 0.122
   * - ``cfg_*`` outputs clock-to-output, earliest and latest
     - 2.071 to 2.670
     - 1.093 to 1.405
     - 0.711 to 0.899

The chip must not reuse ``katsura_bf``'s models for the derivative: at ss the register port's input
setup is 0.25 ns larger, its latest output 0.29 ns earlier, and the ``det_ready`` setup 0.09 ns
larger. ``make check-timing-model`` passed on all six models (largest difference 0.7 ps at ss,
0.5 ps at tt, 0.4 ps at ff, ss insertion 0.093 to 0.098 ns below the measured trunk), and
``make check-abstract`` passed with 181 signal pins and 40 straps.

Scan and antennas
-----------------

The nine chains hold 6,465 flops: chains 0 to 7 hold 796 or 797 each, and chain 8 the same 95
``clk_cfg`` flops. The longest chain fills in 797 cycles, about 31.9 us at 25 MHz. The shift
simulation found no mismatch in 8,466 bits. Two inputs carry diode diffusion in the abstract
(``in_data[8]`` and ``[10]``), and the largest gate area is 1.485 um2, on ``in_valid``,
``rst_core_n``, ``scan_en`` and ``scan_mode``. ``in_data[0]`` has 7.048 um2 of met3 side area, so the
chip's met3 can add about 43.4 um2 of side area on it, about 27 um of wire, before it needs a diode.

Open items
==========

Release 1.6 signs off both levels. Run signoff-w ended ``SIGNOFF PASS`` at ``katsura_bf`` and at
``katsura_bf_h4`` with the locked limits, and every own check passed at both. The items below stay
open without blocking the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - effect on the chip
   * - The SRAM macros have typical-only Liberty.
     - Every timing figure on an SRAM pin inside the block, the power and the IR drop are estimates.
       No port arc passes through a macro.
   * - Five hypotheses do not fit the 45% outline (run synth-trial).
     - ``katsura_bf`` carries three hypotheses and ``katsura_bf_h4`` four. A build with five would be
       a new block with new views.
   * - One mutant survives the testbench at both levels, an inverted range tag bit of sum lane 0
       (``u_lane0.sum_m_q[5]``). The bench's range tag probes found the premise of the
       specification's argument true in every run: each tag is held exactly five G_DS edges.
     - None expected at the pins.
   * - Clock nets carry antenna diodes (21 on 12 nets at ``katsura_bf``, 44 on 11 at the derivative,
       run signoff-w, our query).
     - None at the pins. The clock slew limit holds with them (141.45 and 133.40 ps at tt).
