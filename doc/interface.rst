=======================
Celestite-PUC interface
=======================

The block takes four deposit streams and one cluster stream on ``clk``, gives one stream
of corrected clusters on ``clk``, and has a register port on ``cfg_clk``. The two clocks are
asynchronous. Every stream is framed into events by header flits that carry a 12-bit bunch
ID, and the block uses those IDs to keep the five streams aligned.

Ports
=====

The ``clk`` period is 889 ps in the 1.125 GHz grade and 833 ps in the 1.2 GHz grade, one
layout signed off in both from release 1.4; every budget below is the same in both grades.
Input budgets are the delay outside the block after the clock edge, and output budgets
the time that the receiver needs before the next edge. Both count from the mean clock
arrival at the block's registers, and the minimum delay is 0. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output drives 10 fF.

==================  =====  =====  ===========  =================  ===============
Port                Dir    Width  Clock        Edge               Budget
==================  =====  =====  ===========  =================  ===============
``clk``             in     1                   southwest corner   889 ps, or 833 ps
``rst_n``           in     1      (async)      south              see Resets
``cfg_clk``         in     1                   south              5.0 ns period
``cfg_rst_n``       in     1      (async)      south              see Resets
``dep<g>_valid``    in     1      ``clk``      north              400 ps
``dep<g>_ready``    out    1      ``clk``      north              400 ps
``dep<g>_data``     in     32     ``clk``      north              400 ps
``cin_valid``       in     1      ``clk``      west               355 ps
``cin_ready``       out    1      ``clk``      west               355 ps
``cin_data``        in     64     ``clk``      west               355 ps
``cout_valid``      out    1      ``clk``      east               445 ps
``cout_data``       out    64     ``clk``      east               445 ps
``reg_req``         in     1      ``cfg_clk``  south              2.0 ns
``reg_write``       in     1      ``cfg_clk``  south              2.0 ns
``reg_addr``        in     16     ``cfg_clk``  south              2.0 ns
``reg_wdata``       in     32     ``cfg_clk``  south              2.0 ns
``reg_ack``         out    1      ``cfg_clk``  south              2.0 ns
``reg_rdata``       out    32     ``cfg_clk``  south              2.0 ns
``scan_en``         in     1      both         south              ``shift`` only
``scan_mode``       in     1      static       south              0 in ``func``
``scan_in``         in     16     both         south              ``shift`` only
``scan_out``        out    16     both         south              ``shift`` only
==================  =====  =====  ===========  =================  ===============

The deposit ports exist for g = 0 to 3, one stream per layer group. ``scan_in[14:0]`` and
``scan_out[14:0]`` are the 15 chains on ``clk``, and ``scan_in[15]`` and ``scan_out[15]`` the
chain on ``cfg_clk``. In ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0. The supply
pins are the M9 straps.

Streams
=======

Handshake
---------

A flit is transferred at every rising edge of ``clk`` at which valid and ready are both
high. Ready is a register output ANDed with the inverse of the internal reset, so it never
depends on valid in the same cycle. The block does not require a source to hold valid
until the transfer. Ready can be low for many cycles, for example while a header waits for
the other streams.

Deposit flits
-------------

=================  =====================================================================
Flit               Bits of ``dep<g>_data``
=================  =====================================================================
header             [31] = 1, [11:0] bunch ID, [30:12] = 0
deposit            [31] = 0, [24:20] ring, [19:16] phi column, [15:0] unsigned energy,
                   [30:25] = 0
=================  =====================================================================

Bits shown as 0 must be driven 0 and are ignored. A deposit whose phi column is
``PHI_COLUMNS`` or more is discarded and counted in ``DEPOSIT_BIN_DROPS[g]``. Energies are
added with saturation at 65,535 per bin.

Cluster flits
-------------

