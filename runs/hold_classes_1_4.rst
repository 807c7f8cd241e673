Hold cells of release 1.4
=========================

The tables below were written by ``make hold-classes`` (``scripts/hold_classes.tcl`` and ``scripts/hold_classes.py``) on the build of run ``clean-19``; only this title and sentence were added by hand.

The final database ``7_eco.odb`` of clean-19 contains 1,146 hold cells. Each is counted once, under
the stage and repair call that added it and under the class of the endpoints that it serves. The
cells are the buffers that ``repair_timing -hold`` names ``hold<N>``, the delay cells
``route_hold_*`` of the route stage and the delay cells ``eco_hold_*`` of the ECO stage.

Hold cells by class
-------------------

====================================================  ========  =========  =====================  =========  ========  =================  ===  =====
class                                                 CTS func  CTS shift  GRT func, flow repair  GRT shift  GRT func  route, both modes  ECO  total
====================================================  ========  =========  =====================  =========  ========  =================  ===  =====
1. scan input, launch flop under the same clock leaf  0         0          0                      0          0         0                  0    0
2. scan input, launch flop under another clock leaf   17        0          3                      53         331       0                  0    404
3. SRAM input                                         27        0          1                      1          232       0                  0    261
4. data input fed from an input port                  185       2          0                      34         5         0                  0    226
5. other functional pin                               4         0          0                      23         225       3                  0    255
all hold cells                                        233       2          4                      111        793       3                  0    1,146
====================================================  ========  =========  =====================  =========  ========  =================  ===  =====

Hold cells by master
--------------------

===========  ========  =========  =====================  =========  ========  =================  ===  =====
master       CTS func  CTS shift  GRT func, flow repair  GRT shift  GRT func  route, both modes  ECO  total
===========  ========  =========  =====================  =========  ========  =================  ===  =====
BUFx2        0         0          4                      0          0         0                  0    4
HB1xp67      0         0          0                      0          0         3                  0    3
HB4xp67      233       2          0                      110        793       0                  0    1,138
HB4xp67 SL   0         0          0                      1          0         0                  0    1
all masters  233       2          4                      111        793       3                  0    1,146
===========  ========  =========  =====================  =========  ========  =================  ===  =====

Attribution
-----------

The stage of a cell is the first database that holds its name. Within the clock tree and
global-route stages the number of ``hold<N>`` follows the order in which the cells were made,
because the counter behind the names is kept in the database across stages. The sorted numbers of a
stage are therefore split by the counts of the ``Inserted N hold buffers`` lines, in the order of
the calls in the stage log, and the counts must add up to the cells found. The first cell of each
call stands above the endpoint of the call's first verbose row (5 calls checked), and every endpoint
that a verbose row shows mended lies below a cell of its own call (152 rows checked). The functional
constraints have no hold check from the reset ports, so a cell on a reset path must come from a
shift call.

=====================  =========================================================  =========================
column                 cell numbers                                               cells on reset-port paths
=====================  =========================================================  =========================
CTS func               ``hold4761`` to ``hold4993``, 0 numbers unused in between  0
CTS shift              ``hold4994`` to ``hold4995``, 0 numbers unused in between  2
GRT func, flow repair  ``hold5400`` to ``hold5403``, 0 numbers unused in between  0
GRT shift              ``hold5404`` to ``hold5514``, 0 numbers unused in between  1
GRT func               ``hold5515`` to ``hold6307``, 0 numbers unused in between  0
route, both modes      ``route_hold_*``, named by ``flow/route.tcl``              0
ECO                    ``eco_hold_*``, named by ``flow/eco.tcl``                  0
=====================  =========================================================  =========================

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
1. scan input, launch flop under the same clock leaf  0            0            0             0             0            0
2. scan input, launch flop under another clock leaf   404          0            0             0             0            0
3. SRAM input                                         199          0            0             62            0            59
4. data input fed from an input port                  0            226          0             0             0            0
5. other functional pin                               252          0            0             3             0            13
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
1. scan input, launch flop under the same clock leaf  0                             0                   0
2. scan input, launch flop under another clock leaf   386                           0                   0
3. SRAM input                                         199                           0                   0
4. data input fed from an input port                  2                             0                   0
5. other functional pin                               234                           0                   0
====================================================  ============================  ==================  ============================

No hold cell that a stage added was removed by a later stage.

Cell count
----------

========================================  ===============  =============
instances                                 ``6_final.odb``  ``7_eco.odb``
========================================  ===============  =============
all instances                             105,485          105,485
without taps                              101,592          101,592
without fillers and decaps                46,779           46,779
without taps, fillers and decaps          42,886           42,886
without taps, fillers, decaps and macros  42,876           42,876
========================================  ===============  =============

