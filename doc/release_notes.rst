======================
Celestite-PUC releases
======================

Release 1.5
===========

Release 1.5 of ``puc`` replaces release 1.4 (commit ``2017e04``, run ``clean-19``). It keeps the
two speed grades on one layout and changes one function: bunch IDs are compared across the
orbit wrap. The bunch counter returns to 0 once an orbit of 3564 crossings, so the event after
3546 is 0. Release 1.4 took ID differences modulo 4096, so an event one to three events behind
across the wrap was paired with the mismatch bit instead of dropped. Two IDs below 3564 are
now compared modulo 3564, and any other pair modulo 4096, at the deposit swap and at pairing.

Both grades are signed off by run ``clean-22``, one ``make signoff`` in a clean checkout of
commit ``21e2975``, run to the end in 89 minutes. It rebuilt every stage under the 1.2 GHz
constraints, ran the ECO stage and wrote the views, and gave **SIGNOFF PASS** for
``signoff/puc.toml`` (29 checks passed, 10 of 10 planted faults caught) and for
``signoff/puc_1200.toml`` (28 passed), each with ``--record``. Every project check of the
target passed. ``signoff run --release`` gave SIGNOFF PASS on both, with 30 and 29 checks
passed and the figures compared against ``runs/signoff.csv`` (runs ``release-22`` and
``release-1200-22``). ``runs/release_1_5.rst`` sets every figure of both grades against
1.4.

Release 1.4 rebuilds from commit ``2017e04`` and release 1.3 from ``8f6a2b5``: check out the
commit, link ``build/`` to an empty folder and run ``make signoff``.

What changes for the chip
-------------------------

===============================  ====================================================  ====================================================
Item                             1.4                                                   1.5
===============================  ====================================================  ====================================================
footprint                        169.53 x 114.36 um (19,387 um2)                       170.40 x 114.94 um (19,585 um2), from the 1.5
                                                                                       ``puc.lef``
pin names, edges and layers      as in the integration notes                           unchanged
pin positions along the edges    from the 1.4 ``puc.lef``                              from the 1.5 ``puc.lef``
event behind across the wrap     paired with header bit 12 set (3546 against 0)        dropped (``DEPOSIT_EVENT_DROPS[g]``,
                                                                                       ``CLUSTER_EVENT_DROPS``) or released
                                                                                       (``DENSITY_EVENT_RELEASES``)
``clk`` period, port budgets     889 or 833 ps, specification, Timing budgets          unchanged
clock insertion at SS            206.9 to 252.5 ps                                     240.2 to 286.1 ps
hold margin at FF                +6.7 ps                                               +7.9 ps
setup margin at SS               +80.3 ps at 889 ps, +24.3 ps at 833 ps                +81.1 ps at 889 ps, +25.1 ps at 833 ps
power at SS, workload            28.76 mW at 1.125 GHz, 30.19 mW at 1.2 GHz            28.93 mW at 1.125 GHz, 30.37 mW at 1.2 GHz
scan chain order                 in ``puc_scan_chains.json``                           rebuilt, in the new ``puc_scan_chains.json``
===============================  ====================================================  ====================================================

Changes
-------

- ``rtl/event_control.sv`` and ``model/puc_model.py``: ``is_behind`` compares two IDs below 3564
  modulo 3564 (commit ``3908e98``).
- ``tb/puc_tb.sv``, ``tests/cases/gen_cases.py`` and ``tests/cases/orbit/`` have the ``orbit``
  run, which is in the bench runs of both grades. It fails on the 1.4 RTL.
- ``tests/id_pairing/`` is a second testbench for IDs of 3564 or more and across both wraps,
  listed as an extra bench for both grades, because the mutation check left a survivor in the
  range condition that no run of the locked testbench reaches (``runs/release_1_5.rst``).
- The interface states the orbit rule and its cases, and the sustained rate, the ``DENSITY``
  set rule, the output spacing and the port behaviour around resets as the RTL gives them.
- The ECO 1 patches, script, configuration and crossed benches are in ``eco/``,
  ``signoff/puc_eco1.toml`` and ``tests/eco1_cross/`` as they ran at commit ``8f6a2b5``, outside
  the build and CI.

Figures
-------

=================================  ===================================  ===================================  ============================
Figure                             1.125 GHz (``puc``)                  1.2 GHz (``puc_1200``)               Target
=================================  ===================================  ===================================  ============================
setup at SS, func                  +81.1 ps                             +25.1 ps                             +20 ps; +10 ps at 1.2 GHz
hold at FF, func and shift         +7.9 ps; +7.9 ps before the ECO      the same database                    at least +5 ps
power at SS, workload              28.93 mW, estimate                   30.37 mW, estimate; SLVT cells'      below 29.41 mW; at most
                                                                        leakage 0.240 mW                     31.39 mW
clock insertion delay at SS        240.2 to 286.1 ps                    the same                             at most 350 ps
clock skew at SS                   45.9 ps                              the same                             at most 80 ps
clock-network slew at SS           73.6 ps                              the same                             at most 100 ps
clock slew at TT (sign-off)        48.0 ps                              the same                             at most 60 ps
clock-gating checks, both levels   table +261.8 / +146.7 ps, entry      table +205.8 / +146.7 ps, entry      met
                                   +205.3 / +102.8 ps (setup / hold)    +149.3 / +102.8 ps
