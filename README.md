# KATSURA-BF

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes a 48-element array as 16-bit complex baseband at 62.5 kS/s, forms 64 beams by
delay-and-sum with a focus that follows range, correlates each beam against a 16-tap LFM replica
for every Doppler hypothesis, and sends out one 40-bit detection record per beam and range cell.
It is a flat sky130hd block with eight SRAM macros, running at 80 MHz (1,280 cycles per sample
period) with a 20 MHz register port. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed KATSURA-BF, run signoff-f](doc/images/katsura_bf_routed.png)

The picture shows the routed block of run signoff-f (SRAMs pink, the clock pin mid north), drawn by
OpenROAD's `save_image` in `flow/finish.tcl`.

**Release 1.1, signed off: `SIGNOFF PASS` from `make signoff` at commit 7377aac (run signoff-f),
tagged `v1.1`.** It puts every met5 supply shape on the chip grid, gives the abstract the antenna
figures of every signal pin, and sizes up the repeaters on the `det_*` outputs. The clean
`make signoff` of commit 01046f8 built the block from an empty `build/` in a fresh clone beside the
locked limits and passed every own check and every check of the signoff command but the record, on
one figure that the new placement moved (the endpoints covered by the scan_shift reset exceptions,
2,348 against 2,388). That figure was recorded on the same build with `signoff run --record`, and
`make signoff` at 7377aac, which adds the record and changes no input of the build, rebuilt no stage
and ended `SIGNOFF PASS` with `signoff/pending` empty and every own check passing. The hand-off views
were written from that build at 7377aac, and both view checks passed on them
(`runs/handoff_manifest.rst`). Release 1.0 (commit 8de45ea, tag `v1.0`, run signoff-e) stays
buildable from its tag. The release notes are `doc/release_notes.rst`, and the integration notes
for the chip are `doc/integration.rst`. `DOPPLER_HYPS` is 3.

**RTL freeze.** The RTL (`rtl/`, `design.json`) is frozen at commit ad14688. Nothing in the routed
runs has called for an RTL change: every miss so far lay in the back end.

## Targets and results

Every figure below comes from run signoff-f, the clean `make signoff` of commit 01046f8, on the
build that the release was signed off from.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `func`, ss / tt / ff, extracted | 0 ns | +0.025 / +2.196 / +2.897 ns | signoff-f, 01046f8 |
| hold, `func`, ss / tt / ff | 0 ns | +0.479 / +0.188 / +0.097 ns | signoff-f, 01046f8 |
| setup / hold, `scan_shift`, ss (hold at ff) | 0 ns | +13.758 / +0.142 ns (+0.032 ns) | signoff-f, 01046f8 |
| busy cycles per range sample | at most 1,024 | 1,024 | signoff-f (bench) |
| cycles per record | at most 20 | 19.9 | signoff-f (bench) |
| idle standard-cell power over the inter-ping window | at most 15% of full load | 8.4% (tt, extracted parasitics) | checks/idle_power.py in signoff-f |
| G_MF clock stop / restart after `det_ready` falls / rises | at most 3 cycles | 2 / 3 | checks/stop_restart.py in signoff-f |
| scan shift through every chain | no mismatch | 9 chains, 6,028 flops, 0 mismatches | checks/scan_shift.py in signoff-f |
| control outputs unknown after reset (four-state, Icarus) | none | none in 804 sampled edges | checks/four_state.py in signoff-f |
| clk_core insertion delay at every sink | 2.9 to 3.5 ns | 2.990 to 3.373 ns, all 5,949 sinks | clock_latency in signoff-f |
| skew / region means against the 3.2 ns plan | 0.6 ns / 0.2 ns | 0.382 ns / 3.145 to 3.187 ns | clock_latency in signoff-f |
| gate cluster arrival against its 0.40 ns plan | 0.2 ns | 0.376 ns | clock_latency in signoff-f |
| utilization at global placement | 45% within 1 point | 44.87% without repair buffers | floorplan check in signoff-f |
| outline | 3:2, clk_core mid north, at most 4,983,000 um2 | 2,733.78 x 1,822.52 um (4,982,369 um2), mid north | signoff-f |
| met5 supply straps on the chip grid | `VDD` on every multiple of 90 um from the south edge, `VSS` halfway, 3.2 um | 40 straps across the die, no met5 shape off the grid (power grid and final) | power grid check in signoff-f |
| logic cells (planned about 58,600 at 3 hypotheses) | at most 1.5 x 74,000 | 57,966 | signoff-f (size) |
| static IR drop per rail, feeds at the met5 strap ends | at most 3% | 0.45% (8.07 mV), edge channels at most 0.37%, estimate (typical SRAM views) | signoff-f, scripts/channel_drop.py |
| DRC, LVS | clean | 0 markers, LVS clean | signoff-f |
| antennas | clean | 0 nets | signoff-f |
| slew, capacitance | Liberty and SDC limits | 0 pins over, every corner | signoff-f |
| clock slew at tt | at most 150 ps | 145.39 ps | signoff-f |
| RTL coverage (lines, branches) | 90% | 99.45%, 99.48% | signoff-f |
| mutants caught | 85% of 30, 70% of 20 control | 96.7%, 100% | signoff-f |
| equivalence, RTL match, gate-level bench, crossings | pass | pass | signoff-f |

