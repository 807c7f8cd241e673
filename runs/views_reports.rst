=====================================
Hand-off views of the final database
=====================================

Release database (clean-15)
===========================

``make views`` in ``clean-15`` (release 1.2, commit ``8ff5240``) wrote every view from
``build/flow/results/asap7/puc/closure/7_eco.odb`` and its SPEF into ``build/views``, and
``make signoff`` ran ``make model-check`` on them. The summary lines of the four timing
reports, and the worst paths of the forwarding-loop groups at both corners:

==========  ======  =========  ==========  ===============  ===============
Mode        Corner  Setup WNS  Hold WNS    forwarding_loop  forwarding_read
                                           (setup, hold)    (setup, hold)
==========  ======  =========  ==========  ===============  ===============
func        SS      +24.5 ps   +28.3 ps    +255.1, +39.4    +81.4, +200.4
func        FF      +229.9 ps  +7.6 ps     +526.8, +14.7    +323.3, +184.9
shift       SS      +716.5 ps  +28.3 ps    (func only)      (func only)
shift       FF      +799.8 ps  +7.6 ps     (func only)      (func only)
==========  ======  =========  ==========  ===============  ===============

The worst setup paths of both groups at SS, from ``puc_func_slow_timing.rpt``::

  Startpoint: u_acc2.forward_word_q[49]$_DFF_P_
  Endpoint: u_acc2.forward_word_q[29]$_DFF_P_
                        246.4  246.4   clock network delay (propagated)
                               793.7   data arrival time
                        189.5 1078.5   clock network delay (propagated)
                               255.1   slack (MET)

  Startpoint: u_acc2.u_bank0.u_macro
  Endpoint: u_acc2.forward_word_q[29]$_DFF_P_
                        234.3  234.3   clock network delay (propagated)
       2    2.9    8.1  239.8  474.1 ^ u_acc2.u_bank0.u_macro/rdata_out[33] (fakeregfile_128x64)
                               967.4   data arrival time
                        189.5 1078.5   clock network delay (propagated)
                                81.4   slack (MET)

Clock insertion delay and skew at SS over every register and SRAM clock pin, and the
clock-gating checks of the table gates and the entry gates, from the same report::

  clk: 6969 clock pins, late arrival of the rising edge 214.8 to 260.4 ps, skew 45.6 ps
  cfg_clk: 74 clock pins, late arrival of the rising edge 66.0 to 68.6 ps, skew 2.6 ps
  table gates: 3 enable pins, worst clock-gating setup slack 185.9 ps, hold slack 183.4 ps
  table entry gates: 224 enable pins, worst clock-gating setup slack 110.8 ps, hold slack 174.1 ps

and at FF, from ``puc_func_fast_timing.rpt``::

  clk: 6969 clock pins, late arrival of the rising edge 139.0 to 176.6 ps, skew 37.6 ps
  table gates: 3 enable pins, worst clock-gating setup slack 484.0 ps, hold slack 104.6 ps
  table entry gates: 224 enable pins, worst clock-gating setup slack 453.5 ps, hold slack 93.6 ps

The model check on these views, at SS::

  model_check slow: 1163 constraints of the flat session kept, 17 on inner objects left out
    class          figure                 model-flat  worst port
    clusters in    setup                      -3.8 ps  cin_data[58]
    clusters in    hold                       +4.9 ps  cin_data[58]
    clusters in    late clock-to-output       +3.4 ps  cin_ready
    clusters in    early clock-to-output      -0.6 ps  cin_ready
    clusters out   late clock-to-output       +3.3 ps  cout_data[19]
    clusters out   early clock-to-output      +0.8 ps  cout_data[16]
    deposits       setup                      -1.2 ps  dep1_data[22]
    deposits       hold                       +2.3 ps  dep1_data[22]
    deposits       late clock-to-output       +2.7 ps  dep0_ready
    deposits       early clock-to-output      +0.2 ps  dep3_ready
    register port  setup                      -0.7 ps  reg_addr[1]
    register port  hold                       +2.4 ps  reg_addr[1]
    register port  late clock-to-output       +3.9 ps  reg_rdata[6]
    register port  early clock-to-output      -0.9 ps  reg_rdata[6]
    scan           setup                      +0.1 ps  scan_in[7]
    scan           hold                       +0.8 ps  scan_in[4]
    scan           late clock-to-output       +2.3 ps  scan_out[2]
    scan           early clock-to-output      +0.8 ps  scan_out[13]
    not compared: cfg_clk, cfg_rst_n, clk, rst_n, scan_en, scan_mode
    insertion delay at clk in the model: 170.6 to 248.2 ps (rising edge)
    insertion delay at cfg_clk in the model: 39.5 to 49.8 ps (rising edge)
  model_check slow: PASS, 684 figures within 5.0 ps

