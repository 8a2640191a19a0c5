# KATSURA-BF

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes a 48-element array as 16-bit complex baseband at 62.5 kS/s, forms 64 beams by
delay-and-sum with a focus that follows range, correlates each beam against a 16-tap LFM replica
for every Doppler hypothesis, and sends out one 40-bit detection record per beam and range cell.
It is a flat sky130hd block with eight SRAM macros, running at 80 MHz (1,280 cycles per sample
period) with a 20 MHz register port. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed KATSURA-BF, run signoff-f](doc/images/katsura_bf_routed.png)

The picture shows the routed block of release 1.1 (run signoff-f), SRAMs pink and the clock pin mid
north, drawn by OpenROAD's `save_image` in `flow/finish.tcl`. The block is built at two sign-off
levels from one RTL: `katsura_bf` at three Doppler hypotheses, which is the released block, and the
derivative `katsura_bf_h4` at four, the count that the requirements plan, with an outline of its own
(specification, section "The derivative katsura_bf_h4").

**Release 1.1 of `katsura_bf`, signed off: `SIGNOFF PASS` from `make signoff` at commit 7377aac (run
signoff-f), tagged `v1.1`.** Its figures are in the first result column below. The clean `make
signoff` of commit 01046f8 built it and passed every check but the record, on one endpoint count
that the new placement moved, which was then recorded on the same build. `make signoff` at 7377aac
ended `SIGNOFF PASS` with `signoff/pending` empty (`runs/signoff-f.rst`). Release 1.0 (commit 8de45ea,
tag `v1.0`) and release 1.1 stay buildable from their tags (see "Building release 1.1" below). The
release notes are `doc/release_notes.rst`, and the integration notes for the chip are
`doc/integration.rst`.

**Both levels, first full pass: not signed off.** One clean `make signoff` of commit e27da66 (run
signoff-g, `runs/signoff-g.rst`) built both levels side by side to GDS and ran the signoff command
and every own check at each. It ended `SIGNOFF FAIL` at both levels. DRC, LVS, antennas, electrical
limits, IR drop, the gate-level bench, equivalence, coverage and mutants pass at both. The misses
stand in `signoff/pending` with their figures (see Open items). The RTL and design descriptions of
both levels are frozen at commit e27da66. Since release 1.1 synthesis keeps each matched-filter
lane's restart flops (run trial-h4), so `katsura_bf` was rebuilt in full and its release 1.1
figures are no longer what `make signoff` builds.

![Routed katsura_bf_h4, run signoff-g](doc/images/katsura_bf_h4_routed.png)

The routed derivative of run signoff-g.

## Targets and results

Release 1.1 is run signoff-f (commit 01046f8, signed at 7377aac). Both levels of the present flow are
run signoff-g (commit e27da66). Misses are in bold.

