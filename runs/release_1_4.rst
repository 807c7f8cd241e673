==============================================
Release 1.4 against 1.3, in two speed grades
==============================================

Release 1.4 is one layout signed off in two speed grades: at 1.125 GHz by
``signoff/puc.toml`` and at 1.2 GHz by ``signoff/puc_1200.toml``. Its RTL carries ECO 1's zero
suppression, which release 1.3 made in metal, and its sort has two compare-exchange layers a
stage. Release 1.3 is run ``clean-17`` (commit ``8f6a2b5``), whose ECO 1 column is the part
that shipped. Both grades of 1.4 come from run ``clean-19``, one ``make signoff`` in a clean
checkout of commit ``2017e04`` with ``NUM_CORES`` = 12, run to the end in 80 minutes, which gave
**SIGNOFF PASS** for both configurations, each with ``--record``, and passed every project
check. Every figure below comes from that run unless another is named.

Figures
=======

==================================  ==================================  ==================================  ==================================  ==========================
Figure                              1.3 (``clean-17``, ECO 1)           1.4 at 1.125 GHz (``puc``)          1.4 at 1.2 GHz (``puc_1200``)       1.4 targets
==================================  ==================================  ==================================  ==================================  ==========================
clock period                        889 ps                              889 ps                              833 ps
setup at SS, func                   +24.9 ps                            +80.3 ps                            +24.3 ps                            +20 ps; +10 ps at 1.2 GHz
hold at FF, func and shift          +7.2 ps                             +6.7 ps                             +6.7 ps (same database)             at least +5 ps
hold before the ECO stage           +7.2 ps (``pre-eco-17``)            +6.7 ps (``pre-eco-18``)            +6.7 ps (``pre-eco-18``)            at least +5 ps
setup before the ECO stage          +28.6 ps                            +55.5 ps (``pre-eco-18``)           -0.5 ps (``pre-eco-18``)            none
power at SS, workload               28.79 mW                            28.76 mW                            30.19 mW                            below 29.41 mW; at most
                                                                                                                                                31.39 mW at 1.2 GHz
in the SRAMs                        22.95 mW                            22.95 mW                            24.12 mW
in the clock network                2.29 mW                             2.31 mW                             2.43 mW
SLVT cells' leakage at SS           not measured                        0.239 mW (1,111 cells)              0.239 mW (1,111 cells)              given
clock insertion at SS               212.2 to 257.7 ps                   206.9 to 252.5 ps                   the same                            at most 350 ps
clock skew at SS (at FF)            45.5 ps (34.9 ps)                   45.6 ps (31.6 ps)                   the same                            at most 80 ps
clock-network slew at SS            73.2 ps                             73.1 ps                             the same                            at most 100 ps
clock slew at TT (sign-off)         50.9 ps                             44.5 ps                             44.5 ps                             at most 60 ps
clock-gating, table gates           +161.9 ps setup, +125.2 ps hold     +191.0 ps setup, +146.2 ps hold     +135.0 ps setup, +146.2 ps hold     met
clock-gating, entry gates           +90.8 ps setup, +98.0 ps hold       +124.5 ps setup, +97.9 ps hold      +68.5 ps setup, +97.9 ps hold       met
forwarding_loop group, setup        not recorded                        +252.7 ps                           +196.7 ps                           reported
forwarding_read group, setup        not recorded                        +93.5 ps                            +37.5 ps                            reported
port skew at SS                     19.2 ps                             19.8 ps                             19.8 ps                             at most 44.4 ps
SLVT share                          4.0%                                2.6%                                the same database                   at most 28%
placed cells (taps not counted)     44,106, of them 799 spares          42,876, of them 782 spares          the same                            at most 51,000
hold delay cells and buffers        1,133                               1,146                               the same                            at most 3,738
die                                 169.67 x 114.45 um (19,420 um2)     169.53 x 114.36 um (19,387 um2)     the same                            3:2 at 52%, at most
                                                                                                                                                20,250 um2
