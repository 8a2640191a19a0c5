=========================================================
signoff-o: fourth release candidate, from the routed block
=========================================================

``SIGNOFF_RECORD=1 make signoff`` in a clean clone of commit dc6f973, whose only change to the flow
since run signoff-n is the antenna step's guide restore (5c62dce, run eco-g). The build folder was a
copy of signoff-n's, so every stage up to detailed routing kept its database by the make's input
check (same contents), and the ECO, the final database, the GDS, the signoff command and every own
check ran again at both levels. It is a candidate, not a clean run.

Both levels came through the ECO. The first antenna round gave 63 nets at ``katsura_bf`` and 76 at
the derivative their guides back (41 and 46 diodes joined by new guides), and each routed clean in
one round, where signoff-n had stopped on DRT-1231 at ``katsura_bf`` and needed three rounds at the
derivative.

Verdicts::

   SIGNOFF PASS katsura_bf_h4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL katsura_bf (not signed off): 28 passed; failed: slack; ...
     fail hold/scan_shift/ff_n40C_1v95: -0.031635 ns (at least 0), cfg_addr[0] to req_addr[0]$_DFFE_PP_/D;
     5 of 12556 endpoints miss, by 0.06789 ns in all

The derivative's signoff command wrote its record rows (20 figures). Its own checks all passed but
clock latency, as in signoff-n: 47 of 6,382 sinks above 3.5 ns (up to 3.626 ns) and a skew of
0.660 ns, all on G_DS (2,661 sinks from 3.141 to 3.626 ns, mean 3.291 ns).

Shift hold at ``katsura_bf``
----------------------------

After the ECO's shift-hold step the register port's inputs had +0.03 ns of shift hold at ff on the
ECO's extraction, and the signoff command found -0.032 ns on the final block. Between the two, the
electrical step's repair had upsized ``_054730_``, the gate behind ``cfg_addr[0]``'s input buffer,
from ``nor2_1`` to ``nor2_2`` for slew (our comparison of the two databases; 300 cells were
resized in that step). The electrical step times only func, so nothing saw the shorter shift path::

   cfg_addr[0] (in)          1.257
   input5990/X  buf_4        1.319
   _054730_/Y   nor2_2       1.360
   _054731_/Y   a21oi_1      1.408   req_addr[0]/D
   clock at req_addr[0]      1.430 through the clk_cfg mux, + 0.050 uncertainty - 0.040 hold
   slack                    -0.032

Commit c2a788c runs the shift-hold step a second time after the electrical step, ahead of the last
antenna pass (``ECO_STEPS = clock shift_hold antenna electrical shift_hold antenna``). Run signoff-p
is the candidate with it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - func setup ss / tt / ff (ns)
     - +0.094 / +2.070 / +2.797
     - +0.086 / +2.190 / +2.875
   * - func hold ss / tt / ff (ns)
     - +0.324 / +0.084 / +0.030
     - +0.434 / +0.163 / +0.074
   * - scan_shift setup ss / tt / ff (ns)
     - +16.021 / +17.535 / +18.162
     - +16.562 / +17.847 / +18.361
   * - scan_shift hold ss / tt / ff (ns)
     - +0.003 / +0.004 / **-0.032**
     - +0.240 / +0.117 / +0.031
   * - clock latency (own check)
     - pass: 0 of 5,996 outside, skew 0.498 ns
     - fail: 47 of 6,382 outside, skew 0.660 ns
   * - idle ratio, stop / restart
     - 10.2%, 2 / 3
     - 9.9%, 2 / 3
   * - IR drop, DRC, clock slew at tt
     - 0.445%, 0, 134.97 ps
     - 0.457%, 0, 126.84 ps
   * - clock-net diodes (``scripts/clock_diodes.tcl``)
     - 27 on 8 nets
     - 42 on 13 nets
   * - ``apod_index`` class, worst (``scripts/register_port_paths.tcl``)
     - +2.541 ns
     - +1.792 ns

The slacks are the signoff command's figures. The ``apod_index`` figures and the diode counts are
our queries on the run's final databases and ss SPEF. The machine peaked at 22.37 of 47.20 GB, with
only the ECO onward running (``build/memory.rst``; not added to the memory record).
