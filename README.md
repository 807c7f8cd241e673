# Celestite-PUC

Celestite-PUC is the pileup density estimator and cluster energy subtractor of one endcap
calorimeter trigger slice. It accumulates the deposits of one event into a 32-ring map per
layer group, takes the median of every ring, turns it into an energy density and subtracts
density times footprint area from each cluster energy. One event arrives every 506 cycles of
the 1.125 GHz core clock. The block is a flat ASAP7 design (`puc`) with eight two-port bank
SRAMs and two single-port cluster SRAMs, taken from RTL to a signed-off GDS. This is release
1.2, described in `doc/release_notes.rst`.

Release 1.2 is signed off by run `clean-16`: one `make signoff` from a clean checkout of
commit `8bd3ead`, run to the end in 74 minutes. It rebuilt every stage from synthesis to the
routed database, ran the ECO stage, the views, the sign-off command (with `--record`) and the
project's own checks. Sign-off gave **SIGNOFF PASS** with 29 checks passed and six of six
planted faults caught, and every project check in the target passed: scan shift, four-state
reset run, correction unit testbench, clock check, floorplan check and the timing-model check.
The release run on its database (`signoff run signoff/puc.toml --release`, run `release-16`)
gave **SIGNOFF PASS** with 30 checks passed and the figures compared against
`runs/signoff.csv`. `clean-16` wrote the same `runs/signoff.csv` and byte-identical databases,
netlists and views as `clean-15`, the run of commit `8ff5240` that gave the figures below; its
SPEF files differ only in their date line and its GDS only in the time stamps of its cell
records. `8bd3ead` adds to `8ff5240` a change of the ECO stage's
hold branch, which neither run entered, and records. `clean-15` also gave SIGNOFF PASS, and the
release run on its database (`release-15`) passed with 30 checks. The figures below are from
`clean-15` unless another run is named; `runs/release_1_2.rst` sets them against 1.1 and 1.0,
and `runs/runs.rst` holds the history of every earlier run.

![final layout](runs/puc_final.png)

The picture shows the cells of the final database (`7_eco.odb` of run `clean-15`) coloured by
unit, made by `make final-image`: the four bank pairs (hatched) along the north edge with the
ingest (orange), accumulators (red) and readout (yellow) between and below them, the cluster
SRAM pair and cluster buffer (purple) on the west, the sort network (green) in the centre
over its blockage strips, the density unit (cyan) and the correction (blue) in the south
half, the status counters (olive) and register port (pink) along the south edge, and the
clock, repair and hold cells (grey).

Earlier releases rebuild from their own commits: release 1.1 is commit `4b4d73c` (signed off
by run `clean-14`) and release 1.0 is commit `fb9afa0` (run `clean-8`). To rebuild either,
run `git checkout 4b4d73c` (or `fb9afa0`), link `build/` to an empty folder and run
`make signoff`.

