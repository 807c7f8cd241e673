===========================
Celestite-PUC specification
===========================

Celestite-PUC is the pileup density estimator and cluster energy subtractor of one
30-degree phi sector of the endcap calorimeter trigger. The trigger backend chip carries
twelve identical slices, one per sector, on a common clock spine. Each slice accumulates
the calorimeter deposits of one event into a map of 32 rings by ``PHI_COLUMNS`` phi columns (12, out of 16 addressable) for each of
four layer groups, takes the median of every ring, turns it into an energy density, and
subtracts the density times each cluster's footprint area from the cluster energy. One
time-multiplexed event arrives every 18 bunch crossings, which is 506 cycles of the
1.125 GHz core clock. From release 1.4 the same layout is also signed off as a faster speed
grade at 1.2 GHz (section Speed grades).

The block is implemented flat in ASAP7 as one level named ``puc``, with ten SRAM macros.
What is seen at the ports and registers is specified in the interface document
(``interface.rst``). This document covers the internal design, its floorplan, clocking,
power and budgets.

=========================================  ===========================================================
Item                                       Name or value
=========================================  ===========================================================
level, top module, sign-off configuration  ``puc``, ``signoff/puc.toml``; grade at 1.2 GHz ``puc_1200``, ``signoff/puc_1200.toml``
core clock and reset                       ``clk`` (889 ps, 833 ps in the 1.2 GHz grade), ``rst_n`` (active low)
configuration clock and reset              ``cfg_clk`` (5.0 ns, asynchronous), ``cfg_rst_n`` (active low)
internal resets                            ``core_reset`` on ``clk``, ``cfg_reset`` on ``cfg_clk`` (active high)
modes                                      ``func``, and ``shift`` with both clocks at 10 ns
size parameter                             ``PHI_COLUMNS``, 12 (planned 16, 12 to 16 accepted)
=========================================  ===========================================================

Data flow
=========

Deposits enter on four 32-bit streams, one per layer group, and clusters on one 64-bit
stream. Each deposit stream has its own ingest queue, accumulate unit and pair of bin banks.
The idle banks of the four groups are read out together into one sort network, and the
density of every ring is written into a single 128-entry flop table. Clusters are buffered
per event and corrected against that table.

::

     dep0 .. dep3 (north)
          |
     ingest<g> ---> accumulate<g> <---> bank pair <g>          four groups
                                           |
                                        readout ---> ring_sort ---> density ---> density table
                                                                                      |
     cin (west) ---> cluster_buffer <---> cluster RAM pair                            |
                           |                                                          |
                      correction <------ area table <-------------------------------+
                           |
                      cout (east)

     register_port (cfg_clk): reciprocal and area tables, density readback, status counters
     event_control: deposit swap barrier, bunch ID checks, density ownership, pairing

======================  =========  ============================================================  ===================
Unit                    Instances  Function                                                      Latency (clk)
======================  =========  ============================================================  ===================
``ingest``              4          4-entry input queue, header parse, bin check                  1
``accumulate``          4          saturating read-modify-write, forwarding, bank clearing       2
``readout``             1          reads and clears the idle banks, gathers one ring a cycle     5
``ring_sort``           1          16-input odd-even merge sort, two layers a stage              5
``density``             1          median, times reciprocal, saturate, 128 x 14 flop table       4
``cluster_buffer``      1          ping-pong pair of 256 x 64 single-port RAMs                   1
``correction``          1          lookups, multiply, round half up, subtract, clamp at zero     5
``register_port``       1          request/acknowledge crossing, table writes, readback          about 8 ``cfg_clk``
``status_counters``     1          event and drop counters
``event_control``       1          swap barrier, bunch ID compares, density ownership, pairing
======================  =========  ============================================================  ===================

Ingest
------

Each ingest registers ``dep<g>_data`` straight into a 4-entry queue. A header at the head
of the queue is held there and shown to ``event_control`` as ``header_present`` and
``header_id`` until it is accepted or dropped. A deposit at the head is checked and sent to
the accumulate unit as a word address {ring, phi[3:2]}, a lane phi[1:0] and a 16-bit energy.
A deposit whose phi column is ``PHI_COLUMNS`` or more is discarded and counted. The queue
depth covers the cycles in which a header waits for the barrier, so a stream that is
aligned with the others keeps its ready high while the barrier is evaluated.

Accumulate
----------

A bank word holds four 16-bit bins, so one ring of 16 bins is four consecutive words. Each
accumulate unit owns two banks. One is active and takes the deposits of the open event,
and the other is idle and is read out by the readout. The bank select travels with every
deposit down the pipeline.

.. list-table:: Read-modify-write of one deposit
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action
   * - c
     - The deposit is at the ingest output. Its word address is presented to the read port
       of the active bank, which captures it at the end of the cycle.
   * - c + 1
     - The read data, or the forward register, supplies the word. The lane is selected, the
       saturating add forms the new lane value, and the new word is merged. At the end of
       the cycle the masked write of that lane and the load of the forward register
       (``forward_word_q``, the whole 64-bit word) take place at the same edge.

When the deposit ahead was valid in the previous cycle, went to the same bank and wrote
the same word, the read is suppressed and ``forward_word_q`` supplies the word. The same
word is therefore never read and written at one edge. A word written two or more cycles
earlier is read from the SRAM, which by then holds the written value. The
forward match is cleared at every swap and reset, so a word of the previous event is never
forwarded. The saturating add clips at 65,535.

The loop from ``forward_word_q`` through the lane select, the add and the merge back to
``forward_word_q`` is the one-cycle forwarding loop. It is reported as its own path group,
``forwarding_loop``, for all four units.

After every core reset the accumulate units write zeros into all eight banks, one word a
cycle in all banks together, which takes 128 cycles. The deposit streams are held off
(``ingest_enable`` low) until this ends.

Readout and sort
----------------

The readout starts one cycle after a deposit swap and reads the idle bank of every group.
Group g starts its ring reads at cycle offset g, and every group reads the four words of a
ring in four consecutive cycles, so exactly one group completes a ring in each cycle. The
rings reach the sort in the order (group 0, ring 0), (group 1, ring 0), (group 2, ring 0),
(group 3, ring 0), (group 0, ring 1) and so on, 128 rings in 128 cycles. Each idle-bank word
is written with zeros one cycle after it is read, through the write port of the idle bank,
so the bank is clear when it becomes active again.

