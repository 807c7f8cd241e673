=========================
Release 1.3 against 1.2
=========================

Release 1.3 comes in two parts. The base is the 1.2 design with 47 spare groups placed in
its base layers, and its function is that of 1.2. ECO 1 is a functional change on the base's
routed database in the metal and via layers only: a cluster flit whose corrected energy is
zero is not sent (``eco1.rst``). Release 1.2 is run ``clean-15`` (commit ``8ff5240``). Both
parts of 1.3 come from run ``clean-17``, one ``make signoff`` in a clean checkout of commit
``8f6a2b5`` with ``NUM_CORES`` = 12, which signs off ``signoff/puc.toml`` (the base,
``7_eco.odb``) and ``signoff/puc_eco1.toml`` (ECO 1, ``8_eco1.odb``). Every figure below
comes from that run unless another is named.

Figures
=======

=================================  ===============================  ===================================  ===================================  ========================
Figure                             1.2 (``clean-15``)               1.3 base                             1.3 ECO 1                            1.3 target
=================================  ===============================  ===================================  ===================================  ========================
power at SS, workload              28.82 mW                         28.79 mW, spares 0.007 mW (0.03%)    28.79 mW                             below 29.41 mW
in the SRAMs                       22.95 mW                         22.95 mW                             22.95 mW
in the clock network               2.32 mW                          2.29 mW                              2.29 mW
setup at SS, func                  +24.5 ps                         +24.9 ps                             +24.9 ps                             at least +20 ps
hold at FF, func and shift         +7.6 ps                          +7.2 ps                              +7.2 ps                              at least +5 ps
hold at FF before the ECO stage    +7.6 ps                          +7.2 ps (``pre-eco-17``)             as the base                          at least +5 ps
clock insertion at SS              214.8 to 260.4 ps                212.2 to 257.7 ps                    212.2 to 257.7 ps                    at most 350 ps
clock skew at SS (at FF)           45.6 ps (37.6 ps)                45.5 ps (34.9 ps)                    45.5 ps (34.9 ps)                    at most 64.6 ps
clock-network slew at SS           74.0 ps                          73.2 ps                              73.2 ps                              at most 100 ps
clock slew at TT (sign-off)        51.5 ps                          50.9 ps                              50.9 ps                              at most 60 ps
placed cells (taps not counted)    43,190                           44,106, of them 799 spares           44,106                               at most 51,000
hold delay cells and buffers       1,084                            1,133                                1,133                                at most 3,738
die                                168.90 x 113.94 um (19,244 um2)  169.67 x 114.45 um (19,420 um2)      the base's                           at most 20,250 um2
spares                             none                             47 groups, 799 cells, 1.81%          7 used, 745 free                     1% to 2%
spare reach                        none                             18.55 um (dense units 11.58 um)      the base's                           about 20 um
SLVT share                         4.5%                             4.0%                                 4.0%                                 at most 28%
static IR drop                     2.17% (13.6 mV)                  2.32% (14.6 mV)                      2.32% (14.6 mV)                      at most 3%
clock-gating, table gates          +185.9 ps setup, +104.6 ps hold  +161.9 ps setup, +125.2 ps hold      +161.9 ps setup, +125.2 ps hold      met
clock-gating, entry gates          +110.8 ps setup, +93.6 ps hold   +90.7 ps setup, +98.0 ps hold        +90.8 ps setup, +98.0 ps hold        met
port skew at SS                    22.1 ps                          19.2 ps                              19.2 ps                              at most 44.4 ps
timing models, worst difference    4.9 ps                           3.7 ps                               3.7 ps                               at most 5 ps
input stall cycles, workload       0                                0                                    0                                    0
cells added, removed, moved,       none                             none                                 0, 0, 0, 0                           0 each
resized
nets routed again                  none                             none                                 83 (29 touched)                      at most 116
=================================  ===============================  ===================================  ===================================  ========================

The power shares, the clock figures and the hold cells are measured as for 1.2
(``release_1_2.rst``): sign-off's ``macro_power_mw`` and ``clock_power_mw``, the project's
clock check over every register and SRAM clock pin (setup and hold slack of the gates from
the hand-off timing reports at SS and FF), and ``make hold-classes`` (``hold_classes_1_3.rst``). The spares' power is
their sum in sign-off's per-instance power table (``scripts/spare_power.py``): 7.2 uW, all of
it leakage, since no input of a free spare ever changes. ``pre-eco-17`` is sign-off's slack
check on the routed database before the ECO stage, which gave setup +28.6 ps at SS and hold
+7.2 ps at FF in both modes. The spare figures are the floorplan check's on the final
database, where the share counts the spares over the placed cells without taps, fillers and
decaps.

