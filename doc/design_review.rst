==========================
KATSURA-BF design review
==========================

The plan was reviewed three times against the requirements, by working concrete cases through it and
recomputing its budgets. The first review came before any design work and gave findings DR-1 to
DR-9. The second came later, once design work was under way, and gave cases R2-1 to R2-6. The third
took the derivative ``katsura_bf_h4`` after release 1.1 and gave DR-10 to DR-12. Every finding below
held for the plan as it then stood, and the fix is now part of the specification. Tests named here
are ``+test=`` runs of the testbench, with their cases in ``tests/cases/h3`` and ``tests/cases/h4``.
They are among the bench's twelve runs, which all pass in signoff's bench check at both levels
(run signoff-s, commit fc8c2ac).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - At range 0 with a coarse delay of 5 a lane reads a delay-line slot that no write has reached
       since reset, or that the last ping left, so ranges 0 to 10 and their records through the
       16 taps are wrong.
     - serious
     - A lane reads zero when m < coarse, as the matched filter does for taps before range 0.
     - ``dr1`` (first ping after reset, then a second ping with other data, coarse up to 11).
       The bench on the synthesized and the routed netlist from random starts passes (signoff
       gatesim, run signoff-a)
   * - DR-2
     - A stall aborts the ping while records and partial sums sit in the stopped regions, and an
       old record appears among the next ping's first records.
     - serious
     - Held records are still delivered. Arming clears the engine with the G_DS and G_MF gates
       open.
     - ``overrun`` (pings aborted at many stop points, each followed by a new arm and checked)
   * - DR-3
     - A core or cfg reset in mid-handshake sends ``cfg_ack`` while the core is in reset, or loses
       an acknowledge, or a request still lands after a cfg reset.
     - serious
     - A core-in-reset flag in clk_cfg blocks ``cfg_ack``. A request overlapping a core reset is
       performed after the release, possibly twice, and every write is idempotent.
     - ``reset_core``, ``reset_cfg`` (each reset alone at several phases, and an access in the
       first cycle after it)
   * - DR-4
     - A delay bank turned by 90 degrees has its met4 supply stripes parallel to the met5 straps,
       so one supply is left unconnected.
     - serious
     - The delay banks stand upright (N or FS) with 100 um channels between them.
     - floorplan check in CI (macro orientation), passing on the placed design of run
       place-h3-d35. Sign-off grid, macros and LVS pass on the routed block (run signoff-a)
   * - DR-5
     - With the FIFO popped on ``ready_q``, a record shown with ``det_ready`` high at two edges is
       taken twice.
     - minor
     - ``det_ready`` from the pin loads the output registers and the FIFO pointer, and
       ``ready_q`` only stops the clocks. The 4.0 ns budget covers the load enable.
     - port checker on every transfer with a random writer (``backpressure``). Setup at ss on
       ``det_ready`` on the routed block, met with the port budgets in, since the worst slack of
       any path is +0.252 ns at ss (run signoff-a)
   * - DR-6
     - The record valid frozen high by a stop is pushed into the always-on FIFO every cycle of the
       stall, which overflows after 4 cycles.
     - minor
     - Always-on logic takes a G_DS or G_MF signal only in a cycle where that region's registered
       enable is 1.
     - ``stop_phases`` (``det_ready`` falling at all 16 phases of the record spacing, for stops of
       1 to 20 cycles)
   * - DR-7
     - A geometry load giving tau = 13.2 samples gives coarse 13, beyond the lag and coarse rule.
     - minor
     - Coarse is saturated to 0..11 and a sticky STATUS.clip is set.
     - ``dr7`` (case ``dr7_clip``, delays below 0 and above 11)
   * - DR-8
     - Five hypotheses need a ninth macro, and the east rows have no room for it.
     - minor
     - ``u_rep2`` exists only at ``DOPPLER_HYPS`` = 5, in the south row of the east half, and the
       outline grows with it.
     - trial synthesis at 3, 4 and 5 (run synth-trial). At 5 the macro placer stops with
       MPL-0041 (``u_geo`` overlaps ``u_rep2`` and ``u_dline2``), because the south row needs
       about 3,050 um of a 2,865 um core, so the fix holds only with a re-derived outline and the
       finding stays open for 5. The chosen value, 3, has no ``u_rep2`` and its floorplan passes
       (run place-h3)
   * - DR-9
     - A 24-bit ripple carry takes 19 to 23 ns at ss, and the 32-bit final adds exceed the adder
       rule anyway.
     - minor
     - Two-stage multipliers (carry-save tree, then a prefix adder), each stage budgeted by logic
       depth against about 11 ns.
     - placed timing at ss with scan, gates, OCV and uncertainty, within 5% of the period. The
       worst setup slack is +0.643 ns at 3 (run place-h3). At 4 it was -0.029 ns (run place-h4),
       on a matched-filter accumulator whose final add was mapped to a ripple chain. Routed at 3,
       the worst setup slack is +0.252 ns at ss (run signoff-a)
   * - DR-10
     - Cases regenerated at four fail every case-driven run of ``katsura_bf``, and cases kept at three
       fail ``katsura_bf_h4``, because the bench loads one case folder and fails on a count that
       differs from the ID register. Both levels cannot pass at one commit.
     - serious
     - One case set per hypothesis count, both held to the model. The bench takes its top from the
       define ``KATSURA_TOP`` in each level's design description and the count from the ID register.
     - ``signoff run --only lock,design,bench,coverage,mutants`` at both levels in CI (run
       bench-levels: 99.45% of lines and 99.48% of branches, 29 of 30 and 20 of 20 mutants at
       each). ``make model-check-selftest`` shows the case check failing on the set for three filed
       as the set for four. ``ties`` covers the lowest-index rule at four
   * - DR-11
     - The only runs at four predate the released flow, and their worst path came from merged
       restart flops and a mapped final add. A plan that froze synthesis for ``katsura_bf`` would
       bar the fix.
     - serious
     - A trial at four on the released flow through global route comes first, and its causes are
       fixed in the RTL or in synthesis at both levels.
     - run trial-h4: -0.008 ns placed at ss, 0 overflow and +0.039 ns at global route. Synthesis
       now keeps each lane's restart flops (commit 657f842) and the scan stitch mends a chain with
       no flop with reset (commit 1393dd0)
   * - DR-12
     - A release from separate runs per level, or from a showing that ``katsura_bf``'s stage inputs
       did not change, is not one clean sign-off, and the own checks name ``katsura_bf`` alone.
     - serious
     - One ``make signoff`` builds both levels side by side and signs both. Every own check takes
       the level.
     - run signoff-g, ``make signoff`` of both levels from a clean checkout, with every own check at
       each. Each own check's selftest failed on its bad input at the derivative (run signoff-g,
       and before it on the synthesized derivative)
   * - R2-1
     - A writer that waits for ``det_valid`` before raising ``det_ready`` stops the engine for
       good, and every ping overruns. A writer with ready one cycle in 20 fails as well.
     - serious
     - The port contract now states that ``det_ready`` must not wait for ``det_valid`` and must be
       high at least 1,024 cycles in 1,280 on average.
     - writer check in every run that expects no overrun, and ``backpressure``
   * - R2-2
     - After an overrun, the arm that opens the gates for the clear lets the FIFO take a record
       valid (or a sample done) frozen at the abort, so the next ping starts with an old record.
     - serious
     - FIFO pushes and sample-done are blocked from the abort until the cycle after the gated
       clear edge, whatever the registered enables say.
     - ``overrun`` (stops at every phase of the record spacing and around the end of a sample,
       each followed by a new arm)
   * - R2-3
     - A cfg reset clears the held request fields while the core samples them, so the abandoned
       write lands with a mix of old and cleared bits.
     - serious
     - The request fields are held in clk_cfg registers without reset that load only when a new
       request starts, in idle with the synchronized acknowledge at 0.
     - ``reset_cfg`` (the abandoned write lands once or not at all, and nothing else changes),
       and the sign-off clock-domain crossing check. Zero-delay simulation clears every field bit
       at once, so the mixed-bit case itself is not reproduced and the fix rests on the structure
       (no reset on the held fields)
   * - R2-4
     - A core reset during a table write can corrupt another table word, which the host believes
       intact.
     - serious
     - The tables, delay lines and beam history are undefined after any core reset, and the host
       loads the tables again before arming.
     - ``reset_core`` (tables reloaded with other data after the reset, ping checked against the
       model)
   * - R2-5
     - The core-in-reset flag changes between two clk_cfg flops, so ``cfg_ack`` is given while the
       port keeps the request for a repeat, and the repeat's acknowledge is taken for the next
       request.
     - serious
     - The flag passes two clk_cfg flops before any logic uses it, and one registered decision
       drives both ``cfg_ack`` and the port state. A reset too recent for that decision is met by a
       reset synchronizer of its own, which removes ``cfg_ack`` at the pin, and the host's request
       is then started again.
     - ``reset_core`` (core resets at phases across the handshake). Zero-delay simulation gives
       every flop the same flag value, so the split decision itself is not reproduced and the fix
       rests on the structure (the flag's two extra flops and the single decision register)
   * - R2-6
     - An arm repeated after a cfg reset removed its acknowledge either restarts the running ping
       or does nothing, depending on which rule is read.
     - serious
     - Every write except to STATUS is refused during a ping, ARM included, and changes nothing.
     - ``reset_cfg`` (an arm whose acknowledge is lost, repeated later in the ping),
       and ``registers`` (writes during a ping and its drain)

The first review also recomputed these and found them sound: 1,280 cycles per sample, 1,024 busy
cycles and 20 cycles per record, one access per port per cycle on every memory, the address layouts
and the 40-bit record, the lag and coarse rule, the 3-cycle stop and restart, the port budgets
(4.0, 6.5, 29.6 and 9.9 ns), the SRAM half-cycle read, the macro area of 1.713 mm2 and the
2,680 x 1,790 um core, and the pin counts per edge. The core was derived again from the synthesized
netlist and is 2,713.54 x 1,800.64 um (run place-h3). The idle power, estimated at about 11% of
full load, came out at 7.6% on the synthesized netlist of run synth-trial without parasitics, which
stays an estimate until the routed netlist is measured. The IR drop, estimated under 1%, is 0.43%
with the feeds at the ends of the met5 straps (run signoff-a).
