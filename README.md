# Celestite-PUC

Celestite-PUC is the pileup density estimator and cluster energy subtractor of one endcap
calorimeter trigger slice. It accumulates the deposits of one event into a 32-ring map per
layer group, takes the median of every ring, turns it into an energy density and subtracts
density times footprint area from each cluster energy. One event arrives every 506 cycles of
the 1.125 GHz core clock. The block is a flat ASAP7 design (`puc`) with eight two-port bank
SRAMs and two single-port cluster SRAMs, taken from RTL to a signed-off GDS. This is release
1.1, described in `doc/release_notes.rst`. Release 1.0 is commit `fb9afa0`.

![final layout](runs/puc_final.png)

The picture shows the cells of the final database (`7_eco.odb` of run `clean-13`) coloured by
unit, made by `make final-image`: the four bank pairs (hatched) along the north edge with the
ingest (orange), accumulators (red) and readout (yellow) between and below them, the cluster
SRAM pair and cluster buffer (purple) on the west, the sort network (green) in the centre
over its blockage strips, the density unit (cyan) and the correction (blue) in the south
half, the status counters (olive) and register port (pink) along the south edge, and the
clock, repair and hold cells (grey).

`make signoff` from a clean checkout of commit `3cde497` (run `clean-13`), run once to the
end in 69 minutes, rebuilt every stage from synthesis to the routed database, ran the ECO
stage, the views, the sign-off command and the project's own checks. Sign-off passed 28
checks and gave **SIGNOFF FAIL** on one: the planted fault `scan_chain_break` was caught
(the scan shift check failed on the broken chain) but printed another message than the one
that `signoff/puc.toml` expected, because the chains are now stitched leaf by leaf. Every
project check in the target passed: scan shift, four-state reset run, correction unit
testbench, clock check, floorplan check and the timing-model check. With the expected
message corrected at commit `4b4d73c`, the release run on the same database (`signoff run
--release`, run `release-13`) gave **SIGNOFF PASS**, with 30 checks passed and
the figures compared against `runs/signoff.csv`. One `make signoff` from a clean checkout of
`4b4d73c` (run `clean-14`) then ran to the end in 70 minutes and gave **SIGNOFF PASS** (29 checks passed, six of six planted faults caught) with every project check passing and the same figures as `clean-13` in `runs/signoff.csv`; 1.1 is signed off by that run, and the release run on its database (`release-14`) gave SIGNOFF PASS with 30 checks passed and the record compared. The figures below are from `clean-13` unless another run
is named (`runs/release_1_1.rst` sets them against 1.0, and `runs/runs.rst` lists every run).

