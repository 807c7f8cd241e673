# Celestite-PUC

Celestite-PUC is the pileup density estimator and cluster energy subtractor of one endcap
calorimeter trigger slice. It accumulates the deposits of one event into a 32-ring map per
layer group, takes the median of every ring, turns it into an energy density and subtracts
density times footprint area from each cluster energy. One event arrives every 506 cycles of
the 1.125 GHz core clock. The block is a flat ASAP7 design (`puc`) with eight two-port bank
SRAMs and two single-port cluster SRAMs, taken from RTL to a signed-off GDS. Release 1.0 is
described in `doc/release_notes.rst`.

![final layout](runs/puc_final.png)

The picture shows the cells of the final database (`7_eco.odb` of run `clean-5`) coloured by
unit, made by `make final-image`: the four bank pairs (hatched) along the north edge with the
ingest (orange), accumulators (red) and readout (yellow) between and below them, the cluster
SRAM pair and cluster buffer (purple) on the west, the sort network (green) in the centre
over its blockage strips, the density unit (cyan) and the correction (blue) in the south
half, the status counters (olive) and register port (pink) along the south edge, and the
clock, repair and hold cells (grey).

`make signoff` from a clean checkout of commit `b2a4830` (run `clean-5`) rebuilt every
stage from synthesis to the routed database. The flow stages met the block's clock, port
and hold targets, and setup missed by 0.6 ps on one input path by the ECO stage's timing.
The run then stopped in the ECO stage on faults of that stage. The stage was corrected up
to commit `ae3252f`, and `make signoff` was run again in the same clone after each
correction. With the flow stages up to date, each resumed run redid only the ECO stage, its
GDS, the views and the checks. The last gave **SIGNOFF PASS** (29 checks passed, the rest
not applicable, with the locked limits compared, the die-area goal met and six planted
faults caught), and the project's own checks in the same target passed: scan shift,
four-state reset run, correction unit testbench, clock check, floorplan check and the
timing-model check. A release run on the same database (`signoff run --release`, run
`release-5`) also gave SIGNOFF PASS, with 30 checks passed and the figures compared against
`runs/signoff.csv`. The figures below are from the last run of `clean-5` on the RTL of
commit `7942d3a`, unless another run is named (see `runs/runs.rst`, `runs/closure.rst`,
`runs/signoff_clean.rst` and `runs/drc_coverage.rst`). The documents are at the commit that
records these runs.

