# KATSURA-BF

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes a 48-element array as 16-bit complex baseband at 62.5 kS/s, forms 64 beams by
delay-and-sum with a focus that follows range, correlates each beam against a 16-tap LFM replica
for every Doppler hypothesis, and sends out one 40-bit detection record per beam and range cell.
It is a flat sky130hd block with eight SRAM macros, running at 80 MHz (1,280 cycles per sample
period) with a 20 MHz register port. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed KATSURA-BF, run signoff-v](doc/images/katsura_bf_routed.png)

The picture shows the routed `katsura_bf` of release 1.5 (run signoff-v), SRAMs pink and the clock
pin mid north, drawn by OpenROAD's `save_image` in `flow/finish.tcl`. The block is built at two
sign-off levels from one RTL: `katsura_bf` at three Doppler hypotheses and the derivative
`katsura_bf_h4` at four, the count that the requirements plan, with an outline of its own
(specification, section "The derivative katsura_bf_h4").

**Release 1.5: both levels are signed off.** Run signoff-v, a `make signoff` of commit dfae475 with
the locked limits and `SIGNOFF_RECORD=1`, ended `SIGNOFF PASS` at both levels, and every own check
passed at both, so `signoff/pending` is empty (`runs/signoff-v.rst`). At `katsura_bf` it reused the
stages through global route of trial-w, which ran from the same files; the derivative ran from the
floorplan on. The release commit is 88b63fc, named in full in "Building earlier releases" below (tag
`v1.5`, a label only). The hand-off views of both levels were written from that build, and both view checks
passed on them (`runs/handoff_manifest.rst`, `runs/handoff_manifest_katsura_bf_h4.rst`). The RTL of
both levels is frozen at commit ae7f6c2.

Release 1.5 mends a defect of release 1.4's RTL. After a short core reset the core performed a
request that was out across the reset on its own, and the port then started the host's held request
again, so an ARM that had armed a ping was acknowledged as refused. The port now abandons a request
when it sees the core in reset and starts it again, and the core leaves reset waiting for the request
level to fall, so only the restarted handshake is performed after the release (specification,
sections "Register port crossing" and "RTL freeze"). The sweep added to the bench run `reset_core`
fails 21 of its 120 ARM trials on release 1.4's RTL at both levels and passes on this one. The first
layout runs of the mended RTL overflowed global routing in the channel in front of the register
port's pins (runs signoff-t and signoff-u, `runs/signoff-t.rst`), so the floorplan now stands the
geometry table a macro channel east of the delay banks, which widens that channel from 170 to 280
um. This release is a new layout run, not an ECO of release 1.4: the flow's ECO stage
(`flow/eco.tcl`) runs in it as in every build, and no ECO script or metal patch stands outside the
build. The release notes are `doc/release_notes.rst`, and the integration notes for the chip, both
levels, are `doc/integration.rst`. Releases 1.0 (commit 8de45ea) and 1.1 (commit 7377aac) built
`katsura_bf` alone, releases 1.2 (commit 63425ee), 1.3 (commit bda9b7b) and 1.4 (commit f86463c)
both levels, and every release stays buildable from its commit (the tags are labels only).

![Routed katsura_bf_h4, run signoff-v](doc/images/katsura_bf_h4_routed.png)

The routed derivative of run signoff-v.

## Targets and results

Release 1.5 is run signoff-v (commit dfae475) at both levels, signed off at both; release 1.4 is run
signoff-s (commit fc8c2ac), also signed off at both levels.

