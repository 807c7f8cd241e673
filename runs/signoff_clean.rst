==============================
Sign-off from a clean checkout
==============================

``make signoff`` rebuilds every stage from the committed files and then runs ``signoff run
signoff/puc.toml --record`` and the project's own checks: the scan shift simulation, the
four-state reset run, the correction unit testbench, the clock check with the extracted
parasitics of the ECO database, and the floorplan check. It was run twice, each time in a
fresh clone with ``build`` linked to an empty folder, with ``NUM_CORES`` = 12 and
``SIGNOFF_JOBS`` = 12.

First run (clean-1)
===================

The first run (``clean-1``) was made at commit ``be65496`` from a clone in a folder where
the locked limits could not be found, so the lock check stood as not applicable. Its
databases of synthesis, floorplan, placement and the clock tree, and the routed, final and
ECO databases (``5_route.odb``, ``6_final.odb``, ``7_eco.odb``), are byte for byte those of
the stage-by-stage build that ``signoff-full-3`` judged. The global-route database differs
from it by 12 bytes in size, with the same metrics. The ECO GDS has the same content
(KLayout's layout compare), and the ECO SPEF differs only in its date line. Sign-off wrote
the same figures to ``runs/signoff.csv``. The whole target took 58 minutes of wall time::

    PASS  slack        36 of 36 items passed, 125 s
    PASS  drc          3 of 3 items passed, 401 s
    PASS  lvs          7 of 7 items passed, 218 s
    SIGNOFF PASS puc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS scan shift: 16 chains, 527 pattern bits, 990 shift cycles
    PASS xprop: control outputs known for 600 clk cycles after reset
    clock_check: PASS

Setup slack was +12.6 ps at SS and hold slack +1.4 ps at FF, in both modes. The clock check
gave insertion delays of 211.5 to 281.0 ps and a skew of 69.5 ps at SS, and 44.8 ps at FF.
The floorplan check passed with an SLVT share of 9.0% of 51,378 cells.

Second run (clean-2)
====================

The second run (``clean-2``) was made at commit ``1d94d7e``, which adds the correction unit
testbench, the planted faults and the parasitic annotation check of the clock check. The
clone stood where the locked limits are found, so lock was compared. The flow again gave the
same ``6_final.odb`` and ``7_eco.odb``, GDS content and figures, and the target took 56
minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 99 s
    PASS  faults       6 of 6 items passed, 154 s
    SIGNOFF PASS puc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 16 chains, 527 pattern bits, 990 shift cycles
    PASS xprop: control outputs known for 600 clk cycles after reset
    PASS correction_tb
      parasitics 364 unannotated and 0 partly annotated drivers, 362 clock leaf drivers
    clock_check: PASS
    ok: SLVT share 9.0% of 51378 cells

The 364 drivers without parasitics are the 40 unread input bits and 324 dummy loads
(``clkload*``) that the tree builder adds to balance its leaves, whose outputs drive nothing.
None of them drives a register or SRAM clock pin.

The six faults are planted by sign-off in a copy of the project and its build. Each one
turns a passing own check into a failing one.

=======================  ===============================================  =======================
Fault                    Defect in the copy                               Check that fails
=======================  ===============================================  =======================
``clock_root_tap``       one register clock pin moved onto the root net   clock check (skew)
``scan_chain_break``     one scan input moved onto a functional net       scan shift (tracing)
``scan_negedge_flop``    one chain flop swapped to its falling-edge twin  scan shift (simulation)
``slvt_swap``            every third LVT cell swapped to SLVT (39.3%)     floorplan check
``cout_valid_reset``     reset of the ``cout_valid`` register removed     four-state reset run
``correction_rounding``  rounding constant of the correction 31, not 32   correction testbench
=======================  ===============================================  =======================

Release run (release-1)
=======================

``signoff run signoff/puc.toml --release`` on the database of ``clean-2`` applied the
release bars and compared the figures with ``runs/signoff.csv``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS puc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Third run (clean-3)
===================

The third run (``clean-3``) was made at commit ``bd5c946``, after the clock trunk rule
lost its double width (``drc_trunk_width.rst``), in a fresh clone with an empty build folder.
It rebuilt every stage, and its ECO database is byte for byte that of ``trunk-spacing-2``.
The target took 54 minutes and exited 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 94 s
    PASS  drc          3 of 3 items passed, 336 s
    PASS  faults       6 of 6 items passed, 133 s
    SIGNOFF PASS puc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 16 chains, 527 pattern bits, 990 shift cycles
    PASS xprop: control outputs known for 600 clk cycles after reset
    PASS correction_tb
      all          6959 pins  insertion min  211.1  max  281.6  mean  238.6 ps  skew  70.5 ps
    clock_check: PASS
    check_floorplan: all checks pass for build/flow/results/asap7/puc/base/7_eco.odb

Setup slack is +15.6 ps at SS and hold slack +1.0 ps at FF. Sign-off wrote the same figures
as ``trunk-spacing-2`` to ``runs/signoff.csv``.

A release run on the database of ``clean-3`` (``release-3``, ``signoff run
signoff/puc.toml --release``) also passed, with the figures compared::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS puc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What these runs leave out
=========================

The DRC deck runs on a draw of 44 of the die's 216 windows in each run. Further draws on
the layout of ``clean-2`` (``drc-draws-1``) found M6.W.3 markers at three places that the
default draw of ``clean-2`` and ``release-1`` had missed, so the layout that those runs
passed is not DRC clean. ``drc_trunk_width.rst`` records the cause and the fix.

The RTL compare rests on random simulation for one of its 22,612 points
(``u_cluster_buffer.write_data_q[63]``), and the equivalence and RTL compares hold
``scan_en`` and ``scan_mode`` at 0. Power and IR drop are estimates, because the SRAM views
are typical only, and IR drop is static with the supply taken as ideal at the block's M9
pins.

Closure runs (clean-4, clean-5)
===============================

``clean-4`` was made at commit ``38bb465``, the first with the ``closure`` flow as the
default. Its flow met the block's own targets before the ECO stage, and the ECO stage found
no violating endpoint, but sign-off failed::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst scan_enable_region10210/A 0.3333 ns (at most 0.32)
    FAIL  routing      5 of 18 items passed
            fail rules/Min_Area/M2: 15060 in .../routing/violations.txt
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 7 items passed
            fail rule/V1.M2.EN.2: 12999 of 'enclosure of V1 by M2 on one side : 5nm'
    ERROR faults       4 of 6 items passed
            error scan_chain_break: the fault's build failed ... chain 7 ends before flop 1

The ECO stage had extracted the routed database before writing it, which dropped the
router's patches, and the same 13 patch shapes were then missing from the GDS (lvs and drc
``gds/wires``). The root buffer of the scan enable drove its four region buffers across the
die on one net. The two chain faults traced at most 8 cells between flops, and the shift
hold repair had put more behind the scan inputs. The ECO stage now reads the routed
database's own SPEF and extracts only after writing (``eco-fix-4`` passed routing, DRC and
LVS on the ``clean-4`` database with it), the scan enable has a buffer for each half of its
regions, and the faults trace up to 64 cells.

