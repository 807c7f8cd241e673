============================
DRC draws and their coverage
============================

Sign-off's drc check runs the kit's KLayout deck on 44 of the die's 216 windows in a run,
and ``--seed N`` draws other windows. ``scripts/drc_coverage.py`` (run with ``$PYTHON_EXE``)
reads the window layouts that each run leaves in its ``drc`` folder, names the grid cell
that each one covers, and counts the cells that a set of runs reaches together.

Counting
========

The grid is taken from the die shape (layer 235/0) in the window layouts, 173.271 um by
116.853 um. Windows of nominally 10 um split it into 18 columns and 12 rows, so each cell is
9.626 um by 9.738 um, and the script checks the 216 against the run's own note. Cells are
named xCyR, with x0y0 at the southwest corner. A window layout holds the whole die shape and
whole cells and wires that touch the window, so its bounding box is always the full die.
Its routing vias (V1 to V8) lie within about 0.6 um of the cell, and their bounding box is
matched to the one cell that holds it with 1.0 um to spare. Neighbouring windows overlap by
about 1.2 um. The script fails on a missing folder, a folder without windows, an unreadable
window layout, a window that fits no cell or several, an unparsed marker line, or a marker
count that disagrees with the run's report. It was seen to fail on each of these, and with
``--require-all`` on a set of draws that misses a cell.

How a draw depends on the seed
==============================

These draws were made on the ``clean-3`` layout and on an earlier ECO database of the same
die, most of them stopped once their window layouts were written, so they count windows but
judge nothing.

- The same seed gives the same windows on the same layout. The default draw equals
  ``--seed 0``.
- On the other layout, seed 2 and the default drew the same windows in another order.
- The draw is weighted by the logic in each window: over 161 draws, how often a window was
  drawn followed its logic cell area (correlation 0.92). The 30 windows without logic
  cells, under the SRAMs or outside the rows, were drawn about 0.0075 times a draw each.

=========================================  ================
Draws on the ``clean-3`` layout            Windows reached
=========================================  ================
default and seeds 2 to 11 (full runs)      152
default and seeds 1 to 60 (windows only)   189
default and seeds 1 to 160 (windows only)  203
=========================================  ================

After 161 draws, 13 windows had not been drawn: x2y2, x0y3, x1y3, x17y3, x1y4, x4y4, x4y5,
x4y6, x0y7, x17y7, x0y8, x17y8 and x17y11, under the cluster SRAMs and along the west and
east edge columns. A model of the weights gives each of them 0.002 to 0.006 a draw, so
reaching them would take some 400 to 1,000 further draws, which were not run. The default
draw and 29 seeds reach the other 203 windows (7, 13, 20, 22, 31, 40, 43, 45, 54, 55, 59,
62, 66, 73, 96, 98, 101, 105, 106, 109, 113, 126, 128, 133, 143, 144, 145, 151 and 158).

Draws on the final layout
=========================

Run ``drc-draws-3``: the default draw of ``clean-5``'s own sign-off run and eight seeded
draws on the same database (``signoff run signoff/puc.toml --only drc --seed N --out
build/signoff/drc-seedN -j 3``, three or two side by side), for the seeds that added the
most windows on the earlier layout, in that order. Every draw passed with 0 judged
markers. The same seeds drew other windows here than on the earlier layout, since the
weights follow the logic, so the covering set found there does not carry over. Counted
with ``$PYTHON_EXE scripts/drc_coverage.py --gds .../7_eco.gds build/signoff/puc
build/signoff/drc-seed{7,13,20,31,22,45,40,55}``::

    build/signoff/puc  seed -  layout 7bf912d09df2  windows 44  new 44
      markers 19189  judged 0  stock 19189  failed rules none
    build/signoff/drc-seed7  seed 7  layout 7bf912d09df2  windows 44  new 35
      markers 18703  judged 0  stock 18703  failed rules none
    build/signoff/drc-seed13  seed 13  layout 7bf912d09df2  windows 44  new 19
      markers 19178  judged 0  stock 19178  failed rules none
    build/signoff/drc-seed20  seed 20  layout 7bf912d09df2  windows 44  new 15
      markers 18747  judged 0  stock 18747  failed rules none
    build/signoff/drc-seed31  seed 31  layout 7bf912d09df2  windows 44  new 15
      markers 18538  judged 0  stock 18538  failed rules none
    build/signoff/drc-seed22  seed 22  layout 7bf912d09df2  windows 44  new 6
      markers 19509  judged 0  stock 19509  failed rules none
    build/signoff/drc-seed45  seed 45  layout 7bf912d09df2  windows 44  new 12
      markers 19008  judged 0  stock 19008  failed rules none
    build/signoff/drc-seed40  seed 40  layout 7bf912d09df2  windows 44  new 9
      markers 18206  judged 0  stock 18206  failed rules none
    build/signoff/drc-seed55  seed 55  layout 7bf912d09df2  windows 44  new 8
      markers 17490  judged 0  stock 17490  failed rules none
    grid 18 x 12 cells of 9.626 x 9.738 um over a die of 173.271 x 116.853 um
    coverage 163 of 216 windows in 9 draws
    never reached (53): x16y0 x17y0 x0y2 x2y2 x0y3 x1y3 x2y3 x4y3 x17y3 x1y4 x4y4 x1y5 x4y5 x15y5 x0y6 x1y6 x4y6 x6y6 x12y6 x17y6 x0y7 x3y7 x4y7 x5y7 x16y7 x17y7 x0y8 x3y8 x4y8 x5y8 x14y8 x17y8 x0y9 x5y9 x7y9 x8y9 x12y9 x14y9 x17y9 x0y10 x5y10 x9y10 x12y10 x14y10 x17y10 x0y11 x1y11 x5y11 x8y11 x9y11 x12y11 x16y11 x17y11

