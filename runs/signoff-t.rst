=========================================================================
signoff-t: the mended register port, global route overflow in its channel
=========================================================================

``SIGNOFF_RECORD=1 make signoff`` of commit ae7f6c2 (the register port mend) in a clean clone with an
empty build, on 2026-12-24. Both levels stopped at global route with GRT-0116, so the run wrote no
record and no sign-off ran.

Global route
============

.. list-table::
   :header-rows: 1

   * - figure
     - ``katsura_bf``
     - ``katsura_bf_h4``
   * - overflowing gcells
     - 154
     - 153

At ``katsura_bf`` the routing usage was 26.9% against 23.5% in run signoff-r, the global route's
wirelength 4.28 m against 3.79 m, and the placement's HPWL 2.6% longer. Every overflowing gcell lay in
the channel between ``u_geo.u_macro`` (x 810 to 1290 um) and ``u_rep1.u_macro`` (x 1460 to 1940 um),
from x 1240 to 1500 um and below y = 500 um, which is the top of both macros; many read capacity 0
and usage 1 at the macros' edges. The register port's ``cfg_*`` pins lie on the south edge in front
of that channel.

Cause, from the placed database: the channel held 331 cells of ``u_input``, most of them the
apodization weight registers, and 27.6k um2 of standard cells, against almost no ``u_input`` cell and
13.9k um2 in run signoff-r, where the weights lay at x 500 to 1250 um and y 500 to 750 um. The
derivative of run signoff-r already had 295 ``u_input`` cells (26k um2) there and routed with no
overflow, so the channel was close to its limit before this change. The RTL change is confined to the
register port; the placer's result moved with the netlist.

What was tried next
===================

Trials on ``katsura_bf`` from this run's synthesis, floorplan and power grid, each to global placement
or global route:

* A placement blockage over the channel with a maximum density of 20%, then 30%: the placer diverged
  (GPL-0305) both times.
* ``global_placement -routability_driven`` beside ``-timing_driven``, and an exclusive fence over the
  channel holding the register port's 168 named cells: both were still in global routing's extra
  iterations (42 and 49 of 50) when the machine that ran them was replaced, and their results were
  not read.
* In the next session, ``make signoff`` with a soft blockage over the channel (commits 9e21d1b and
  90ec990): from the core's south edge the placer diverged (GPL-0304) at both levels, and from the
  macros' south edge, clear of every fence, it diverged again (GPL-0305) at both levels. In both, the
  log gave each SRAM capture fence a target density of -0.01 (GPL-0302), the fence of ``u_rep0``
  too, which lies nowhere near the channel: the placer takes a blockage's area from each fence's
  free area, whether or not they overlap.

signoff-u: the channel cleared after placement
==============================================

``SIGNOFF_RECORD=1 make signoff`` of commit d84b5d2 in the same clone, reusing this run's synthesis,
floorplan and power grid. After global placement ``flow/global_place.tcl`` moved every cell in the
channel that was not named as the register port's (``u_cfg``, ``u_regs``), fenced or fixed into a
band north of the macros three times as wide as the channel, keeping its order, and the legalizer
placed it: 1,982 cells of 16,780 um2 at ``katsura_bf`` and 2,233 of 18,072 um2 at the derivative.
Global route failed far worse at ``katsura_bf``: 11,724 overflow (4,410 on met1, 3,904 on met2,
1,778 on met3, 1,632 on met4), usage 33.4% and a wirelength of 5.26 m, after 50 extra iterations
and 50 more with the ``clk_cfg`` root's non-default rule dropped. The overflow covered the whole
south row, x 800 to 2000 um and y 0 to 600 um, over the macros too. Our density query of the
clock tree's database put 49% to 85% of standard-cell area in the band's 100 um bins against 26% to
35% around it, and the channel itself at 3% to 16%. Cause: flat synthesis names most combinational
cells by number (``_063631_``), so the move took the register port's own logic out of the channel
and away from its registers, which stayed, and the nets between them crossed the channel. This
way of clearing the channel was dropped.

Trials after signoff-u
======================

From signoff-u's synthesis, floorplan and power grid, with the global placement script of ae7f6c2,
to global route (``make global-route``, 4 threads):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - trial-r, both levels
     - ``set_global_routing_region_adjustment`` of 0.2 on met1 and met2 over the channel
     - failed: 3,860 overflow at ``katsura_bf``, 3,438 at the derivative, all over ``u_geo``,
       ``u_rep1`` and the channel; the report gave met1 4,097,132 of resource against 364,700 with
       the layer adjustments alone, so the region setting did not act as meant, and the trial tells
       nothing of the channel
   * - trial-a, ``katsura_bf``
     - ``global_placement -timing_driven -routability_driven``
     - 50 extra iterations left overflow, and a second round with a clock net's non-default rule
       dropped was stopped at its 30th when trial-w had passed; its overflow was not read
   * - trial-w, ``katsura_bf``
     - ``u_geo`` a macro channel (60 um) east of the bank column instead of midway, which widens the
       channel in front of the cfg pins from 170 to 280 um
     - no overflow (usage 23.75%: met1 32.73%, met2 27.90%, met3 20.55%, met4 13.07%); setup -1.416
       ns at ss after global route and -0.006 ns after repair at global route, hold +0.109 ns at ff

Decision: the floorplan of trial-w (commit dfae475), and the global placement script of ae7f6c2
(commit 4fa9d52). Run signoff-v is ``make signoff`` of dfae475 at both levels; at ``katsura_bf`` it
reuses trial-w's stages through global route, whose inputs are the same files.
