=====================================================
The register port's paths before and after its change
=====================================================

The class: func setup paths at ss from the register port's command address (``apod_index``,
``table_addr``, ``u_regs.cmd_addr_q``), command write flag, registered selects and write strobes,
and paths into ``reply_rdata`` and ``mag_shift``. Listed by ``scripts/register_port_paths.tcl`` (our
query: OpenSTA on the run's final database, ss SPEF and the signoff command's effective func SDC),
except the signoff-i rows, which are the run's own path excerpts (``runs/signoff-i-paths-*.rst``).
The RTL change is described in the specification, section "RTL freeze".

Before: release 1.2
===================

signoff-i (commit e5a5b3f), worst func setup paths at ss over all groups:

* ``katsura_bf``: +0.056 ns ``apod_index[0]`` to ``reply_rdata[11]`` (23 cells, a ``buf_1`` of 0.92 ns),
  +0.145 ns to ``reply_rdata[2]``, +0.285 ns to ``reply_rdata[8]`` (ranks 1, 2 and 5; ranks 3 and 4
  start at ``det_ready`` and ``u_input.capture_first_q``).
* ``katsura_bf_h4``: +0.133 ns ``apod_index[0]`` to ``mag_shift[3]``, +0.189 ns to ``reply_rdata[7]``,
  +0.190 ns to ``reply_rdata[1]``, +0.228 ns to ``mag_shift[0]`` (ranks 1 to 4; rank 5 starts at
  ``det_ready``).

signoff-k (commit 26e2593, the same RTL, the comb clock routes), five worst from the port's
registers by our query:

.. list-table::
   :header-rows: 1

   * - level
     - slack (ns)
     - startpoint
     - endpoint
   * - katsura_bf
     - +0.115, +0.211, +0.219, +0.317, +0.361
     - ``apod_index[0]`` (the command address bit 0)
     - ``reply_rdata[8]``, ``[11]``, ``[2]``, ``[12]``, ``[6]``
   * - katsura_bf_h4
     - +0.110, +0.124, +0.127, +0.139, +0.152
     - ``apod_index[0]``
     - ``pulse[3]``, ``reply_rdata[25]``, ``reply_rdata[1]``, ``mag_shift[3]``, ``reply_rdata[27]``

First change (af95639), run signoff-l
=====================================

``katsura_bf`` only: the worst from the port's registers was +0.031 ns, ``u_regs.sel_apod`` to
``mag_shift[4]``, then ``mag_shift[1]``, ``[0]``, ``[2]`` and ``[3]`` at +0.037 to +0.056 ns, and the
signoff command's worst func setup path was ``u_regs.cmd_write_q`` to ``mag_shift[4]`` at -0.017 ns.
The registered decode had taken the index's fan-out off these paths, but the refusal and the
configuration registers' enables still crossed the die three times in one cycle
(``runs/signoff-l.rst``).

After: af852a3
==============

``katsura_bf_h4``, run signoff-m (commit 8a9d807):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ns)
     - startpoint
     - endpoint
   * - from the port's registers
     - +1.719, +2.255, +2.317, +2.338, +2.533
     - ``apod_index[1]`` (now the weights' index register)
     - ``u_regs.apod_capture_q[4]``, ``[6]``, ``[8]``, ``[7]``, ``[5]`` (the 48-way read mux)
   * - into ``reply_rdata`` and ``mag_shift``
     - +5.238, +5.737, +5.738, +5.773, +5.782
     - ``u_regs.rep_capture_q[13]``, then ``u_regs.sel_id``
     - ``reply_rdata[13]``, ``[3]``, ``[8]``, ``[1]``, ``[12]``

The derivative's worst func setup path at ss is now +0.267 ns, from the ``det_ready`` input to
``det_record[26]``, outside this class.

``katsura_bf``, run signoff-m's ECO, finish and sign-off run again at a2819e8 (the first attempt
stopped in the ECO):

.. list-table::
   :header-rows: 1

   * - class
     - slack (ns)
     - startpoint
     - endpoint
   * - from the port's registers
     - +0.023, +1.537, +1.638, +2.590, +2.616
     - ``apod_index[0]``, ``[1]``, ``[0]``, ``u_regs.sel_kappa``, ``apod_index[0]``
     - ``u_regs.apod_capture_q[1]``, ``[8]``, ``[14]``, ``reply_rdata[1]``, ``u_regs.apod_capture_q[11]``
   * - into ``reply_rdata`` and ``mag_shift``
     - +2.118, +2.676, +3.131, +3.361, +3.447
     - ``kappa[1]``, ``mag_shift[2]``, ``u_regs.rep_capture_q[2]``, ``[18]``, ``[0]``
     - ``reply_rdata[1]``, ``[10]``, ``[2]``, ``[18]``, ``[0]``

The paths into the reply and the configuration registers now have 2.1 ns and more at ``katsura_bf``.
One read-mux path is the level's worst func setup path, +0.023 ns: the mux output of weight bit 1
leaves the input stage's ``o221ai_4`` and crosses to ``u_regs.apod_capture_q[1]`` through seven wire
buffers (about 2.4 ns of its 11.6 ns), since placement put that capture register by the reply mux
rather than by the read mux; the other capture bits have 1.5 ns and more. The target of +0.5 ns for
the class is met at the derivative and missed at ``katsura_bf`` by this one bit. Keeping the capture
registers beside the read mux (a fence, as for the SRAM captures) is the next step, not yet tried.