## Targets and results

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, setup | 889 ps | +7.1 ps worst slack (func), +690.2 ps (shift) | `clean-5` | met |
| hold, both modes | >= 0 at SS, TT and FF, with about 5 ps kept at FF | func +10.8 ps at FF, +28.7 ps at SS; shift +10.8 ps at FF | `clean-5` | met |
| forwarding loop | reported at SS as its own path groups | `forwarding_loop` +209.6 ps, `forwarding_read` (bank read clock through rdata) +35.0 ps setup slack | `clean-5`, views reports | met |
| clock insertion delay at SS | <= 350 ps | 234.5 ps to 271.2 ps over every register and SRAM clock pin, extracted | `scripts/clock_check.tcl` in `clean-5` | met |
| clock skew at SS | <= 80 ps | 36.7 ps over registers and SRAM pins (40.7 ps at FF) | `scripts/clock_check.tcl` in `clean-5` | met |
| clock slew | <= 100 ps at SS on every clock-network pin (the tree's own target) | 79.0 ps worst, both modes | `scripts/clock_check.tcl` in `clean-5` | met |
| port skew (sign-off) | 5% of the period | 18.9 ps | `clean-5` | met |
| slew, capacitance, fanout | Liberty limits | no pin over | `clean-5` | met |
| output port buffers | every output, next to its pin | no port meets logic without a buffer (sign-off); every output buffer within 40 um of its pin, worst 30.7 um (`cout_data[27]`) | `clean-5` | met |
| SLVT share | <= 28% of cells | 8.3% of 55,499 cells | `scripts/check_floorplan.tcl` in `clean-5` | met |
| outline | 3:2, 52% starting utilization; die <= 20,250 um2 (locked goal) | die 173.27 x 116.85 um (20,247 um2), core 169.18 x 112.59 um, 52.1% start, 56.6% final | `clean-5` | met |
| routing layers | signals M1 to M7, power M8 and M9 | no signal wire above M7, 0 router markers | `clean-5` | met |
| static IR drop | <= 3% per rail | 1.93% (12.2 mV), estimate | `clean-5` | met |
| DRC and LVS | clean | pass; 0 judged markers in 9 draws, which reached 163 of the 216 windows | `clean-5`, `drc-draws-3` | met on the windows drawn |
| power at SS, workload | reported | 29.4 mW, of which 22.9 mW in the SRAMs, estimate | `clean-5` | reported |
| input stall at one event every 506 cycles | 0 cycles | 0 | `clean-5`, `test=workload` | met |
| full-rate deposits, single and alternating bins | bit-exact | pass, also on both netlists | `clean-5` bench and gatesim | met |
| correction latency | <= 7 cycles from buffer read to output register | 6 cycles from the read-enable cycle to the output-valid cycle | `tb/unit` in `clean-5` | met |
| placed cells | the specification's planned size | 55,499 plus the tap cells | `clean-5` | planned size corrected to this figure (specification, section Size) |
| timing models | agree with the flat timing | every port within 5 ps at SS and FF (worst 4.4 ps) | `make model-check` in `clean-5` | met |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `clean-5` | met |
| coverage | 90% lines and branches | 100% lines, 99.5% branches | `clean-5` | met |
| equivalence, RTL compare, crossings, structure | pass | pass | `clean-5` | met |
| scan chains | 15 on clk, 1 on cfg_clk, shift through every chain | 15 of 462 or 463 flops, 1 of 70, every bit returned | `scripts/scan_shift` in `clean-5` | met |
| control outputs known after reset | no X | pass | `scripts/xprop` in `clean-5` | met |

Power and IR drop rest on the abstract SRAM views (typical-only Liberty with 1.5 mW per
two-port and 2.0 mW per single-port macro added), so both are estimates.

## Closed and open

Closed: the specification, interface and design-review documents; the reference model and
cases; the RTL (frozen at `7942d3a`); the testbench with ten runs; the func and shift
constraints; synthesis, scan, floorplan, power grid, placement, clock tree, routing and GDS;
the ECO stage, which finds violating endpoints in the timing of the routed database and
found one violating endpoint (setup -0.6 ps at SS on an input path), mended by two threshold swaps, and no hold miss; the hand-off views and the timing-model check; `make signoff` from a clean checkout
(resumed after the ECO stage's fixes, `clean-5`) and a release run, both SIGNOFF PASS.
`signoff/pending` is empty.

Every repair now lies in the stage that causes it (`runs/closure.rst`): the routed database
of the flow meets skew, insertion delay, clock slew, port buffers and hold in both modes
before the ECO stage.

Open, or covered only in part:

- DRC is judged only on the windows that sign-off draws. The draws that were run on the
  final layout reached 163 of the 216 windows (`runs/drc_coverage.rst`). Sign-off weights
  its draw by the logic in each window, and 13 windows under the cluster SRAMs and along the
  west and east edges were not drawn in 161 draws of an earlier layout. Those windows are
  covered only by the detailed router's own rule check, which reports 0 violations over
  the whole die.
- Power and IR drop are estimates on the typical-only SRAM views, and IR drop is static with
  the supply taken as ideal at the block's M9 pins.
- The equivalence and RTL compares hold `scan_en` and `scan_mode` at 0, and one of 22,612
  RTL compare points (`u_cluster_buffer.write_data_q[63]`) rests on random simulation.
- Setup at SS is +7.1 ps on the input ports, because hold repair delays their paths (the
  trade is recorded in `runs/closure.rst`).
- The scan shift check takes the expected chains from the netlist it simulates. A re-ordered
  chain of the same length passes.
- The four-state reset run sees a register without reset only while it is unknown after
  `rst_n` rises.
- The planted faults name present registers and chains.
- The timing-model check compares the `func` mode only and leaves out the resets.
- The shift-mode timing reports of OpenSTA reach only the registers outside clock gates;
  sign-off times every register in shift.
- The ECO stage's hold branch, which puts a delay cell ahead of each hold miss, has not run
  on a kept database, because no routed database of the flow had a hold miss left for it.
- One uninterrupted `make signoff` from a clean checkout of the final commit was not run:
  `clean-5` was resumed in its clone after the ECO stage's fixes (`runs/signoff_clean.rst`).

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs sign-off's lock, design, bench,
coverage and mutants checks, the correction unit testbench (`tb/unit/run.sh`), the four-state
reset run (`scripts/xprop/run.sh`), the flow through placement with the floorplan check
(`scripts/check_floorplan.tcl`), and sign-off's early constraint checks on the placed
database.

| Target | What it does |
|---|---|
| `make synth` | Yosys (slang front end) synthesis at SS and the scan flop swap |
| `make floorplan` | outline, macros, pins, taps and the power grid |
| `make place` | placement with chain stitching and port buffers, reports, picture, floorplan check |
| `make cts`, `make grt`, `make route`, `make gds` | clock tree and repair, global route, detailed route with the hold pass, GDS |
| `make eco` | the ECO stage on the routed database, with its GDS and its record `7_eco_changes.txt` |
| `make views` | every hand-off view in `build/views` (see `doc/integration.rst`) |
| `make model-check` | the timing models against the flat timing of the block |
| `make final-image`, `make routed-image` | pictures of the final database (units) and of its layout (M3 to M7) |
| `make signoff` | everything to GDS and the views, then the sign-off command (with `--record`) and the project's own checks; about 70 minutes on 12 threads |
| `make scan-shift`, `make clock-check` | the project's scan shift simulation and clock check |
| `make function`, `make unit`, `make early` | parts of `make ci` |

`build/` must be a link to a folder outside the checkout (for example under /var/cache);
every output goes there. `NUM_CORES` (12 by default) sets the threads of every flow stage,
and the databases repeat byte for byte at the same count. `FLOW_VARIANT` is `closure`.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with the
klayout module (`$PYTHON_EXE`, for `scripts/drc_coverage.py`).

## Documents

- `doc/specification.rst`: the design, its pipelines, floorplan, clock and power plans and
  budgets
- `doc/interface.rst`: ports, flit formats, register map, resets and conflict outcomes
- `doc/integration.rst`: outline, pins, supplies, clock, resets, scan and hand-off views for
  the chip level
- `doc/release_notes.rst`: contents, figures and known limits of release 1.0
- `doc/design_review.rst`: faults found in the plan and the fix and test for each
- `tb/README.rst`: testbench, model and cases
- `runs/runs.rst`: the run table and run records
