=====================================================
eco-g: the antenna step's guides at katsura_bf
=====================================================

In run signoff-n the ECO's first antenna step at ``katsura_bf`` stopped on DRT-1231 three times, on the
reset pin of ``u_delay.fetch_q[3]``, a net that no diode had touched. Scratch trials on signoff-n's
database after the hold step showed that the stop was only the end of a deeper fault: rerouted without
that net's wires, the router kept exactly 119 violations from its fifth to its sixty-fourth iteration.

The cause is the global router. ``repair_antennas`` gave 101 diodes to 19 nets and then routed every net
that it touched again, 63 of them, and wrote their new global routes over the guides that the detailed
wires had followed. Our query on the two databases, near the ``xor2_1`` at (593.9, 1188.6) um that
``net5096`` drives::

   after the hold step    met3 565.8-600.3, met2/met1/li1 593.4-600.3     53 guides on the net
   after antenna repair   met1 565.8-600.3, li1 593.4-600.3               36 guides on the net

The router then routed such nets down on met1 where their wires had been on met3, against wires that
it could not move. The 119 faults were met1 and met2 shorts and spacing on these nets, up to 300 um from
any diode (``net5096`` alone held 20, at the far end from its diode), and one of them lay in the worker
that tore up ``fetch_q[3]``'s reset net.

The fix, in ``flow/eco.tcl``: before each round of antenna repair every net's guides are saved, and
after it each net whose guides changed gets them back. A diode that the old li1 and met1 guides miss is
joined to the nearest of them by a li1 and a met1 guide over both. The guides keep their congestion,
jumper and terminal flags, since ``dbGuide_create`` takes the congestion flag as its last argument
(a first try that passed the jumper flag there marked two guides congested, and the router stopped with
DRT-0352).

The ECO's antenna step of the fixed script, on the same database (scratch, 7 threads):

.. list-table::
   :header-rows: 1

   * - antenna step
     - nets given back their guides
     - violations after iteration 0, 1, 2
     - end
     - antennas after round 1
   * - signoff-n (``flow/eco.tcl`` of de4f3c0)
     - none
     - 576, 125, stop
     - DRT-1231
     - not reached
   * - signoff-n, rerouted without ``net4906``'s wires (0e77bc0, taken back)
     - none
     - 697, 244, 226
     - 119 violations at iteration 64
     - not reached
   * - eco-g
     - 63 (41 diodes joined by new guides)
     - 291, 21, 15
     - 0 violations at iteration 5
     - 0 nets

Not checked in this trial: the electrical step and sign-off after it, and the derivative, whose antenna
step routed clean in signoff-n without the fix. Both come with the next candidate run.