With fewer than 16 phi columns a group still reads four words per ring, and the readout
drives 65,535 onto the unused sort inputs, so the used values stay at the bottom of the
sorted order.

``ring_sort`` is a 16-input Batcher odd-even merge sort of 63 compare-exchange elements in
10 layers. From release 1.4 it is cut into five pipeline stages of two layers each (four
stages of three, three, three and one layers before), and carries the group, ring and last-ring flag beside the data. The output is in ascending
order.

Density
-------

With P = ``PHI_COLUMNS`` and the sorted values s[0] to s[15], the median is
floor((s[(P-1)/2] + s[P/2]) / 2) with integer division, so an odd P takes its middle value.
The density is

    density = min(16383, floor(median x reciprocal[ring] / 2^14))

where the reciprocal bin area has 16 bits, all fractional, and the density has 14 bits with
2 fractional bits. The sum is formed at 17 bits and the product at 32 bits. The density of
ring r of group g is written into entry {g, r} of the 128-entry table. ``event_done`` pulses
one cycle after the last entry of an event is written.

Cluster buffer and correction
-----------------------------

The cluster buffer writes the clusters of the open cluster event into its active RAM at
addresses 0, 1, 2 and so on. The other RAM holds the closed event that waits for correction
or is being corrected. A cluster header closes the open event and opens the next one in the
other RAM. A cluster beyond 256 in one event is discarded and counted and sets the event's
overflow flag. It never stalls the stream, because the header that ends the event would be
stuck behind it.

The correction reads one cluster a cycle from the closed RAM. For each cluster,

    subtrahend = floor((area[code] x density[{group, ring}] + 32) / 64)

    corrected = energy - subtrahend, or 0 when the subtrahend is larger

The area table has 64 entries of 10 bits with 4 fractional bits. The product has 24 bits
with 6 fractional bits, so adding 32 and shifting by 6 rounds half up to an integer. The
subtrahend reaches 261,872 at the largest area and density, so it is kept at 18 bits and the
compare with the 16-bit energy is made at 18 bits. A cluster flit is on ``cout_data`` 6
cycles after the cycle in which its read address is at the cluster RAM, within the limit of
7. The output header is loaded at the edge that sets the first read address, so the first
cluster flit of an event follows its header by 6 cycles.

=====  ==================  ========================================================
Stage  Register            Action
=====  ==================  ========================================================
1      RAM output          cluster RAM read
2      ``s1_data_q``       read word registered
3      ``s2_*_q``          area lookup by footprint code, density lookup by {group, ring}
4      ``s3_product_q``    10 x 14 multiply
5      ``s4_*_q``          add 32, shift by 6
6      ``cout_data_q``     compare at 18 bits, subtract or clamp, merge into the flit
=====  ==================  ========================================================

Event schedule and interlocks
=============================

Event framing and the bunch ID compares are specified in the interface document. This
section covers the interlocks that decide when each step may run.

Deposit swap barrier
--------------------

A deposit event ends when the next header of every stream is at the head of its ingest
queue. The deposit swap is a barrier that ``event_control`` takes when all of the following
hold:

- every ingest shows a header (``header_present``),
- no accumulate unit has a deposit between its ingest output and its bank write
  (``pipe_busy`` low),
- no bank clearing is running, and
- if an event is open, the readout is idle and may start, which needs the density table
  to be free.

At the barrier the four opening header IDs are compared before any deposit behind them is
written. When a stream is behind, it drops its header and event, and the barrier is
evaluated again. Otherwise the barrier is taken: the active and idle banks of every pair are
exchanged, the forward matches are cleared, the readout of the closed event starts one cycle
later, and all four headers are accepted. The first barrier after a reset opens the first
event without a swap or readout.

Because the barrier waits for ``pipe_busy`` low, the last deposit of an event is written into
the old active bank before the readout reads that bank.

Density ownership and pairing
-----------------------------

The density table is single. A closed deposit event takes it when its readout starts and
holds it until the correction that uses it ends, or until the density event is released
without output. When the densities are complete and a closed cluster event is waiting, the
two bunch IDs are compared and the correction runs, or one side is dropped, as the interface
document states.

The cluster swap at the end of cluster event k (the header of event k+1) waits until the
correction of event k-1 has freed its RAM. Deposit and cluster events therefore pair in
order, and each side can be at most one event ahead of the correction.

Schedule and sustained limit
----------------------------

The table counts cycles from the edge at which the last header that closes event k is
taken at its port, for an event of 384 deposits a stream and 256 clusters whose barrier does
not wait. The figures are those of the RTL, and they are the same at 889 and 833 ps and at
12 and 16 phi columns.

=================================================  ==============
Step                                               Cycles
=================================================  ==============
deposit swap, event k closes and event k+1 opens   3
deposits of event k+1 accepted                     1 to 384
readout of event k, 128 rings, idle banks cleared  4 to 136
densities of event k complete                      146
output header of event k                           150
first cluster flit                                 156
last cluster flit                                  411
density table free                                 412
next deposit swap, at the earliest                 415
header that closes event k+1, normal operation     506
=================================================  ==============

An event holds the density table from its deposit swap to the end of its correction, which
is 153 + N cycles for N clusters from 1 to 256 and 148 cycles for an event without clusters.
The next deposit swap is taken 3 cycles after the table is free. The deposit side needs
D + 5 cycles an event for D deposits a stream. Events offered back to back therefore take
the larger of D + 5 and 156 + N cycles an event, with 151 in place of 156 + N when N is 0
and N counted up to 256. With 384
deposits and 256 clusters that is 412 cycles an event, the sustained limit. The deposit
side alone takes 389 cycles an event, and events without deposits or clusters take 151. At
the required 506 cycles the limit leaves 94 cycles of margin. Events offered back to back
(385 cycles a stream) with 256 clusters each are held at every barrier, by 27 cycles an
event, and nothing is lost.

A missing cluster event keeps the density table held. The deposit streams then stop at
their next barrier until the cluster stream delivers the header that closes the waiting
event.

Memories
========