and at FF::

    insertion delay at clk in the model: 113.2 to 170.4 ps (rising edge)
    insertion delay at cfg_clk in the model: 27.6 to 35.4 ps (rising edge)
  model_check fast: PASS, 684 figures within 5.0 ps

Database of clean-5
===================

``make views`` in ``clean-5`` wrote every view from
``build/flow/results/asap7/puc/closure/7_eco.odb`` and its SPEF into ``build/views``, and
``make signoff`` ran ``make model-check`` on them. The summary lines of the four timing
reports, and the worst paths of the forwarding-loop groups:

==========  ======  =========  ==========  ===============  ===============
Mode        Corner  Setup WNS  Hold WNS    forwarding_loop  forwarding_read
                                           (setup, hold)    (setup, hold)
==========  ======  =========  ==========  ===============  ===============
func        SS      +7.1 ps    +28.7 ps    +209.6, +44.0    +35.0, +183.7
func        FF      +206.5 ps  +10.8 ps    +493.2, +16.5    +300.1, +165.6
shift       SS      +690.2 ps  +36.7 ps    (func only)      (func only)
shift       FF      +786.3 ps  +13.4 ps    (func only)      (func only)
==========  ======  =========  ==========  ===============  ===============

From ``puc_func_slow_timing.rpt``::

  Startpoint: u_acc1.u_bank1.u_macro
  Endpoint: u_acc1.forward_word_q[32]$_DFF_P_
                        252.5  252.5   clock network delay (propagated)
                  53.6    0.0  252.5 ^ u_acc1.u_bank1.u_macro/rclk (fakeregfile_128x64)
       2    3.5    8.3  239.8  492.3 v u_acc1.u_bank1.u_macro/rdata_out[1] (fakeregfile_128x64)
                              1024.4   data arrival time
                        201.7 1090.7   clock network delay (propagated)
                                35.0   slack (MET)

The model check on these views::

  model_check slow: 1163 constraints of the flat session kept, 17 on inner objects left out
    class          figure                 model-flat  worst port
    clusters in    setup                      -1.9 ps  cin_data[18]
    clusters in    hold                       +3.3 ps  cin_data[18]
    clusters in    late clock-to-output       +3.0 ps  cin_ready
    clusters in    early clock-to-output      -0.5 ps  cin_ready
    clusters out   late clock-to-output       +4.4 ps  cout_data[27]
    clusters out   early clock-to-output      -1.4 ps  cout_data[27]
    deposits       setup                      -0.5 ps  dep3_data[21]
    deposits       hold                       +1.6 ps  dep3_data[21]
    deposits       late clock-to-output       +3.3 ps  dep1_ready
    deposits       early clock-to-output      -0.6 ps  dep1_ready
    register port  setup                      +0.1 ps  reg_req
    register port  hold                       +0.9 ps  reg_addr[5]
    register port  late clock-to-output       +3.7 ps  reg_rdata[30]
    register port  early clock-to-output      -0.7 ps  reg_rdata[30]
    scan           setup                      +0.1 ps  scan_in[7]
    scan           hold                       +0.8 ps  scan_in[6]
    scan           late clock-to-output       +2.7 ps  scan_out[5]
    scan           early clock-to-output      +0.8 ps  scan_out[11]
    not compared: cfg_clk, cfg_rst_n, clk, rst_n, scan_en, scan_mode
    insertion delay at clk in the model: 191.1 to 259.1 ps (rising edge)
    insertion delay at cfg_clk in the model: 37.0 to 46.6 ps (rising edge)
  model_check slow: PASS, 684 figures within 5.0 ps

Bad views on the clean-5 database
---------------------------------

