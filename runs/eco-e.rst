=====================================================
eco-e: routed runs that the electrical repair leaves
=====================================================

Run signoff-m, with katsura_bf rerun from the ECO at a2819e8, ended with one pin over the slew limit
(wire7793/A, 1.817 ns at ss) and one SRAM read data pin over the macro's capacitance limit
(u_rep1.u_macro/dout1[5], 30.47 fF against 27.56 fF). Its electrical step had reported both (``Found 4 slew
violations``, ``Found 5 capacitance violations`` in the second repair) and changed nothing on them.

What the database shows (read with OpenROAD from signoff-m's ECO output and the signoff command's
parasitics):

- wire7793 (buf_6 at 1446.2, 296.5) is the only load of wire9104 (buf_8 at 1568.6, 516.8), 342 um apart. The
  routed net net9073 runs from x = 807.1 to 1570.7 um, about 3 mm round the mouths of the SRAMs south of the
  core, 0.450 pF and 3.5 kOhm in the ss extraction. The detour is already in the route step's database.
- u_rep1.rdata1[5] runs 160 um from the SRAM pin to its first buffer, 27.7 fF of wire before the pins.
- repair_design buffers a net along its estimated (Steiner) route, and on both nets that estimate is within
  the limits, so it reports them and leaves them.
- The scan-enable leaves' flops (SCE pins) kept 1.31 to 1.42 ns of slew through the step: the ECO read
  func.sdc, which holds the scan controls constant, and repair_design leaves constant nets alone.

Trial eco-e took signoff-m's final katsura_bf database, extracted it, and ran the electrical step of commit
de4f3c0's eco.tcl on it at 8 threads in a scratch folder (setup repair and detailed route included), twice:
first without and then with the scan controls free for the two repairs. Excerpts from the second:

::

   Routed, func: worst setup slack 0.026 ns (ss), TNS 0.000 ns, worst hold slack 0.034 ns (ff)
       final |     +0.0% |      13 |       2 |             5 |         0
   Slew at wire7793/A: a buf_8 halfway from wire9104
   Capacitance at u_rep1.u_macro/dout1[5]: a buf_4 at the pin
   Buffers on routed runs that repair left: 2

The violator report of the step (slew at 80% of the 1.5 ns limit, the macros' own capacitance limits) held
only those two pins in the second trial; in the first it also held 186 SCE pins and one scan-enable buffer
output (1.31 to 1.42 ns), which the repair with the scan controls free resized away (13 cells resized
against 8). After the detailed route of the first trial, read from its database:

::

   eco_routed_buf9921 buf_8   A: net9073 x 1446.0-1570.7 um   X: x 1446.9-1453.4 um
   eco_routed_buf9922 buf_4   A: SRAM pin to buffer, 17 um    X: u_rep1.rdata1[5] x 1632.8-1637.4 um

Both nets were routed direct. The second trial was stopped in its detailed route, and neither trial was
signed off: the figures of the flow with these steps come from the next candidate run.
