=========================================================
signoff-p: fifth release candidate, from the routed block
=========================================================

``SIGNOFF_RECORD=1 make signoff`` in a clean clone of commit c2a788c, which repairs shift hold again
after the ECO's electrical step (run signoff-o). As in signoff-o, the build folder was a copy of the
previous candidate's, so the stages up to detailed routing kept their databases by the make's input
check, and the ECO (now ``clock shift_hold antenna electrical shift_hold antenna``), the final
database, the GDS, the signoff command and every own check ran again at both levels. It is a
candidate, not a clean run, and its record is the one that the release run compares.

Verdicts::

   SIGNOFF PASS katsura_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS katsura_bf_h4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The second shift-hold step at ``katsura_bf`` found the electrical step's miss on its own extraction
and repaired it::

   Routed, scan_shift: worst setup slack 16.022 ns (ss), TNS 0.000 ns, worst hold slack -0.032 ns (ff)
   After shift hold repair: worst setup slack 16.022 ns (ss), TNS 0.000 ns, worst hold slack 0.031 ns (ff)

At the derivative it changed nothing, and every figure there equals signoff-o's.

Every own check passed at ``katsura_bf``. At the derivative every own check passed but clock
latency: 47 of 6,382 sinks above 3.5 ns (up to 3.626 ns) and a skew of 0.660 ns, all on G_DS. This
is the miss of runs signoff-m and signoff-n, which three attempts left (``runs/eco-f.rst``); it
stands in ``signoff/pending``, so the derivative is not signed off.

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
     - +0.098 / +0.045 / +0.012
     - +0.240 / +0.117 / +0.031
   * - port skew (ns)
     - 0.312
     - 0.206
   * - clock latency (own check)
     - 0 of 5,996 outside 2.9 to 3.5 ns, skew 0.497 ns
     - 47 of 6,382 outside, skew 0.660 ns
   * - clock slew at tt
     - 134.97 ps
     - 126.84 ps
   * - IR drop
     - 0.445% (8.01 mV)
     - 0.457% (8.23 mV)
   * - idle ratio, stop / restart
     - 10.2%, 2 / 3
     - 9.9%, 2 / 3
   * - die area, logic cells, cell area
     - 4,982,368.73 um2, 58,177, 521,334 um2
     - 5,053,039.74 um2, 61,624, 557,030 um2
   * - DRC, LVS, antennas
     - 0, clean, pass
     - 0, clean, pass
   * - excepted endpoints
     - 2,328
     - 2,328
   * - clock-net diodes (``scripts/clock_diodes.tcl``)
     - 27 on 8 nets
     - 42 on 13 nets
   * - ``apod_index`` class, five worst (``scripts/register_port_paths.tcl``)
     - +2.541, +3.329, +3.358, +3.386, +3.415 ns
     - +1.792, +2.128, +2.715, +2.749, +2.770 ns

The slacks, skews, slew, IR drop, areas and counts are the signoff command's (its report.json). The
``apod_index`` class (all five paths end at ``u_regs.apod_capture_q``; release 1.2 had +0.056 ns at
``katsura_bf`` and +0.133 ns at the derivative, run signoff-i) and the diode counts are our queries
on the run's final databases and ss SPEF. Port skew is the largest of the modes. The machine
peaked at 20.25 of 47.20 GB, with only the ECO onward running (``build/memory.rst``).

Both levels' record rows in ``runs/signoff.csv`` are this run's. The count of endpoints under the
exceptions (2,328 at both) no longer includes antenna diodes (``runs/excepted-a.rst``); for
``katsura_bf`` it is recorded here for the first time since signoff-i's 2,356.

Not run: the clean release run of these inputs, the hand-off views and their checks.