placed cells                       44,596, of them 816 spares           the same                             at most 51,000
spare cells                        48 groups, 1.83%, reach 16.61 um     the same                             1% to 2%, about 20 um
                                   (dense units 11.86 um)                                                    (14.1 um)
hold cells                         1,112                                the same                             at most 3,738
die                                170.40 x 114.94 um (19,585 um2)      the same                             at most 20,250 um2
SLVT share                         2.4%                                 the same                             at most 28%
static IR drop                     2.20% (13.8 mV), estimate            2.32% (14.6 mV), estimate            at most 3%
timing models against flat timing  3.5 ps worst difference              3.5 ps under its constraints         within 5 ps
input stall cycles, workload       0                                    0                                    0
correction latency                 6 cycles                             6 cycles                             at most 7 cycles
=================================  ===================================  ===================================  ============================

All figures are from run ``clean-22``; the pre-ECO timing is ``pre-eco-22``, on its routed
database before the ECO stage.

Known limits
------------

- Power and IR drop are static estimates on the typical-only SRAM views, at each grade's
  period.
- DRC: eight draws of sign-off reach 147 of the 216 windows with 0 judged markers, and the
  project's clip check passes on the other 69, with ACTIVE.LUP.1 not judged on clips
  (``runs/drc_coverage.rst``).
- The locked testbench alone catches 29 of the 30 drawn mutants. The survivor, the range
  condition of ``is_behind`` stuck at 1 in the density-behind compare, is caught by
  ``tests/id_pairing``, which sign-off does not count at a release.
- The global-route hold repair's ``shift`` pass checks setup in ``shift`` only, so it can put a
  delay cell where functional setup pays for it. The ECO stage's threshold swaps mend such
  paths; the repair itself is unchanged.
- The ECO stage's setup target of 15 ps is a margin over its own session's timing, set from
  one run (``eco-target-11``).
- The ECO hold test fails on the 1.5 base (``eco-hold-test-22``, ``runs/eco_hold_test.rst``):
  under the raised hold uncertainty, round 0 put 2,197 delay cells ahead of the misses and
  routed clean, and round 1 stopped with GRT-0013 when a tried delay cell was taken out
  inside the incremental global route. The flow's own run gave the stage no hold miss.
- ``signoff/puc_1200.toml`` lists no planted fault; the faults of ``signoff/puc.toml`` run on
  the same files at 889 ps.
- The limits of 1.4 and 1.3 below that concern the base still hold.

Release 1.4
===========

Release 1.4 of ``puc`` replaces release 1.3 (commit ``8f6a2b5``, run ``clean-17``). It is one
layout in two speed grades: the same routed database is signed off at 1.125 GHz by
``signoff/puc.toml`` and at 1.2 GHz by ``signoff/puc_1200.toml``, so both grades share one set
of masks, one abstract and one place in the chip's floorplan. Its function is that of 1.3's
ECO 1: a cluster flit whose corrected energy is zero is not sent. That change, made in metal
in 1.3, is now in the RTL, the model, the testbench and the cases, so the RTL again describes
the part that ships.

Both grades are signed off by run ``clean-19``, one ``make signoff`` in a clean checkout of
commit ``2017e04``, run to the end in 80 minutes. It rebuilt every stage from synthesis under
the 1.2 GHz constraints, ran the ECO stage, wrote the views with a constraint set and timing
reports for each grade, and gave **SIGNOFF PASS** for ``signoff/puc.toml`` (29 checks passed, 10
of 10 planted faults caught) and for ``signoff/puc_1200.toml`` (28 passed), each with
``--record``. Every project check of the target passed: the generated constraints against
their generator, the lock note for both configurations, scan shift, four-state reset run,
correction unit testbench, clock check, floorplan check with its spare section, and the
timing-model check under the constraints of each grade. ``runs/release_1_4.rst`` sets every
figure of both grades against 1.3.

Run ``clean-20``, one ``make signoff`` in a clean checkout of commit ``b315982`` (after the
table compare, clip check and ``scripts/vt_power.py`` changes, which ``make signoff`` does not
read), gave SIGNOFF PASS for both configurations with every project check passing, in 97
minutes beside another run. Its ``6_final.def``, ``7_eco.def``, netlist and abstract equal those
of ``clean-19`` byte for byte, and its record equals ``runs/signoff.csv``.

Release 1.3 rebuilds from commit ``8f6a2b5``: check out the commit, link ``build/`` to an empty
folder and run ``make signoff``, which builds its base and ECO 1 with the ECO 1 patches that
that commit holds in ``eco/``.

What changes for the chip
-------------------------

===============================  ====================================================  ====================================================
Item                             1.3 (ECO 1)                                           1.4
===============================  ====================================================  ====================================================
footprint                        169.67 x 114.45 um (19,420 um2)                       169.53 x 114.36 um (19,387 um2), from the 1.4
                                                                                       ``puc.lef``
