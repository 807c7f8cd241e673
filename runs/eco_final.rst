==================================
ECO on the routed database (eco-1)
==================================

``make eco`` runs ``flow/eco.tcl`` on ``6_final.odb`` and writes ``7_eco.odb``, ``.def``,
``.v`` and ``.spef`` beside it, then streams ``7_eco.gds`` with the flow's ``def2stream.py``
and ``klayout.lyt`` (standard cells of both flavours, the SRAMs as empty abstracts). The
edits add 24 cells; only those moved in legalisation, the rest were locked. The router
started from the existing wires and ended with no violations after three iterations::

    [INFO FLW-0951] eco: 24 new cells
    [INFO DRT-0199]   Number of violations = 132.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Causes and fixes
================

- ``scan_en``: the port drove all 21 branch buffers of the scan-enable tree across the die
  from its ``BUFx2`` drive (1.083 ns at ``scan_enable_buffer10806/A``). A ``BUFx16f`` now
  stands at the port and drives three ``BUFx16f``, one for each third of the die's width,
  each at the centre of its branch buffers.
- ``scan_out[0..15]``: each port has a ``BUFx4f`` of its own next to it.
- Reset synchronisers in shift: an ``HB4xp67`` ahead of each ``stage1_q`` D pin, about
  30 ps at FF.
- Cluster-buffer clock branch: ``clkbuf_3_2_0_clk_regs`` drove 23 loads over 45 um. Its west
  loads (both cluster-buffer SRAM gates, the four ``u_acc0`` bank gates and 11 leaf buffers)
  arrived 45 to 65 ps after its output, at up to 198 ps of slew. They are now split between
  two ``BUFx16f`` (south and north of y = 86 um), placed at the centre of their loads.

Results
=======

Sign-off with ``-D final_odb=.../7_eco.odb --only slack,clocks,electrical,routing,placement,grid``
(``build/signoff/eco``) and ``scripts/clock_check.tcl`` on ``7_eco.odb`` with ``7_eco.spef``
for both corners. The gds check was not run, because ``[files].gds`` still names
``6_final.gds``.

==============================  =================  =================
Figure                          6_final            7_eco
==============================  =================  =================
slew, pins over 0.32 ns         22                 0
port_buffers, ports             16                 0
setup, func SS (ps)             +12.7              +12.6
hold, func FF (ps)              +1.0               -2.0 (8 endpoints)
hold, shift FF (ps)             -18.5              -2.0 (same paths)
hold, shift SS / TT (ps)        -13.3 / -15.2      +20.9 / +6.5
clock_check skew, SS (ps)       98.8               69.5
latest SRAM clock pin, SS (ps)  311.3              281.0
latest register clock, SS (ps)  284.0              257.3
skew, FF (ps)                   not recorded       44.8
port skew, func FF clk (ps)     49.1               13.9
==============================  =================  =================

The ECO does not close. The electrical and clocks checks now fail only on their pending rows
(``slew/*``, ``port_buffers`` and ``port_skew/func/FF/clk`` in ``signoff/pending``), which
nothing fails any more. Hold at FF misses in both
modes, by 2.0 ps at worst and 7.6 ps in all, on 8 endpoints. These run from the
cluster-buffer counters, now clocked earlier through ``eco_clock_south``, to
``u_correction.read_count_q[1..4]`` and ``read_address[4]``::

    0.1302 ^ eco_clock_south11584/Y (BUFx16f_ASAP7_75t_SL)
    0.1442 ^ u_cluster_buffer.closed_count[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.1767 ^ u_correction.read_count_q[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0020   slack (VIOLATED)

The next round should put a hold delay cell (``insert_buffer -load_pins``) ahead of each of
the 8 D pins. The SS and TT hold figures have room for it.

Second round (eco-2)
====================

The second round added an ``HB1xp67`` ahead of the D pin of every ``u_correction``
read-pointer flop (17 cells, 41 in all), routed clean in three iterations, and was signed
off whole (``signoff-full-2``, ``signoff run signoff/puc.toml -j 12 --record`` on
``7_eco.odb`` and ``7_eco.gds``). 27 checks passed, and only ``slack`` failed, by about 1 ps
at FF on two endpoints::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001014 ns (at least 0), u_acc0.forward_word_q[1]$_DFF_P_/QN
                 to u_correction.read_address[4]$_SDFFE_PP0P_/SI; 2 of 15344 endpoints miss

The second endpoint is ``u_acc1.u_bank0.u_macro/raddr_in[6]`` at -0.1 ps. The project's
clock check passed on this database with extracted parasitics: insertion 211.5 to 281.0 ps
and skew 69.5 ps at SS, skew 44.8 ps at FF. The scan shift simulation and the floorplan
check passed on it too.

=========================================  =================  =================
Figure                                     signoff-full-1     signoff-full-2
=========================================  =================  =================
checks passed, failed                      25, 3              27, 1
setup, func SS (ps)                        +12.7              +12.6
hold, func FF (ps)                         +1.0               -1.0 (2 endpoints)
hold, shift FF (ps)                        -18.5              -1.0 (same paths)
slew pins over the limit                   22                 0
scan_out ports without a buffer            16                 0
port skew, FF (ps)                         49.1               21.6
clock skew (sign-off, registers, ps)       65.5               41.2
clock_check skew at SS (ps)                98.8               69.5
placed cells                               51,335             51,376
IR drop                                    2.08%              2.07%
=========================================  =================  =================

A third round puts an ``HB1xp67`` ahead of each of those two pins.

Third round (eco-3)
===================

The third round added an ``HB1xp67`` ahead of ``u_correction.read_address[4]`` SI and of
``u_acc1.u_bank0.u_macro/raddr_in[6]`` (43 ECO cells in all). It routed clean, and the third
full sign-off run (``signoff-full-3``, ``signoff run signoff/puc.toml -j 13 --record`` on
``7_eco.odb`` and ``7_eco.gds``) gave::

    PASS  slack        36 of 36 items passed
    SIGNOFF PASS puc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup stayed at +12.6 ps at SS, and hold is +1.4 ps at FF in both modes. The clock check
(211.5 to 281.0 ps, 69.5 ps of skew at SS), the scan shift simulation, the floorplan check
and the four-state reset run passed on this database. ``make signoff`` from a clean
checkout later rebuilt the same database and repeated this result (``signoff_clean.rst``).