=================================  =========================================  =====  ==========================================
Use                                Macro                                      Count  Instances
=================================  =========================================  =====  ==========================================
bin banks, two-port, bit mask      ``fakeregfile_128x64`` (8.36 x 33.6 um)    8      ``u_acc<g>/u_bank0``, ``u_acc<g>/u_bank1``
cluster buffer, single port        ``fakeram_256x64`` (16.72 x 42.0 um)       2      ``u_cluster_buffer/u_ram0``, ``u_ram1``
=================================  =========================================  =====  ==========================================

Each macro sits behind a wrapper (``bank_ram``, ``cluster_ram``) that also holds its port
clock gates. The simulation models in ``sim/`` are written from the LEF pin lists. Both
clocks of a bank run from ``clk``. The macros are placed in R0 or MY only, so their M4 pins
stay on a vertical edge and face the logic. The Liberty views of both macros are typical
only (0.7 V, 25 C). Every SRAM timing and power figure in this document and in the sign-off
reports is therefore an estimate. The clock-to-output time (218 ps) and the setup and hold
times (50 ps) are derated by 10% in the budgets below.

Clocks, resets and test
=======================

``clk`` clocks the whole datapath and both ports of every SRAM. ``cfg_clk`` clocks only the
configuration side of the register port. The register port crosses between them with a
four-phase handshake. The request level crosses into ``clk`` and the acknowledge level back
into ``cfg_clk`` through ``sync_bit`` (two flops). Address, write data, direction and read
data are qualified crossings, held stable by the handshake while they are sampled.

Each reset port passes through its own ``reset_sync``, two flops without asynchronous clear
that sample the port. Assertion and release are both synchronous, so the internal reset
never changes inside the setup window of logic whose state survives the reset, such as the
core side of the register port. Flops that need a reset take the internal reset
synchronously. Table and pipeline data have no reset. Every ready and acknowledge output is
its register ANDed with the inverse of the internal reset of its domain, so no port takes a
transfer while the logic behind it is in reset. In ``scan_mode`` the internal reset follows
the port directly through a multiplexer inside ``reset_sync``. Both clocks must run while a
reset is held. The effect of each reset and the minimum lengths are given in the interface
document.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the ``clock_gate`` wrapper, with
``scan_en`` on their test enable. The 18 SRAM port gates and the 224 table entry gates are
resized to ``ICGx4_ASAP7_75t_SL`` by the flow before the clock tree, because an ``ICGx1``
takes about 150 ps with a 314 ps slew into the 25 fF SRAM clock pin, and about 100 ps into
the 10 to 16 flops of a table entry. The three table gates take the same cell, because each
drives a branch of buffers.

=========================================  =====  ================================================
Gated clock                                Gates  Enable
=========================================  =====  ================================================
each bank read and write port              16     that port's enable for the edge
each cluster RAM port                      2      chip enable for the edge
density, reciprocal and area tables        3      table write (``product_valid_q``,
                                                  ``reciprocal_write``, ``cfg_write`` and area hit)
each table entry, below its table gate     224    table write and the entry's address decode
status counters                            1      any increment, or ``core_reset``
sort, density and correction pipelines     3      any stage valid, or ``core_reset``
readout data flops                         1      readout running
=========================================  =====  ================================================

A gate that serves state flops (valid flags, counters, control) has the synchronous reset
ORed into its enable, so those flops see edges during a reset.

Every flop is scanned except the eight synchronizer stages (both stages of each ``reset_sync``
and of the two ``sync_bit`` synchronizers of the register port) and, from release 1.3, the
spare flops (section Spare cells). The synchronizer stages are left out so that no chain
passes through a clock-domain crossing, and the spare flops because they carry no function
until a metal-only change connects them. The flops on ``clk`` form 15 chains
and those on ``cfg_clk`` one chain, on ``scan_in[15:0]`` and ``scan_out[15:0]``. The chains
are stitched after placement, so in RTL ``scan_out`` is tied to 0 and ``scan_in`` is unread.
Shift runs at 100 MHz on both clocks.

Floorplan
=========

Outline
-------

================================================================  ==================
Item                                                              Figure
================================================================  ==================
standard-cell area after synthesis, estimate                      5,900 um2
macro area, 8 x 280.9 um2 and 2 x 702.2 um2                       3,651 um2
core area at 52% starting utilization, (5,900 + 3,651) / 0.52     about 18,400 um2
core at 3:2, width sqrt(1.5 x 18,400), height width / 1.5         about 166 x 111 um
================================================================  ==================

The 52% counts synthesized cells and macros over the core. Hold buffers, timing repair and
the clock tree add about 13,000 small cells, about 1,000 um2, which brings the placed
utilization to about 57%.

Placement
---------

The four bank pairs stand flush with the north core edge, each as MY bank, channel, R0 bank,
so both pin edges face a channel that holds the accumulate unit and the hold buffers of that
pair. The channel width follows from its contents. An accumulate unit with its ingest is
about 1,500 cells, about 310 um2, and the hold buffers on the pair's 416 SRAM inputs add
about 30 um2. At about 70% local density over the 33.6 um bank height this needs about 14 um.
A pair is then 8.36 + 14 + 8.36 = about 30.7 um wide, and the four pairs span about 123 um of
the 166 um edge, with gaps of about 8.6 um that carry the readout buses south. Each
forwarding loop and bank read path therefore sits against its own pair, as the one-cycle
loop requires.

The ``dep<g>`` pins are placed on the north edge across pair g. The macros block only M1 to
M4, so the pins reach the ingest below the pair on M5 and above. The cluster-buffer pair
stands the same way against the west edge, below the bank row. The ``cin`` pins are on the
west edge at the height of the pair, and the bus crosses the MY macro above M4 to the input
register in the pair's channel. The correction sits east of the density table and ends in
the ``cout`` registers beside the east edge. The register port, the reset synchronizers and
the scan ports are on the south edge.

``ring_sort`` is placed in the center with a lower placement density than the rest, because
its compare-exchange layers span all sixteen 16-bit lanes and congest the middle of the
block.