## Targets and results

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, setup | 889 ps; from 1.1 at least +20 ps in func | +25.0 ps worst slack (func), +699.3 ps (shift); 1.0: +8.9 ps | `clean-13` | met |
| hold, both modes | >= 0 at SS, TT and FF; from 1.1 at least +5 ps at FF, also before the ECO stage | func +7.7 ps at FF, +27.5 ps at SS; shift +7.7 ps at FF; +7.7 ps at FF on the routed database before the ECO stage | `clean-13`, `pre-eco-13` | met |
| forwarding loop | reported at SS as its own path groups | `forwarding_loop` +271.9 ps, `forwarding_read` (bank read clock through rdata) +85.3 ps setup slack | `clean-13`, views reports | met |
| clock insertion delay at SS | <= 350 ps | 210.9 to 275.5 ps over every register and SRAM clock pin, extracted | `scripts/clock_check.tcl` in `clean-13` | met |
| clock skew at SS | <= 80 ps | 64.6 ps over registers and SRAM pins (50.2 ps at FF) | `scripts/clock_check.tcl` in `clean-13` | met |
| clock slew | <= 100 ps at SS on every clock-network pin (the tree's own target) | 73.7 ps worst, both modes | `scripts/clock_check.tcl` in `clean-13` | met |
| port skew (sign-off) | 5% of the period | 20.2 ps | `clean-13` | met |
| slew, capacitance, fanout | Liberty limits | no pin over | `clean-13` | met |
| output port buffers | every output, next to its pin | no port meets logic without a buffer (sign-off); every port buffer within 40 um of its pin | `clean-13` | met |
| SLVT share | <= 28% of cells | 4.4% of 43,646 cells | `scripts/check_floorplan.tcl` in `clean-13` | met |
| outline | 3:2, 52% starting utilization; die <= 20,250 um2 (locked goal) | die 168.96 x 113.98 um (19,258 um2), core 164.86 x 109.62 um, 52.2% start, 54.5% final | `clean-13` | met |
| routing layers | signals M1 to M7, power M8 and M9 | no signal wire above M7, 0 router markers | `clean-13` | met |
| static IR drop | <= 3% per rail | 2.09% (13.1 mV), estimate | `clean-13` | met |
| DRC and LVS | clean | LVS pass; DRC 0 judged markers in 7 draws, which reached 132 of the 204 windows; on clips of the other 72 `make drc-full` fails on markers that it places in window x0y0, which lie in the own coordinates of cells cut by the clip (a fault of that check, see below) | `clean-13`, `drc-draws-13`, `drc-clips-13` | **open**: met on the windows drawn, window x0y0 unjudged |
| power at SS, workload | from 1.1 below 1.0's 29.41 mW | 29.47 mW (SRAMs 22.95 mW, clock network 2.95 mW, other cells 3.57 mW), estimate | `clean-13` | **missed** by 0.06 mW (see below) |
| placed cells | from 1.1 at most 51,000 | 43,646 plus the tap cells (1.0: 55,499) | `clean-13` | met |
| hold delay cells and buffers | from 1.1 at most half of 1.0's 7,476 | 1,094 (`make hold-classes`) | `clean-13` | met |
| input stall at one event every 506 cycles | 0 cycles | 0 | `clean-13`, `test=workload` | met |
| full-rate deposits, single and alternating bins | bit-exact | pass, also on both netlists | `clean-13` bench and gatesim | met |
| correction latency | <= 7 cycles from buffer read to output register | 6 cycles from the read-enable cycle to the output-valid cycle | `tb/unit` in `clean-13` | met |
| timing models | agree with the flat timing | every port within 5 ps at SS and FF (worst 3.7 ps) | `make model-check` in `clean-13` | met |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `clean-13` | met |
| coverage | 90% lines and branches; from 1.1 at least as in 1.0 (100% lines, 99.49% branches) | 100% lines (510 of 510), 99.47% branches (187 of 188, the one uncovered branch as in 1.0) | `clean-13` | lines met; branches the same point for point, 0.02 points lower as a share (see below) |
| equivalence, RTL compare, crossings, structure | pass | pass | `clean-13` | met |
| tables unchanged in function | 1.0 and 1.1 units equal | proved by SBY k-induction with `scan_en` low, and 120,000 random cycles a unit without a mismatch | `make table-compare` | met with `scan_en` low |
| scan chains | 15 on clk, 1 on cfg_clk, shift through every chain | 15 of 462 or 463 flops, 1 of 70, every bit returned | `scripts/scan_shift` in `clean-13` | met |
| control outputs known after reset | no X | pass | `scripts/xprop` in `clean-13` | met |

Power and IR drop rest on the abstract SRAM views (typical-only Liberty with 1.5 mW per
two-port and 2.0 mW per single-port macro added), so both are estimates.

## Closed and open

Closed: the specification, interface and design-review documents; the reference model and
cases; the RTL, frozen at `7942d3a` and changed for 1.1 at `7948323` (one clock gate per
table entry, for the reasons in the specification's RTL change log); the locked testbench
with ten runs, on the RTL and on both netlists; the 1.0 and 1.1 table units compared by
proof and by simulation (`make table-compare`); the func and shift constraints; synthesis,
scan, floorplan, power grid, placement, clock tree, routing and GDS; the hold repair by
endpoint class (`runs/release_1_1.rst`); the ECO stage; the hand-off views and the
timing-model check; one uninterrupted `make signoff` from a clean checkout of `4b4d73c`
(`clean-14`, SIGNOFF PASS with every project check passing) and the release runs on its
database and on that of `clean-13` (`release-14` and `release-13`, SIGNOFF PASS). `signoff/pending` is empty; the locked limits, testbench and cases
are equal to their locked copies, and the pending list stays empty, which the lock allows.

Open, or covered only in part:

- Power: 29.47 mW at SS on the workload in `clean-13`, against 29.41 mW in 1.0, so the target of a lower figure is missed by 0.06 mW after three attempts (`runs/release_1_1.rst`). The 224 entry gates' clock pins (2.2 fF each) add about 0.49 pF of load that toggles every cycle, which costs about what the entry flops save, because 1.0 already gated the whole density table to its writes; the SLVT entry gates and the 20 ps setup margin add leakage. The LVT entry gates of `clean-12` reached 29.28 mW but broke the clock slew limit at TT. The other cells fell from 4.07 to 3.57 mW, the clock network rose from 2.39 to 2.95 mW.
- DRC is judged by sign-off only on the windows that it draws: seven draws on the release layout (the default and seeds 7, 13, 20, 31, 22 and 45) reached 132 of the 204 windows, all with 0 judged markers. On clips of the other 72 windows, `make drc-full` fails: it found markers of twelve rules that no draw showed (ACTIVE.A.1A, ACTIVE.AUX.1_edges, ACTIVE.W.2, GATE.ACTIVE.EX.2, LIG.LISD.A.2, LIG.LISD.OV.1, LISD.A.1, LISD.W.1, M1.A.1, M1.W.1, SDT.W.1 and SDT.W.3), all counted in window x0y0 at the die's origin. Read afterwards, every one of them is reported inside a cell that the clip cut at its edge (such as `DECAPx10_ASAP7_75t_L$1` or `HB4xp67_ASAP7_75t_L$1`), in that cell's own coordinates, which fall inside x0y0 only because that window starts at the origin; the clip's top cell holds markers of those rules only on its edge, in the halo. `scripts/drc_full.py` takes a sub-cell's coordinates as the die's, which is a fault of the project's check; it is listed here and not mended in this release, so window x0y0 stays unjudged. The project's own
  stand-in, `make drc-full`, runs the flow's deck on clips of the windows that no draw reached
  (`runs/drc_coverage.rst`). Its judgement rests on what the draws showed and passed; it
  cannot judge ACTIVE.LUP.1 (a 30 um reach) on a clip, and it is not a sign-off result.
- Branch coverage reads 99.47% (187 of 188) against 99.49% (193 of 194) in 1.0. The one
  uncovered branch is the same in both, the `scan_mode` side of `rtl/reset_sync.sv` line 19,
  and the difference is the six load-enable branches of the tables that 1.1 removed; lines
  stay at 100%.
- The table compare proves the 1.0 and 1.1 units equal with `scan_en` low only.
  `tests/table_compare/run.sh --test-enable` fails, as expected: with `scan_en` high every
  entry gate of 1.1 is open, so every entry takes the write data at every edge, while 1.0
  loads only the addressed entry. In the netlist `scan_en` also selects every flop's scan
  input, so both releases shift scan data then, which the RTL does not model. The proofs
  cut the unchanged multipliers, whose inputs they hold equal.
- The ECO hold test (`make eco-hold-test`, raised hold uncertainty on a copy of the routed
  database) was run on the 1.0 database only, where it fails on one endpoint: the ECO's
  detailed route moved the hold slack of an untouched SRAM read address pin from +0.5 to
  -0.1 ps under the raised constraints (`runs/eco_hold_test.rst`). It has not been run on the
  1.1 database.
- The global-route hold margins by class come from one run of 1.0 (`runs/hold_estimate_1_0.rst`);
  `make hold-estimate` has not been run on 1.1.
- Power and IR drop are estimates on the typical-only SRAM views, and IR drop is static with
  the supply taken as ideal at the block's M9 pins.
- The equivalence and RTL compares hold `scan_en` and `scan_mode` at 0, and one RTL compare
  point (`u_cluster_buffer.write_data_q[63]`) rests on random simulation.
- The scan shift check takes the expected chains from the netlist it simulates. A re-ordered
  chain of the same length passes.
- The four-state reset run sees a register without reset only while it is unknown after
  `rst_n` rises.
- The planted faults name present registers and chains.
- The timing-model check compares the `func` mode only and leaves out the resets.
- The shift-mode timing reports of OpenSTA reach only the registers outside clock gates;
  sign-off times every register in shift.

## Building and testing

The test command is `make ci` (also run by `.ci/run`, which passed at commit `411deeb` in a fresh clone with an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set, in 577 s; later commits change only records). It runs sign-off's lock,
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
| `make table-compare` | the 1.0 and 1.1 table units by SBY proof and by random simulation (`tests/table_compare`) |
| `make hold-classes` | the hold cells of a build by endpoint class and by the stage and mode that added them |
| `make hold-estimate` | global-route hold slack against the extracted slack of the final database, by class |
| `make eco-hold-test` | the ECO stage's hold branch on a copy of the routed database with raised hold uncertainty (about 12 minutes) |
| `make drc-full` | the flow's DRC deck on clips of the windows that sign-off's draws in `build/signoff` did not reach |
| `make final-image`, `make routed-image` | pictures of the final database (units) and of its layout (M3 to M7) |
| `make signoff` | everything to GDS and the views, then the sign-off command (with `--record`) and the project's own checks; about 70 to 130 minutes on a machine with 15 cores and 48 GiB (69 minutes in `clean-13`, 78 in `clean-8`, and 127 in a rerun of `make signoff` from a fresh clone of `f192400`) |
| `make scan-shift`, `make clock-check` | the project's scan shift simulation and clock check |
| `make function`, `make unit`, `make early` | parts of `make ci` |

`build/` must be a link to a folder outside the checkout (for example under /var/cache);
every output goes there. `NUM_CORES` (12 by default) sets the threads of every flow stage,
and the databases repeat byte for byte at the same count. `FLOW_VARIANT` is `closure`.
Release 1.0 rebuilds from its own commit: `git checkout fb9afa0`, link `build/` to an empty
folder, and run `make signoff`.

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
- `doc/release_notes.rst`: contents, changes, figures and known limits of release 1.1
- `doc/design_review.rst`: faults found in the plan and the fix and test for each
- `tb/README.rst`: testbench, model and cases
- `runs/runs.rst`: the run table and run records
