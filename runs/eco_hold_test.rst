======================================
The ECO stage's hold branch under test
======================================

The flow's routed databases leave the ECO stage no hold miss, so its hold branch never ran
in a flow run. ``make eco-hold-test`` (``tests/eco_hold/run.sh``) drives it on a copy of the
routed database and its SPEF: the hold uncertainty of both mode constraints is raised from 8
to 24 ps in copies, so that every endpoint with less than 16 ps of hold slack misses, and
``flow/eco.tcl`` runs unchanged in a scratch folder whose ``constraints/`` holds the copies.
``tests/eco_hold/check.tcl`` times a database against the raised constraints, both modes at
both corners. The test passes when the check fails on the routed database (the input has
misses, and the check can fail), the ECO record accounts for every hold miss, the router
reports no violation, and the check passes on the ECO database with its own extracted
SPEF: no setup miss, and no hold miss other than those that the record leaves, with their
reason, for want of setup slack.

Every run below started from ``6_final.odb`` and ``6_final.spef`` of ``clean-5`` (the
routed database of commit ``b2a4830``'s flow), with 8 threads. With the raised constraints
that database misses hold at 161 func endpoints (worst -8.3 ps at FF, on the cluster SRAM
write enable) and 6 shift endpoints (worst -3.6 ps), 161 pins in all, and setup at one
(-0.6 ps at SS, the miss that the flow's own ECO mends).

eco-hold-test-1: the ECO stage of commit 6ecbc3f
=================================================

The stage put one ``HB1xp67`` ahead of each of the 161 pins, made two threshold swaps for
the setup miss, took every wire off and routed the block again whole (0 router
violations, 1,175 s). The check then failed::

    check: func  hold  worst    -7.0 ps, 30 endpoints below 0
    check: func  setup worst     3.3 ps, 0 endpoints below 0
    check: shift hold  worst    -0.7 ps, 2 endpoints below 0
    check: shift setup worst   691.3 ps, 0 endpoints below 0
    check: 161 eco_hold cells
    check: FAIL (2)

Most of the 32 misses left were not misses before the ECO: the whole new route moved the
hold slack of untouched endpoints by up to 7 ps. For example
``u_acc2.u_bank0.u_macro/wdata_in[0]`` went from 0.0 to -7.0 ps and
``u_density.reciprocal_q[22][8]$_DFFE_PP_/SI`` from +1.6 to -2.7 ps, neither with an ECO cell
on its path. A single ``HB1xp67`` also sat ahead of every miss, whatever its size.

The cause was the whole new route, which the stage took after a threshold swap had dropped
the wires of its cell's nets (six opens in the resumed ``clean-5``). The stage was changed to:

- make the threshold swaps first, so that the delay cells are timed with them in;
- try, for each hold miss, ``BUFx2``, then ``HB1xp67`` to ``HB4xp67``, and keep the first that
  gives the pin 11 ps of hold slack while it keeps 5 ps of setup slack in func, both timed
  in the session; a pin that no cell mends keeps its miss, and the record lists the cells
  tried;
- route again only the nets of new and swapped cells, inside the incremental global route
  that the stage opens before its edits, and keep every other wire;
- time the ECO database on its own extracted wires, in a session of its own
  (``flow/eco_left.tcl``), and list what is left in the record (lines ``left``).

eco-hold-test-2: an intermediate version
========================================

A version with the incremental route but with the route stage's setup guard (no delay cell
where the setup slack is under three times the cell's FF delay plus 20 ps) put 154 cells
in, left seven pins for want of setup slack, routed 290 nets again with every other wire
kept, and took 690 s with 0 router violations. The seven misses left were exactly the
seven pins without a cell (``u_acc2.u_bank*.u_macro/wdata_in[0, 16, 32, 48]``, -1.5 to
-0.4 ps); setup was +7.7 ps and shift hold +0.1 ps. No untouched endpoint moved into a miss.
This run failed the check of that time, which allowed no hold miss at all. The guard was
then replaced by the timed one above: with ``HB1xp67`` ahead of
``u_acc2.u_bank1.u_macro/wdata_in[16]`` the pin's setup slack fell from 38.0 to -12.8 ps, a
cost of 51 ps at SS, which the guard's 50 ps had only just covered.

eco-hold-test-3: the timed choice, with no hold margin
======================================================

With the choice timed in the session but kept at the first cell that gave the pin 0 ps of
hold, 154 cells went in (all ``BUFx2``), the seven ``u_acc2`` write data pins were left (a
``BUFx2`` would have left them -0.6 to +0.5 ps of setup slack), 290 nets were routed again,
and the router reported 0 violations. On the extracted wires 29 func endpoints still missed
hold: the seven left pins, 21 cluster SRAM write data pins with a new ``BUFx2`` (worst -1.7 ps at
``u_cluster_buffer.u_ram0.u_macro/wd_in[22]``, timed +7.7 ps in the session) and
``u_acc2.u_bank0.u_macro/raddr_in[3]`` at -0.0 ps. Over the 154
cells, the hold slack timed in the session was 3.1 ps more on average than on the extracted
wires, and up to 10.3 ps more (``u_ram0.u_macro/wd_in[25]``, all of the worst five on the
cluster SRAM write data pins), because the two new nets carry no routed wire in the
session. The stage now keeps a cell only where it gives 11 ps of hold slack as timed in the
session. This margin was set from this run, and the next run is on the same database, so
it is not an independent test of the margin. In this run the final timing also stopped
inside the ECO session, because the sign-off helper's reference registers changed with the
new wires and OpenSTA cannot replace an input delay with a reference pin; that timing now
runs in ``flow/eco_left.tcl``, a session of its own.

eco-hold-test-4 and 5: the stage of commit fb9afa0
==================================================

``make eco-hold-test`` with the stage as released (``eco-hold-test-4``, 708 s, of which 311 s
detailed route; the stage then still held an unused counter, removed before the commit)::

    check: func  hold  worst    -8.3 ps, 161 endpoints below 0, 0 of them left by the ECO
    check: func  setup worst    -0.6 ps, 1 endpoints below 0, 0 of them left by the ECO
    check: shift hold  worst    -3.6 ps, 6 endpoints below 0, 0 of them left by the ECO
    check: shift setup worst   690.3 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: FAIL (168)
    eco-hold-test: record lists 161 hold endpoints, 154 delay cells and 7 left for want of setup slack
    290 nets routed again, every other wire kept
    check: func  hold     -1.4 ps  u_acc2.u_bank1.u_macro/wdata_in[16] (left by the ECO, with its reason)
    ...
    check: func  hold     -0.2 ps  u_acc2.u_bank0.u_macro/wdata_in[16] (left by the ECO, with its reason)
    check: func  hold     -0.1 ps  u_acc2.u_bank0.u_macro/raddr_in[3]
    check: func  hold  worst    -1.4 ps, 8 endpoints below 0, 7 of them left by the ECO
    check: func  setup worst     7.7 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: shift hold  worst     0.1 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: shift setup worst   690.3 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: 154 eco_hold cells
    check: FAIL (1)
    eco-hold-test: FAIL

The stage put in 47 ``BUFx2``, 68 ``HB1xp67`` and 39 ``HB2xp67`` and made two threshold
swaps. Every listed miss but the seven left ones is mended on the extracted wires. The test
fails on one endpoint: ``u_acc2.u_bank0.u_macro/raddr_in[3]``, which had +0.5 ps under the
raised constraints before the ECO and no ECO cell on its path, ends at -0.1 ps. The
detailed router moves the wires of neighbouring nets while it routes the new ones, and
that moved this endpoint by 0.6 ps. The stage runs one round, so such a shift is left for
another round; the record's ``left`` lines show it. With the real 8 ps uncertainty that
endpoint keeps +15.9 ps.

``eco-hold-test-5`` ran ``make eco-hold-test``'s script at commit ``2438b56`` on the routed
database of the release run ``clean-8`` (byte for byte that of ``clean-5``). It failed the
same way in 616 s, and its ECO record equals that of ``eco-hold-test-4`` line for line after
the first, which names the folder.

The test stays in as a failing test. What it shows about the stage:

- The hold branch mends misses of up to 8.3 ps with cells sized to the miss, routes only
  the touched nets, and leaves the router clean.
- Seven pins whose setup slack is under about 40 ps at SS cannot take any delay cell of the
  list without a setup miss; the stage leaves them and says so.
- The router's moves of neighbouring wires shift untouched endpoints by up to 0.6 ps in
  this run, against up to 7 ps with the whole new route of ``eco-hold-test-1``.

eco-hold-test-15: the routed database of release 1.2
====================================================

``make eco-hold-test`` ran on the routed database of ``clean-15`` (commit ``8ff5240``). With
the raised constraints that database misses hold at 2,176 func endpoints and 389 shift
endpoints, both worst at -7.7 ps at FF, so the check fails on it as it must::

    check: func  hold  worst    -7.7 ps, 2176 endpoints below 0, 0 of them left by the ECO
    check: func  setup worst    37.5 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: shift hold  worst    -7.7 ps, 389 endpoints below 0, 0 of them left by the ECO
    check: shift setup worst   717.1 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: FAIL (2565)

The ECO stage then **stopped** before any route::

    [INFO FLW-0954] leakage pass 2, batches of 12: 233 of 1498 SLVT cells with 25 ps of setup slack back to LVT
    Error: eco.tcl, 171 domain error: argument not in valid range
    eco-hold-test: FAIL, the ECO stage stopped (exit 1, log .../build/tests/eco_hold/eco.out)

The stage times each pin's hold gain in func. Its record lists 2,061 func misses and 390
shift misses, and it had placed a cell ahead of each of the 2,061 func pins when it stopped,
so it stopped on the first pin that misses in shift alone. A domain error in Tcl means that
the gain came out as not a number, which it does where the pin has no hold check in func and
its hold slack there reads infinite before and after the cell. Which pin it was, and why func
does not time it, was not traced. The
1.0 database had no such pin under the raised constraints. The stage of the flow never reached
that branch in ``clean-15``, whose ECO found no miss, so the release database is not affected.

The test stays in as a failing test, and the stage's hold branch is listed as open. The 1.0
failure, an untouched SRAM address pin moved by the ECO's detailed route, can neither be shown
gone nor seen again on 1.2, because the stage did not reach its route. A mend would time the
shift-only pins in shift; it was not made in release 1.2.

eco-hold-test-15b: the stage with shift-only misses mended in shift
-------------------------------------------------------------------

At commit ``8bd3ead`` the stage sorts the hold misses by whether func times them. A pin
whose func hold slack is not finite is mended with the shift constraints read, and func is
read back after them. The same test on the same ``clean-15`` database, from a working copy of
that commit, ran to the end in 969 s. The one shift-only pin was the first stage of the core
reset synchronizer::

    1 hold misses without a func hold check, timed in shift
    HB2xp67_ASAP7_75t_L ahead of u_core_reset_sync.stage1_q$_DFF_P_/D (hold -4.5 ps; with it hold +13.3 ps, setup 6770.7 ps)
    eco-hold-test: record lists 2062 hold endpoints, 2059 delay cells and 3 left for want of setup slack
    4118 nets routed again, every other wire kept

The router reported no violation, and the check on the ECO database's own extracted wires
failed on 19 endpoints::

    check: func  hold  worst    -0.9 ps, 21 endpoints below 0, 3 of them left by the ECO
    check: func  setup worst     3.4 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: shift hold  worst    -0.5 ps, 1 endpoints below 0, 0 of them left by the ECO
    check: shift setup worst   717.1 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: FAIL (19)
    eco-hold-test: FAIL

Three of the 21 func misses are pins that the stage left for want of setup slack, as its
record says. The other 18, and the one shift miss, are endpoints that had no miss before the
ECO and got no cell, among them ``u_acc1.write_energy_q[12]`` at -0.5 ps and 14 scan inputs
at -0.0 to -0.2 ps. This is the failure of 1.0 again, at the scale of 2,059 new cells against
154: the detailed route of the new nets moves neighbouring wires and shifts untouched
endpoints by up to about 0.5 ps, and the stage runs one round. The test stays in as a
failing test, and this limit of the stage stays listed. With the real 8 ps hold uncertainty
the release database has no hold miss, and its ECO stage adds no cell.

eco-hold-test-17: the stage in rounds
-------------------------------------

From release 1.3 the stage runs in rounds (``flow/eco_rounds.sh``). Each round is timed on
its own extracted wires in a session of its own (``flow/eco_left.tcl``), and a hold miss
that it leaves goes to another round, unless an earlier round gave that pin up for want of
setup slack, up to three rounds. A later round starts from the database and SPEF of the
round before, skips the leakage recovery and mends only what it finds. The test runs the
stage through ``flow/eco_rounds.sh`` and accounts for every pin that any round lists.

Run ``eco-hold-test-17`` drove the stage of commit ``8f6a2b5`` on the routed database of the
1.3 base (run ``v13b``, the database that ``clean-17`` rebuilt), with 8 threads. The raised
constraints gave 2,128 func and 393 shift misses (worst -9.2 ps and -7.9 ps at FF)::

    eco round 0 on .../6_final.odb with its SPEF, both corners
    2028 new cells
    4056 nets routed again, every other wire kept
    eco: round 0 leaves 15 hold misses, 15 not yet given up
    eco round 1 on .../7_eco.odb with its SPEF, both corners
    15 new cells
    30 nets routed again, every other wire kept
    eco: round 1 leaves 0 hold misses, 0 not yet given up
    eco-hold-test: 2 rounds; record lists 2043 hold endpoints, 2043 delay cells and 0 left for want of setup slack

Round 0 left 15 endpoints that had no miss before it and got no cell, at -0.8 ps to -0.0 ps
(``u_readout.history_q[471]`` D the worst, and 12 scan inputs), the neighbours that its route
moved, as in ``eco-hold-test-15b``. Round 1 put an ``HB2xp67`` ahead of each, which routed only
its 30 nets, and its own route moved no endpoint under 0 ps. The router reported no
violation, and the check passed::

    check: func  hold  worst     0.0 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: func  setup worst    23.3 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: shift hold  worst     0.0 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: shift setup worst   721.1 ps, 0 endpoints below 0, 0 of them left by the ECO
    check: PASS
    eco-hold-test: PASS

The moved endpoints of 1.0 and 1.2 are therefore gone on this database because a second
round mends them, not because the route no longer moves them. A second round moves far
fewer wires (30 nets against 4,056), which is why it converged here. No pin was given up for
want of setup slack in this run, so the given-up path of the rounds was not exercised by it.
The worst hold after the stage is 0.0 ps, with no margin beyond the raised uncertainty.

Release 1.4 (eco-hold-test-19, FAIL)
====================================

``make eco-hold-test`` at commit ``2017e04`` on the routed database of ``clean-19``, with the
hold uncertainty raised in the 1.2 GHz constraints that the flow closes under, failed. The
check failed on the input as it must: 2,330 hold misses under the raised uncertainty, the
worst -2.3 ps on ``u_acc2.forward_word_q[0]/SI`` in func. Round 0 of the ECO stage made its
12 threshold swaps for setup and put 1,930 delay cells ahead of the misses, and its detailed
route then stopped with ``DRT-1231``: the scan input pin of
``u_density.g_reciprocal_entry[22].value_q[10]`` had no access point. No database was written,
so the rounds and the check after the ECO did not run. On the 1.3 base the same test passed
with 2,043 cells in two rounds (``eco-hold-test-17``).

The stage does not handle a pin that loses its access point when many delay cells are
placed around it. A known remedy is to destroy the wires of the nets on such a pin too and
route again; it was not tried in this release. The failing test stays in, and it is listed
in the release notes. The flow's own runs (``clean-18``, ``clean-19``) gave the ECO stage no
hold miss, so the branch that failed here did not run in them.

Release 1.5 (eco-hold-test-22, FAIL)
====================================

``make eco-hold-test`` at commit ``21e2975`` on the routed database of ``clean-22`` failed in
824 s. The check failed on the input as it must, with 2,248 func and 374 shift hold misses
under the raised uncertainty::

    check: func  hold  worst    -9.0 ps, 2248 endpoints below 0, 0 of them left by the ECO
    check: shift hold  worst    -6.7 ps, 374 endpoints below 0, 0 of them left by the ECO
    check: FAIL (2622)

Round 0 of the ECO stage put a delay cell ahead of 2,239 misses, gave up 39 for want of setup
slack, made 4 threshold swaps and 2,197 new cells, and routed the 4,394 touched nets again
with 0 router violations, so the ``DRT-1231`` stop of ``eco-hold-test-19`` did not recur. It
left 40 hold misses, 8 of them not yet given up, and setup paths into
``u_ingest1.queue_q`` at +2.1 ps and up, under the 15 ps target. Round 1 then stopped in its
incremental global route::

    eco: round 0 leaves 40 hold misses, 8 not yet given up
    [INFO RSZ-0026] Removed 6 buffers.
    [ERROR GRT-0013] Net _07347_ is not present in FastRouteCore structures when trying to merge with net eco_hold_100098576
    Error: eco.tcl, 216 GRT-0013
    eco: round 1 stopped

In round 1, a delay cell that the stage tries ahead of a pin and then takes out again with
``remove_buffers``, because no cell of its list keeps setup, is removed between
``global_route -start_incremental`` and ``-end_incremental``. Asked to merge the removed cell's
nets, the global router did not hold one of them (``_07347_``). No round-1 database was written, so the check after the ECO
did not run. The stage was not mended in this release, which changes no flow script. The
failing test stays in and is listed in the release notes. The flow's own run (``clean-22``)
gave the ECO stage no hold miss, so the branch that failed here did not run there.
