==============================
Closure in the owning stages
==============================

Up to ``clean-3`` the flow's routed database ``6_final.odb`` missed the block's own targets,
and ``flow/eco.tcl`` repaired them with the names and coordinates of that one database: a
split of ``clknet_3_2_0_clk_regs`` at x < 35 um, scan-enable columns at 70 and 120 um,
buffers on the 16 ``scan_out`` ports and hold cells on named pins. The ``closure`` flow
variant moves each repair into the stage that causes the violation, written by query, and
became the default once it passed. The ECO stage now only looks for violating endpoints in
the timing of the routed database.

Causes and fixes
================

Clock tree (``flow/clock.tcl``)
  The level-3 branch nets of the register tree drove up to 23 loads over 48 um, and with
  the SRAM port gates hung on them their far loads came up to 62 ps after the driver, at
  188 ps of slew. A tree net must now meet an Elmore time constant of 36.4 ps, derived from
  the 100 ps clock slew target and the platform's clock wire RC (specification, section
  Clock plan). A branch buffer off the centre of its loads is moved there, and otherwise
  its loads are split by halves into groups that each get a copy of the buffer on the same
  input net, so the depth of the tree is kept. The port buffer, which stays at its pin,
  gets a repeater halfway to its loads. The SRAM port gates hang one level higher, on the
  input net of the branch buffer, because an ``ICGx4`` into the 25 fF pin takes as long as
  two buffer levels. Last, the builder's delay-buffer chain ahead of the ungated register
  tree is trimmed while the mid-range of the sinks below a chain buffer lies later than
  that of the others by more than half its delay.

Output port buffers (``flow/place.tcl``)
  ``buffer_ports`` ran before the chains existed, when the scan outputs were tied low. Every
  output without a buffer of its own now gets one of the same cell after the chains are
  stitched, and a port buffer more than 40 um from its pin (``cout_valid``, 118 um) is put
  back at the pin.

Scan enable (``flow/scan_enable.tcl``)
  The port drove all 21 branch buffers of the tree across the die. The branch buffers are
  now split by halves into regions of at most eight, each with a ``BUFx16f`` at its centre,
  and a root ``BUFx16f`` stands at the port.

Hold in shift (``flow/clock.tcl``, ``flow/global_route.tcl``, ``flow/modes.tcl``)
  The flow timed only ``func``, where ``scan_en`` is held low. The repair passes after the
  tree and at global route now run in both modes. Because ``read_sdc`` adds to what is
  loaded, the func exceptions on the reset pins are taken off before the shift constraints
  are read, since a leftover func bound on ``rst_n`` blocked hold repair at the reset
  synchronizer (-44 ps at CTS in the first trial).

Hold margin (``flow/global_route.tcl``, ``flow/route.tcl``)
  With the flow's 10 ps margin, hold at FF ended at +1.0 ps after extraction. Global route
  now repairs both modes to 20 ps. The routed tree is up to 40 ps faster than its global
  route estimate, so a first route with only that margin still left 109 func endpoints
  under 0 at FF (worst -13.7 ps, mostly scan inputs between flops of different leaves).
  After detailed routing, ``flow/route.tcl`` extracts the block, puts a delay cell sized
  from the miss ahead of every endpoint under 7 ps in either mode where setup allows, and
  routes the block again whole.

Trials
======

Clock tree trials of the ``closure`` variant, on one placement, judged by
``scripts/clock_check.tcl`` at SS (CTS with the placement estimate, global route with its
estimate). Each row changed only what its first column says.

==========================================  ================  ================  ===============
Tree after CTS                              CTS skew, max     GRT skew, max     worst slew
==========================================  ================  ================  ===============
split groups on a new buffer level          89.0, 346.5 ps    92.2, 358.5 ps    78.1 ps (GRT)
SRAM gates one level up, moves              66.7, 316.1 ps    79.4, 338.3 ps    109.7 ps (GRT)
moves only where the input net passes       105.1, 362.6 ps   not run           80.0 ps (CTS)
copies of the driver, port repeater         78.9, 336.3 ps    not run           73.1 ps (CTS)
and the delay chain trimmed                 40.3, 302.3 ps    48.4, 321.9 ps    91.5 ps (GRT)
==========================================  ================  ================  ===============

