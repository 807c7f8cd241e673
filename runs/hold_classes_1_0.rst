Hold cells of release 1.0
=========================

The tables below were written by ``make hold-classes`` (``scripts/hold_classes.tcl`` and ``scripts/hold_classes.py``) on the build of run ``clean-8``; only this sentence was added by hand.

The final database ``7_eco.odb`` of release 1.0 (run ``clean-8``) contains 7,476 hold cells. Each is
counted once, under the stage and repair call that added it and under the class of the endpoints
that it serves. The cells are the buffers that ``repair_timing -hold`` names ``hold<N>``, the delay
cells ``route_hold_*`` of the route stage and the delay cells ``eco_hold_*`` of the ECO stage.

Hold cells by class
-------------------

====================================================  ========  =========  =====================  =========  ========  =================  ===  =====
class                                                 CTS func  CTS shift  GRT func, flow repair  GRT shift  GRT func  route, both modes  ECO  total
====================================================  ========  =========  =====================  =========  ========  =================  ===  =====
1. scan input, launch flop under the same clock leaf  0         0          1                      537        2,145     0                  0    2,683
2. scan input, launch flop under another clock leaf   778       0          130                    375        1,488     106                0    2,877
3. SRAM input                                         244       0          3                      3          147       99                 0    496
4. data input fed from an input port                  834       7          46                     36         115       0                  0    1,038
5. other functional pin                               191       0          7                      6          162       16                 0    382
all hold cells                                        2,047     7          187                    957        4,057     221                0    7,476
====================================================  ========  =========  =====================  =========  ========  =================  ===  =====

Hold cells by master
--------------------

===========  ========  =========  =====================  =========  ========  =================  ===  =====
master       CTS func  CTS shift  GRT func, flow repair  GRT shift  GRT func  route, both modes  ECO  total
===========  ========  =========  =====================  =========  ========  =================  ===  =====
BUFx2        2,047     7          187                    957        4,057     0                  0    7,255
HB1xp67      0         0          0                      0          0         164                0    164
HB2xp67      0         0          0                      0          0         43                 0    43
HB3xp67      0         0          0                      0          0         14                 0    14
all masters  2,047     7          187                    957        4,057     221                0    7,476
===========  ========  =========  =====================  =========  ========  =================  ===  =====

Attribution
-----------

The stage of a cell is the first database that holds its name. Within the clock tree and
global-route stages the number of ``hold<N>`` follows the order in which the cells were made,
because the counter behind the names is kept in the database across stages. The sorted numbers of a
stage are therefore split by the counts of the ``Inserted N hold buffers`` lines, in the order of
the calls in the stage log, and the counts must add up to the cells found. The first cell of each
call stands above the endpoint of the call's first verbose row (5 calls checked), and every endpoint
that a verbose row shows mended lies below a cell of its own call (688 rows checked). The functional
constraints have no hold check from the reset ports, so a cell on a reset path must come from a
shift call.

=====================  ===========================================================  =========================
column                 cell numbers                                                 cells on reset-port paths
=====================  ===========================================================  =========================
CTS func               ``hold7774`` to ``hold9820``, 0 numbers unused in between    0
CTS shift              ``hold9821`` to ``hold9827``, 0 numbers unused in between    7
GRT func, flow repair  ``hold10301`` to ``hold10487``, 0 numbers unused in between  0
GRT shift              ``hold10488`` to ``hold11444``, 0 numbers unused in between  1
GRT func               ``hold11445`` to ``hold15501``, 0 numbers unused in between  0
route, both modes      ``route_hold_*``, named by ``flow/route.tcl``                0
ECO                    ``eco_hold_*``, named by ``flow/eco.tcl``                    0
=====================  ===========================================================  =========================

The route stage times both modes in one pass and gives each endpoint under its margin one delay
cell, so its cells carry no single mode. An ECO cell takes the modes in which its pin missed in
``7_eco_changes.txt``.

Classes
-------

The endpoints of a cell are the flop, clock-gate, macro and output-port pins reached from its output
through buffers, hold cells and logic. Its source is found back from its input through buffers,
inverters and hold cells, and is a flop, a port, a macro or a logic gate. An endpoint is an SRAM
input (class 3) when it is a macro pin, else a data input fed from an input port (class 4) when the
source is an input port. A scan input reached through repeaters alone from a source flop is class 1
when one tree buffer or clock gate drives both clock pins, and class 2 otherwise. Every other
endpoint is class 5. A cell counts under the class of most of its endpoints, and a tie goes to the
lower class number. A mixed cell serves endpoints of more than one class.

====================================================  ===========  ===========  ============  ============  ===========  ===========
class                                                 source flop  source port  source macro  source logic  source none  mixed cells
====================================================  ===========  ===========  ============  ============  ===========  ===========
1. scan input, launch flop under the same clock leaf  2,683        0            0             0             0            35
2. scan input, launch flop under another clock leaf   2,877        0            0             0             0            30
3. SRAM input                                         304          0            0             192           0            103
4. data input fed from an input port                  0            1,038        0             0             0            6
5. other functional pin                               192          0            0             190           0            107
====================================================  ===========  ===========  ============  ============  ===========  ===========

Shared nets
-----------

Hold repair moves onto its new cell only the loads that miss, so a load left beside a cell on its
input net had no hold need there. A cell at the head of a port net delays every path from that port,
and it fans out to paths that may not have needed it when it serves more than one endpoint. Which of
those paths needed the delay is not timed here.

====================================================  ============================  ==================  ============================
class                                                 other loads on the input net  head of a port net  port head, several endpoints
====================================================  ============================  ==================  ============================
1. scan input, launch flop under the same clock leaf  2,624                         0                   0
2. scan input, launch flop under another clock leaf   2,093                         0                   0
3. SRAM input                                         212                           0                   0
4. data input fed from an input port                  2                             225                 176
5. other functional pin                               43                            0                   0
====================================================  ============================  ==================  ============================

No hold cell that a stage added was removed by a later stage.

Cell count
----------

========================================  ===============  =============
instances                                 ``6_final.odb``  ``7_eco.odb``
========================================  ===============  =============
all instances                             124,671          124,671
without taps                              120,733          120,733
without fillers and decaps                59,447           59,447
without taps, fillers and decaps          55,509           55,509
without taps, fillers, decaps and macros  55,499           55,499
========================================  ===============  =============

The release figure of 55,499 placed cells is the count without taps, fillers, decaps and the ten
SRAM macros, which is how the SLVT share check of ``scripts/check_floorplan.tcl`` counts the final
database (``ok: SLVT share 8.3% of 55499 cells`` in the ``make signoff`` run of ``clean-8``). The
count is the same in ``6_final.odb`` and ``7_eco.odb``, because the ECO stage of ``clean-8`` made
two threshold swaps and added no cell. Without taps, fillers and decaps alone the count is 55,509.