``clean-5`` was made at commit ``b2a4830`` with these fixes, from a fresh clone with an
empty build folder. Synthesis, floorplan, placement, the tree, global route and the route
stage with its hold pass ran in 54 minutes, and the routed database met the block's own
targets. Its ECO stage found one endpoint under 0 (setup -0.6 ps at SS on
``u_ingest1.queue_q[106]`` from ``dep1_valid``) and stopped three times on its own faults:

- RSZ-0089: the stage read the SPEF and had no wire estimate for the edits (``5b1f5f1``);
- a crash in the global router's callback when the repairer swapped a cell, because the
  router was not set up (``a45ac9f``);
- six opens around the two swapped cells, because a swap drops the wires of its cell's nets
  (``e8bc372`` and ``ae3252f``: swaps are now routed again whole, like new cells).

After each fix, ``make signoff`` ran again in the same clone. The flow stages were up to
date, so only the ECO stage, its GDS, the views and the checks ran again. The last of these
runs, at ``ae3252f``, is the one that the figures of ``clean-5`` come from:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 115 s
    PASS  slack        36 of 36 items passed, 124 s
    PASS  routing      6 of 6 items passed, 450 s
    PASS  clocks       16 of 16 items passed, 516 s
    PASS  drc          3 of 3 items passed, 545 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 154 s
    SIGNOFF PASS puc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 16 chains, 527 pattern bits, 990 shift cycles
    PASS scan shift
    PASS xprop: control outputs known for 600 clk cycles after reset
    PASS correction_tb
    clock_check: PASS
    check_floorplan: all checks pass for build/flow/results/asap7/puc/closure/7_eco.odb
    model_check: PASS

