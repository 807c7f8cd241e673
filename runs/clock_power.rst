Clock power by part
===================

The ``clk`` network of ``puc`` runs from the port buffer through the trunk and leaf buffers to
the unit clock gates, the 18 SRAM port gates and the registers. In release 1.1 every entry of
the density (128), reciprocal (32) and area (64) tables has its own entry gate, and the 224
entry gates hang on branch nets of the free-running clock beside the other registers. Release
1.2 puts a table gate (``u_density.u_table_gate.u_icg``, ``u_density.u_reciprocal_gate.u_icg``,
``u_correction.u_area_gate.u_icg``, as named in the 1.0 netlist) above the entry gates of each
table, with the branch buffers that ``flow/clock.tcl`` adds below it.

Method
------

``make clock-power`` runs two steps. ``scripts/clock_power.tcl`` reads the final database and
the SS Liberty files, walks ``clk`` and ``cfg_clk`` from their ports through buffers,
inverters and clock gates, and writes the class of every instance reached. Entry gates are
found by name (``g_density_entry``, ``g_reciprocal_entry``, ``g_area_entry``), table gates as
the gates directly above entry gates, SRAM port gates as gates that drive macro clock pins
alone, and dummy loads as the tree builder's inverters without an output net. A buffer takes
the class of the nearest gate above it, so a buffer between a table gate and its entry gates
is a branch buffer, and a register below an entry gate is a table flop.
``scripts/clock_power.py`` then sums the sign-off run's ``power/instances.tsv`` by class. That
table is the power of every instance in sign-off's power check, which times the workload
activity in mode ``func`` at SS with the extracted SS parasitics.

The steps fail with a ``clock_power: FAIL`` line and a non-zero exit when a file is missing,
when the entry gates found differ from ``CLOCK_POWER_ENTRY_GATES`` (224), when a gate above
the entry gates is not one of ``CLOCK_POWER_TABLE_GATES`` or one of those is not found, when a
line of ``instances.tsv`` cannot be parsed or its total is not the sum of its parts, when the
table lists fewer or more instances than the database holds or lacks a classed instance, and
when the database's SHA-256 differs from the one that the run's ``report.json`` lists for it.

Release 1.1
-----------

The build is run ``clean-14``, one ``make signoff`` from a clean checkout of commit
``4b4d73c`` (release 1.1, SIGNOFF PASS). Both steps were run read-only on that build's
``build/flow/results/asap7/puc/closure/7_eco.odb`` and ``build/signoff/puc``, with
``CLOCK_POWER_TABLE_GATES`` empty because 1.1 has no table gates. The two tables below were
printed by ``make clock-power`` and are copied unchanged. Clock pins are the SS Liberty
capacitance of each instance's pin on the clock network.

=============================  =========  ===============  =============  ==============  ============  ==========
Part                           Instances  Clock pins (pF)  Internal (uW)  Switching (uW)  Leakage (uW)  Total (uW)
=============================  =========  ===============  =============  ==============  ============  ==========
port buffer                    1          0.002            7.6            0.6             0.2           8.5
tree buffers and inverters     285        0.665            1176.5         1133.9          116.3         2426.7
tree dummy loads               195        0.594            124.0          0.0             10.3          134.3
unit clock gates               5          0.011            2.6            0.5             0.1           3.2
SRAM port gates                18         0.040            21.5           21.1            5.1           47.7
cfg_clk tree                   16         0.031            13.3           6.4             2.4           22.1
tree, all                      520                         1345.5         1162.4          134.6         2642.5
table gates                    0          0.000            0.0            0.0             0.0           0.0
branch buffers                 0          0.000            0.0            0.0             0.0           0.0
branch dummy loads             0          0.000            0.0            0.0             0.0           0.0
table, all                     0                           0.0            0.0             0.0           0.0
entry gates                    224        0.493            241.5          0.4             65.2          307.1
buffers below entry gates      0          0.000            0.0            0.0             0.0           0.0
entry, all                     224                         241.5          0.4             65.2          307.1
clock network                  744                         1587.0         1162.9          199.7         2949.6
table flops                    2,944      1.360            28.2           0.2             78.4          106.7
clock network and table flops  3,688                       1615.1         1163.0          278.1         3056.3
=============================  =========  ===============  =============  ==============  ============  ==========

