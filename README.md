# Celestite-PUC

Celestite-PUC is the pileup density estimator and cluster energy subtractor of one endcap
calorimeter trigger slice. It accumulates the deposits of one event into a 32-ring map per
layer group, takes the median of every ring, turns it into an energy density and subtracts
density times footprint area from each cluster energy. One event arrives every 506 cycles of
the 1.125 GHz core clock. The block (`puc`) is a flat ASAP7 design with eight two-port bank
SRAMs and two single-port cluster SRAMs, taken from RTL to a signed-off GDS.

## Releases

Release 1.2 is signed off by run `clean-16`, one `make signoff` from a clean checkout of
commit `8bd3ead`, which gave **SIGNOFF PASS** with every project check passing. It rebuilt the
databases and `runs/signoff.csv` of run `clean-15` (commit `8ff5240`) byte for byte, so the
figures below are those of `clean-15`. `doc/release_notes.rst` describes the release and
`runs/runs.rst` lists every run.

Releases 1.1 and 1.0 rebuild from commits `4b4d73c` and `fb9afa0`. Release 1.3 (spare cell
groups in the base, then ECO 1) is in progress on the current commits and has no figures yet.

![final layout](runs/puc_final.png)

The picture shows the cells of the final `clean-15` database by unit (`make final-image`).

## Targets and results

Figures are from `clean-15` unless a cell names another run, and every target is met unless
its cell says otherwise.

| Figure | Target | 1.2 (`clean-15`) |
|---|---|---|
| power at SS, workload | from 1.1 below 1.0's 29.41 mW | 28.82 mW (SRAMs 22.95, clock 2.32, other 3.55), estimate; 1.1: 29.47 mW |
| setup at SS | 889 ps; from 1.1 +20 ps in func | +24.5 ps func, +716.5 ps shift |
| hold, both modes | >= 0 at SS, TT, FF; from 1.1 +5 ps at FF, also before the ECO | func +7.6 ps FF, +28.3 ps SS; shift +7.6 ps FF; +7.6 ps FF before the ECO (`pre-eco-15`) |
| clock-gating checks, both gate levels | setup at SS, hold at FF | table gates +185.9 ps setup, +104.6 ps hold; entry gates +110.8, +93.6 ps |
| forwarding loop | own path groups at SS | `forwarding_loop` +255.1 ps, `forwarding_read` (from the bank read clock) +81.4 ps |
| clock insertion at SS | <= 350 ps | 214.8 to 260.4 ps at every register and SRAM clock pin, extracted |
| clock skew at SS | <= 80 ps; from 1.2 <= 1.1's 64.6 ps | 45.6 ps, 37.6 ps at FF |
| clock slew | <= 100 ps at SS on every clock pin (tree target); 60 ps at TT (sign-off) | 74.0 ps at SS, both modes; 51.5 ps at TT |
| port skew (sign-off) | 5% of the period | 22.1 ps |
| slew, capacitance, fanout | Liberty limits | no pin over |
| output port buffers | every output, next to its pin | none missing (sign-off); each within 40 um |
| SLVT share | <= 28% of cells | 4.5% of 43,190 |
| outline | 3:2, 52% start; die <= 20,250 um2 (locked goal) | die 168.90 x 113.94 um (19,244 um2), core 164.81 x 109.62 um, 54.4% final |
| routing layers | signals M1 to M7, power M8, M9 | no signal above M7, 0 router markers |
| static IR drop | <= 3% per rail | 2.17% (13.6 mV), estimate |
| DRC and LVS | clean | LVS pass. DRC 0 judged markers on 134 of 204 windows in 7 draws (`drc-draws-15`). The other 70 pass on clips (`drc-clips-15b`, self-test `drc-self-test-15b`). Met on both, ACTIVE.LUP.1 unjudged on clips. |
| placed cells | from 1.1 <= 51,000 | 43,190 and taps (1.1: 43,646, 1.0: 55,499) |
| hold delay cells and buffers | from 1.1 <= half of 1.0's 7,476 | 1,084 (`make hold-classes`) |
| input stall, one event per 506 cycles | 0 | 0 (`test=workload`) |
| full-rate deposits, single and alternating bins | bit-exact | pass, RTL and both netlists |
| correction latency | <= 7 cycles, buffer read to output register | 6 cycles, read enable to output valid (`tb/unit`) |
| timing models | agree with flat timing | every port within 5 ps at SS and FF, worst 4.9 ps (`make model-check`) |
| mutants | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 |
| coverage | 90% lines and branches; from 1.1 as 1.0 (100%, 99.49%) | 100% lines (met), 99.47% branches (187 of 188), as 1.1 point for point and 0.02 points below 1.0 |
| equivalence, RTL compare, crossings, structure | pass | pass |
| tables unchanged in function | 1.2 units equal to 1.1 and 1.0 | both by SBY k-induction with `scan_en` low and 120,000 random cycles a unit and release, 1.1 also with `scan_en` free (`make table-compare` at `1ea4e1b`) |
| scan chains | 15 on clk, 1 on cfg_clk, shift through all | 15 of 462 or 463 flops, 1 of 70, every bit back (`scripts/scan_shift`) |
| control outputs known after reset | no X | pass (`scripts/xprop`) |

