===================================================
place-h3-d35: placement spread for detailed routing
===================================================

The first detailed route (run backend-h4-trial) left 14,498 met1 shorts after its first iteration.
The placed picture shows why: at a placement density of 0.5 the cells sit in dense islands between
the macros, although the standard cells cover only 16% of the core. Every pin of an island is reached
on met1 and met2, and the global router also sends most long wires over the islands on met1.

The same netlist (``DOPPLER_HYPS`` = 3, scan flops, ``scan_in`` with its input delays) was placed
twice, 4 threads each, with ``make place`` and ``PLACE_DENSITY`` 0.5 and 0.35. Clock trees were then
built on both with ``flow/cts.tcl`` and routed globally with the same layer adjustments.

.. list-table::
   :header-rows: 1

   * - density
     - utilization
     - func setup, ideal clocks
     - scan_shift setup
     - hold
     - cells after the tree: latest sink (ns)
     - global-route wire (um)
   * - 0.5
     - 45.18%
     - +0.352 ns
     - +15.079 ns
     - +0.305 ns
     - 3.529 (G_DS)
     - 3,325,351
   * - 0.35
     - 45.21%
     - +0.217 ns
     - +15.001 ns
     - +0.302 ns
     - 3.480 (G_DS)
     - 3,624,590

Both routed globally without overflow. The spread placement costs 0.135 ns of setup at placement
and 9% more wire, but the islands spread out over the free rows between the macros and the tree's
latest sink lies inside the window, so 0.35 is now the flow's setting. The worst setup endpoint is in both runs the output
FIFO's count on the ``det_ready`` load path (``u_fifo.count_q[2]``).

Placement took 1,202 s at 0.5 and 1,116 s at 0.35. Not checked here: detailed routing of the 0.5
placement, which was not run.