| target | limit | `katsura_bf` 1.4, signoff-s | `katsura_bf` 1.5, signoff-v | `katsura_bf_h4` 1.5, signoff-v |
|---|---|---|---|---|
| setup, `func`, ss / tt / ff, extracted | 0 ns | +0.084 / +2.067 / +2.843 ns | +0.244 / +2.113 / +2.815 ns | +0.336 / +2.146 / +2.839 ns |
| hold, `func`, ss / tt / ff | 0 ns | +0.335 / +0.110 / +0.057 ns | +0.291 / +0.097 / +0.034 ns | +0.368 / +0.116 / +0.041 ns |
| setup, `scan_shift`, ss / tt / ff | 0 ns | +16.641 / +17.884 / +18.384 ns | +15.915 / +17.464 / +18.131 ns | +16.128 / +17.624 / +18.235 ns |
| hold, `scan_shift`, ss / tt / ff | 0 ns | +0.287 / +0.110 / +0.057 ns | +0.217 / +0.097 / +0.034 ns | +0.159 / +0.080 / +0.037 ns |
| busy cycles per range sample | at most 1,024 | 1,024 | 1,024 | 1,024 |
| cycles per record | at most 20 | 19.9 | 19.9 | 19.9 |
| idle standard-cell power over the inter-ping window (tt, extracted) | at most 15% of full load | 10.3% | 10.5% | 9.5% |
| G_MF clock stop / restart after `det_ready` falls / rises | at most 3 cycles | 2 / 3 | 2 / 3 | 2 / 3 |
| scan shift through every chain | no mismatch | 9 chains, 6,078 flops, 0 | 9 chains, 6,075 flops, 0 | 9 chains, 6,461 flops, 0 |
| control outputs unknown after reset (four-state, Icarus) | none | 0 of 879 edges | 0 of 879 edges | 0 of 879 edges |
| clk_core insertion delay at every sink | 2.9 to 3.5 ns | 2.963 to 3.454 ns, 0 of 5,996 outside | 2.958 to 3.463 ns, 0 of 5,996 outside | 2.959 to 3.323 ns, 0 of 6,382 outside |
| skew / region means against the 3.2 ns plan | 0.6 ns / 0.2 ns | 0.491 ns / 3.124 to 3.247 ns | 0.505 ns / 3.122 to 3.328 ns | 0.364 ns / 3.107 to 3.197 ns |
| gate cluster arrival against its 0.40 ns plan | 0.2 ns | 0.384 ns | 0.383 ns | 0.385 ns |
| clock slew at tt | at most 150 ps | 130.55 ps | 127.30 ps | 131.98 ps |
| port register skew, `func` at ss (clk_core / clk_cfg) | at most 0.5 / 1.5 ns | 0.248 / 0.008 ns | 0.252 / 0.007 ns | 0.152 / 0.009 ns |
| port register skew, `scan_shift` at ss | at most 1.2 ns | 0.445 ns | 0.280 ns | 0.200 ns |
| clock-domain crossings | pass | pass | pass | pass |
| utilization after global placement (floorplan check) | 45% within 1 point | 44.95% | 44.95% | 44.93% |
| outline | 3:2, clk_core mid north | the same | 2,733.78 x 1,822.52 um | 2,753.10 x 1,835.40 um |
| die area against its goal | at most 4,983,000 um2 (`katsura_bf`), 5,054,000 um2 (`katsura_bf_h4`) | 4,982,369 um2, pass | 4,982,369 um2, pass | 5,053,040 um2, pass |
| met5 supply straps on the chip grid | `VDD` every 90 um from the south edge, `VSS` halfway | the same | 40 straps, none off the grid | the same |
| logic cells | at most 1.5 x 74,000 | 58,265 | 58,198 | 61,647 |
| static IR drop per rail, feeds at the met5 strap ends (estimate) | at most 3% | 0.45%, edge channels 0.358% | 0.45%, edge channels 0.376% | 0.46%, edge channels 0.384% |
| power at tt, bench workload (estimate) | none | 106.63 mW | 106.65 mW | 110.04 mW |
| DRC, LVS, antennas | clean | 0, clean, pass | 0, clean, pass | 0, clean, pass |
| slew, capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over |
| endpoints under the timing exceptions | the record | 2,340 | 2,334 | 2,334 |
| RTL coverage (lines, branches) | 90% | 99.74%, 99.66% | 99.74%, 99.66% | 99.74%, 99.66% |
| mutants caught | 26 of 30, 14 of 20 control | 29, 20 | 29, 20 | 29, 20 |
| equivalence, RTL match, gate-level bench | pass | pass | pass | pass |
| timing models and abstract against the routed block (own checks) | pass | pass | pass | pass |

Figures on paths through the SRAM pins, and the power and IR figures, rest on the macros' typical-only
views and are estimates. The clock-net diodes are our query on the run's final databases
(`scripts/clock_diodes.tcl`).
Runs are recorded in `runs/` (`runs/runs.rst` is the table).

## Open items

