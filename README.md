# KATSURA-BF

KATSURA-BF is the receive beamformer and Doppler matched-filter bank of a forward-looking sonar
processor. It takes a 48-element array as 16-bit complex baseband at 62.5 kS/s, forms 64 beams by
delay-and-sum with a focus that follows range, correlates each beam against a 16-tap LFM replica
for every Doppler hypothesis, and sends out one 40-bit detection record per beam and range cell.
It is a flat sky130hd block with eight SRAM macros, running at 80 MHz (1,280 cycles per sample
period) with a 20 MHz register port. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Placed KATSURA-BF, run place-h3](doc/images/katsura_bf_placed.png)

The picture shows run place-h3 after global placement (macros red, standard-cell density grey),
drawn by `flow/layout_picture.py` from the placed DEF.

**Status: not signed off.** The design is placed. A first back-end pass on the 4-hypothesis
placement (run backend-h4-trial) stitched the scan chains, built the clock trunk and routed globally,
but detailed routing did not converge, so there is no GDS yet and `signoff run` has not been run
whole. `DOPPLER_HYPS` is 3.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| setup at ss, `func`, after placement (ideal clocks) | no worse than -0.625 ns | +0.643 ns | place-h3, ad14688 |
| setup at ss, `scan_shift`, after placement | timed with its own SDC | +15.291 ns | place-h3, ad14688 |
| hold at ss after placement / at ff | 0 ns | +0.309 ns / not run | place-h3, ad14688 |
| setup and hold in every mode and corner, routed | 0 ns | not run | |
| busy cycles per range sample | at most 1,024 | 1,024 | signoff bench, ad14688 |
| cycles per record | at most 20 | 19.9 | signoff bench, ad14688 |
| idle standard-cell power | at most 15% of full load | 7.6% (estimate: synthesized netlist, no parasitics) | checks/idle_power.py, ad14688 |
| G_MF clock stop / restart after `det_ready` falls / rises | at most 3 cycles | 2 / 3 (synthesized netlist) | checks/stop_restart.py, ad14688 |
| clk_core insertion delay at every sink | 2.9 to 3.5 ns | 2.80 to 3.55 ns before routing, 150 of 6,333 sinks outside | backend-h4-trial, 853df01 |
| clock skew / region latency against the trunk plan | 0.6 ns / 0.2 ns | 0.75 ns / every region within 0.2 ns, before routing | backend-h4-trial, 853df01 |
| utilization at global placement | 45% within 1 point | 44.87% | place-h3, ad14688 |
| outline | 3:2, clk_core mid north | 2,733.78 x 1,822.52 um, mid north | place-h3, ad14688 |
| logic cells (planned about 58,600 at 3 hypotheses) | at most 1.5 x 74,000 | 57,966 (flat) | synth-trial, ad14688 |
| static IR drop per rail | at most 3% | not run | |
| DRC, LVS, antennas | clean | not run | |
| RTL coverage (lines, branches) | 90% | passed | signoff coverage, ede7486 |
| mutants caught | 85% of 30, 70% of 20 control | 29 of 30, 20 of 20 | signoff mutants, 4084ea1 |

Runs are recorded in `runs/` (`runs/runs.rst` is the table). The coverage figure at ede7486 was taken
at `DOPPLER_HYPS` = 4, before the switch to 3.

## Open items

- Scan stitching and the trunk have run once, on the 4-hypothesis placement; the flow's placed
  database at 3 hypotheses has scan flops but no chains yet.
- Detailed routing: 28,493 violations after the first iteration, mostly met1 shorts (run
  backend-h4-trial). Then fill, GDS and the whole sign-off in both modes at every corner.
- Clock window and skew before routing: 0.75 ns skew, 150 sinks outside 2.9 to 3.5 ns.
- `scan_shift` hold between the clk_cfg and clk_core trees (-0.26 ns before routing).
- One mutant survives the bench: an inverted range tag bit of sum lane 0, which by the reasoning in
  the specification can change no output, but which the sign-off proof did not settle.
- `DOPPLER_HYPS` = 5 does not fit the 45% outline (run synth-trial), so the plan's ninth-macro site
  would need a larger outline.
- CI takes about 32 minutes on a clean clone (1,912 s at d6ff720, all six steps passing), longer than
  the 20 minutes aimed at, mostly in the flow through global placement (1,736 s).

## Using it

The test command, which CI runs on every landing, is:

    bash .ci/run

It runs `make ci`: the model tests, the check that `tests/cases` matches the model, `signoff run
signoff/katsura_bf.toml --only lock,design,bench,mutants`, the flow through global placement, `signoff
run --early` on the placed database, and `flow/check_floorplan.py`. Other targets:

| target | does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its ten runs |
| `make model-cases` | regenerates `tests/cases` from the reference model |
| `make synth floorplan pdn place` | the flow stages, each with its checkpoint under `build/` |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-four-state check-idle-power check-stop-restart` | the project's own gate-level checks |
| `make scan-stitch cts route final gds` | the back end after placement (not yet run through) |
| `make check-clock-latency` | the trunk's latencies on the routed database, into `doc/trunk_plan.rst` |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).

## Required tools

- `signoff`, the installed sign-off command. Only its `SIGNOFF PASS` counts as signed off.
- Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5.046, Icarus Verilog 13, KLayout.
- Python 3.11 with NumPy.
- The sky130A PDK at `$PDK_ROOT` (`sky130_fd_sc_hd` and `sky130_sram_macros`) and the sky130hd
  platform of OpenROAD-flow-scripts at `$FLOW_HOME`, both read in place.
