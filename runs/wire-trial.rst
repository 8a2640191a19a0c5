==========================================================
wire-trial: why the nets in front of the SRAMs were long
==========================================================

Run signoff-b left 244 pins over the 1.5 ns slew limit at ss, all on nets that carried up to 69
antenna diodes in front of the ``buf_2`` beside an SRAM pin. This trial looked for the cause at
global route, where the diodes are put in. It started from the placed database of a clean build of
commit f5b0d34 (the flow of signoff-b with the ECO changes of run eco-d) and ran global route, or
placement through global route, in three variants. ``flow/net_report.tcl`` gave the figures after
the antenna repair of global route, with the diodes' load on global-route parasitics at ss.

The first variant only swapped the SRAM input buffer for a ``buf_8``. The diodes left the nets into
the macros, but 209 pins still broke the slew limit. A list of the nets with more than four diodes
showed why: almost all were two-pin nets of 0.5 to 1.8 mm from a repair buffer (``place*``,
``wire*``) or a scan input buffer to a single gate, a flop's D or SCD pin, a ``mux2_1`` or a clock
gate's enable. Repair had buffered them only for slew and load without diodes, and the stitched scan
inputs were never repaired for length at all.

::

   55 1840 scan_chain_in8 scan_input8:buf_4 sdfstp_1 1
   55 1203 net8862 load_slew8864:buf_16 sdlclkp_4 1
   42  718 net7572 place7573:buf_6 mux2_1 1
   40 1108 net7605 place7606:buf_6 buf_4 1
   (diodes, length in um, net, driver, load cell, loads)

The second variant added ``-max_wire_length 400`` to the repair at placement (1,655 buffers in 979
nets). The third added it to every later repair too: scan stitch (388 buffers), the tree step (224)
and global route (492). The length is derived in the specification from the slew limit.

.. list-table:: After the antenna repair of global route
   :header-rows: 1

   * - figure
     - ``buf_8`` at the pins
     - and 400 um at placement
     - and 400 um at every repair
   * - longest net into a macro
     - 1,136 um
     - 672 um
     - 626 um (``table_wdata``, three macros)
   * - nets with diodes, with more than four
     - 637, 233
     - 550, 107
     - 533, 92
   * - most diodes on one net
     - 55
     - 55
     - 16
   * - slew and capacitance misses at ss
     - 209, 6
     - 57, 1
     - 10, 1
   * - setup slack at ss, hold at ff
     - +0.102, +0.103 ns
     - +0.072, +0.100 ns
     - +0.040, +0.100 ns
   * - cell area without taps and fill
     - 485,791 um2
     - 493,432 um2
     - 506,232 um2
   * - diodes
     - 4,074
     - 1,859
     - 1,349

The third variant went into the flow (``MAX_WIRE_LENGTH`` = 400). Its cost is 2.5% of the cell area
at this stage and 0.06 ns of setup slack after the repair at global route. The remaining ten slew
misses are left to the electrical repair after the antenna rounds in the ECO. Nothing was routed in
this trial, and no figure here is from extracted parasitics or the signoff command.
