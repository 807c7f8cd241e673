=====================================================
Release 1.5: bunch IDs compared across the orbit wrap
=====================================================

Release 1.5 changes one function of the RTL. The bunch counter returns to 0 once an orbit of
3564 crossings, so the event after 3546 is 0, and ``is_behind`` in ``rtl/event_control.sv``
took the difference of two IDs modulo 4096. Across the wrap the differences of one, two and
three events were 550, 568 and 586, nothing was behind, and an event that should have been
dropped was paired with the mismatch bit. Two IDs below 3564 are now compared modulo 3564,
any other pair modulo 4096 (commit ``3908e98``). The same layout flow then built a new
database, signed off in both speed grades by run ``clean-22``, one ``make signoff`` in a clean
checkout of commit ``21e2975`` with ``NUM_CORES`` = 12, run to the end in 89 minutes (the
first 22 of them beside CI). It gave **SIGNOFF PASS** for ``signoff/puc.toml`` (29 passed, 10
of 10 planted faults caught) and ``signoff/puc_1200.toml`` (28 passed), each with ``--record``,
and every project check of the target passed. ``signoff run --release`` passed on both
(``release-22``: 30 passed, ``release-1200-22``: 29 passed), with the record compared. Every
figure below comes from that run unless another is named.

The failing run and the fix
===========================

The ``orbit`` run of the locked testbench was run on the 1.4 RTL with the mended model's
cases (run ``orbit-1-4``) and failed in its second phase, where stream 0 sends header 3546
while the others send 0::

    FAIL  bench        15 of 16 items passed, 27 s
            fail run/test=orbit: BENCH FAIL cycle 23729: phase 1 cout flit 0: expected 8000000000000000 seen 8000000000001dda

The event opened with stream 0's ID 3546 (0xdda) and the mismatch bit, because 0 - 3546 is
550 modulo 4096. With the mend, every run of the testbench passes at both periods, and the
case generator with the mended model writes every other run's cases byte for byte as before.

Sign-off's mutation check on the mended RTL (run ``function-21``) caught 29 of the 30 drawn
mutants and passed its bar, but left one survivor::

    note: survivor 16 (all): rtl/event_control.sv:45: 'ahead < ORBIT_LENGTH && behind < ORBIT_LENGTH' stuck at 1, in the logic of u_event_control.density_behind_q

Such a mutant takes a pair that holds an ID of 3564 or more modulo 3564, and the locked
testbench has no pairing case with such an ID. ``tests/id_pairing`` is a second testbench of
the block for these cases, listed as an extra bench for both grades (commit ``21e2975``). It
failed at output flit 5 on a copy of the RTL with the range condition dropped (expected
``800000000000000c``, seen ``800000000000100c``) and at flit 35 on a copy with every difference
taken modulo 4096. With it, the check caught 30 of 30 (``function-22``); sign-off notes that
the locked testbench alone catches 96.7%, which is what binds at a release.

Figures
=======

==================================  ==================================  ==================================  ==================================  ==========================
Figure                              1.4 (``clean-19``)                  1.5 at 1.125 GHz (``puc``)          1.5 at 1.2 GHz (``puc_1200``)       Targets
==================================  ==================================  ==================================  ==================================  ==========================
clock period                        889 and 833 ps                      889 ps                              833 ps
setup at SS, func                   +80.3 and +24.3 ps                  +81.1 ps                            +25.1 ps                            +20 ps; +10 ps at 1.2 GHz
hold at FF, func and shift          +6.7 ps                             +7.9 ps                             +7.9 ps (same database)             at least +5 ps
hold before the ECO stage           +6.7 ps (``pre-eco-18``)            +7.9 ps (``pre-eco-22``)            +7.9 ps (``pre-eco-22``)            at least +5 ps
setup before the ECO stage          +55.5 and -0.5 ps (``pre-eco-18``)  +86.8 ps (``pre-eco-22``)           +30.8 ps (``pre-eco-22``)           none
power at SS, workload               28.76 and 30.19 mW                  28.93 mW                            30.37 mW                            below 29.41 mW; at most
                                                                                                                                                31.39 mW at 1.2 GHz
in the SRAMs                        22.95 and 24.12 mW                  22.95 mW                            24.12 mW
in the clock network                2.31 and 2.43 mW                    2.43 mW                             2.57 mW
SLVT cells' leakage at SS           0.239 mW (1,111 cells)              0.240 mW (1,063 cells)              0.240 mW (1,063 cells)              given
clock insertion at SS               206.9 to 252.5 ps                   240.2 to 286.1 ps                   the same                            at most 350 ps
clock skew at SS (at FF)            45.6 ps (31.6 ps)                   45.9 ps (41.3 ps)                   the same                            at most 80 ps
clock-network slew at SS            73.1 ps                             73.6 ps                             the same                            at most 100 ps
clock slew at TT (sign-off)         44.5 ps                             48.0 ps                             48.0 ps                             at most 60 ps
clock-gating, table gates           +191.0 / +135.0 ps setup,           +261.8 ps setup, +146.7 ps hold     +205.8 ps setup, +146.7 ps hold     met
                                    +146.2 ps hold