::

                    north: dep0         dep1         dep2         dep3
       y = 111 +-----------------------------------------------------------------+
               |  [B0|acc0|B0]   [B1|acc1|B1]   [B2|acc2|B2]   [B3|acc3|B3]      |
               |   MY      R0                                      33.6 um       |
        y = 77 |   ingest0         ingest1        ingest2        ingest3         |
               |[C0|cbuf|C1]          readout staging across the row             |
       cin  -> |                 ring_sort (center, lower density)               |
       (west)  |   42.0 um         density and its table      correction ------->| cout
        y = 35 |                                                                 | (east)
               | register_port, reset_sync, event_control, status_counters       |
         y = 0 +-----------------------------------------------------------------+
               x = 0, clk at the southwest corner          south: reg, resets, scan   x = 166

Spare cells
-----------

From release 1.3 the base layers carry spare cells, so that a late functional change can be
made in the metal and via layers alone. The spares come in groups of one fixed mix, chosen
from the kinds of change that such a block meets late.

============================  ===================================  =====================================
Kind of change                Cells of a group                     Masters
============================  ===================================  =====================================
qualify a valid or an enable  two-input AND, OR, NAND, NOR         ``AND2x2``, ``OR2x2``, ``NAND2x1``,
                                                                   ``NOR2x1``
invert, buffer, delay         two inverters, two buffers           ``INVx1``, ``BUFx2``
wide compare or decode        four-input NAND and NOR              ``NAND4xp75``, ``NOR4xp75``
select between two sources    AO22, an inverter on the select      ``AO22x1``
gate a pair of terms          AOI22, OAI22                         ``AOI22xp5``, ``OAI22xp5``
compare or parity bit         XOR2                                 ``XOR2xp5``
one state bit                 scan flop                            ``SDFHx1``
constants                     tie-low, tie-high                    ``TIELOx1``, ``TIEHIx1``
============================  ===================================  =====================================

All masters are LVT. The library has no multiplexer, so the AO22 with one of the group's
inverters on the select serves as one. The four-input gates exist only as ``xp25`` and
``xp75``, and the stronger one is taken. ECO 1 (section RTL change log) is the first worked
case, made in metal on the 1.3 base layers and in the RTL from 1.4. Its zero test of a cluster flit is cout_valid_q AND (bit 63 OR any of bits 15 to 0),
seven gates: four NOR4 on the energy bits, a NAND4 of their outputs, an OR2 with bit 63 and
an AND2 with the registered valid. Since a group holds one NOR4, ECO 1 takes cells from four
groups, which is why the groups are densest beside the output stage.

A group has 17 cells (1.88 um2) in three rows of about 2.4 um, narrower than the 2.78 um
between two of the sort's blockage strips. ``flow/spares.tcl`` places the groups after global
placement, first over the registers of ``correction``, ``register_port`` and
``event_control`` at a reach of 12 um, and then over every logic cell at 17 um. Each group
goes to the logic cell farthest from every group placed so far, at the nearest free sites
(no macro, tap, blockage strip or other group), until every cell lies within reach. Half the
reach gives twice the density of groups where late changes are most likely. The 17 um leave
3 um to the reach of 20 um that the floorplan check applies to the final database, for the
cells that legalization and repair move. The groups are placed FIRM, so that no later
placement moves them.

The count follows from the reach. The core outside the macros is about 14,600 um2, and a
group placed at the farthest uncovered cell serves about 313 um2 of it, well under the
908 um2 of a 17 um disc, because the discs overlap and the dense units take groups at half
the area each. That gives 47 groups, 799 cells, 1.8% of about 44,000 placed cells, inside the
1% to 2% asked for. Scaled with the square of the reach, 20 um would give about 34 groups
(1.3%) with no room for cells that move after placement, and 12 um over the whole core
about 94 (3.6%), over the share.

Every input of a group, the flop's clock, data, scan-in and scan-enable included, is tied to
the group's tie-low, and every output is left open. The spare flops are therefore on no
chain and no clock net and add no clock power. The spare gates, the ties and the tie-low nets
are ``dont_touch``. The spare flops are not, because a ``dont_touch`` flop stops the clock
tree builder (ODB-0370). Instead the chain stitching, the tree's own checks, the hold
classes and the leakage recovery leave every cell named ``spare_g*`` out by name, and the
repairs never see a spare flop, whose pins are all on a ``dont_touch`` net and whose
output is open.

The floorplan sizes the core for the netlist and the spares together. The groups are placed
only after global placement, so ``flow/floorplan_size.tcl`` reserves their area from an
estimate of one group to 313 um2 of core outside the macros (46 groups on the placement of
release 1.2), and scales the utilization setting so that the netlist and the reserved
spares fill 52% of the core. ``scripts/check_floorplan.tcl`` measures the starting
utilization with the spares actually placed.

Clock plan
==========

The core clock enters at the southwest corner, where the chip's spine tap sits. A trunk on
M4 to M7 with double spacing runs to the bank row on the north edge, which holds
the farthest sinks, about 270 um away (166 um east and about 104 um north). Insertion delay
must stay at or under 350 ps and skew at or under 80 ps at SS, over every register and macro
clock pin, so that the slice matches its siblings on the spine. The trunk keeps the default
width, because a double-width M6 or M7 wire breaks the kit's M6.W.3 or M7.W.3 rule wherever
its line end is not widened by a via.

=======================================  ========
Clock stage at SS                        Budget
=======================================  ========
port and root buffer                     30 ps
trunk to the farthest tap                130 ps
clock gate, one level for every sink     60 ps
leaf tree and wire                       90 ps
total                                    310 ps
spare against the 350 ps limit           40 ps
=======================================  ========

Every sink passes exactly one gate level, or an ungated branch balanced to the same delay,
except the table entries. Five gates (status counters, the readout data gate and the sort,
density and correction pipelines) sit at trunk taps, and the tree below each is built and balanced with the rest. Each SRAM port gate drives
only its own clock pin (25 fF), so a bank adds no load to a common leaf. Skew is measured
again after the SRAM clock pins are attached.

The table entries are the one exception, from release 1.2. Each of the density, reciprocal
and area tables has a table gate enabled by its write, and below it one gate per entry,
enabled by that entry's address decode, which drives the entry's 10 to 16 flops directly. A
table flop therefore passes two gate levels, and the entry gates' clock pins toggle only in
write cycles. The table gates and the SRAM port gates leave the tree before it is built,
because the builder gave each gate below them a small tree of its own. Each entry gate is
placed at the centre of its flops and each table gate at the centre of its branch, beside
its table in the south half. ``flow/clock.tcl`` then builds each branch: one ``BUFx12f`` for
every group of at most 16 entry gates that meets the wire bound below, and for the density
table, whose eight branch buffers span 72 um, a second level of two buffers, because an
``ICGx4`` into all eight gave 111 ps of slew at SS. Each table gate is then tried on every net
between its first tap and the port buffer, and is kept on the one that gives the narrowest
range of arrivals over all sinks, the mid-range of its flops nearest to that of the others
among taps within 2 ps of it. ``scripts/clock_check.tcl`` measures insertion delay and skew at SS over every
register and macro clock pin and fails ``make signoff`` when either is over.