The clock check gave 234.5 to 271.2 ps of insertion and 36.7 ps of skew at SS (40.7 ps at
FF) and a worst clock-network slew of 79.0 ps, the floorplan check an SLVT share of 8.3% of
55,499 cells, and the model check a worst difference of 4.4 ps against its 5 ps tolerance.
Sign-off recorded the figures in ``runs/signoff.csv``: setup +7.1 ps at SS and hold +10.8 ps
at FF, in both modes.

The release run on the same database (``release-5``, ``signoff run signoff/puc.toml
--release -j 8``) passed::

    SIGNOFF PASS puc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Uninterrupted run at 6ecbc3f (clean-7)
======================================

``clean-7`` is one ``make signoff`` from a fresh clone of commit ``6ecbc3f``, with ``build``
linked to an empty folder, run once to the end without a stop or a resume. It exited 0
after 5,873 s (98 minutes) of wall time, while other runs shared the machine. Every
database from routing on (``5_route.odb``, ``6_final.odb``, ``7_eco.odb``, ``7_eco.def``) and
the ECO record are byte for byte those of ``clean-5``; the GDS files differ only in their
time stamps, and the sign-off figures in ``runs/signoff.csv`` are unchanged::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 95 s
    PASS  drc          3 of 3 items passed, 325 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 167 s
    SIGNOFF PASS puc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 16 chains, 527 pattern bits, 990 shift cycles
    PASS xprop: control outputs known for 600 clk cycles after reset
    PASS correction_tb
    clock_check: PASS
    model_check: PASS

The clock check gave the figures of ``clean-5``: insertion 234.5 to 271.2 ps and skew 36.7 ps
at SS (157.5 to 198.2 ps and 40.7 ps at FF), worst clock-network slew 79.0 ps at SS.

Release run (clean-8)
=====================

``clean-8`` is one ``make signoff`` from a fresh clone of commit ``fb9afa0``, with ``build``
linked to an empty folder, run once to the end. That commit changed the ECO stage to route
again only the nets of the cells that it adds or swaps (``eco_hold_test.rst``). It exited 0
after 4,659 s (78 minutes) of wall time. The flow's databases up to ``6_final.odb`` are byte
for byte those of ``clean-5`` and ``clean-7``. The ECO stage found the same setup miss
(-0.6 ps at SS, ``u_ingest1.queue_q[106]``), made the same two threshold swaps, routed their
six nets again and kept every other wire (4 minutes 49 seconds of detailed route), and
timed the result on its own extracted wires with no endpoint missing setup or hold::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 91 s
    PASS  slack        36 of 36 items passed, 92 s
    PASS  routing      6 of 6 items passed, 214 s
    PASS  clocks       16 of 16 items passed, 296 s
    PASS  drc          3 of 3 items passed, 325 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 166 s
    SIGNOFF PASS puc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 16 chains, 527 pattern bits, 990 shift cycles
    PASS xprop: control outputs known for 600 clk cycles after reset
    PASS correction_tb
    clock_check: PASS
    check_floorplan: all checks pass for build/flow/results/asap7/puc/closure/7_eco.odb
    model_check: PASS

Sign-off recorded setup +8.9 ps at SS (``dep1_valid`` to ``u_ingest1.queue_q[43]``) and hold
+11.1 ps at FF in both modes in ``runs/signoff.csv``, port skew 19.7 ps, IR drop 1.93% and
29.4 mW. The clock check gave 234.5 to 271.4 ps of insertion and 36.9 ps of skew at SS
(156.1 to 198.5 ps and 42.4 ps at FF) and a worst clock-network slew of 80.5 ps at SS; the
floorplan check an SLVT share of 8.3% of 55,499 cells; the model check a worst difference of
4.5 ps against its 5 ps tolerance.

