=================
Integration notes
=================

Celestite-PUC is delivered as one hard macro, ``puc``, for each of the twelve phi sectors of
the trigger backend chip. Every slice is the same layout and is placed on the chip's clock
spine with its core clock pin over the spine tap. This document covers what the chip level
needs to place, connect, time and power the macro. Port behaviour is in the interface
document and the internal design in the specification. This is release 1.3, and every
figure here comes from its release run clean-17 (commit 8f6a2b5), unless another run is
named. Release 1.3 has a base and ECO 1, a metal-only change of the base, with the same
outline, pins, power grid and clock tree. The chip takes ECO 1, whose ``cout_valid`` stays
low for a cluster flit corrected to zero (interface document, section Corrected-cluster
output), and its hand-off views. Releases 1.2 (commit 8bd3ead), 1.1 (commit 4b4d73c) and 1.0
(commit fb9afa0) had other outlines, and the release notes list what changed for the chip.

Outline and pins
================

The die is 169.67 um by 114.45 um (19,420 um2), with the core of 165.62 um by 110.16 um
(3:2) inside a 2 um margin. It follows from the netlist and the spare cells at 52% starting
utilization, and is 0.77 um wider and 0.51 um higher than that of 1.2. The abstract ``puc.lef`` is the source for the exact pin
positions, layers and obstructions. The pins sit on the edges that face their neighbours
in the slice's data flow.

==========  =================================================  ==============================
Edge        Ports                                              Layer
==========  =================================================  ==============================
north       ``dep0_*`` to ``dep3_*``, each group above its      M5
            bank pair, group 0 at the west
west        ``cin_valid``, ``cin_ready``, ``cin_data``          M4
east        ``cout_valid``, ``cout_data``                       M4
south       ``reg_*``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``,   M5
            ``scan_en``, ``scan_mode``, ``scan_in``,
            ``scan_out``
southwest   ``clk``, 0.5 um from the west core edge             M5
==========  =================================================  ==============================

Every output, every data input and every scan input has a ``BUFx2`` of its own within 40 um
of its pin, so the port's load and drive are those of that buffer. The names, edges and
layers of the pins are those of 1.0 to 1.2. Their positions along the edges follow the new
outline, so they come from the 1.3 ``puc.lef``, which is the same for the base and ECO 1. ``clk`` enters the tree's port buffer at its pin,
``scan_en`` the root buffer of its tree, and ``scan_mode``, which is static, drives its gates
directly.
Signals and clocks of the block use M1 to M7, and M8 and M9 carry its power mesh. The
abstract obstructs M1 to M9 and the threshold-voltage layers over the whole die, apart from
the pins, so the chip routes around the block and joins it only at its pins and M9 straps.

Power
=====

VDD and VSS come in on the block's M9 straps, which are its supply pins: eight of each, 1.6 um
wide at a pitch of 21.6 um, VSS from x = 9.252 um and VDD from x = 12.452 um in die
coordinates, running from y = 2.151 um to the top of the core, as in 1.0. The table gives the grid
inside the block, with offsets from the core's lower left corner.

=====  ========  ========  ========  ==========================================
Layer  Width     Pitch     Offset    Use
=====  ========  ========  ========  ==========================================
M9     1.6 um    21.6 um   8.0 um    supply pins, vertical, VDD and VSS alternate
M8     1.6 um    21.6 um   4.0 um    horizontal mesh below the pins
M7     0.544 um  21.6 um   4.0 um    vertical, down to M6
M6     0.288 um  5.4 um    0.513 um  horizontal
M5     0.12 um   5.4 um    0.3 um    vertical, 2.7 um over the SRAMs
M1/M2  0.018 um  0.54 um   0         rails along the rows
=====  ========  ========  ========  ==========================================

The chip's mesh must connect to every M9 strap of the block. The static IR-drop limit of
the specification is 3% of 0.63 V (18.9 mV) per rail inside the block, fed at its M9 pins,
with 1.5 mW added for each bank SRAM and 2.0 mW for each cluster SRAM on top of their
Liberty power. The block measured 2.32% (14.6 mV) in clean-17, base and ECO 1 alike. That is the block's share only. The
chip's own drop down to those pins comes on top, so the chip budget must leave room for it.