=================  =====================================================================
Flit               Bits of ``cin_data``
=================  =====================================================================
header             [63] = 1, [11:0] bunch ID, [62:12] = 0
cluster            [63] = 0, [62:29] carried unchanged, [28:27] group, [26:22] ring,
                   [21:16] footprint code, [15:0] energy
=================  =====================================================================

Output flits
------------

=================  =====================================================================
Flit               Bits of ``cout_data``
=================  =====================================================================
header             [63] = 1, [13] cluster overflow, [12] bunch ID mismatch,
                   [11:0] bunch ID of the cluster event, [62:14] = 0
cluster            the input cluster flit with [15:0] replaced by the corrected energy
=================  =====================================================================

Arithmetic
----------

Every result is bit-exact against the reference model, which implements these formulas.
P is ``PHI_COLUMNS`` and s[0] to s[P-1] are the bins of one ring in ascending order.

=================  =====================================================================
Quantity           Definition
=================  =====================================================================
median             floor((s[(P-1)/2] + s[P/2]) / 2), integer division
density            min(16383, floor(median x RECIPROCAL[ring] / 2^14))
subtrahend         floor((AREA[code] x density[{group, ring}] + 32) / 64), 18 bits
corrected energy   energy - subtrahend, or 0 when the subtrahend is larger
=================  =====================================================================

For example, a median of 1000 with a reciprocal of 0x4000 (0.25) gives a density of 1000
(250.0), and a cluster of energy 1000 with an area of 40 (2.5) then loses
(40 x 1000 + 32) / 64 = 625, leaving 375. An area of 1 and a density of 32 give a
subtrahend of 1, because half rounds up, and a density of 31 gives 0. The largest area and
density (1023 and 16383) give 261,872, so any energy is clamped to 0.

Event framing and bunch IDs
===========================

Every stream is a sequence of events. An event is a header followed by its data flits, and
the next header ends it. An event may hold any number of data flits. A deposit event beyond
384 deposits only takes longer. The header carries the 12-bit bunch ID of the event, which
advances by 18 modulo 3564 from one event to the next in normal operation. This framing
follows the front-end readout in *The front-end (Level-0) electronics interface module for the LHCb RICH
detectors* (Section 2.2, Pixel Interface FPGA), where header words with the event
identifiers are added to every event, and in the *LHCb RICH L-0 Interface Module Reference
Manual* (Sections 3.4, PINT, and 3.5, TTCrx), where the 12-bit bunch crossing ID is added to
the header data. The block checks the IDs at every buffer swap. The deposit swap compares
the four deposit streams, and the start of every correction compares the deposit event with
the cluster event.

The bunch counter returns to 0 once an orbit of 3564 crossings, so IDs run from 0 to 3563
and the event after 3546 is 0. The difference of two IDs below 3564 is taken modulo 3564,
and a difference involving an ID of 3564 or more modulo 4096. An event is *behind* another
when the other's ID minus its own is 18, 36 or 54, which is one, two or three events. Only
then is an event dropped. Every other difference, including a corrupted ID or a constant
offset, is taken for a fault of the data and paired in order with the mismatch bit set.

After a core reset each stream's first flit must be a header. Data flits before it are
discarded and counted (``DEPOSIT_PREHEADER_DROPS[g]``, ``CLUSTER_PREHEADER_DROPS``).

Deposit swap
------------

A header waits at the head of its stream until the headers of all four streams are
present, no deposit of the open event is still being written, bank clearing has ended, and
the density table is free for the readout of the open event. Then the four opening IDs are
compared before any deposit behind them is written.

- When a stream is behind any other stream, each stream that is behind drops its header
  and every data flit up to its next header, and ``DEPOSIT_EVENT_DROPS[g]`` counts the event.
  The other streams keep their headers waiting. No event opens, and the compare is made
  again when all four headers are present.
- Otherwise the swap is taken. The open event, if any, is closed and goes to the median.
  The new event opens with the ID of stream 0 and with the mismatch flag set when the four
  IDs are not all equal. ``DEPOSIT_EVENTS`` counts it.