The tree is built to a slew of at most 100 ps at SS on every pin of the clock network, well
inside the library limit of 320 ps, so that wire delay stays a small part of the skew. The
clock check reads that slew in both modes at both corners and fails above 100 ps at SS. The
limit sets how far apart the loads of one tree buffer may lie. A ``BUFx12f`` driving a
branch of about 30 fF gives up to 60 ps of slew, which leaves 80 ps to the wire (in
quadrature). A wire of length L to the farthest load, with the pin load C spread along it,
has the Elmore time constant r L (c L / 2 + C / 2). With the platform's clock wire figures
(r = 51.4 ohm/um, c = 0.1445 fF/um) and a 10 to 90% slew of ln 9 times that constant, the
bound is a time constant of 36.4 ps. That allows about 70 um to a branch of 10 fF and about
26 um to one of 50 fF. After the tree is built, ``flow/clock.tcl`` moves a branch buffer
that is off the centre of its loads to that centre where this suffices. Otherwise it splits
the loads by halves into groups that meet the bound and gives each group a copy of the
branch buffer on the same input net, so that the depth of the tree stays the same. The
port buffer keeps its place at the pin and gets a repeater halfway to its loads.

Each SRAM port gate hangs on the input net of the branch buffer that drives the nearest
ungated leaf buffer, because an ``ICGx4`` into the 25 fF pin takes about as long as a branch
and a leaf buffer together. The builder balances the ungated register tree against the
gated ones with a chain of delay buffers before these edits, so a chain buffer is taken out
while the mid-range of the sinks below it lies later than that of the other sinks by more
than half its delay.

==================================  ===================================
Clock network figure                Limit
==================================  ===================================
insertion delay at SS               350 ps, every register and SRAM pin
skew at SS                          80 ps, same pins
slew at SS                          100 ps, every clock-network pin
tree-net time constant              36.4 ps, ``flow/clock.tcl``
==================================  ===================================

Timing budgets
==============

Setup is checked at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF. Cells are LVT, with
SLVT allowed on up to 28% of cells. The budgets below start from the 889 ps period of the
1.125 GHz grade; at 833 ps (1.2 GHz) every register and port path has 56 ps less, and the
layout is closed there (section Speed grades). The budgets take off the
27 ps setup uncertainty, 5% of the data path for OCV, and 5% of the clock path below the
common point on each side. A flop is taken at 65 ps clock to output and 25 ps setup.

.. list-table:: Path budgets at SS
   :header-rows: 1
   :widths: 22 58 20

   * - Path
     - Derivation
     - Slack
   * - bank read-modify-write
     - SRAM clock to output 240 ps, lane select 40 ps, saturating add 120 ps, merge
       40 ps, together 440 ps, plus 22 ps data OCV, 55 ps SRAM setup, 27 ps uncertainty
       and 15 ps clock OCV on the two port gates (559 ps)
     - about 330 ps
   * - forwarding loop
     - about 300 ps of logic with clock to output, plus 15 ps OCV, 25 ps setup and 27 ps
       uncertainty. Launch and capture share one clock pin, so clock OCV cancels.
     - about 520 ps
   * - sort stage of two layers
     - planned at 3 x 140 ps a stage (about 215 ps of slack); release 1.3 measured about
       250 ps a layer with its wire, so a stage of three took about 750 ps. Two layers,
       about 500 ps, plus 25 ps OCV, 90 ps flop overhead, 27 ps uncertainty and 10 ps clock OCV
     - about 240 ps at 889 ps, 185 ps at 833 ps
   * - deposit and cluster inputs
     - 889 ps minus 400 ps (deposits) or 355 ps (clusters) outside, 27 ps uncertainty,
       up to 40 ps of early clock against the mean arrival, and setup, to a register
       beside the pins
     - about 400 ps (deposits) and 440 ps (clusters) for the pin wire
   * - ready outputs
     - 889 ps minus 400 ps or 355 ps outside, 27 ps uncertainty and up to 40 ps of late
       clock, for the register, the AND with the reset and the pin wire
     - about 420 ps
   * - corrected-cluster output
     - 889 ps minus 445 ps outside, 27 ps uncertainty and up to 40 ps of late clock, from a
       register beside the east edge
     - about 375 ps
   * - register port
     - 5.0 ns minus 2.0 ns outside each way
     - about 3 ns

The bank read-modify-write is the tightest datapath. Its SRAM figures come from the
typical-only view, so the slack is an estimate until a slow-corner SRAM model exists. The
port budgets count from the mean clock arrival at the registers, so only a register's
distance from the mean (at most half the 80 ps skew) is charged. ``ingest_enable`` and the
other controls of the ready outputs are registered beside the ingest, because the output
budget does not cover a wire from the center of the block.

The SRAM hold time of 55 ps, against flops that launch about 65 ps after their own clock on
an almost equal clock, needs hold buffers on most SRAM inputs at FF. They are placed in the
channels.

Hold is repaired with margins on top of the 8 ps uncertainty, so that at least 5 ps remain
at FF in both modes for the chip's clock at the spine tap. Each pass runs in ``func`` and in
``shift``. The repair after the tree mends misses only, on the placement estimate. The
repair at global route takes one endpoint class at a time, with the hold checks of the other
classes set false, so that each class gets its own margin and a delay cell serves the loads
of one class only. Each margin covers the worst difference between the global-route
estimate and the extracted slack of that class in release 1.0 (endpoints within 40 ps at
global route), plus 1 ps.

==================================================  ================  ======
Endpoint class                                      Worst difference  Margin
==================================================  ================  ======
scan input fed by a flop under the same clock leaf  8.8 ps            10 ps
scan input fed by a flop under another leaf         21.0 ps           22 ps
SRAM input                                          22.5 ps           24 ps
first register level behind an input port           8.0 ps            9 ps
any other functional pin                            20.2 ps           22 ps
==================================================  ================  ======

