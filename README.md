# KATSURA-BF

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes a 48-element array as 16-bit complex baseband at 62.5 kS/s, forms 64 beams by
delay-and-sum with a focus that follows range, correlates each beam against a 16-tap LFM replica
for every Doppler hypothesis, and sends out one 40-bit detection record per beam and range cell.
It is a flat sky130hd block with eight SRAM macros, running at 80 MHz (1,280 cycles per sample
period) with a 20 MHz register port. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed KATSURA-BF, run signoff-q](doc/images/katsura_bf_routed.png)

The picture shows the routed `katsura_bf` of release 1.3 (run signoff-q), SRAMs pink and the clock
pin mid north, drawn by OpenROAD's `save_image` in `flow/finish.tcl`. The block is built at two
sign-off levels from one RTL: `katsura_bf` at three Doppler hypotheses and the derivative
`katsura_bf_h4` at four, the count that the requirements plan, with an outline of its own
(specification, section "The derivative katsura_bf_h4").

**Release 1.3: `katsura_bf` is signed off; the derivative `katsura_bf_h4` is not.** One clean `make
signoff` of commit f4e5cf1 (run signoff-q, `runs/signoff-q.rst`) built both levels from an empty
`build/` side by side, with the locked limits and the record compared, and ended `SIGNOFF PASS` at
both. Every own check passed at `katsura_bf`. At the derivative every own check passed but clock
latency: 47 of 6,382 `clk_core` sinks arrive above 3.5 ns, which stands in `signoff/pending` after
three attempts (see Open items), so **`katsura_bf_h4` is not signed off in release 1.3**; release 1.2
holds the last signed-off derivative. The release commit is bda9b7b, named in full in "Building earlier
releases" below (tag `v1.3`, a label only). The hand-off views of both levels were written from that build at
commit c7c0b07, which adds the run's records and changes no input, and both view checks passed on them (`runs/handoff_manifest.rst`,
`runs/handoff_manifest_katsura_bf_h4.rst`). The RTL of both levels is frozen at commit af852a3.

Release 1.3 fixes the register port's worst paths at their cause: in release 1.2 the five worst setup
paths at both levels began at the command address bit `apod_index[0]` (+0.056 ns at `katsura_bf`,
+0.133 ns at the derivative). The address decode is now registered in a cycle of its own, the
weights' index is a register of its own, weight reads are captured before the reply, and global
placement puts each capture register on the read mux's last gate. The class's five worst paths are
now +2.541 to +3.415 ns at `katsura_bf` and +1.792 to +2.770 ns at the derivative (run signoff-q, our
query; `runs/register-port-paths.rst`). Each register port access takes one `clk_core` cycle more, a
weight read three more; `cfg_ack` still ends every access. The count of endpoints under the timing
exceptions no longer moves with routing (the reset exceptions end at the registers' pins;
`runs/excepted-a.rst`), and `make signoff` schedules its steps under 80% of the machine's memory
(`scripts/memory_gate.py`). The release notes are `doc/release_notes.rst`, and the integration notes
for the chip, both levels, are `doc/integration.rst`. Releases 1.0 (commit 8de45ea) and 1.1 (commit
7377aac) built `katsura_bf` alone, release 1.2 (commit 63425ee) both levels, and every release stays
buildable from its commit (the tags are labels only).

![Routed katsura_bf_h4, run signoff-q](doc/images/katsura_bf_h4_routed.png)

The routed derivative of run signoff-q.

## Targets and results

Release 1.3 is run signoff-q (commit f4e5cf1) at both levels; release 1.2 is run signoff-i (commit
e5a5b3f). The `katsura_bf_h4` column of release 1.3 is not signed off (clock latency).