A deposit flit discarded with a dropped event is counted only in ``DEPOSIT_EVENT_DROPS``.

=========================  =============================================================
IDs of streams 0 to 3      Outcome
=========================  =============================================================
118, 118, 118, 118         event 118 opens, mismatch 0
100, 118, 118, 118         stream 0 is behind by 18 and drops event 100. Its next header
                           is 118 and event 118 opens with mismatch 0.
4090, 12, 12, 12           (12 - 4090) mod 4096 = 18, so stream 0 is behind and drops
                           event 4090
3546, 0, 0, 0              (0 - 3546) mod 3564 = 18, so stream 0 is behind and drops
                           event 3546. Its next header is 0 and event 0 opens with
                           mismatch 0.
64, 118, 118, 118          stream 0 is behind by 54 and drops events 64, 82 and 100
                           in turn, then event 118 opens
118, 118, 1142, 118        differences of 1024 and 2540, nobody is behind. Event 118
                           opens with mismatch 1.
1142, 118, 118, 118        as above, but the event opens with ID 1142 and mismatch 1
118, 118, 118, 119         differences of 1 and 3563, nobody is behind. Event 118 opens
                           with mismatch 1, and so does every later event.
=========================  =============================================================

Pairing at the start of a correction
------------------------------------

Deposit and cluster events pair in arrival order. When the densities of a deposit event
are complete and a closed cluster event is waiting, their IDs are compared.

- When the cluster event is behind the density event, the cluster event is dropped without
  output and counted in ``CLUSTER_EVENT_DROPS``. The density event is compared again with
  the next cluster event.
- When the density event is behind the cluster event, the density event is released without
  output and counted in ``DENSITY_EVENT_RELEASES``. The cluster event waits for the next
  density event.
- Otherwise the correction runs. The output header carries the cluster event's ID and sets
  the mismatch bit when the density event's mismatch flag is set or the two IDs differ.
  ``CORRECTED_EVENTS`` counts the event, and ``BUNCH_ID_MISMATCH`` counts it when the bit is
  set.

===================  ==================  ======================================================
Density event        Cluster event       Outcome
===================  ==================  ======================================================
118, mismatch 0      118                 corrected, header ID 118, bit 12 = 0
136, mismatch 0      118                 cluster event dropped, cluster event 136 pairs next
118, mismatch 0      136                 density event released, cluster event waits
0, mismatch 0        3546                cluster event dropped, since (0 - 3546) mod 3564 = 18
3546, mismatch 0     0                   density event released, cluster event waits
118, mismatch 1      118                 corrected, header ID 118, bit 12 = 1
1142, mismatch 1     118                 corrected, header ID 118, bit 12 = 1
118, mismatch 0      119                 corrected, header ID 119, bit 12 = 1
===================  ==================  ======================================================

A core reset between a deposit header and its cluster header is realigned within one
event. For example, when the reset comes after the deposit headers 136 but before the
cluster header 136, the first deposit event after the reset is 154, and the first cluster
event is 136. Cluster event 136 is behind density event 154 by 18 and is dropped, and
cluster event 154 is corrected with the densities of event 154. When one deposit stream
had not yet sent its header 136, its first event after the reset is 136 against 154, and it
is dropped at the deposit swap before any of its deposits is written.

An ID that is corrupted to exactly 18, 36 or 54 ahead of the others cannot be told from a
real offset. It costs up to three dropped events on each side, and the event at which the
streams meet again holds one stream's deposits of another event without the mismatch bit.

Corrected-cluster output
------------------------

For every corrected event the block sends the output header and then each stored cluster
of the event in arrival order, with its energy corrected. An event without clusters sends
only its header. A dropped cluster event and a released density event send nothing. A
cluster beyond the 256th of one event is discarded, counted in ``CLUSTER_OVERFLOW_DROPS``
and reported by bit 13 of its event's header. It never stalls ``cin``.

