========================================================
pinbuf-trial: buffers at the SRAM pins, before a full run
========================================================

Run signoff-a left 1,448 slew misses and 23 antenna nets, nearly all on the long nets into the SRAM
inputs. ``report_net`` on its routed database showed why:

::

   Net net7385   (u_hist0 din0[24])   Wire capacitance: 0.272   Number of loads: 78
    place7386/X output (sky130_fd_sc_hd__buf_4) (2255, 1002)
    u_hist0.u_macro/din0[24] input (sky130_sram_2kbyte_1rw1r_32x512_8) 0.007 (2256, 1749)
    ... 77 sky130_fd_sc_hd__diode_2 beside the pin

An SRAM input is a met4 pin with a gate area of 0.06 um2, so a 750 um run needs dozens of diodes, and
together they took the pin to 2.37 ns at ss. This trial put a buffer beside every SRAM input whose
driver is more than 50 um away and beside every read-data pin with a load that far (``flow/global_route.tcl``
at commit a8ff4d0), and ran global route, detailed route (8 threads), the four ECO steps and fill on
the clock tree database of run signoff-a. The stages ran from their scripts with the flow's settings,
outside make and in a scratch folder, and ``signoff run --only parasitics,slack,clocks,electrical,antenna``
checked the result.

::

   SRAM pin buffers: 398 at inputs, 145 at outputs
   After repair at global route: worst setup slack 0.063 ns (ss), TNS 0.000 ns, worst hold slack 0.114 ns (ff)
   route: 1585.88 s, 0 violations after the seventh iteration
   [INFO ANT-0002] Found 40 net violations.           (115 in run route-h3, 2 of them now at SRAM pins)

.. list-table:: Against run signoff-a
   :header-rows: 1

   * - figure
     - signoff-a
     - pinbuf-trial
   * - antenna nets
     - 23
     - 0
   * - pins over the slew limit at ss
     - 1,448 (worst 2.469 ns)
     - 351 (worst 1.631 ns, diode pins)
   * - pins over a capacitance limit at ss
     - 10
     - 1
   * - ``func`` setup / hold at ss / ff
     - +0.252 / +0.070 ns
     - +0.286 / +0.070 ns
   * - ``scan_shift`` hold at ff
     - -0.130 ns
     - +0.063 ns

The clock tree here was still that of run signoff-a, so clock slew at tt stayed over (151.17 ps on 52
pins), and the chains were the old ones. The scan stitch of commit a8ff4d0 was tried on its own on the
placed database: every chain then ends on a flop with reset, up to 686 um from its old tail, and the
four-state check on that netlist found no unknown control output (0 of 804 edges).

The remaining slew misses all sit on nets that end on the new input buffers. 160 nets carry 20 or more
diodes (up to 69). All but one are a single run from a placement buffer to an SRAM input buffer, and
the other is the ``scan_en`` net into the test enable of ``u_gate_in``. The
change went into the flow as it stood, and run signoff-b followed.