| target | limit | `katsura_bf` 1.2, signoff-i | `katsura_bf` 1.3, signoff-q | `katsura_bf_h4` 1.3, signoff-q |
|---|---|---|---|---|
| setup, `func`, ss / tt / ff, extracted | 0 ns | +0.056 / +2.094 / +2.811 ns | +0.094 / +2.070 / +2.797 ns | +0.086 / +2.190 / +2.875 ns |
| hold, `func`, ss / tt / ff | 0 ns | +0.419 / +0.150 / +0.053 ns | +0.324 / +0.084 / +0.030 ns | +0.434 / +0.163 / +0.074 ns |
| setup, `scan_shift`, ss / tt / ff | 0 ns | +16.543 / +17.807 / +18.366 ns | +16.021 / +17.535 / +18.162 ns | +16.562 / +17.847 / +18.361 ns |
| hold, `scan_shift`, ss / tt / ff | 0 ns | +0.386 / +0.093 / +0.030 ns | +0.098 / +0.045 / +0.012 ns | +0.240 / +0.117 / +0.031 ns |
| busy cycles per range sample | at most 1,024 | 1,024 | 1,024 | 1,024 |
| cycles per record | at most 20 | 19.9 | 19.9 | 19.9 |
| idle standard-cell power over the inter-ping window (tt, extracted) | at most 15% of full load | 9.0% | 10.2% | 9.9% |
| G_MF clock stop / restart after `det_ready` falls / rises | at most 3 cycles | 2 / 3 | 2 / 3 | 2 / 3 |
| scan shift through every chain | no mismatch | 9 chains, 6,032 flops, 0 | 9 chains, 6,075 flops, 0 | 9 chains, 6,461 flops, 0 |
| control outputs unknown after reset (four-state, Icarus) | none | 0 of 804 edges | 0 of 844 edges | 0 of 844 edges |
| clk_core insertion delay at every sink | 2.9 to 3.5 ns | 2.989 to 3.440 ns, 0 of 5,953 outside | 2.957 to 3.455 ns, 0 of 5,996 outside | 2.965 to 3.626 ns, **47 of 6,382 outside** |
| skew / region means against the 3.2 ns plan | 0.6 ns / 0.2 ns | 0.451 ns / 3.118 to 3.221 ns | 0.497 ns / 3.119 to 3.277 ns | **0.660 ns** / 3.097 to 3.291 ns |
| gate cluster arrival against its 0.40 ns plan | 0.2 ns | 0.377 ns | 0.381 ns | 0.385 ns |
| clock slew at tt | at most 150 ps | 133.10 ps | 134.97 ps | 126.84 ps |
| port register skew, `func` at ss (clk_core / clk_cfg) | at most 0.5 / 1.5 ns | 0.189 / 0.012 ns | 0.241 / 0.014 ns | 0.206 / 0.010 ns |
| port register skew, `scan_shift` at ss | at most 1.2 ns | 0.264 ns | 0.312 ns | 0.203 ns |
| clock-domain crossings | pass | pass | pass | pass |
| utilization after global placement (floorplan check) | 45% within 1 point | 44.88% | 44.95% | 44.93% |
| outline | 3:2, clk_core mid north | 2,733.78 x 1,822.52 um | the same | 2,753.10 x 1,835.40 um |
| die area against its goal | at most 4,983,000 um2 (`katsura_bf`), 5,054,000 um2 (`katsura_bf_h4`) | 4,982,369 um2, pass | 4,982,369 um2, pass | 5,053,040 um2, pass |
| met5 supply straps on the chip grid | `VDD` every 90 um from the south edge, `VSS` halfway | 40 straps, none off the grid | the same | the same |
| logic cells | at most 1.5 x 74,000 | 57,965 | 58,177 | 61,624 |
| static IR drop per rail, feeds at the met5 strap ends (estimate) | at most 3% | 0.44%, edge channels 0.36% | 0.45%, edge channels 0.36% | 0.46%, edge channels 0.37% |
| power at tt, bench workload (estimate) | none | 105.29 mW | 106.76 mW | 110.41 mW |
| DRC, LVS, antennas | clean | 0, clean, pass | 0, clean, pass | 0, clean, pass |
| slew, capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over |
| endpoints under the timing exceptions | the record | 2,356 | 2,328 | 2,328 |
| RTL coverage (lines, branches) | 90% | 99.45%, 99.48% | 99.73%, 99.66% | 99.73%, 99.66% |
| mutants caught | 26 of 30, 14 of 20 control | 29, 20 | 29, 20 | 29, 20 |
| equivalence, RTL match, gate-level bench | pass | pass | pass | pass |
| timing models and abstract against the routed block (own checks) | pass | pass | pass | pass |