## Targets and results

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| power at SS, workload | from 1.1 below 1.0's 29.41 mW | 28.82 mW (SRAMs 22.95 mW, clock network 2.32 mW, other cells 3.55 mW), estimate; 1.1: 29.47 mW | `clean-15` | met |
| core clock at SS, setup | 889 ps; from 1.1 at least +20 ps in func | +24.5 ps worst slack (func), +716.5 ps (shift) | `clean-15` | met |
| hold, both modes | >= 0 at SS, TT and FF; from 1.1 at least +5 ps at FF, also before the ECO stage | func +7.6 ps at FF, +28.3 ps at SS; shift +7.6 ps at FF; +7.6 ps at FF on the routed database before the ECO stage | `clean-15`, `pre-eco-15` | met |
| clock-gating checks of both table gate levels | setup at SS, hold at FF | table gates +185.9 ps setup, +104.6 ps hold; entry gates +110.8 ps setup, +93.6 ps hold | views reports of `clean-15` | met |
| forwarding loop | reported at SS as its own path groups | `forwarding_loop` +255.1 ps, `forwarding_read` (bank read clock through rdata) +81.4 ps setup slack | views reports of `clean-15` | met |
| clock insertion delay at SS | <= 350 ps | 214.8 to 260.4 ps over every register and SRAM clock pin, extracted | `scripts/clock_check.tcl` in `clean-15` | met |
| clock skew at SS | <= 80 ps; from 1.2 not above 1.1's 64.6 ps | 45.6 ps over registers and SRAM pins (37.6 ps at FF) | `scripts/clock_check.tcl` in `clean-15` | met |
| clock slew | <= 100 ps at SS on every clock-network pin (the tree's own target); sign-off's 60 ps at TT | 74.0 ps worst at SS, both modes; 51.5 ps at TT (sign-off) | `clean-15` | met |
| port skew (sign-off) | 5% of the period | 22.1 ps | `clean-15` | met |
| slew, capacitance, fanout | Liberty limits | no pin over | `clean-15` | met |
| output port buffers | every output, next to its pin | no port meets logic without a buffer (sign-off); every port buffer within 40 um of its pin | `clean-15` | met |
| SLVT share | <= 28% of cells | 4.5% of 43,190 cells | `scripts/check_floorplan.tcl` in `clean-15` | met |
| outline | 3:2, 52% starting utilization; die <= 20,250 um2 (locked goal) | die 168.90 x 113.94 um (19,244 um2), core 164.81 x 109.62 um, 54.4% final | `clean-15` | met |
| routing layers | signals M1 to M7, power M8 and M9 | no signal wire above M7, 0 router markers | `clean-15` | met |
| static IR drop | <= 3% per rail | 2.17% (13.6 mV), estimate | `clean-15` | met |
| DRC and LVS | clean | LVS pass; DRC 0 judged markers in 7 draws, which reached 134 of the 204 windows; on flattened clips of the other 70, x0y0 included, `make drc-full` passes (ACTIVE.LUP.1 not judged on clips), and its self-test fails on a planted fault as it must | `clean-15`, `drc-draws-15`, `drc-clips-15b`, `drc-self-test-15b` | met on the windows drawn and on the clips, with ACTIVE.LUP.1 unjudged on clips |
| placed cells | from 1.1 at most 51,000 | 43,190 plus the tap cells (1.1: 43,646, 1.0: 55,499) | `clean-15` | met |
| hold delay cells and buffers | from 1.1 at most half of 1.0's 7,476 | 1,084 (`make hold-classes`) | `clean-15` | met |
| input stall at one event every 506 cycles | 0 cycles | 0 | `clean-15`, `test=workload` | met |
| full-rate deposits, single and alternating bins | bit-exact | pass, also on both netlists | `clean-15` bench and gatesim | met |
| correction latency | <= 7 cycles from buffer read to output register | 6 cycles from the read-enable cycle to the output-valid cycle | `tb/unit` in `clean-15` | met |
| timing models | agree with the flat timing | every port within 5 ps at SS and FF (worst 4.9 ps) | `make model-check` in `clean-15` | met |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `clean-15` | met |
| coverage | 90% lines and branches; from 1.1 at least as in 1.0 (100% lines, 99.49% branches) | 100% lines, 99.47% branches (187 of 188, the one uncovered branch as in 1.0 and 1.1) | `clean-15` | lines met; branches the same point for point as 1.1, 0.02 points below 1.0 as a share (see below) |
| equivalence, RTL compare, crossings, structure | pass | pass | `clean-15` | met |
| tables unchanged in function | 1.2 units equal to those of 1.1 and 1.0 | proved by SBY k-induction with `scan_en` low against both, and 120,000 random cycles a unit and release without a mismatch; with `scan_en` free equal to 1.1 | `make table-compare` at `1ea4e1b` | met |
| scan chains | 15 on clk, 1 on cfg_clk, shift through every chain | 15 of 462 or 463 flops, 1 of 70, every bit returned | `scripts/scan_shift` in `clean-15` | met |
| control outputs known after reset | no X | pass | `scripts/xprop` in `clean-15` | met |

Power and IR drop rest on the abstract SRAM views (typical-only Liberty with 1.5 mW per
two-port and 2.0 mW per single-port macro added), so both are estimates.

## Closed and open

Closed: the specification, interface and design-review documents; the reference model and
cases; the RTL, frozen at `7942d3a`, changed for 1.1 at `7948323` (one clock gate per table
entry) and for 1.2 at `c5b620c` (each table's gate above its entry gates), for the reasons in
the specification's RTL change log; the locked testbench with ten runs, on the RTL and on both
netlists; the 1.2 table units compared with those of 1.1 and 1.0 by proof and by simulation
(`make table-compare`); the func and shift constraints; synthesis, scan, floorplan, power
grid, placement, clock tree with the two table gate levels, routing and GDS; the hold repair
by endpoint class, with its margins measured again on 1.2 (`runs/hold_estimate_1_2.rst`); the
clock power by part (`runs/clock_power.rst`); the ECO stage's leakage recovery and its search for violations (its hold branch is open, below); the hand-off views and the
timing-model check; one uninterrupted `make signoff` from a clean checkout of `8bd3ead`
(`clean-16`, SIGNOFF PASS with every project check passing, the databases of `clean-15`) and
the release run on its database. `signoff/pending` is empty; the locked limits, testbench and cases are equal to
their locked copies, and the pending list stays empty, which the lock allows.

Open, or covered only in part:

- DRC is judged by sign-off only on the windows that it draws: seven draws on the release layout (the default and seeds 7, 13, 20, 22, 31 and 45, run `drc-draws-15`) reached 134 of the 204 windows, all with 0 judged markers. The project's own stand-in, `make drc-full`, runs the flow's deck on flattened clips of the other 70 windows, x0y0 included, and passes there (`drc-clips-15`): every marker is of a rule that the draws list as one that stock blocks break. It cannot judge ACTIVE.LUP.1 (a 30 um reach) on a clip, and it is not a sign-off result (`runs/drc_coverage.rst`).
- The clip check's self-test (`make drc-full-self-test`) failed on the 1.2 inputs in run `drc-self-test-15`: the check found the planted M3.W.1 marker and passed it, because one window report of the seed-45 draw holds an M3.W.1 marker that sign-off's violation list of that draw leaves out, and the check took every rule in a passing draw's reports as shown and passed. The check now passes a rule only where sign-off lists it as one that stock blocks break (commit `b3f4fca`); on the same inputs the full check still passes and the self-test passes (`drc-clips-15b`, `drc-self-test-15b`). Where that M3.W.1 marker of the seed-45 report lies against its window, and whether it is a real shape, was not traced.
- The ECO hold test (`make eco-hold-test`, raised hold uncertainty on a copy of the routed database) fails on the 1.2 database. In run `eco-hold-test-15` the ECO stage stopped with a Tcl domain error on the first pin that misses hold in shift alone, whose hold gain timed in func is not a number. Commit `8bd3ead` mends such pins with shift read; with it (`eco-hold-test-15b`) the stage placed 2,059 delay cells, left 3 pins for want of setup slack and routed clean, and the check failed on 19 endpoints that had no miss before the ECO and got no cell (worst -0.5 ps), moved by the route of the new nets. That is the failure of 1.0 (an untouched SRAM address pin moved from +0.5 to -0.1 ps) at a larger scale: the stage runs one round (`runs/eco_hold_test.rst`). In the release flow the ECO found no miss and never entered that branch. `clean-16` ran the changed stage from a clean checkout of `8bd3ead`.
- Branch coverage reads 99.47% (187 of 188) against 99.49% (193 of 194) in 1.0. The one
  uncovered branch is the same in all three releases, the `scan_mode` side of
  `rtl/reset_sync.sv` line 19, and the difference is the six load-enable branches of the
  tables that 1.1 removed; lines stay at 100%.
- The table compare against 1.0 holds with `scan_en` low only. `tests/table_compare/run.sh
  --test-enable` fails against 1.0 and passes against 1.1: with `scan_en` high every entry
  gate of 1.1 and 1.2 is open, so every entry takes the write data at every edge, while 1.0
  loads only the addressed entry. In the netlist `scan_en` also selects every flop's scan
  input, which the RTL does not model. The proofs cut the unchanged multipliers, whose
  inputs they hold equal.
- The flow's design repair sees nets held constant by `scan_mode` since 1.2, but not those
  held by `scan_en` alone, whose tree is built before global route. Sign-off checks their
  slew, and found none over in `clean-15`.
- Power and IR drop are estimates on the typical-only SRAM views, and IR drop is static with
  the supply taken as ideal at the block's M9 pins.
- The equivalence and RTL compares hold `scan_en` and `scan_mode` at 0, and one RTL compare
  point (`u_cluster_buffer.write_data_q[63]`) rests on random simulation.
- The scan shift check takes the expected chains from the netlist it simulates. A re-ordered
  chain of the same length passes.
- The four-state reset run sees a register without reset only while it is unknown after
  `rst_n` rises.
- The planted faults name present registers and chains.
- The timing-model check compares the `func` mode only and leaves out the resets. Its worst
  difference (4.9 ps, hold at `cin_data[58]`) lies 0.1 ps inside the limit.
- The shift-mode timing reports of OpenSTA reach only the registers outside clock gates, so
  the clock-gating checks of the table and entry gates are not timed there by OpenSTA;
  sign-off times every register in shift.

## Building and testing

The test command is `make ci` (also run by `.ci/run`, which passed at commit `f3216f9` in a fresh clone with an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set, in 770 s; later commits change only records). It runs sign-off's lock,
design, bench, coverage and mutants checks, the correction unit testbench (`tb/unit/run.sh`),
the four-state reset run (`scripts/xprop/run.sh`), the table compare, the flow through
placement with the floorplan check (`scripts/check_floorplan.tcl`), and sign-off's early
constraint checks on the placed database.

| Target | What it does |
|---|---|
| `make synth` | Yosys (slang front end) synthesis at SS and the scan flop swap |
| `make synth-units` | a hierarchical synthesis beside the flat one, with the cells of each unit |
| `make floorplan` | outline, macros, pins, taps and the power grid |
| `make place` | placement with chain stitching and port buffers, reports, picture, floorplan check |
| `make cts`, `make grt`, `make route`, `make gds` | clock tree with the chains stitched again by leaf, repair, global route with hold repair by class, detailed route with the hold pass, GDS |
| `make eco` | the ECO stage on the routed database (leakage recovery, then the violations), with its GDS and its record `7_eco_changes.txt` |
| `make views` | every hand-off view in `build/views` (see `doc/integration.rst`) |
| `make model-check` | the timing models against the flat timing of the block |
| `make bad-views` | the timing-model check on two bad views, which it must fail (after `make model-check`) |
| `make table-compare` | the table units in `rtl/` against those of 1.0 and 1.1, by SBY proof and by random simulation (`tests/table_compare`) |
| `make hold-classes` | the hold cells of a build by endpoint class and by the stage and mode that added them |
| `make hold-estimate` | global-route hold slack against the extracted slack of the final database, by class |
| `make eco-hold-test` | the ECO stage's hold branch on a copy of the routed database with raised hold uncertainty (about 12 minutes) |
| `make drc-full` | the flow's DRC deck on flattened clips of the windows that sign-off's draws in `build/signoff` did not reach |
| `make drc-full-self-test` | the same check on one clip with a planted M3 width fault, which it must fail |
| `make clock-power` | sign-off's clock-network power split into tree, table gates, branch buffers, entry gates and table flops |
| `make final-image`, `make routed-image` | pictures of the final database (units) and of its layout (M3 to M7) |
| `make signoff` | everything to GDS and the views, then the sign-off command (with `--record`) and the project's own checks; about 70 to 130 minutes on a machine with 15 cores and 48 GiB (75 minutes in `clean-15`, 70 in `clean-14`, 78 in `clean-8`, and 127 in a rerun of `make signoff` from a fresh clone of `f192400`) |
| `make scan-shift`, `make clock-check` | the project's scan shift simulation and clock check |
| `make function`, `make unit`, `make early` | parts of `make ci` |

`build/` must be a link to a folder outside the checkout (for example under /var/cache);
every output goes there. `NUM_CORES` (12 by default) sets the threads of every flow stage,
and the databases repeat byte for byte at the same count. `FLOW_VARIANT` is `closure`.
Releases 1.1 and 1.0 rebuild from their own commits, `4b4d73c` and `fb9afa0`, as given above.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with read_slang, SBY with Z3, Verilator, Icarus Verilog, KLayout and
Python 3 with the klayout module (`$PYTHON_EXE`, for `scripts/drc_coverage.py` and
`make drc-full`).

## Documents

- `doc/specification.rst`: the design, its pipelines, floorplan, clock and power plans,
  budgets and the RTL change log
- `doc/interface.rst`: ports, flit formats, register map, resets and conflict outcomes
- `doc/integration.rst`: outline, pins, supplies, clock, resets, scan and hand-off views for
  the chip level
- `doc/release_notes.rst`: contents, changes, figures and known limits of release 1.2
- `doc/design_review.rst`: faults found in the plan and the fix and test for each
- `tb/README.rst`: testbench, model and cases
- `runs/release_1_2.rst`: release 1.2 against 1.1 and 1.0, with the clock power by part
- `runs/runs.rst`: the run table and run records