The nine draws reached 163 of the 216 windows. The 53 windows that they missed lie mostly
over the SRAMs (the bank pairs in the north rows and the cluster pair in the west) and along
the west and east edge columns, where there is little logic. Further draws were not run for want of time, so
DRC over the whole die has not been shown by sign-off's deck. The detailed router's own
rule check reported 0 violations over the whole die in the route stage and in the ECO
stage.

The deck on clips of the windows that no draw reached
=====================================================

Run ``drc-clips-5``, on the ``clean-5`` layout (``7_eco.gds``; ``clean-7`` rebuilt the same
``7_eco.odb`` byte for byte). The flow's deck over the whole die in one KLayout session was
tried first: it ran 48 minutes on one operation (line 186 of the deck, the
``not_interacting`` of GATE.ACTIVE.S.4), grew to 19 GB and was stopped. ``make drc-full``
(``scripts/drc_full.sh``) instead clips the final GDS, one clip for each window that none of
the given draws reached, grown by a halo of 1.5 um (``scripts/drc_windows.py``), runs the
flow's deck on each clip (``asap7.lydrc``, one thread each, five at a time), and reads the
reports with ``scripts/drc_full.py``. Only markers whose centre lies in the window itself
count; markers that the clip edge makes lie in the halo. A rule passes when the draws on the
same GDS show it too, either among the markers that sign-off lists as those of rules that
stock blocks break, or in the deck's reports of the windows that they drew and passed
without listing them. The check fails on any other rule, on a clip without a finished
report, on a report that cannot be read, and when a window that no draw reached has no
clip. It was seen to fail on a clip report with an added M6.W.3 marker, on a clip log
without the deck's last line, and on draw folders that left windows without a clip.

On the 53 windows that the nine draws of ``drc-draws-3`` did not reach (276 s)::

    drc_full: the deck ran 258 rules on 53 clips with a halo of 1.5 um, 53 of them windows that no draw reached
    drc_full: 9 draws reached 163 of 216 windows, listed 14 rules as unjudged and passed 11 more in their window reports
      rule                    markers  windows  draws
      ACTIVE.LUP.1                  8        4  NOT JUDGED on clips: a device's distance to its substrate tap, up to 30 um (sized(30.um) in the deck), longer than the halo; the taps are checked by sign-off's lvs wells item
      GATE.S.1                     55        3  in the draws' window reports (832 markers), which passed
      M1.S.2                        9        4  listed by the draws as a rule that stock blocks break
      M1.S.6                       21        6  listed by the draws as a rule that stock blocks break
      M4.S.5                       58       15  listed by the draws as a rule that stock blocks break
      M5.S.5                       12        3  listed by the draws as a rule that stock blocks break
      V1.S.4                       82       16  listed by the draws as a rule that stock blocks break
    drc_full: 245 markers in the clipped windows
    drc_full: not judged on clips: ACTIVE.LUP.1
    drc_full: PASS, every other marker in the clipped windows is of a rule that the draws showed and passed

The GATE.S.1 markers in the clips (x0y7, x3y7, x9y11) lie on a one-site filler
(``FILLERxp5``) between two ``BUFx2`` cells, the same arrangement as at the GATE.S.1
markers in the draws' own window reports (for example ``hold14861`` beside
``FILLER_138_2236`` in the default draw's first window), which sign-off passed without
listing. The ACTIVE.LUP.1 markers span whole clips: the rule looks 30 um around each
device, and a clip holds only 1.5 um beyond its window. This check is the project's own
stand-in for the windows that sign-off's draws do not reach; it judges with sign-off's
own outcome on the drawn windows and is not a sign-off result.

Draws on the release layout (clean-8)
=====================================

Run ``drc-draws-8``: the default draw of ``clean-8``'s own sign-off run and six seeded draws
on the same database (``signoff run signoff/puc.toml --only drc --seed N --out
build/signoff/drc-seedN -j 2``, two and then four side by side), seeds 7, 13, 20, 31, 22
and 45. The ECO stage of ``clean-8`` changed the wires of six nets against ``clean-5``, and
each seed drew the same windows as on the ``clean-5`` layout. Every draw passed with 0
judged markers. Counted with ``$PYTHON_EXE scripts/drc_coverage.py --gds .../7_eco.gds
build/signoff/puc build/signoff/drc-seed{7,13,20,31,22,45}``::

    build/signoff/puc  seed -  layout c797492c7c7d  windows 44  new 44
      markers 19093  judged 0  stock 19093  failed rules none
    build/signoff/drc-seed7  seed 7  layout c797492c7c7d  windows 44  new 35
      markers 18708  judged 0  stock 18708  failed rules none
    build/signoff/drc-seed13  seed 13  layout c797492c7c7d  windows 44  new 19
      markers 19139  judged 0  stock 19139  failed rules none
    build/signoff/drc-seed20  seed 20  layout c797492c7c7d  windows 44  new 15
      markers 18781  judged 0  stock 18781  failed rules none
    build/signoff/drc-seed31  seed 31  layout c797492c7c7d  windows 44  new 15
      markers 18500  judged 0  stock 18500  failed rules none
    build/signoff/drc-seed22  seed 22  layout c797492c7c7d  windows 44  new 6
      markers 19456  judged 0  stock 19456  failed rules none
    build/signoff/drc-seed45  seed 45  layout c797492c7c7d  windows 44  new 11
      markers 18905  judged 0  stock 18905  failed rules none
    grid 18 x 12 cells of 9.626 x 9.738 um over a die of 173.271 x 116.853 um
    coverage 145 of 216 windows in 7 draws
    never reached (71): x4y0 x8y0 x16y0 x17y0 x8y1 x0y2 x2y2 x0y3 x1y3 x2y3 x4y3 x9y3 x17y3 x0y4 x1y4 x3y4 x4y4 x16y4 x1y5 x4y5 x15y5 x0y6 x1y6 x4y6 x6y6 x10y6 x12y6 x17y6 x0y7 x1y7 x3y7 x4y7 x5y7 x16y7 x17y7 x0y8 x3y8 x4y8 x5y8 x9y8 x14y8 x17y8 x0y9 x3y9 x4y9 x5y9 x7y9 x8y9 x12y9 x14y9 x17y9 x0y10 x2y10 x3y10 x5y10 x9y10 x10y10 x12y10 x14y10 x17y10 x0y11 x1y11 x4y11 x5y11 x8y11 x9y11 x12y11 x14y11 x15y11 x16y11 x17y11