Clock insertion and skew are from `scripts/clock_check.tcl`, the SLVT share from
`scripts/check_floorplan.tcl` and the gate and loop slacks from the views' timing reports.

## Closed and open

Closed:

- specification, interface, integration notes and design review (`doc/`)
- model, cases and locked testbench with ten runs on RTL and netlists (`tb/README.rst`)
- RTL and its table compare with 1.1 and 1.0 (`runs/release_1_2.rst`)
- flow to GDS, ECO stage and hand-off views (`runs/views_reports.rst`)
- sign-off of 1.2 (`runs/signoff_clean.rst`), with no miss pending and the lock check passing

Open, or covered in part (detail in the known limits of `doc/release_notes.rst`):

- Sign-off judges DRC only on the windows that it draws, and the project's clip check cannot
  judge ACTIVE.LUP.1 (`runs/drc_coverage.rst`).
- The seed-45 M3.W.1 marker that misled the clip check before `b3f4fca` is not traced.
- `make eco-hold-test` fails on 19 endpoints moved by the new nets, as the ECO runs one round.
  The release ECO never enters that branch (`runs/eco_hold_test.rst`).
- Branch coverage is 0.02 points below 1.0, because 1.1 removed six load-enable branches.
- The table compare against 1.0 holds with `scan_en` low only (`tests/table_compare`).
- Design repair misses nets held constant by `scan_en` alone. Sign-off found none over.
- Power and IR drop are estimates on the typical-only abstract SRAM views (1.5 mW per two-port
  and 2.0 mW per single-port macro added). IR drop is static with an ideal supply at M9.
- Equivalence and RTL compares hold `scan_en` and `scan_mode` at 0, and one compare point
  rests on simulation.
- The scan shift check takes its chains from the netlist, so a re-ordered chain passes.
- The four-state run sees a register without reset only while it is unknown after `rst_n`.
- The planted faults name present registers and chains.
- The timing-model check covers `func` only, without resets, 0.1 ps inside its limit.
- OpenSTA does not time the gates' clock-gating checks in shift. Sign-off does.

## Building and testing

The test command is `make ci`, also run by `.ci/run`. It runs sign-off's lock, design, bench,
coverage and mutants checks, `tb/unit/run.sh`, `scripts/xprop/run.sh`, the table compare, the
flow through placement with the floorplan check and sign-off's early checks.

| Group | `make` targets |
|---|---|
| flow | `synth`, `synth-units`, `floorplan`, `place`, `cts`, `grt`, `route`, `gds`, `eco`, `views` |
| checks | `model-check`, `bad-views`, `table-compare`, `scan-shift`, `clock-check`, `eco-hold-test`, `drc-full`, `drc-full-self-test` |
| reports | `hold-classes`, `hold-estimate`, `clock-power`, `final-image`, `routed-image` |
| parts of `make ci` | `function`, `unit`, `early` |

`make signoff` runs every stage to GDS and the views, then `signoff` with `--record` and the
project's checks, in 70 to 130 minutes. The release notes describe every target.

`build` must link to a folder outside the checkout (for example under /var/cache).
`NUM_CORES` (12 by default) sets the threads, and the databases repeat byte for byte at one
count. `FLOW_VARIANT` is `closure`.

Tools: the machine's `signoff` command (the project's sign-off, where only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with ASAP7, Yosys with
read_slang, SBY with Z3, Verilator, Icarus Verilog, KLayout and Python 3 with the klayout
module (`$PYTHON_EXE`).
