====
Runs
====

Every run is flat, with ``OR_SEED`` = 7; the flow stages of the 12-column runs ran with 12
threads (``NUM_CORES``, as their logs record) and the ECO stage with 8. The runs up to ``cts-density-070``
are at ``PHI_COLUMNS`` = 16 and the later ones at 12. Setup figures are at the slow corner
and hold figures the worst of the slow and fast corners, both with 5% OCV and the clock
uncertainty of the limits. Placement runs use ideal clocks and placement parasitics, the
clock-tree runs the propagated tree with placement parasitics (clock wire as M5), the
global-route runs global-route parasitics. Overflow is from the global route of the stage,
or from the one in the placement report.

======================  ======================  =========  =========  =========  ===========  ======  ====================
Run                     Stage reached           WNS (ps)   TNS (ps)   Hold (ps)  Overflow     DRC     Cells, area
======================  ======================  =========  =========  =========  ===========  ======  ====================
place-partial-block     detailed placement,     not timed  not timed  not timed  not reached  -       47,478 synthesized
                        failed (DPL-0033)
place-stock-abc         placement               -164.6     -125,783   -13.5      0            -       48,797, 10,267 um2
place-abc-area          placement               -42.3      -2,158     -10.9      0            -       50,814, 10,435 um2
place-scan-sizing       placement               -40.8      -1,508     -10.5      0            -       50,861, 10,438 um2
place-new-accumulate    placement               -597.3     -145,547   -11.2      0            -       50,783, 10,458 um2
place-density-070       placement               -36.7      -478       -10.5      0            -       50,485, 10,414 um2
cts-density-070         clock tree and repair   +0.1       0          +10.0      not run      -       3,739 hold buffers
place-phi12             placement               -14.2      -533       -11.2      0            -       46,780, 10,012 um2
cts-trials              clock tree only         not timed  not timed  not timed  not run      -       see ``cts_tree.rst``
cts-phi12               clock tree and repair   -1.2       -3.1       +7.9       not run      -       50,222, 10,368 um2
grt-antenna-stall       global route and        not saved  not saved  not saved  0            -       stopped in antenna
                        repair, stopped                                                               repair
grt-phi12               global route and        -1.9       -2.8       +9.6       0            -       50,888, 10,442 um2
                        repair
route-trunk-width       detailed route,         not saved  not saved  not saved  0            248     stopped in
                        stopped                                                                       iteration 11
route-phi12             GDS                     +12.7      0          -18.5      0            0       51,335, 10,359 um2
                                                                      (shift)
eco-1                   ECO on route-phi12,     +12.6      0          -2.0       0            0       51,359, 24 ECO cells
                        GDS                                           (FF, 8)
eco-2                   ECO, GDS, sign-off      +12.6      0          -1.0       0            0       51,376, 41 ECO cells
                                                                      (FF, 2)
eco-3                   ECO, GDS, sign-off      +12.6      0          +1.4       0            0       51,378, 43 ECO cells
                        PASS
clean-1                 make signoff from a     +12.6      0          +1.4       0            0       51,378, same databases
                        clean checkout, PASS
clean-2                 make signoff from a     +12.6      0          +1.4       0            0       51,378, same databases
                        clean checkout, PASS
release-1               release run on          +12.6      0          +1.4       0            0       51,378
                        clean-2, PASS
drc-draws-1             12 DRC draws on         -          -          -          -            -       M6.W.3 at three
                        clean-2, FAIL                                                                 places
trunk-spacing-1         make signoff from the   +15.6      0          +1.0       0            0       51,431, floorplan
                        tree on, FAIL                                                                 check chain depth
trunk-spacing-2         make signoff, PASS      +15.6      0          +1.0       0            0       51,431
clean-3                 make signoff from a     +15.6      0          +1.0       0            0       51,431, same databases
                        clean checkout, PASS
release-3               release run on          +15.6      0          +1.0       0            0       51,431
                        clean-3, PASS
drc-draws-2             12 DRC draws on         -          -          -          -            -       0 markers
                        trunk-spacing-2, PASS
closure-cts-trials      clock tree only,        -          -          -          -            -       see ``closure.rst``
                        five trees
closure-route-1         GDS, no hold pass       -          -          -13.7      0            0       ECO found 109 hold
                        after routing                                 (FF, 109)                       misses
route-hold-test         hold pass on the        +62.8      0          +7.0       0            0       221 delay cells,
                        database of                                                                   routed again whole
                        closure-route-1
