=================
Integration notes
=================

Celestite-PUC is delivered as one hard macro, ``puc``, for each of the twelve phi sectors of
the trigger backend chip. Every slice is the same layout and is placed on the chip's clock
spine with its core clock pin over the spine tap. This document covers what the chip level
needs to place, connect, time and power the macro. Port behaviour is in the interface
document and the internal design in the specification. This is release 1.5, and every
figure here comes from its release run clean-22 (commit 21e2975), unless another run is
named. Release 1.5 is one layout in two speed grades: the same database is signed off at
1.125 GHz (``clk`` at 889 ps, level ``puc``) and at 1.2 GHz (``clk`` at 833 ps, level
``puc_1200``), so both grades share one set of masks, one abstract and one place in the
chip's floorplan. ECO 1's function, made in metal in release 1.3, is now in the base layers:
``cout_valid`` stays low for a cluster flit corrected to zero (interface document, section
Corrected-cluster output). An event behind across the orbit wrap of the bunch counter is
dropped (interface document, section Event framing and bunch IDs). Releases 1.4 (commit
2017e04), 1.3 (commit 8f6a2b5), 1.2 (commit 8bd3ead), 1.1 (commit 4b4d73c) and 1.0 (commit
fb9afa0) had other outlines, and the release notes list what changed for the chip.

Speed grades
============

The port budgets are the same in both grades, in picoseconds, so the faster grade drops into
the chip without retiming the logic beside the block. Each grade has its own constraint set
and timing reports (section Hand-off views).

======================================  ===================  =====================
Budget                                  1.125 GHz (``puc``)  1.2 GHz (``puc_1200``)
======================================  ===================  =====================
``clk`` period                          889 ps               833 ps
setup and hold uncertainty              27 and 8 ps          27 and 8 ps
deposits, in and out                    400 ps               400 ps
clusters in, in and out                 355 ps               355 ps
corrected clusters, out                 445 ps               445 ps
register port on ``cfg_clk`` at 5.0 ns  2.0 ns               2.0 ns
scan shift, both clocks                 10 ns                10 ns
SRAM power added per instance           1.5 and 2.0 mW       1.6 and 2.13 mW
power at SS, workload                   28.93 mW             30.37 mW
setup margin at SS                      +81.1 ps             +25.1 ps
hold margin at FF                       +7.9 ps              +7.9 ps
======================================  ===================  =====================

Outline and pins
================

The die is 170.40 um by 114.94 um (19,585 um2), with the core of 166.32 um by 110.70 um
(3:2) inside a 2 um margin. It follows from the netlist and the spare cells at 52% starting
utilization, and is 0.87 um wider and 0.58 um taller than that of 1.4. The abstract
``puc.lef`` is the source for the exact pin positions, layers and obstructions. The pins sit on the edges that face their neighbours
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
outline, so they come from the 1.5 ``puc.lef``, the same for both grades. ``clk`` enters the
tree's port buffer at its pin,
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
Liberty power; at 1.2 GHz the adders are 1.6 and 2.13 mW. The block measured 2.20% (13.8 mV)
at 1.125 GHz and 2.32% (14.6 mV) at 1.2 GHz in clean-22. That is the block's share only. The
chip's own drop down to those pins comes on top, so the chip budget must leave room for it.

