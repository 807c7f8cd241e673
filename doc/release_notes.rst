=========================
Celestite-PUC release 1.1
=========================

Release 1.1 of ``puc``, the pileup density estimator and cluster energy subtractor of one
endcap trigger slice, replaces release 1.0 (commit ``fb9afa0``, run ``clean-8``) as the
flat ASAP7 hard macro for the twelve slices of the trigger backend chip. Its function is
unchanged. It takes the load multiplexers out of the density, reciprocal and area tables and
repairs hold at its causes, so the block is smaller and its setup margin larger. Its
figures come from run ``clean-13``: one ``make signoff`` in a clean checkout of commit
``3cde497``, run to the end. Every project check passed, and sign-off passed 28 checks
and failed one, the planted fault ``scan_chain_break``, which was caught but printed another
message than the one expected. With that message corrected at ``4b4d73c``, ``signoff run
signoff/puc.toml --release`` on the same database (run ``release-13``) gave SIGNOFF PASS.
One ``make signoff`` from a clean checkout of ``4b4d73c`` (run ``clean-14``) then ran to the end in 70 minutes and gave **SIGNOFF PASS** (29 checks passed, six of six planted faults caught) with every project check passing and the same figures as ``clean-13`` in ``runs/signoff.csv``; 1.1 is signed off by that run, and the release run on its database (``release-14``) gave SIGNOFF PASS with 30 checks passed.
Release 1.0 rebuilds from its commit with ``make signoff``.

What changes for the chip
=========================

===============================  =====================================  ====================================================
Item                             1.0                                    1.1
===============================  =====================================  ====================================================
footprint                        173.27 x 116.85 um (20,247 um2)        168.96 x 113.98 um (19,258 um2)
pin names, edges and layers      as in the integration notes            unchanged
pin positions along the edges    from ``puc.lef``                       moved by up to 15 um, from the new ``puc.lef``
supply straps on M9              eight of each at a pitch of 21.6 um    unchanged, ending at the lower core top
port budgets                     specification, section Timing budgets  unchanged
clock insertion at SS            234.5 to 271.4 ps                      210.9 to 275.5 ps
clock insertion at FF            156.1 to 198.5 ps                      140.2 to 190.4 ps
clock insertion in the SS model  190.0 to 259.3 ps                      171.0 to 263.2 ps
hold margin at FF                +11.1 ps                               +7.7 ps
setup margin at SS               +8.9 ps                                +25.0 ps
power at SS, workload            29.41 mW                               29.47 mW
scan chain order                 stitched after placement               stitched after the tree, in ``puc_scan_chains.json``
===============================  =====================================  ====================================================

The views, their names and the way they are written are unchanged.

Contents
========

===========================  ==============================================================
Part                         Content
===========================  ==============================================================
RTL                          ``rtl/``, frozen at ``7942d3a`` and changed at ``7948323`` (one
                             clock gate per table entry), with ``PHI_COLUMNS`` = 12
constraints                  ``constraints/func.sdc`` and ``constraints/shift.sdc``
flow                         ``flow/`` with the ORFS configuration, variant ``closure``
sign-off configuration       ``signoff/puc.toml`` and the locked ``signoff/puc.limits.toml``
verification                 the locked testbench and cases (``tb/``, ``tests/cases``), the
                             model, the unit testbench, the table compare, scan shift, the
                             four-state run, clock and floorplan checks, the timing-model
                             check, the hold-cell count and the DRC coverage count
documents                    specification, interface, integration notes, design review
views (built, not stored)    GDS, netlist, LEF, SPEF, Liberty at SS and FF with their early
                             files, SDC per mode and corner, scan chain description, timing
                             reports, all in ``build/views`` (``make views``)
===========================  ==============================================================

Changes
=======

- Each table entry has a clock gate of its own, enabled by the write and the entry's
  address decode, and its flops take the write data without a load multiplexer. A table
  write clocks one entry. The entry gates are placed at their entries and hung on the tree
  like the SRAM port gates.
- The scan chains are stitched again after the clock tree, leaf by leaf, and each scan
  input has a port buffer.
- Hold is repaired by endpoint class at global route, each class with a margin measured on
  1.0, with the HB delay cells, and with the delay placed behind the port buffers. The pass
  after detailed routing now times on its extracted wires.
- Setup is repaired to a 20 ps margin, and slew to 20% under the limit. The ECO stage takes
  SLVT cells back to LVT where they keep 25 ps of setup slack.

Figures
=======