pin names, edges and layers      as in the integration notes                           unchanged
pin positions along the edges    from the 1.3 ``puc.lef``                              from the 1.4 ``puc.lef``
``cout_valid``                   low for a cluster flit corrected to zero (in metal)   the same, in the base layers
``clk`` period                   889 ps                                                889 ps (``puc``) or 833 ps (``puc_1200``)
port budgets                     specification, Timing budgets                         unchanged, the same in both grades
constraint sets and reports      one set                                               one set for each grade; ``puc_1200/`` for 1.2 GHz
clock insertion at SS            212.2 to 257.7 ps                                     206.9 to 252.5 ps
hold margin at FF                +7.2 ps                                               +6.7 ps
setup margin at SS               +24.9 ps                                              +80.3 ps at 889 ps, +24.3 ps at 833 ps
power at SS, workload            28.79 mW                                              28.76 mW at 1.125 GHz, 30.19 mW at 1.2 GHz
density table after the swap     four sort stages                                      one cycle later (five sort stages); an event's
                                                                                       corrected clusters can start one cycle later where
                                                                                       its densities are the last thing they wait for
scan chain order                 in ``puc_scan_chains.json``                           rebuilt, in the new ``puc_scan_chains.json``
===============================  ====================================================  ====================================================

Changes
-------

- ``rtl/correction.sv``, ``model/``, ``tb/puc_tb.sv``, ``tb/unit/correction_tb.sv`` and
  ``tests/cases/`` carry ECO 1 (the cases generated again by ``tests/cases/gen_cases.py``); the
  bench has the ``zero`` run. The ECO 1 patches, ``eco/eco1.sh``, ``signoff/puc_eco1.toml``, the
  ``eco1*`` make targets, the crossed benches and CI's patched-copy steps are gone. The spare
  step, the spare section of the floorplan check and the rounds of the ECO stage stay.
- The faults ``zero_test_no_bit63`` and ``zero_test_no_bit63_unit`` are in ``signoff/puc.toml``,
  patched against ``rtl/correction.sv``.
- ``rtl/ring_sort.sv`` registers after every second compare-exchange layer: five stages, one
  ring a cycle, from the first placed trial at 833 ps (``runs/trial_1200.rst``).
- ``constraints/grades.tsv`` and ``constraints/gen_grades.py`` write both grades' ``func`` and
  ``shift`` constraints and ``design_1200.json``; ``make grades`` checks them. Each
  configuration names its own modes; ``signoff/puc_block.toml`` keeps the shared macros, ports
  and crossings. The flow closes under the 1.2 GHz constraints.
- The ECO stage swaps thresholds on every path under ``ECO_SETUP_TARGET`` (15 ps), not only on
  misses (``runs/release_1_4.rst``, section Attempts).
- ``make slack-classes``, ``make views-1200``, ``make model-check-1200``, ``make function-1200``
  and ``scripts/vt_power.py`` are new; ``make ci`` runs ``grades`` and ``function-1200``.
- The ECO hold test raises the hold uncertainty in the 1.2 GHz constraints that the flow uses.

Figures
-------

=================================  ===================================  ===================================  ============================
Figure                             1.125 GHz (``puc``)                  1.2 GHz (``puc_1200``)               Target
=================================  ===================================  ===================================  ============================
setup at SS, func                  +80.3 ps                             +24.3 ps                             +20 ps; +10 ps at 1.2 GHz
hold at FF, func and shift         +6.7 ps; +6.7 ps before the ECO      the same database                    at least +5 ps
power at SS, workload              28.76 mW, estimate                   30.19 mW, estimate; SLVT cells'      below 29.41 mW; at most
                                                                        leakage 0.239 mW                     31.39 mW
clock insertion delay at SS        206.9 to 252.5 ps                    the same                             at most 350 ps
clock skew at SS                   45.6 ps                              the same                             at most 80 ps
clock-network slew at SS           73.1 ps                              the same                             at most 100 ps
clock slew at TT (sign-off)        44.5 ps                              the same                             at most 60 ps
clock-gating checks, both levels   table +191.0 / +146.2 ps, entry      table +135.0 / +146.2 ps, entry      met
                                   +124.5 / +97.9 ps (setup / hold)     +68.5 / +97.9 ps
placed cells                       42,876, of them 782 spares           the same                             at most 51,000
spare cells                        46 groups, 1.82%, reach 17.37 um     the same                             1% to 2%, about 20 um
                                   (dense units 11.91 um)                                                    (14.1 um)
die                                169.53 x 114.36 um (19,387 um2)      the same                             at most 20,250 um2
SLVT share                         2.6%                                 the same                             at most 28%
static IR drop                     2.13% (13.4 mV), estimate            2.25% (14.2 mV), estimate            at most 3%
timing models against flat timing  3.6 ps worst difference              3.6 ps under its constraints         within 5 ps
input stall cycles, workload       0                                    0                                    0
correction latency                 6 cycles                             6 cycles                             at most 7 cycles
=================================  ===================================  ===================================  ============================

All figures are from run ``clean-19``; the pre-ECO timing is ``pre-eco-18``, on the routed
database that ``clean-19`` built again byte for byte in its DEF.

