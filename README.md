# KATSURA-BF

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes a 48-element array as 16-bit complex baseband at 62.5 kS/s, forms 64 beams by
delay-and-sum with a focus that follows range, correlates each beam against a 16-tap LFM replica
for every Doppler hypothesis, and sends out one 40-bit detection record per beam and range cell.
It is a flat sky130hd block with eight SRAM macros, running at 80 MHz (1,280 cycles per sample
period) with a 20 MHz register port. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed KATSURA-BF, run signoff-i](doc/images/katsura_bf_routed.png)

The picture shows the routed `katsura_bf` of release 1.2 (run signoff-i), SRAMs pink and the clock
pin mid north, drawn by OpenROAD's `save_image` in `flow/finish.tcl`. The block is built at two
sign-off levels from one RTL: `katsura_bf` at three Doppler hypotheses and the derivative
`katsura_bf_h4` at four, the count that the requirements plan, with an outline of its own
(specification, section "The derivative katsura_bf_h4").

**Release 1.2, both levels signed off: `SIGNOFF PASS` at `katsura_bf` and at `katsura_bf_h4` from one
clean `make signoff` of commit e5a5b3f (run signoff-i), release commit 63425ee.** The run built both levels
from an empty `build/` side by side with the locked limits compared and `signoff/pending` empty, and
every own check passed at both (`runs/signoff-i.rst`). It recorded its figures, which commit 0a3ab5f
adds with the measured trunk tables, and the hand-off views of both levels were written at 0a3ab5f
from that build. Release 1.2's RTL is that frozen at commit e27da66. Releases 1.0 (commit 8de45ea)
and 1.1 (commit 7377aac) built `katsura_bf` alone, and every release stays buildable from its commit
(see "Building earlier releases" below; the tags are labels only). The release notes are `doc/release_notes.rst`,
and the integration notes for the chip, both levels, are `doc/integration.rst`.

**Since release 1.2** (toward release 1.3; not signed off, release 1.2 stays the signed-off design):

- The register port's worst paths are fixed at their cause. In release 1.2 the five worst setup
  paths at both levels began at the command address bit `apod_index[0]`, which fed the address
  decode, the weights' 48-way write decode and read mux and the reply mux in one cycle. The decode
  is now registered in a cycle of its own, the weights' index is a register of its own, weight
  reads are captured before the reply, and the configuration registers' write strobes are
  registered (RTL frozen at af852a3; specification, section "RTL freeze"). Each access takes one
  `clk_core` cycle more, a weight read three more; the interface gives no cycle count. The class's
  worst path at the derivative went from +0.133 ns (run signoff-i) to +1.719 ns (run signoff-m,
  our query; `runs/register-port-paths.rst`). At `katsura_bf` the paths into the reply and the
  configuration registers have 2.1 ns and more, but one weight read-mux bit reaches its capture
  register at +0.023 ns, across seven wire buffers: that register was placed by the reply mux.
- The count of endpoints under the timing exceptions moved with routing because the reset
  exceptions had no `-to` and took in the antenna diodes on the reset nets; they now end at the
  registers' pins (`runs/excepted-a.rst`).
- `make signoff` starts each level's flow, signoff command and own check through a memory gate
  (`scripts/memory_gate.py`) that keeps the budgeted steps under 80% of the machine's memory, with
  each step's budget its measured peak (`runs/signoff-i-memory.rst`, `runs/signoff-m-memory.rst`).
- The floorplan builds each level's fixed outline; the ECO's electrical repair runs at a 20% margin
  and again after its setup repair, and `conb_1` keeps its padding in every ECO step.
- The clock tree's branch nets are routed as combs (specification, section "Clock routing";
  `runs/clock-diodes.rst`).
- Global placement puts each weight readback capture register (`u_regs.apod_capture_q`) onto the
  read mux's last gate, so that the crossing to the reply falls in the cycle after the capture.
