=========================================
The M3.W.1 marker of the seed-45 draw
=========================================

Run ``drc-trace-15`` traced the one M3.W.1 marker in the deck reports of the release 1.2
draws (``clean-15`` layout, ``7_eco.gds`` digest ``45cb08995fe6``). The marker lies on a
router patch of net ``net5783`` that is narrow only when the window leaves out the via pad and
wire that it abuts. In the full GDS the M3 there is 18 nm wide and passes M3.W.1, so the
marker is an artefact of the window and not a fault of the layout.

Where the marker lies
=====================

Every window report (``drc/window*.lyrdb``) of the default draw, the release draw and the
seeded draws 7, 13, 20, 22, 31 and 45 was read, 41 windows each. Exactly one M3.W.1 item
was found, in window 37 of the seed-45 draw::

    build/signoff/drc-seed45/drc/window37.lyrdb (clean-15) M3.W.1
      ['edge-pair: (30.69,57.568;30.672,57.568)|(30.672,57.577;30.69,57.577)']

The same report holds an M3.A.1 marker on the same box. The window layout is one flat cell
``puc`` whose die shape on 235/0 is (0,0;168.901,113.939), the DEF's ``DIEAREA``, and its
shapes sit at the same coordinates as in ``7_eco.gds``, so window coordinates are die
coordinates. The marker box is x = 30.672 to 30.690 um, y = 57.568 to 57.577 um.

``scripts/drc_coverage.py`` places window 37 on grid cell x3y5 (x = 29.806 to 39.741 um,
y = 47.475 to 56.970 um). The window keeps whole shapes that touch the cell grown by about
0.6 um (no shape in it starts above y = 57.569 um). The marker lies 0.60 um north of the
cell, at that edge. Window 36 of the same draw is cell x3y6, which holds the same spot
0.60 um inside its own cell, and its report has no marker there.

The shape
=========

The M3 (30/0) shapes at the marker, read from ``7_eco.gds`` and from the window with the
klayout module, and the wires of ``7_eco.def`` and ``7_eco.odb``:

=====================================  ===========================  =============================
M3 at x = 30.672 to 30.690 um          y (um)                       source
=====================================  ===========================  =============================
router patch                           57.568 to 57.577             ``NEW M3 ( 30681 57591 ) RECT ( -9 -23 9 -14 )``
M3 pad of ``VIA23``                    57.577 to 57.605             ``NEW M2 ( 30681 57591 ) VIA23``
wire                                   57.582 to 58.140             ``NEW M3 ( 30681 57591 ) ( * 58131 )``
=====================================  ===========================  =============================

All three belong to ``net5783``, a 59-pin net driven by ``place5784``
(``BUFx5_ASAP7_75t_L``, pin Y). The patch abuts the via pad, and merged they make one M3
polygon 18 nm wide and 572 nm long. Window 37 holds only the patch, because the pad and the
wire start at y = 57.577 um and 57.582 um, beyond the window's edge. Alone the patch is
18 nm by 9 nm, which the deck reports as a 9 nm width (M3.W.1, 18 nm) and an area of
162 nm\ :sup:`2` (M3.A.1).

A KLayout width check at 18 nm on the merged M3 near the marker:

================================  ======================  ==============  =================
Layout read                       M3 at the marker        narrowest (nm)  M3.W.1 pairs
================================  ======================  ==============  =================
window 37 (x3y5), seed 45         patch only              9               1
window 36 (x3y6), seed 45         patch, pad and wire     18              0
``7_eco.gds``                     patch, pad and wire     18              0
================================  ======================  ==============  =================

The deck on clips of the full GDS
=================================

The kit's deck (``asap7.lydrc``, as ``scripts/drc_full.sh`` runs it, held to cores 0 to 3)
ran on two flat clips of ``7_eco.gds`` cut with ``Layout.clip``, in 9 s and 6 s. The deck
copy in the draw folder differs from the kit's only in leaving out ``tiles``,
``tile_borders``, ``deep``, ``threads`` and ``verbose`` and in printing ``DECK FINISHED``.

The 6 um square clip centred on the marker (x = 27.681 to 33.681 um, y = 54.5725 to
60.5725 um) has no M3 marker at the patch. Its one M3.W.1 lies on the clip's own north
edge, where only 1.5 nm of a wire reaches into the clip::

    M3.W.1  edge-pair: (29.178,60.571;29.16,60.571)|(29.16,60.5725;29.178,60.5725)

Of its 907 markers, the 125 that lie 0.5 um or more inside the clip are all of rules that
the draws list as those that stock blocks break (LIG.S.4-5, M1.S.2, M4.S.5, V1.S.4 and the
V2 to V7 AUX.2 rules). A second clip with its north edge at y = 57.580 um cuts the merged
polygon 12 nm above the patch's bottom, and the deck then reports M3.W.1 there, on the clip
edge::

    M3.W.1  edge-pair: (30.69,57.568;30.672,57.568)|(30.672,57.58;30.69,57.58)

What follows for the clip check
===============================

A clip edge does make false M3.W.1 markers, as both clips show, wherever it leaves less than
18 nm of a wire inside. Such a marker lies within 18 nm of the clip edge. ``drc_windows.py``
grows each window by a 1.5 um halo (kept at the die's own edge, where nothing is cut), and
``drc_full.py`` counts only markers whose centre lies in the window itself, so a marker made
by the clip edge lies at least 1.48 um outside the counted area and is dropped. Only rules
that reach further than the halo can be made by the clip inside a window, which is why
ACTIVE.LUP.1 is reported as not judged.

The seed-45 marker comes from the draw's own window, not from a clip, and it is an artefact.
The check's earlier basis, which took every rule in a passing draw's window reports as
passed, would have passed M3.W.1 everywhere on the strength of this marker. The strict basis
of commit ``b3f4fca`` does not use the window reports, and ``drc-self-test-15b`` shows it
failing on a planted M3.W.1, so no change follows from this trace.

Not checked
===========

- Why sign-off's ``violations.txt`` leaves the marker out was not examined. That list holds
  only markers of the 15 rules that stock blocks break, and for those rules it holds fewer
  markers than the window reports (GATE.S.1 11 of 53 in the seed-45 draw), but sign-off's
  own selection was not read or tested.
- The other rules that appear in the seed-45 window reports and not in ``violations.txt``
  (M2.A.1, M4.S.2, M4.W.5, GCUT.AUX.1, V1.M2.EN.2) were not traced.
- Why the router placed the 9 nm patch below the via pad was not looked into.
- Only the two clips above were run. No clip of the whole x3y5 window was run with the deck.
