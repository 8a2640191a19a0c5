# KATSURA-BF

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes a 48-element array as 16-bit complex baseband at 62.5 kS/s, forms 64 beams by
delay-and-sum with a focus that follows range, correlates each beam against a 16-tap LFM replica
for every Doppler hypothesis, and sends out one 40-bit detection record per beam and range cell.
It is a flat sky130hd block with eight SRAM macros, running at 80 MHz (1,280 cycles per sample
period) with a 20 MHz register port. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed KATSURA-BF, run signoff-w](doc/images/katsura_bf_routed.png)

The picture shows the routed `katsura_bf` of release 1.6 (run signoff-w), SRAMs pink and the clock
pin mid north, drawn by OpenROAD's `save_image` in `flow/finish.tcl`. The block is built at two
sign-off levels from one RTL: `katsura_bf` at three Doppler hypotheses and the derivative
`katsura_bf_h4` at four, the count that the requirements plan, with an outline of its own
(specification, section "The derivative katsura_bf_h4").

**Release 1.6: both levels are signed off.** Run signoff-w, a `make signoff` with the locked limits
and `SIGNOFF_RECORD=1`, ended `SIGNOFF PASS` at both levels at commit e760e06, and every own check
passed at both, so `signoff/pending` is empty (`runs/signoff-w.rst`). It built both levels from an
empty build in a clean clone. Its first pass failed only the crossing check, whose entry named the
new synchronized level by its RTL name; e760e06 lists it by its netlist name, and a second
`make signoff` on the same build, which found every flow stage's inputs unchanged, signed off both
levels. The release commit is 5c47159, named in full in "Building earlier releases" below (tag `v1.6`,
a label only). The hand-off views of both levels were written from that build, and both view checks
passed on them (`runs/handoff_manifest.rst`, `runs/handoff_manifest_katsura_bf_h4.rst`). The RTL of
both levels is frozen at commit 5e010f9.

Release 1.6 mends a defect of release 1.5's RTL. A request that the host raised just after a short
core reset could start before the register port had seen the reset; the core performed it, and the
port then abandoned it and started it again, so it was performed twice and an ARM that had armed a
ping was acknowledged as refused. The port's synchronized core-in-reset flag now goes back to the
core, which takes no request after its reset until it has seen that level rise and fall
(specification, sections "Register port crossing" and "RTL freeze"). The ARM trials added to the
bench run `reset_core` refuse 62 of the 100 ARMs raised at the host's first drive after the release
on release 1.5's RTL, at both levels, and none on this one. This release is a new layout run, not an
ECO of release 1.5: the floorplan, constraints and flow scripts are those of release 1.5, the flow's
ECO stage (`flow/eco.tcl`) runs in it as in every build, and no ECO script or metal patch stands
outside the build. The release notes are `doc/release_notes.rst`, and the integration notes for the
chip, both levels, are `doc/integration.rst`. Releases 1.0 (commit 8de45ea) and 1.1 (commit 7377aac)
built `katsura_bf` alone, releases 1.2 (commit 63425ee), 1.3 (commit bda9b7b), 1.4 (commit f86463c)
and 1.5 (commit 88b63fc) both levels, and every release stays buildable from its commit (the tags are
labels only).

![Routed katsura_bf_h4, run signoff-w](doc/images/katsura_bf_h4_routed.png)

The routed derivative of run signoff-w.

## Targets and results

Release 1.6 is run signoff-w (commit e760e06) at both levels, signed off at both; release 1.5 is run
signoff-v (commit dfae475), also signed off at both levels.