- `and2_0` is out of use: abutting the right edge of 14 other cells its NPC breaks `npc.2`
  (`scripts/npc_abutment.py`, `runs/npc-a.rst`). Each SRAM clock leaf gets a branch buffer of its
  own, and the ECO's electrical step repairs with the scan controls free and buffers the routed runs
  that `repair_design` reports but cannot see on its estimates (`runs/eco-e.rst`).
- Each ECO antenna round gives the nets that `repair_antennas` touched back the guides that their
  wires follow. The repair's new global routes had moved 63 nets at `katsura_bf` onto other layers,
  and the detailed router then stopped on DRT-1231 in run signoff-n (`runs/eco-g.rst`).
- Shift hold is repaired again after the ECO's electrical step, whose upsizing had left five
  register-port inputs at `katsura_bf` 0.032 ns short in scan shift at ff (`runs/signoff-o.rst`).

Run signoff-p (candidate, commit c2a788c; `runs/signoff-p.rst`) ended `SIGNOFF PASS` at both levels
and recorded both levels' figures, which `runs/signoff.csv` now holds. It ran the ECO onward on the
routed blocks of the previous candidate, so it is not the clean run that signs off a release. Every
own check passed at `katsura_bf`. At the derivative every own check passed except clock latency,
which stands in `signoff/pending` after three attempts, so **the derivative is not signed off**
with the present flow. The clean release run of these inputs has not been made.

![Routed katsura_bf_h4, run signoff-i](doc/images/katsura_bf_h4_routed.png)

The routed derivative of run signoff-i.

## Targets and results

Both levels of release 1.2 are run signoff-i (commit e5a5b3f). Release 1.1 is run signoff-f (commit
01046f8, signed at 7377aac).

