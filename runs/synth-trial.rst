=====================================
synth-trial: choosing DOPPLER_HYPS
=====================================

The whole RTL was synthesized with ``flow/synth.tcl`` (Yosys, flat, delay-driven ABC at ss) at each
allowed hypothesis count. The flow's per-unit pass counts logic cells without buffers and ties
(``build/synth/units.rpt``).

.. list-table::
   :header-rows: 1

   * - DOPPLER_HYPS
     - sum of units
     - flat netlist
     - u_mf
     - u_peak
   * - 3
     - 58,617
     - 57,966
     - 10,721
     - 3,761
   * - 4
     - 62,182
     - 61,574
     - 14,141
     - 3,916
   * - 5
     - 65,839
     - 65,117
     - 17,456
     - 4,143

The other units do not depend on the count: u_input 8,472, u_delay 12,528, the sum lanes about
6,240 each, u_combine 1,631, u_fifo 924, u_seq 514, u_regs about 1,050, u_cfg 268.

All three are well above the planned 37,000, so we set ``DOPPLER_HYPS`` = 3, the nearest, and
corrected the planned size in the specification to about 58,600. The plan underestimated the delay
generator (three lanes of delay arithmetic, each with a 24x12 focus multiply and a 30x16 phase
multiply), the input stage (two 16x16 apodization multipliers and 768 weight bits) and the
matched-filter lanes (four 16x8 multipliers each).

At 5 the floorplan step stops with MPL-0041: ``u_geo`` overlaps ``u_rep2`` and ``u_dline2``. The
south row needs about 3,050 um of core against 2,865 um at 45%, so a fifth hypothesis would need a
larger outline. This was not pursued further.

The project's own gate-level checks then ran on the netlist at 3 hypotheses (``checks/``, typical
corner, no parasitics). These are estimates until the routed netlist is measured.

::

   idle power ratio 7.6% (idle 2.107 mW, full load 27.645 mW over two busy sample periods)
   worst stop 2 G_MF edges, worst restart on the 3rd edge (limit 3 each)
   four-state: unknown at 0 of 804 sampled edges
