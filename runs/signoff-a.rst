=======================================
signoff-a: the first whole sign-off run
=======================================

``signoff run signoff/katsura_bf.toml -j 8 --record`` ran on the routed block of run route-h3 after the
antenna-only ECO (commit c42e2bd, ``DOPPLER_HYPS`` = 3), with the GDS streamed by ``make gds``. It took
about 55 minutes, 49 of them in the DRC deck. 25 checks passed, 4 failed:

::

   FAIL  electrical   slew/func/ss_100C_1v60: 1448 pins over; worst u_dline0.u_macro/din0[21] 2.469 ns (at most 1.5)
                      capacitance/func/ss_100C_1v60: 10 pins over; worst place5804/X 99.08 fF (at most 81.49)
                      capacitance/func/tt_025C_1v80: worst u_geo.u_macro/dout1[11] 34.29 fF (at most 27.56)
   FAIL  slack        hold/scan_shift/ss_100C_1v60: -0.21516 ns, cfg_addr[0] to req_addr[0]$_DFFE_PP_/D; 5 of 12462 endpoints
   FAIL  antenna      nets: 23 nets break an antenna rule: net7461 on met4 at u_dline0.u_macro/din0[30] (ratio 22238.53, at most 12519.80)
   FAIL  clocks       slew/func/tt_025C_1v80: 152.45 ps (at most 150), u_seq.rec_m_q[2]$_DFFE_PN0P_/CLK; 26 of 6028 pins over
   PASS  drc          3 of 3 items passed, 2929 s
   PASS  lvs          11 of 11 items passed, 1644 s
   PASS  ir           2 of 2 items passed (0.43% drop, 7.8 mV)

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss / tt / ff
     - +0.252 / +2.231 / +2.924 ns
   * - hold slack, func, ss / tt / ff
     - +0.344 / +0.154 / +0.070 ns
   * - setup slack, scan_shift, ss
     - +14.197 ns
   * - hold slack, scan_shift, ss / tt / ff
     - -0.215 / -0.136 / -0.130 ns
   * - power on the bench workload (tt, extracted)
     - 103.05 mW, 59.64 of it in the SRAMs (their Liberty power and the 5 mW each of the specification)
   * - static IR drop, feeds at the met5 strap ends
     - 0.43% (7.8 mV)
   * - routed wire
     - 2,671 mm (met1 863, met2 906, met3 663, met4 239)
   * - cells placed, cell area, utilization
     - 73,183, 493,859 um2, 46.2%
   * - DRC markers, router violations
     - 0, 0

**Diagnosis.** The slew misses are the antenna diodes: the ECO hung 2,192 diodes on the long nets into
the SRAM inputs (mostly ``u_dline0`` ``din0``), each a load on a net that was already long and weakly
driven, and 257 of the diode pins themselves are over 1.5 ns. The shift hold misses are the register
port's input pins into the ``clk_cfg`` request registers, which in scan shift see ``clk_scan`` through
the ``clk_cfg`` tree and its root delay. The clock slew miss is one AON leaf,
``clkbuf_leaf_6_clk_core_aon``, which drives 27 sinks. ``checks/clock_latency.tcl`` on the same
database found every region's mean 0.28 to 0.46 ns below the 3.2 ns plan (sinks 2.57 to 3.18 ns,
spread 0.615 ns): the tree was balanced on placement estimates of the clock wires, which came out
slower than the extracted routing.

**Fix that followed.** ``flow/eco.tcl`` grew three steps ahead of the antenna rounds, each in its own
session after an extraction of its own: delay cells in front of each region's tap buffer up to the
plan (bounded by a latest sink of 3.45 ns), slew, capacitance and hold repair in func, and hold repair
in scan shift, each followed by incremental routing. The long SRAM input nets are then buffered
before any diode goes in.
