==================================
place-h4: first placed timing at 4
==================================

The first full run of the flow through global placement, at ``DOPPLER_HYPS`` = 4, with scan flops
replaced before placement, the clock gates, 5% derates (10% on the SRAMs), 375 ps setup uncertainty
and every port budget in.

::

   func at ss: worst setup slack -0.029 ns, TNS -0.053 ns, worst hold slack 0.304 ns (clocks ideal)
   scan_shift at ss: worst setup slack 15.245 ns, TNS 0.000 ns, worst hold slack 0.304 ns (clocks ideal)
   u_mf.u_lane0.y_i[28]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   11.64   11.66   -0.03 (VIOLATED)

The worst path is a matched-filter accumulator. Its final add was mapped as a ripple of a21oi and
inverter cells rather than a prefix adder, and flat synthesis had merged the restart flops of all
lanes, so one flop in lane 3 drives lane 0. At -0.029 ns the run is well within the 5% target
(-0.625 ns), so nothing was changed for it. The die was 2,753.10 x 1,835.40 um and utilization 45.01%
at the floorplan. Placement took 1,384 s at 4 threads. ``signoff run --early`` on this database passes lock,
constrained, exceptions, sdc and the tap rule.