The pass after detailed routing, on extracted wires, puts a delay cell ahead of every
endpoint under 7 ps where setup allows. The repairs take the ``HB1xp67`` to ``HB4xp67``
delay cells, which the platform's bar on every ``xp`` cell would otherwise exclude, because an
``HB4xp67`` gives about 30 ps at FF for 1.4 times the area of a ``BUFx2``, which gives 12 ps.
They hold the input port nets unchanged while they run, so that a delay cell goes behind the
port buffer on the branch that needs it and not ahead of every path from the port. The scan
chains are stitched again after the tree, leaf by leaf, so that most scan hops stay under one
leaf buffer, where the skew is a few picoseconds.

Power grid and IR drop
======================

Signals and clocks use M1 to M7, and power uses M8 and M9 on top. The grid is built from
M1 and M2 rails, M5 and M6 straps, coarse vertical M7 straps, and an M8 and M9 mesh whose
M9 straps are the block's supply pins. M6 and M8 are both horizontal, so without the M7
straps the top mesh would reach nothing below it. The M7 clock trunk and M7 signals run
between the M7 straps.

Static IR drop must stay at or under 3% of 0.63 V, which is 18.9 mV on each rail. The block
is one flat level, so it takes the whole budget. The sign-off analysis adds 1.5 mW for each
two-port macro and 2.0 mW for each single-port macro on top of their Liberty power.

=====================================  ========================  ========================
SRAM current, estimate                 Bank                      Cluster RAM
=====================================  ========================  ========================
clock-pin energy a cycle (Liberty)     4 x 1.345 pJ              2 x 1.345 pJ
Liberty power at 1.125 GHz             6.1 mW                    3.0 mW
added for IR analysis                  1.5 mW                    2.0 mW
current at 0.63 V                      12 mA                     8 mA
current density                        about 43 uA/um2           about 11 uA/um2
=====================================  ========================  ========================

With every SRAM clock running, the ten macros draw about 70 mW, most of it in the eight
banks along the north edge. At the core strap pitch the M5 straps over a bank would, by estimate, carry its
12 mA up to about 20 um to the nearest M6 strap and drop about 18 mV, nearly the whole
budget. Each SRAM therefore gets M5 straps at half the core pitch over its M4 supply pins,
and the SRAM clocks run only in cycles in which their port is used. The grid and IR drop are
checked by sign-off (``grid`` and ``ir``), with the activity of the workload run.

Size
====

=====================================================  ========================
Unit, estimate at 16 phi columns                       Cells
=====================================================  ========================
ingest (4) and accumulate (4)                          6,000
readout and ring_sort                                  9,000
density with its table and the reciprocal table        7,000
area table, cluster buffer and correction              3,800
register_port, event_control and status counters       2,800
hold buffers, timing repair and clock tree             12,000 to 15,000
total placed                                           about 41,000 to 44,000
=====================================================  ========================

The 1,812 SRAM signal inputs (208 per bank and 74 per cluster RAM) drive most of the hold
buffer count.

The first synthesis at 16 phi columns counted far more than the estimate. The table below
is from a hierarchical synthesis with the flow's settings (``make synth-units``), which keeps
module boundaries and so counts about 18% more cells than the flat synthesis of the flow.
The density unit is large because ASAP7 has no enable flop, so every one of the 2,304 table
bits takes a load multiplexer, and because the table has two 128-to-1 read ports (correction
lookup and register readback).

=====================================================  ========================
Unit, first synthesis at 16 phi columns                Cells
=====================================================  ========================
density with its table and the reciprocal table        18,923
ring_sort                                              14,770
correction with the area table                         7,105
status_counters                                        4,926
readout                                                3,151
event_control                                          1,926
cluster_buffer                                         1,378
accumulate, each of 4                                  1,238
register_port                                          780
ingest, each of 4                                      625
total, hierarchical                                    60,440
total, flat synthesis                                  51,056
=====================================================  ========================

Placement at 16 held 50,485 cells before the clock tree, and the tree and hold repair added
about 3,700 more, so 16 phi columns would place about 54,000 cells against the estimate of
47,000. A flat synthesis at 12 phi columns holds 47,760 cells, because the sort network and
the readout shrink with the unused inputs tied to the maximum value, while the tables do not
change. ``PHI_COLUMNS`` is therefore set to 12, the value that comes nearest 47,000 placed
cells, and the median throughput stays at one ring a cycle.

The planned size was therefore corrected to the measured one in release 1.0: 55,499 placed
cells, of which 44,485 are logic cells without buffers and ties, at ``PHI_COLUMNS`` = 12 in
run ``clean-5`` (the tap cells not counted). The 47,000 of the plan gave the density unit 7,000
cells, but its table of 2,304 bits needs a load multiplexer for every bit, because ASAP7 has
no enable flop, and two 128-to-1 read ports, one for the correction lookup and one for the
register readback, which together brought the unit to 18,923 cells in the first synthesis. The
hold margins of the closure flow add about 5,400 delay cells and buffers on top. The
function is neither cut nor padded to meet the older figure, and the locked ceiling of
94,000 cells stays a ceiling.

Release 1.1 gives each table entry a clock gate of its own, so the 2,944 table bits need no
load multiplexer. ``make synth-units`` counts 14,071 cells in the density unit and 5,727 in
the correction unit, against 18,844 and 7,105 in 1.0, and the flat synthesis holds 41,900
cells. The hold repair by endpoint class (section Timing budgets) needs 1,094 hold
cells instead of 7,476, and run ``clean-13`` placed 43,646 cells.

Release 1.3 adds 47 spare groups of 17 cells, 799 cells and 88 um2 (section Spare cells).
Run ``clean-17`` placed 44,106 cells, of them 799 spares, 1.81%, against the 1% to 2% that
the spares must make up.

Release 1.4 folds ECO 1 into the RTL and adds 256 sort flops (a fifth sort stage). The flat
synthesis holds 40,932 cells, 782 fewer than in 1.3, and run ``clean-19`` placed 42,876 cells,
of them 46 spare groups of 17, 782 spares, 1.82%; the group count follows the reach on the
new placement.