Power and IR drop are estimates. Both rest on the abstract SRAM views, whose Liberty is
typical only, and the power figures (28.93 mW at 1.125 GHz and 30.37 mW at 1.2 GHz, at SS
in the workload run at each grade's period) are static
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
insertion delay, register and SRAM  240.2 to 286.1 ps  155.9 to 197.2 ps
skew over those pins                45.9 ps            41.3 ps
==================================  =================  =================

These are the late arrivals of the rising edge with extracted parasitics, measured by
``scripts/clock_check.tcl`` with the SDC's ``BUFx2`` driving the ``clk`` pin. The Liberty
models, which leave the driver to the chip, give 192.8 to 273.8 ps at SS and 128.1 to 191.0 ps
at FF from the ``clk`` pin, and carry that insertion delay in their arcs. The chip
therefore balances the spine to the ``clk`` pin of each slice and times the slices by their
models with propagated clocks. OpenSTA takes a model's insertion delay out of its
arcs when the clock is ideal, so an ideal chip clock must not be used with these models.
All slices share the same layout and therefore the same insertion delay, so a spine that
arrives at every ``clk`` pin within the chip's own skew budget needs no retiming of any
slice. The port budgets of the SDC count from the mean clock arrival at the registers (a
reference register is named in each written SDC), so a budget seen at the chip level is the
pin budget minus that mean insertion delay.

Hold at FF keeps +7.9 ps beyond the 8 ps clock uncertainty in both modes and both grades, and
setup at SS +81.1 ps at 889 ps and +25.1 ps at 833 ps beyond 27 ps (sign-off, extracted
parasitics, with the specification's port budgets). The worst setup path of both grades is
from ``u_acc0.u_bank1.u_macro/rdata_out[41]`` to ``u_acc0.u_bank1.u_macro/wdata_in[63]``, inside
the block, on the typical-only SRAM view; the worst hold path is from ``scan_in[14]`` to
``u_status_counters.counter_q[9][26]``. These margins are what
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
``scan_mode`` and ``scan_en`` low in functional operation. The chains hold 7,224 flops.
``puc_scan_chains.json`` gives for each chain its scan-in and scan-out ports, its clock, its
length, its inversion and its flops in shift order, traced from the final database.

=========  =====================================================  ==========================================
Mode       Constraints at 1.125 GHz                               at 1.2 GHz (in ``puc_1200/``)
=========  =====================================================  ==========================================
``func``   ``puc_func_slow.sdc``, ``puc_func_fast.sdc``           the same names, ``clk`` at 833 ps
``shift``  ``puc_shift_slow.sdc``, ``puc_shift_fast.sdc``, both   the same names
           clocks at 10 ns
=========  =====================================================  ==========================================

Hand-off views
==============

``make views`` writes every view from the final database (``7_eco.odb``, the database that
both configurations judge) into ``build/views``: one GDS, netlist, abstract and SPEF, and the
timing models at SS and FF, whose arcs do not depend on the period. Each grade has its own
constraint set and timing reports: those of 1.125 GHz in ``build/views`` and those of 1.2 GHz,
written by ``make views-1200`` under the same names, in ``build/views/puc_1200``. ``make signoff``
builds both. The views are never committed. Every timing view is
written in an OpenROAD session of its own corner, because a view written with both corners
loaded does not agree with the block (see the model check below) and can hide hold misses
at the chip level. They are
written from an SDC without the port driving cells, so that the chip's own driver is not
counted into every arc.

==============================  ====================================================
File                            Content
==============================  ====================================================
``puc.gds``                     layout, streamed from ``7_eco``
``puc.v``                       netlist, without filler, decap and tap cells
``puc.lef``                     abstract, pins and obstructions
``puc.spef``                    extracted parasitics of the same database
``puc_slow.lib``                timing model at SS, read with ``read_liberty -max``
``puc_slow_min.lib``            early clock-to-output at SS, read with ``read_liberty -min``
``puc_fast.lib``,               the same at FF
``puc_fast_min.lib``
``puc_MODE_CORNER.sdc``         the block's constraints for each mode and corner, with the
                                port delays against a named reference register; at
                                1.2 GHz in ``puc_1200/``
``puc_scan_chains.json``        scan chains in shift order
``puc_MODE_CORNER_timing.rpt``  timing reports: groups, interfaces, clock, slew, load; at
                                1.2 GHz in ``puc_1200/``
==============================  ====================================================

The timing models carry the block's OCV and clock insertion delay and leave the port
driver to the chip. Their setup and hold arcs assume the edge of a ``BUFx2_ASAP7_75t_L``
driver at each input. A model read without its ``_min`` file gives the early clock-to-output
up to 248 ps late (measured on the views of 1.0).

``make model-check`` places each model in a small context, with an ideal clock at the
block's ``clk`` pin and the specification's budgets at its pins, and compares every port's
setup, hold and clock-to-output with the flat timing of the database at the same corner, and
``make model-check-1200`` does the same under the 1.2 GHz constraints (worst difference 3.5 ps
under both in clean-22). It
allows 5 ps: 1.3 ps of OCV on the load part of the port buffer, 0.1 ps of table
interpolation and 3.5 ps for the resistance of a port net of up to 5 fF, which a lumped
Liberty load leaves out. ``make signoff`` runs it. ``make bad-views`` shows it failing on a
model written with the port driving cells counted in (458 of 684 figures over at SS) and on
one written with both corners loaded (494 of 684 over at FF, clock-to-output off by up to
204 ps), both from the ``clean-5`` database (``runs/views_reports.rst``).

Spare cells and later changes
=============================

The base layers hold 48 spare groups of 17 cells (specification, section Spare cells), 1.83%
of the placed cells, every logic cell within 16.61 um of a group, and all 816 spare cells are
free. A later functional change can be made as ECO 1 was in release 1.3, in the metal and via
layers only, and keeps the block's outline, pins, abstract and clock tree. Its timing views
and its power then change and come with it. The spare flops are on no scan chain, so the
scan chain description and the chain lengths are unchanged by them.

Known limits
============

- Power and IR drop are estimates on the abstract SRAM views with typical-only Liberty.
- The shift-mode reports of OpenSTA reach only the registers outside clock gates, because a
  gate whose test enable is held at 1 passes no clock edge in OpenSTA. Sign-off times every
  register in shift.
- The model check compares the ``func`` mode only, in each grade, and leaves out the resets, which the block
  bounds by a maximum delay to their synchronizers while the model holds plain setup arcs.
- DRC is judged on the windows that sign-off draws, and on the 1.5 layout also by seeded
  draws and the project's clip check (``runs/drc_coverage.rst``).
