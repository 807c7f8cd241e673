Global-route hold estimate against extraction, release 1.0
==========================================================

Release 1.0 of Celestite-PUC was built by the clean-8 run of ``make signoff``. Its global
route repairs hold to a flat margin of 20 ps (``GRT_HOLD_MARGIN``) on top of the 8 ps hold
uncertainty of both SDC files, and ``flow/route.tcl`` adds delay cells after detailed routing
below 7 ps (``ROUTE_HOLD_MARGIN``). This note measures, per endpoint class, how far the
global-route estimate of FF hold slack lies from the extracted figure of the final layout,
and derives a global-route margin for each class from it.

Method
------

``scripts/hold_estimate.tcl`` was run twice with ``openroad -threads 4`` on the clean-8
databases. Both sessions read the SS and FF Liberty of LVT and SLVT and the two SRAM views
into the corners ``slow`` and ``fast``, as ``CORNERS`` does in the flow, and read the modes
through ``flow/modes.tcl``.

============  =============  ===============================================  ===========
session       database       parasitics                                        wall time
============  =============  ===============================================  ===========
estimate      ``5_1_grt``    ``estimate_parasitics -global_routing``           46 s
extracted     ``6_final``    ``6_final.spef`` read for each corner             61 s
============  =============  ===============================================  ===========

The global-route database holds its routes (``grt::have_routes`` is 1 and all 55,829
multi-pin nets carry guides), so the estimate needs no new global route. The
``route.guide`` of the results folder was not used, because it is written before
``flow/global_route.tcl`` adds its hold buffers. In the extracted session every driver
with a load is annotated from the SPEF.

The modes are read once, after the parasitics, because the port budgets are set against
the mean clock arrival that the SDC measures when it is read. A second read with other
parasitics adds budgets at another reference pin instead of replacing the first ones (the
output ports moved by about 2 ps when func was read before and after the estimate). Class 4
is timed from that mean arrival, so its difference includes the change of the mean arrival
between the two sessions.

Each session takes, per mode and endpoint, the worst FF hold path over all path groups,
the worst SS hold slack and, in func, the worst SS setup slack. The class follows from the
worst FF hold path of the global-route session:

=====  ==================================================================================
class  endpoint
=====  ==================================================================================
1      SI pin, start flop clocked from the same tree buffer or clock gate
2      SI pin, start flop clocked from another leaf
3      input pin of an SRAM macro
4      path that starts at an input port (first scan inputs of the chains included)
5      any other pin (D pins, clock-gate enables, output ports)
=====  ==================================================================================

Cells on a worst path that are absent from an earlier database are counted with their
delay, taken from the arrival at the cell input to the arrival at the pin after it. Against
``5_1_grt`` this finds the 221 ``route_hold`` cells of the route stage, and against
``4_cts`` the cells added at global route. ``scripts/hold_estimate.py`` matches the two
tables (18,420 endpoints in both, none in one only) and forms extracted minus estimate.
Percentiles are linear between the nearest ranks.

Results
-------

Hold at FF, extracted minus estimate in ps, every matched endpoint without a route-stage
cell on its worst path:

=====  =====  =====  ====  ===  =====  =======  =======
mode   class  count  mean  std  worst  1st pct  5th pct
=====  =====  =====  ====  ===  =====  =======  =======
func   1      4541   -0.9  1.0  -11.3  -4.1     -2.3
func   2      2344   -0.1  3.7  -13.9  -8.7     -3.8
func   3      1201   -5.9  3.8  -21.0  -18.8    -12.9
func   4      618    9.8   4.2  -8.0   -3.7     -1.1
func   5      6538   -2.4  3.6  -29.1  -16.9    -9.6
shift  1      923    -1.0  0.9  -11.3  -3.7     -2.1
shift  2      460    -0.7  1.8  -8.6   -6.9     -3.0
shift  4      150    -1.3  5.1  -58.1  -11.8    -2.8
shift  5      1424   -2.1  2.9  -34.2  -18.5    -4.9
=====  =====  =====  ====  ===  =====  =======  =======

