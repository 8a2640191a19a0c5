=============================
KATSURA-BF integration notes
=============================

KATSURA-BF is a flat sky130hd hard block with eight SRAM macros, built with three Doppler
hypotheses (``DOPPLER_HYPS`` = 3). The die is 2,733.78 x 1,822.52 um (3:2, long east-west) and has
181 signal pins. Element data come in at the west edge, detection records leave at the east edge,
the register port is on the south edge and the clocks enter mid north. The pins and registers are
specified in ``doc/interface.rst`` and the design in ``doc/spec.rst``. These notes cover what the
chip must provide and what it gets back.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 13 12 40 35

   * - clock
     - frequency
     - source and relation
     - what the chip provides
   * - ``clk_core``
     - 80 MHz
     - chip clock generator, locked to the 62.5 kS/s sample rate (1,280 cycles per sample)
     - balanced arrival of 3.2 ns at the neighbours' flops
   * - ``clk_cfg``
     - 20 MHz
     - register port, asynchronous to ``clk_core``
     - no latency target
   * - ``clk_scan``
     - 25 MHz
     - scan shift only
     - used only with ``scan_mode`` = 1

Inside the block every ``clk_core`` sink, macro clock pins included, must land within 2.9 to
3.5 ns at ss from the pin, and each region's mean within 0.2 ns of the planned 3.2 ns. The trunk plan and its measured latencies come with the
hand-off views. The block's clock tree for ``clk_core`` starts at its pin, so the chip should treat
the pin as a sink of its own tree with the block's insertion delay from the timing model.

Resets
======

``rst_core_n`` and ``rst_cfg_n`` are active low, asserted asynchronously and released
synchronously inside the block, each in its own domain. The chip may assert either one alone at any
time, including in mid-traffic. After a core reset the host must load the geometry and replica
tables again before arming a ping, because their contents are undefined then. A cfg reset alone
leaves processing running. The exact outcomes are in the interface specification (Resets).

Port budgets
============

The top level balances our neighbours at 3.2 ns, and every port budget is measured from that
arrival. The external delay is the chip side's share of the 12.5 ns (or 50 ns) period. The block's
share is what is left after the 375 ps setup uncertainty, and it holds as long as the block's own
port registers are clocked at 3.2 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 10 16 16 30

   * - ports
     - edge
     - chip side
     - block side
     - block registers
   * - ``in_valid``, ``in_first``, ``in_data``
     - west
     - 5.6 ns input delay
     - 6.5 ns
     - capture registers within 50 um of the pins
   * - ``det_valid``, ``det_record``
     - east
     - 8.1 ns output delay
     - 4.0 ns
     - output registers within 50 um of the pins
   * - ``det_ready``
     - east
     - 8.1 ns input delay
     - 4.0 ns
     - ``ready_q`` and the output register load enable
   * - ``cfg_*``
     - south
     - 20 ns on ``clk_cfg``
     - 29.6 ns
     - register port

The constraints drive every input with ``sky130_fd_sc_hd__buf_2`` (clocks too) and load every
output with 10 fF, except the ``det_*`` outputs with 30 fF because the image-memory writer sits
across the die. If the chip's balanced arrival moves away from 3.2 ns, the difference comes straight
out of the east-edge budgets, which have the least room.

The image-memory writer
=======================

``det_valid`` and ``det_record`` follow valid/ready, but ``det_ready`` also runs the block's engine.
The writer must meet the ``det_ready`` contract in the interface specification (Detection output).
In short, it must not wait for ``det_valid`` before raising ``det_ready``, and it must keep
``det_ready`` high for most of every sample period. A writer that does not will see every ping overrun.

Power
=====

The block has one supply pair, ``vccd1`` and ``vssd1``, which also feeds the SRAM macros. Its
supply pins are horizontal met5 straps, 3.2 um wide on a 90 um pitch counted from the die's south
edge, so the block must be placed with its south edge on the chip's 90 um met5 grid. The chip
connects to the straps at their west and east ends. The block uses met1 to met4 for its signals and
blocks them over its whole area, and met5 carries power only.

Static IR drop inside the block is held to 3% per rail, measured from the met5 feed points with
5 mW in each SRAM. The chip grid's own drop up to those points adds to it and must come out of the
chip's share of the limit.

Scan
====

``scan_mode`` must be static. With ``scan_mode`` = 1 both clock roots take ``clk_scan`` and the
resets come straight from their pins. ``scan_en`` holds every regional clock gate open. There are
nine chains, 0 to 7 in the ``clk_core`` domain and 8 in the ``clk_cfg`` domain, with ``scan_in``
and ``scan_out`` on the west half of the north edge. In functional operation ``scan_mode`` and
``scan_en`` must be 0. Every flop is a mux-D scan flop from placement on. The flow stitches the
chains by placement after global placement, chains 0 to 7 with 741 or 742 flops and chain 8 with 95.
None ends on a synchronizer's first stage, and each ends on a flop with reset, so ``scan_out`` is
known from reset on. That last flop is the one with reset nearest to the chain's tail, up to about
0.7 mm away. The chain order is written to ``build/scan/chains.txt``.

Hand-off views
==============

``make handoff`` builds the views from the routed database, each timing corner in an OpenROAD
session of its own, so that the fast model does not take the slow corner's delays. They land in
``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``katsura_bf.gds``
     - full layout of the routed block, with fill cells
   * - ``katsura_bf.lef``
     - abstract: outline, pins, met5 supply straps, blockages on met1 to met4
   * - ``katsura_bf.ss.lib``, ``katsura_bf.ff.lib``
     - timing models at the pins, ss 1.60 V 100 C and ff 1.95 V -40 C, with the clock insertion delay
   * - ``katsura_bf.v``
     - the routed block's gate-level Verilog
   * - ``katsura_bf.ss.spef``, ``katsura_bf.ff.spef``
     - parasitics extracted with the max and min rules
   * - ``katsura_bf.func.sdc``, ``constraints/scan_shift.sdc``
     - constraints for the ``func`` and ``scan_shift`` modes
   * - ``doc/trunk_plan.rst``
     - regions, gate sites, tap points and planned latencies, with the measured latency of each
       region on the routed block

The timing models are written with the SDC's ``sky130_fd_sc_hd__buf_2`` driving cell on every input,
so the clock arrival inside them includes that cell. The block is not signed off yet: the misses of
run signoff-b are listed in ``signoff/pending``. Every figure on the SRAM pins rests on the macros'
typical-only model, so it is an estimate.
