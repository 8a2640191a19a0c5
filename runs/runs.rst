====
Runs
====

One row per run that decided something. Slack is at ss (ss_100C_1v60) in ``func`` unless the row says
otherwise, with ideal clocks before clock tree synthesis. Area is the standard-cell area with scan
flops and taps, without the macros. Records of each run are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-trial (DOPPLER_HYPS 3, 4, 5)
     - ede7486
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - synth-trial.rst
   * - place-h4
     - 8e5ea81
     - global placement
     - -0.029
     - -0.053
     - +0.304
     - not routed
     - not routed
     - 515,131
     - place-h4.rst
   * - place-h3
     - ad14688
     - global placement
     - +0.643
     - 0
     - +0.309
     - not routed
     - not routed
     - 486,534
     - place-h3.rst
   * - backend-h4-trial
     - 8e5ea81
     - detailed route, stopped in iteration 1
     - +0.03 (global route)
     - n/a
     - +0.10 at ff (func), -0.26 (scan_shift)
     - 0
     - 28,493 after iteration 0
     - n/a
     - backend-h4-trial.rst
   * - place-h3-d35 (density 0.5 and 0.35)
     - 0e796a9
     - global placement
     - +0.217 (0.35), +0.352 (0.5)
     - 0
     - +0.302
     - 0 at global route
     - not routed
     - 487,226
     - place-h3-d35.rst
   * - cts-h3 (five tree runs)
     - 8210522
     - clock tree and repair
     - +0.123 (propagated, placement parasitics)
     - 0
     - +0.074 at ff
     - not routed
     - not routed
     - n/a
     - cts-h3.rst
   * - route-h3
     - 0f70e32
     - detailed route and antenna ECO
     - +0.053 (global route)
     - 0
     - +0.119 at ff (global route)
     - 0
     - 0 router violations; 23 antenna nets left
     - n/a
     - route-h3.rst
   * - signoff-a
     - c42e2bd
     - GDS, whole sign-off
     - +0.252
     - 0
     - +0.070 at ff (func), -0.215 at ss (scan_shift)
     - 0
     - 0 (DRC deck), LVS clean
     - 493,859
     - signoff-a.rst
   * - eco-c (ECO steps before the antenna rounds)
     - 823703c
     - GDS, whole sign-off
     - -0.795 (det_ready, after a hold buffer)
     - -14.56
     - met in both modes
     - 0
     - 0 (DRC deck), LVS clean; 22 antenna nets left
     - n/a
     - eco-c.rst
   * - pinbuf-trial (SRAM pin buffers on the tree of signoff-a)
     - a8ff4d0
     - fill, partial sign-off (timing, electrical, antenna)
     - +0.286
     - 0
     - +0.063 at ff (scan_shift)
     - 0
     - 0 router violations, 0 antenna nets
     - n/a
     - pinbuf-trial.rst
   * - signoff-b (``make signoff``, clean checkout)
     - a8ff4d0
     - GDS, whole sign-off and own checks
     - +0.331
     - 0
     - +0.058 at ff (both modes)
     - 0
     - 0 (DRC deck), LVS clean, 0 antenna nets
     - 493,847
     - signoff-b.rst
   * - eco-d (electrical repair after the diodes, trunk window pass, on signoff-b)
     - a8ff4d0, then ELECTRICAL_MARGIN
     - fill, partial sign-off (timing, electrical, antenna)
     - +0.332
     - 0
     - +0.058 at ff
     - 0
     - 0 antenna nets, 0 slew and capacitance misses, 0 sinks outside the window
     - n/a
     - eco-d.rst
   * - wire-trial (``buf_8`` at the SRAM inputs, 400 um wire limit in every repair)
     - f5b0d34, then the flow change
     - global route
     - +0.040
     - 0
     - +0.100 at ff
     - 0
     - not routed; 10 slew misses at ss on global-route parasitics
     - 506,232 (without taps)
     - wire-trial.rst
   * - signoff-c (``make signoff``, clean checkout, wire limit and ``buf_8`` at the SRAM inputs)
     - 7c79667
     - GDS, whole sign-off and own checks
     - +0.089
     - 0
     - +0.038 at ff (scan_shift), +0.088 (func)
     - 0
     - 0 (DRC deck), LVS clean, 0 antenna nets, 0 slew and capacitance misses
     - 507,243
     - signoff-c.rst
   * - signoff-c2 (``signoff run`` whole at f53aa4d on the build of signoff-c)
     - f53aa4d (build of 7c79667)
     - whole sign-off, ``SIGNOFF PASS``
     - +0.089
     - 0
     - +0.038 at ff (scan_shift), +0.088 (func)
     - 0
     - 0 (DRC deck), LVS clean, 0 antenna nets, 0 slew and capacitance misses
     - 507,243
     - signoff-c.rst
   * - signoff-e (``make signoff``, clean checkout of the release commit)
     - 8de45ea (v1.0)
     - GDS, whole sign-off and own checks, ``SIGNOFF PASS``
     - +0.089
     - 0
     - +0.038 at ff (scan_shift), +0.088 (func)
     - 0
     - 0 (DRC deck), LVS clean, 0 antenna nets, 0 slew and capacitance misses
     - 507,243
     - signoff-e.rst
   * - ci-time (CI steps timed one at a time, placement with time marks)
     - 8de45ea (v1.0) flow inputs
     - global placement
     - +0.217
     - 0
     - +0.302
     - not routed
     - not routed
     - 517,275
     - ci-time.rst
   * - grid-trial (edge channels that hold a strap of each net, to global route)
     - 5a69c2d
     - global route, repair (stopped in the antenna repair)
     - +0.022
     - 0
     - +0.112 (ff)
     - 0
     - not routed
     - n/a
     - grid-trial.rst
   * - signoff-f (``make signoff``, clean checkout of the release 1.1 flow)
     - 01046f8
     - GDS, whole sign-off and own checks, ``SIGNOFF FAIL`` on the record only (one endpoint count)
     - +0.025
     - 0
     - +0.032 at ff (scan_shift), +0.097 (func)
     - 0
     - 0 (DRC deck), LVS clean, 0 antenna nets, 0 slew and capacitance misses
     - 510,247
     - signoff-f.rst
   * - signoff-f, second sign-off (``make signoff`` at 7377aac on the build of signoff-f, no stage rebuilt)
     - 7377aac (v1.1)
     - whole sign-off and own checks, ``SIGNOFF PASS``
     - +0.025
     - 0
     - +0.032 at ff (scan_shift), +0.097 (func)
     - 0
     - 0 (DRC deck), LVS clean, 0 antenna nets, 0 slew and capacitance misses
     - 510,247
     - signoff-f.rst
   * - trial-h4 (``DOPPLER_HYPS`` 4 on the release 1.1 flow, to global route)
     - 1393dd0
     - global route, repair and antenna repair
     - -0.008 at placement, +0.039 after repair at global route
     - -0.015 at placement, 0 after repair
     - +0.302 at placement, +0.113 (ff) after repair
     - 0
     - not routed
     - 515,143 at the floorplan
     - trial-h4.rst
   * - bench-levels (one bench, case sets at three and four, function checks at both levels)
     - e27da66
     - RTL: bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-levels.rst
   * - ci-g (CI at both levels, clean clone, empty ``HOME``)
     - e27da66
     - global placement at both levels, early sign-off, floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-time.rst
   * - signoff-g (``make signoff`` of both levels, clean checkout), ``katsura_bf``
     - e27da66
     - GDS, whole sign-off and own checks, ``SIGNOFF FAIL``: routing (a tile killed for memory), slack, clocks, record
     - -0.022
     - -0.022
     - +0.015 at ff (scan_shift), +0.070 (func)
     - 0
     - 0 (DRC deck), LVS clean, antennas pass, 0 slew and capacitance misses
     - 508,345
     - signoff-g.rst
   * - signoff-g, ``katsura_bf_h4``
     - e27da66
     - GDS, whole sign-off and own checks, ``SIGNOFF FAIL``: slack, clocks, record; own clock latency fails on one sink
     - -0.048
     - -0.048
     - +0.034 at ff (func and scan_shift)
     - 0
     - 0 (DRC deck), LVS clean, antennas pass, 0 slew and capacitance misses
     - 542,609
     - signoff-g.rst
   * - ci-h (CI at both levels, clean clone, empty ``HOME``)
     - a3360d7
     - global placement at both levels, early sign-off, floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-time.rst
   * - closure-a (capture fences, shift-mode clk_cfg root, hung sinks), ``katsura_bf``
     - 1d1a114
     - global route, repair and antenna repair
     - -0.383 at placement, +0.066 after the tree, +0.053 after repair at global route
     - -9.047 at placement, 0 after the tree
     - +0.306 at placement, +0.110 (ff) after repair
     - 0
     - not routed
     - n/a
     - closure-a.rst
   * - closure-a, ``katsura_bf_h4``
     - 1d1a114
     - global route, repair and antenna repair
     - +0.028 at placement, +0.079 after the tree, +0.053 after repair at global route
     - 0
     - +0.302 at placement, +0.113 (ff) after repair
     - 0
     - not routed
     - n/a
     - closure-a.rst
   * - signoff-h (``make signoff`` of both levels, clean checkout, figures recorded), ``katsura_bf``
     - b882060
     - GDS, whole sign-off and own checks, ``SIGNOFF FAIL``: crossings (a chain end), slack
     - -0.020
     - -0.020
     - +0.050 at ff (scan_shift), +0.082 (func)
     - 0
     - 0 (DRC deck), LVS clean, antennas pass, 0 slew and capacitance misses
     - 509,745
     - signoff-h.rst
   * - signoff-h, ``katsura_bf_h4``
     - b882060
     - GDS, whole sign-off and own checks, ``SIGNOFF FAIL``: clocks (slew at tt on one leaf)
     - +0.212
     - 0
     - +0.069 at ff (scan_shift), +0.077 (func)
     - 0
     - 0 (DRC deck), LVS clean, antennas pass, 0 slew and capacitance misses
     - 538,764
     - signoff-h.rst
   * - ci-i (CI at both levels ending at global placement, clean clone, empty ``HOME``)
     - 0622b2e
     - global placement at both levels, early sign-off, floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-time.rst
   * - signoff-i (``make signoff`` of both levels, clean checkout, figures recorded), ``katsura_bf``
     - e5a5b3f
     - GDS, whole sign-off and own checks, ``SIGNOFF PASS``
     - +0.056
     - 0
     - +0.030 at ff (scan_shift), +0.053 (func)
     - 0
     - 0 (DRC deck), LVS clean, antennas pass, 0 slew and capacitance misses
     - 510,015
     - signoff-i.rst
   * - signoff-i, ``katsura_bf_h4``
     - e5a5b3f
     - GDS, whole sign-off and own checks, ``SIGNOFF PASS``
     - +0.133
     - 0
     - +0.032 at ff (scan_shift), +0.063 (func)
     - 0
     - 0 (DRC deck), LVS clean, antennas pass, 0 slew and capacitance misses
     - 539,087
     - signoff-i.rst
   * - ci-j (CI at both levels, clean clone, empty ``HOME``, beside run signoff-i), 1,393 s
     - e5a5b3f
     - global placement at both levels, early sign-off, floorplan check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-time.rst
   * - clock-diodes-a (both levels, rebuild of signoff-i's flow inputs; leaf nets on met3 and met4 tried at global route)
     - 96d2ef0
     - detailed route at both levels
     - +0.030 / +0.054 (global route)
     - 0
     - +0.110 / +0.108
     - 0
     - 0
     - n/a
     - clock-diodes.rst
   * - clock-diodes-b (comb guides on the clock branch nets, ``katsura_bf``)
     - scratch sessions on the clock-diodes-a database, scripts before 072b814
     - detailed route
     - n/a
     - n/a
     - n/a
     - n/a
     - 149 shorts against the SRAMs after 64 iterations
     - n/a
     - clock-diodes.rst
   * - clock-diodes-c (combs kept off the macros, both levels)
     - scratch sessions on the clock-diodes-a database, scripts before 072b814
     - detailed route at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - clock-diodes.rst
   * - signoff-j (make signoff with the combs, early stages reused)
     - 5745903
     - ECO at both levels, stopped in the first antenna round (signal 11)
     - +0.075 / +0.054 (global route)
     - 0
     - +0.112 / +0.108
     - 0
     - 0 after detailed route
     - n/a
     - clock-diodes.rst
   * - signoff-k (make signoff with the combs and the diode names mended, early stages reused)
     - 26e2593
     - sign-off at both levels: FAIL on the record (both) and a routing tile killed for memory (derivative); 10 and 9 diodes on clock nets
     - +0.115 / +0.110
     - 0
     - +0.039 / +0.033
     - 0
     - 0 after detailed route
     - n/a
     - clock-diodes.rst
   * - signoff-i rebuilt (ECO output of e5a5b3f, for the exception endpoints)
     - e5a5b3f
     - ECO at both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - excepted-a.rst
   * - excepted-a (signoff --only timing on signoff-k's katsura_bf database with the reset exceptions' -to)
     - daa1c59 (constraints) on the build of 26e2593
     - sign-off timing group: 8 of 8 passed, excepted_endpoints 2,312
     - +0.115
     - 0
     - +0.039
     - n/a
     - n/a
     - n/a
     - excepted-a.rst
   * - signoff-l (release candidate, make signoff with SIGNOFF_RECORD=1, clean clone)
     - 36a7f8b
     - sign-off at katsura_bf: FAIL on setup (-0.017 ns), slew (27 pins) and the die-area goal; the derivative stopped in its signoff command
     - -0.017 / n/a
     - -0.029 / n/a
     - +0.038 / n/a
     - 0
     - 0
     - 518,347 / n/a
     - signoff-l.rst
   * - function-m (signoff --only lock,design,bench,coverage,mutants, both levels)
     - af852a3
     - function groups: 5 of 5 passed at each level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - spec, section RTL freeze
   * - signoff-m (second release candidate, make signoff with SIGNOFF_RECORD=1, clean clone; then katsura_bf's ECO onward again at a2819e8)
     - 8a9d807, katsura_bf rerun from the ECO at a2819e8
     - derivative: sign-off FAIL on drc (one npc.2), own clock-latency check failed; katsura_bf: ECO stopped on the padding check, rerun from the ECO at a2819e8: sign-off FAIL on electrical (1 slew, 1 SRAM-output capacitance) and the record
     - +0.023 / +0.267
     - 0
     - +0.033 / +0.067
     - 0
     - 0 / 1
     - 522,205 / 555,182
     - signoff-m.rst
   * - npc-a (scripts/npc_abutment.py on the kit's cell GDS)
     - de4f3c0
     - analysis: 18 abutting pairs break npc.2, all with and2_0 on the right or conb_1 on either side
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - npc-a.rst
   * - eco-e (the ECO's electrical step of de4f3c0 on signoff-m's routed katsura_bf, scratch)
     - de4f3c0 (scripts) on the build of a2819e8
     - ECO electrical step: both routed runs that repair had left were buffered and routed direct
     - +0.118 (ECO's own)
     - 0
     - +0.034 (ECO's own)
     - n/a
     - n/a
     - n/a
     - eco-e.rst
   * - signoff-n (third release candidate, make signoff with SIGNOFF_RECORD=1, clean clone; then from the ECO at 0e77bc0 and, katsura_bf alone, at e0cdd19)
     - de4f3c0, then 0e77bc0 and e0cdd19 from the ECO
     - derivative: sign-off FAIL only on two pending rows with nothing left to cover, then SIGNOFF PASS with them taken out; own clock-latency check failed; katsura_bf: ECO stopped on DRT-1231 in its first antenna step, three times
     - n/a / +0.083
     - n/a / 0
     - n/a / +0.030
     - 0
     - n/a / 0
     - n/a / 557,059
     - signoff-n.rst
   * - eco-f (late G_DS leaves at the derivative: two clock-step trials on signoff-n's routed database, scratch)
     - de4f3c0 (scripts, changed) on the build of de4f3c0
     - ECO clock step and extraction: latest sink 3.516 and 3.533 ns, 88 and 19 sinks above 3.5 ns; not in the flow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - eco-f.rst
   * - eco-g (katsura_bf's antenna step with the guides given back, on signoff-n's database after the hold step, scratch)
     - 5c62dce (flow/eco.tcl) on the build of de4f3c0
     - ECO antenna step: 0 route violations at iteration 5 and 0 antenna nets after one round, where signoff-n stopped on DRT-1231
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - eco-g.rst
   * - signoff-o (fourth release candidate, make signoff with SIGNOFF_RECORD=1, clean clone, build copied from signoff-n's so that the ECO onward ran again)
     - dc6f973
     - derivative SIGNOFF PASS, own clock-latency check failed; katsura_bf SIGNOFF FAIL on scan_shift hold at ff (-0.032 ns, 5 register-port inputs)
     - +0.094 / +0.086
     - 0 / 0
     - -0.032 / +0.031
     - 0
     - 0 / 0
     - 521,244 / 557,030
     - signoff-o.rst
   * - signoff-p (fifth release candidate, make signoff with SIGNOFF_RECORD=1, clean clone, build copied from signoff-o's so that the ECO onward ran again)
     - c2a788c
     - SIGNOFF PASS at both levels; every own check passed but the derivative's clock latency (47 sinks above 3.5 ns, listed in signoff/pending)
     - +0.094 / +0.086
     - 0 / 0
     - +0.012 / +0.031
     - 0
     - 0 / 0
     - 521,334 / 557,030
     - signoff-p.rst

   * - signoff-q (release 1.3: clean make signoff, clean clone, empty build, lock and record compared)
     - f4e5cf1
     - SIGNOFF PASS at both levels with the record compared; every own check passed at katsura_bf, the derivative's clock latency failed (47 sinks above 3.5 ns, in signoff/pending); every figure equals signoff-p's
     - +0.094 / +0.086
     - 0 / 0
     - +0.012 / +0.031
     - 0
     - 0 / 0
     - 521,334 / 557,030
     - signoff-q.rst
   * - signoff-r (make signoff with SIGNOFF_RECORD=1, clean clone, empty build)
     - 310505f
     - ECO clock step at both levels: stopped on DRT-1231
     - +0.096 / +0.050 (after repair at global route)
     - 0 / 0
     - +0.099 / +0.105
     - 0
     - 0 / 0 after detailed route
     - n/a
     - signoff-r.rst
   * - eco-h (scratch, the ECO's clock step on signoff-r's routed databases)
     - 310505f with trial copies of flow/eco.tcl
     - ECO clock step
     - n/a
     - n/a
     - n/a
     - n/a
     - 24 / 55 faults left; 0 / 0 with the faulted nets routed again whole in a fresh session
     - n/a
     - eco-h.rst
   * - signoff-s (release 1.4: make signoff with SIGNOFF_RECORD=1 in signoff-r's clone, stages through detailed route reused)
     - fc8c2ac
     - SIGNOFF PASS at both levels; every own check passed at both, clock latency included
     - +0.084 / +0.272
     - 0 / 0
     - +0.057 / +0.040
     - 0
     - 0 / 0
     - 513,425 / 552,200
     - signoff-s.rst
   * - signoff-t (make signoff with SIGNOFF_RECORD=1, clean clone, empty build)
     - ae7f6c2
     - global route at both levels: GRT-0116
     - n/a
     - n/a
     - n/a
     - 154 / 153, all in the channel in front of the cfg pins
     - n/a
     - n/a
     - signoff-t.rst
   * - signoff-u (make signoff, the channel's other cells moved out after global placement)
     - d84b5d2
     - global route at katsura_bf: GRT-0116; the derivative stopped in its extra iterations
     - n/a
     - n/a
     - n/a
     - 11,724 at katsura_bf, over the whole south row
     - n/a
     - n/a
     - signoff-t.rst
   * - trial-r, trial-a, trial-w (scratch, to global route)
     - 4fa9d52 with trial changes; trial-w is dfae475
     - global route
     - trial-w: -0.006 (after repair at global route)
     - trial-w: -0.006
     - trial-w: +0.109
     - trial-r 3,860 / 3,438; trial-a not read; trial-w 0
     - n/a
     - n/a
     - signoff-t.rst
   * - signoff-v (release 1.5: make signoff with SIGNOFF_RECORD=1 in signoff-u's clone; katsura_bf's stages through global route from trial-w)
     - dfae475
     - SIGNOFF PASS at both levels; every own check passed at both
     - +0.244 / +0.336
     - 0 / 0
     - +0.034 / +0.037
     - 0
     - 0 / 0
     - 516,538 / 544,661
     - signoff-v.rst
   * - ci-s (bash .ci/run, clean clone, empty HOME, beside run signoff-v)
     - ec2442c
     - 15 passed, 1,054 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-time.rst
   * - signoff-w (release 1.6: make signoff with SIGNOFF_RECORD=1, clean clone, empty build, two passes on one build)
     - first pass 5e010f9 moved to ee3c557; second pass e760e06
     - first pass: GDS at both levels, SIGNOFF FAIL at katsura_bf on crossings alone, stopped; second pass: SIGNOFF PASS at both levels, every own check passed at both
     - +0.331 / +0.440
     - 0 / 0
     - +0.031 / +0.045
     - 0
     - 0 / 0
     - 519,183 / 545,003
     - signoff-w.rst
   * - ci-t (bash .ci/run, clean clone, empty HOME, beside run signoff-w's second pass)
     - e760e06
     - 15 passed, 973 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ci-time.rst