=================================  ===========================================================  ==================
Figure                             Measured                                                     Target
=================================  ===========================================================  ==================
setup at SS, func                  +25.0 ps (1.0: +8.9 ps)                                      at least +20 ps
hold at FF, func and shift         +7.7 ps; +7.7 ps before the ECO stage                        at least +5 ps
clock insertion delay at SS        210.9 to 275.5 ps                                            at most 350 ps
clock skew at SS                   64.6 ps                                                      at most 80 ps
clock-network slew at SS           73.7 ps                                                      at most 100 ps
port skew                          20.2 ps                                                      at most 44.4 ps
static IR drop                     2.09% (13.1 mV), estimate                                    at most 3%
power at SS, workload              29.47 mW (1.0: 29.41 mW), estimate                           below 1.0
die                                168.96 x 113.98 um (19,258 um2)                              at most 20,250 um2
placed cells                       43,646 (1.0: 55,499)                                         at most 51,000
hold delay cells and buffers       1,094 (1.0: 7,476)                                           at most 3,738
SLVT share                         4.4% of 43,646 cells                                         at most 28%
timing models against flat timing  3.7 ps worst difference                                      at most 5 ps
DRC windows reached                132 of 204 in 7 draws, 0 judged; 72 on clips, x0y0 unjudged  all windows
=================================  ===========================================================  ==================

All figures are from run ``clean-13`` and the pre-ECO timing from ``pre-eco-13`` (sign-off's
slack check on the routed database before the ECO stage), the DRC draws and clips from
``drc-draws-13`` and ``drc-clips-13``. ``runs/release_1_1.rst`` sets every figure against
1.0, with the cells by unit and by hold class.

Known limits
============

- Power: 29.47 mW at SS on the workload in ``clean-13``, against 29.41 mW in 1.0, so the target of a lower figure is missed by 0.06 mW after three attempts (``runs/release_1_1.rst``). The 224 entry gates' clock pins (2.2 fF each) add about 0.49 pF of load that toggles every cycle, which costs about what the entry flops save, because 1.0 already gated the whole density table to its writes; the SLVT entry gates and the 20 ps setup margin add leakage. The LVT entry gates of ``clean-12`` reached 29.28 mW but broke the clock slew limit at TT. The other cells fell from 4.07 to 3.57 mW, the clock network rose from 2.39 to 2.95 mW.
- DRC is judged by sign-off only on the windows that it draws: seven draws on the release layout (the default and seeds 7, 13, 20, 31, 22 and 45) reached 132 of the 204 windows, all with 0 judged markers. On clips of the other 72 windows, ``make drc-full`` fails: it found markers of twelve rules that no draw showed (ACTIVE.A.1A, ACTIVE.AUX.1_edges, ACTIVE.W.2, GATE.ACTIVE.EX.2, LIG.LISD.A.2, LIG.LISD.OV.1, LISD.A.1, LISD.W.1, M1.A.1, M1.W.1, SDT.W.1 and SDT.W.3), all counted in window x0y0 at the die's origin. Read afterwards, every one of them is reported inside a cell that the clip cut at its edge (such as ``DECAPx10_ASAP7_75t_L$1`` or ``HB4xp67_ASAP7_75t_L$1``), in that cell's own coordinates, which fall inside x0y0 only because that window starts at the origin; the clip's top cell holds markers of those rules only on its edge, in the halo. ``scripts/drc_full.py`` takes a sub-cell's coordinates as the die's, which is a fault of the project's check; it is listed here and not mended in this release, so window x0y0 stays unjudged. The project's
  own stand-in, ``make drc-full``, runs the flow's deck on clips of the windows that no draw
  reached (``runs/drc_coverage.rst``); it cannot judge ACTIVE.LUP.1 (a 30 um reach) on a
  clip, and it is not a sign-off result.
- Branch coverage reads 99.47% (187 of 188) against 99.49% (193 of 194) in 1.0, with the
  same one branch uncovered (the ``scan_mode`` side of ``rtl/reset_sync.sv`` line 19); the
  six load-enable branches that 1.1 removed make the difference.
- The 1.0 and 1.1 table units are proved equal with ``scan_en`` low only. With ``scan_en``
  high every 1.1 entry gate is open, so every entry takes the write data at every edge,
  which ``tests/table_compare/run.sh --test-enable`` shows and fails on; in the netlist every
  flop then takes its scan input in both releases.
- The ECO hold test was run on the 1.0 database only (``runs/eco_hold_test.rst``), where it
  fails on one endpoint moved by the ECO's detailed route.
- The global-route hold margins by class rest on one run of 1.0.
- Power and IR drop are estimates on the typical-only SRAM views, and IR drop is static with
  the supply taken as ideal at the block's M9 pins.
- The equivalence and RTL compares hold ``scan_en`` and ``scan_mode`` at 0, and one of 22,612
  RTL compare points (``u_cluster_buffer.write_data_q[63]``) rests on random simulation.
- The scan shift check takes the expected chains from the netlist it simulates. A re-ordered
  chain of the same length passes.
- The four-state reset run sees a register without reset only while it is unknown after
  ``rst_n`` rises.
- The planted faults name present registers and chains.
- The timing-model check compares the ``func`` mode only and leaves out the resets.
- The shift-mode timing reports of OpenSTA reach only the registers outside clock gates;
  sign-off times every register in shift.