Third change (de4f3c0): capture registers on the read mux, run signoff-n
==========================================================================

Global placement puts each ``u_regs.apod_capture_q`` register onto the gate that drives its D input,
the read mux's last gate (no RTL change). In signoff-n's globally placed ``katsura_bf`` the 16 capture
registers had sat at about (1,400, 300) um and their mux gates 250 to 400 um away at (1,360 to 1,570,
540 to 580) um, across the corner of SRAM ``u_rep1``.

.. list-table::
   :header-rows: 1

   * - level, database
     - class
     - slack (ns)
     - startpoint
     - endpoint
   * - ``katsura_bf_h4``, signoff-n's sign-off (final database, the signoff command's ss SPEF and SDC)
     - from the port's registers
     - +1.876, +2.120, +2.700, +2.741, +2.753
     - ``apod_index[0]``
     - ``u_regs.apod_capture_q[0]``, ``[3]``, ``[14]``, ``[9]``, ``[15]``
   * - 
     - into ``reply_rdata`` and ``mag_shift``
     - +4.508, +4.761, +5.409, +5.416, +5.419
     - ``u_regs.rep_capture_q[13]``, ``u_regs.cmd_write_q``
     - ``reply_rdata[13]``, ``[7]``, ``[3]``, ``[6]``, ``[8]``
   * - ``katsura_bf``, signoff-n's database after the ECO's clock step, with the ECO's ss extraction of it
       and signoff-m's effective func SDC at ss (the run stopped later in the ECO)
     - from the port's registers
     - +2.544, +2.730, +3.311, +3.315, +3.339
     - ``apod_index[0]``, ``[0]``, ``[1]``, ``[1]``, ``[0]``
     - ``u_regs.apod_capture_q[0]``, ``[14]``, ``[7]``, ``[1]``, ``[8]``
   * - 
     - into ``reply_rdata`` and ``mag_shift``
     - +3.502, +4.243, +4.245, +4.353, +4.453
     - ``u_regs.rep_capture_q[17]``, ``u_regs.sel_rep[0]``, ``u_regs.rep_capture_q[14]``, ``[16]``, ``[30]``
     - ``reply_rdata[17]``, ``[0]``, ``[14]``, ``[16]``, ``[30]``

The ``katsura_bf`` row is the same query (``scripts/register_port_paths.tcl`` with the database, SPEF and
SDC swapped in a scratch copy) on a database before the ECO's shift-hold, electrical and setup repairs,
so it is not a sign-off figure. On both levels the class keeps more than the +0.5 ns aimed at; the
sign-off figure at ``katsura_bf`` waits for a run that passes the ECO.

Release 1.3: run signoff-q
==========================

The clean release run (commit f4e5cf1), the same query on its final databases, ss SPEF and effective
func SDC at each level. These are the sign-off databases of both levels.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - slack (ns)
     - startpoint
     - endpoint
   * - ``katsura_bf``
     - from the port's registers
     - +2.541, +3.329, +3.358, +3.386, +3.415
     - ``apod_index[0]``
     - ``u_regs.apod_capture_q[0]``, ``[14]``, ``[8]``, ``[11]``, ``[7]``
   * - 
     - into ``reply_rdata`` and ``mag_shift``
     - +3.579, +4.222, +4.236, +4.353, +4.451
     - ``u_regs.rep_capture_q[17]``, ``u_regs.sel_rep[0]``, ``u_regs.rep_capture_q[14]``, ``[16]``, ``[30]``
     - ``reply_rdata[17]``, ``[0]``, ``[14]``, ``[16]``, ``[30]``
   * - ``katsura_bf_h4``
     - from the port's registers
     - +1.792, +2.128, +2.715, +2.749, +2.770
     - ``apod_index[0]``
     - ``u_regs.apod_capture_q[0]``, ``[3]``, ``[14]``, ``[9]``, ``[15]``
   * - 
     - into ``reply_rdata`` and ``mag_shift``
     - +4.511, +4.755, +5.408, +5.414, +5.417
     - ``u_regs.rep_capture_q[13]``, ``u_regs.cmd_write_q``
     - ``reply_rdata[13]``, ``[7]``, ``[3]``, ``[6]``, ``[8]``

Before and after, the five worst of the class at ss:

.. list-table::
   :header-rows: 1

   * - level
     - release 1.2, run signoff-i
     - release 1.3, run signoff-q
   * - ``katsura_bf``
     - +0.056, +0.145, +0.285 ns into ``reply_rdata`` (ranks 1, 2 and 5 of the level; ranks 3 and 4
       start at ``det_ready`` and ``u_input.capture_first_q``)
     - +2.541, +3.329, +3.358, +3.386, +3.415 ns
   * - ``katsura_bf_h4``
     - +0.133, +0.189, +0.190, +0.228 ns into ``mag_shift`` and ``reply_rdata`` (ranks 1 to 4)
     - +1.792, +2.128, +2.715, +2.749, +2.770 ns

The class keeps more than the +0.5 ns aimed at on both levels. The worst func setup paths at ss of run
signoff-q lie outside it: ``det_ready`` into ``u_fifo.count_q[2]`` at +0.094 ns at ``katsura_bf``,
and ``u_input.next_element_q[0]`` into ``u_input.u_multiply_i.b[1]`` at +0.086 ns at the derivative (``runs/signoff-q-paths-*.rst``).