| target | limit | `katsura_bf` 1.1, signoff-f | `katsura_bf`, signoff-g | `katsura_bf_h4`, signoff-g |
|---|---|---|---|---|
| setup, `func`, ss / tt / ff, extracted | 0 ns | +0.025 / +2.196 / +2.897 ns | **-0.022** / +2.194 / +2.867 ns | **-0.048** / +2.204 / +2.864 ns |
| hold, `func`, ss / tt / ff | 0 ns | +0.479 / +0.188 / +0.097 ns | +0.434 / +0.168 / +0.070 ns | +0.305 / +0.077 / +0.034 ns |
| setup / hold, `scan_shift`, ss (hold at ff) | 0 ns | +13.758 / +0.142 ns (+0.032 ns) | +13.711 / +0.107 ns (+0.015 ns) | +13.669 / +0.305 ns (+0.034 ns) |
| busy cycles per range sample | at most 1,024 | 1,024 | 1,024 | 1,024 |
| cycles per record | at most 20 | 19.9 | 19.9 | 19.9 |
| idle standard-cell power over the inter-ping window (tt, extracted) | at most 15% of full load | 8.4% | 9.0% | 8.3% |
| G_MF clock stop / restart after `det_ready` falls / rises | at most 3 cycles | 2 / 3 | 2 / 3 | 2 / 3 |
| scan shift through every chain | no mismatch | 9 chains, 6,028 flops, 0 | 9 chains, 6,032 flops, 0 | 9 chains, 6,418 flops, 0 |
| control outputs unknown after reset (four-state, Icarus) | none | 0 of 804 edges | 0 of 804 edges | 0 of 804 edges |
| clk_core insertion delay at every sink | 2.9 to 3.5 ns | 2.990 to 3.373 ns, 0 of 5,949 outside | 2.95 to 3.42 ns, 0 of 5,953 outside | **2.860** to 3.41 ns, **1 of 6,339 outside** |
| skew / region means against the 3.2 ns plan | 0.6 ns / 0.2 ns | 0.382 ns / 3.145 to 3.187 ns | 0.463 ns / 3.085 to 3.199 ns | 0.546 ns / 3.088 to 3.172 ns |
| gate cluster arrival against its 0.40 ns plan | 0.2 ns | 0.376 ns | 0.374 ns | 0.381 ns |
| clock slew at tt | at most 150 ps | 145.39 ps | 135.56 ps | **253.67 ps** (one pin) |
| port register skew, `scan_shift` at ss | at most 1.2 ns | 1.177 ns | **1.543 ns** | within |
| utilization after global placement (floorplan check) | 45% within 1 point | 44.87% | 44.87% | 44.88% |
| outline | 3:2, clk_core mid north | 2,733.78 x 1,822.52 um (4,982,369 um2) | the same | 2,753.10 x 1,835.40 um (5,053,040 um2) |
| die area goal | `katsura_bf`: at most 4,983,000 um2 | pass | pass | none locked yet |
| met5 supply straps on the chip grid | `VDD` every 90 um from the south edge, `VSS` halfway | 40 straps, none off the grid | the same | the same |
| logic cells | at most 1.5 x 74,000 | 57,966 | 57,965 | 61,565 |
| static IR drop per rail, feeds at the met5 strap ends (estimate) | at most 3% | 0.45%, edge channels 0.37% | 0.44%, edge channels 0.36% | 0.45%, edge channels 0.37% |
| power at tt, bench workload (estimate) | none | 105.96 mW | 104.73 mW | 108.57 mW |
| DRC, LVS, antennas | clean | 0, clean, pass | 0, clean, pass | 0, clean, pass |
| slew, capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over |
| routing check | pass | pass | **killed for memory** in the whole run, pass alone | pass |
| RTL coverage (lines, branches) | 90% | 99.45%, 99.48% | 99.45%, 99.48% | 99.45%, 99.48% |
| mutants caught | 26 of 30, 14 of 20 control | 29, 20 | 29, 20 | 29, 20 |
| equivalence, RTL match, gate-level bench, crossings | pass | pass | pass | pass |

Figures on paths through the SRAM pins, and the power and IR figures, rest on the macros' typical-only
views and are estimates. Runs are recorded in `runs/` (`runs/runs.rst` is the table). CI took
1,611 s on a clean clone of e27da66 and 1,597 s on one of a3360d7, with an empty `HOME` and 14 steps
passing each time (runs ci-g and ci-h).

## Open items

The rows of `signoff/pending`, from run signoff-g:

- Setup at ss on the replica readback from `u_rep0` into the register port's `rep_capture_q`:
  -0.022 ns at `katsura_bf` and -0.048 ns at `katsura_bf_h4`, the only setup misses (estimates on the
  macro's typical view). The capture registers sit with the register port by the south edge, so the
  read data crosses the die in the half cycle after the macro's falling-edge launch. Next, place
  them beside `u_rep0`'s data pins, as the plan asks of every SRAM capture register.
- Port register skew in `scan_shift` at ss at `katsura_bf`, 1.543 ns against 1.2 ns: the clk_cfg
  tree's root delay for shift puts the register port's port registers late (1.177 ns in release 1.1).
  Next, lower that delay while keeping the shift hold margin it was added for.
- One clock pin at `katsura_bf_h4`, `u_input.u_multiply_i.b[4]`, hung by the tree builder on an upper
  G_IN branch beside eight antenna diodes: 253.67 ps of clock slew at tt and 2.860 ns of latency,
  outside the window (own clock-latency check). Next, give such registers a leaf buffer before
  antenna repair.
- The routing check of `katsura_bf` could not finish: one tile was killed for memory while both
  levels signed off at `-j 6`. Run alone on the same build it passed, 6 of 6 items. `make signoff`
  now runs the signoff command at `-j 4` per level, which has not been tried yet.
- The record: at `katsura_bf` the endpoints covered by the scan_shift reset exceptions went from
  2,348 to 2,334 with the new chain order, which failed the record check of run signoff-g. That
  figure was then recorded on the same build (`signoff run --record --only exceptions`). The
  derivative has no recorded figures yet.
- The derivative's die-area goal is not in its locked limits yet. Its outline from the frozen
  netlist is 2,753.10 x 1,835.40 um (5,053,040 um2).
- One mutant survives the bench at both levels: an inverted range tag bit of sum lane 0. The
  testbench's range tag probes (`make bench` only, since the signoff command accepts no bench that
  reaches inside the design) found every lane tag held exactly five G_DS edges before the beam
  combine takes it, across stops, aborts and resets, which is the premise of the argument in the
  specification that it can change no output (runs bench-tag and bench-levels). The sign-off proof
  has not settled it.
- `DOPPLER_HYPS` = 5 does not fit the 45% outline (run synth-trial).
- CI took 1,611 s and 1,597 s at both levels (runs ci-g and ci-h), about 400 s over the 20 minutes
  aimed at. The derivative's
  placement is the longest step, and most of it is the single-threaded resizer.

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
placement, `signoff run --early` on the placed database, and `flow/check_floorplan.py`, which also
holds the placed design's met5 shapes to the chip grid. It took 1,611 s with 14 steps passing on a
clean clone of e27da66 (run ci-g), 411 s over the 20 minutes aimed at. Other targets, each at
`LEVEL=katsura_bf` unless given another:

| target | does |
|---|---|
| `make bench` | builds the level's testbench with Verilator under `build/LEVEL/bench` and runs its eleven runs |
| `make model-cases` | regenerates `tests/cases/h3` and `tests/cases/h4` from the reference model |
| `make model-check model-check-selftest` | holds both case sets to the model, and shows the check failing on a set made at the wrong count |
| `make level-files check-level-files` | writes, or checks, the derivative's top `rtl/katsura_bf_h4.sv` and its configuration `signoff/katsura_bf_h4.toml` from `katsura_bf`'s |
| `make synth floorplan pdn place` | the flow stages, each with its checkpoint under `build/LEVEL/` |
| `make scan-stitch cts global-route route eco final gds` | the back end after placement, each stage with its checkpoint; `ECO_STEPS` lists the ECO's steps in order |
| `make signoff` | both levels side by side from a clean checkout to GDS, then `signoff run` whole at each beside the project's own checks, the worst-path excerpts and the IR drop in the edge channels (`scripts/signoff_all.sh LEVEL`); placement takes 4 threads per level, routing and the ECO 7, the signoff command 4 |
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

### Building release 1.1

Release 1.1 builds from its tag, in a checkout of its own:

    git worktree add ../katsura-1.1 v1.1
    cd ../katsura-1.1
    ln -s /var/cache/katsura-1.1 build
    make signoff

Its `make signoff` builds `katsura_bf` alone, under `build/` in the layout of that release. The
locked limits gained the derivative's file after the release, so its lock check reports
`signoff/katsura_bf_h4.limits.toml` as missing. Copying that file in from the present checkout
restores the lock check of the release and changes nothing that is built.

## Required tools

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout.
- Python 3.11 with NumPy.
- The sky130A PDK at `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`) and the sky130hd
  platform of OpenROAD-flow-scripts at `$FLOW_HOME`, both read in place.