| target | limit | `katsura_bf` 1.1, signoff-f | `katsura_bf` 1.2, signoff-i | `katsura_bf_h4` 1.2, signoff-i |
|---|---|---|---|---|
| setup, `func`, ss / tt / ff, extracted | 0 ns | +0.025 / +2.196 / +2.897 ns | +0.056 / +2.094 / +2.811 ns | +0.133 / +2.059 / +2.783 ns |
| hold, `func`, ss / tt / ff | 0 ns | +0.479 / +0.188 / +0.097 ns | +0.419 / +0.150 / +0.053 ns | +0.400 / +0.138 / +0.063 ns |
| setup / hold, `scan_shift`, ss (hold at tt, ff) | 0 ns | +13.758 / +0.142 ns (+0.091, +0.032 ns) | +16.543 / +0.386 ns (+0.093, +0.030 ns) | +16.714 / +0.368 ns (+0.092, +0.032 ns) |
| busy cycles per range sample | at most 1,024 | 1,024 | 1,024 | 1,024 |
| cycles per record | at most 20 | 19.9 | 19.9 | 19.9 |
| idle standard-cell power over the inter-ping window (tt, extracted) | at most 15% of full load | 8.4% | 9.0% | 8.3% |
| G_MF clock stop / restart after `det_ready` falls / rises | at most 3 cycles | 2 / 3 | 2 / 3 | 2 / 3 |
| scan shift through every chain | no mismatch | 9 chains, 6,028 flops, 0 | 9 chains, 6,032 flops, 0 | 9 chains, 6,418 flops, 0 |
| control outputs unknown after reset (four-state, Icarus) | none | 0 of 804 edges | 0 of 804 edges | 0 of 804 edges |
| clk_core insertion delay at every sink | 2.9 to 3.5 ns | 2.990 to 3.373 ns, 0 of 5,949 outside | 2.989 to 3.440 ns, 0 of 5,953 outside | 3.037 to 3.402 ns, 0 of 6,339 outside |
| skew / region means against the 3.2 ns plan | 0.6 ns / 0.2 ns | 0.382 ns / 3.145 to 3.187 ns | 0.451 ns / 3.118 to 3.221 ns | 0.365 ns / 3.184 to 3.211 ns |
| gate cluster arrival against its 0.40 ns plan | 0.2 ns | 0.376 ns | 0.377 ns | 0.381 ns |
| clock slew at tt | at most 150 ps | 145.39 ps | 133.10 ps | 142.72 ps |
| port register skew, `func` at ss (clk_core / clk_cfg) | at most 0.5 / 1.5 ns | not given | 0.189 / 0.012 ns | 0.207 / 0.014 ns |
| port register skew, `scan_shift` at ss | at most 1.2 ns | 1.177 ns | 0.264 ns | 0.263 ns |
| clock-domain crossings | pass | pass | pass | pass |
| utilization after global placement (floorplan check) | 45% within 1 point | 44.87% | 44.88% | 44.87% |
| outline | 3:2, clk_core mid north | 2,733.78 x 1,822.52 um (4,982,369 um2) | the same | 2,753.10 x 1,835.40 um (5,053,040 um2) |
| die area goal | at most 4,983,000 um2 (`katsura_bf`), 5,054,000 um2 (`katsura_bf_h4`) | pass | pass | pass |
| met5 supply straps on the chip grid | `VDD` every 90 um from the south edge, `VSS` halfway | 40 straps, none off the grid | the same | the same |
| logic cells | at most 1.5 x 74,000 | 57,966 | 57,965 | 61,565 |
| static IR drop per rail, feeds at the met5 strap ends (estimate) | at most 3% | 0.45%, edge channels 0.37% | 0.44%, edge channels 0.36% | 0.45%, edge channels 0.36% |
| power at tt, bench workload (estimate) | none | 105.96 mW | 105.29 mW | 108.40 mW |
| DRC, LVS, antennas | clean | 0, clean, pass | 0, clean, pass | 0, clean, pass |
| slew, capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over |
| routing check | pass | pass | pass | pass |
| RTL coverage (lines, branches) | 90% | 99.45%, 99.48% | 99.45%, 99.48% | 99.45%, 99.48% |
| mutants caught | 26 of 30, 14 of 20 control | 29, 20 | 29, 20 | 29, 20 |
| equivalence, RTL match, gate-level bench | pass | pass | pass | pass |
| timing models and abstract against the routed block (own checks) | pass | pass | pass | pass |

Figures on paths through the SRAM pins, and the power and IR figures, rest on the macros' typical-only
views and are estimates. The replica readback into the register port's capture, which limited
release 1.1 at +0.025 ns and run signoff-g at -0.022 and -0.048 ns, keeps +3.72 ns at `katsura_bf`
and +3.91 ns at the derivative at ss, with its capture registers fenced beside the macro's data pins
(our query of the signoff-i SPEF). Runs are recorded in `runs/` (`runs/runs.rst` is the table). CI
took 1,393 s on a clean clone of e5a5b3f with an empty `HOME` (run ci-j) and 752 s on one of 2a1dfc3
(run ci-k, `runs/ci-time.rst`).

## Open items

Open after run signoff-p:

- The clean release run (`make signoff` of the release commit from an empty build, with the record
  compared), then the hand-off views, pictures, path excerpts and trunk tables of release 1.3.
- Derivative, clock latency (own check, in `signoff/pending`): 47 of 6,382 sinks above 3.5 ns (up to
  3.626 ns), skew 0.660 ns against 0.6, all on G_DS (2,661 sinks from 3.141 to 3.626 ns, mean
  3.291 ns), run signoff-p. The late leaves hang on `clkbuf_4_0_0_clk_ds`, which drives 0.282 pF to
  leaves up to 640 um away in 0.649 ns at ss, six `clkbuf_16` stages past the gate. Giving each SRAM
  clock leaf its own branch buffer (de4f3c0) took the late sinks off `u_hist0`'s branch but not off
  G_DS; two ECO trials with twins of the late branches reached 3.516 ns (88 sinks above 3.5) and
  3.533 ns (19), and are not in the flow (`runs/eco-f.rst`).