clean-4                 make signoff from a     +3.7       0          +10.4      0            0       55,489; routing,
                        clean checkout, FAIL                                                          DRC, LVS, slew and
                                                                                                      faults failed
eco-fix-4               ECO and routing, DRC,   -          -          -          -            0       pass
                        LVS on clean-4
clean-5                 make signoff from a     +7.1       0          +10.8      0            0       55,499, 2 ECO swaps
                        clean checkout,
                        resumed, PASS
release-5               release run on          +7.1       0          +10.8      0            0       55,499
                        clean-5, PASS
drc-draws-3             8 DRC draws on          -          -          -          -            -       0 markers, 163 of
                        clean-5, PASS                                                                 216 windows
clean-7                 make signoff from a     +7.1       0          +10.8      0            0       55,499, same
                        clean checkout of                                                             databases as
                        6ecbc3f, not stopped,                                                         clean-5
                        PASS
drc-clips-5             the flow's deck on      -          -          -          -            -       53 windows, 0
                        clips of the 53                                                               markers beyond the
                        windows no draw                                                               draws' rules
                        reached, PASS
clean-8                 make signoff from a     +8.9       0          +11.1      0            0       55,499, 2 ECO swaps,
                        clean checkout of                                                             6 nets routed
                        fb9afa0, not stopped,                                                         again
                        PASS
release-8               release run on          +8.9       0          +11.1      0            0       55,499
                        clean-8, PASS
drc-draws-8             6 DRC draws on          -          -          -          -            -       0 judged markers,
                        clean-8, PASS                                                                 145 of 216 windows
drc-clips-8             the flow's deck on      -          -          -          -            -       71 windows, no rule
                        clips of the 71                                                               beyond the draws'
                        windows no draw
                        reached, PASS
eco-hold-test-1 to 5    ECO hold branch on a    +3.3 to    0          -7.0 to    0            0       161 raised misses;
                        copy of clean-5 with    +7.7                  -1.4                            4: 154 cells, 7
                        24 ps hold                                    (raised)                        left, 1 moved
                        uncertainty, FAIL; 5
                        on clean-8
v11a                    1.1 first layout, to    +1.2       0          +10.4      0            0       43,622; electrical
                        GDS and sign-off, FAIL                                                        failed (slew on 21
                                                                                                      to 25 pins)
v11b                    1.1 to global route     +18.6      0          +9.0       0            -       at the global-route
                        with 20 ps setup                                                              estimate
                        margin
power-recovery-1 and 2  SLVT cells back to LVT  +1.6       0          +10.4      -            -       1,542 swaps, 29.41
                        on the v11a database                                                          mW; cell by cell
                                                                                                      2,272, 29.37 mW
clean-9                 make signoff at         -          -          -          -            -       stopped for the
                        e8eb8e9, stopped in                                                           slew margin
                        global route
clean-10                make signoff at         +39.3      0          +7.9       0            0       43,594; model check
                        1ea52c1, SIGNOFF                                                              failed on
                        PASS, FAIL of the                                                             scan_in[11] (+5.6
                        model check                                                                   ps); 29.66 mW
clean-11                make signoff at         -          -          -          -            -       stopped for the
                        4c0db4d, stopped in                                                           chain ends
                        placement
clean-12                make signoff at         +25.0      0          +7.5       0            0       43,649; clock slew
                        b89b154, FAIL (clocks)                                                        87 ps at TT over
                                                                                                      60; 29.28 mW
pre-eco-13              sign-off's slack on     +32.7      0          +7.7       -            -       before the ECO
                        the routed database                                                           stage
                        of clean-13, PASS
clean-13                make signoff at         +25.0      0          +7.7       0            0       43,646; 1,094 hold
                        3cde497, FAIL (the                                                            cells; 29.47 mW
                        message of one fault)
release-13              release run at          +25.0      0          +7.7       0            0       30 passed, record
                        4b4d73c on clean-13,                                                          compared
                        PASS
drc-draws-13            6 DRC draws on          -          -          -          -            -       0 judged markers,
                        clean-13, PASS                                                                132 of 204 windows
drc-clips-13            the flow's deck on      -          -          -          -            -       72 windows; fails
                        clips of the windows                                                          on cut-cell markers
                        no draw reached,                                                              read in x0y0
                        FAIL
clean-14                make signoff at         +25.0      0          +7.7       0            0       figures as clean-13
                        4b4d73c, PASS