Known limits
------------

- Power and IR drop are static estimates on the typical-only SRAM views, at each grade's
  period.
- DRC: eight draws of sign-off reach 142 of the 204 windows with 0 judged markers, and the
  project's clip check passes on the other 62, with ACTIVE.LUP.1 not judged on clips
  (``runs/drc_coverage.rst``). One M1.S.4-5 marker at a router via on a pin in window x8y11
  is listed by sign-off as a rule that stock blocks break; it was not examined further.
- The global-route hold repair's ``shift`` pass checks setup in ``shift`` only, so it can put a
  delay cell where functional setup pays for it (``hold5476`` on ``dep1_valid``). The ECO
  stage's threshold swaps mend such paths; the repair itself is unchanged.
- The ECO stage's setup target of 15 ps is a margin over its own session's timing, set from
  one run (``eco-target-11``).
- The ECO hold test fails on the 1.4 base (``eco-hold-test-19``, ``runs/eco_hold_test.rst``):
  under the raised hold uncertainty, round 0 put 1,930 delay cells ahead of 2,330 misses, and
  its detailed route stopped with DRT-1231 on a scan input pin without an access point. The
  flow's own runs gave the stage no hold miss.
- ``signoff/puc_1200.toml`` lists no planted fault; the faults of ``signoff/puc.toml`` run on
  the same files at 889 ps.
- The limits of 1.3 below that concern the base still hold. Those of ECO 1's metal-only
  change (its rounds without a setup mend, its crossed benches) concern release 1.3 only.

Release 1.3
===========

Release 1.3 of ``puc`` replaces release 1.2 (commit ``8bd3ead``, run ``clean-16``) and comes
in two parts, each signed off by its own configuration. The base is the 1.2 design with 47
spare groups of 17 cells in its base layers, and its function is that of 1.2. ECO 1 is a
functional change made on the base's routed database in the metal and via layers alone: a
cluster flit whose corrected energy is zero is not sent, and ``cout_valid`` stays low in its
cycle. Every cell, its place, the pins, the outline and the clock tree are the base's. The
hand-off views are ECO 1's (``build/views_eco1``).

Both parts are signed off by run ``clean-17``, one ``make signoff`` in a clean checkout of
commit ``8f6a2b5``. It rebuilt every stage from synthesis to the base's routed database, ran
the ECO stage, ECO 1 (``make eco1``) and the views of both, and gave **SIGNOFF PASS** for
``signoff/puc.toml`` and for ``signoff/puc_eco1.toml`` (each with ``--record``). Every
project check of the target passed for both: scan shift, four-state reset run, unit
testbench, clock check, floorplan check with the spare section and timing-model check, and
for ECO 1 also the lock note (the locked limits included) and the comparison of the two
abstracts. ``signoff run --release`` gave SIGNOFF PASS on both databases, with 30 and 31 checks passed
and the figures compared against ``runs/signoff.csv`` (runs ``release-17`` and
``release-eco1-17``). ``runs/release_1_3.rst`` sets every figure against 1.2, and
``runs/eco1.rst`` records ECO 1.

Release 1.3 rebuilds from commit ``8f6a2b5``: ``make signoff`` builds the base and ECO 1.
ECO 1's RTL, model, testbench and case changes are the patches in ``eco/``, which
``make eco1-src`` applies to a copy in ``build/eco1/src``, so ``rtl/`` still holds the base's
RTL.

What changes for the chip
-------------------------

===============================  ===============================  ====================================================
Item                             1.2                              1.3 (base and ECO 1)
===============================  ===============================  ====================================================
footprint                        168.90 x 113.94 um (19,244 um2)  169.67 x 114.45 um (19,420 um2), from the 1.3 ``puc.lef``
pin names, edges and layers      as in the integration notes      unchanged
pin positions along the edges    from the 1.2 ``puc.lef``         from the 1.3 ``puc.lef``, equal for base and ECO 1
``cout_valid``                   high for every output flit       ECO 1: low for a cluster flit corrected to zero
port budgets                     specification, Timing budgets    unchanged
clock insertion at SS            214.8 to 260.4 ps                212.2 to 257.7 ps
hold margin at FF                +7.6 ps                          +7.2 ps
setup margin at SS               +24.5 ps                         +24.9 ps
power at SS, workload            28.82 mW                         28.79 mW
scan chain order                 in ``puc_scan_chains.json``      rebuilt, in the new ``puc_scan_chains.json``
===============================  ===============================  ====================================================

A sink that counted on one output flit for every stored cluster must allow for ECO 1's
suppressed flits (interface document, section Corrected-cluster output).

Changes
-------

- Spare groups (``flow/spares.tcl``) are placed after global placement by reach, 47 groups of
  NAND2, NOR2, AND2, OR2, two inverters, two buffers, NAND4, NOR4, AOI22, OAI22, XOR2, AO22,
  a scan flop and both ties, with every input on the group's tie-low and every output open.
  The floorplan sizes the core for them (``flow/floorplan_size.tcl``). The chain stitching,
  the clock stage's check, the hold classes, the leakage recovery, the clock check and the
  scan trace leave the spare flops out by name. The floorplan check has a spare section.