The release run on the same database (``release-8``, ``signoff run signoff/puc.toml
--release -j 8``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 106 s
    PASS  drc          3 of 3 items passed, 446 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 154 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS puc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compared the figures with ``runs/signoff.csv`` as ``clean-8`` wrote it.

Release 1.1 (clean-10, clean-12 and clean-13)
=============================================

Three ``make signoff`` runs of the 1.1 flow ran to the end, each from a fresh clone with
``build`` linked to an empty folder, ``NUM_CORES`` = 12 and ``SIGNOFF_JOBS`` = 12. Two
earlier starts (``clean-9`` at ``e8eb8e9`` and ``clean-11`` at ``4c0db4d``) were stopped in
global route and in placement, when a preview of the same flow had shown a fault that they
carried.

``clean-10`` (``1ea52c1``) gave SIGNOFF PASS with 29 checks passed, setup +39.3 ps at SS and
hold +7.9 ps at FF, but its timing-model check failed: ``scan_in[11] hold differs by +5.6 ps
(flat -121.0, model -115.5)``. The chain's first flop stood 96 um from its pin, with the wire
on the port net. The chains now start and end at the south edge, and each scan input has a
port buffer.

``clean-12`` (``b89b154``) took the entry gates as LVT ``ICGx2`` and recovered leakage in
three passes. Its power fell to 29.28 mW, and the model check passed (worst 3.7 ps), but
sign-off's clocks check failed on the slew at TT (``87.0 ps (at most 60),
u_density.g_reciprocal_entry[3].value_q[14]$_DFF_P_/CLK; 1952 of 7015 pins over``), the
project's clock check on 129.1 ps at SS, and the planted clock fault then had nothing to
turn. The entry gates went back to the SLVT ``ICGx4`` of ``clean-10``.

