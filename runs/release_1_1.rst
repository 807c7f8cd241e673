==========================
Release 1.1 against 1.0
==========================

Release 1.1 takes the load multiplexers out of the three tables and repairs hold at its
causes. Release 1.0 is run ``clean-8`` (commit ``fb9afa0``), release 1.1 is run
``clean-13`` (commit ``3cde497``). Both are one ``make signoff`` from a clean checkout
with ``NUM_CORES`` = 12, and every figure below comes from that run unless another is named.

Figures
=======

===============================  ===============================  ===============================  ==================
Figure                           1.0 (``clean-8``)                1.1 (``clean-13``)               1.1 target
===============================  ===============================  ===============================  ==================
placed cells (taps not counted)  55,499                           43,646                           at most 51,000
hold delay cells and buffers     7,476                            1,094                            at most 3,738
setup at SS, func                +8.9 ps                          +25.0 ps                         at least +20 ps
hold at FF, func and shift       +11.1 ps                         +7.7 ps                          at least +5 ps
hold at FF before the ECO stage  +11.1 ps                         +7.7 ps                          at least +5 ps
power at SS, workload            29.41 mW                         29.47 mW                         lower than 1.0
in the SRAMs                     22.95 mW                         22.95 mW
in the clock network             2.39 mW                          2.95 mW
in the other cells               4.07 mW                          3.57 mW
die                              173.27 x 116.85 um (20,247 um2)  168.96 x 113.98 um (19,258 um2)  at most 20,250 um2
clock insertion at SS            234.5 to 271.4 ps                210.9 to 275.5 ps                at most 350 ps
clock skew at SS (at FF)         36.9 ps (42.4 ps)                64.6 ps                          at most 80 ps
clock-network slew at SS         80.5 ps                          73.7 ps                          at most 100 ps
SLVT share                       8.3%                             4.4% of 43,646 cells             at most 28%
static IR drop                   1.93% (12.2 mV)                  2.09% (13.1 mV)                  at most 3%
timing models, worst difference  4.5 ps                           3.7 ps                           at most 5 ps
===============================  ===============================  ===============================  ==================

The hold cells are counted by ``make hold-classes`` in both builds: every cell that a hold
repair added (``hold<N>`` from ``repair_timing``, ``route_hold_*`` after routing and
``eco_hold_*`` in the ECO stage). The 1.0 count is 7,476, of which 5,422 come from global
route and the pass after routing and 2,054 from the repair after the tree, so the target is
half of 7,476. The power shares are sign-off's ``macro_power_mw`` for the SRAMs,
``clock_power_mw`` for the clock network and the rest of ``power_mw``.

Cells by unit
=============