``cout_valid`` is high for exactly these flits, and there is no back-pressure, so the sink
must take a flit in every cycle in which ``cout_valid`` is high. The first cluster flit of an
event comes six cycles after its header, and the others follow one a cycle. The sink must
not rely on the flits of one event being in consecutive cycles.

A cluster flit whose corrected energy is zero is not sent. Release 1.3 made that change
(ECO 1) in metal on its base layers; from release 1.4 the base layers carry it.

===========================================  ==================  ==========================
Output flit                                  1.2 and 1.3 base    1.3 ECO 1, and 1.4
===========================================  ==================  ==========================
header, any bunch ID and flags               sent                sent
cluster, corrected energy 1 or more          sent                sent
cluster, corrected energy 0                  sent                not sent
===========================================  ==================  ==========================

``cout_valid`` stays low in the cycle in which such a cluster would have been sent,
and ``cout_data`` still shows the flit there. The test is made on cluster flits alone (bit 63
low), because a header with bunch ID 0 and no flags also has [15:0] at zero. An event whose
clusters all correct to zero therefore sends its header alone. The next event's header comes
at least 151 cycles after the last flit of an event, sent or not, because the next
correction waits for a readout that starts only after this one frees the density table. The
flits that are sent keep their order and their cycles, the correction latency is unchanged,
and no status counter changes, because none counts output flits.

The correction of an event can start only when its densities are complete and the cluster
header of the next event has closed its cluster event. A cluster stream that stops without
that header keeps the density table held, and the deposit streams then stop at their next
swap. Deposit and cluster events must therefore arrive at the same average rate, which is
one event every 506 cycles in normal operation and at most one event every 412 cycles with
384 deposits on each stream and 256 clusters an event. The specification gives the limit
for other event sizes (section Schedule and sustained limit).

Register port
=============

Protocol
--------

The register port is a four-phase handshake on ``cfg_clk``. Only one transfer is in
progress at a time.

1. The host drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``.
2. The host holds them until ``reg_ack`` is high. On a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The host drops ``reg_req``, and the block then drops ``reg_ack``.
4. The host may raise ``reg_req`` again only after it has seen ``reg_ack`` low.

The access itself is made at one ``clk`` edge between the rise of ``reg_req`` and the rise of
``reg_ack``. With both clocks running and neither reset asserted, ``reg_ack`` rises within 16
``cfg_clk`` cycles of ``reg_req`` and falls within 8 ``cfg_clk`` cycles of the fall of
``reg_req``. A full transfer takes about 8 cycles. The value of ``reg_rdata`` outside a read
acknowledge is not specified. Nothing is clear-on-read.

Register map
------------

``reg_addr`` is a word address, and every register is 32 bits wide. Unused bits read 0.
Every address not listed reads 0, and writes to it or to a read-only register are ignored
but acknowledged.

===============  ==============================  ======  ========  ===========================
Address          Name                            Access  Bits      After a core reset
===============  ==============================  ======  ========  ===========================
0x0000-0x001F    ``RECIPROCAL[ring]``            RW      [15:0]    kept, unknown at power-up
0x0040-0x007F    ``AREA[code]``                  RW      [9:0]     kept, unknown at power-up
0x0080-0x00FF    ``DENSITY[{group, ring}]``      RO      [13:0]    kept, unknown until written
0x0100           ``STATUS``                      RO      [8:0]     see below
0x0110           ``DEPOSIT_EVENTS``              RO      [31:0]    0
0x0111           ``CORRECTED_EVENTS``            RO      [31:0]    0
0x0112           ``BUNCH_ID_MISMATCH``           RO      [31:0]    0
0x0113           ``CLUSTER_EVENT_DROPS``         RO      [31:0]    0
0x0114           ``DENSITY_EVENT_RELEASES``      RO      [31:0]    0
0x0115           ``CLUSTER_OVERFLOW_DROPS``      RO      [31:0]    0
0x0116           ``CLUSTER_PREHEADER_DROPS``     RO      [31:0]    0
0x0118 + g       ``DEPOSIT_BIN_DROPS[g]``        RO      [31:0]    0
0x011C + g       ``DEPOSIT_PREHEADER_DROPS[g]``  RO      [31:0]    0
0x0120 + g       ``DEPOSIT_EVENT_DROPS[g]``      RO      [31:0]    0
===============  ==============================  ======  ========  ===========================