| target | limit | `katsura_bf` 1.5, signoff-v | `katsura_bf` 1.6, signoff-w | `katsura_bf_h4` 1.6, signoff-w |
|---|---|---|---|---|
| setup, `func`, ss / tt / ff, extracted | 0 ns | +0.244 / +2.113 / +2.815 ns | +0.331 / +2.188 / +2.858 ns | +0.440 / +2.271 / +2.937 ns |
| hold, `func`, ss / tt / ff | 0 ns | +0.291 / +0.097 / +0.034 ns | +0.302 / +0.081 / +0.031 ns | +0.359 / +0.114 / +0.049 ns |
| setup, `scan_shift`, ss / tt / ff | 0 ns | +15.915 / +17.464 / +18.131 ns | +16.462 / +17.834 / +18.375 ns | +16.048 / +17.644 / +18.306 ns |
| hold, `scan_shift`, ss / tt / ff | 0 ns | +0.217 / +0.097 / +0.034 ns | +0.280 / +0.081 / +0.031 ns | +0.339 / +0.102 / +0.045 ns |
| busy cycles per range sample | at most 1,024 | 1,024 | 1,024 | 1,024 |
| cycles per record | at most 20 | 19.9 | 19.9 | 19.9 |
| idle standard-cell power over the inter-ping window (tt, extracted) | at most 15% of full load | 10.5% | 10.5% | 9.9% |
| G_MF clock stop / restart after `det_ready` falls / rises | at most 3 cycles | 2 / 3 | 2 / 3 | 2 / 3 |
| scan shift through every chain | no mismatch | 9 chains, 6,075 flops, 0 | 9 chains, 6,079 flops, 0 | 9 chains, 6,465 flops, 0 |
| control outputs unknown after reset (four-state, Icarus) | none | 0 of 879 edges | 0 of 879 edges | 0 of 879 edges |
| clk_core insertion delay at every sink | 2.9 to 3.5 ns | 2.958 to 3.463 ns, 0 of 5,996 outside | 2.984 to 3.393 ns, 0 of 6,000 outside | 2.930 to 3.392 ns, 0 of 6,386 outside |
| skew / region means against the 3.2 ns plan | 0.6 ns / 0.2 ns | 0.505 ns / 3.122 to 3.328 ns | 0.409 ns / 3.120 to 3.244 ns | 0.462 ns / 3.111 to 3.238 ns |
| gate cluster arrival against its 0.40 ns plan | 0.2 ns | 0.383 ns | 0.382 ns | 0.385 ns |
| clock slew at tt | at most 150 ps | 127.30 ps | 141.45 ps | 133.40 ps |
| port register skew, `func` at ss (clk_core / clk_cfg) | at most 0.5 / 1.5 ns | 0.252 / 0.007 ns | 0.229 / 0.010 ns | 0.176 / 0.013 ns |
| port register skew, `scan_shift` at ss | at most 1.2 ns | 0.280 ns | 0.230 ns | 0.293 ns |
| clock-domain crossings | pass | pass | pass | pass |
| utilization after global placement (floorplan check) | 45% within 1 point | 44.95% | 44.95% | 44.93% |
| outline | 3:2, clk_core mid north | 2,733.78 x 1,822.52 um | 2,733.78 x 1,822.52 um | 2,753.10 x 1,835.40 um |
| die area against its goal | at most 4,983,000 um2 (`katsura_bf`), 5,054,000 um2 (`katsura_bf_h4`) | 4,982,369 um2, pass | 4,982,369 um2, pass | 5,053,040 um2, pass |
| met5 supply straps on the chip grid | `VDD` every 90 um from the south edge, `VSS` halfway | 40 straps, none off the grid | 40 straps, none off the grid | the same |
| logic cells | at most 1.5 x 74,000 | 58,198 | 58,278 | 61,629 |
| static IR drop per rail, feeds at the met5 strap ends (estimate) | at most 3% | 0.45%, edge channels 0.376% | 0.44%, edge channels 0.369% | 0.46%, edge channels 0.384% |
| power at tt, bench workload (estimate) | none | 106.65 mW | 106.66 mW | 109.97 mW |
| DRC, LVS, antennas | clean | 0, clean, pass | 0, clean, pass | 0, clean, pass |
| slew, capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over |
| endpoints under the timing exceptions | the record | 2,334 | 2,344 | 2,344 |
| RTL coverage (lines, branches) | 90% | 99.74%, 99.66% | 99.48%, 99.49% | 99.48%, 99.49% |
| mutants caught | 26 of 30, 14 of 20 control | 29, 20 | 29, 20 | 29, 20 |
| equivalence, RTL match, gate-level bench | pass | pass | pass | pass |
| timing models and abstract against the routed block (own checks) | pass | pass | pass | pass |

Figures on paths through the SRAM pins, and the power and IR figures, rest on the macros' typical-only
views and are estimates. The clock-net diodes are our query on the run's final databases
(`scripts/clock_diodes.tcl`).
Runs are recorded in `runs/` (`runs/runs.rst` is the table).

## Open items

Open after release 1.6 (run signoff-w):

- The `reset_core` sweep of a short core reset across an ARM, a write and a read has limits of its
  own: no trial was acknowledged before the reset asserted, so those branches of its checks never
  ran; its 10.3 ns step can pass over a window shorter than that; the host's clock phase against
  `clk_core` barely varies between trials; the tables are not reloaded between ARM trials; and the
  run stops at its first failure.
- The ARM trials at the end of `reset_core` neither set nor report the reset's phase against
  `clk_core`, try only the host's first drive after the release (not the second), and place every
  pulse of their second set over a falling `clk_cfg` edge. Their pings run on undefined tables, so
  those records are checked for count and order only.
