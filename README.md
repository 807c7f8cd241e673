# Celestite-PUC

Celestite-PUC is the pileup density estimator and cluster energy subtractor of one endcap
calorimeter trigger slice. It accumulates the deposits of one event into a 32-ring map per
layer group, takes the median of every ring, turns it into an energy density and subtracts
density times footprint area from each cluster energy, dropping clusters corrected to zero.
The block (`puc`) is a flat ASAP7 design with eight two-port bank SRAMs and two single-port
cluster SRAMs, taken from RTL to a signed-off GDS. One layout is signed off in two speed
grades: 1.125 GHz (`signoff/puc.toml`) and 1.2 GHz (`signoff/puc_1200.toml`).

## Releases

Release 1.5 is signed off by run `clean-22`, one `make signoff` from a clean checkout of commit
`21e2975`, which gave **SIGNOFF PASS** for both grades, each with `--record`, with every
project check passing; `signoff run --release` passed on both (runs `release-22`,
`release-1200-22`). The figures below are from `clean-22`. Release 1.5
compares two bunch IDs below 3564 modulo 3564 (the orbit of the bunch counter), so an event
behind across the orbit wrap is dropped; it is otherwise release 1.4's design, built again.
Commits after `21e2975` change records and documents only, which `make signoff` does not
read. `doc/release_notes.rst` describes the release, `runs/release_1_5.rst` records it and
`runs/runs.rst` lists every run.

Earlier releases rebuild from their commits: check out the commit, link `build/` to an empty
folder, `make signoff`. Release 1.4 is `2017e04`, 1.3 `8f6a2b5`, 1.2 `8bd3ead`, 1.1 `4b4d73c`,
1.0 `fb9afa0`. The ECO 1 patches and script of release 1.3 (`eco/`, `signoff/puc_eco1.toml`,
`tests/eco1_cross/`) stay in the tree as they run at `8f6a2b5`; neither the build nor CI
reads them.

![Final layout](runs/puc_final.png)

Cells of the final database by unit, spare groups as white outlines (`make final-image`).

## Targets and results

| Figure | Target | 1.5 at 1.125 GHz | 1.5 at 1.2 GHz |
|---|---|---|---|
| setup at SS, func | +20 ps; +10 ps at 1.2 GHz | +81.1 ps | +25.1 ps |
| hold at FF, func and shift | +5 ps, also before the ECO | +7.9 ps, +7.9 before | same database |
| power at SS, workload | < 29.41 mW; <= 31.39 mW | 28.93 mW, estimate | 30.37 mW; SLVT leakage 0.240 mW |
| clock-gating checks, both levels | met | met, entry +205.3 / +102.8 ps | met, entry +149.3 / +102.8 ps |
| clock insertion, skew at SS | <= 350 ps, <= 80 ps | 240.2 to 286.1 ps, 45.9 ps | the same |
| clock slew | 100 ps SS, 60 ps TT | 73.6 ps, 48.0 ps | the same |
| port skew | 44.4 ps | 26.0 ps | the same |
| SLVT share | <= 28% | 2.4% | the same |
| outline | 3:2 at 52%, die <= 20,250 um2 | 170.40 x 114.94 um (19,585 um2) | the same |
| placed cells | <= 51,000 | 44,596, of them 816 spares | the same |
| spare cells | 1% to 2%, reach 20 um (14.1 dense) | 48 groups, 1.83%, 16.61 um (11.86) | the same |
| hold cells | <= 3,738 | 1,112 | the same |
| routing layers | signals M1 to M7 | met, 0 router markers | the same |
| static IR drop | <= 3% | 2.20%, estimate | 2.32%, estimate |
| DRC, LVS | clean | pass; 8 draws, 147 of 216 windows, 0 judged; own clip check on the other 69 passes (`runs/drc_coverage.rst`) | the same layout |
| timing models | within 5 ps | 3.5 ps | 3.5 ps under its constraints |
| input stall, correction latency | 0, <= 7 cycles | 0, 6 cycles | 0 at 833 ps |
| equiv, rtl, crossings, structure | pass | pass | pass |
| mutants, coverage | at least 1.3's | 30/30 with the pairing bench, 29/30 by the locked bench alone (one short of 1.3's), 20/20; 100% lines, 99.47% branches | the same RTL |
| scan shift, four-state run | pass | pass | the same netlist |