Release 1.5 compares bunch IDs below 3564 modulo 3564 at the twelve ordered stream pairs of
the deposit swap and the two compares of the pairing. The flat synthesis holds 42,626 cells,
1,694 more than in 1.4, and run ``clean-22`` placed 44,596 cells, of them 48 spare groups of
17, 816 spares, 1.83%.

Speed grades
============

From release 1.4 one layout is signed off in two speed grades. It is closed at 1.2 GHz, and
the same routed database is signed off at 1.125 GHz by ``signoff/puc.toml`` and at 1.2 GHz
by ``signoff/puc_1200.toml``, each including its own locked limits. The clock tree, the hold
repair and the ECO stage run once, under the 1.2 GHz constraints, and hold does not depend
on the period, so the hold figures are the same in both grades.

``constraints/grades.tsv`` holds one row a grade: its level, design description, ``clk``
period and the bound that the constraints give as one core period (the reset pin and the
register-port crossings). ``constraints/gen_grades.py`` writes each grade's ``func`` and
``shift`` constraints from ``constraints/func.sdc.in`` and ``constraints/shift.sdc.in``, and
``design_1200.json`` from ``design.json``, so the two constraint sets differ only in these
figures; ``make grades`` fails when a committed file differs from its output.

======================================  =====================  ======================
Budget                                  1.125 GHz (``puc``)    1.2 GHz (``puc_1200``)
======================================  =====================  ======================
``clk`` period                          889 ps                 833 ps
setup and hold uncertainty              27 and 8 ps            27 and 8 ps
deposits, in and out                    400 ps                 400 ps
clusters in, in and out                 355 ps                 355 ps
corrected clusters, out                 445 ps                 445 ps
register port on ``cfg_clk`` at 5.0 ns  2.0 ns                 2.0 ns
reset pin and register-port bounds      889 ps                 833 ps
scan shift, both clocks                 10 ns                  10 ns
SRAM power added per instance           1.5 and 2.0 mW         1.6 and 2.13 mW
power at SS on the workload             below 29.41 mW         at most 31.39 mW
setup slack at SS                       at least +20 ps        at least +10 ps
======================================  =====================  ======================

The port budgets stay in picoseconds, because the logic beside the block takes the same
time on the same silicon in either grade, so the faster grade drops into the chip without
retiming its neighbours. Every register and port path therefore has 56 ps less at 1.2 GHz.
The added SRAM power scales with the access rate. Events still arrive every 18 bunch
crossings, 540 cycles at 1.2 GHz, and the bench keeps its workload of one event every 506
cycles, the harder case for stalls and power.

Targets
=======

The targets hold at SS, 0.63 V, 100 C with OCV, and hold is also met at FF.

=====================================  ===============================================================
Target                                 Value
=====================================  ===============================================================
core clock                             1.125 GHz (889 ps), and 1.2 GHz (833 ps) for the faster grade of the same
                                       layout, from release 1.4
configuration clock                    200 MHz (5.0 ns)
scan shift                             100 MHz
modes                                  functional and scan shift, with full scan and clock gating
setup and hold uncertainty             27 ps and 8 ps
input delay                            deposits 400 ps, clusters 355 ps
output delay                           ready 400 ps (deposits) and 355 ps (clusters), corrected clusters 445 ps
register port                          2.0 ns in and out
clock insertion delay and skew at SS   at most 350 ps and 80 ps
SLVT cells                             at most 28%, LVT unrestricted
outline                                rectangle at 3:2, 52% starting utilization
routing layers                         signals on M1 to M7, M8 and M9 for power
static IR drop                         at most 3% per rail, 1.5 mW per two-port and 2.0 mW per single-port macro added
ingest                                 four deposits a cycle for up to 384 cycles an event
event rate                             one event every 506 cycles, no input stall (``input_stall_cycles`` 0)
correction latency                     at most 7 cycles from buffer read to output register
placed cells                           at most 51,000 from release 1.1 (55,499 in 1.0), planned 47,000
                                       before the first synthesis
hold delay cells and buffers           at most half of release 1.0's 7,476, from release 1.1
setup and hold margins                 at least +20 ps of setup at SS in ``func`` and +5 ps of hold at
                                       FF in both modes, the hold also before the ECO stage, from 1.1;
                                       at 1.2 GHz at least +10 ps of setup on the same database