The largest differences sit on endpoints with a large slack (clock-gate enables, the
``u_cluster_buffer.read_ram_q`` fan-out, ``rst_n`` into a gate enable in shift at 368 ps).
Those endpoints never come near a margin. The margin only acts on endpoints near it, so the
next table keeps the endpoints under 40 ps at global route. It also takes in the endpoints
behind a route-stage cell, with the cell's delay taken out, because they are the tail of
the distribution:

=====  =====  =====  ====  ===  =====  =======  =======
mode   class  count  mean  std  worst  1st pct  5th pct
=====  =====  =====  ====  ===  =====  =======  =======
func   1      4507   -0.9  0.9  -8.8   -3.8     -2.3
func   2      2440   -0.6  4.4  -21.0  -14.8    -7.3
func   3      357    -6.7  5.0  -22.5  -20.1    -16.9
func   4      597    9.9   4.1  -8.0   -3.5     -1.0
func   5      2884   -1.2  2.2  -20.2  -6.9     -3.4
shift  1      919    -0.9  0.8  -6.9   -3.1     -2.1
shift  2      458    -0.7  1.7  -7.6   -6.6     -3.0
shift  4      49     -0.8  1.1  -2.2   -2.2     -2.0
shift  5      476    -1.3  1.3  -5.5   -4.6     -2.9
=====  =====  =====  ====  ===  =====  =======  =======

Endpoints behind a route-stage cell, hold at FF in ps:

====  =====  =====  ==============  ============  =============  ===============
mode  class  count  mean with cell  mean without  worst without  5th pct without
====  =====  =====  ==============  ============  =============  ===============
func  2      106    4.4             -12.6         -28.4          -19.4
func  3      99     13.8            -13.9         -22.5          -19.9
func  5      16     7.1             -5.4          -20.2          -17.4
====  =====  =====  ==============  ============  =============  ===============

The class 2 tail is made of register-port flops (``clk_regs`` leaves) feeding the SI pins
of ``u_correction.area_q`` behind the ``area_clk`` gate, where the two clock arrivals are
estimated apart. The class 3 tail is address pins of the bank macros, each clocked straight
from its port gate. Class 5 holds two route-stage endpoints at -20.2 and -16.4 ps, both D
pins of ``u_ring_sort`` fed from ``u_readout`` on another leaf. Its endpoints on one leaf
reach only -12.4 ps.

Setup at SS in func, extracted minus estimate in ps:

====  =====  =====  ====  ====  =====  =======  =======
mode  class  count  mean  std   worst  1st pct  5th pct
====  =====  =====  ====  ====  =====  =======  =======
func  1      4541   2.6   2.0   -16.2  -0.9     0.4
func  2      2344   2.7   4.2   -18.5  -11.7    -2.9
func  3      1201   19.1  8.6   2.8    4.0      5.8
func  4      618    3.0   8.0   -18.9  -16.8    -12.5
func  5      6538   27.1  23.6  -19.7  -5.8     1.3
====  =====  =====  ====  ====  =====  =======  =======

What the flat margin bought
---------------------------

Only 32 endpoints of the global-route database lie between 0 and 20 ps, because the repair
has already lifted the rest. The slack before the repair is taken as the slack less the
delay of the cells that global route added on the worst path. On that basis nearly every
endpoint that got delay at global route was above 0 ps before it, so the delay served the
margin alone:

=====  =====  =========  ==========  ================  ==========  ==============  ==============
mode   class  endpoints  0 to 20 ps  with added cells  mean added  under 0 before  0 to 20 before
=====  =====  =========  ==========  ================  ==========  ==============  ==============
func   1      4541       9           2743              13.0        0               2749
func   2      2450       9           1972              13.9        10              1965
func   3      1300       3           193               14.0        8               157
func   4      618        1           497               12.8        0               409
func   5      6554       3           260               13.0        1               192
shift  1      923        6           543               13.0        0               547
shift  2      460        0           394               13.7        0               394
shift  4      150        0           119               11.8        0               37
shift  5      1424       1           53                13.4        1               16
=====  =====  =========  ==========  ================  ==========  ==============  ==============