- ECO 1 (``eco/``): the RTL, bench, unit bench and model patches, ``eco/eco1.sh`` with its
  rounds, ``make eco1``, ``make eco1-src``, ``make eco1-synth``, ``make views-eco1``,
  ``make eco1-image`` and ``make eco1-cross``.
- ``signoff/puc_block.toml`` holds the modes, macros, ports and crossings that both
  configurations include beside the locked limits.
- The base's ECO stage runs in rounds (``flow/eco_rounds.sh``), so a hold miss that its own
  route makes goes to another round.
- ``make ci`` runs ECO 1's lock, design, bench and unit bench on the patched copy
  (``make function-eco1``), with ``scripts/lock_note.py``.
- The README is cut to under 8,000 characters, and the run narrative moves here and to
  ``runs/runs.rst``.

Figures
-------

=================================  =====================================  =====================================  ==================
Figure                             base                                   ECO 1                                  Target
=================================  =====================================  =====================================  ==================
power at SS, workload              28.79 mW, spares 0.007 mW, estimate    28.79 mW, estimate                     below 29.41 mW
setup at SS, func                  +24.9 ps                               +24.9 ps                               at least +20 ps
hold at FF, func and shift         +7.2 ps; +7.2 ps before the ECO stage  +7.2 ps                                at least +5 ps
clock insertion delay at SS        212.2 to 257.7 ps                      unchanged                              at most 350 ps
clock skew at SS                   45.5 ps                                unchanged                              at most 80 ps
clock-network slew at SS           73.2 ps                                73.2 ps                                at most 100 ps
clock slew at TT (sign-off)        50.9 ps                                50.9 ps                                at most 60 ps
clock-gating checks, both levels   table gates +161.9 ps setup (SS),      the same, entry gates +90.8 ps setup   met
                                   +125.2 ps hold (FF); entry gates
                                   +90.7 ps setup, +98.0 ps hold
placed cells                       44,106, of them 799 spares             the base's                             at most 51,000
spare cells                        1.81% of placed cells, reach 18.55 um  7 used, 745 free                       1% to 2%, 20 um
die                                169.67 x 114.45 um (19,420 um2)        the base's                             at most 20,250 um2
SLVT share                         4.0%                                   4.0%                                   at most 28%
static IR drop                     2.32% (14.6 mV), estimate              2.32%, estimate                        at most 3%
timing models against flat timing  3.7 ps worst difference                3.7 ps                                 at most 5 ps
cells added, removed, moved,       none                                   0 each                                 0
resized
=================================  =====================================  =====================================  ==================

All figures are from run ``clean-17``, the pre-ECO timing from ``pre-eco-17``.

Known limits
------------

- DRC of both parts is judged on sign-off's default draw of windows only. The seeded draws
  and the clip check of 1.2 were not run again on the 1.3 layouts, so the coverage of
  ``runs/drc_coverage.rst`` is that of the 1.2 layout.
- The M3.W.1 marker of the 1.2 seed-45 draw is traced (``runs/drc_marker_seed45.rst``): a
  router patch that a window holds without the via pad it abuts, 18 nm wide and clean in the
  full GDS. Why sign-off's violation list leaves it out was not examined.
- The ECO hold test passes on the 1.3 base with two rounds (``eco-hold-test-17``,
  ``runs/eco_hold_test.rst``). The moved endpoints are mended by the second round, not
  avoided, and the worst hold after it is 0.0 ps under the raised uncertainty. No pin was
  given up for want of setup slack in that run.
- ECO 1's timing repair may use only spares and wiring. Its rounds put a spare buffer ahead
  of a hold miss, and have no mend for a setup miss, which fails the stage. Neither was
  needed in ``clean-17``.
- The spare reach of 18.55 um is set by a clock buffer added after the groups were placed,
  1.45 um inside the floorplan check's 20 um.
- The crossed benches run at gate level by ``make eco1-cross``, outside ``make signoff``.
- The flow's own steps leave the spare flops out by name, but OpenROAD's ``repair_design`` and
  ``repair_timing`` take no list of cells to skip. They leave the spare flops alone because
  every pin of a spare flop is on a ``dont_touch`` tie-low net and its output is open, so no
  path or net of theirs needs repair. No spare flop was resized in ``clean-17`` (the floorplan
  check finds every group with its masters).
- The limits of 1.2 below still hold for both parts, except the model check's margin, whose
  worst difference is now 3.7 ps.

Release 1.2
===========

Release 1.2 of ``puc``, the pileup density estimator and cluster energy subtractor of one
endcap trigger slice, replaces release 1.1 (commit ``4b4d73c``, run ``clean-14``) as the
flat ASAP7 hard macro for the twelve slices of the trigger backend chip. Its function is
unchanged. Each of the density, reciprocal and area tables has its table gate again, above
the entry gates of 1.1, so the entry gates are clocked only in write cycles and the block
draws 0.65 mW less on the workload at SS than 1.1, and 0.59 mW less than 1.0. Its figures come
from run ``clean-15``, one ``make signoff`` in a clean checkout of commit ``8ff5240``, which
gave SIGNOFF PASS.