The release run ``release-8`` drew the default windows again and passed. Seeds 40 and 55 of
``drc-draws-3`` were not run on this layout; the clips below cover every window that the
seven draws left.

Run ``drc-clips-8``: ``make drc-full``'s script on the ``clean-8`` layout, for the 71 windows
that ``drc-draws-8`` did not reach, twelve clips at a time (216 s). Its first run on this
layout stopped: the deck takes a relative report path from the folder of its input clip, so
every clip's deck failed to write its report, and ``drc_full.py`` failed on the first
missing report. ``scripts/drc_full.sh`` now makes its folder absolute. The second run::

    drc_full: the deck ran 258 rules on 71 clips with a halo of 1.5 um, 71 of them windows that no draw reached
    drc_full: 7 draws reached 145 of 216 windows, listed 14 rules as unjudged and passed 11 more in their window reports
      rule                    markers  windows  draws
      ACTIVE.LUP.1                 14        7  NOT JUDGED on clips: a device's distance to its substrate tap, up to 30 um (sized(30.um) in the deck), longer than the halo; the taps are checked by sign-off's lvs wells item
      GATE.S.1                     55        3  in the draws' window reports (670 markers), which passed
      M1.S.2                       19        8  listed by the draws as a rule that stock blocks break
      M1.S.6                       27        9  listed by the draws as a rule that stock blocks break
      M4.S.3                        1        1  listed by the draws as a rule that stock blocks break
      M4.S.4                        1        1  listed by the draws as a rule that stock blocks break
      M4.S.5                      150       26  listed by the draws as a rule that stock blocks break
      M5.S.5                       28        9  listed by the draws as a rule that stock blocks break
      V1.S.4                      187       30  listed by the draws as a rule that stock blocks break
    drc_full: 482 markers in the clipped windows
    drc_full: not judged on clips: ACTIVE.LUP.1
    drc_full: PASS, every other marker in the clipped windows is of a rule that the draws showed and passed

Together, the seven draws and the 71 clips put the flow's deck over every window of the
release layout. On the drawn windows sign-off judged 0 markers; on the clipped windows the
project's own check found only rules that the draws showed and passed, with ACTIVE.LUP.1
not judged there. The 55 GATE.S.1 markers lie at the same three places as on the ``clean-5``
layout (a one-site filler between two ``BUFx2`` cells). Whether sign-off would judge a
GATE.S.1 marker at those three places, were a draw to reach them, is not known; the
draws passed 670 GATE.S.1 markers in their own window reports.


Draws and clips on the release 1.1 layout (clean-13)
====================================================

Run ``drc-draws-13``: the default draw of ``clean-13``'s own sign-off run and six seeded
draws on the same database, with the seeds of ``drc-draws-8`` (``signoff run
signoff/puc.toml --only drc --seed N --out build/signoff/drc-seedN -j 3``, three side by
side). The 1.1 die is smaller, so its grid has 17 columns and 12 rows (204 windows), and
each draw takes 41 windows. Every draw passed with 0 judged markers::

    build/signoff/puc  seed -  layout eb100ab0e11e  windows 41  new 41
      markers 18637  judged 0  stock 18637  failed rules none
    build/signoff/drc-seed7  seed 7  layout eb100ab0e11e  windows 41  new 30
      markers 18594  judged 0  stock 18594  failed rules none
    build/signoff/drc-seed13  seed 13  layout eb100ab0e11e  windows 41  new 16
      markers 19326  judged 0  stock 19326  failed rules none
    build/signoff/drc-seed20  seed 20  layout eb100ab0e11e  windows 41  new 12
      markers 18872  judged 0  stock 18872  failed rules none
    grid 17 x 12 cells of 9.939 x 9.498 um over a die of 168.961 x 113.979 um
    coverage 132 of 204 windows in 7 draws