Figures on paths through the SRAM pins, and the power and IR figures, rest on the macros' typical-only
views and are estimates. The register port's class and the clock-net diodes are our queries on the
run's final databases and ss SPEF (`scripts/register_port_paths.tcl`, `scripts/clock_diodes.tcl`).
Runs are recorded in `runs/` (`runs/runs.rst` is the table).

## Open items

Open after release 1.3 (run signoff-q):

- **The derivative is not signed off.** Clock latency (own check, in `signoff/pending`): 47 of 6,382
  sinks above 3.5 ns (up to 3.626 ns), skew 0.660 ns against 0.6, all on G_DS (2,661 sinks from
  3.141 to 3.626 ns, mean 3.291 ns), run signoff-q. The late leaves hang on `clkbuf_4_0_0_clk_ds`,
  which drives 0.282 pF to leaves up to 640 um away in 0.649 ns at ss, six `clkbuf_16` stages past
  the gate. Giving each SRAM clock leaf its own branch buffer (de4f3c0) took the late sinks off
  `u_hist0`'s branch but not off G_DS; two ECO trials with twins of the late branches reached
  3.516 ns (88 sinks above 3.5) and 3.533 ns (19), and are not in the flow (`runs/eco-f.rst`). The
  signoff command itself passes the derivative, and its hand-off views were written from run
  signoff-q.
- Clock nets carry antenna diodes: 27 on 8 nets at `katsura_bf` and 42 on 13 at the derivative
  (`scripts/clock_diodes.tcl` on run signoff-q's final databases), against 34 and 18 in release 1.2 (run signoff-i) and 10 and 9 in run signoff-k. Of
  them, 23 and 35 sit on the nets that run alone from a branch to an SRAM clock leaf. The clock slew
  limit holds (134.97 and 126.84 ps at tt). No further attempt is planned for 1.3.
- One mutant survives the bench at both levels: an inverted range tag bit of sum lane 0. The
  testbench's range tag probes (`make bench` only, since the signoff command accepts no bench that
  reaches inside the design) found every lane tag held exactly five G_DS edges before the beam
  combine takes it, across stops, aborts and resets, which is the premise of the argument in the
  specification that it can change no output (runs bench-tag and bench-levels). The sign-off proof
  has not settled it.
- `DOPPLER_HYPS` = 5 does not fit the 45% outline (run synth-trial).
- CI time: 977 s (15 passed) on a clean clone of c7c0b07 with an empty `HOME` (run ci-q,
  `runs/ci-time.rst`), and 780 s on one of 26cc297 (run ci-p), against the 20 minutes aimed at.
- Memory: run signoff-q, the first full run whose memory gate read every record, peaked at
  21.72 of 47.20 GB (`runs/signoff-q-memory.rst`); run signoff-i peaked at 44.77 GB, and in run
  signoff-k a routing tile was killed at 47.20 GB.

## Using it

