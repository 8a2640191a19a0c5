# KATSURA-BF

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes a 48-element array as 16-bit complex baseband at 62.5 kS/s, forms 64 beams by
delay-and-sum with a focus that follows range, correlates each beam against a 16-tap LFM replica
for every Doppler hypothesis, and sends out one 40-bit detection record per beam and range cell.
It is a flat sky130hd block with eight SRAM macros, running at 80 MHz (1,280 cycles per sample
period) with a 20 MHz register port. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed KATSURA-BF, run signoff-b](doc/images/katsura_bf_routed.png)

The picture shows the routed block of run signoff-b (SRAMs pink, the clock pin mid north), drawn by
OpenROAD's `save_image` in `flow/finish.tcl`.

**Status: not signed off.** `make signoff` has run from a clean checkout to GDS and through the whole
signoff command and the project's own checks (run signoff-b, commit a8ff4d0, 3 h 16 min). Timing in
both modes at every corner, DRC, LVS, antennas, clock slew, IR drop and the own checks pass, except for
two misses that stand in `signoff/pending` with their figures: 244 pins over the slew limit and one
over a capacitance limit at ss, and one clock sink of 5,949 below 2.9 ns. A second signoff run on the
same build, with that pending list, ended `SIGNOFF OPEN` (28 checks passed, electrical open) and wrote
`runs/signoff.csv`. The flow has since changed in its ECO (run eco-d), which cleared both misses in
partial checks on the routed database of signoff-b. That flow has not yet run whole. `DOPPLER_HYPS` is 3.

**RTL freeze.** The RTL (`rtl/`, `design.json`) is frozen at commit ad14688. Nothing in the routed
runs has called for an RTL change: the misses above are in the back end.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup, `func`, ss / tt / ff, extracted | 0 ns | +0.331 / +2.286 / +2.976 ns | signoff-b, a8ff4d0 |
| hold, `func`, ss / tt / ff | 0 ns | +0.436 / +0.136 / +0.058 ns | signoff-b, a8ff4d0 |
| setup / hold, `scan_shift`, ss (hold at ff) | 0 ns | +14.065 / +0.420 ns (+0.058 ns) | signoff-b, a8ff4d0 |
| busy cycles per range sample | at most 1,024 | 1,024 | signoff-b (bench) |
| cycles per record | at most 20 | 19.9 | signoff-b (bench) |
| idle standard-cell power over the inter-ping window | at most 15% of full load | 8.9% (tt, extracted parasitics) | checks/idle_power.py in signoff-b |
| G_MF clock stop / restart after `det_ready` falls / rises | at most 3 cycles | 2 / 3 | checks/stop_restart.py in signoff-b |
| scan shift through every chain | no mismatch | 9 chains, 6,028 flops, 0 mismatches | checks/scan_shift.py in signoff-b |
| control outputs unknown after reset (four-state, Icarus) | none | none in 804 sampled edges | checks/four_state.py in signoff-b |
| clk_core insertion delay at every sink | 2.9 to 3.5 ns | 2.843 to 3.414 ns, 1 of 5,949 sinks below 2.9 | clock_latency in signoff-b |
| skew / region means against the 3.2 ns plan | 0.6 ns / 0.2 ns | 0.572 ns / 3.138 to 3.163 ns | clock_latency in signoff-b |
| utilization at global placement | 45% within 1 point | 44.87% without repair buffers | floorplan check in signoff-b |
| outline | 3:2, clk_core mid north | 2,733.78 x 1,822.52 um, mid north | signoff-b |
| logic cells (planned about 58,600 at 3 hypotheses) | at most 1.5 x 74,000 | 57,966 | signoff-b (size) |
| static IR drop per rail, feeds at the met5 strap ends | at most 3% | 0.43% (7.82 mV), estimate (typical SRAM views) | signoff-b |
| DRC, LVS | clean | 0 markers, LVS clean | signoff-b |
| antennas | clean | 0 nets | signoff-b |
| slew, capacitance | Liberty and SDC limits | 244 pins over 1.5 ns at ss (worst 1.662 ns), 1 over capacitance | signoff-b |
| clock slew at tt | at most 150 ps | 134.43 ps | signoff-b |
| RTL coverage (lines, branches) | 90% | 99.45%, 99.48% | signoff-b |
| mutants caught | 85% of 30, 70% of 20 control | 96.7%, 100% | signoff-b |
| equivalence, RTL match, gate-level bench, crossings | pass | pass | signoff-b |

Figures on paths through the SRAM pins, and the power and IR figures, rest on the macros' typical-only
views and are estimates. Runs are recorded in `runs/` (`runs/runs.rst` is the table).

## Open items

- Electrical: in run signoff-b the long nets that end on the SRAM input buffers still carry up to 69
  antenna diodes from global route, and 244 pins, all on such nets, reach 1.5 to 1.66 ns of slew at
  ss. One small gate, `_074238_/Y`, drives 16.03 fF against its 15.57 fF limit. The ECO now repairs
  slew and capacitance after the diodes with a 10% margin, which cleared both in run eco-d (timing,
  electrical and antenna checks only).
- Trunk: in run signoff-b one G_DS sink (`u_lane1.u_product_is.sum_row_q[9]`) sees its clock at
  2.843 ns, below the 2.9 ns window. The ECO's trunk step now also delays such a leaf, which put every
  sink in the window in run eco-d (skew 0.429 ns), measured on the trunk step's output alone.
- The SRAM input buffers are `buf_2`, whose gate area (0.159 um2) still calls for many diodes on a
  0.7 mm net. A larger buffer there, or a repeater on such nets, would need fewer.
- One mutant survives the bench: an inverted range tag bit of sum lane 0, which by the reasoning in
  the specification can change no output, but which the sign-off proof did not settle.
- `DOPPLER_HYPS` = 5 does not fit the 45% outline (run synth-trial).
- CI takes about 27 minutes on a clean clone (1,605 s at f5b0d34 with an empty HOME, all six steps
  passing; the flow through global placement took 1,422 s of it), longer than the 20 minutes aimed at.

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
| `make scan-stitch cts global-route route eco final gds` | the back end after placement, each stage with its checkpoint; `ECO_STEPS` lists the ECO's steps in order |
| `make signoff` | from a clean checkout to GDS, then `signoff run` whole and the project's own checks (`scripts/signoff_all.sh`); it took 3 h 16 min in run signoff-b |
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
