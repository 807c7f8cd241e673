=========================
Celestite-PUC release 1.0
=========================

Release 1.0 is the first hand-off of ``puc``, the pileup density estimator and cluster
energy subtractor of one endcap trigger slice, as a flat ASAP7 hard macro for the twelve
slices of the trigger backend chip. Its figures come from run ``clean-8``: one ``make
signoff`` in a clean checkout of commit ``fb9afa0``, run to the end, which gave SIGNOFF PASS
with every project check passing (``runs/signoff_clean.rst``). ``signoff run
signoff/puc.toml --release`` on the same database is run ``release-8``.

Contents
========

===========================  ==============================================================
Part                         Content
===========================  ==============================================================
RTL                          ``rtl/``, frozen at ``7942d3a`` with ``PHI_COLUMNS`` = 12
constraints                  ``constraints/func.sdc`` and ``constraints/shift.sdc``
flow                         ``flow/`` with the ORFS configuration, variant ``closure``
sign-off configuration       ``signoff/puc.toml`` and the locked ``signoff/puc.limits.toml``
verification                 testbench and model (``tb/``, ``model/``, ``tests/``), unit
                             testbench, scan shift, four-state run, clock and floorplan
                             checks, timing-model check, DRC coverage count
documents                    specification, interface, integration notes, design review
views (built, not stored)    GDS, netlist, LEF, SPEF, Liberty at SS and FF with their early
                             files, SDC per mode and corner, scan chain description, timing
                             reports, all in ``build/views`` (``make views``)
===========================  ==============================================================

Figures
=======

=================================  =============================================  =============
Figure                             Measured                                       Target
=================================  =============================================  =============
setup at SS, func                  +8.9 ps                                        >= 0
hold at FF, func and shift         +11.1 ps                                       >= 0
clock insertion delay at SS        234.5 to 271.4 ps                              <= 350 ps
clock skew at SS                   36.9 ps                                        <= 80 ps
clock-network slew at SS           80.5 ps                                        <= 100 ps
port skew                          19.7 ps                                        <= 44.4 ps
static IR drop                     1.93% (12.2 mV), estimate                      <= 3%
power at SS, workload              29.4 mW, 22.9 mW of it in the SRAMs, estimate  reported
die                                173.27 x 116.85 um (20,247 um2)                <= 20,250 um2
placed cells                       55,499 (44,485 logic), 8.3% SLVT               SLVT <= 28%
timing models against flat timing  4.5 ps worst difference                        <= 5 ps
DRC windows reached                145 of 216 in 7 draws, 0 judged; 71 on clips   all windows
=================================  =============================================  =============

All figures are from run ``clean-8`` (``runs/signoff_clean.rst``), the DRC draws and clips
from ``drc-draws-8`` and ``drc-clips-8`` (``runs/drc_coverage.rst``).

Changes since the first full pass
=================================

- Each repair of the routed database now lies in the stage that causes it, written by query.
  The ECO stage finds violating endpoints in the timing of the routed database and in
  ``clean-8`` found one violating endpoint (setup -0.6 ps at SS on an input path), mended by two threshold swaps with six nets routed again, and no hold miss (``runs/closure.rst``). It routes again only the nets of the
  cells that it adds or swaps, and sizes each hold cell to its miss with the setup slack
  timed (``runs/eco_hold_test.rst``).
- The clock tree meets a wire bound derived from a 100 ps clock slew target, the SRAM gates
  hang one level higher and the builder's delay chain is trimmed after the edits.
- Hold is repaired in both modes, with 20 ps of margin at global route and 7 ps on
  extracted wires after routing.
- Every output port has a buffer of its own next to its pin, the scan outputs included.
- The path group ``forwarding_read`` reports the bank read half of the forwarding loop.
- The locked limits carry the die-area goal of 20,250 um2.
- Hand-off views, stand-alone SDC, the scan chain description and the timing-model check
  are new. The check fails on a view with the port driving cells counted in and on one
  written with both corners loaded (``make bad-views``).
- ``make drc-full`` runs the flow's DRC deck on clips of the windows that sign-off's draws
  do not reach, and ``make eco-hold-test`` drives the ECO stage's hold branch.

Known limits
============

- DRC is judged by sign-off only on the windows that it draws: seven draws on the release layout (the default and seeds 7, 13, 20, 31, 22 and 45) reached 145 of the 216 windows, all with 0 judged markers. The project's
  own stand-in, ``make drc-full``, runs the flow's deck on clips of the windows that no draw
  reached and found on the other 71 windows no marker of a rule beyond those that the draws showed and passed (``runs/drc_coverage.rst``). Its judgement rests on what the
  draws showed and passed; it cannot judge ACTIVE.LUP.1 (a 30 um reach) on a clip, and it is
  not a sign-off result.
- The ECO hold test fails on one endpoint: the ECO's detailed route moved the hold slack of
  an untouched SRAM read address pin from +0.5 to -0.1 ps under the test's raised hold
  uncertainty. Seven SRAM write data pins with under about 40 ps of setup slack cannot take
  a delay cell; the stage leaves them with their reason. Its hold margin of 11 ps was set
  from an earlier run of the same test (``runs/eco_hold_test.rst``).
- Power and IR drop are estimates on the typical-only SRAM views, and IR drop is static with
  the supply taken as ideal at the block's M9 pins.
- The equivalence and RTL compares hold ``scan_en`` and ``scan_mode`` at 0, and one of 22,612
  RTL compare points (``u_cluster_buffer.write_data_q[63]``) rests on random simulation.
- Setup at SS is +8.9 ps on the input ports, because hold repair delays their paths (the
  trade is recorded in ``runs/closure.rst``).
- The scan shift check takes the expected chains from the netlist it simulates. A re-ordered
  chain of the same length passes.
- The four-state reset run sees a register without reset only while it is unknown after
  ``rst_n`` rises.
- The planted faults name present registers and chains.
- The timing-model check compares the ``func`` mode only and leaves out the resets.
- The shift-mode timing reports of OpenSTA reach only the registers outside clock gates;
  sign-off times every register in shift.
