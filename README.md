# Celestite-PUC

Celestite-PUC is the pileup density estimator and cluster energy subtractor of one endcap
calorimeter trigger slice. It accumulates the deposits of one event into a 32-ring map per
layer group, takes the median of every ring, turns it into an energy density and subtracts
density times footprint area from each cluster energy. One event arrives every 506 cycles of
the 1.125 GHz core clock. The block (`puc`) is a flat ASAP7 design with eight two-port bank
SRAMs and two single-port cluster SRAMs, taken from RTL to a signed-off GDS.

## Releases

Release 1.3 has a base, the 1.2 design with 47 spare cell groups in its base layers, and
ECO 1, a metal-only change of the base that drops cluster flits corrected to zero. Both are
signed off by run `clean-17`, one `make signoff` from a clean checkout of commit `8f6a2b5`,
which gave **SIGNOFF PASS** for `signoff/puc.toml` and `signoff/puc_eco1.toml`, with every
project check passing, and `signoff run --release` passed on both databases. The figures
below are from that run. Commits after `8f6a2b5` change records and the picture scripts
only. `doc/release_notes.rst`
describes the release, `runs/release_1_3.rst` and `runs/eco1.rst` record it, and
`runs/runs.rst` lists every run. Releases 1.2, 1.1 and 1.0 rebuild from commits `8bd3ead`,
`4b4d73c` and `fb9afa0`.

![ECO 1 layout](runs/puc_eco1.png)

Cells of ECO 1's final database by unit, free spares white, used spares magenta and the
nets that ECO 1 routed again red (`make eco1-image`).

## Targets and results

| Figure | Target | 1.3 base | 1.3 ECO 1 |
|---|---|---|---|
| power at SS, workload | below 1.0's 29.41 mW | 28.79 mW, spares 0.007 mW, estimate | 28.79 mW |
| setup at SS, func | +20 ps | +24.9 ps | +24.9 ps |
| hold at FF, func and shift | +5 ps, also before the ECO | +7.2 ps, +7.2 ps before (`pre-eco-17`) | +7.2 ps |
| clock-gating checks, both levels | met | table +161.9 / +125.2 ps, entry +90.7 / +98.0 ps | same, entry +90.8 ps setup |
| forwarding loop | own path groups | reported (`build/views`) | reported |
| clock insertion, skew at SS | <= 350 ps, <= 64.6 ps | 212.2 to 257.7 ps, 45.5 ps | unchanged |
| clock slew | 100 ps SS, 60 ps TT | 73.2 ps, 50.9 ps | 73.2 ps, 50.9 ps |
| port skew | 44.4 ps | 19.2 ps | 19.2 ps |
| SLVT share | <= 28% | 4.0% | 4.0% |
| outline | 3:2 at 52%, die <= 20,250 um2 | 169.67 x 114.45 um (19,420 um2) | the base's |
| placed cells | <= 51,000 | 44,106, of them 799 spares | the base's |
| spare cells | 1% to 2%, reach 20 um | 47 groups, 1.81%, 18.55 um | 7 used, 745 free |
| metal-only change | 0 cells added, removed, moved, resized | none | 0, 0, 0, 0; 83 nets routed, bound 116 |
| hold cells | <= 3,738 | 1,133 | 1,133 |
| routing layers | signals M1 to M7 | met, 0 router markers | met |
| static IR drop | <= 3% | 2.32%, estimate | 2.32% |
| DRC, LVS | clean | pass (default draw) | pass (default draw) |
| timing models | within 5 ps | 3.7 ps | 3.7 ps |
| input stall | 0 | 0 | 0 |
| correction latency | <= 7 cycles | 6 cycles (`tb/unit`) | 6 cycles (patched unit bench) |
| equiv, rtl, crossings, structure | pass | pass | pass, against the patched RTL |
| mutants, coverage | as 1.2 | 30/30, 20/20; 100% lines, 99.47% branches | the same |
| function | 1.2's; ECO 1's interface | locked bench on RTL and both netlists, equiv, rtl | patched bench, crossed benches (`runs/eco1.rst`) |
| scan shift, four-state run | pass | pass, spare flops on no chain | pass |

Clock figures are from `scripts/clock_check.tcl`, the spare, SLVT and outline figures from
`scripts/check_floorplan.tcl`, and the gate slacks from the views' timing reports.

## Closed and open

Closed:

- specification, interface, integration notes, design review to R17 (`doc/`)
- model, cases and locked testbench on RTL and netlists (`tb/README.rst`)
- spare groups in the base (`runs/release_1_3.rst`) and ECO 1 in metal only (`runs/eco1.rst`)
- sign-off of 1.3 base and ECO 1, with no miss pending and the lock check passing
- the ECO hold test, now with rounds, passes (`runs/eco_hold_test.rst`)
- the seed-45 M3.W.1 marker, a window artefact (`runs/drc_marker_seed45.rst`)

Open, or covered in part (detail in the known limits of `doc/release_notes.rst`):

- DRC is judged only on the windows that sign-off draws, for 1.3 the default draw
  (`runs/drc_coverage.rst` for 1.2's seeded draws and clip check).
- ECO 1's rounds have no mend for a setup miss; none was needed.
- Branch coverage is 0.02 points below 1.0 (six load-enable branches removed in 1.1).
- The table compare against 1.0 holds with `scan_en` low only (`tests/table_compare`).
- Design repair misses nets held constant by `scan_en` alone. Sign-off found none over.
- Power and IR drop are static estimates on the typical-only SRAM views.
- Equivalence and RTL compares hold `scan_en` and `scan_mode` at 0; one point rests on
  simulation.
- The scan shift check takes its chains from the netlist, so a re-ordered chain passes.
- The four-state run sees a register without reset only while it is unknown after `rst_n`.
- The planted faults name present registers and chains.
- The timing-model check covers `func` only, without resets.
- OpenSTA does not time the gates' clock-gating checks in shift. Sign-off does.

## Building and testing

The test command is `make ci`, also run by `.ci/run`, which passed at `510aa43` in a fresh
clone with an empty HOME. It runs sign-off's lock, design, bench,
coverage and mutants checks, ECO 1's lock, design, bench and unit bench on the patched copy,
`tb/unit/run.sh`, `scripts/xprop/run.sh`, the table compare, and the flow through placement
with the floorplan check and sign-off's early checks.

| Group | `make` targets |
|---|---|
| flow | `synth`, `synth-units`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds`, `eco`, `views` |
| ECO 1 | `eco1-src`, `eco1-synth`, `eco1`, `views-eco1`, `eco1-cross`, `eco1-image` |
| checks | `model-check`, `bad-views`, `table-compare`, `scan-shift`, `clock-check`, `eco-hold-test`, `drc-full`, `drc-full-self-test` |
| reports | `hold-classes`, `hold-estimate`, `clock-power`, `final-image`, `routed-image` |
| parts of `make ci` | `function`, `function-eco1`, `unit`, `early` |

`make signoff` builds the base and ECO 1 with their views, then runs `signoff` on both
configurations with `--record` and the project's checks on both, in about 100 minutes.

`build` must link to a folder outside the checkout (for example under /var/cache).
`NUM_CORES` (12 by default) sets the threads, and the databases repeat byte for byte at one
count. `FLOW_VARIANT` is `closure`.

Tools: the machine's `signoff` command (the project's sign-off, where only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with ASAP7, Yosys with
read_slang, SBY with Z3, Verilator, Icarus Verilog, KLayout and Python 3 with the klayout
module (`$PYTHON_EXE`).