The release is signed off by run ``clean-16``, one ``make signoff`` in a clean checkout of
commit ``8bd3ead`` (which adds a change of the ECO stage's hold branch that neither run
entered), run to the end in 74 minutes. It rebuilt every stage from synthesis to the routed
database and ran the ECO stage, the views, the sign-off command (with ``--record``) and the
project's own checks. Sign-off gave **SIGNOFF PASS** with 29 checks passed and six of six
planted faults caught, and every project check of the target passed: scan shift, four-state
reset run, correction unit testbench, clock check, floorplan check and timing-model check. It
wrote the databases, netlists, views and ``runs/signoff.csv`` of ``clean-15``.
``signoff run signoff/puc.toml --release`` on its database (run ``release-16``) gave SIGNOFF
PASS with 30 checks passed and the figures compared against ``runs/signoff.csv``, as did
``release-15`` on the ``clean-15`` database.

Release 1.2 rebuilds from commit ``8bd3ead``. Releases 1.1 and 1.0 stay buildable from their
own commits (below): check out the commit, link ``build/`` to an empty folder and run
``make signoff``.

Layout
------

``runs/puc_final.png`` showed the cells of the final database (``7_eco.odb`` of run
``clean-15``) coloured by unit, made by ``make final-image``; from 1.3 it shows the base of
``clean-17``, with the spare groups as white outlines, and ``runs/puc_eco1.png`` shows ECO 1. The four bank pairs (hatched)
lie along the north edge with the ingest (orange), accumulators (red) and readout (yellow)
between and below them. The cluster SRAM pair and cluster buffer (purple) are on the west and
the sort network (green) is in the centre over its blockage strips. The density unit (cyan)
and the correction (blue) fill the south half, and the status counters (olive) and register
port (pink) lie along the south edge. The clock, repair and hold cells are grey.

What changes for the chip
-------------------------

===============================  ===============================  ====================================================
Item                             1.1                              1.2
===============================  ===============================  ====================================================
footprint                        168.96 x 113.98 um (19,258 um2)  168.90 x 113.94 um (19,244 um2)
pin names, edges and layers      as in the integration notes      unchanged
pin positions along the edges    from the 1.1 ``puc.lef``         moved by up to 0.2 um, from the new ``puc.lef``
supply straps on M9              eight of each at 21.6 um pitch   unchanged, ending at the lower core top
port budgets                     specification, Timing budgets    unchanged
clock insertion at SS            210.9 to 275.5 ps                214.8 to 260.4 ps
clock insertion at FF            140.2 to 190.4 ps                139.0 to 176.6 ps
clock insertion in the SS model  171.0 to 263.2 ps                170.6 to 248.2 ps
hold margin at FF                +7.7 ps                          +7.6 ps
setup margin at SS               +25.0 ps                         +24.5 ps
power at SS, workload            29.47 mW                         28.82 mW
scan chain order                 in ``puc_scan_chains.json``      rebuilt, in the new ``puc_scan_chains.json``
===============================  ===============================  ====================================================

The views, their names and the way they are written are unchanged. Every figure of the 1.2
column is from ``clean-15``, the model's insertion delay from its model check.

Contents
--------

===========================  ==============================================================
Part                         Content
===========================  ==============================================================
RTL                          ``rtl/``, frozen at ``7942d3a``, changed at ``7948323`` (one
                             clock gate per table entry) and at ``c5b620c`` (each table's
                             gate above its entry gates), with ``PHI_COLUMNS`` = 12
constraints                  ``constraints/func.sdc`` and ``constraints/shift.sdc``
flow                         ``flow/`` with the ORFS configuration, variant ``closure``
sign-off configuration       ``signoff/puc.toml`` and the locked ``signoff/puc.limits.toml``
verification                 the locked testbench and cases (``tb/``, ``tests/cases``), the
                             model, the unit testbench, the table compare, scan shift, the
                             four-state run, clock and floorplan checks, the timing-model
                             check, the hold-cell count, the clock power by part and the DRC
                             check on clips
documents                    specification, interface, integration notes, design review
views (built, not stored)    GDS, netlist, LEF, SPEF, Liberty at SS and FF with their early
                             files, SDC per mode and corner, scan chain description, timing
                             reports, all in ``build/views`` (``make views``)
===========================  ==============================================================

Changes
-------

- Each table has a table gate enabled by its write (``u_table_gate`` on
  ``product_valid_q``, ``u_reciprocal_gate`` on ``reciprocal_write``, ``u_area_gate`` on
  ``cfg_write`` and the area hit), as in 1.0, and its entry gates are clocked from the table
  gate's output. A table flop passes two gate levels, and a write still clocks one entry.
- The table gates leave the clock tree with their entry gates below them. The flow builds each
  branch with one ``BUFx12f`` for every 16 entry gates (and a second level of two buffers for
  the density table) and hangs each table gate on the tap that gives the narrowest range of
  clock arrivals. Skew at SS fell from 64.6 to 45.6 ps.
