=========================
Hold cells of release 1.5
=========================

The tables below were written by ``make hold-classes`` (``scripts/hold_classes.tcl`` and ``scripts/hold_classes.py``) on the build of run ``clean-22``; only this title and sentence were added by hand.

The final database ``7_eco.odb`` of clean-22 contains 1,112 hold cells. Each is counted once, under
the stage and repair call that added it and under the class of the endpoints that it serves. The
cells are the buffers that ``repair_timing -hold`` names ``hold<N>``, the delay cells
``route_hold_*`` of the route stage and the delay cells ``eco_hold_*`` of the ECO stage.

Hold cells by class
-------------------

====================================================  ========  =========  =====================  =========  ========  =================  ===  =====
class                                                 CTS func  CTS shift  GRT func, flow repair  GRT shift  GRT func  route, both modes  ECO  total
====================================================  ========  =========  =====================  =========  ========  =================  ===  =====
1. scan input, launch flop under the same clock leaf  0         0          0                      0          0         0                  0    0
2. scan input, launch flop under another clock leaf   30        0          2                      55         318       0                  0    405
3. SRAM input                                         39        0          0                      0          181       0                  0    220
4. data input fed from an input port                  186       2          0                      33         29        0                  0    250
5. other functional pin                               6         0          1                      36         194       0                  0    237
all hold cells                                        261       2          3                      124        722       0                  0    1,112
====================================================  ========  =========  =====================  =========  ========  =================  ===  =====

Hold cells by master
--------------------

===========  ========  =========  =====================  =========  ========  =================  ===  =====
master       CTS func  CTS shift  GRT func, flow repair  GRT shift  GRT func  route, both modes  ECO  total
===========  ========  =========  =====================  =========  ========  =================  ===  =====
BUFx2        0         0          3                      0          0         0                  0    3
HB4xp67      261       2          0                      124        722       0                  0    1,109
all masters  261       2          3                      124        722       0                  0    1,112
===========  ========  =========  =====================  =========  ========  =================  ===  =====

Attribution
-----------

The stage of a cell is the first database that holds its name. Within the clock tree and
global-route stages the number of ``hold<N>`` follows the order in which the cells were made,
because the counter behind the names is kept in the database across stages. The sorted numbers of a
stage are therefore split by the counts of the ``Inserted N hold buffers`` lines, in the order of
the calls in the stage log, and the counts must add up to the cells found. The first cell of each
call stands above the endpoint of the call's first verbose row (5 calls checked), and every endpoint
that a verbose row shows mended lies below a cell of its own call (153 rows checked). The functional
constraints have no hold check from the reset ports, so a cell on a reset path must come from a
shift call.

=====================  =========================================================  =========================
column                 cell numbers                                               cells on reset-port paths
=====================  =========================================================  =========================
CTS func               ``hold4833`` to ``hold5093``, 0 numbers unused in between  0
CTS shift              ``hold5094`` to ``hold5095``, 0 numbers unused in between  2
GRT func, flow repair  ``hold5505`` to ``hold5507``, 0 numbers unused in between  0
GRT shift              ``hold5508`` to ``hold5631``, 0 numbers unused in between  0
GRT func               ``hold5632`` to ``hold6353``, 0 numbers unused in between  0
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
2. scan input, launch flop under another clock leaf   405          0            0             0             0            0
3. SRAM input                                         173          0            0             47            0            41
4. data input fed from an input port                  0            250          0             0             0            0
5. other functional pin                               227          0            0             10            0            5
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
2. scan input, launch flop under another clock leaf   389                           0                   0
3. SRAM input                                         177                           0                   0
4. data input fed from an input port                  2                             0                   0
5. other functional pin                               220                           0                   0
====================================================  ============================  ==================  ============================

No hold cell that a stage added was removed by a later stage.

Cell count
----------

========================================  ===============  =============
instances                                 ``6_final.odb``  ``7_eco.odb``
========================================  ===============  =============
all instances                             108,428          108,428
without taps                              104,525          104,525
without fillers and decaps                48,509           48,509
without taps, fillers and decaps          44,606           44,606
without taps, fillers, decaps and macros  44,596           44,596
========================================  ===============  =============