On the 72 windows that the seven draws did not reach (``drc-clips-13``, ``make drc-full``)::

    drc_full: the deck ran 258 rules on 72 clips with a halo of 1.5 um, 72 of them windows that no draw reached
    drc_full: 7 draws reached 132 of 204 windows, listed 15 rules as unjudged and passed 10 more in their window reports
      rule                    markers  windows  draws
      ACTIVE.A.1A                   1        1  NOT SEEN: a draw would judge it
      ACTIVE.AUX.1_edges            8        1  NOT SEEN: a draw would judge it
      ACTIVE.LUP.1                 12        6  NOT JUDGED on clips: a device's distance to its substrate tap, up to 30 um (sized(30.um) in the deck), longer than the halo; the taps are checked by sign-off's lvs wells item
      ACTIVE.W.2                    3        1  NOT SEEN: a draw would judge it
      GATE.ACTIVE.EX.2              5        1  NOT SEEN: a draw would judge it
      LIG.LISD.A.2                  2        1  NOT SEEN: a draw would judge it
      LIG.LISD.OV.1                 4        1  NOT SEEN: a draw would judge it
      LISD.A.1                      4        1  NOT SEEN: a draw would judge it
      LISD.W.1                      4        1  NOT SEEN: a draw would judge it
      M1.A.1                        2        1  NOT SEEN: a draw would judge it
      M1.S.2                       21       14  listed by the draws as a rule that stock blocks break
      M1.S.6                       30       13  listed by the draws as a rule that stock blocks break
      M1.W.1                        2        1  NOT SEEN: a draw would judge it
      M4.S.3                        3        3  listed by the draws as a rule that stock blocks break
      M4.S.4                        3        3  listed by the draws as a rule that stock blocks break
      M4.S.5                      114       23  listed by the draws as a rule that stock blocks break
      M5.S.5                       12        6  listed by the draws as a rule that stock blocks break
      SDT.W.1                       7        1  NOT SEEN: a draw would judge it
      SDT.W.3                      23        1  NOT SEEN: a draw would judge it
      V1.S.4                      161       33  listed by the draws as a rule that stock blocks break
      V2.M3.AUX.2                   1        1  listed by the draws as a rule that stock blocks break
      V4.M5.AUX.2                   1        1  listed by the draws as a rule that stock blocks break
      V5.M6.AUX.2                   1        1  listed by the draws as a rule that stock blocks break
      V6.M7.AUX.2                   8        1  listed by the draws as a rule that stock blocks break
      V7.M8.AUX.2                  44        1  listed by the draws as a rule that stock blocks break
    drc_full: 476 markers in the clipped windows
    drc_full: FAIL, markers of ACTIVE.A.1A, ACTIVE.AUX.1_edges, ACTIVE.W.2, GATE.ACTIVE.EX.2, LIG.LISD.A.2, LIG.LISD.OV.1, LISD.A.1, LISD.W.1, M1.A.1, M1.W.1, SDT.W.1, SDT.W.3 beyond the rules that the draws showed and passed

The check fails. Every marker of a rule that no draw showed is counted in window x0y0, at
the die's origin. Read from the clip's report, each of them lies inside a cell that the clip
cut at its edge (``DECAPx10_ASAP7_75t_L$1`` to ``$4``, ``HB4xp67_ASAP7_75t_L$1``), in that
cell's own coordinates, which fall inside x0y0 only because that window starts at the
origin; in every other clip the same kind of marker falls outside the window. The clip's top
cell holds markers of those rules only at x = 11.44 um, the clip edge in the halo.
``scripts/drc_full.py`` takes the coordinates of a marker in a sub-cell as the die's, which is
a fault of this check. It is not mended in this release, so window x0y0 stays unjudged and
DRC over the whole die stays open for 1.1.

The clip check mended (drc-clips-13b)
=====================================

The deck runs in deep mode, and a marker that lies wholly inside a sub-cell is reported in
that cell, in the cell's own coordinates. ``drc_full.py`` read every marker as if it were
in die coordinates. In the reports of ``drc-clips-13``, 41,274 of the 75,353 markers were of
this kind, inside standard cells, the via cells of the grid and the router, and the cells
that the clip cut at its edge. In every window but x0y0 they fell outside the window and
were dropped without notice, and in x0y0 the markers of the cut cells fell inside it. The
runs ``drc-clips-5`` and ``drc-clips-8`` had the same fault, so they judged only the markers
of the clips' top cells. Those layouts were not run again.

``drc_windows.py`` now flattens each clip before it is written, so the deck sees one cell and
reports every marker in die coordinates. Moving the markers through the cell references
in the report was rejected, because the report keeps only one example reference of a cell
(in the x6y6 clip of ``drc-clips-13``, a grid via cell placed three times carries one
reference). ``drc_full.py`` fails on a marker in any cell other than the clip's top cell
or outside its clip, and now lists the markers of each window and the place of every
marker of a failing rule. The rules and their judgement are unchanged. ``drc_full.sh``
runs eight decks at a time, held to cores 0 to 7 by ``taskset`` (``DRC_FULL_JOBS``,
``DRC_FULL_CPUS``). The deck sets ``threads(8)`` itself, but on the x0y0 clip it used
101% of one core in deep mode.

Two windows that sign-off drew (x6y2 and x10y8, windows 0 and 1 of the default draw) were
put through the same clip and deck steps and compared with sign-off's own reports of them.
Their 474 and 438 markers matched by rule and position, and the clip added only two
ACTIVE.LUP.1 markers in x6y2.

Self-test
---------

``make drc-full-self-test`` (``drc_full.sh --self-test``) clips the window nearest the die
centre that no draw reached, gives one standard cell in it a copy of its own with an M3
shape 12 nm wide and 216 nm long, clear of other M3 by 0.1 um, and runs the deck and the
check on that clip. It passes only if the check fails with an M3.W.1 marker on the planted
shape in that window. The shape sits in a sub-cell, so a marker left in cell coordinates
would miss it. Run ``drc-self-test-13`` on the 1.1 inputs below (71 s)::

    drc_windows: planted M3.W.1 on 30/0 at [64.378, 58.077, 64.39, 58.293] um in x6y6, inside DECAPx10_ASAP7_75t_L$1 (a copy of DECAPx10_ASAP7_75t_L at m0 *1 63.774,58.32)
      M3.W.1                        1        1  NOT SEEN: a draw would judge it
      x6y6    M3.W.1 at (64.3840, 58.1850)
    drc_full: FAIL, markers of M3.W.1 beyond the rules that the draws showed and passed
    drc_full: self-test PASS, the check failed on the M3.W.1 planted at [64.378, 58.077, 64.39, 58.293] um in x6y6, with 1 marker of it centred at (64.3840, 58.1850)

The full run below has no M3.W.1 marker in x6y6. The self-test was seen to fail three ways
on altered copies of the scripts: without the flattening, the check stopped on a GATE.AUX.3
marker in the sub-cell ``DECAPx10_ASAP7_75t_L$19``; without the flattening and without the
sub-cell test, the check passed x6y6 with 14 markers and the self-test failed for want of
the planted marker; with a legal 24 nm shape, the check passed and the self-test failed.