=============================  =========  ===============  =============  ==============  ============  ==========
Part                           Instances  Clock pins (pF)  Internal (uW)  Switching (uW)  Leakage (uW)  Total (uW)
=============================  =========  ===============  =============  ==============  ============  ==========
density entry gates            128        0.282            130.9          0.4             37.2          168.6
density table flops            1,792      0.828            26.6           0.2             48.1          74.8
reciprocal entry gates         32         0.070            36.5           0.0             9.3           45.8
reciprocal table flops         512        0.237            0.6            0.0             13.4          14.0
area entry gates               64         0.141            74.0           0.0             18.6          92.7
area table flops               640        0.296            1.0            0.0             16.9          17.9
=============================  =========  ===============  =============  ==============  ============  ==========

The clock-network line is 2.9496 mW, equal to sign-off's ``clock_power_mw`` of the same run
(2.9496 mW, difference below 0.1 uW), so its 744 instances are the ones that sign-off counts
as the clock network. The table flops are not part of that figure.

Every instance is counted in one line only. OpenSTA gives the switching power of a net to its
driver, so the 0.493 pF of entry-gate clock pins is charged in the switching of the tree
buffers that drive them, together with the wire to those pins. At 0.63 V and the workload's
``clk`` rate of 2.250e9 transitions/s the pins alone take 0.5 x C x V\ :sup:`2` x rate = 220 uW
of the tree buffers' 1,133.9 uW. The entry gates' switching (0.4 uW) is that of their own
output nets, which carry the table flops' clock pins and wire and toggle only in write cycles.
The entry gates' internal power (241.5 uW) comes from their clock pins toggling in every
cycle: an area entry gate, enabled in 0.005% of the cycles, draws 1.16 uW, about as much as a
density entry gate (1.02 uW). The table flops' line holds the whole internal power of each
flop, from its clock, data and scan pins, because ``instances.tsv`` does not split a cell's
internal power by pin. With entries written rarely this is mostly clock-pin power, 28.2 uW for
all 2,944 flops. Their switching power is that of their output nets, which is data.

Each failure was seen once on a bad input. A copy of the run's ``instances.tsv`` cut at byte
3,000,000, one cut after 50,000 lines, and the 1.2 table-gate names on the 1.1 database gave::

    clock_power: FAIL, build/clock_power/bad_run/power/instances.tsv:28075: 3 fields, 6 expected
    clock_power: FAIL, instances.tsv lists 49,999 instances, the database holds 106,965
    clock_power: FAIL, table gate u_density.u_table_gate.u_icg not found on the clock network

Release 1.2, estimate
---------------------

The figures in this section are an estimate from the 1.1 figures above and were not measured.
In 1.2 an entry gate's clock pin toggles only while its table gate is open. The fraction of
cycles in which each table is written is the sum, over the table's entry gates, of the
probability that the gate's enable is high in the run's activity annotation, since exactly one
entry decode matches a write: 0.0603 for the density table (``product_valid_q``), 0.0017 for
the reciprocal table and 0.0033 for the area table, both on register-port writes. Each table
gate is taken at 1.6 to 3.6 uW, its own power as a 1.1 unit gate (``ICGx1``) or SRAM port gate
(``ICGx4``) plus about 1.0 uW for its 2.2 fF clock pin on the tree.