- The clock stage runs design repair once more with ``scan_mode`` free of case analysis, so
  that nets which both modes hold constant meet the slew limit that sign-off checks on them.
- The ECO stage mends a hold miss that func does not time with the shift constraints read,
  where it stopped before. The release flow's ECO finds no miss and does not enter that branch.
- ``make drc-full`` flattens each clip before the deck runs, so every marker is read in die
  coordinates, and ``make drc-full-self-test`` shows it failing on a planted fault.
- ``make table-compare`` compares the table units with those of 1.0 and of 1.1, and
  ``make clock-power`` splits the clock network's power by part.

Figures
-------

=================================  ===========================================================  ==================
Figure                             Measured                                                     Target
=================================  ===========================================================  ==================
power at SS, workload              28.82 mW (SRAMs 22.95, clock 2.32, other 3.55), estimate     below 29.41 mW
setup at SS, func                  +24.5 ps                                                     at least +20 ps
hold at FF, func and shift         +7.6 ps; +7.6 ps before the ECO stage                        at least +5 ps
clock insertion delay at SS        214.8 to 260.4 ps                                            at most 350 ps
clock skew at SS                   45.6 ps (1.1: 64.6 ps)                                       at most 80 ps
clock-network slew at SS           74.0 ps                                                      at most 100 ps
clock slew at TT (sign-off)        51.5 ps                                                      at most 60 ps
clock-gating checks, both levels   table gates +185.9 ps setup (SS), +104.6 ps hold (FF);       met
                                   entry gates +110.8 ps setup, +93.6 ps hold
port skew                          22.1 ps                                                      at most 44.4 ps
static IR drop                     2.17% (13.6 mV), estimate                                    at most 3%
die                                168.90 x 113.94 um (19,244 um2)                              at most 20,250 um2
placed cells                       43,190 (1.1: 43,646, 1.0: 55,499)                            at most 51,000
hold delay cells and buffers       1,084 (1.1: 1,094, 1.0: 7,476)                               at most 3,738
SLVT share                         4.5% of 43,190 cells                                         at most 28%
timing models against flat timing  4.9 ps worst difference                                      at most 5 ps
DRC windows                        134 of 204 in 7 draws, 0 judged; other 70 passed on clips    all windows
=================================  ===========================================================  ==================

All figures are from run ``clean-15``, the pre-ECO timing from ``pre-eco-15`` (sign-off's
slack check on the routed database before the ECO stage) and the DRC from ``drc-draws-15`` and ``drc-clips-15b``.
``runs/release_1_2.rst`` sets every figure against 1.1 and 1.0, with the clock power by part.

Known limits
------------

- DRC is judged by sign-off only on the windows that it draws: seven draws on the release layout (the default and seeds 7, 13, 20, 22, 31 and 45, run ``drc-draws-15``) reached 134 of the 204 windows, all with 0 judged markers. The project's own stand-in, ``make drc-full``, runs the flow's deck on flattened clips of the other 70 windows, x0y0 included, and passes there (``drc-clips-15``): every marker is of a rule that the draws list as one that stock blocks break. It cannot judge ACTIVE.LUP.1 (a 30 um reach) on a clip, and it is not a sign-off result (``runs/drc_coverage.rst``).
- The clip check's self-test (``make drc-full-self-test``) failed on the 1.2 inputs in run ``drc-self-test-15``: the check found the planted M3.W.1 marker and passed it, because one window report of the seed-45 draw holds an M3.W.1 marker that sign-off's violation list of that draw leaves out, and the check took every rule in a passing draw's reports as shown and passed. The check now passes a rule only where sign-off lists it as one that stock blocks break (commit ``b3f4fca``); on the same inputs the full check still passes and the self-test passes (``drc-clips-15b``, ``drc-self-test-15b``). Where that M3.W.1 marker of the seed-45 report lies against its window, and whether it is a real shape, was not traced.
- The ECO hold test (``make eco-hold-test``, raised hold uncertainty on a copy of the routed database) fails on the 1.2 database. In run ``eco-hold-test-15`` the ECO stage stopped with a Tcl domain error on the first pin that misses hold in shift alone, whose hold gain timed in func is not a number. Commit ``8bd3ead`` mends such pins with shift read; with it (``eco-hold-test-15b``) the stage placed 2,059 delay cells, left 3 pins for want of setup slack and routed clean, and the check failed on 19 endpoints that had no miss before the ECO and got no cell (worst -0.5 ps), moved by the route of the new nets. That is the failure of 1.0 (an untouched SRAM address pin moved from +0.5 to -0.1 ps) at a larger scale: the stage runs one round (``runs/eco_hold_test.rst``). In the release flow the ECO found no miss and never entered that branch. ``clean-16`` ran the changed stage from a clean checkout of ``8bd3ead``.
- Branch coverage reads 99.47% (187 of 188) against 99.49% (193 of 194) in 1.0, with the
  same one branch uncovered (the ``scan_mode`` side of ``rtl/reset_sync.sv`` line 19); the
  six load-enable branches that 1.1 removed make the difference. Lines stay at 100%.