The reciprocal of ring r is at 0x0000 + r, the area of footprint code c at 0x0040 + c, and
the density of group g, ring r at 0x0080 + 32 g + r. The host must write all 32 reciprocals
and 64 areas before the first event after power-up. The range 0x0020 to 0x003F is
unused.

=======  ======================  ============================================================
Bit      ``STATUS`` field        Meaning when 1, or value
=======  ======================  ============================================================
[0]      bank clearing           1 during a core reset and the 128 cycles of bank clearing
                                 after it
[1]      deposit event open      a deposit event has opened since the last core reset
[2]      density table held      a readout, median or correction owns the density table
[3]      correction running      corrected clusters are being sent
[8:4]    ``PHI_COLUMNS``         the size parameter, 12 to 16
=======  ======================  ============================================================

Every counter counts by one for each event named below and wraps modulo 2^32. Counters are
cleared only by the core reset. A counter increments two ``clk`` cycles after the edge at
which the block decides the event that it counts.

================================  ================================================================
Counter                           Counts
================================  ================================================================
``DEPOSIT_EVENTS``                deposit events opened at a deposit swap
``CORRECTED_EVENTS``              corrections run, one for each output header
``BUNCH_ID_MISMATCH``             output headers with bit 12 set
``CLUSTER_EVENT_DROPS``           cluster events dropped at pairing
``DENSITY_EVENT_RELEASES``        density events released without output
``CLUSTER_OVERFLOW_DROPS``        clusters beyond the 256th of their event
``CLUSTER_PREHEADER_DROPS``       cluster flits before the first header after a core reset
``DEPOSIT_BIN_DROPS[g]``          deposits with a phi column of ``PHI_COLUMNS`` or more
``DEPOSIT_PREHEADER_DROPS[g]``    deposit flits before the first header after a core reset
``DEPOSIT_EVENT_DROPS[g]``        deposit events dropped at a deposit swap
================================  ================================================================

Resets
======

``rst_n`` resets the core and ``cfg_rst_n`` the configuration side of the register port. Both
are active low and asynchronous to the clocks, and each is sampled on its own clock, so its
assertion and release both take effect at a clock edge. Both clocks must run while either
reset is held. Either clock may stop while neither reset is held. The logic on it holds its
state, and a register transfer completes once both clocks run. At power-up both resets must
be applied. A reset alone assumes that the other domain has been reset since power-up.

==============  ==========================  ==================================================
Reset           Minimum low time            Reason
==============  ==========================  ==================================================
``rst_n``       8 ``clk`` cycles            one sample lost to the asynchronous edge, two
                                            synchronizer stages, the gate latch and one edge
                                            with the reset applied, with margin
``cfg_rst_n``   4 ``cfg_clk`` cycles        one lost sample, two stages, one edge
==============  ==========================  ==================================================

A shorter reset is not supported.

================  =====================================  =====================================
Effect            Core reset alone                       Configuration reset alone
================  =====================================  =====================================
cleared           ingest queues, accumulate, readout,    configuration side of the register
                  sort, density and correction           port, ``reg_ack``
                  pipelines, event state, pairing,
                  cluster buffer state, counters
kept              ``RECIPROCAL``, ``AREA``,              the whole core, tables, counters
                  ``DENSITY``, the core side of the      and events in progress
                  register port
