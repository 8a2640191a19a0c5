==============================================
place-h3: placed timing at the chosen size
==============================================

The same flow at ``DOPPLER_HYPS`` = 3 (``make place BUILD_DIR=build/h3 DOPPLER_HYPS=3``), 4 threads.

::

   Utilization 45.02% (cells 435471, taps 51063, macros 1713352 um2 in 4886109 um2)
   die 2733.78 x 1822.52 um, core 2713.54 x 1800.64 um, utilization 44.87%
   floorplan check passed
   func at ss: worst setup slack 0.643 ns, TNS 0.000 ns, worst hold slack 0.309 ns (clocks ideal)
   scan_shift at ss: worst setup slack 15.291 ns, TNS 0.000 ns, worst hold slack 0.309 ns (clocks ideal)
   u_fifo.count_q[2]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)   11.44   10.80    0.64 (MET)

The first line is from the floorplan step, the next two from ``flow/check_floorplan.py`` on the placed
DEF (which leaves out the buffers that repair added). With one matched-filter lane fewer the
accumulator path of place-h4 is no longer the worst; the worst endpoint is now the output FIFO's
count on the ``det_ready`` load path. Stage times: synthesis 279 s, floorplan 51 s, power grid 21 s,
placement 1,214 s.

Not checked in this run: clock tree, routing, parasitics, hold at ff.