- The 1.2 table units are proved equal to those of 1.0 with ``scan_en`` low only. With
  ``scan_en`` high every entry gate of 1.1 and 1.2 is open, so every entry takes the write
  data at every edge, while 1.0 loads only the addressed entry. ``tests/table_compare/run.sh
  --test-enable`` shows this against 1.0 and fails on it, and against 1.1 that run passes. In
  the netlist ``scan_en`` also selects every flop's scan input, which the RTL does not model.
  The proofs cut the unchanged multipliers, whose inputs they hold equal.
- The flow's design repair sees nets held constant by ``scan_mode`` since 1.2, but not those
  held by ``scan_en`` alone, whose tree is built before global route. Sign-off checks their
  slew and found none over in ``clean-15``.
- Power and IR drop are estimates on the typical-only SRAM views, and IR drop is static with
  the supply taken as ideal at the block's M9 pins.
- The equivalence and RTL compares hold ``scan_en`` and ``scan_mode`` at 0, and one of 22,612
  RTL compare points (``u_cluster_buffer.write_data_q[63]``) rests on random simulation.
- The scan shift check takes the expected chains from the netlist it simulates. A re-ordered
  chain of the same length passes.
- The four-state reset run sees a register without reset only while it is unknown after
  ``rst_n`` rises.
- The planted faults name present registers and chains.
- The timing-model check compares the ``func`` mode only and leaves out the resets. Its worst
  difference (4.9 ps, hold at ``cin_data[58]``) lies 0.1 ps inside the limit.
- The shift-mode timing reports of OpenSTA reach only the registers outside clock gates, so
  OpenSTA does not time the clock-gating checks of the table and entry gates in shift.
  Sign-off times every register in shift.

Building
--------

``build/`` must be a link to a folder outside the checkout (for example under /var/cache), and
every output goes there. ``NUM_CORES`` (12 by default) sets the threads of every flow stage,
and the databases repeat byte for byte at the same count. ``FLOW_VARIANT`` is ``closure``.
Python 3 with the klayout module (``$PYTHON_EXE``) serves ``scripts/drc_coverage.py`` and
``make drc-full``.

========================================================  ==========================================================
Target                                                    What it does
========================================================  ==========================================================
``make synth``                                            Yosys (slang front end) synthesis at SS and the scan flop
                                                          swap
``make synth-units``                                      a hierarchical synthesis beside the flat one, with the
                                                          cells of each unit
``make floorplan``                                        outline, macros, pins, taps and the power grid
``make place``                                            placement with chain stitching and port buffers, reports,
                                                          picture, floorplan check
``make cts``, ``make grt``, ``make route``, ``make gds``  clock tree with the chains stitched again by leaf, repair,
                                                          global route with hold repair by class, detailed route
                                                          with the hold pass, GDS
``make eco``                                              the ECO stage on the routed database (leakage recovery,
                                                          then the violations), with its GDS and its record
                                                          ``7_eco_changes.txt``
``make views``                                            every hand-off view in ``build/views`` (integration notes)
``make model-check``                                      the timing models against the flat timing of the block
``make bad-views``                                        the timing-model check on two bad views, which it must
                                                          fail (after ``make model-check``)
``make table-compare``                                    the table units in ``rtl/`` against those of 1.0 and 1.1,
                                                          by SBY proof and by random simulation
                                                          (``tests/table_compare``)
``make hold-classes``                                     the hold cells of a build by endpoint class and by the
                                                          stage and mode that added them
``make hold-estimate``                                    global-route hold slack against the extracted slack of the
                                                          final database, by class
``make eco-hold-test``                                    the ECO stage's hold branch on a copy of the routed
                                                          database with raised hold uncertainty (about 12 minutes)
``make drc-full``                                         the flow's DRC deck on flattened clips of the windows that
                                                          sign-off's draws in ``build/signoff`` did not reach
``make drc-full-self-test``                               the same check on one clip with a planted M3 width fault,
                                                          which it must fail
``make clock-power``                                      sign-off's clock-network power split into tree, table
                                                          gates, branch buffers, entry gates and table flops
``make final-image``, ``make routed-image``               pictures of the final database (units) and of its layout
                                                          (M3 to M7)
``make signoff``                                          everything to GDS and the views, then the sign-off command
                                                          (with ``--record``) and the project's own checks
``make scan-shift``, ``make clock-check``                 the project's scan shift simulation and clock check
``make function``, ``make unit``, ``make early``          parts of ``make ci``
========================================================  ==========================================================

``make signoff`` takes about 70 to 130 minutes on a machine with 15 cores and 48 GiB. The
times of its runs are in the notes of the run table (``runs/runs.rst``).

Release 1.1
===========

Release 1.1 is commit ``4b4d73c``, signed off by run ``clean-14``. It took the load
multiplexers out of the three tables and gave each table entry its own clock gate (RTL change
``7948323``). ``runs/release_1_1.rst`` sets its figures against 1.0.

Release 1.0
===========

Release 1.0 is commit ``fb9afa0``, signed off by run ``clean-8``. Its RTL is the frozen RTL of
``7942d3a``. The run is recorded in ``runs/signoff_clean.rst``.