The last tree, routed without the hold pass after routing, gave 37.1 ps of skew and 232.1
to 269.2 ps of insertion at SS with extracted parasitics, and 78.7 ps of worst clock slew.
Two ways to repair hold after routing failed before the present one. ``repair_timing
-hold`` on extracted wires left one endpoint at -16.4 ps against its margin, and routing
only the touched nets again in a fresh session failed: the global router rebuilt its guides
from the database, the incremental route stopped with GRT-0116, and with
``-allow_congestion`` the detailed router reported pins not visited on thousands of nets
and crashed (``checkConnectivity break``). The ECO stage met the same crash on the first
routed database of the variant, so it routed the block whole when it had work, up to commit
``6ecbc3f``. Opened before the edits, in the session that makes them
(``global_route -start_incremental``), the incremental route does take only the touched
nets, and the ECO stage now routes only the nets of the cells that it adds or swaps
(``eco_hold_test.rst``, ``clean-8``). On the
first routed database, the route-stage pass (run as a script on ``5_2_route.odb``,
``route-hold-test``) gave +7.0 ps func and +10.3 ps shift hold at FF and +62.8 ps setup at
SS.

Before and after
================

The first ``before`` column is the routed database of the base flow as ``eco_final.rst``
records it (``route-phi12``, before the trunk width change), and the second is the ECO
database of ``clean-3`` as sign-off and the clock check judged it. ``after`` is the ECO
database of ``clean-5`` and of the release run ``clean-8``, which share the routed database
``6_final`` byte for byte. It met every figure here except setup, which the ECO stage's
timing put at -0.6 ps on one input path; the stage swapped two cells of that path to SLVT.
In ``clean-5`` it then routed the block again whole, and in ``clean-8`` only the six nets of
the two cells, which left setup and hold about 2 ps and 0.3 ps better. Timing is sign-off's,
with extracted parasitics; clock figures are ``scripts/clock_check.tcl`` at SS over every
register and SRAM clock pin.

====================================  =============  =============  ==============  ==============
Figure                                base, 6_final  clean-3 7_eco  clean-5, 7_eco  clean-8, 7_eco
====================================  =============  =============  ==============  ==============
ECO cells                             -              43             0 new,          0 new,
                                                                    2 swapped       2 swapped
nets routed again by the ECO          -              whole block    whole block     6
clock skew at SS                      98.8 ps        70.5 ps        36.7 ps         36.9 ps
insertion delay at SS, latest pin     311.3 ps       281.6 ps       271.2 ps        271.4 ps
worst clock-network slew at SS        not measured   107.3 ps       79.0 ps         80.5 ps
pins over the 320 ps slew limit       22             0              0               0
output ports without a buffer         16             0              0               0
hold at FF, func                      +1.0 ps        +1.0 ps        +10.8 ps        +11.1 ps
hold at FF, shift                     -18.5 ps       +1.0 ps        +10.8 ps        +11.1 ps
setup at SS, func                     +12.7 ps       +15.6 ps       +7.1 ps         +8.9 ps
placed cells                          51,335         51,431         55,499          55,499
DRC draws with 0 judged markers       1              13             9               7
====================================  =============  =============  ==============  ==============

The hold margins cost setup on the input ports. The hold repair at global route puts delay
cells on deposit and cluster inputs, whose minimum input delay is 0 against the mean clock
arrival, and the worst setup path of ``clean-8`` runs from ``dep1_valid`` to
``u_ingest1.queue_q[43]`` at +8.9 ps (+7.1 ps in ``clean-5``, +15.6 ps in ``clean-3``). About 5,200 of the
new cells are hold delay cells and buffers from the 20 ps margin at global route (4,061 in
func and 957 in shift in ``clean-4``) and 221 from the pass after routing.

The ECO stage's whole-block routing ran in ``clean-5`` and ``clean-7``, after the two swaps,
and its routing of the touched nets only in ``clean-8``. Its hold-cell branch (delay cells
ahead of hold misses) has no work in any flow run, because no routed database of the variant
has a hold miss left for it; ``make eco-hold-test`` drives it with raised hold uncertainty
(``eco_hold_test.rst``), where it fails on one endpoint.

