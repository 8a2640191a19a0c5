# KATSURA-BF

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes a 48-element array as 16-bit complex baseband at 62.5 kS/s, forms 64 beams by
delay-and-sum with a focus that follows range, correlates each beam against a 16-tap LFM replica
for every Doppler hypothesis, and sends out one 40-bit detection record per beam and range cell.
It is a flat sky130hd block with eight SRAM macros, running at 80 MHz (1,280 cycles per sample
period) with a 20 MHz register port. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed KATSURA-BF, run signoff-s](doc/images/katsura_bf_routed.png)

The picture shows the routed `katsura_bf` of release 1.4 (run signoff-s), SRAMs pink and the clock
pin mid north, drawn by OpenROAD's `save_image` in `flow/finish.tcl`. The block is built at two
sign-off levels from one RTL: `katsura_bf` at three Doppler hypotheses and the derivative
`katsura_bf_h4` at four, the count that the requirements plan, with an outline of its own
(specification, section "The derivative katsura_bf_h4").

**Release 1.4: both levels are signed off.** Run signoff-s, a `make signoff` of commit fc8c2ac with
the locked limits and `SIGNOFF_RECORD=1`, ended `SIGNOFF PASS` at both levels, and every own check
passed at both, so `signoff/pending` is empty. It ran in the clone of run signoff-r, whose build of
commit 310505f it reused through detailed routing, since no input of those stages changed; the ECO and
everything after it ran anew (`runs/signoff-s.rst`). The release commit is f86463c, named in full in "Building
earlier releases" below (tag `v1.4`, a label only). The hand-off views of both levels were written from that build at commit
0987baa, which adds the run's records and changes no input, and both view checks passed on them
(`runs/handoff_manifest.rst`, `runs/handoff_manifest_katsura_bf_h4.rst`). The RTL of both levels is
frozen at commit c68303d.

Release 1.4 mends two defects of release 1.3's RTL. A range sample that waited behind another was
issued one cycle late, 1,025 cycles after the one before, so a writer that kept the duty rule after
one long stall could overrun a ping; waiting samples now start 1,024 cycles apart. The register port
could acknowledge a request across a core reset, so that a write was lost or a later request got an
earlier reply; a core reset now removes `cfg_ack` at the pin from its assertion, and the request is
performed again after the release and acknowledged once. The new bench run `backlog` and the
handshake trials in `reset_core` fail on release 1.3's RTL and pass on this one. The ECO's detailed
route now goes on past a DRT-1231 stop, which had ended the first run of this release, signoff-r
(`runs/eco-h.rst`). The derivative's
clock latency, which kept it from sign-off in release 1.3, now lies within 2.947 to 3.477 ns. The
release notes are `doc/release_notes.rst`, and the integration notes for the chip, both levels, are
`doc/integration.rst`. Releases 1.0 (commit 8de45ea) and 1.1 (commit 7377aac) built `katsura_bf`
alone, releases 1.2 (commit 63425ee) and 1.3 (commit bda9b7b) both levels, and every release stays
buildable from its commit (the tags are labels only).

