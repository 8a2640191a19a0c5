# KATSURA-BF

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes a 48-element array as 16-bit complex baseband at 62.5 kS/s, forms 64 beams by
delay-and-sum with a focus that follows range, correlates each beam against a 16-tap LFM replica
for every Doppler hypothesis, and sends out one 40-bit detection record per beam and range cell.
It is a flat sky130hd block with eight SRAM macros, running at 80 MHz (1,280 cycles per sample
period) with a 20 MHz register port. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Placed KATSURA-BF, run place-h3-d35](doc/images/katsura_bf_placed.png)

The picture shows run place-h3-d35 after global placement (macros red, standard cells grey), drawn by
`flow/layout_picture.py` from the placed DEF.

**Status: not signed off.** The block has been taken to GDS and `signoff run` has run whole on it
(run signoff-a): 25 checks pass, DRC and LVS among them, and four fail (electrical, slack in
`scan_shift`, antenna, clocks). Each miss stands in `signoff/pending` with its figure. The trunk misses
its planned latency on the routed wires. `DOPPLER_HYPS` is 3.

**RTL freeze.** The RTL (`rtl/`, `design.json`) is frozen at commit ad14688. Nothing in the routed
runs has called for an RTL change: the misses above are in the back end.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `func`, ss / tt / ff, extracted | 0 ns | +0.252 / +2.231 / +2.924 ns | signoff-a, c42e2bd |
| hold, `func`, ss / tt / ff | 0 ns | +0.344 / +0.154 / +0.070 ns | signoff-a, c42e2bd |
| setup / hold, `scan_shift`, ss | 0 ns | +14.197 / -0.215 ns (5 endpoints) | signoff-a, c42e2bd |
| busy cycles per range sample | at most 1,024 | 1,024 | signoff-a (bench), c42e2bd |
| cycles per record | at most 20 | 19.9 | signoff-a (bench), c42e2bd |
| idle standard-cell power over the inter-ping window | at most 15% of full load | 8.5% (tt, extracted parasitics) | checks/idle_power.py on signoff-a's netlist |
| G_MF clock stop / restart after `det_ready` falls / rises | at most 3 cycles | 2 / 3 | checks/stop_restart.py on signoff-a's netlist |
| scan shift through every chain | no mismatch | 9 chains, 6,028 flops, 0 mismatches | checks/scan_shift.py on signoff-a's netlist |
| control outputs unknown after reset (four-state, Icarus) | none | `scan_out[7:4]` unknown at 646 of 804 sampled edges | checks/four_state.py on signoff-a's netlist |
| clk_core insertion delay at every sink | 2.9 to 3.5 ns | 2.57 to 3.18 ns, 4,153 of 5,949 sinks below 2.9 | clock_latency on signoff-a |
| skew / region means against the 3.2 ns plan | 0.6 ns / 0.2 ns | 0.615 ns / 2.74 to 2.92 ns | clock_latency on signoff-a |
| utilization at global placement | 45% within 1 point | 44.87% without repair buffers, 45.21% with them | place-h3-d35, 0e796a9 |
| outline | 3:2, clk_core mid north | 2,733.78 x 1,822.52 um, mid north | signoff-a |
| logic cells (planned about 58,600 at 3 hypotheses) | at most 1.5 x 74,000 | 57,966 | signoff-a (size) |
| static IR drop per rail, feeds at the met5 strap ends | at most 3% | 0.43% (7.8 mV), estimate (typical SRAM views) | signoff-a |
| DRC, LVS | clean | 0 markers, LVS clean | signoff-a |
| antennas | clean | 23 nets over their ratio | signoff-a |
| slew, capacitance | Liberty and SDC limits | 1,448 pins over 1.5 ns at ss, 10 over capacitance | signoff-a |
| clock slew at tt | at most 150 ps | 152.45 ps on 26 sinks | signoff-a |
| RTL coverage (lines, branches) | 90% | 99.45%, 99.48% | signoff-a |
| mutants caught | 85% of 30, 70% of 20 control | 96.7%, 100% | signoff-a |
| equivalence, RTL match, gate-level bench, crossings | pass | pass | signoff-a |

Figures on paths through the SRAM pins, and the power and IR figures, rest on the macros' typical-only
views and are estimates. Runs are recorded in `runs/` (`runs/runs.rst` is the table).

## Open items

- Electrical: the long nets into the SRAM inputs, mostly the delay-line write data, carry the antenna
  diodes of the ECO and reach 2.5 ns of slew at ss. 23 of them still break their antenna ratio.
- `scan_shift` hold: five register-port input paths miss by up to 0.215 ns at ss.
- Trunk latency: the tree was balanced on placement estimates of the clock wires, and the routed
  regions come out 0.28 to 0.46 ns early. `flow/eco.tcl` has steps that add delay at each region's tap
  on the routed wires and repair slew, capacitance and hold before the antenna rounds. In run eco-c they
  brought every region mean to within 0.2 ns of the plan (3.01 to 3.12 ns, skew 0.491 ns, 2 of 5,949
  sinks below 2.9 ns), cut the slew misses from 1,448 to 467 pins and met `scan_shift` hold, but a hold
  buffer on `det_ready` cost 1.2 ns of setup (-0.795 ns at ss). So `ECO_STEPS` defaults to the antenna
  rounds alone, the flow of run signoff-a, until that is mended.
- One AON clock leaf drives 27 sinks and misses the 150 ps clock slew at tt by 2.45 ps.
- The four-state check sees `scan_out[7:4]` unknown after reset in func, since chains 4 to 7 end on
  G_MF flops that have no reset.
- One mutant survives the bench: an inverted range tag bit of sum lane 0, which by the reasoning in
  the specification can change no output, but which the sign-off proof did not settle.
- `DOPPLER_HYPS` = 5 does not fit the 45% outline (run synth-trial).
- CI takes about 30 minutes on a clean clone (1,785 s at eed5ca6 with an empty HOME, all six steps
  passing; the flow through global placement took 1,612 s of it), longer than the 20 minutes aimed at.

## Using it

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `make ci`: the model tests, the check that `tests/cases` matches the model, `signoff run
signoff/katsura_bf.toml --only lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed database, and `flow/check_floorplan.py`. Other targets:

| target | does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its ten runs |
| `make model-cases` | regenerates `tests/cases` from the reference model |
| `make synth floorplan pdn place` | the flow stages, each with its checkpoint under `build/` |
| `make scan-stitch cts global-route route eco final gds` | the back end after placement, each stage with its checkpoint; `ECO_STEPS="clock electrical shift_hold antenna"` adds the ECO steps of run eco-c |
| `make signoff` | from a clean checkout to GDS, then `signoff run` whole and the project's own checks (`scripts/signoff_all.sh`); it takes about four hours |
| `make handoff` | the hand-off views: GDS, abstract LEF, timing models and SPEF at ss and ff, netlist, SDC |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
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