Release 1.1 (drc-clips-13b)
---------------------------

``make drc-full`` on the ``clean-13`` layout (``7_eco.gds``, digest ``eb100ab0e11e``) and the
seven draws of ``drc-draws-13`` (the default and seeds 7, 13, 20, 22, 31 and 45), linked
read-only into ``build/flow/results/asap7/puc/closure`` and ``build/signoff``. It took
4 min 53 s, of which the deck took 257 s on the 72 clips. The check passes::

    drc_full: the deck ran 258 rules on 72 flat clips with a halo of 1.5 um, 72 windows that no draw reached
    drc_full: 7 draws reached 132 of 204 windows, listed 15 rules as unjudged and passed 10 more in their window reports
      x0y0      527  V2.M3.AUX.2 56, V4.M5.AUX.2 112, V5.M6.AUX.2 16, V6.M7.AUX.2 112, V7.M8.AUX.2 231
      x4y0      531  ACTIVE.LUP.1 2, LIG.S.4-5 60, M1.S.2 59, M1.S.6 1, M4.S.5 8, V0.S.1 5, V1.S.4 8, V2.M3.AUX.2 56, V4.M5.AUX.2 112, V5.M6.AUX.2 17, V6.M7.AUX.2 56, V7.M8.AUX.2 147
      x1y3      174  V4.M5.AUX.2 150, V5.M6.AUX.2 24
    drc_full: 22514 markers in the clipped windows
    drc_full: not judged on clips: ACTIVE.LUP.1
    drc_full: PASS, every other marker in the clipped windows is of a rule that the draws showed and passed

=====================================  =====================  =====================
Clips of the 72 windows                ``drc-clips-13``       ``drc-clips-13b``
=====================================  =====================  =====================
clips                                  hierarchical           flat
markers in sub-cells                   41,274 of 75,353       none
markers counted in the windows         476                    22,514
rules that no draw showed              12, all in x0y0        none
result                                 FAIL                   PASS
=====================================  =====================  =====================

Every marker counted in a window lies at least 1.5 um from a clip edge, or on the die's own
edge, so only a rule that reaches further than the halo can be made by the clip. Each was
placed on the layout by the cells under its centre.

=============================================  =======  =======  ==============================================  ===============================
Rules                                          Markers  Windows  Where they lie                                  Verdict
=============================================  =======  =======  ==============================================  ===============================
V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2,         20,495   72       via arrays of the power grid (rail stacks and   real, of rules listed as stock
V6.M7.AUX.2, V7.M8.AUX.2                                         the M5 to M8 strap arrays), some router vias
LIG.S.4-5, M1.S.2, M1.S.6, V0.S.1, V1.S.4      1,875    43       inside kit cells, mostly ``SDFHx1``, also       real, of rules listed as stock
                                                                 ``OAI21x1``, ``AOI21x1`` and ``ICGx4``
M4.S.3, M4.S.4, M4.S.5, M5.S.5                 132      25       routed M4 and M5 wires and their vias           real, of rules listed as stock
ACTIVE.LUP.1                                   12       6        each spans its whole clip, which holds no tap   clip artifact, not judged
=============================================  =======  =======  ==============================================  ===============================

The ACTIVE.LUP.1 markers lie in x4y0, x8y0, x8y1, x13y3, x11y4 and x6y6. None of those
clips holds a ``TAPCELL_ASAP7_75t_L``, while every row with standard cells has tap cells,
and no point of those clips is farther than 24.1 um along its row from the centre of a tap
cell in the same row, within the rule's 30 um. That figure comes from a short reading of the
GDS, not from the deck. A run of the rule alone on flat clips with a 31.5 um halo was tried,
but its sessions grew to 8 to 18 GB each, and it was stopped without a result.

The twelve rules that ``drc-clips-13`` placed in x0y0 still appear in the flat x0y0 clip,
but only on its north and east edges (y near 11.0 um and x near 11.44 um), in the halo. The
flow's deck has now been run on every window of the 1.1 layout, with no marker of a rule
beyond those that the draws showed and passed. ACTIVE.LUP.1 stays unjudged on clips, and
this check remains the project's own stand-in for the windows that sign-off does not draw.

Release 1.2 (drc-draws-15, drc-clips-15, drc-self-test-15)
==========================================================

Run ``drc-draws-15``: the default draw of ``clean-15``'s own sign-off run and six seeded draws
on the same database (``signoff run signoff/puc.toml --only drc --seed N --out
build/signoff/drc-seedN -j 4``, three side by side, seeds 7, 13, 20, 22, 31 and 45). Every
draw passed with 0 judged markers. Counted with ``$PYTHON_EXE scripts/drc_coverage.py --gds
.../7_eco.gds build/signoff/puc build/signoff/drc-seed*``::

    build/signoff/puc  seed -  layout 45cb08995fe6  windows 41  new 41
    build/signoff/drc-seed7  seed 7  layout 45cb08995fe6  windows 41  new 30
    build/signoff/drc-seed13  seed 13  layout 45cb08995fe6  windows 41  new 18
    build/signoff/drc-seed20  seed 20  layout 45cb08995fe6  windows 41  new 13
    build/signoff/drc-seed22  seed 22  layout 45cb08995fe6  windows 41  new 6
    build/signoff/drc-seed31  seed 31  layout 45cb08995fe6  windows 41  new 13
    build/signoff/drc-seed45  seed 45  layout 45cb08995fe6  windows 41  new 13
    coverage 134 of 204 windows in 7 draws
    never reached (70): x0y0 x1y0 x4y0 x8y0 x0y1 x1y1 x8y1 x16y1 x0y2 x14y2 x15y2 x16y2 x0y3
      x1y3 x4y3 x14y3 x15y3 x16y3 x0y4 x1y4 x3y4 x4y4 x11y4 x15y4 x16y4 x1y5 x4y5 x15y5 x0y6
      x1y6 x4y6 x5y6 x6y6 x10y6 x12y6 x15y6 x16y6 x0y7 x1y7 x3y7 x4y7 x5y7 x16y7 x0y8 x3y8 x4y8
      x9y8 x13y8 x0y9 x3y9 x4y9 x7y9 x8y9 x13y9 x0y10 x3y10 x5y10 x9y10 x11y10 x16y10 x0y11
      x1y11 x4y11 x7y11 x8y11 x9y11 x11y11 x12y11 x15y11 x16y11