===============================================  =============  ================  ==============
Part                                             1.1 (uW)       1.2, estimate     change (uW)
===============================================  =============  ================  ==============
entry gates, internal                            241.5          8.2               -233
tree switching into entry-gate clock pins        220.0          7.8               -212
three table gates                                0              5 to 11           +5 to +11
branch buffers                                   0              0.4 each          +0.4 each
clock network (sign-off's ``clock_power_mw``)    2,949.6        2,509 to 2,515    -441 to -435
power at SS on the workload                      29.47 mW       about 29.03 mW    about -0.44 mW
===============================================  =============  ================  ==============

The estimate leaves out the wire that reaches the entry-gate clock pins, which moves from the
tree to the branch nets, and any change in the tree buffers and dummy loads when the tree is
built without the 0.49 pF. Each branch buffer is taken at the 0.4 uW leakage of a 1.1 tree
buffer, since its clock toggles at the table's write rate, and the totals leave the branch
buffers out because their number is not known before the tree is built.

Release 1.2, measured
---------------------

The build is run ``clean-15``, one ``make signoff`` from a clean checkout of commit
``8ff5240`` (release 1.2, SIGNOFF PASS). ``make clock-power`` ran on its
``7_eco.odb`` and ``build/signoff/puc`` with the default ``CLOCK_POWER_TABLE_GATES``. The two
tables were printed by that run and are copied unchanged.

=============================  =========  ===============  =============  ==============  ============  ==========
Part                           Instances  Clock pins (pF)  Internal (uW)  Switching (uW)  Leakage (uW)  Total (uW)
=============================  =========  ===============  =============  ==============  ============  ==========
port buffer                    1          0.002            7.2            4.8             0.2           12.3
tree buffers and inverters     273        0.638            1046.8         839.8           114.9         2001.5
tree dummy loads               198        0.567            114.4          0.0             10.6          125.0
unit clock gates               5          0.011            2.6            0.5             0.1           3.2
SRAM port gates                18         0.040            21.0           21.1            5.1           47.2
cfg_clk tree                   16         0.042            18.9           7.2             3.0           29.1
tree, all                      511                         1210.8         873.4           134.0         2218.3
table gates                    3          0.007            2.8            0.3             0.9           4.0
branch buffers                 16         0.037            4.4            9.3             8.6           22.4
branch dummy loads             0          0.000            0.0            0.0             0.0           0.0
table, all                     19                          7.3            9.7             9.5           26.4
entry gates                    224        0.493            8.0            0.4             62.1          70.6
buffers below entry gates      0          0.000            0.0            0.0             0.0           0.0
entry, all                     224                         8.0            0.4             62.1          70.6
clock network                  754                         1226.1         883.5           205.6         2315.3
table flops                    2,944      1.360            28.4           0.2             78.4          106.9
clock network and table flops  3,698                       1254.5         883.7           284.0         2422.2
=============================  =========  ===============  =============  ==============  ============  ==========

=============================  =========  ===============  =============  ==============  ============  ==========
Part                           Instances  Clock pins (pF)  Internal (uW)  Switching (uW)  Leakage (uW)  Total (uW)
=============================  =========  ===============  =============  ==============  ============  ==========
density entry gates            128        0.282            7.8            0.4             35.6          43.7
density table flops            1,792      0.828            26.8           0.2             48.1          75.0
reciprocal entry gates         32         0.070            0.1            0.0             8.9           8.9
reciprocal table flops         512        0.237            0.6            0.0             13.4          14.0
area entry gates               64         0.141            0.2            0.0             17.7          18.0
area table flops               640        0.296            1.0            0.0             16.9          17.9
=============================  =========  ===============  =============  ==============  ============  ==========

The clock-network line is 2.3153 mW, equal to sign-off's ``clock_power_mw`` of the run. The
table gates are SLVT ``ICGx4`` cells. The density gate drives two buffers and, below them, eight
branch buffers, and each of the other two gates drives its branch buffers directly (two for the
reciprocal table, four for the area table), so 16 branch buffers lie between the table gates and
the entry gates.

=============================================  ============  ============  ==============
Part, at SS on the workload                    1.1 (uW)      1.2 (uW)      change (uW)
=============================================  ============  ============  ==============
tree, including the SRAM port and unit gates   2,642.5       2,218.3       -424.2
table gates and branch buffers                 0             26.4          +26.4
entry gates                                    307.1         70.6          -236.5
clock network (sign-off's ``clock_power_mw``)  2,949.6       2,315.3       -634.3
table flops (not in the clock network)         106.7         106.9         +0.2
power at SS on the workload (``power_mw``)     29.47 mW      28.82 mW      -0.65 mW
=============================================  ============  ============  ==============

The tree lost more than the estimate above gave. Its switching fell by 289 uW, against the
212 uW estimated for the entry-gate pins alone, because the wire to those pins left the tree
as well, and its internal power fell by 135 uW, since the tree was built without the 224
pins and has 12 fewer buffers. The entry gates' internal power fell from 241.5 to 8.0 uW, as
estimated, and their leakage (62.1 uW) is now most of what they draw.

Not checked
-----------

Where an entry gate shares a branch net with other registers in 1.1, the wire of that net is
not split between them. The activity comes from a simulation without cell delays, so glitch
power is left out, as sign-off's power check notes.
