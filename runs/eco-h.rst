==========================================================
eco-h: faults that the ECO's detailed route cannot clear
==========================================================

Run signoff-r stopped in the ECO's clock step at both levels on DRT-1231 (``runs/signoff-r.rst``).
The step adds delay cells ahead of clock buffers (4 trunk and 20 leaf cells at ``katsura_bf``, 1 and
50 at the derivative), legalizes them with every other cell locked, and routes again the nets whose
pins changed (35 and 66, most of them clock branch nets, which get their comb guides back). Release
1.3's netlist went through the same step without a fault. The new netlist places the delay cells
differently, and the router then meets faults that it cannot clear in its worker windows.

We tried three things on copies of signoff-r's routed databases (scratch, 7 threads, not in the flow
until the last):

.. list-table::
   :header-rows: 1

   * - trial
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - routed past the DRT-1231 stop, the stopped net routed again whole
     - 24 faults after 64 iterations (a second stop on DRT-1231 on the way)
     - 55 faults after 64 iterations, the same 55 from iteration 1 on
   * - also the old guides given back to nets that kept their wires
     - no net's guides had changed, no effect
     - no net's guides had changed, 55 faults
   * - every signal net named in the faults routed again whole from its guides
     - 14 nets, 101, 23, 14 faults in iterations 0 to 2, then 0
     - 32 nets, 105, 4, 2 faults in iterations 0 to 2, then 0

The faults were shorts and spacing between the branch nets routed again and signal wires beside them
(``clkbuf_2_1_0_clk_core_aon_split7_out`` alone held 23 at the derivative), and the trunk nets' met1 at
the tap buffers. The router keeps every other net's wires and only rips up within its windows, so once
such a wire sat in a comb's only gap it stayed there. Routed again whole, the signal nets leave the gap.

Fix, in ``flow/eco.tcl`` (``route_repaired``, used by the clock step and the antenna rounds): after a
DRT-1231 stop the net of the named pin loses its wires, and after a route that ends with faults every
signal net in the fault report does, and the router runs again, at most three runs in all. A route that
ends clean is left as it was.

In run signoff-s (``make signoff`` of fc8c2ac) the clock step went through at both levels, but not as
the trial had: the third run, in the same session as the first two, ended with the same 24 and 55
faults::

   katsura_bf     Detailed route, run 1: stopped on DRT-1231, 1 nets routed again whole
                  Detailed route, run 2: 24 faults, 15 nets routed again whole
                  Detailed route, run 3: 24 faults left
   katsura_bf_h4  Detailed route, run 1: stopped on DRT-1231, 1 nets routed again whole
                  Detailed route, run 2: 55 faults, 34 nets routed again whole
                  Detailed route, run 3: 55 faults left

The next step (scan shift hold), whose router starts in a session of its own from the written database,
ended with 0 faults at both levels, and so did every later step. The trial above had also routed in a
fresh session. We take from this that the router, within one session, does not see the wires removed
after its run, and that what clears the faults is a later session; we did not check this further. The last ECO step routes only when antennas remain, and
its router is then the first of its session. The stop on DRT-1231 is what the proc mends in the flow as
it stands; the faults it leaves in the clock step are cleared by the step after it.