release-14              release run on          +25.0      0          +7.7       0            0       30 passed, record
                        clean-14, PASS                                                                compared
v12a                    global route, first     -10.6      -37.2      +9.3       0            -       43,219; table gates
                        1.2 tree                                                                      on late taps
v12b                    make signoff from the   +21.8      0          +8.0       0            0       43,188; 28.82 mW;
                        tree on, FAIL                                                                 slew 373 ps behind
                        (electrical)                                                                  scan_mode
clean-15                make signoff at         +24.5      0          +7.6       0            0       43,190; 1,084 hold
                        8ff5240, PASS                                                                 cells; 28.82 mW
pre-eco-15              sign-off's slack on     +37.5      0          +7.6       -            -       before the ECO
                        the routed database                                                           stage
                        of clean-15, PASS
release-15              release run on          +24.5      0          +7.6       0            0       30 passed, record
                        clean-15, PASS                                                                compared
drc-draws-15            6 DRC draws on          -          -          -          -            -       0 judged markers,
                        clean-15, PASS                                                                134 of 204 windows
drc-clips-15, 15b       the flow's deck on      -          -          -          -            -       70 windows, pass;
                        clips of the windows                                                          15b with the strict
                        no draw reached, PASS                                                         basis
drc-self-test-15, 15b   planted M3.W.1 on one   -          -          -          -            -       15 passed the fault
                        clip, FAIL then PASS                                                          (FAIL); 15b caught it
eco-hold-test-15, 15b   ECO hold branch on      +37.5,     0          -7.7,      0            0       15 stopped; 15b:
                        clean-15, FAIL          +3.4                  -0.9                            2,059 cells, 19 moved
clean-16                make signoff at         +24.5      0          +7.6       0            0       databases of
                        8bd3ead, PASS                                                                 clean-15
release-16              release run on          +24.5      0          +7.6       0            0       30 passed, record
                        clean-16, PASS                                                                compared
v13a                    make signoff at         +24.9      0          +7.2       0            0       spare supply pins
                        dc0e7aa, working copy,                                                        on no net
                        FAIL
eco1-a                  ECO 1 on v13a and       +24.9      0          +7.2       -            0       grid and ir as v13a;
                        sign-off without the                                                          83 nets rerouted
                        decks, FAIL
eco1-cross-a            crossed benches on      -          -          -          -            -       9 and 10 runs fail,
                        v13a and eco1-a, PASS                                                         as expected
drc-trace-15            seed-45 M3.W.1 marker   -          -          -          -            -       window artefact
                        on clean-15
v13b                    make signoff at         +24.9      0          +7.2       0            0       slvt_swap fault
                        3843006, working copy,                                                        build stopped
                        base FAIL, ECO 1 PASS
eco-hold-test-17        ECO hold branch in      +23.3      0          0.0        0            0       2 rounds, 2,043
                        rounds on v13b, PASS                                                          cells
clean-17                make signoff at         +24.9      0          +7.2       0            0       44,106 cells, 799
                        8f6a2b5, PASS (base                                                           spares; 28.79 mW
                        and ECO 1)
pre-eco-17              sign-off's slack on     +28.6      0          +7.2       -            -       before the ECO
                        the routed database                                                           stage
                        of clean-17, PASS
release-17              release run on the      +24.9      0          +7.2       0            0       30 passed, record
                        base of clean-17, PASS                                                        compared
release-eco1-17         release run on ECO 1    +24.9      0          +7.2       0            0       31 passed, record
                        of clean-17, PASS                                                             compared
eco1-fail-17            ECO 1, one round, hold  +24.9      0          -9.2       0            0       stopped, no database
                        uncertainty 24 ps,                                                            written
                        FAIL as intended
eco1-cross-17           crossed benches on      -          -          -          -            -       9 and 10 runs fail,
                        clean-17, PASS                                                                as expected
trial-0                 placement at 833 ps,    -23.5      -5,298     -3.2       0            -       43,109, 9,725 um2;
                        1.3 RTL with ECO 1                                                            SLVT 8.8%
trial-1                 placement at 833 ps,    +12.9      0          -3.6       0            -       40,799, 9,564 um2;
                        sort at two layers a                                                          SLVT 10.1%
                        stage
clean-18                make signoff at         +8.1 at    0          +6.7       0            0       42,876 cells, 782
                        9c2751a, PASS (puc and  833 ps,                                               spares; 28.76 and
                        puc_1200)               +64.1 at                                              30.19 mW
                                                889 ps