Run ``drc-clips-15``: ``make drc-full`` on the ``clean-15`` layout (``7_eco.gds``, digest
``45cb08995fe6``) and those seven draws, with the mended clip check. It took about 5 minutes,
of which the deck took 227 s on the 70 clips. The check passes, and every marker in the 70
windows that no draw reached is of a rule that the draws list as one that stock blocks break,
apart from ACTIVE.LUP.1, which a clip cannot judge::

    drc_full: deck runs on 70 clips took 227 s, 8 at a time on cores 0-7
    drc_full: the deck ran 258 rules on 70 flat clips with a halo of 1.5 um, 70 windows that no draw reached
    drc_full: 7 draws reached 134 of 204 windows, listed 15 rules as unjudged and passed 7 more in their window reports
      rule                    markers  windows  draws
      ACTIVE.LUP.1                 14        7  NOT JUDGED on clips: a device's distance to its substrate tap, up to 30 um (sized(30.um) in the deck), longer than the halo; the taps are checked by sign-off's lvs wells item
      LIG.S.4-5                   743       33  listed by the draws as a rule that stock blocks break
      M1.S.2                      777       32  listed by the draws as a rule that stock blocks break
      M1.S.6                       40       12  listed by the draws as a rule that stock blocks break
      M4.S.5                      102       20  listed by the draws as a rule that stock blocks break
      M5.S.5                       20        8  listed by the draws as a rule that stock blocks break
      V0.S.1                       11        6  listed by the draws as a rule that stock blocks break
      V1.S.4                      130       31  listed by the draws as a rule that stock blocks break
      V2.M3.AUX.2                2363       49  listed by the draws as a rule that stock blocks break
      V4.M5.AUX.2                9003       70  listed by the draws as a rule that stock blocks break
      V5.M6.AUX.2                1682       70  listed by the draws as a rule that stock blocks break
      V6.M7.AUX.2                3316       47  listed by the draws as a rule that stock blocks break
      V7.M8.AUX.2                3271       25  listed by the draws as a rule that stock blocks break
    drc_full: 21472 markers in the clipped windows
    drc_full: not judged on clips: ACTIVE.LUP.1
    drc_full: PASS, every other marker in the clipped windows is of a rule that the draws showed and passed

Run ``drc-self-test-15``: ``make drc-full-self-test`` on the same inputs **fails**. The check
found the planted M3.W.1 marker in window x6y6 and still passed::

    drc_windows: planted M3.W.1 on 30/0 at [64.054, 59.427, 64.066, 59.643] um in x6y6, inside DECAPx10_ASAP7_75t_L$1 (a copy of DECAPx10_ASAP7_75t_L at r0 *1 63.45,59.4)
      M3.W.1                        1        1  in the draws' window reports (1 markers), which passed
      x6y6      238  ACTIVE.LUP.1 2, LIG.S.4-5 1, M1.S.2 2, M1.S.6 2, M3.W.1 1, V1.S.4 2, V2.M3.AUX.2 72, V4.M5.AUX.2 144, V5.M6.AUX.2 12
    drc_full: PASS, every other marker in the clipped windows is of a rule that the draws showed and passed
    drc_full: self-test FAIL, the check did not fail on a marker of the M3.W.1 planted at [64.054, 59.427, 64.066, 59.643] um in x6y6

The report of window 37 of the seed-45 draw (``build/signoff/drc-seed45/drc/window37.lyrdb``)
holds one M3.W.1 marker, an edge pair at x = 30.672 to 30.690 um, y = 57.568 to 57.577 um,
which sign-off's violation list of that draw (``violations.txt``) does not hold; that draw
passed. ``drc_full.py`` takes every rule in a passing draw's window reports as shown and
passed, so on the 1.2 inputs it passes M3.W.1 wherever it lies, and the planted fault with
it. Where that marker lies against the window's own area, and whether it is a real shape or
an effect of the window's clip, was not traced. The 1.2 result of ``drc-clips-15`` does not
rest on that basis, since none of its markers is of a rule passed only through the window
reports, but the check would have passed an M3.W.1 fault in those 70 windows. The self-test
was kept as it is, and the check's basis was changed (below). A first start of the self-test in the same build
folder as a second one, started seconds later, lost its deck log to the second start and is
not counted.

The check's basis made strict (drc-clips-15b, drc-self-test-15b)
----------------------------------------------------------------

``drc_full.py`` now passes a rule in the clips only where sign-off lists markers of it, in a
passing draw, as those of rules that stock blocks break, and no longer takes the rules of the
deck's own window reports as passed. On the release 1.0 layouts that basis had passed 55
GATE.S.1 markers in three clips (above); on the 1.1 and 1.2 layouts no clip marker rested on
it. With the change, at commit ``b3f4fca``, ``make drc-full`` and ``make drc-full-self-test``
ran again on the same ``clean-15`` inputs. The full check passes as before, on the same
21,472 markers and the same rules::

    drc_full: the deck ran 258 rules on 70 flat clips with a halo of 1.5 um, 70 windows that no draw reached
    drc_full: 7 draws reached 134 of 204 windows, listed 15 rules as unjudged
    drc_full: 21472 markers in the clipped windows
    drc_full: not judged on clips: ACTIVE.LUP.1
    drc_full: PASS, every other marker in the clipped windows is of a rule that the draws showed and passed