spares                              47 groups, 1.81%, reach 18.55 um    46 groups, 1.82%, reach 17.37 um    the same                            1% to 2%, about 20 um
spare reach over the dense units    11.58 um                            11.91 um                            the same                            14.1 um
static IR drop                      2.32% (14.6 mV)                     2.13% (13.4 mV)                     2.25% (14.2 mV)                     at most 3%
timing models, worst difference     3.7 ps                              3.6 ps                              3.6 ps (under its constraints)      within 5 ps
input stall cycles, workload        0                                   0                                   0 (at 833 ps)                       0
correction latency                  6 cycles                            6 cycles (``tb/unit``)              6 cycles                            at most 7 cycles
mutants, coverage                   30/30, 20/20; 100% and 99.47%       30/30, 20/20; 100% and 99.47%       the same RTL                        at least 1.3's
planted faults caught               8 of 8 and 2 of 2                   10 of 10                            none listed                         every one
==================================  ==================================  ==================================  ==================================  ==========================

Setup and power are each grade's sign-off figures, at its own period; the power check runs
the bench's workload at the configuration's period, with the SRAM power of its grade added.
Hold does not depend on the period, so both grades read the same hold figures. The clock
figures are the project's clock check over every register and SRAM clock pin, the gate slacks
come from the hand-off timing reports of each grade (SS for setup, FF for hold), the spare,
SLVT and outline figures from the floorplan check, the hold cells from ``make hold-classes``
(``hold_classes_1_4.rst``), and the SLVT leakage from ``scripts/vt_power.py`` on sign-off's
per-instance power table (0.239 mW of the 2.02 mW of leakage at SS, of which the SRAM views
give 1.29 mW). ``pre-eco-18`` is sign-off's slack check of both configurations on the routed
database of ``clean-18`` before the ECO stage; ``clean-19`` built that database again, with the
same ``6_final.def`` byte for byte, since the two commits differ only in the ECO stage.

The worst setup path of the 1.2 GHz grade runs inside the correction, from
``u_correction.s2_area_q[1]`` to ``u_correction.s3_product_q[13]`` (+24.3 ps), and so does that of
the 1.125 GHz grade (+80.3 ps), since every register path gains the same 56 ps. The worst hold
path is ``reg_wdata[9]`` to ``u_register_port.host_wdata_q[9]`` at FF, +6.7 ps in both modes. The power at 1.125 GHz fell by 0.03 mW against 1.3,
though the sort has 256 more flops: synthesis of the folded RTL gave 782 fewer cells (40,932
against 41,714), and the new sort flops are behind the sort's clock gate.

The trial's failing classes, and what fixed each
================================================

The first placed trial at 833 ps (``trial-0``, ``trial_1200.rst``) failed in three classes: the
bank write data (336 endpoints, worst -23.5 ps), the sort (164, worst -20.7 ps) and the
register port (2, worst -7.1 ps); the accumulate read reached +1.6 ps. The table below gives
each class at the end of ``clean-19``, from ``make slack-classes`` run on its final database
with its SPEF (setup at SS under the 1.2 GHz constraints, endpoints under +66 ps).

================  ========  =======  =========  ======  ===================================================================
class             worst ps  under 0  under +10  listed  worst path
================  ========  =======  =========  ======  ===================================================================
correction        +24.3     0        0          15      ``u_correction.s2_area_q[1]`` to ``u_correction.s3_product_q[13]``
sort              +25.0     0        0          405     ``u_readout.ring_bins[81]`` to ``u_ring_sort.g_layer[1].layer_output[87]``
density           +25.1     0        0          21      ``u_density.reciprocal_value_q[14]`` to ``u_density.partial_high_q[20]``
bank_write        +25.3     0        0          504     ``u_acc1.u_bank1.u_macro/rdata_out[9]`` to ``u_acc1.u_bank0.u_macro/wdata_in[63]``
register_port     +34.4     0        0          28      ``u_register_port.cfg_addr[0]`` to ``u_register_port.core_rdata_q[2]``
deposit_in        +36.8     0        0          135     ``dep1_valid`` to ``u_ingest1.queue_q[14]``
accumulate_read   +37.5     0        0          12      ``u_acc2.u_bank1.u_macro/rdata_out[49]`` to ``u_acc2.forward_word_q[48]``
other             +42.7     0        0          6       ``u_ingest1.read_pointer_q[1]`` to ``u_event_control.behind_q[1]``
accumulate_other  +52.5     0        0          8       ``u_acc2.write_bank_q`` to ``u_acc2.forward_word_q[48]``
================  ========  =======  =========  ======  ===================================================================