pre-eco-18              sign-off's slack on     +55.5 at   0          +6.7       -            -       before the ECO
                        the routed database     889 ps,                                               stage; puc_1200
                        of clean-18, both       -0.5 at                                               fails slack there
                        grades                  833 ps
eco-target-11           ECO stage with a setup  +12.4 at   0          0 misses   -            0       3 swaps to SLVT,
                        target of 11 ps on      833 ps                                                7 nets rerouted
                        clean-18's routed
                        database
clean-19                make signoff at         +24.3 at   0          +6.7       0            0       42,876 cells, 782
                        2017e04, PASS (puc and  833 ps,                                               spares; 28.76 and
                        puc_1200)               +80.3 at                                              30.19 mW
                                                889 ps
release-19              release run of puc on   +80.3      0          +6.7       0            0       30 passed, record
                        clean-19, PASS                                                                compared
release-1200-19         release run of          +24.3      0          +6.7       0            0       29 passed, record
                        puc_1200 on clean-19,                                                         compared
                        PASS
drc-draws-19            seven seeded draws on   -          -          -          -            0       142 of 204 windows
                        clean-19, PASS                                                                with the default
drc-clips-19            clip check of the 62    -          -          -          -            -       first FAIL (name,
                        other windows, PASS                                                           M1.S.4-5), then PASS
eco-hold-test-19        ECO hold branch on      -          -          -2.3 in    -            -       1,930 cells, route
                        clean-19, FAIL                                the input                       stopped (DRT-1231)
clean-20                make signoff at         +24.3 at   0          +6.7       0            0       databases equal
                        b315982, PASS (puc and  833 ps,                                               clean-19's
                        puc_1200)               +80.3 at
                                                889 ps
orbit-1-4               bench of 1.4 RTL with   -          -          -          -            -       orbit run fails in
                        the orbit run, FAIL                                                           phase 1
function-21             lock to mutants at      -          -          -          -            -       29 of 30 mutants,
                        3908e98, PASS                                                                 one survivor
clean-21                make signoff at         not timed  not timed  not timed  not reached  -       stopped by hand at
                        3908e98, stopped                                                              global route
function-22             lock to mutants at      -          -          -          -            -       30 of 30 with the
                        21e2975, PASS                                                                 pairing bench
ci-22                   make ci at 21e2975,     -          -          -          -            -       1,343 s beside
                        PASS                                                                          clean-22
clean-22                make signoff at         +25.1 at   0          +7.9       0            0       44,596 cells, 816
                        21e2975, PASS (puc and  833 ps,                                               spares; 28.93 and
                        puc_1200)               +81.1 at                                              30.37 mW
                                                889 ps
pre-eco-22              sign-off's slack on     +30.8 at   0          +7.9       -            -       before the ECO
                        the routed database     833 ps,                                               stage
                        of clean-22, both       +86.8 at
                        grades                  889 ps
release-22              release run of puc on   +81.1      0          +7.9       0            0       30 passed, record
                        clean-22, PASS                                                                compared
release-1200-22         release run of          +25.1      0          +7.9       0            0       29 passed, record
                        puc_1200 on clean-22,                                                         compared
                        PASS
drc-draws-22            seven seeded draws on   -          -          -          -            0       147 of 216 windows
                        clean-22, PASS                                                                with the default
drc-clips-22            clip check of the 69    -          -          -          -            -       PASS, only rules
                        other windows, PASS                                                           the draws passed
eco-hold-test-22        ECO hold branch on      -          -          -9.0 in    -            0       2,197 cells routed
                        clean-22, FAIL                                the input                       in round 0, round 1
                                                                                                      stopped (GRT-0013)
ci-23                   make ci at 403f150,     -          -          -          -            -       834 s
                        PASS
======================  ======================  =========  =========  =========  ===========  ======  ====================