power at SS, workload                  below release 1.0's 29.4 mW, from release 1.1; at 1.2 GHz at most
                                       31.39 mW (1.0's energy per cycle), with 1.6 and 2.13 mW per macro
spare cells                            1% to 2% of placed cells, every logic cell within about 20 um
                                       of a group, from release 1.3
metal-only change (ECO 1, 1.3)         no cell added, removed, moved or resized, pins, outline and
                                       clock tree unchanged, the abstract equal to the base's
=====================================  ===============================================================

Each sign-off configuration includes the locked limits of its grade (they differ only in
the period and the SRAM power adders): the clocks and
their uncertainties, the port budgets, the routing and supply layers, the static IR-drop
limit, the SRAM power adders, a ceiling of 94,000 cells and two goals, no input stall in the
workload run and a die of at most 20,250 um2. The die goal is the 173.27 um by 116.85 um die
that 52% starting utilization at 3:2 gives on the frozen netlist. The cell ceiling is twice
the planned size, not a target. Sign-off judges the outline only by its area and the clock
tree only at the register clock pins, so clock insertion delay, skew and slew over every
clock pin, the SLVT share and the utilization are measured by the project's own scripts
(``scripts/clock_check.tcl`` and ``scripts/check_floorplan.tcl``), which fail
``make signoff`` when a figure is over.

RTL freeze
==========

The RTL is frozen at commit ``7942d3a`` (``PHI_COLUMNS`` = 12). At that point the testbench
passed all ten runs, coverage stood at 100% of lines and 99.5% of branches, every drawn
mutant was caught, and the first full sign-off run found no fault in the RTL. From here on
an RTL change needs a reason from a report, a review or a failing test, and the last
violations of the layout are closed by an ECO stage on the routed database.

RTL change log
--------------

=======  ===========  ====================================================================
Release  Commit       Change and reason
=======  ===========  ====================================================================
1.0      ``fb9afa0``  frozen RTL as above
1.1      ``7948323``  one clock gate per table entry (density, reciprocal and area), so
                      the entry flops take the write data without a load multiplexer and
                      a table write clocks one entry only
1.2      ``c5b620c``  each table's gate of 1.0 restored above its entry gates, enabled by
                      the table's write, so the entry gates are clocked only in write
                      cycles
1.3      none         base: RTL of 1.2, with spare groups added in the layout
1.3      ECO 1        ``eco/eco1_rtl.patch`` (at commit ``8f6a2b5``): ``cout_valid`` is low
                      for a cluster flit whose corrected energy is zero, as a metal-only
                      change on the base
1.4      ``6b21132``  ECO 1 in ``rtl/correction.sv``, with the model, testbench and cases:
                      the metal-only change of 1.3 is now in the base layers
1.4      ``9c2751a``  the sort at two compare-exchange layers a stage, five stages instead
                      of four, for the 833 ps period of the 1.2 GHz grade
1.5      ``3908e98``  two bunch IDs below 3564 compared modulo 3564 in ``event_control``,
                      so that an event one to three events behind across the orbit wrap is
                      dropped, as in ``test=orbit``
=======  ===========  ====================================================================

The reason for the 1.5 change is the bunch counter of the TTC receiver, which returns to 0
once an orbit of 3564 crossings (*LHCb RICH L-0 Interface Module Reference Manual*, Section
3.5, TTCrx). Compared modulo 4096, the event after 3546, which is 0, was 550 ahead rather than
18, so an event behind across the wrap was paired with the mismatch bit. The ``orbit`` run of
the locked testbench fails on the 1.4 RTL and passes on 1.5.

The reason for the 1.4 sort change is the first placed trial at 833 ps (``runs/trial_1200.rst``):
the sort's stages of three layers missed by up to 20.7 ps on 164 endpoints. At two layers a
stage the second trial had no failing endpoint at placement. The densities are ready one
cycle later, well before the event's clusters need them, and the locked testbench passes
unchanged.

The reason for the 1.1 change is in two reports of release 1.0. The size report of
``make synth-units`` gave the density unit 18,844 cells and the correction unit 7,105,
most of them load multiplexers on the 2,944 table bits, and the power report of run
``clean-8`` gave 29.4 mW at SS with the whole density table clocked at each of the 128
writes of an event, though one entry changes. The 1.0 and 1.1 table units are compared in
``tests/table_compare`` by proof and by simulation.

In release 1.3, ECO 1 was kept as a patch in ``eco/`` with its model, testbench and case
changes, so that ``rtl/`` still built the base. From 1.4 the RTL, model, testbench and cases
carry it, so that the next full-layer build describes the part that ships. The patches, the
script and the configuration stay in ``eco/``, ``signoff/puc_eco1.toml`` and
``tests/eco1_cross/`` as they run at commit ``8f6a2b5``, outside the build and CI; release 1.3
rebuilds from that commit. Its
reason is the output link: a cluster whose corrected
energy is zero carries no energy for the trigger, yet takes a cycle of the link and of the
sink's input, so it is dropped at the source. The test is
made after the output register, on the registered flit, so that the counters, the cluster
buffer timing and the latency stay as they are and the change fits in seven spare gates.
Only cluster flits are tested, because a header with bunch ID 0 and no flags also has
[15:0] at zero.

The reason for the 1.2 change is the power record of release 1.1. With one gate level, the
224 entry gates put their 2.2 fF clock pins on the free-running clock, about 0.49 pF
toggling in every cycle, and the power at SS on the workload rose to 29.47 mW against the
29.41 mW of 1.0. Below a table gate they toggle only in write cycles, 32 in 506 cycles for
the density table and only on register-port writes for the other two. The 1.2 units are
compared with those of 1.0 and 1.1 in the same tests.

Verification
============

The Python reference model in ``model/`` is bit-exact against this document and the
interface document. The self-checking testbench in ``tb/`` checks every output flit and
register read against the model. Its runs are selected with ``+test=``.

===================  ==========================================================================
Run (``+test=``)     Content
===================  ==========================================================================
``single_bin``       full-rate deposits to one bin on all four streams, saturation and forwarding
``alternating``      full-rate deposits alternating between two bins of one word and of two words
``workload``         one event every 506 cycles, 384 deposits a stream, 256 clusters an event,
                     prints ``FIGURE input_stall_cycles N``
``directed``         last deposit to word 0 of group 0 with the header right behind and stalls
                     on the other streams, the same word across a swap, largest area and
                     density, bin, pre-header and overflow drops, an event without clusters
``realign``          core reset between headers, a corrupted bunch ID, a constant offset of 1
``reset_core``       core reset alone in mid-traffic, an access in the first cycle after it ends
``reset_cfg``        configuration reset alone in mid-transfer, an access right after
``reset_min``        both resets at minimum length, alone and together, from a random start,
                     and a core reset in each cycle of a register transfer
``registers``        register map, table write and readback, counters
``random``           random stalls and traffic (``+seed=N``)
``zero``             clusters corrected to zero (ECO 1), described below
``orbit``            streams one to three events behind across the orbit wrap (3546 against
                     0), two streams behind in one compare, a cluster event and a density
                     event behind across the wrap, and realignment after a core reset there
===================  ==========================================================================

The run ``zero``, from ECO 1 (in the testbench from release 1.4), holds an event
whose clusters all correct to zero, a zero cluster last in an event with the next header
back to back, a subtrahend exactly equal to the energy (energy 100, area 256, density 25), a
header with bunch ID 0 and no flags, and a core reset in mid-event with zero clusters in the
pipeline. The model and cases leave out every cluster flit corrected to zero.

A second testbench, ``tests/id_pairing``, drives bunch IDs of 3564 or more and IDs on both
sides of the 3564 and 4096 wraps at the deposit swap and at pairing, where the two moduli
decide differently, and checks every output flit and counter. Sign-off's coverage and mutation
checks run it beside the locked testbench.

The workload run gives the activity for power analysis. Sign-off runs the testbench on RTL
and netlists. The project's own scripts cover the scan shift through every chain
(``scripts/scan_shift/``), a four-state Icarus run in which no control output is unknown
after reset (``scripts/xprop/``), the clock check (``scripts/clock_check.tcl``), and the
floorplan and scan targets (``scripts/check_floorplan.tcl``).