- **Sort**: the sort at two compare-exchange layers a stage (commit ``9c2751a``). In ``trial-1``
  the class had no endpoint under +45 ps at placement; at the end it is at +25.0 ps, where
  the ECO stage's leakage recovery leaves paths with 25 ps of slack.
- **Bank write data**: no change was made for it. With the sort cut, the placement repair
  brought it to +12.9 ps at placement in ``trial-1``, and it ends at +25.3 ps.
- **Register port**: no change. It reached +8.1 ps in ``clean-18``, and the ECO stage's
  threshold swaps (an SLVT ``BUFx2`` on the address decode) took it to +34.4 ps.
- **Deposit inputs**, a class that the trial did not show failing: in ``clean-18`` the
  routed database had ``dep1_valid`` to ``u_ingest1.ready_q`` at -0.6 ps, because the
  global-route hold repair in ``shift`` mode had put an ``HB4xp67`` (85 ps at SS) at the head of
  that port net (``hold5476``, counted under "GRT shift" in ``hold_classes_1_4.rst``). The
  repair checks setup in the mode that it repairs, and shift setup has 10 ns. The ECO stage of
  ``clean-18`` swapped one gate and reached +8.1 ps over all. From ``2017e04`` the stage
  swaps thresholds on every path under ECO_SETUP_TARGET (15 ps), which took 11 cells of that
  port's paths to SLVT, the delay cell among them (and one on the register port's), and the
  class ends at +36.8 ps.

The levers were taken in the plan's order where they were needed: the planned RTL lever for
the sort, then SLVT on the failing paths (the ECO stage's threshold swaps). No sizing, new
buffering or moved hold delay was needed. Three attempts were not needed either: the second
full run met the 1.2 GHz target.

Attempts at the 1.2 GHz setup target
====================================

=================  =========================================================  ===================
Run                Change                                                     setup at 833 ps
=================  =========================================================  ===================
``clean-18``       sort at two layers a stage; the ECO stage swaps            +8.1 ps, target
                   thresholds on setup misses only                            missed by 1.9 ps
``eco-target-11``  the ECO stage of ``2017e04`` with a target of 11 ps, on a  +12.4 ps (own report
                   copy of ``clean-18``'s routed database                     on its extracted
                                                                              database)
``clean-19``       target of 15 ps (``2017e04``)                              +24.3 ps
=================  =========================================================  ===================

``eco-target-11`` read 13.9 ps in the ECO session after its swaps and 12.4 ps on the extracted
database, so the target was set 5 ps over the grade's +10 ps.

Function
========

Each of these ran in ``clean-19`` on the 1.4 RTL and passed: the locked testbench's eleven runs
on the RTL at each grade's period (sign-off's ``bench``), the same runs on the synthesized and
final netlists (``gatesim``), equivalence and the RTL compare (``equiv``, ``rtl``), structure and
crossings, 30 of 30 and 20 of 20 mutants, coverage of 100% of 510 lines and 99.47% of 188
branches (``rtl/reset_sync.sv:19`` not reached, as in 1.3), scan shift over 16 chains and the
four-state run, and the correction unit testbench. The faults ``zero_test_no_bit63`` (bench) and
``zero_test_no_bit63_unit`` (unit testbench) are caught among the ten planted faults of
``signoff/puc.toml``. ``signoff/puc_1200.toml`` lists no fault of its own: its checks are
sign-off's, on the same files, at the other period.

Not checked, and open
=====================

- The hold repair of the global-route stage's ``shift`` pass checks setup only in ``shift``,
  so it can put a delay cell where it costs functional setup (``hold5476`` above). The ECO
  stage's threshold swaps mend such a path afterwards; the repair itself is unchanged.
- The ECO stage's setup target is a margin over the ECO session's own timing, set from one
  run (``eco-target-11``).
- DRC is recorded in ``drc_coverage.rst``.