clock-gating, entry gates           +124.5 / +68.5 ps setup,            +205.3 ps setup, +102.8 ps hold     +149.3 ps setup, +102.8 ps hold     met
                                    +97.9 ps hold
forwarding_loop group, setup        +252.7 / +196.7 ps                  +294.8 ps                           +238.8 ps                           reported
forwarding_read group, setup        +93.5 / +37.5 ps                    +100.3 ps                           +44.3 ps                            reported
port skew at SS                     19.8 ps                             26.0 ps                             26.0 ps                             at most 44.4 ps
SLVT share                          2.6%                                2.4%                                the same database                   at most 28%
cells after synthesis               40,932                              42,626                              the same                            none
placed cells (taps not counted)     42,876, of them 782 spares          44,596, of them 816 spares          the same                            at most 51,000
hold delay cells and buffers        1,146                               1,112 (``hold_classes_1_5.rst``)    the same                            at most 3,738
die                                 169.53 x 114.36 um (19,387 um2)     170.40 x 114.94 um (19,585 um2)     the same                            3:2 at 52%, at most
                                                                                                                                                20,250 um2
spares                              46 groups, 1.82%, reach 17.37 um    48 groups, 1.83%, reach 16.61 um    the same                            1% to 2%, about 20 um
spare reach over the dense units    11.91 um                            11.86 um                            the same                            14.1 um
static IR drop                      2.13% and 2.25%                     2.20% (13.8 mV)                     2.32% (14.6 mV)                     at most 3%
timing models, worst difference     3.6 ps                              3.5 ps                              3.5 ps (under its constraints)      within 5 ps
input stall cycles, workload        0                                   0                                   0 (at 833 ps)                       0
correction latency                  6 cycles                            6 cycles (``tb/unit``)              6 cycles                            at most 7 cycles
mutants                             30/30, 20/20                        30/30 (29/30 by the locked bench    the same RTL                        at least 1.3's; by the
                                                                        alone), 20/20                                                           locked bench alone, one
                                                                                                                                                short
coverage, lines and branches        100% and 99.47%                     100% of 512, 99.47% of 190          the same RTL                        at least 1.3's
planted faults caught               10 of 10                            10 of 10                            none listed                         every one
==================================  ==================================  ==================================  ==================================  ==========================

Setup and power are each grade's sign-off figures at its own period. The clock figures are
the project's clock check over every register and SRAM clock pin, the gate slacks come from
the hand-off timing reports of each grade (SS for setup, FF for hold), the spare, SLVT and
outline figures from the floorplan check, the hold cells from ``make hold-classes`` and the
SLVT leakage from ``scripts/vt_power.py`` on sign-off's per-instance power table.
``pre-eco-22`` is sign-off's slack check of both configurations on the routed database of
``clean-22`` before the ECO stage. The ECO stage returned 3,083 cells from SLVT to LVT for
leakage under its guard of 25 ps, which took setup at 889 ps from +86.8 to +81.1 ps and at
833 ps from +30.8 to +25.1 ps. No endpoint was under its setup target of 15 ps or missed hold,
so it added no cell and made no swap for timing (``7_eco_changes.txt``)::

    3083 cells from SLVT back to LVT for leakage, no wire changed
    no endpoint misses hold or is under 15 ps of setup in func or shift; the database is written unchanged
    0 new cells

The worst setup path of both grades runs from ``u_acc0.u_bank1.u_macro/rdata_out[41]`` to
``u_acc0.u_bank1.u_macro/wdata_in[63]`` (+25.1 ps at 833 ps), a bank read-modify-write path
whose SRAM timing is an estimate on the typical-only view. The worst hold path at FF is
``scan_in[14]`` to ``u_status_counters.counter_q[9][26]`` (+7.9 ps). The flat synthesis holds
1,694 more cells than in 1.4, the die is 198 um2 larger at the same starting utilization, and
the clock tree's insertion grew by about 33 ps, so the power at 1.125 GHz rose by 0.17 mW.
Every figure stays within its target.

Not checked, and open
=====================

- The locked testbench alone catches 29 of the 30 drawn mutants; the survivor is caught only
  by ``tests/id_pairing``, which does not count at a release.
- The clock insertion grew by 33 ps on the new placement and the skew at FF by 9.7 ps. The
  cause was not examined further, since both stay within their targets.
- The ECO hold test fails on this base (``eco-hold-test-22``, ``eco_hold_test.rst``): round 1
  stopped with GRT-0013 after round 0 had routed 2,197 delay cells clean.
- The hold repair of the global-route stage's ``shift`` pass can put a delay cell where it
  costs functional setup; the ECO stage's threshold swaps mend such paths afterwards.
- The ECO stage's setup target (15 ps) is a margin set from one run.
- DRC is recorded in ``drc_coverage.rst``.