Figures on paths through the SRAM pins, and the power and IR figures, rest on the macros' typical-only
views and are estimates. Runs are recorded in `runs/` (`runs/runs.rst` is the table).

## Open items

- One mutant survives the bench: an inverted range tag bit of sum lane 0. The testbench's range tag
  probes (`make bench` only, since the signoff command accepts no bench that reaches inside the
  design) found every lane tag held exactly five G_DS edges before the beam combine takes it, across
  stops, aborts and resets, which is the premise of the argument in the specification that it can
  change no output (run bench-tag). The sign-off proof has not settled it.
- `DOPPLER_HYPS` = 5 does not fit the 45% outline (run synth-trial).
- CI took 1,485 s and 1,729 s on clean clones of commits 01046f8 and 28571c1 with an empty `HOME`,
  7 passed each time, 285 to 529 s over the 20 minutes aimed at (run ci-time). Global placement took
  1,104 and 1,302 s of it. Most of that is the resizer inside the two timing-driven passes, which
  runs on one thread, and only other timing-driven or repair settings would shorten it, which would
  change the design's closure.
- The worst setup path (+0.025 ns at ss) is an SRAM read of `u_rep0` into the register port's
  replica capture, an estimate on the macro's typical view. Moving the capture registers toward the
  macro, or an earlier clock at the macro, is the next step and has not been tried (run signoff-f).
- The release was not signed off by one clean run alone: the clean `make signoff` of 01046f8 failed
  the record check on the moved endpoint count, which was then recorded on that build (run
  signoff-f).

## Using it

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `make ci`: the model tests, the check that `tests/cases` matches the model, `make bench` with
the range tag probes, `signoff run signoff/katsura_bf.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement, `signoff run --early` on the placed database, and
`flow/check_floorplan.py`, which also holds the placed design's met5 shapes to the chip grid. Other
targets:

| target | does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its ten runs |
| `make model-cases` | regenerates `tests/cases` from the reference model |
| `make synth floorplan pdn place` | the flow stages, each with its checkpoint under `build/` |
| `make scan-stitch cts global-route route eco final gds` | the back end after placement, each stage with its checkpoint; `ECO_STEPS` lists the ECO's steps in order |
| `make signoff` | from a clean checkout to GDS, then `signoff run` whole beside the project's own checks, the worst-path excerpts and the IR drop in the edge channels (`scripts/signoff_all.sh`); it took 2 h 55 min in run signoff-f |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of the routed build: GDS, abstract LEF with antenna figures, timing models per mode at ss, tt and ff, SPEF at ss, tt and ff, netlist, both SDCs, trunk plan, and a manifest (`make handoff-record` copies it to `runs/handoff_manifest.rst`) |
| `make check-timing-model check-abstract` | the timing models and the abstract against the routed block |
| `make path-excerpts` | the worst paths of a signoff run for its record |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets, its met5 shapes included |
| `make check-power-grid` | holds every met5 shape of the power-grid and final DEFs to the chip grid |
| `make channel-drop` | the worst IR drop in the edge channels, from a signoff run's IR analysis |
| `make check-scan-shift check-four-state check-idle-power check-stop-restart` | the project's own gate-level checks (`NETLIST=`, and `SPEF=` for idle power) |
| `make check-clock-latency` | the trunk's latencies on the routed database, into `doc/trunk_plan.rst` |

Each own check has a `-selftest` target that runs it once on a bad input and expects it to fail.
A stage reruns when the contents of its inputs change, not their dates.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).

## Required tools

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout.
- Python 3.11 with NumPy.
- The sky130A PDK at `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`) and the sky130hd
  platform of OpenROAD-flow-scripts at `$FLOW_HOME`, both read in place.