The SLVT share fell because the spares are LVT, and the clock network drew 0.03 mW less than
in 1.2 with the same tree. The die grew by 176 um2: the floorplan sizes the core for the
netlist and the reserved spare area together at 52% (``flow/floorplan_size.tcl``), so the
spares' 88 um2 take about 170 um2 of core. The hold cells rose by 49, and the setup, hold, skew and
gating slacks moved by up to 24 ps, because the spare groups, placed after global placement,
moved the logic around them.

Function unchanged in the base
==============================

Each of these ran in ``clean-17`` on the 1.3 base (the 1.2 RTL, unchanged) and passed:

=================================  ===============================================================
Check                              Result
=================================  ===============================================================
locked testbench, ten runs, RTL    sign-off's ``bench``: all ten runs print BENCH PASS
locked testbench, both netlists    sign-off's ``gatesim``: all ten runs on the synthesized and the
                                   final netlist, each from three random starts and all ones
equivalence and RTL compare        sign-off's ``equiv`` and ``rtl``, with ``scan_en`` and
                                   ``scan_mode`` at 0
mutants                            30 of 30 and 20 of 20 control mutants caught
coverage                           100% of 510 lines, 99.47% of branches (``rtl/reset_sync.sv:19``
                                   not reached, as in 1.2)
structure                          sign-off's ``structure`` passes with the spares in (no entry
                                   needed for their open outputs or tied inputs)
scan shift and four-state run      ``scripts/scan_shift`` (16 chains, the 47 spare flops on none)
                                   and ``scripts/xprop`` pass
unit testbench                     ``tb/unit``: PASS correction_tb
=================================  ===============================================================

ECO 1 ran the same checks on its patched RTL, model and bench, and they passed. Its own
results, and the crossed benches that show the change at the ports, are in ``eco1.rst``.

Spare groups
============

``flow/spares.tcl`` placed 47 groups of 17 cells, first over the registers of
``correction``, ``register_port`` and ``event_control`` at a reach of 12 um and then over
every logic cell at 17 um (specification, section Spare cells). The floorplan had reserved
area for 47 groups. The floorplan check on the final database::

    ok: starting utilization 52.2% (9516 um2 of cells and macros, 88 um2 of them spares)
    ok: 47 spare groups, 799 spare cells, 1.81% of 44106 placed cells (taps, fillers and decaps not counted)
    ok: every spare group holds the 17 kinds and masters of the flow's mix
    ok: spare reach 18.55 um from clk_port_buffer6713 to group 03 over 43307 cells, at most 20.00
    ok: dense-unit spare reach 11.58 um from u_correction.s3_product_q\[14\]$_DFF_P_ to group 29 over 1327 cells, at most 14.14
    ok: no spare cell over any of 20 blockages or 10 macros, every one FIRM
    ok: 752 free spares with every input on their group's tie-low and every output open, 0 used
    ok: none of the 47 spare flops on a scan chain or a clock net
    ok: dont_touch on all 752 spare gates and ties and on none of the 47 spare flops

The farthest logic cell from any group is a buffer that the clock stage added after the
groups were placed, 18.55 um away, against the 17 um at which the groups were placed. The
check was seen to fail on a copy with group 03 removed (reach 31.02 um, and the group
numbering) and on one with a spare input left floating, the two faults
``spare_group_removed`` and ``spare_input_floating`` that sign-off plants.

Causes and fixes
================

- Spare gates and ties are ``dont_touch``, and ``global_connect`` skips a ``dont_touch`` cell
  (ODB-0383), so in run ``v13a`` the 752 gates and ties had their supply pins on no net.
  Sign-off's ``grid`` failed on 1,504 pins and its ``ir`` check could not count their current.
  The spare step now connects each spare's supply pins when it places the group.
- The clock check and the views' scan chain description counted the 47 spare flops as clock
  pins without an arrival and as scan flops on no chain, and failed (``v13a``). Both now leave
  out a spare flop whose clock pin is on its group's tie-low, and count it.
- The ``slvt_swap`` fault builder stopped on a spare gate, whose master odb refuses to change
  while it is ``dont_touch`` (ODB-0368), and sign-off counted that as no catch (``v13b``). The
  builder now leaves ``dont_touch`` cells alone.
- ``eco1.tcl`` first stopped at the first spare input it disconnected (ODB-0370 on a
  ``dont_touch`` instance, in a dry run on the placed database). The ECO clears the flag of
  each spare and tie-low net for its edit and sets it again after.

Not checked
===========

DRC of both parts is judged on sign-off's default draw only. The seeded draws and the clip
check of release 1.2 (``drc_coverage.rst``) were not run again on the 1.3 layouts.