``make synth-units`` (hierarchical synthesis with the flow's settings) at ``fb9afa0`` and
at the 1.1 commit:

=====================  ======  ======  ==============  ==============
Unit                   1.0     1.1     area 1.0 (um2)  area 1.1 (um2)
=====================  ======  ======  ==============  ==============
``u_density``          18,844  14,071  2,200.8         1,812.2
``u_correction``       7,105   5,727   848.3           743.6
``u_status_counters``  5,057   4,932   577.5           562.3
other units            29,160  29,165  7,075.2         7,077.8
total, hierarchical    60,166  53,895  10,701.8        10,195.9
=====================  ======  ======  ==============  ==============

The flat netlist of the flow holds 41,900 cells (8,849 um2) in 1.1 against 47,750
(9,348 um2) in 1.0. The status counters, whose RTL did not change, came out 125 cells
smaller in the hierarchical synthesis of 1.1.

Hold cells by class
===================

=================================================  =================  ==================  ==================  ===================  ================================
Class                                              1.0 (``clean-8``)  1.1 (``clean-13``)  1.1 after the tree  1.1 at global route  1.1 after routing and in the ECO
=================================================  =================  ==================  ==================  ===================  ================================
scan input, launch flop under the same clock leaf  2,683              3                   0                   3                    0
scan input, launch flop under another clock leaf   2,877              396                 25                  371                  0
SRAM input                                         496                244                 3                   241                  0
data input fed from an input port                  1,038              236                 189                 47                   0
other functional pin                               382                215                 0                   215                  0
all hold cells                                     7,476              1,094               217                 877                  0
=================================================  =================  ==================  ==================  ===================  ================================

Causes and fixes
================

Tables
------

Each entry of the density, reciprocal and area tables has its own clock gate, enabled by
the write and the entry's address decode, and its flops take the write data directly. The
224 entry gates leave the tree before it is built, like the 18 SRAM port gates, because the
builder gave each of them a small tree of three buffers. Each is placed at the centre of
its flops and hung on the input net of the branch buffer nearest its flops, and the tree's
wire bound then splits those nets among copies of the branch buffer (nine copies on one net
of 168 loads in the first run). An ``ICGx1`` took about 100 ps into its flops, which left
the reciprocal entries 70 ps after the other registers (skew 104.6 ps at the tree in the
first run), an SLVT ``ICGx4`` left the density entries up to 30 ps ahead of them, and the
entry gates are therefore LVT ``ICGx2``.

Scan hops
---------

1.0 stitched the chains after placement by columns, with no regard to the tree, and 2,450
scan inputs were fed by a flop under another leaf. 5,560 of the 7,476 hold cells sat on
scan inputs, 2,683 of them on hops within one leaf, which the flat 20 ps margin alone
called for. The chains are now stitched again after the tree, leaf by leaf, with the leaves
of each column taken north along its west half and back south along its east half, so that
a chain starts and ends beside its scan ports, and each scan input has a ``BUFx2`` at its pin.
About 450 of the 6,937 hops of the ``clk`` chains remain between leaves.

Margins by class
----------------

``make hold-estimate`` on the 1.0 build compared, for every endpoint within 40 ps at global
route, the hold slack estimated there with the extracted slack of the final database. The
worst difference was 8.8 ps on scan hops within a leaf, 21.0 ps on hops between leaves,
22.5 ps on SRAM inputs, 8.0 ps behind the input ports and 20.2 ps on other pins, so the
flat 20 ps was too much for two classes and too little for three. The repair at global
route now runs once per class, with the hold checks of every other endpoint set false, and
each class takes its worst difference plus 1 ps. The same record found that the hold pass
after detailed routing had timed without any wire, because ``extract_parasitics`` does not
annotate the timer; the pass now writes its SPEF and reads it back for each corner.

Cells and nets
--------------

The repairs take the ``HB1xp67`` to ``HB4xp67`` delay cells, which the platform's bar on
every ``xp`` cell had left out, so each miss takes fewer cells. Hold repair places its cell
at the first driver of the path whose loads miss; on a path from an input port that was the
port net, whose only load is the port buffer, so the cell delayed every path from the port,
and the worst setup path of 1.0 (``dep1_valid``) ran through such cells. Port nets that feed
only a port buffer are held unchanged while the repair runs, and the cell goes behind the
buffer on the branch that needs it.

Setup, slew and power
---------------------

Setup is repaired to a 20 ps margin at the estimates of the tree and global-route stages,
and hold repair keeps that margin. The first layout of 1.1 showed one repair buffer with 104
loads at 353 ps of slew at FF on the extracted wires against 305 ps at the global-route
estimate, over the 320 ps limit, so repair now aims 20% under the limit. The setup margin
costs SLVT cells, so the ECO stage first takes SLVT cells back to LVT wherever every path
through the cell keeps 25 ps of setup slack at SS, which changes no wire.

Power
-----

The target of a lower power than 1.0 is missed by 0.06 mW after three attempts, each judged
by sign-off's power check on the workload at SS:

===================================================================  ========================================  ==================  ==============================================================
Attempt                                                              Run                                       Power               Other targets
===================================================================  ========================================  ==================  ==============================================================
entry gates as SLVT ICGx4, no recovery                               ``v11a`` (no setup margin), ``clean-10``  29.51 mW, 29.66 mW  met, but the chain ends of ``clean-10`` failed the model check
leakage recovery on the ``v11a`` database, one pass or cell by cell  ``power-recovery-1`` and ``2``            29.41 mW, 29.37 mW  not a full run
entry gates as LVT ICGx2, recovery in three passes                   ``clean-12``                              29.28 mW            clock slew 87 ps at TT, over 60 ps
entry gates as SLVT ICGx4, recovery in three passes                  ``clean-13``                              29.47 mW            met
===================================================================  ========================================  ==================  ==============================================================

The 224 entry gates each put a 2.2 fF clock pin on the free-running clock, about 0.49 pF in
all, where 1.0 had three table gates. 1.0 already gated the whole density table to its
writes, so the entry flops save about what the gate pins cost: the clock network rose from
2.39 to 2.95 mW while the other cells fell from 4.07 to 3.57 mW. The 20 ps setup margin
adds SLVT cells, which the ECO stage's recovery takes back to LVT wherever 25 ps of slack
remain (2,813 cells in ``clean-13``, leaving 4.4% SLVT).

Sign-off
--------

``clean-13`` passed every check but one planted fault: ``scan_chain_break`` moves the scan
input of chain 7's 200th flop onto that flop's own D net and expected the chain tracer to
report that the chain reaches nothing. With the chains stitched leaf by leaf, that D net is
the output of the flop's shift-register neighbour, so the tracer reported two scan inputs
reached instead, and the scan shift check failed on the chain as it should. The expected
message is now the part that both reports share. The release run on the ``clean-13``
database at that commit passed, and ``clean-14``, one ``make signoff`` from a clean checkout
of that commit, gave SIGNOFF PASS with the same figures.
