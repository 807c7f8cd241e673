# Celestite-PUC

Celestite-PUC is the pileup density estimator and cluster energy subtractor of one endcap
calorimeter trigger slice. It accumulates the deposits of one event into a 32-ring map per
layer group, takes the median of every ring, turns it into an energy density and subtracts
density times footprint area from each cluster energy. One event arrives every 506 cycles of
the 1.125 GHz core clock. The block is a flat ASAP7 design (`puc`) with eight two-port bank
SRAMs and two single-port cluster SRAMs, RTL to GDS.

![placed layout](runs/puc_placed.png)

The picture is the placed design of run `place-phi12` (bank pairs along the north edge, the
cluster pair on the west, the sort region thinned by blockage strips in the centre).

`make signoff` from a clean checkout of commit `bd5c946` (run `clean-3`) rebuilt every stage
from synthesis to the ECO database and its GDS, and gave **SIGNOFF PASS** (29 checks passed,
the rest not applicable, with the locked limits compared and six planted faults caught). The
project's own checks in the same target passed too: scan shift, four-state reset run,
correction unit testbench, clock check and floorplan check. The figures below are from
`clean-3` on the RTL of commit `7942d3a`, unless another run is named (see `runs/runs.rst`,
`runs/signoff_clean.rst` and `runs/drc_trunk_width.rst`).

## Targets and results

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| core clock at SS, setup | 889 ps | +15.6 ps worst slack (func), +697 ps (shift) | `clean-3` | met |
| hold, func, at SS, TT and FF | >= 0 | +22.6, +10.5, +1.0 ps | `clean-3` | met |
| hold, shift | >= 0 | +22.6 ps at SS, +1.0 ps at FF | `clean-3` | met |
| forwarding loop (path group `forwarding_loop`) | reported | +228.5 ps setup at SS | `signoff-full-1` | met |
| configuration clock | 5.0 ns | +2.70 ns setup at SS | `signoff-full-1` | met |
| clock insertion delay at SS | <= 350 ps | 211.1 to 281.6 ps over every register and SRAM clock pin, extracted | `scripts/clock_check.tcl` in `clean-3` | met |
| clock skew at SS | <= 80 ps | 70.5 ps over registers and SRAM pins (45.9 ps at FF) | `scripts/clock_check.tcl` in `clean-3` | met |
| port skew (sign-off) | 5% of the period | 22.2 ps | `clean-3` | met |
| slew, capacitance, fanout | Liberty limits | no pin over | `clean-3` | met |
| SLVT share | <= 28% of cells | 9.0% of 51,431 cells | `scripts/check_floorplan.tcl` in `clean-3` | met |
| outline | 3:2, 52% starting utilization | core 169.18 x 112.59 um (1.503), 52.1% start, 55.0% final | `clean-3` | met |
| routing layers | signals M1 to M7, power M8 and M9 | no signal wire above M7, 0 router markers | `clean-3` | met |
| static IR drop | <= 3% per rail | 2.07% (13.1 mV), estimate | `clean-3` | met |
| DRC and LVS | clean | pass, and 0 markers in 12 further DRC draws of 44 windows | `clean-3`, `drc-draws-2` | met |
| power at SS, workload | reported | 29.4 mW, of which 22.9 mW in the SRAMs, estimate | `clean-3` | reported |
| input stall at one event every 506 cycles | 0 cycles | 0 | `clean-3`, `test=workload` | met |
| full-rate deposits, single and alternating bins | bit-exact | pass, also on both netlists | `clean-3` bench and gatesim | met |
| correction latency | <= 7 cycles from buffer read to output register | 6 cycles from the read-enable cycle to the output-valid cycle (5 from the RAM read edge) | `tb/unit` in `clean-3` | met |
| placed cells | about 47,000 (estimate) | 51,431 plus 3,938 taps | `clean-3` | 9% over the estimate |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `clean-3` | met |
| coverage | 90% lines and branches | 100% lines, 99.5% branches | `clean-3` | met |
| equivalence, RTL compare, crossings, structure | pass | pass | `clean-3` | met |
| scan chains | 15 on clk, 1 on cfg_clk, shift through every chain | 15 of 462 or 463 flops, 1 of 70, every bit returned | `scripts/scan_shift` in `clean-3` | met |
| control outputs known after reset | no X | pass | `scripts/xprop` in `clean-3` | met |

Power and IR drop rest on the abstract SRAM views (typical-only Liberty with 1.5 mW per
two-port and 2.0 mW per single-port macro added), so they are estimates.

`PHI_COLUMNS` is 12. The first synthesis at 16 columns placed 50,485 cells before the
clock tree, so 12 is the value within the accepted 12 to 16 that comes nearest the planned
47,000 placed cells (see the specification, section Size).