Power and IR drop are estimates. Both rest on the abstract SRAM views, whose Liberty is
typical only, and the power figure (28.79 mW at SS in the workload run) is a static
estimate from the testbench's activity.

Clock
=====

The core clock enters at the southwest corner on M5. A port buffer next to the pin drives
the tree, so the spine sees one ``BUFx12f`` input. Inside the block every register and SRAM
clock pin passes one clock-gate level or an ungated branch balanced to it, except the table
flops, which pass a table gate and an entry gate, on a branch balanced with the rest.

==================================  =================  =================
Core clock at the clk pin           SS                 FF
==================================  =================  =================
insertion delay, register and SRAM  212.2 to 257.7 ps  139.3 to 174.2 ps
skew over those pins                45.5 ps            34.9 ps
==================================  =================  =================

These are the late arrivals of the rising edge with extracted parasitics, measured by
``scripts/clock_check.tcl`` with the SDC's ``BUFx2`` driving the ``clk`` pin. The Liberty
models, which leave the driver to the chip, give 169.6 to 245.5 ps at SS and 113.2 to 168.0 ps
at FF from the ``clk`` pin, and carry that insertion delay in their arcs. The chip
therefore balances the spine to the ``clk`` pin of each slice and times the slices by their
models with propagated clocks. OpenSTA takes a model's insertion delay out of its
arcs when the clock is ideal, so an ideal chip clock must not be used with these models.
All slices share the same layout and therefore the same insertion delay, so a spine that
arrives at every ``clk`` pin within the chip's own skew budget needs no retiming of any
slice. The port budgets of the SDC count from the mean clock arrival at the registers (a
reference register is named in each written SDC), so a budget seen at the chip level is the
pin budget minus that mean insertion delay.

Hold at FF keeps +7.2 ps beyond the 8 ps clock uncertainty in both modes, and setup at SS
+24.9 ps beyond 27 ps (sign-off, extracted parasitics, with the specification's port
budgets), in the base and in ECO 1. The worst setup path is from
``u_readout.ring_bins[111]`` to ``u_ring_sort.g_layer[2].layer_output[86]``, inside the block.
In ECO 1 the ``cout_valid`` output keeps +77.6 ps of setup against its 445 ps budget, after
the zero test's seven gates. These margins are what
the chip may spend on interface paths, for example on a difference of clock arrival between
a slice's ``clk`` pin and its neighbour's.

The configuration clock (``cfg_clk``, 5.0 ns) is asynchronous to the core clock. Only the
register port crosses between them, through two-flop synchronizers on a four-phase
handshake.

Resets
======

Both resets are active low and asynchronous at the pins. Inside the block each passes a
two-flop synchronizer on its own clock, so both clocks must run while a reset is held.

==============  ===========  ======================
Reset           Clock        Minimum length
==============  ===========  ======================
``rst_n``       ``clk``      8 ``clk`` cycles
``cfg_rst_n``   ``cfg_clk``  4 ``cfg_clk`` cycles
==============  ===========  ======================

No port accepts a transfer while the logic behind it is in reset.

Scan
====

Scan is full, in 15 chains on ``clk`` (``scan_in[14:0]`` to ``scan_out[14:0]``) and one on
``cfg_clk`` (``scan_in[15]`` to ``scan_out[15]``), shifted at 100 MHz with ``scan_mode`` and
``scan_en`` high. The chains are stitched after the clock tree, leaf by leaf, so their
order differs from that of 1.0, and ``puc_scan_chains.json`` gives it. In ``scan_mode`` the internal resets follow the reset pins. The chip ties
``scan_mode`` and ``scan_en`` low in functional operation. The chains hold 7,007 flops.
``puc_scan_chains.json`` gives for each chain its scan-in and scan-out ports, its clock, its
length, its inversion and its flops in shift order, traced from the final database.