Cells are placed standard cells without the 3,938 (3,978 at 16 columns) tap cells. Area is
cells and macros. The records are ``place_sort_density.rst`` for the first run,
``place_abc_script.rst`` for the next three, ``place_density.rst`` for the 16-column
density runs, ``cts_tree.rst`` for the clock-tree trials and the tree of ``cts-phi12``,
``grt_scan_enable.rst`` for the stopped global route, ``grt_phi12_reports.rst`` for the
reports of ``grt-phi12`` and ``route_trunk_rule.rst`` for the stopped detailed route. DRC is
the detailed router's marker count, and a dash means that no detailed route ran. ``route-phi12`` is timed by sign-off (``signoff_full_1.rst``),
with extracted parasitics, at every corner and mode; its hold figure is the shift-mode miss,
and func hold is +1.0 ps at FF. The ECO rounds are recorded in ``eco_final.rst``, and
``eco-2`` and ``eco-3`` are timed by the second and third full sign-off runs, and
``signoff-full-3`` gave SIGNOFF PASS. ``clean-1``, ``clean-2`` and ``clean-3`` are ``make
signoff`` from a clean checkout, and ``release-1`` and ``release-3`` are release runs on the
databases of ``clean-2`` and ``clean-3``, all recorded in ``signoff_clean.rst``. The DRC
draws and the two ``trunk-spacing`` runs are recorded in ``drc_trunk_width.rst``. The DRC
draws check the layout only, so their timing columns are empty.

