=====================================
ECO 1: zero suppression in metal only
=====================================

ECO 1 drops every cluster flit whose corrected energy is zero (interface document, section
Corrected-cluster output). It is made on the routed database of the 1.3 base, ``7_eco.odb``,
by ``make eco1`` (``eco/eco1.sh``), and signed off by ``signoff/puc_eco1.toml``. Every figure
below is from run ``clean-17``, one ``make signoff`` in a clean checkout of commit
``8f6a2b5``, unless another run is named.

Change
======

The zero test is made after the output register, so it is seven gates between the
registered flit and the ``cout_valid`` port buffer::

    cout_valid = cout_valid_q & (cout_data_q[63] | (cout_data_q[15:0] != 0))

``eco/eco1.tcl`` finds the port buffers of ``cout_valid``, ``cout_data[15:0]`` and
``cout_data[63]``, takes the source nets of their inputs, and ranks the spare groups by their
distance from the centre of those nets' drivers (161.7 um, 50.0 um, beside the east edge).
The four nearest free NOR4 test the energy bits four at a time, and the nearest group gives
the NAND4 of their outputs, the OR2 with bit 63 and the AND2 with the registered valid. The
port buffer then takes the AND2's output.

==========================  ======================  ==========================================
Spare cell                  Master                  Function
==========================  ======================  ==========================================
``spare_g01_nor4``          ``NOR4xp75``            energy bits 3 to 0 all zero
``spare_g30_nor4``          ``NOR4xp75``            energy bits 7 to 4 all zero
``spare_g14_nor4``          ``NOR4xp75``            energy bits 11 to 8 all zero
``spare_g33_nor4``          ``NOR4xp75``            energy bits 15 to 12 all zero
``spare_g01_nand4``         ``NAND4xp75``           energy not zero
``spare_g01_or2``           ``OR2x2``               header, or energy not zero
``spare_g01_and2``          ``AND2x2``              gated ``cout_valid``
==========================  ======================  ==========================================

Seven of the 799 spare cells are used, from four of the 47 groups. Left free are 745 spare
cells: 43 NOR4, 46 each of NAND4, OR2 and AND2, and all 47 of every other kind (NAND2, NOR2,
two inverters, two buffers, AOI22, OAI22, XOR2, AO22, the flop and both ties).

The change touches 29 nets, whose wires were destroyed and routed again incrementally: the
17 source nets (the 16 energy bits and bit 63), the source net of ``cout_valid``, the 7 new
nets (``eco1_zero_0`` to ``eco1_zero_3``, ``eco1_nonzero``, ``eco1_keep``, ``eco1_send``)
and the tie-low nets of the four groups, which lose the loads that moved.

Rounds
======

Each round routes in one OpenROAD session and is timed in another, on its own extracted
wires, both modes at both corners. A round that leaves a hold miss would put a free spare
buffer ahead of each missing pin in the next round, up to three rounds, and the stage fails
without writing ``8_eco1.odb`` when an endpoint still misses after the last. Round 0 left
none, so it was the only round. The detailed router reported 0 violations after 4 min 25 s
(8 threads), and the antenna check 0 net and 0 pin violations.

==========================================  ===========  ===========
Slack in the ECO session (extracted)        base         round 0
==========================================  ===========  ===========
setup, func, worst over SS and FF           +24.9 ps     +24.9 ps
hold, func, worst over SS and FF            +6.8 ps      +6.8 ps
hold, shift, worst over SS and FF           +8.1 ps      +8.1 ps
setup at the ``cout_valid`` port            +192.4 ps    +78.1 ps
hold at the ``cout_valid`` port             +94.0 ps     +71.2 ps
endpoints under 0 ps                        0            0
==========================================  ===========  ===========

The stage's own miss check was seen to fail in run ``eco1-fail-17``: ``eco/eco1.sh`` with
``ECO1_ROUNDS`` = 1 on a copy of the base's database, in a scratch folder whose
``constraints/`` held both mode files with the hold uncertainty raised from 8 to 24 ps (as
the ECO hold test does). Round 0 connected the same seven spares and routed clean, its
timing listed 2,420 hold misses (worst -9.2 ps in func and -7.9 ps in shift at FF), and the
stage stopped without writing ``8_eco1.odb``::

    FAIL eco1: endpoints still miss after round 1; no database written

The round number in that message counts the rounds run, one here.

The zero test costs the ``cout_valid`` path 114 ps of its setup slack, which stays well over
the 20 ps target. Sign-off's own timing of ECO 1 gives +24.9 ps of setup at SS and +7.2 ps
of hold at FF in both modes, as for the base.

Frozen check
============

``signoff/puc_eco1.toml`` freezes the base layers, placement, pins, pin order, outline, ports
and clock tree against the base's ``7_eco.odb``. Every item passed with 0 changes.