ports during it   ``dep<g>_ready``, ``cin_ready`` and    ``reg_ack`` low, ``reg_req`` not
                  ``cout_valid`` low, a register         taken
                  request waits
after it          banks cleared in 128 cycles with       the port waits until the core
                  ``dep<g>_ready`` low, every stream     acknowledge is low, then takes
                  starts with a header, a waiting        ``reg_req``
                  register request completes
================  =====================================  =====================================

Around a core reset the ports behave as follows, with edges of ``clk`` counted from the
change of ``rst_n``.

- ``dep<g>_ready`` and ``cin_ready`` fall after the second or third edge after ``rst_n``
  falls. A flit transferred at an earlier edge was accepted and is discarded by the reset
  without being counted.
- ``cout_valid`` is low from the third or fourth edge after ``rst_n`` falls. A flit sent
  before that is correct, but the event that it belongs to is cut off, and the next output
  flit after the reset is a header.
- ``cin_ready`` rises within 6 ``clk`` cycles after ``rst_n`` rises. ``dep<g>_ready`` stays low
  while the banks are cleared and rises within 140 ``clk`` cycles after ``rst_n`` rises.

In a configuration reset, ``reg_ack`` falls after the second or third ``cfg_clk`` edge after
``cfg_rst_n`` falls.

A configuration reset abandons a transfer in progress. A table write in flight is made
once or not at all, and read data in flight is lost. A ``reg_req`` that is still high when the
reset ends is taken as a new transfer, and ``reg_ack`` rises within 16 ``cfg_clk`` cycles of
the end of the reset. When both resets are applied together, both domains are cleared as
above, they may be released in either order, and the port is idle when both have ended.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - deposit to the word written in the previous cycle, or to the same bin in every cycle
     - The word is forwarded. The sum is the same as one deposit at a time, at full
       rate.
   * - deposit to a word written two or more cycles earlier
     - The word is read from the SRAM with the written value.
   * - deposits of different streams
     - They go to separate banks and never meet.
   * - deposit swap against deposits in flight
     - The swap waits until all are written, so every deposit ahead of the header
       belongs to the closed event and every deposit behind it to the new one.
   * - readout and clearing against deposits
     - The readout uses the idle banks only, so they never meet.
   * - deposits during bank clearing
     - Not taken, ``dep<g>_ready`` is low.
   * - ``RECIPROCAL`` or ``AREA`` write while the table is in use
     - The write takes effect at one ``clk`` edge. A lookup in that cycle or earlier
       sees the old value and a later one the new value. Which rings or clusters of the
       event in progress see which value is free.
   * - ``DENSITY`` read while the median writes it
     - The read returns the value held before its edge. Which event it shows is free,
       and a set of reads can mix two events.
   * - counter read at an increment
     - One 32-bit value from before or after that edge. The order is free.
   * - median of the next event against the correction that uses the density table
     - They never meet. The next readout waits for the table, so the deposit swap
       waits.
   * - cluster header while the other RAM is still being corrected
     - The header waits with ``cin_ready`` low until that correction ends. Nothing is
       lost.
   * - 257th and later cluster of an event
     - Discarded, counted and flagged in bit 13 of the output header. ``cin`` is not
       stalled.
   * - register access during a core reset
     - Not started while the reset is held, and made once, within 12 ``clk`` cycles after
       ``rst_n`` rises, so a ``STATUS`` read requested during the reset shows bit 0 set. A
       counter then reads its count since the reset.
   * - register access during a configuration reset
     - Abandoned. A write is made once or not at all.
   * - core reset while an event is being output
     - The event is cut off, and the next output flit after the reset is a header.
   * - two or more streams behind at one deposit swap
     - All of them drop their events in the same compare.

A set of ``DENSITY`` reads holds the values of one event when ``DEPOSIT_EVENTS`` reads the
same value, 2 or more, before and after the set, and ``STATUS[2]`` reads 0 after the first of
those reads and before the set.
