=============================
DRC draws and the trunk width
=============================

Sign-off's DRC runs the flow's KLayout deck on a draw of 44 of the die's 216 windows of
10 um, and ``--seed`` draws others. After ``clean-2`` passed, twelve more draws
(``signoff run signoff/puc.toml --only drc --seed N`` for N = 2 to 13) were run on its
database. Ten of them failed on one rule::

    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of
                 its minimum width' at (48.84, 21.07) in puc, (49.05, 21.07) in puc; stock
                 blocks have none

Over all draws the markers lie at three places, each a pair of line ends of one short M6
piece 64 nm wide::

    M6.W.3 48.844 21.04 48.844 21.104
    M6.W.3 49.052 21.04 49.052 21.104
    M6.W.3 101.02 32.752 101.02 32.816
    M6.W.3 101.516 32.752 101.516 32.816
    M6.W.3 106.252 82.032 106.252 82.096
    M6.W.3 106.46 82.032 106.46 82.096

The pieces belong to nets of the ``clock_trunk`` rule, which set double width (64 nm) on M6
and M7. The deck flags every line-end edge at an even multiple of the minimum width (64,
128 nm and on) on M6 and, for the other direction, on M7 (M7.W.3). The router has no such
rule, so it reported 0 violations. The default draw of ``clean-2`` and of the release run
missed all three places, so those runs passed.

``flow/clock.tcl`` now gives ``clock_trunk`` double spacing on M4 to M7 at the default
width, an odd multiple of the minimum, which the rule allows. The
stages from the clock tree on were run again in the project's build with ``make signoff``.

The first ``make signoff`` after the change (``trunk-spacing-1``) rebuilt the clock tree,
routing, the ECO stage and the GDS. Detailed routing again ended with 0 violations in 7
iterations, and the ECO stage added the same 43 cells. Sign-off failed on one item, and so
did the floorplan check::

    ERROR faults       5 of 6 items passed, 136 s
            error slvt_swap: the command fails without the fault: check_floorplan: 3 failures
    FAIL: chain 2: 139 flops, ends at '' instead of scan_out[2]
    FAIL: 324 scan flops are on no chain and 0 on more than one

The chain was whole, and the scan shift simulation passed through it. Hold repair had put eight
``BUFx2`` cells in a row between ``u_readout.history_q[30]`` and the scan input of
``u_acc0.write_energy_q[0]``, and the floorplan check looked at most seven buffers deep
between two chain flops. It now follows up to 64. With that change the second run
(``trunk-spacing-2``, ``make signoff`` on the same databases) passed::

    PASS  drc          3 of 3 items passed, 358 s
    PASS  faults       6 of 6 items passed, 153 s
    SIGNOFF PASS puc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    clock_check: PASS
    check_floorplan: all checks pass for build/flow/results/asap7/puc/base/7_eco.odb

=========================================  =================  =================
Figure                                     clean-2            trunk-spacing-2
=========================================  =================  =================
setup, func SS (ps)                        +12.6              +15.6
hold, func FF (ps)                         +1.4               +1.0
hold, func SS (ps)                         +20.9              +22.6
hold buffers at global route               659                709
placed cells                               51,378             51,431
clock_check insertion at SS (ps)           211.5 to 281.0     211.1 to 281.6
clock_check skew at SS, FF (ps)            69.5, 44.8         70.5, 45.9
port skew (ps)                             21.6               22.2
IR drop                                    2.07%              2.07%
power (mW, estimate)                       29.42              29.42
=========================================  =================  =================

The same twelve seeds (``drc-draws-2``, seeds 2 to 13) on the new layout all passed with 0
markers, and so did the default draws of ``trunk-spacing-2``, ``clean-3`` and
``release-3``. An earlier version of this record said that the draw of seed 5 reaches all
three former places. Counted later with ``scripts/drc_coverage.py``, seed 5 reaches the
places at x = 101.02 um and x = 106.25 um, but not the one at (48.84, 21.07) um, which lies
in window x5y2. That window is drawn by seeds 3, 4, 6, 7, 9, 11 and 13, which passed on the
new layout, so each former place was drawn again by at least one passing seed::

    PASS  drc          3 of 3 items passed

Each draw takes 44 windows, so the draws together do not cover every window. The windows that
the draws reached are counted in ``drc_coverage.rst``.