and the self-test passes, since the check now fails on the planted fault::

    drc_windows: planted M3.W.1 on 30/0 at [64.054, 59.427, 64.066, 59.643] um in x6y6, inside DECAPx10_ASAP7_75t_L$1 (a copy of DECAPx10_ASAP7_75t_L at r0 *1 63.45,59.4)
      x6y6    M3.W.1 at (64.0600, 59.5350)
    drc_full: FAIL, markers of M3.W.1 beyond the rules that the draws showed and passed
    drc_full: self-test PASS, the check failed on the M3.W.1 planted at [64.054, 59.427, 64.066, 59.643] um in x6y6, with 1 marker of it centred at (64.0600, 59.5350)

Release 1.4 (drc-draws-19, drc-clips-19)
========================================

Run ``drc-draws-19``: the default draw of ``clean-19``'s own sign-off run and seven seeded draws
on the same database (``signoff run signoff/puc.toml --only drc --seed N --out
build/signoff/drc-seedN``, two side by side at ``-j`` 2 or 3; seed 98 at ``-j`` 10), seeds 7,
13, 20, 31, 22 and 45 as for 1.2, and seed 98 (below). The 1.4 die gives a grid of 17 by 12
windows. Every draw passed with 0 judged markers. Counted with ``$PYTHON_EXE
scripts/drc_coverage.py --gds .../7_eco.gds build/signoff/puc build/signoff/drc-seed{7,13,20,31,22,45,98}``::

    build/signoff/puc  seed -  layout 82ac3dd988cb  windows 41  new 41
      markers 19214  judged 0  stock 19214  failed rules none
    build/signoff/drc-seed7  seed 7  layout 82ac3dd988cb  windows 41  new 33
      markers 18908  judged 0  stock 18908  failed rules none
    build/signoff/drc-seed13  seed 13  layout 82ac3dd988cb  windows 41  new 16
      markers 18951  judged 0  stock 18951  failed rules none
    build/signoff/drc-seed20  seed 20  layout 82ac3dd988cb  windows 41  new 13
      markers 20211  judged 0  stock 20211  failed rules none
    build/signoff/drc-seed31  seed 31  layout 82ac3dd988cb  windows 41  new 13
      markers 18248  judged 0  stock 18248  failed rules none
    build/signoff/drc-seed22  seed 22  layout 82ac3dd988cb  windows 41  new 7
      markers 20132  judged 0  stock 20132  failed rules none
    build/signoff/drc-seed45  seed 45  layout 82ac3dd988cb  windows 41  new 11
      markers 19982  judged 0  stock 19982  failed rules none
    build/signoff/drc-seed98  seed 98  layout 82ac3dd988cb  windows 41  new 8
      markers 18595  judged 0  stock 18595  failed rules none
    grid 17 x 12 cells of 9.972 x 9.530 um over a die of 169.527 x 114.357 um
    coverage 142 of 204 windows in 8 draws

Run ``drc-clips-19``, first with the six seeds of 1.2: ``make drc-full`` (``DRC_FULL_JOBS`` = 4)
clipped the 70 windows that those seven draws left and failed on two rules.

- 84 markers of ``LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing ...``, which is the
  deck's own category name for LIG.LISD.S.7: the deck writes some LIG.LISD rules as the rule
  twice, then the description. Sign-off reports the rule as ``LIG.LISD.S.7`` and lists it
  among the rules that stock blocks break. ``drc_full.py`` now reads such a name as the rule,
  and the same clip reports then failed on the other rule alone.
- One M1.S.4-5 marker (M1 spacing of 31 nm between two edges of at most 24 nm) in window
  x8y11, at (82.026 to 82.045, 108.127 to 108.154) um: the M1 pad of a router ``VIA12`` on a
  pin of ``_69453_`` (``AO31x2``, in the ingest of group 2 between bank pairs 1 and 2), beside
  the cell's own M1. No draw had reached x8y11, so no draw had shown the rule.

To have sign-off judge that window, seeds 40, 55, 59, 62, 66, 73, 96 and 98 were started and
stopped once their window layouts were written; seed 98 alone drew x8y11 and was run to the
end. Its deck found the same M1.S.4-5 marker in x8y11 (its window 30), and sign-off listed
it among the 18,595 markers of the 16 rules that stock blocks break, not judged, and passed
the draw. The clip check was then run again with the eight draws, on the 62 windows that
they leave (247 s, eight at a time)::

    drc_full: the deck ran 258 rules on 62 flat clips with a halo of 1.5 um, 62 windows that no draw reached
    drc_full: 8 draws reached 142 of 204 windows, listed 17 rules as unjudged
      ACTIVE.LUP.1                  8        4  NOT JUDGED on clips: a device's distance to its substrate tap, up to 30 um (sized(30.um) in the deck), longer than the halo; the taps are checked by sign-off's lvs wells item
      LIG.LISD.S.7                 40        5  listed by the draws as a rule that stock blocks break
      LIG.S.4-5                   611       26  listed by the draws as a rule that stock blocks break
      M1.S.2                      630       27  listed by the draws as a rule that stock blocks break
      M1.S.6                       17        5  listed by the draws as a rule that stock blocks break
      M4.S.3                        3        2  listed by the draws as a rule that stock blocks break
      M4.S.4                        1        1  listed by the draws as a rule that stock blocks break
      M4.S.5                       58       14  listed by the draws as a rule that stock blocks break
      M5.S.5                       17        8  listed by the draws as a rule that stock blocks break
      V0.S.1                       16        9  listed by the draws as a rule that stock blocks break
      V1.S.4                      109       21  listed by the draws as a rule that stock blocks break
      V2.M3.AUX.2                1907       41  listed by the draws as a rule that stock blocks break
      V4.M5.AUX.2                7987       62  listed by the draws as a rule that stock blocks break
      V5.M6.AUX.2                1366       62  listed by the draws as a rule that stock blocks break
      V6.M7.AUX.2                3136       37  listed by the draws as a rule that stock blocks break
      V7.M8.AUX.2                2982       19  listed by the draws as a rule that stock blocks break
    drc_full: 18888 markers in the clipped windows
    drc_full: not judged on clips: ACTIVE.LUP.1
    drc_full: PASS, every other marker in the clipped windows is of a rule that the draws showed and passed