``clean-13`` (``3cde497``) is the release run, run once to the end in 69 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 111 s
    PASS  slack        36 of 36 items passed, 114 s
    PASS  power        4 of 4 items passed, 344 s
    PASS  routing      6 of 6 items passed, 401 s
    PASS  clocks       16 of 16 items passed, 421 s
    PASS  drc          3 of 3 items passed, 473 s
    FAIL  faults       5 of 6 items passed, 140 s
            fail scan_chain_break: the command exited with 1 and did not print 'reaches nothing, not one scan input or scan_out'
    SIGNOFF FAIL puc (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 16 chains, 527 pattern bits, 990 shift cycles
    PASS xprop: control outputs known for 600 clk cycles after reset
    PASS correction_tb
    clock_check: PASS
    check_floorplan: all checks pass for build/flow/results/asap7/puc/closure/7_eco.odb
    model_check: PASS

Sign-off recorded setup +25.0 ps at SS (``u_readout.ring_bins[8]`` to
``u_ring_sort.g_layer[2].layer_output[21]``) and hold +7.7 ps at FF in both modes in
``runs/signoff.csv``, port skew 20.2 ps, IR drop 2.09% and 29.47 mW. The clock check gave
210.9 to 275.5 ps of insertion and 64.6 ps of skew at SS (140.2 to 190.4 ps and 50.2 ps at
FF) and a worst clock-network slew of 73.7 ps at SS; the floorplan check an SLVT share of
4.4% of 43,646 cells; the model check a worst difference of 3.7 ps. The route stage found no
endpoint under its 7 ps hold margin, and the ECO stage took 2,813 SLVT cells back to LVT and
found no violating endpoint. Sign-off's slack check on the routed database before the ECO
stage (``pre-eco-13``) gave setup +32.7 ps at SS and hold +7.7 ps at FF in both modes.

The release run on the same database (``release-13``, ``signoff run signoff/puc.toml
--release -j 8``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 126 s
    PASS  drc          3 of 3 items passed, 572 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 135 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS puc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run was made after the expected message of ``scan_chain_break`` was corrected
(commit ``4b4d73c``, pulled into the same clone). The record check compared the figures with
``runs/signoff.csv`` as ``clean-13`` wrote it.

``clean-14`` is one ``make signoff`` from a fresh clone of ``4b4d73c``, the commit with the
corrected fault message, run to the end in 70 minutes (niced for its first 26 minutes while
other runs finished)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 284 s
    PASS  drc          3 of 3 items passed, 324 s
    PASS  faults       6 of 6 items passed, 152 s
    SIGNOFF PASS puc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 16 chains, 527 pattern bits, 990 shift cycles
    PASS xprop: control outputs known for 600 clk cycles after reset
    PASS correction_tb
    clock_check: PASS
    check_floorplan: all checks pass for build/flow/results/asap7/puc/closure/7_eco.odb
    model_check: PASS

Its ``runs/signoff.csv`` and every figure of sign-off and of the project's checks equal those
of ``clean-13``; its databases are not byte for byte those of ``clean-13``.

The release run on the ``clean-14`` database (``release-14``, ``signoff run signoff/puc.toml
--release -j 12``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 78 s
    PASS  drc          3 of 3 items passed, 321 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 145 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS puc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release 1.2 (clean-15)
======================

``clean-15`` is one ``make signoff`` from a fresh clone of ``8ff5240``, with ``build`` linked
to an empty folder, ``NUM_CORES`` = 12 and ``SIGNOFF_JOBS`` = 12, run to the end in 75
minutes. The sign-off lines and the project's checks, from its log::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  crossings    7 of 7 items passed, 69 s
    PASS  macros       11 of 11 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  bench        14 of 14 items passed, 80 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  electrical   13 of 13 items passed, 97 s
    PASS  corners      11 of 11 items passed, 99 s
    PASS  slack        36 of 36 items passed, 99 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  lvs          7 of 7 items passed, 152 s
    PASS  routing      6 of 6 items passed, 238 s
    PASS  power        4 of 4 items passed, 277 s
    PASS  gatesim      20 of 20 items passed, 303 s
    PASS  mutants      2 of 2 items passed, 320 s
    PASS  drc          3 of 3 items passed, 336 s
    PASS  ir           2 of 2 items passed, 338 s
    PASS  constrained  19 of 19 items passed, 348 s
    PASS  clocks       16 of 16 items passed, 348 s
    PASS  sdc          21 of 21 items passed, 348 s
    PASS  exceptions   3 of 3 items passed, 348 s
    PASS  rtl          7 of 7 items passed, 361 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 125 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS puc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan chains: 16 chains traced
    PASS scan shift: 16 chains, 527 pattern bits, 990 shift cycles
    PASS scan shift
    PASS xprop: control outputs known for 600 clk cycles after reset
    PASS correction_tb
    clock_check: PASS
    check_floorplan: all checks pass for build/flow/results/asap7/puc/closure/7_eco.odb
    model_check: PASS

The release run on the ``clean-15`` database (``release-15``, ``signoff run signoff/puc.toml
--release -j 8``), which compared the figures with ``runs/signoff.csv`` as ``clean-15``
wrote it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 89 s
    PASS  clocks       16 of 16 items passed, 286 s
    PASS  drc          3 of 3 items passed, 414 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 131 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS puc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off's slack check on the routed database of ``clean-15`` before the ECO stage
(``pre-eco-15``, ``signoff run signoff/puc.toml --only slack -D final_odb=...6_final.odb
-D final_gds=...6_final.gds``) gave setup +37.5 ps at SS and hold +7.6 ps at FF in both modes.

``clean-16`` is one ``make signoff`` from a fresh clone of ``8bd3ead``, the ECO stage's
changed hold branch on top of ``8ff5240``, run to the end in 74 minutes with the same
settings::

    SIGNOFF PASS puc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS scan shift: 16 chains, 527 pattern bits, 990 shift cycles
    PASS xprop: control outputs known for 600 clk cycles after reset
    PASS correction_tb
    clock_check: PASS
    check_floorplan: all checks pass for build/flow/results/asap7/puc/closure/7_eco.odb
    model_check: PASS

Its ``runs/signoff.csv``, ``7_eco.odb``, netlists and Liberty views equal those of ``clean-15``
byte for byte. The release run on its database (``release-16``, ``signoff run
signoff/puc.toml --release -j 8``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 88 s
    PASS  clocks       16 of 16 items passed, 310 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       6 of 6 items passed, 137 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS puc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