=========  =====================================================
Mode       Constraints
=========  =====================================================
``func``   ``puc_func_slow.sdc``, ``puc_func_fast.sdc``
``shift``  ``puc_shift_slow.sdc``, ``puc_shift_fast.sdc``, both clocks at 10 ns
=========  =====================================================

Hand-off views
==============

The hand-off views are ECO 1's. ``make views-eco1`` writes every view from ECO 1's final
database (``8_eco1.odb``, the database that ``signoff/puc_eco1.toml`` judges) into
``build/views_eco1``, and ``make views`` writes the base's from ``7_eco.odb`` into
``build/views`` in the same way. ``make signoff`` builds both and checks that their abstracts
are equal byte for byte. The views are never committed. Every timing view is
written in an OpenROAD session of its own corner, because a view written with both corners
loaded does not agree with the block (see the model check below) and can hide hold misses
at the chip level. They are
written from an SDC without the port driving cells, so that the chip's own driver is not
counted into every arc.

==============================  ====================================================
File                            Content
==============================  ====================================================
``puc.gds``                     layout, streamed from ``8_eco1`` (``7_eco`` for the base)
``puc.v``                       netlist, without filler, decap and tap cells
``puc.lef``                     abstract, pins and obstructions
``puc.spef``                    extracted parasitics of the same database
``puc_slow.lib``                timing model at SS, read with ``read_liberty -max``
``puc_slow_min.lib``            early clock-to-output at SS, read with ``read_liberty -min``
``puc_fast.lib``,               the same at FF
``puc_fast_min.lib``
``puc_MODE_CORNER.sdc``         the block's constraints for each mode and corner, with the
                                port delays against a named reference register
``puc_scan_chains.json``        scan chains in shift order
``puc_MODE_CORNER_timing.rpt``  timing reports: groups, interfaces, clock, slew, load
==============================  ====================================================

The timing models carry the block's OCV and clock insertion delay and leave the port
driver to the chip. Their setup and hold arcs assume the edge of a ``BUFx2_ASAP7_75t_L``
driver at each input. A model read without its ``_min`` file gives the early clock-to-output
up to 248 ps late (measured on the views of 1.0).

``make model-check`` places each model in a small context, with an ideal clock at the
block's ``clk`` pin and the specification's budgets at its pins, and compares every port's
setup, hold and clock-to-output with the flat timing of the database at the same corner. It
allows 5 ps: 1.3 ps of OCV on the load part of the port buffer, 0.1 ps of table
interpolation and 3.5 ps for the resistance of a port net of up to 5 fF, which a lumped
Liberty load leaves out. ``make signoff`` runs it. ``make bad-views`` shows it failing on a
model written with the port driving cells counted in (458 of 684 figures over at SS) and on
one written with both corners loaded (494 of 684 over at FF, clock-to-output off by up to
204 ps), both from the ``clean-5`` database (``runs/views_reports.rst``).

Spare cells and later changes
=============================

The base layers hold 47 spare groups of 17 cells (specification, section Spare cells), 1.81%
of the placed cells, every logic cell within 18.55 um of a group. A later functional change
can be made as ECO 1 was, in the metal and via layers only, and keeps the block's outline,
pins, abstract and clock tree. Its timing views and its power then change and come with it.
After ECO 1, 745 spare cells are free. The spare flops are on no scan chain, so the scan
chain description and the chain lengths are unchanged by them.

Known limits
============

- Power and IR drop are estimates on the abstract SRAM views with typical-only Liberty.
- The shift-mode reports of OpenSTA reach only the registers outside clock gates, because a
  gate whose test enable is held at 1 passes no clock edge in OpenSTA. Sign-off times every
  register in shift.
- The model check compares the ``func`` mode only, and leaves out the resets, which the block
  bounds by a maximum delay to their synchronizers while the model holds plain setup arcs.
- DRC is judged on the windows that sign-off draws. The coverage of the seeded draws of
  release 1.2 is in ``runs/drc_coverage.rst``; for 1.3 only the default draw of each part was
  run.