=================  ========  ======
Figure             clean-17  Goal
=================  ========  ======
cells_added        0         0
cells_removed      0         0
cells_moved        0         0
cells_resized      0         0
nets_rerouted      83        116
=================  ========  ======

The bound on ``nets_rerouted`` is four times the 29 touched nets. The detailed router also
routed 54 untouched neighbours again, as it does around any incremental change, which leaves
room within the bound for the nets of a hold round (three a spare buffer). The abstract of
ECO 1 (``build/views_eco1/puc.lef``) is byte for byte the base's (``build/views/puc.lef``),
compared by ``cmp`` in ``make signoff``::

    PASS lef: ECO 1's abstract equals the base's

Benches
=======

ECO 1's patch (``eco/eco1_rtl.patch``, ``eco/eco1_bench.patch``, ``eco/eco1_unit.patch``)
changes the RTL, the reference model, the case generator, the bench and the unit bench of a
copy in ``build/eco1/src``. The patched generator writes every case again, with the new
``zero`` run: an event whose clusters all correct to zero, a zero cluster last in an event
with the next header back to back, energy 100 with area 256 and density 25 (subtrahend 100,
zero without the clamp), a header with bunch ID 0 and no flags, and a core reset after 40
output flits of an event in which two clusters in three are zero.

==========================================================  =================================
Run                                                         Result
==========================================================  =================================
patched bench, patched RTL (sign-off bench)                 15 of 15 items, 11 runs pass
patched bench, ECO 1's synthesised and final netlists       22 of 22 items pass
patched unit bench, patched RTL                             PASS, 1,126 clusters suppressed
locked bench, ECO 1's final netlist                         fails in 9 runs (below)
patched bench, base's final netlist                         fails in the same 9 and ``zero``
fault ``zero_test_no_bit63``, patched bench                 caught, ``zero`` run fails
fault ``zero_test_no_bit63_unit``, patched unit bench       caught, ``FAIL correction_tb``
==========================================================  =================================

Run ``eco1-cross-17`` (``make eco1-cross`` on the ``clean-17`` build) gave::

    locked bench on the ECO 1 netlist: 10 runs; final netlist fails in alternating, directed, random, realign, registers, reset_cfg, reset_core, reset_min, workload; synthesised netlist fails in none
    patched bench on the base netlist: 11 runs; final netlist fails in alternating, directed, random, realign, registers, reset_cfg, reset_core, reset_min, workload, zero; synthesised netlist fails in none
    PASS eco1 cross: both crossed benches fail exactly in the runs that the change shows in

The same crossings at RTL, with scratch configurations whose bench or RTL was swapped, failed
in the same runs. The crossed benches were run by ``make eco1-cross`` (``tests/eco1_cross``), which fails
unless each fails in exactly the runs whose expected output the change alters at
``PHI_COLUMNS`` = 12, and passes at the synthesised netlist of its own function. The check
was seen to fail when given the base's own sign-off report in place of the locked bench on
ECO 1. ``single_bin`` carries no zero cluster at 12 phi columns and passes both ways. The
model drops these flits from the locked runs:

===============  =============
Run              Flits dropped
===============  =============
alternating      34
workload         733
directed         87
realign          85
reset_core       673
reset_cfg        250
reset_min        405
registers        191
random           144
===============  =============

The fault ``zero_test_no_bit63`` drops the bit-63 term of the zero test. Only the ``zero``
run fails on it, at the header with bunch ID 0 and no flags, since no locked case holds such
a header. The unit bench drives one with its all-zero event, and without it the fault
passed the unit bench in a scratch run.

Mutants and coverage of the patched RTL and bench equal the base's: lines 510 of 510,
branches 187 of 188 (``reset_sync.sv`` line 19 is not reached), every drawn mutant caught
(30 of 30, one proved equivalent), 20 of 20 control mutants. One drawn mutant falls on the
changed line (``cout_valid_q`` stuck at 1) and is caught. No draw removes the bit-63 term,
so the planted fault stands in for that mutant.

Layout
======

.. image:: puc_eco1.png

``runs/puc_eco1.png`` (``make eco1-image``) shows the units of ``8_eco1.odb`` as in the base's
picture, the free spare cells in white, the seven used ones in magenta and the routed
segments of the 29 touched nets in red. The zero test lies against the east edge beside the
output registers. The four NOR4 groups lie 2.6, 10.0, 24.0 and 32.9 um from the centre of
the output stage, so the nets of the energy bits 12 to 15 run about 33 um west and back,
which the 78 ps of slack at ``cout_valid`` absorbs.

Not run
=======

The DRC of ECO 1 is judged on sign-off's default draw of windows only, as for the base.
No seeded draw was run on ``8_eco1.gds``.