The ``closure`` runs are recorded in ``closure.rst``: the clock-tree trials, the first
routed database of the variant, whose hold figure is the worst of the 109 func misses at FF
that its ECO found, and the hold pass after routing tried as a script on that database
(timed there with the flow's own extraction, setup with the flow's port budgets). ``clean-4``
and ``clean-5`` are ``make signoff`` from a clean checkout with the variant as the default,
timed by sign-off. ``clean-4`` failed on the database that its ECO wrote after extracting
(15,060 M2 minimum-area markers and 12,999 V1 enclosure markers, because the extraction had
dropped the router's patches), on one scan-enable region buffer at 333 ps of slew and on
the two chain faults, whose trace stopped after 8 cells. ``eco-fix-4`` reran the corrected
ECO stage on the ``clean-4`` database and passed the routing, DRC and LVS checks there.
``drc-draws-3`` and their coverage are recorded in ``drc_coverage.rst``, with ``drc-clips-5``.
``clean-7``, ``clean-8`` and ``release-8`` are recorded in ``signoff_clean.rst``, the DRC draws
and clips on the ``clean-8`` layout in ``drc_coverage.rst``, and the ECO hold tests in
``eco_hold_test.rst``; their hold figures are under the raised hold uncertainty of the test.

``place-phi12`` is the first placement at 12 columns. It placed 3,705 fewer cells than
``place-density-070`` with the same flow, and its worst paths moved from the register port
to one sort stage (``u_ring_sort.g_layer[5]`` to ``g_layer[8]``, -14.2 ps). The repair
after the tree brought that stage to -1.2 ps.


The 1.1 runs are recorded in ``release_1_1.rst`` and ``signoff_clean.rst``. ``v11a`` is the
first layout of the 1.1 flow, built stage by stage with 8 threads and judged by sign-off in a
copied build. Its GDS merge there lacked the technology LEF, so LVS and DRC failed on missing
vias and passed once the GDS was merged again; its electrical check failed on slew, which
led to the 20% slew margin. ``v11b`` took the same netlist to global route with the 20 ps
setup margin. The power-recovery trials took SLVT cells of the ``v11a`` database back to LVT,
cell by cell and by batches, and judged each with sign-off's power check. ``clean-9`` and
``clean-11`` were stopped early, when a preview showed a fault that they carried.
``drc-draws-13`` and ``drc-clips-13`` are recorded in ``drc_coverage.rst``.

The 1.2 runs are recorded in ``release_1_2.rst``. ``v12a`` took the first 1.2 tree to global
route with 12 threads. Its table gates were tapped one at a time, each against the others
still on their first taps, so two tables landed late and the mean clock arrival that the
port budgets count from rose, and the deposit inputs missed setup. ``v12b`` chose the taps
twice and gave the density table a second branch level. It was built from the same
placement to the routed database and through ``make signoff`` in a working copy, and failed
only sign-off's electrical check, on one net behind ``scan_mode`` at 373 ps of slew at SS.

``clean-15`` (``8ff5240``) gave the 1.2 figures. ``clean-16`` is ``make signoff`` from a clean
checkout of ``8bd3ead``, which changes the ECO stage's hold branch; it wrote the databases,
netlists, views and ``runs/signoff.csv`` of ``clean-15`` byte for byte (the SPEF files differ
in their date line, the GDS in the time stamps of its cell records), and signs off 1.2. The
DRC draws and clips and the ECO hold tests ran on the ``clean-15`` build.


The 1.3 runs are recorded in ``release_1_3.rst`` and ``eco1.rst``. ``v13a`` placed the first
spare groups, whose gates and ties kept their supply pins on no net, because
``global_connect`` skips ``dont_touch`` cells. Its ECO 1 (``eco1-a``) ran in a working copy
on its database and passed every sign-off check but those two (the decks were left out).
``v13b`` connected the spares' supplies and ran ``make signoff`` with ECO 1; its base failed
only the ``slvt_swap`` fault, whose builder stopped on a ``dont_touch`` spare, and ECO 1
passed. ``clean-17`` is ``make signoff`` from a clean checkout of ``8f6a2b5``, which signs off
both parts of 1.3. ``eco1-fail-17`` ran ECO 1 on a copy of the ``v13b`` base under raised hold uncertainty to see
its miss check fail (``eco1.rst``). ``drc-trace-15`` is recorded in ``drc_marker_seed45.rst`` and
``eco-hold-test-17`` in ``eco_hold_test.rst``, whose hold figure is under the raised
uncertainty of the test.

The 1.4 runs are recorded in ``trial_1200.rst`` and ``release_1_4.rst``. ``trial-0`` and
``trial-1`` are ``make place`` at ``NUM_CORES`` = 6 under the 1.2 GHz constraints, before and after
the sort was cut to two layers a stage; their slack columns are at 833 ps. ``clean-18`` is
``make signoff`` from a clean checkout of ``9c2751a`` (84.6 minutes), which signed off both grades
but left +8.1 ps at 833 ps against the +10 ps target. ``pre-eco-18`` ran sign-off's slack
check of both configurations on its routed database before the ECO stage. ``eco-target-11``
ran the ECO stage of ``2017e04`` with ``ECO_SETUP_TARGET`` = 11 on a copy of that database, timed
by ``make slack-classes`` on its result. ``clean-19`` is ``make signoff`` from a clean checkout of
``2017e04`` (80.3 minutes), which signs off release 1.4; its ``6_final.def`` equals that of
``clean-18`` byte for byte. The rows of ``puc_eco1`` in ``signoff.csv`` are those of ``clean-17``.

The 1.5 runs are recorded in ``release_1_5.rst``. ``orbit-1-4`` ran sign-off's design and bench
checks on a copy of the checkout with the 1.4 ``rtl/event_control.sv`` and the locked ``orbit``
run. ``function-21`` and ``function-22`` are ``make function`` before and after the pairing
testbench. ``clean-21``, ``make signoff`` from a clean checkout of ``3908e98``, was stopped by
hand after 32 minutes in global route, because the pairing testbench changed the sign-off
configuration; ``clean-22`` at ``21e2975`` built from the same flow inputs. ``pre-eco-22`` ran
sign-off's slack check of both configurations on the routed database of ``clean-22`` before
the ECO stage.

``eco-hold-test-22`` is recorded in ``eco_hold_test.rst``; its hold figure is under the
raised uncertainty of the test.

``make signoff`` from a clean checkout took 89 minutes in ``clean-22``, the first 22 of them
beside ``ci-22``, 90 minutes in ``clean-17``, which builds ECO 1 and
signs off both parts, 75 minutes in ``clean-15``, 74 in ``clean-16``, 70
in ``clean-14`` and 78 in ``clean-8``, on a machine with 15 cores and 48 GiB. A rerun of
``make signoff`` from a fresh clone of ``f192400`` took 127 minutes. It is not in the table.

The test command ``make ci``, run by ``.ci/run``, passed at commit ``f3216f9`` in a fresh
clone with an empty HOME and only PATH, FLOW_HOME and PYTHON_EXE set, in 770 s. The commits
from there to ``b723f92`` change only records. At commit ``8f6a2b5`` it passed in 678 s,
with ECO 1's lock, design, bench and unit bench on the patched copy (run ``ci-17``), and at
commit ``510aa43``, after the 1.3 records, in 830 s (run ``ci-17b``). For 1.4, run ``ci-19`` at ``54d7098``
failed after 890 s in the table compare, whose correction checks still expected releases 1.0
and 1.1 to be equal to the ECO 1 RTL (55,134 mismatching cycles against each); with ECO 1's
zero test applied to the older releases (``7ec88ca``), run ``ci-19b`` passed in 987 s, the flow
through placement at 833 ps included. For 1.5, run ``ci-22`` at ``21e2975`` passed in 1,343 s, at a lower
priority beside ``clean-22``, and run ``ci-23`` at ``403f150``, after the 1.5 records, in 834 s.