- The register port's class (`apod_index` paths), run signoff-p, our query: +2.541 ns at
  `katsura_bf` and +1.792 ns at the derivative (+0.056 and +0.133 ns in release 1.2;
  `runs/signoff-p.rst`).
- Clock nets carry antenna diodes: 34 at `katsura_bf` and 18 at the derivative in release 1.2 (our
  query of the signoff-i databases); with the comb routes 10 and 9 in run signoff-k; in run
  signoff-p 27 on 8 nets at `katsura_bf` and 42 on 13 at the derivative (`scripts/clock_diodes.tcl`),
  where 19 sit on the nets that run alone from a branch to an SRAM clock leaf. The clock slew limit
  holds (134.97 and 126.84 ps at tt).
- One mutant survives the bench at both levels: an inverted range tag bit of sum lane 0. The
  testbench's range tag probes (`make bench` only, since the signoff command accepts no bench that
  reaches inside the design) found every lane tag held exactly five G_DS edges before the beam
  combine takes it, across stops, aborts and resets, which is the premise of the argument in the
  specification that it can change no output (runs bench-tag and bench-levels). The sign-off proof
  has not settled it.
- `DOPPLER_HYPS` = 5 does not fit the 45% outline (run synth-trial).
- CI time: 780 s (15 passed) on a clean clone of 26cc297 with an empty `HOME` on an idle machine
  (run ci-p, `runs/ci-time.rst`); 873 s beside run signoff-n (run ci-l).
- The record (`runs/signoff.csv`) is run signoff-p's at both levels. The excepted endpoints (2,328
  at both) no longer take in antenna diodes (`runs/excepted-a.rst`).
- Memory: the gate keeps the budgeted steps under 80% of the machine's memory. Until c837cca each
  level's make read only signoff-i's record, so in runs signoff-m and signoff-n the stop-restart
  check (9.13 GB) ran on a 0.06 GB budget; the machine peaked at 28.99 and 29.37 of 47.20 GB
  (`runs/signoff-m-memory.rst`, `runs/signoff-n-memory.rst`). Runs signoff-o and signoff-p had
  every record's budget but ran only the ECO onward; they peaked at 22.37 and 20.25 GB. No full run
  has yet had them.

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
grid. It took 1,393 s with 14 steps passing on a clean clone of e5a5b3f with an empty `HOME` (run
ci-j), 193 s over the 20 minutes aimed at. Other targets, each at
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
commits are named here in full; the tag names `v1.0`, `v1.1` and `v1.2` are labels only.

| release | commit | levels |
|---|---|---|
| 1.0 | 8de45eafcdddb1f41a75b5de0ac9f1af103c36fa | `katsura_bf` |
| 1.1 | 7377aac3f30c63d3227f9240154dce352c962676 | `katsura_bf` |
| 1.2 | 63425eecebecba82e79c5177ae1edb2c783264bb | `katsura_bf`, `katsura_bf_h4` |

    git worktree add --detach ../katsura-1.1 7377aac3f30c63d3227f9240154dce352c962676
    cd ../katsura-1.1
    ln -s /var/cache/katsura-1.1 build
    make signoff

and the same with the other commits. Releases 1.0 and 1.1 build `katsura_bf` alone, under `build/`
in the layout of their release. The locked limits gained the derivative's file after release 1.1, so
the lock check of either release reports `signoff/katsura_bf_h4.limits.toml` as missing. Copying that
file in from the present checkout restores the lock check and changes nothing that is built.
Release 1.2's `make signoff` builds both levels.

## Required tools

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout.
- Python 3.11 with NumPy.
- The sky130A PDK at `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`) and the sky130hd
  platform of OpenROAD-flow-scripts at `$FLOW_HOME`, both read in place.