**Since release 1.4: the register port's RTL is mended, and its layout is not yet signed off.**
After a short core reset the core performed a request that was out across the reset on its own, and
the port then started the host's held request again, so an ARM that had armed a ping was
acknowledged as refused. At commit ae7f6c2 the port abandons a request when it sees the core in
reset and starts it again, and the core leaves reset waiting for the request level to fall, so only
the restarted handshake is performed after the release (specification, sections "Register port
crossing" and "RTL freeze"). The sweep added to the bench run `reset_core` fails 21 of its 120 ARM
trials on release 1.4's RTL at both levels and passes on ae7f6c2. The first layout run of the mended
RTL, signoff-t, overflowed global routing at both levels in the channel in front of the register
port's pins, and a second, signoff-u, which moved logic out of that channel, overflowed far worse
(`runs/signoff-t.rst`). The floorplan now stands the geometry table a macro channel east of the
delay banks, which widens that channel from 170 to 280 um; a trial of `katsura_bf` then routed
globally with no overflow (trial-w). Until a whole run of that floorplan is signed off, release 1.4
is the latest signed-off layout, and its figures below are of the RTL of commit c68303d. Flow
commits since release 1.4 leave every ECO script in the build: no ECO script or metal patch stands
outside it.

![Routed katsura_bf_h4, run signoff-s](doc/images/katsura_bf_h4_routed.png)

The routed derivative of run signoff-s.

## Targets and results

Release 1.4 is run signoff-s (commit fc8c2ac) at both levels, signed off at both; release 1.3 is run
signoff-q (commit f4e5cf1), whose derivative was not signed off (clock latency).

| target | limit | `katsura_bf` 1.3, signoff-q | `katsura_bf` 1.4, signoff-s | `katsura_bf_h4` 1.4, signoff-s |
|---|---|---|---|---|
| setup, `func`, ss / tt / ff, extracted | 0 ns | +0.094 / +2.070 / +2.797 ns | +0.084 / +2.067 / +2.843 ns | +0.272 / +2.160 / +2.852 ns |
| hold, `func`, ss / tt / ff | 0 ns | +0.324 / +0.084 / +0.030 ns | +0.335 / +0.110 / +0.057 ns | +0.400 / +0.114 / +0.048 ns |
| setup, `scan_shift`, ss / tt / ff | 0 ns | +16.021 / +17.535 / +18.162 ns | +16.641 / +17.884 / +18.384 ns | +16.646 / +17.901 / +18.402 ns |
| hold, `scan_shift`, ss / tt / ff | 0 ns | +0.098 / +0.045 / +0.012 ns | +0.287 / +0.110 / +0.057 ns | +0.318 / +0.114 / +0.040 ns |
| busy cycles per range sample | at most 1,024 | 1,024 | 1,024 | 1,024 |
| cycles per record | at most 20 | 19.9 | 19.9 | 19.9 |
| idle standard-cell power over the inter-ping window (tt, extracted) | at most 15% of full load | 10.2% | 10.3% | 9.8% |
| G_MF clock stop / restart after `det_ready` falls / rises | at most 3 cycles | 2 / 3 | 2 / 3 | 2 / 3 |
| scan shift through every chain | no mismatch | 9 chains, 6,075 flops, 0 | 9 chains, 6,078 flops, 0 | 9 chains, 6,464 flops, 0 |
| control outputs unknown after reset (four-state, Icarus) | none | 0 of 844 edges | 0 of 879 edges | 0 of 879 edges |
| clk_core insertion delay at every sink | 2.9 to 3.5 ns | 2.957 to 3.455 ns, 0 of 5,996 outside | 2.963 to 3.454 ns, 0 of 5,996 outside | 2.947 to 3.477 ns, 0 of 6,382 outside |
| skew / region means against the 3.2 ns plan | 0.6 ns / 0.2 ns | 0.497 ns / 3.119 to 3.277 ns | 0.491 ns / 3.124 to 3.247 ns | 0.530 ns / 3.087 to 3.204 ns |
| gate cluster arrival against its 0.40 ns plan | 0.2 ns | 0.381 ns | 0.384 ns | 0.386 ns |
| clock slew at tt | at most 150 ps | 134.97 ps | 130.55 ps | 128.75 ps |
| port register skew, `func` at ss (clk_core / clk_cfg) | at most 0.5 / 1.5 ns | 0.241 / 0.014 ns | 0.248 / 0.008 ns | 0.225 / 0.010 ns |
| port register skew, `scan_shift` at ss | at most 1.2 ns | 0.312 ns | 0.445 ns | 0.223 ns |
| clock-domain crossings | pass | pass | pass | pass |
| utilization after global placement (floorplan check) | 45% within 1 point | 44.95% | 44.95% | 44.93% |
| outline | 3:2, clk_core mid north | 2,733.78 x 1,822.52 um | the same | 2,753.10 x 1,835.40 um |
| die area against its goal | at most 4,983,000 um2 (`katsura_bf`), 5,054,000 um2 (`katsura_bf_h4`) | 4,982,369 um2, pass | 4,982,369 um2, pass | 5,053,040 um2, pass |
| met5 supply straps on the chip grid | `VDD` every 90 um from the south edge, `VSS` halfway | 40 straps, none off the grid | the same | the same |
| logic cells | at most 1.5 x 74,000 | 58,177 | 58,265 | 61,715 |
| static IR drop per rail, feeds at the met5 strap ends (estimate) | at most 3% | 0.45%, edge channels 0.36% | 0.45%, edge channels 0.358% | 0.46%, edge channels 0.380% |
| power at tt, bench workload (estimate) | none | 106.76 mW | 106.63 mW | 110.53 mW |
| DRC, LVS, antennas | clean | 0, clean, pass | 0, clean, pass | 0, clean, pass |
| slew, capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over |
| endpoints under the timing exceptions | the record | 2,328 | 2,340 | 2,340 |
| RTL coverage (lines, branches) | 90% | 99.73%, 99.66% | 99.74%, 99.66% | 99.74%, 99.66% |
| mutants caught | 26 of 30, 14 of 20 control | 29, 20 | 29, 20 | 29, 20 |
| equivalence, RTL match, gate-level bench | pass | pass | pass | pass |
| timing models and abstract against the routed block (own checks) | pass | pass | pass | pass |

Figures on paths through the SRAM pins, and the power and IR figures, rest on the macros' typical-only
views and are estimates. The clock-net diodes are our query on the run's final databases
(`scripts/clock_diodes.tcl`).
Runs are recorded in `runs/` (`runs/runs.rst` is the table).

## Open items

Open after release 1.4 (run signoff-s):

- The mended RTL of commit ae7f6c2 has no signed-off layout yet: runs signoff-t and signoff-u
  stopped at global route (`runs/signoff-t.rst`), and a run of the widened floorplan had not ended
  when this was written.
- The `reset_core` sweep of a short core reset across an ARM, a write and a read has limits of its
  own: no trial was acknowledged before the reset asserted, so those branches of its checks never
  ran; its 10.3 ns step can pass over a window shorter than that; the host's clock phase against
  `clk_core` barely varies between trials; the tables are not reloaded between ARM trials; and the
  run stops at its first failure.

- Clock nets carry antenna diodes: 34 on 13 nets at `katsura_bf` and 32 on 10 at the derivative
  (`scripts/clock_diodes.tcl` on run signoff-s's final databases), against 27 on 8 and 42 on 13 in
  release 1.3 (run signoff-q). The clock slew limit holds (130.55 and 128.75 ps at tt).
- The ECO's clock step ends with faults at both levels (24 at `katsura_bf`, 55 at the derivative in
  run signoff-s), which a second and third run of the router in the same session do not clear; the
  next step's router, in a session of its own, clears them (`runs/eco-h.rst`). The final databases
  have no routing fault.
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
- CI time: 817 s (15 passed) on a clean clone of 7a7c8e2 with an empty `HOME` (run ci-r,
  `runs/ci-time.rst`), within the 20 minutes aimed at; 977 s in run ci-q on c7c0b07.
- Memory: run signoff-s peaked at 21.19 of 47.20 GB (`runs/signoff-s-memory.rst`); the ECO onward
  ran there, since the earlier stages were reused.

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
commits are named here in full; the tag names `v1.0` to `v1.4` are labels only.

| release | commit | levels |
|---|---|---|
| 1.0 | 8de45eafcdddb1f41a75b5de0ac9f1af103c36fa | `katsura_bf` |
| 1.1 | 7377aac3f30c63d3227f9240154dce352c962676 | `katsura_bf` |
| 1.2 | 63425eecebecba82e79c5177ae1edb2c783264bb | `katsura_bf`, `katsura_bf_h4` |
| 1.3 | bda9b7b90bd2e744b50918507ea047063690cfef | `katsura_bf` signed off; `katsura_bf_h4` built, not signed off (clock latency) |
| 1.4 | f86463c29ac1f6a0ac92e20b609b137bba7ea1e0 | `katsura_bf`, `katsura_bf_h4`, both signed off |

    git worktree add --detach ../katsura-1.1 7377aac3f30c63d3227f9240154dce352c962676
    cd ../katsura-1.1
    ln -s /var/cache/katsura-1.1 build
    make signoff

and the same with the other commits. Releases 1.0 and 1.1 build `katsura_bf` alone, under `build/`
in the layout of their release. The locked limits gained the derivative's file after release 1.1, so
the lock check of either release reports `signoff/katsura_bf_h4.limits.toml` as missing. Copying that
file in from the present checkout restores the lock check and changes nothing that is built.
Releases 1.2, 1.3 and 1.4 build both levels.

## Required tools

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout.
- Python 3.11 with NumPy.
- The sky130A PDK at `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`) and the sky130hd
  platform of OpenROAD-flow-scripts at `$FLOW_HOME`, both read in place.
