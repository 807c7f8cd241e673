==========
Clock tree
==========

The stock tree (BUFx24, the platform's clock wire of 51 ohm/um) had 374 to 428 ps of
insertion delay at SS on the 16-column database, measured by ``scripts/clock_check.tcl``
with the clock wire estimated as M5. The limit is 350 ps. The trials below ran the tree
alone on the 12-column placement, without timing repair, and each was measured the same
way.

Buffers and wire model
======================

``set_wire_rc -clock -layer M5`` and a tree of ``BUFx12f_ASAP7_75t_SL`` with a
``BUFx16f_ASAP7_75t_SL`` root brought the register clock pins to 311 to 353 ps. A path
report showed the clock port itself at 49 ps, because the port's BUFx2 driver drove the
16 fF wire to the first tree buffer::

     1   15.9  103.9   48.5  937.5 ^ clk (in)
     2   16.1   24.2   25.7  963.2 ^ wire7743/Y (BUFx12f_ASAP7_75t_SL)

``flow/clock.tcl`` now puts a ``BUFx12f_ASAP7_75t_SL`` at the pin after the tree is built.
The port then sees 2.2 fF and takes 6 ps, and the register pins arrive at 221 to 262 ps.

SRAM clock pins
===============

With only the 18 SRAM clock pins taken off their port gates, the builder balanced the
unloaded gates against the deep gated branches (CTS-0041, "has 0 sinks") and put a chain of
up to 20 delay buffers ahead of each gate, 50 in all. Once the pins were connected again the
banks were clocked at up to 708 ps.

The port gates therefore leave the tree with their pins, and after the tree each gate takes
the input net of the nearest ungated leaf buffer, so that it stands in for one buffer level.
The ``ICGx1`` of the RTL then took 151 ps into the 25 fF pin, with a 314 ps slew::

     1   25.6  314.1  150.9 1200.4 ^ u_acc2.u_bank0.u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)

The port gates are sized up to ``ICGx4`` before the tree. The LVT gate still took 76 ps
behind a leaf net with 23 loads, and the SLVT gate brought the last bank pin to 283 ps.

=================================  ==============  ==============  ==============
Trial at SS, placement estimate    registers (ps)  SRAM pins (ps)  skew (ps)
=================================  ==============  ==============  ==============
stock tree, 16 columns             374 to 428      403 to 423      53
SLVT BUFx12f, M5, pins off         311 to 353      351 to 708      398
and port buffer, gates on leaves   221 to 262      357 to 383      162
and ICGx4, LVT                     221 to 262      269 to 297      76
and ICGx4, SLVT                    221 to 262      256 to 283      62
=================================  ==============  ==============  ==============

The last setting is the flow's. The tree holds 4 delay buffers and the flow's repair then
added 2,695 hold buffers (3,739 on the stock tree at 16 columns). At FF the clock pins
arrive at 147 to 189 ps. The figures are from placement parasitics. With global-route
parasitics the clock pins arrive at 229 to 307 ps at SS, 78 ps of skew
(``grt_phi12_reports.rst``).

Not done
========

The trunk is not drawn by hand. The builder places the tree and the router takes the
clock nets on M4 to M7, so the trunk is not held to M6 and M7, only given double width and
spacing (``clock_trunk``, 61 nets). The width was later set back to the default
(``drc_trunk_width.rst``). The register tree alone has 41 ps of skew, which was not
worked on.