The repair log ends its func pass at 20.000 ps, while the written database has a worst FF
hold slack of 18.2 ps (``u_correction.cout_data[41]`` SI). Detailed placement and the
incremental route after the repair took that difference.

Recommended margins
-------------------

The 8 ps hold uncertainty stays in the SDC, so the global-route margin has to cover only
the estimate error. Each margin below covers the worst difference measured among the
endpoints under 40 ps in either mode, rounded up to a whole picosecond, plus 1 ps. The
worst figure is used instead of the 1st percentile, because the route-stage check cannot be
counted on to catch the tail (see the findings below).

=====  ==================  ====================  ======
class  worst, near set ps  1st pct, near set ps  margin
=====  ==================  ====================  ======
1      -8.8                -3.8                  10 ps
2      -21.0               -14.8                 22 ps
3      -22.5               -20.1                 24 ps
4      -8.0                -3.5                  9 ps
5      -20.2               -6.9                  22 ps
=====  ==================  ====================  ======

With these margins the endpoints that need delay at global route fall from 5,491 to 2,784 in
func and from 995 to 460 in shift. The delay to be added falls from 28.6 to 21.3 ns in func,
because classes 2, 3 and 5 now get more. Classes 1 and 4 give up almost all of their delay
cells (3,742 endpoints counted in each mode fall to 41, about one buffer each). Once the
route-stage check times with extracted parasitics, margins at the 1st percentile plus 1 ps
(5, 16, 22, 5 and 8 ps) leave about one endpoint in a hundred at each margin to that check.
They would cut the func endpoints needing delay to 1,778 and the delay to 7.5 ns.

Findings
--------

The hold pass of ``flow/route.tcl`` times without wire parasitics. ``extract_parasitics``
stores its results in the database and does not annotate the timer, and the script reads
no SPEF afterwards. In a session on ``6_final.odb`` that runs the same two commands,
``report_parasitic_annotation`` reports ``Found 56408 unannotated drivers`` and every slack
equals that of a session without parasitics. With the cell's delay taken out, all 221
endpoints that got a ``route_hold`` cell are under 7 ps in a timing without wire
parasitics, but only 23 of them are under 7 ps on the final SPEF. Writing the SPEF and
reading it back, as the final report does, would fix this.

In shift the timer holds the ``CLK`` to ``GCLK`` arc of every ``ICGx1`` as constant,
because ``scan_en`` ties ``SE`` to 1 (``report_disabled_edges``: ``u_icg CLK GCLK constant
SE=1``). Shift therefore has 2,957 hold endpoints against 15,463 in func, and no SRAM pin.
The SI pins behind a gate are timed in func only, where their hold checks stay active.

Limits of the measurement
-------------------------

The figures come from one run with one seed. The final layout was routed afresh by
``flow/route.tcl`` after its cells went in, so the difference includes that second route.
The slack before the global-route repair and the slack without a route-stage cell are both
arithmetic on the worst path and ignore resizing and load changes. 241 matched endpoints
have another class on the extracted worst path and keep their global-route class. A
cross-check with only the FF libraries loaded gave the same FF hold slacks within 0.5 ps.
Hold at SS was read but is not summarised, because it is 28.6 ps or more at every extracted
endpoint. Setup was read in func only.

Commands
--------

::

   R=build/flow/results/asap7/puc/closure   # in the build of clean-8
   HOLD_ESTIMATE_ODB=$R/5_1_grt.odb HOLD_ESTIMATE_PRIOR_ODB=$R/4_cts.odb \
     HOLD_ESTIMATE_CSV=grt.csv openroad -threads 4 -no_init -exit scripts/hold_estimate.tcl
   HOLD_ESTIMATE_ODB=$R/6_final.odb HOLD_ESTIMATE_SPEF=$R/6_final.spef \
     HOLD_ESTIMATE_PRIOR_ODB=$R/5_1_grt.odb HOLD_ESTIMATE_CSV=final.csv \
     openroad -threads 4 -no_init -exit scripts/hold_estimate.tcl
   scripts/hold_estimate.py grt.csv final.csv --proposal 1=10,2=22,3=24,4=9,5=22