## Closed and open

RTL freeze is declared at commit `7942d3a` (see the specification, section RTL freeze).
Since then CI also runs sign-off's coverage check.

Closed: the specification, interface and design-review documents; the reference model and
generated cases; the full RTL; the testbench with ten runs, passing sign-off's design, bench,
coverage and mutants checks; the func and shift constraints, passing sign-off's early
constraint checks on the placed database; synthesis, scan swap, floorplan, power grid and
placement at full size.

Also closed: the clock tree, timing repair, routing to 0 router markers, the ECO stage
(`make eco`, `flow/eco.tcl`), GDS, the hand-off views (`make views`), every applicable
sign-off check, and one `make signoff` from a clean checkout (`clean-3`, SIGNOFF PASS). A
release run on the same database (`signoff run --release`, `release-3`) also gave SIGNOFF
PASS, with the figures within 2% of `runs/signoff.csv`. The block is flat, so there is no
hierarchy to time flat.

Sign-off's DRC runs the deck on a draw of 44 of the die's 216 windows. Further draws on the
layout of `clean-2` found three places that broke M6.W.3, on double-width clock trunk wires
that every earlier run had missed. The trunk rule now keeps the default width, and draws on
the new layout are clean (`runs/drc_trunk_width.rst`).

No target is open. These limits of the checks remain:

- DRC covers only the windows of the draws that were run: the default draw and twelve more
  (`drc-draws-2`), each of 44 windows at random. Which windows they reached was not counted.
- Power and IR drop are estimates on the typical-only SRAM views, and IR drop is static with
  the supply taken as ideal at the block's M9 pins.
- The equivalence and RTL compares hold `scan_en` and `scan_mode` at 0, and one of 22,612
  RTL compare points (`u_cluster_buffer.write_data_q[63]`) rests on random simulation.
- Hold slack at FF is +1.0 ps, so the block leaves little margin for a top level whose
  clock arrives later than the block's own views say.
- The scan shift check takes the expected chains from the netlist it simulates. It checks
  the count, clocks, lengths, ends and membership of the chains, but a re-ordered chain of
  the same length passes.
- The four-state reset run sees a register without reset only while it is unknown after
  `rst_n` rises. A register fed from reset registers is known before the check starts and
  passes.
- The planted faults name present registers and chains. After a rebuild that renames them,
  the fault's build stops with a message and the faults check fails.
- The locked limits give `cells = 94000`, twice the estimate of 47,000 placed cells in the
  requirements, and no goal for insertion delay, skew, SLVT share or the outline. The
  project's own checks measure those instead.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs sign-off's lock, design, bench,
coverage and mutants checks, the correction unit testbench (`tb/unit/run.sh`), the four-state
reset run (`scripts/xprop/run.sh`), the flow through
placement with the floorplan check (`scripts/check_floorplan.tcl`), and sign-off's early
constraint checks on the placed database.

| Target | What it does |
|---|---|
| `make synth` | Yosys (slang front end) synthesis at SS and the scan flop swap |
| `make floorplan` | outline, macros, pins, taps and the power grid |
| `make place` | placement, reports, picture and the floorplan check |
| `make cts`, `make route`, `make gds` | clock tree and repair, routing, GDS |
| `make eco` | the ECO stage on the routed database, with its GDS |
| `make views` | LEF, timing models at SS and FF, SDC from the final database |
| `make routed-image` | the picture of the final layout in `runs/puc_routed.png` |
| `make signoff` | everything to GDS, then the sign-off command (with `--record`) and the project's own checks; about an hour on 12 threads |
| `make scan-shift`, `make clock-check` | the project's scan shift simulation and clock check |
| `make function` | sign-off lock, design, bench, coverage and mutants |
| `make unit` | the correction unit testbench and its latency figure |
| `make early` | sign-off constraint checks on the placed database |

`build/` must be a link to a folder outside the checkout (for example under /var/cache);
every output goes there. `NUM_CORES` (12 by default) sets the threads of every flow stage. The
databases repeat byte for byte at the same count, and the ECO stage expects the nets and
cells of that routed database.

Tools needed: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS
counts as signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.

## Documents

- `doc/specification.rst`: the design, its pipelines, floorplan, clock and power plans and
  budgets
- `doc/interface.rst`: ports, flit formats, register map, resets and conflict outcomes
- `doc/design_review.rst`: faults found in the plan and the fix and test for each
- `tb/README.rst`: testbench, model and cases
- `doc/integration.rst`: outline, pins, clock, power and hand-off views for the chip level
- `runs/runs.rst`: the run table and run records; `runs/puc_routed.png` is the final layout of
  `trunk-spacing-2` (M3 to M7), made by `make routed-image`