Together, the eight draws and the 62 clips put the flow's deck over every window of the 1.4
layout. On the drawn windows sign-off judged 0 markers. On the clipped windows the project's
own check found only rules that the draws showed and passed, with ACTIVE.LUP.1 not judged
there, and no GATE.S.1 marker. The one M1.S.4-5 marker is a rule that sign-off lists as one
that stock blocks break; whether the layout should carry it was not examined further, and it
was not mended. The clip check remains the project's own stand-in for the windows that
sign-off does not draw, and the self-test of the check was not run again on this layout.

Release 1.5 (drc-draws-22, drc-clips-22)
========================================

Run ``drc-draws-22``: the default draw of ``clean-22``'s own sign-off run and seven seeded draws
on the same database (``signoff run signoff/puc.toml --only drc --seed N --out
build/signoff/drc-seedN``, all seven side by side at ``-j`` 2, 628 to 650 s each), seeds 7, 13,
20, 31, 22, 45 and 98 as for 1.4. The 1.5 die is 0.87 um wider, which gives a grid of 18 by 12
windows. Every draw passed with 0 judged markers. Counted with ``$PYTHON_EXE
scripts/drc_coverage.py --gds .../7_eco.gds build/signoff/puc build/signoff/drc-seed*``::

    build/signoff/puc  seed -  layout dd06ef9965f9  windows 44  new 44
      markers 18977  judged 0  stock 18977  failed rules none
    build/signoff/drc-seed13  seed 13  layout dd06ef9965f9  windows 44  new 32
      markers 17792  judged 0  stock 17792  failed rules none
    build/signoff/drc-seed20  seed 20  layout dd06ef9965f9  windows 44  new 20
      markers 19218  judged 0  stock 19218  failed rules none
    build/signoff/drc-seed22  seed 22  layout dd06ef9965f9  windows 44  new 10
      markers 18884  judged 0  stock 18884  failed rules none
    build/signoff/drc-seed31  seed 31  layout dd06ef9965f9  windows 44  new 14
      markers 17426  judged 0  stock 17426  failed rules none
    build/signoff/drc-seed45  seed 45  layout dd06ef9965f9  windows 44  new 12
      markers 18932  judged 0  stock 18932  failed rules none
    build/signoff/drc-seed7  seed 7  layout dd06ef9965f9  windows 44  new 7
      markers 18959  judged 0  stock 18959  failed rules none
    build/signoff/drc-seed98  seed 98  layout dd06ef9965f9  windows 44  new 8
      markers 17969  judged 0  stock 17969  failed rules none
    grid 18 x 12 cells of 9.467 x 9.578 um over a die of 170.398 x 114.938 um
    coverage 147 of 216 windows in 8 draws

Run ``drc-clips-22``: ``make drc-full`` (``DRC_FULL_JOBS`` = 8) clipped the 69 windows that the
eight draws leave and passed, in 263 s::

    drc_full: the deck ran 258 rules on 69 flat clips with a halo of 1.5 um, 69 windows that no draw reached
    drc_full: 8 draws reached 147 of 216 windows, listed 15 rules as unjudged
      ACTIVE.LUP.1                 13        7  NOT JUDGED on clips: a device's distance to its substrate tap, up to 30 um (sized(30.um) in the deck), longer than the halo; the taps are checked by sign-off's lvs wells item
      LIG.LISD.S.7                 64        8  listed by the draws as a rule that stock blocks break
      LIG.S.4-5                   582       26  listed by the draws as a rule that stock blocks break
      M1.S.2                      610       28  listed by the draws as a rule that stock blocks break
      M1.S.6                       27        8  listed by the draws as a rule that stock blocks break
      M4.S.3                        4        2  listed by the draws as a rule that stock blocks break
      M4.S.5                       72       18  listed by the draws as a rule that stock blocks break
      M5.S.5                       28        8  listed by the draws as a rule that stock blocks break
      V0.S.1                       29       11  listed by the draws as a rule that stock blocks break
      V1.S.4                      118       24  listed by the draws as a rule that stock blocks break
      V2.M3.AUX.2                2313       48  listed by the draws as a rule that stock blocks break
      V4.M5.AUX.2                8859       69  listed by the draws as a rule that stock blocks break
      V5.M6.AUX.2                1568       69  listed by the draws as a rule that stock blocks break
      V6.M7.AUX.2                3514       40  listed by the draws as a rule that stock blocks break
      V7.M8.AUX.2                3759       23  listed by the draws as a rule that stock blocks break
    drc_full: 21560 markers in the clipped windows
    drc_full: not judged on clips: ACTIVE.LUP.1
    drc_full: PASS, every other marker in the clipped windows is of a rule that the draws showed and passed

Together, the eight draws and the 69 clips put the flow's deck over every window of the 1.5
layout. On the drawn windows sign-off judged 0 markers. On the clipped windows the project's
own check found only rules that the draws showed and passed, with ACTIVE.LUP.1 not judged
there. The M1.S.4-5 marker of the 1.4 layout does not recur: no draw and no clip of the 1.5
layout reports a marker of that rule. The clip check remains the project's own stand-in for the windows
that sign-off does not draw, and its self-test was not run again on this layout.
