Global-route hold estimate against extraction, release 1.2
==========================================================

``make hold-estimate`` was run on the build of run ``clean-15`` (commit ``8ff5240``), with
the same scripts and sessions as on release 1.0 (``hold_estimate_1_0.rst``): the global-route
database ``5_1_grt`` with the global-route estimate, and ``6_final`` with its SPEF read for
each corner. Everything after the margin table, from the class key on, was written by
``scripts/hold_estimate.py`` and is copied unchanged.

The margins of ``flow/config.mk`` were set from 1.0, each class's worst difference among the
endpoints within 40 ps at global route plus 1 ps. On 1.2 every class lies inside its margin,
so the margins are kept:

====================================================  ===========  ===========  ======
Class                                                 1.0 worst    1.2 worst    Margin
====================================================  ===========  ===========  ======
1. scan input, launch flop on the same leaf           8.8 ps       9.1 ps       10 ps
2. scan input, launch flop on another leaf            21.0 ps      8.7 ps       22 ps
3. SRAM input                                         22.5 ps      12.2 ps      24 ps
4. path from an input port                            8.0 ps       8.2 ps       9 ps
5. other functional pin                               20.2 ps      9.3 ps       22 ps
====================================================  ===========  ===========  ======

The 1.2 worst is the larger of the func and shift figures in the table of endpoints under
40 ps at global route below. Classes
1 and 4 keep 0.9 and 0.8 ps of their margins, the other three more than 10 ps, so those
three margins are larger than 1.2 needs. They were not lowered, because a lower margin would
have to be judged by another full run.

=====  ========================================
class  endpoint
=====  ========================================
1      scan input, launch flop on the same leaf
2      scan input, launch flop on another leaf
3      SRAM input
4      path from an input port
5      other functional pin
=====  ========================================

Hold at FF, extracted minus estimate in ps, every matched endpoint without a route-stage cell on its worst path:

=====  =====  =====  ====  ===  =====  =======  =======
mode   class  count  mean  std  worst  1st pct  5th pct
=====  =====  =====  ====  ===  =====  =======  =======
func   1      6542   -0.7  0.9  -12.1  -3.7     -1.9
func   2      449    -1.4  2.8  -14.3  -8.8     -6.8
func   3      1300   -5.7  1.8  -12.7  -10.0    -8.8
func   4      579    2.7   2.2  -5.5   -3.9     -1.4
func   5      6817   -0.9  4.2  -19.8  -10.7    -7.3
shift  1      1401   -0.7  0.7  -8.6   -3.4     -1.8
shift  2      67     -1.4  1.3  -5.3   -4.5     -3.8
shift  4      478    -0.4  2.3  -29.7  -5.7     -2.9
shift  5      1089   -2.2  2.2  -19.8  -10.6    -6.2
=====  =====  =====  ====  ===  =====  =======  =======

Endpoints behind a route-stage delay cell, hold at FF in ps; the cell's own delay (its input to the pin after it) is taken out in the last three columns:

====  =====  =====  ==============  ============  =============  ===============
mode  class  count  mean with cell  mean without  worst without  5th pct without
====  =====  =====  ==============  ============  =============  ===============
====  =====  =====  ==============  ============  =============  ===============

Hold at FF, extracted minus estimate in ps, endpoints under 40 ps at global route, those behind a route-stage cell counted with its delay taken out:

=====  =====  =====  ====  ===  =====  =======  =======
mode   class  count  mean  std  worst  1st pct  5th pct
=====  =====  =====  ====  ===  =====  =======  =======
func   1      6486   -0.7  0.8  -9.1   -3.4     -1.8
func   2      70     -2.1  3.8  -8.7   -8.5     -8.0
func   3      82     -4.7  2.0  -12.2  -9.3     -7.8
func   4      546    3.0   1.9  -5.4   -2.9     -0.6
func   5      1364   -1.1  2.1  -9.3   -7.3     -4.9
shift  1      1393   -0.7  0.7  -8.6   -3.3     -1.7
shift  2      16     -1.6  1.6  -5.3   -5.1     -4.3
shift  4      440    -0.2  1.5  -8.2   -3.5     -2.6
shift  5      344    -1.5  0.9  -6.0   -3.9     -2.8
=====  =====  =====  ====  ===  =====  =======  =======

Global route, hold at FF: endpoints from 0 to 20 ps as the database stands; endpoints whose worst path passes cells added at global route, and the mean delay of those cells; and, with that delay taken off, endpoints under 0 ps and from 0 to 20 ps:

=====  =====  =========  ==========  ================  ==========  ==============  ==============
mode   class  endpoints  0 to 20 ps  with added cells  mean added  under 0 before  0 to 20 before
=====  =====  =========  ==========  ================  ==========  ==============  ==============
func   1      6542       4100        0                             0               4100
func   2      449        0           375               39.9        16              357
func   3      1300       0           276               37.9        10              179
func   4      579        235         21                30.0        1               251
func   5      6817       1           752               34.5        0               209
shift  1      1401       823         0                             0               823
shift  2      67         0           52                39.6        0               52
shift  4      478        33          17                28.8        0               47
shift  5      1089       0           51                34.5        0               19
=====  =====  =========  ==========  ================  ==========  ==============  ==============

Setup at SS in func, extracted minus estimate in ps:

====  =====  =====  ====  ====  =====  =======  =======
mode  class  count  mean  std   worst  1st pct  5th pct
====  =====  =====  ====  ====  =====  =======  =======
func  1      6542   2.1   2.0   -13.8  -1.9     -0.1
func  2      449    5.5   5.2   -6.8   -4.2     0.0
func  3      1300   17.0  4.4   2.5    6.8      9.7
func  4      579    12.7  5.5   -7.7   -4.1     1.4
func  5      6817   17.9  15.9  -51.7  -4.2     2.0
====  =====  =====  ====  ====  =====  =======  =======

Endpoints matched 18722, only at global route 0, only extracted 0; 78 matched endpoints change class on the extracted worst path and keep their global-route class here.