Open after release 1.5 (run signoff-v):

- The `reset_core` sweep of a short core reset across an ARM, a write and a read has limits of its
  own: no trial was acknowledged before the reset asserted, so those branches of its checks never
  ran; its 10.3 ns step can pass over a window shorter than that; the host's clock phase against
  `clk_core` barely varies between trials; the tables are not reloaded between ARM trials; and the
  run stops at its first failure.
- Clock nets carry antenna diodes: 20 on 9 nets at `katsura_bf` and 35 on 16 at the derivative
  (`scripts/clock_diodes.tcl` on run signoff-v's final databases), against 34 on 13 and 32 on 10 in
  release 1.4 (run signoff-s). The clock slew limit holds (127.30 and 131.98 ps at tt).
- The ECO's clock step ended with faults at both levels in run signoff-s, which the next step's
  router cleared (`runs/eco-h.rst`). In run signoff-v every ECO step ended with none, at both levels;
  the cause was not traced, so a later build may meet it again. The final databases have no routing
  fault.
- One mutant survives the bench at both levels: an inverted range tag bit of sum lane 0. The
  testbench's range tag probes (`make bench` only, since the signoff command accepts no bench that
  reaches inside the design) found every lane tag held exactly five G_DS edges before the beam
  combine takes it, across stops, aborts and resets, which is the premise of the argument in the
  specification that it can change no output (runs bench-tag and bench-levels). The sign-off proof
  has not settled it.
- The interface's bound of 11 `clk_cfg` cycles from a request to its `cfg_ack` outside resets is
  derived from the port's cycle count; no test checks it (the bench saw at most 10, counted at its
  falling-edge host).
- `DOPPLER_HYPS` = 5 does not fit the 45% outline (run synth-trial).
- CI time: 1,054 s (15 passed) on a clean clone of ec2442c with an empty `HOME`, while run
  signoff-v ran beside it (run ci-s, `runs/ci-time.rst`), within the 20 minutes aimed at; 817 s in
  run ci-r on 7a7c8e2 on an idle machine.
- Memory: run signoff-v peaked at 20.38 of 47.19 GB at 13:53:22 (`runs/signoff-v-memory.rst`); at `katsura_bf` the stages
  through global route were reused from trial-w and are not in that record.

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
grid. It took 817 s with 15 steps passing on a clean clone of 7a7c8e2 with an empty `HOME`
(run ci-r, `runs/ci-time.rst`). Other targets, each at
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
commits are named here in full; the tag names `v1.0` to `v1.5` are labels only.

| release | commit | levels |
|---|---|---|
| 1.0 | 8de45eafcdddb1f41a75b5de0ac9f1af103c36fa | `katsura_bf` |
| 1.1 | 7377aac3f30c63d3227f9240154dce352c962676 | `katsura_bf` |
| 1.2 | 63425eecebecba82e79c5177ae1edb2c783264bb | `katsura_bf`, `katsura_bf_h4` |
| 1.3 | bda9b7b90bd2e744b50918507ea047063690cfef | `katsura_bf` signed off; `katsura_bf_h4` built, not signed off (clock latency) |
| 1.4 | f86463c29ac1f6a0ac92e20b609b137bba7ea1e0 | `katsura_bf`, `katsura_bf_h4`, both signed off |
| 1.5 | 88b63fc60af53f25ad0d6b701e7a3f42442eaa3d | `katsura_bf`, `katsura_bf_h4`, both signed off |

    git worktree add --detach ../katsura-1.1 7377aac3f30c63d3227f9240154dce352c962676
    cd ../katsura-1.1
    ln -s /var/cache/katsura-1.1 build
    make signoff

and the same with the other commits. Releases 1.0 and 1.1 build `katsura_bf` alone, under `build/`
in the layout of their release. The locked limits gained the derivative's file after release 1.1, so
the lock check of either release reports `signoff/katsura_bf_h4.limits.toml` as missing. Copying that
file in from the present checkout restores the lock check and changes nothing that is built.
Releases 1.2, 1.3, 1.4 and 1.5 build both levels.

## Required tools

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout.
- Python 3.11 with NumPy.
- The sky130A PDK at `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`) and the sky130hd
  platform of OpenROAD-flow-scripts at `$FLOW_HOME`, both read in place.
