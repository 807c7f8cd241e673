=========================
Release 1.2 against 1.1
=========================

Release 1.2 gives each of the three tables its table gate back, above the entry gates of
1.1, so that the entry gates' clock pins toggle only in write cycles. Release 1.0 is run
``clean-8`` (commit ``fb9afa0``), release 1.1 is run ``clean-14`` (commit ``4b4d73c``) and
release 1.2 is run ``clean-15`` (commit ``8ff5240``). Each is one ``make signoff`` from a
clean checkout with ``NUM_CORES`` = 12, and every figure below comes from that run unless
another is named.
Release 1.2 is signed off by ``clean-16``, the same target from a clean checkout of
``8bd3ead``, which adds to ``8ff5240`` only a change of the ECO stage's hold branch (entered in
neither run) and records, and which wrote the databases and figures of ``clean-15``.

Figures
=======

===============================  ===============================  ===============================  ===============================  ==================
Figure                           1.0 (``clean-8``)                1.1 (``clean-14``)               1.2 (``clean-15``)               1.2 target
===============================  ===============================  ===============================  ===============================  ==================
power at SS, workload            29.41 mW                         29.47 mW                         28.82 mW                         below 29.41 mW
in the SRAMs                     22.95 mW                         22.95 mW                         22.95 mW
in the clock network             2.39 mW                          2.95 mW                          2.32 mW
in the other cells               4.07 mW                          3.57 mW                          3.55 mW
setup at SS, func                +8.9 ps                          +25.0 ps                         +24.5 ps                         at least +20 ps
hold at FF, func and shift       +11.1 ps                         +7.7 ps                          +7.6 ps                          at least +5 ps
hold at FF before the ECO stage  +11.1 ps                         +7.7 ps                          +7.6 ps (``pre-eco-15``)         at least +5 ps
placed cells (taps not counted)  55,499                           43,646                           43,190                           at most 51,000
hold delay cells and buffers     7,476                            1,094                            1,084                            at most 3,738
die                              173.27 x 116.85 um (20,247 um2)  168.96 x 113.98 um (19,258 um2)  168.90 x 113.94 um (19,244 um2)  at most 20,250 um2
clock insertion at SS            234.5 to 271.4 ps                210.9 to 275.5 ps                214.8 to 260.4 ps                at most 350 ps
clock skew at SS (at FF)         36.9 ps (42.4 ps)                64.6 ps (50.2 ps)                45.6 ps (37.6 ps)                at most 80 ps, and 64.6 ps
clock-network slew at SS         80.5 ps                          73.7 ps                          74.0 ps                          at most 100 ps
clock slew at TT (sign-off)      40.1 ps                          43.2 ps                          51.5 ps                          at most 60 ps
SLVT share                       8.3%                             4.4%                             4.5%                             at most 28%
static IR drop                   1.93% (12.2 mV)                  2.09% (13.1 mV)                  2.17% (13.6 mV)                  at most 3%
timing models, worst difference  4.5 ps                           3.7 ps                           4.9 ps                           at most 5 ps
===============================  ===============================  ===============================  ===============================  ==================

The power shares are sign-off's ``macro_power_mw`` for the SRAMs, ``clock_power_mw`` for the
clock network and the rest of ``power_mw``. The clock figures are those of
``scripts/clock_check.tcl`` on the extracted database, over every register and SRAM clock
pin, except the TT clock slew, which is sign-off's ``clocks`` check at the register clock
pins. The hold cells are counted by ``make hold-classes`` (``hold_classes_1_2.rst``).
``pre-eco-15`` is sign-off's slack check on the routed database of ``clean-15`` before the
ECO stage (``signoff run signoff/puc.toml --only slack -D final_odb=...6_final.odb``), which
gave setup +37.5 ps at SS and hold +7.6 ps at FF in both modes.

Clock power
===========

``make clock-power`` splits sign-off's clock network on the workload at SS by part
(``clock_power.rst``). Every figure is summed from sign-off's own per-instance power table
(``power/instances.tsv``) of the run named, on the activity of the testbench's workload run in
mode ``func``.

=============================================  ===================  ===================
Part                                           1.1 (``clean-14``)   1.2 (``clean-15``)
=============================================  ===================  ===================
tree, with the SRAM port and unit gates        2,642.5 uW           2,218.3 uW
table gates (3)                                none                 4.0 uW
branch buffers (16)                            none                 22.4 uW
entry gates (224)                              307.1 uW             70.6 uW
clock network (``clock_power_mw``)             2,949.6 uW           2,315.3 uW
table flops, not in the clock network          106.7 uW             106.9 uW
=============================================  ===================  ===================

The table flops' clock pins have no line of their own, because OpenSTA gives the switching
power of a net to its driver. Their 1.360 pF, and the wire to them, is charged in the entry
gates' switching (0.4 uW in both releases), and the flops' own internal power holds their
clock, data and scan pins together (28.4 uW in 1.2).

Function unchanged
==================

Each of these was run on the 1.2 RTL (commit ``c5b620c``), and each passed:

=================================  ===============================================================
Check                              Run and result
=================================  ===============================================================
locked testbench, ten runs, RTL    sign-off's ``bench`` in ``clean-15``: all ten runs (``single_bin``
                                   to ``random``) print BENCH PASS
locked testbench, both netlists    sign-off's ``gatesim`` in ``clean-15``: all ten runs on the
                                   synthesized and the final netlist, each from three random
                                   starts and all ones
mutants                            ``clean-15``: 30 of 30 and 20 of 20 control mutants caught
coverage                           ``clean-15``: 100% of 510 lines, 99.47% of branches (187 of 188,
                                   the uncovered one ``rtl/reset_sync.sv:19`` as in 1.1)
unit testbench                     ``tb/unit`` in ``clean-15``: PASS correction_tb, latency 6 cycles
table compare                      ``make table-compare`` on the tree of ``1ea4e1b``: the density
                                   and correction units proved equal to those of 1.0 and of 1.1
                                   with ``scan_en`` low, 120,000 random cycles each without a
                                   mismatch; the self-test caught the three planted decode faults
                                   against both releases (``tests/table_compare/README.rst``)
=================================  ===============================================================

Causes and fixes
================

Table gates
-----------

The power record of 1.1 gave the cause of its miss: the 224 entry gates put 2.2 fF clock pins
on the free-running clock, about 0.49 pF toggling in every cycle, so the entry gates drew
241.5 uW of internal power and the tree about 220 uW more to drive their pins. Each table now
has a table gate enabled by its write (``u_table_gate`` on ``product_valid_q``,
``u_reciprocal_gate`` on ``reciprocal_write``, ``u_area_gate`` on ``cfg_write`` and the
area hit), and its entry gates are clocked from the table gate's output. In the workload the
density gate is open in 6.0% of the cycles and the other two in less than 0.4%, so the entry
gates' internal power fell to 8.0 uW and the clock network by 0.63 mW.

Branch and taps
---------------

The table gates leave the tree before it is built, with their entry gates below them, and
``flow/clock.tcl`` builds each branch: one ``BUFx12f`` for every group of at most 16 entry
gates. In the first tree (``v12a``, at the tree stage) the density gate drove its eight
branch buffers, spread over 72 um, with 111.5 ps of slew at SS, over the 100 ps target, so a
gate with more than four branch buffers now drives them through a second level of buffers,
four to a buffer.

A table flop sits behind two gates and one or two buffers more than the other registers, so
its gate must hang higher up the tree. Each table gate is tried on every net between its
first tap and the port buffer and stays where the arrival range over all sinks is narrowest.
In ``v12a`` each gate was judged against the others still on their first taps, and the area
and reciprocal gates stayed on late taps, where their flops arrived at 312 to 325 ps at the
tree stage, the latest of all sinks, while the other registers began at 243 ps. The tables hold 2,944 of the 7,015 registers, so the mean arrival that the
port budgets count from rose, and the deposit inputs missed setup by 10.6 ps at global route.
The taps are now chosen twice, each gate against the others' choices, and among taps within
2 ps of the narrowest range the one that brings the table's mid-range nearest to that of the
others is taken. In ``clean-15`` the density gate hangs on the delay chain ahead of the register
tree's root (``delaynet_2_clk``) and the reciprocal and area gates on branch nets
(``clock_clone_9_net``, ``clock_clone_8_net``), and the extracted skew at SS is 45.6 ps,
below the 64.6 ps of 1.1, with the earliest sink a density flop (214.8 ps) and the latest an
area flop (260.4 ps).

Both gate levels meet their clock-gating checks with room. On the extracted database of
``clean-15`` (hand-off timing reports, ``views_reports.rst``) the worst setup slack at the
enable pins at SS is +185.9 ps at the table gates and +110.8 ps at the entry gates, and the
worst hold slack at FF is +104.6 ps and +93.6 ps.

Slew behind scan_mode
---------------------

``v12b``, the routed database of the 1.2 tree taken through ``make signoff`` in a working
copy, failed only sign-off's electrical check: a ``NAND2x1`` with ``scan_mode`` on one input
drove five loads at 373 ps at SS, over the 320 ps limit, in both modes. Both SDC files hold
``scan_mode`` by case analysis, so every repair of the flow had seen that net as constant and
left it, while sign-off checks slew on it. The clock stage now runs design repair once more
with ``scan_mode`` free, after hold repair, which put three buffers on that net in
``clean-15``. ``scan_en`` stays held there, because its own tree is built before global route,
so a net held constant by ``scan_en`` alone is still not repaired by the flow (sign-off checks
it, and found none over in ``clean-15``).

What did not change
-------------------

The outline, pins, power grid, hold margins, setup margin and leakage recovery are those of
1.1. The die follows from the netlist as before and came out 14 um2 smaller. The ECO stage
took 2,932 SLVT cells back to LVT and found no violating endpoint.

Not checked
===========

The skew target of 1.2 asks for no more than 1.1's 64.6 ps, which is met, so no cause is
recorded. The model check's worst difference rose from 3.7 to 4.9 ps, within its 5 ps, on the
hold of ``cin_data[58]``. It was not traced further.
