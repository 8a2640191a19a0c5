=========================
KATSURA-BF release 1.0
=========================

Release 1.0 is the first hand-off of KATSURA-BF, the receive beamformer and Doppler matched-filter
bank of the sonar processor, as a flat sky130hd block with eight SRAM macros at 80 MHz. It is tagged
``v1.0`` at commit 8de45ea. A ``make signoff`` from a clean checkout of that commit, beside the
locked limits, ended ``SIGNOFF PASS`` and passed every own check (run signoff-e). The hand-off views
were written by ``make handoff`` at the same commit from the build of that run, and both view checks
passed on them. These notes, the record of run signoff-e and the renewed view manifest were added
after the tag. They change no file that the build reads.

Results
=======

Every figure is from run signoff-e (``runs/signoff-e.rst``). Timing is the signoff command's, on
parasitics extracted from the routed layout with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - target
     - release 1.0
   * - ``func`` setup slack, ss / tt / ff
     - at least 0
     - +0.089 / +2.271 / +2.914 ns
   * - ``func`` hold slack, ss / tt / ff
     - at least 0
     - +0.469 / +0.188 / +0.088 ns
   * - ``scan_shift`` setup slack at ss, hold at ss / tt / ff
     - at least 0
     - +13.826, +0.173 / +0.099 / +0.038 ns
   * - ``clk_core`` insertion at every sink, skew
     - 2.9 to 3.5 ns, at most 0.6 ns
     - 2.972 to 3.439 ns, 0.467 ns
   * - region means against the 3.2 ns plan
     - within 0.2 ns
     - 3.079 to 3.169 ns
   * - DRC, LVS, antennas, slew and capacitance
     - clean
     - 0 markers, clean, 0 nets, 0 pins
   * - static IR drop per rail, power at tt
     - at most 3%
     - 0.44% (estimate), 104.69 mW (estimate)
   * - idle power, G_MF stop / restart
     - at most 15%, 3 / 3 cycles
     - 8.9%, 2 / 3 cycles
   * - outline, cell area
     - 3:2, at most 4,983,000 um2
     - 2,733.78 x 1,822.52 um, 507,243 um2 of cells

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - contents
   * - RTL
     - ``rtl/`` and ``design.json``, frozen at commit ad14688, built with ``DOPPLER_HYPS`` = 3
   * - reference model and testbench
     - ``model/`` with the cases it writes into ``tests/cases/``, and the self-checking testbench in
       ``tb/`` with its sustained workload run and the range tag probes of ``make bench``
   * - constraints
     - ``constraints/func.sdc`` and ``constraints/scan_shift.sdc``
   * - flow
     - ``flow/``, one Yosys or OpenROAD script per stage with its checkpoint, the ECO steps on the
       routed database, all driven by the ``Makefile``
   * - sign-off configuration
     - ``signoff/``, with the locked limits and an empty pending list
   * - the project's own checks
     - ``checks/`` (scan shift, four-state, idle power, stop and restart, clock latency, timing
       models, abstract) and ``flow/check_floorplan.py``
   * - documents and run records
     - the specification, the interface, the trunk plan, the integration notes and the design review
       in ``doc/``, and the runs in ``runs/``
   * - hand-off views
     - built by ``make handoff HANDOFF_RUN=NAME`` into ``build/handoff``: GDS, abstract LEF, timing
       models of func and scan_shift at ss, tt and ff, SPEF at ss, tt and ff, the gate-level netlist,
       the SDC of both modes and the trunk plan with measured latencies, listed with size, checksum,
       corner, run and commit in ``runs/handoff_manifest.rst``

The integration notes give the outline, pins, clocks, budgets, resets, scan, power hookup, placement
rules and the views' checks.

Known limits
============

* ``DOPPLER_HYPS`` = 5 does not fit the 45% outline (run synth-trial). The design accepts 3 to 5, but
  a fifth hypothesis needs a larger outline or another site for the ninth macro.
* One mutant survives the testbench, an inverted range tag bit of sum lane 0
  (``u_lane0.sum_m_q[5]``). The range tag probes of ``make bench`` found the premise of the
  specification's argument that it changes no output true in every bench run, which does not prove
  it, and the sign-off proof did not settle it.
* The SRAM macros have typical-only Liberty, so every timing figure on an SRAM pin is an estimate,
  and so are power and IR drop. The worst setup path at ss (+0.089 ns) is such a path.
* The abstract carries no antenna figures, and two short met5 supply stripes, which the power-grid
  generator adds in the channels between the core edge and the south and north macro rows, lie off
  the 90 um grid (see the integration notes).
* CI takes 27 to 32 minutes on a clean clone, against the 20 minutes aimed at.

Rebuilding
==========

The build needs the installed ``signoff`` command, Yosys with ``read_slang``, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the sky130A PDK at ``$PDK_ROOT`` and the
sky130hd platform of OpenROAD-flow-scripts at ``$FLOW_HOME``. Without ``signoff`` nothing can be
signed off, and nothing replaces it. ``build/`` should be a link to a folder outside the checkout.

From a clean checkout of the tag:

.. code-block:: sh

   git checkout v1.0
   bash .ci/run
   make signoff
   make handoff HANDOFF_RUN=NAME
   make check-timing-model check-abstract

``bash .ci/run`` runs what CI runs on every landing. ``make signoff`` builds the block from synthesis
to GDS, ECO included, and then runs ``signoff run`` whole, the project's own checks and the
worst-path excerpts. It took about 3 hours in runs signoff-c and signoff-e. Its summary counts
``SIGNOFF OPEN`` as a passing step, so the verdict is the last line of
``build/signoff/all/signoff.log``. ``make handoff`` writes the views and their manifest from the
routed database that ``make signoff`` left, and the last two checks compare the timing models and
the abstract with it.