- Clock nets carry antenna diodes: 21 on 12 nets at `katsura_bf` and 44 on 11 at the derivative, 18
  of them on one G_DS branch net (`scripts/clock_diodes.tcl` on run signoff-w's final databases),
  against 20 on 9 and 35 on 16 in release 1.5 (run signoff-v). The clock slew limit holds (141.45 and
  133.40 ps at tt against 150 ps).
- The ECO's clock step ended with faults at both levels in run signoff-s, which the next step's
  router cleared (`runs/eco-h.rst`). In run signoff-v every ECO step ended with none; in run
  signoff-w the clock step ended with 60 at the derivative and none at `katsura_bf`, and the next
  step's router cleared them. The cause was not traced. The final databases have no routing fault.
- One mutant survives the bench at both levels: an inverted range tag bit of sum lane 0. The
  testbench's range tag probes (`make bench` only, since the signoff command accepts no bench that
  reaches inside the design) found every lane tag held exactly five G_DS edges before the beam
  combine takes it, across stops, aborts and resets, which is the premise of the argument in the
  specification that it can change no output (runs bench-tag and bench-levels). The sign-off proof
  has not settled it.
- The interface's bound of 11 `clk_cfg` cycles from a request to its `cfg_ack` outside resets is
  derived from the port's cycle count; no test checks it (the bench saw at most 10, counted at its
  falling-edge host).
- The worst `func` setup path of `katsura_bf` is now inside the register port, from the command
  direction register through the port's write enable into a sticky STATUS bit (+0.331 ns, 33 cells,
  run signoff-w). The port's readback class was last queried in run signoff-q.
- `DOPPLER_HYPS` = 5 does not fit the 45% outline (run synth-trial).
- CI time: 973 s (15 passed) on a clean clone of e760e06 with an empty `HOME`, while run signoff-w's
  second pass ran beside it (run ci-t, `runs/ci-time.rst`), within the 20 minutes aimed at.
- Memory: the first pass of run signoff-w peaked at 21.61 of 47.19 GB at 18:33:29, with the hand-off
  views being written beside it, and the second pass at 20.82 GB at 19:47:46
  (`runs/signoff-w-memory.rst`).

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
grid. It took 973 s with 15 steps passing on a clean clone of e760e06 with an empty `HOME`, beside
a sign-off run (run ci-t, `runs/ci-time.rst`). Other targets, each at
`LEVEL=katsura_bf` unless given another:

| target | does |
|---|---|
| `make bench` | builds the level's testbench with Verilator under `build/LEVEL/bench` and runs its twelve runs |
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
commits are named here in full; the tag names `v1.0` to `v1.6` are labels only.

| release | commit | levels |
|---|---|---|
| 1.0 | 8de45eafcdddb1f41a75b5de0ac9f1af103c36fa | `katsura_bf` |
| 1.1 | 7377aac3f30c63d3227f9240154dce352c962676 | `katsura_bf` |
| 1.2 | 63425eecebecba82e79c5177ae1edb2c783264bb | `katsura_bf`, `katsura_bf_h4` |
| 1.3 | bda9b7b90bd2e744b50918507ea047063690cfef | `katsura_bf` signed off; `katsura_bf_h4` built, not signed off (clock latency) |
| 1.4 | f86463c29ac1f6a0ac92e20b609b137bba7ea1e0 | `katsura_bf`, `katsura_bf_h4`, both signed off |
| 1.5 | 88b63fc60af53f25ad0d6b701e7a3f42442eaa3d | `katsura_bf`, `katsura_bf_h4`, both signed off |
| 1.6 | 5c4715942310640ca824e684349fc02e949e4519 | `katsura_bf`, `katsura_bf_h4`, both signed off |

    git worktree add --detach ../katsura-1.1 7377aac3f30c63d3227f9240154dce352c962676
    cd ../katsura-1.1
    ln -s /var/cache/katsura-1.1 build
    make signoff

and the same with the other commits. Releases 1.0 and 1.1 build `katsura_bf` alone, under `build/`
in the layout of their release. The locked limits gained the derivative's file after release 1.1, so
the lock check of either release reports `signoff/katsura_bf_h4.limits.toml` as missing. Copying that
file in from the present checkout restores the lock check and changes nothing that is built.
Releases 1.2 to 1.6 build both levels.

## Required tools

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout.
- Python 3.11 with NumPy.
- The sky130A PDK at `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`) and the sky130hd
  platform of OpenROAD-flow-scripts at `$FLOW_HOME`, both read in place.