``make bad-views`` writes two bad views from the ``clean-5`` database and runs the model
check on each against the flat figures of ``make model-check``; ``bad_view.sh`` passes only
when the check fails on its figures. The slow view with the port driving cells counted in
(``bad_view.sh driver``, ``flow/views.tcl`` without ``::hand_off_view``)::

  model_check slow: FAIL, 458 of 684 figures over 5.0 ps
  bad_view: the check fails on the slow view with the port driving cells counted in

The fast view written with both corners' libraries loaded in its session
(``bad_view.sh corners``: ``flow/views.tcl`` with the libraries of both corners read by
``define_corners slow fast`` and the model written with ``write_timing_model -scene fast``,
as the flow's abstract step writes it)::

    deposits       setup                     -16.2 ps  dep1_data[17]
    deposits       late clock-to-output     -204.1 ps  dep1_ready
    clusters in    setup                     -19.5 ps  cin_data[15]
    clusters out   late clock-to-output     -180.5 ps  cout_valid
  model_check fast: dep0_ready late clock-to-output differs by -204.0 ps (flat 85.5, model -118.5)
  model_check fast: FAIL, 494 of 684 figures over 5.0 ps
  bad_view: the check fails on the fast view written with both corners loaded

In that view clock-to-output is off by up to 204 ps and setup by up to 19.5 ps. How the
two corners mix inside the session (the written model, or the session's port figures from
which ``flow/views.tcl`` takes each arc's OCV shift) was not traced. The release views are
written one corner a session.

The sections below record the first build of the views, on the ``clean-3`` database, where
the check was written and shown to fail.

First views (clean-3 database)
==============================

The views, reports and checks below come from ``build/flow/results/asap7/puc/base/7_eco.odb``
with its extracted parasitics ``7_eco.spef``. The reports repeat the sign-off figures of
``clean-3`` on that database (setup +15.6 ps at SS, hold +1.0 ps at FF). ``make views``
wrote everything into ``build/views`` in 2 min 11 s (eleven OpenROAD sessions of 4 threads,
two at a time), ``make model-check`` took 22 s and ``scripts/model_check/bad_view.sh`` 32 s.

Views
=====

The results folder holds no ``7_eco.v``, so the netlist is written from the database, without
filler, decap and tap cells. The timing model of each corner comes as a pair: the main file
for setup and for the late clock-to-output, and a ``_min`` file with the early
clock-to-output, which ``write_timing_model`` leaves out.

==============================  =====================================================
File                            Content
==============================  =====================================================
``puc.gds``                     copy of ``7_eco.gds``
``puc.v``                       netlist of the database
``puc.lef``                     abstract, ``write_abstract_lef -bloat_occupied_layers``
``puc.spef``                    copy of ``7_eco.spef``
``puc_slow.lib``,               timing model at SS, for ``read_liberty -max`` and
``puc_slow_min.lib``            ``read_liberty -min``
``puc_fast.lib``,               the same at FF
``puc_fast_min.lib``
``puc_func_slow.sdc`` and       both modes at both corners, with the reference registers
three more                      of the port budgets written out
``puc_scan_chains.json``        the 16 chains in shift order
``puc_*_timing.rpt``            timing reports of both modes at both corners
==============================  =====================================================

Timing reports
==============

==========  ======  =========  ==========  ===============  ==================================
Mode        Corner  Setup WNS  Hold WNS    forwarding_loop  forwarding_read (setup, hold)
                                           (setup, hold)
==========  ======  =========  ==========  ===============  ==================================
func        SS      +15.6 ps   +22.6 ps    +234.8, +32.5    +19.5, +234.7
func        FF      +236.5 ps  +1.0 ps     +501.7, +8.6     +283.3, +203.6
shift       SS      +696.6 ps  +30.4 ps    (func only)      (func only)
shift       FF      +789.5 ps  +2.8 ps     (func only)      (func only)
==========  ======  =========  ==========  ===============  ==================================

The worst setup path of the functional mode runs from a bank's read clock through the
lane select and add to the bank's write data, and the ``forwarding_read`` group is 4 ps
behind it. From ``puc_func_slow_timing.rpt``::

  ==== group forwarding_read, worst setup path
  Startpoint: u_acc1.u_bank1.u_macro
  Endpoint: u_acc1.forward_word_q[48]$_DFF_P_
                        266.7  266.7   clock network delay (propagated)
                  54.4    0.0  266.7 ^ u_acc1.u_bank1.u_macro/rclk (fakeregfile_128x64)
       2    3.2    8.2  239.8  506.5 v u_acc1.u_bank1.u_macro/rdata_out[2] (fakeregfile_128x64)
                              1036.9   data arrival time
                        195.9 1084.9   clock network delay (propagated)
                        -27.0 1057.9   clock uncertainty
                         17.8 1075.7   clock reconvergence pessimism
                        -19.3 1056.4   library setup time
                                19.5   slack (MET)

  ==== clock insertion delay and skew
  clk: 6969 clock pins, late arrival of the rising edge 211.1 to 281.6 ps, skew 70.5 ps
  cfg_clk: 74 clock pins, late arrival of the rising edge 58.8 to 61.2 ps, skew 2.5 ps

  ==== slew, capacitance and fanout
  _55903_/B                             320.0  288.7   31.3 (MET)
  _65351_/Y                              23.0   11.7   11.4 (MET)
  largest fanout of a signal net: 96 (net7155)

The insertion line counts as ``scripts/clock_check.tcl`` does and gives the same range. The
``report_clock_latency`` table above it in each report takes the early arrival for its
minimum, so its 101 ps of skew at SS holds the OCV spread as well. At FF the range is 146.2 to
192.1 ps (45.9 ps of skew).

The shift reports cover less than they seem to. A clock gate whose SE input is held at 1
passes no clock edge in OpenSTA, so in shift 5,539 of the 6,969 ``clk`` pins are unclocked in
these reports, and no path reaches the corrected-cluster outputs. Shift timing of those
registers rests on the sign-off command, which times them.

Constraints read back
=====================

Each hand-off SDC is the block's own SDC with the helper's reference registers written
out as pins, so it needs nothing beyond OpenSTA. The helper picks a different register in
each mode and corner (``u_density.density_q[104][8]`` for ``func`` at SS,
``u_correction.s2_data_q[38]`` at FF), so there is one file for each. Read back on the
database, every port slack equals that of the block's SDC in all four files (largest
difference 0.000 ps). With the deposit budget changed from 400 to 410 ps in a copy, and
with ``forwarding_read`` left out of another, the report session fails::

  view_reports func slow: FAIL, 132 port slacks differ from constraints/func.sdc, first dep0_valid (41.401993 against 51.401993)
  view_reports func slow: FAIL, path group forwarding_read is not defined by constraints/func.sdc

Scan chains
===========

``scripts/scan_chains.tcl`` traces the chains in the database: 15 chains of 462 or 463
flops on ``clk`` and 70 flops on ``cfg_clk``, 7,007 in all, every chain from ``scan_in[i]`` to
``scan_out[i]``, with the lengths and inversions that ``scripts/scan_shift/trace_chains.py``
finds in the netlist. On a copy of
the database with chain 7 broken at its 200th flop (``tests/faults/scan_chain_break.tcl``)
it fails::

  scan_chains: FAIL, chain 7: u_readout.history_q[118]$_DFF_P_ reaches nothing, not one scan input or scan_out
  scan_chains: FAIL, chain 7 does not reach a scan_out port

Timing model check
==================

``make model-check`` puts each model into a context (``scripts/model_check/context.v``) with
the budgets of ``constraints/func.sdc`` counted from the ideal clock at the block's pins,
BUFx2 drivers on the data inputs and 10 fF loads, and compares every port's slack with the
flat timing of the database under the same constraints, with the clock propagated from its
pin. A first model, written as ``write_timing_model`` gives it, was far off. The tool sets
the OCV derates aside, counts the SDC's 10 fF port load a second time in every output table,
takes the input checks with an ideal edge, and writes one clock-to-output for early and late.
``flow/views.tcl`` now writes the model with no port load, with the edge of the BUFx2 driver
on each input, and moves every arc by what OCV changes in the flat timing, and it writes the
early clock-to-output into the ``_min`` file. Slack differences at SS, model minus flat:

================  =====================  ===================  ========
Port              Figure                 First model          Now
================  =====================  ===================  ========
``dep0_data[3]``  setup                  +20.8 ps             +0.0 ps
``dep0_data[3]``  hold                   +13.1 ps             +0.9 ps
``scan_in[0]``    setup                  +17.1 ps             +0.1 ps
``reg_addr[0]``   setup                  +8.2 ps              +0.0 ps
``cout_data[3]``  late clock-to-output   -8.8 ps              +2.4 ps
``cout_data[3]``  early clock-to-output  +60.8 ps             +0.2 ps
``reg_rdata[0]``  early clock-to-output  +38.6 ps             -0.0 ps
================  =====================  ===================  ========

The check allows 5 ps, as derived in ``scripts/model_check/model.tcl``. Worst differences
over 684 figures at each corner:

==============  =====================  ===================  ===================
Ports           Figure                 SS                   FF
==============  =====================  ===================  ===================
deposits        setup, hold            -0.5, +1.6 ps        -0.5, +1.1 ps
deposits        clock-to-output        +2.7, -0.2 ps        +2.0, -0.6 ps
clusters in     setup, hold            -1.9, +3.8 ps        -1.5, +2.7 ps
clusters in     clock-to-output        +2.9, -0.4 ps        +2.1, -0.7 ps
clusters out    clock-to-output        +9.6, -7.4 ps        +12.1, -10.5 ps
register port   setup, hold            +0.1, +0.8 ps        +0.0, +0.4 ps
register port   clock-to-output        +3.3, +0.6 ps        +2.4, -0.8 ps
scan            setup, hold            +0.1, +0.8 ps        -0.0, +0.5 ps
scan            clock-to-output        +1.6, +0.3 ps        +1.2, -0.3 ps
==============  =====================  ===================  ===================

Clock-to-output is given late, then early. The check fails at both corners on one port::

  model_check slow: cout_valid late clock-to-output differs by +9.6 ps (flat -6.4, model 3.3)
  model_check slow: cout_valid early clock-to-output differs by -7.4 ps (flat 339.0, model 331.6)
  model_check slow: FAIL, 2 of 684 figures over 5.0 ps
  model_check fast: cout_valid late clock-to-output differs by +12.1 ps (flat 155.1, model 167.2)
  model_check fast: cout_valid early clock-to-output differs by -10.5 ps (flat 216.7, model 206.3)
  model_check fast: FAIL, 2 of 684 figures over 5.0 ps

The output buffer of ``cout_valid`` (``output291``) stands at x = 57 um, 116 um from its pin
on the east edge, so the port net carries 18.3 fF and 25 ps of wire. A Liberty table takes
that net as a lumped load and cannot show the delay that the chip's 10 fF adds behind its
resistance, so the model gives ``cout_valid`` 10 to 12 ps early. At every other timed port the
nearest cell stands within 31 um of the pin. The fix is in the layout, a buffer at the pin.

The model's insertion delay at ``clk`` is 171.4 to 269.5 ps at SS and 121.3 to 186.0 ps at
FF, and at ``cfg_clk`` 37.1 to 46.6 ps and 25.3 to 32.5 ps. These figures include OCV and no
port driver. With the port driving cell counted in (``bad_view.sh``, the same script without
``::hand_off_view``) the check fails on 464 of 684 figures::

  scan           late clock-to-output     -13.3 ps  scan_out[15]
  insertion delay at clk in the model: 180.5 to 281.6 ps (rising edge)
  model_check slow: FAIL, 464 of 684 figures over 5.0 ps
  bad_view: the check fails on the view with the port driving cells counted in

Read without its ``_min`` file, the SS model gives the early clock-to-output up to 248 ps
late (``dep0_ready``), and 54 ps on the ``cout_data`` bits.

Not checked
===========

The resets ``rst_n`` and ``cfg_rst_n`` are listed but not compared, because the block bounds
them by ``set_max_delay`` to their synchronizers and the model holds plain setup arcs. Only
the functional mode is compared. OpenSTA takes the model's insertion delay out of every arc
when the chip's clock is ideal (``macro clock tree delay`` in its reports), so the context,
like the chip, must propagate its clocks. The views were read by OpenROAD and OpenSTA only.
