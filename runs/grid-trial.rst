=============================================
grid-trial: edge channels that hold both nets
=============================================

Release 1.0 had two met5 supply stripes off the chip grid, ``VDD`` at y = 35.7 um under the south
macro row and ``VSS`` at y = 1,786.7 um over the north row. The south channel ran from the core edge
at 10.88 um to the keep-out at 63.44 um and the north one from 1,759.34 to 1,811.52 um, so only the
``VSS`` strap at 45 um crossed the first and only the ``VDD`` strap at 1,800 um the second. The met4
straps of the other net in each channel reached no met5 strap, and the grid generator drew a stripe
of that net into the channel.

The new met5 check (``flow/check_floorplan.py --grid-only``) was first run on a DEF written from the
power-grid database of the 1.0 build (commit 8de45ea). It failed and named both stripes, each as a
stripe and as a supply pin, in two pieces::

   met5: 40 stripes and 128 pin shapes checked against the 90 um chip grid
   FAIL met5 VDD pin at y = 35.70 um, x = 1447.74 to 2697.78 um, 3.20 um wide is off the chip grid, ...
   FAIL met5 VDD pin at y = 35.70 um, x = 796.38 to 1313.64 um, 3.20 um wide is off the chip grid, ...
   FAIL met5 VSS pin at y = 1786.70 um, x = 1600.21 to 2711.35 um, 3.20 um wide is off the chip grid, ...
   FAIL met5 VSS pin at y = 1786.70 um, x = 1434.17 to 1598.61 um, 3.20 um wide is off the chip grid, ...
   FAIL met5 VDD stripe at y = 35.70 um, x = 1447.74 to 2697.78 um, 3.20 um wide is off the chip grid, ...
   FAIL met5 VDD stripe at y = 35.70 um, x = 796.38 to 1313.64 um, 3.20 um wide is off the chip grid, ...
   FAIL met5 VSS stripe at y = 1786.70 um, x = 1600.21 to 2711.35 um, 3.20 um wide is off the chip grid, ...
   FAIL met5 VSS stripe at y = 1786.70 um, x = 1434.17 to 1598.61 um, 3.20 um wide is off the chip grid, ...
   power grid check failed

The floorplan now grows each edge channel until it holds a whole strap of each net. The south row
moved up from 73.44 to 103.36 um and the north row down from a top edge at 1,749.34 to one at
1,741.18 um. This trial ran the new floorplan through global route on the 1.0 netlist, at the pinned
four threads, and was stopped during the antenna repair at global route to free the cores for the
signing run.

Results
=======

The power grid now has no met5 shape off the grid::

   met5: 40 stripes and 120 pin shapes checked against the 90 um chip grid
   power grid check passed

.. list-table:: Against run signoff-e (same netlist)
   :header-rows: 1

   * - figure
     - signoff-e
     - grid-trial
   * - utilization at the floorplan, at global placement
     - 45.02%, 45.21%
     - 45.02%, 45.21%
   * - ``func`` setup at placement, ss, ideal clocks (TNS)
     - +0.217 ns (0)
     - -0.159 ns (-0.313 ns), four ``sum_i`` bits
   * - setup after the tree step's repair, ss
     - +0.081 ns
     - +0.081 ns
   * - global route: overflow, wire length
     - 0, 3,690,278 um
     - 0, 3,697,592 um
   * - setup before and after repair at global route, ss (TNS before)
     - -0.855 / +0.040 ns (-32.948 ns)
     - -1.357 / +0.022 ns (-46.046 ns)
   * - hold after repair at global route, ff
     - +0.100 ns
     - +0.112 ns

The band between the rows lost 44 um of height, and the placement's four misses on the beam
accumulator (``sum_i``) were gone after the tree step's repair. Global route ended with no overflow
and its repair within 18 ps of the 1.0 build. That was judged close enough to start the signing
run with this floorplan. Detailed routing, the ECO and sign-off were not run in this trial.