The block has two sign-off levels, built from one RTL: `katsura_bf` at three Doppler hypotheses and
the derivative `katsura_bf_h4` at four. `LEVEL` selects one (`katsura_bf` by default), and each level
builds under `build/LEVEL`.

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `make ci`: the model tests, the check that both case sets in `tests/cases` match the model
and its selftest, the check that the derivative's generated top and configuration match their
sources, and at each level, side by side, `make bench` with the range tag probes,
`signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement (`make global-place`), `signoff run --early` on the globally placed database, and
`flow/check_floorplan.py` on its DEF, which also holds the placed design's met5 shapes to the chip
grid. It took 977 s with 15 steps passing on a clean clone of c7c0b07 with an empty `HOME`
(run ci-q, `runs/ci-time.rst`). Other targets, each at
`LEVEL=katsura_bf` unless given another:

| target | does |
|---|---|
| `make bench` | builds the level's testbench with Verilator under `build/LEVEL/bench` and runs its eleven runs |
| `make model-cases` | regenerates `tests/cases/h3` and `tests/cases/h4` from the reference model |
| `make model-check model-check-selftest` | holds both case sets to the model, and shows the check failing on a set made at the wrong count |
| `make level-files check-level-files` | writes, or checks, the derivative's top `rtl/katsura_bf_h4.sv` and its configuration `signoff/katsura_bf_h4.toml` from `katsura_bf`'s |
| `make synth floorplan pdn global-place place` | the flow stages, each with its checkpoint under `build/LEVEL/`; `global-place` ends after global placement, where CI stops, and `place` adds the electrical repair |
| `make scan-stitch cts global-route route eco final gds` | the back end after placement, each stage with its checkpoint; `ECO_STEPS` lists the ECO's steps in order |
| `make signoff` | both levels side by side from a clean checkout to GDS, then `signoff run` whole at each beside the project's own checks, the worst-path excerpts and the IR drop in the edge channels (`scripts/signoff_all.sh LEVEL`); placement takes 4 threads per level, routing and the ECO 7, the signoff command 4; `scripts/memory_watch.py` writes every step's peak memory to `build/memory.rst`, and `SIGNOFF_RECORD=1` records the run's figures |
| `make handoff HANDOFF_RUN=NAME` | the level's hand-off views from its routed build: GDS, abstract LEF with antenna figures, timing models per mode at ss, tt and ff, SPEF at ss, tt and ff, netlist, both SDCs, trunk plan, and a manifest (`make handoff-record` copies it to `runs/`) |
| `make check-timing-model check-abstract` | the timing models and the abstract against the routed block |
| `make path-excerpts` | the worst paths of a signoff run for its record |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets of its level, its met5 shapes included |
| `make check-power-grid` | holds every met5 shape of the power-grid and final DEFs to the chip grid |
| `make channel-drop` | the worst IR drop in the edge channels, from a signoff run's IR analysis |
| `make check-scan-shift check-four-state check-idle-power check-stop-restart` | the project's own gate-level checks (`NETLIST=`, and `SPEF=` for idle power) |
| `make check-clock-latency` | the trunk's latencies on the routed database, into `doc/trunk_plan.rst` for `katsura_bf` and a table of its own for the derivative |

Each own check has a `-selftest` target that runs it once on a bad input and expects it to fail.
A stage reruns when the contents of its inputs change, not their dates.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).

### Building earlier releases

Each release builds from its commit, in a checkout of its own. A clone holds no tags, so the
commits are named here in full; the tag names `v1.0` to `v1.3` are labels only.

| release | commit | levels |
|---|---|---|
| 1.0 | 8de45eafcdddb1f41a75b5de0ac9f1af103c36fa | `katsura_bf` |
| 1.1 | 7377aac3f30c63d3227f9240154dce352c962676 | `katsura_bf` |
| 1.2 | 63425eecebecba82e79c5177ae1edb2c783264bb | `katsura_bf`, `katsura_bf_h4` |
| 1.3 | bda9b7b90bd2e744b50918507ea047063690cfef | `katsura_bf` signed off; `katsura_bf_h4` built, not signed off (clock latency) |

    git worktree add --detach ../katsura-1.1 7377aac3f30c63d3227f9240154dce352c962676
    cd ../katsura-1.1
    ln -s /var/cache/katsura-1.1 build
    make signoff

and the same with the other commits. Releases 1.0 and 1.1 build `katsura_bf` alone, under `build/`
in the layout of their release. The locked limits gained the derivative's file after release 1.1, so
the lock check of either release reports `signoff/katsura_bf_h4.limits.toml` as missing. Copying that
file in from the present checkout restores the lock check and changes nothing that is built.
Releases 1.2 and 1.3 build both levels.

## Required tools

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout.
- Python 3.11 with NumPy.
- The sky130A PDK at `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`) and the sky130hd
  platform of OpenROAD-flow-scripts at `$FLOW_HOME`, both read in place.