Clock figures are from `scripts/clock_check.tcl`, spare, SLVT and outline figures from
`scripts/check_floorplan.tcl`, gate slacks from each grade's timing reports.

## Closed and open

Closed:

- specification, interface, integration notes, design review to R22 (`doc/`)
- bunch IDs compared across the orbit wrap in the RTL, model and interface; the locked
  testbench with its `orbit` run and the locked cases equal the project's copies
- both grades signed off on one database, no miss pending, lock check passing
- the interface and specification figures of the sustained rate, schedule, correction
  latency and port behaviour, as the RTL gives them

Open, or covered in part (detail in the known limits of `doc/release_notes.rst`):

- The locked testbench alone catches 29 of the 30 drawn mutants; the survivor (the range
  condition of the ID compare) is caught by `tests/id_pairing`, which does not count at a
  release.
- Hold repair in the `shift` pass can put delay where functional setup pays for it; the ECO
  stage's swaps mend such paths afterwards.
- The ECO stage's setup target (15 ps) is a margin set from one run.
- The ECO hold test fails on the 1.5 base: round 0 placed and routed 2,197 delay cells
  clean, and round 1 stopped with GRT-0013 after taking a tried delay cell out inside the
  incremental global route (`runs/eco_hold_test.rst`). On the 1.4 base it had stopped with
  DRT-1231.
- `signoff/puc_1200.toml` lists no planted fault of its own.
- The clip check is the project's own stand-in for the 69 windows that no draw reached, and
  leaves ACTIVE.LUP.1 unjudged there.
- Power and IR drop are static estimates on the typical-only SRAM views.
- Branch coverage is 0.02 points below 1.0 (six load-enable branches removed in 1.1).
- The table compare against 1.0 holds with `scan_en` low only (`tests/table_compare`).
- Equivalence and RTL compares hold `scan_en` and `scan_mode` at 0; one point rests on
  simulation.
- The scan shift check takes its chains from the netlist, so a re-ordered chain passes.
- The four-state run sees a register without reset only while it is unknown after `rst_n`.
- The timing-model check covers `func` only, without resets.
- OpenSTA does not time the gates' clock-gating checks in shift. Sign-off does.

## Building and testing

The test command is `make ci`, also run by `.ci/run`, which passed at `403f150` in 834 s in a
fresh clone with an empty HOME (run `ci-23`; `ci-22` at `21e2975` passed in 1,343 s beside a
`make signoff` run). It checks the generated constraints
against their generator, runs sign-off's lock, design, bench, coverage and mutants checks at
1.125 GHz and lock, design and bench at 1.2 GHz, `tb/unit/run.sh`, `scripts/xprop/run.sh`, the
table compare, and the flow through placement at 833 ps with the floorplan check and
sign-off's early checks of both grades.

| Group | `make` targets |
|---|---|
| flow | `synth`, `synth-units`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds`, `eco`, `views`, `views-1200` |
| checks | `grades`, `model-check`, `model-check-1200`, `bad-views`, `table-compare`, `scan-shift`, `clock-check`, `eco-hold-test`, `drc-full`, `drc-full-self-test` |
| reports | `slack-classes`, `hold-classes`, `hold-estimate`, `clock-power`, `final-image`, `routed-image` |
| parts of `make ci` | `grades`, `function`, `function-1200`, `unit`, `early` |

`make signoff` builds the layout under the 1.2 GHz constraints with its views and both grades'
constraint sets, then runs `signoff` on both configurations with `--record` and the project's
checks, in about 90 minutes. Edit `constraints/grades.tsv` or the `.sdc.in` templates, never the
generated `.sdc` files or `design_1200.json`, and run `python3 constraints/gen_grades.py`.

`build` must link to a folder outside the checkout (for example under /var/cache).
`NUM_CORES` (12 by default) sets the threads, and the databases repeat at one count.
`FLOW_VARIANT` is `closure`.

Tools: the machine's `signoff` command (the project's sign-off, where only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with ASAP7, Yosys with
read_slang, SBY with Z3, Verilator, Icarus Verilog, KLayout and Python 3 with the klayout
module (`$PYTHON_EXE`).
