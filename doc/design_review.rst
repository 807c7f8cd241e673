=============
Design review
=============

This table records the faults found by working concrete cases through the plan, and the
fix taken for each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The last deposit of an event goes to ring 0, phi 0 of group 0 with the next header right behind it. A
       swap taken at the header's input lets the readout read and clear word 0 at the edge where the deposit
       writes it, so the deposit is lost.
     - serious
     - The header waits at the head of its queue, and the swap waits until no deposit is in flight. The bank
       select travels with each deposit, and the readout starts one cycle after the swap.
     - ``test=directed``
   * - R2
     - Event 1 ends with a deposit to word {ring 0, phi 12 to 15}, all lanes 100, and event 2 starts with one to
       the same word. The forward match adds onto the stale word, so the ring median is 100 instead of 75 and a
       cluster 950 instead of 962.
     - serious
     - Forward only when the deposit ahead was valid in the previous cycle, in the same bank and at the same
       word. The match is cleared at every swap and reset.
     - ``test=directed``, ``test=single_bin``, ``test=alternating``
   * - R3
     - ``rst_n`` falls 300 ps after an edge while ``dep0_valid`` and ``dep0_ready`` are high. The source retires
       the flit at the next edge, where the logic already takes the reset. Same on ``cin``.
     - serious
     - Each ready is its register ANDed with the inverse of the internal reset, which rises at a clock edge
       (case C), so ready is low whenever the logic behind it is in reset.
     - ``test=reset_core`` with flit accounting, ``test=reset_min``
   * - R4
     - A status read completes, and a core reset clears ack and read data 889 ps later. The ``cfg_clk``
       synchronizer catches the pulse about 18% of the time and returns 0.
     - serious
     - The core reset clears neither ack nor read data. The ack falls only with the synchronized request, and no
       access starts during a core reset.
     - ``test=reset_min``, core reset in each cycle of a register transfer
   * - R5
     - A core reset between a deposit header and its cluster header pairs events one apart for good.
     - serious
     - Realign by bunch ID at the swap and at each correction start. An event 18, 36 or 54 behind is dropped.
     - ``test=realign``
   * - R6
     - A counter or a correction valid flag sits behind an activity-enabled clock gate. During a synchronous
       reset the gate stays closed, and ``cout_valid`` can send junk.
     - serious
     - Gates that serve state flops have the reset ORed into the enable. The minimum reset length covers the
       synchronizer, the gate latch and one more edge.
     - ``scripts/xprop/``, ``test=reset_min`` from random starts, RTL and netlists
   * - R7
     - An ICGx1 adds 46 to 75 ps, up to 224 per-entry gates are unbalanced (84 ps with 72), and a bank's
       two 25 fF clock pins add about 60 ps to a leaf. 350 ps insertion and 80 ps skew cannot both hold.
     - serious
     - Budget of 310 ps with 40 ps spare. One gate level for every sink, 25 gates at trunk taps, per-entry load
       enables in the tables, one gate per SRAM port driving only its pin. Release 1.1 replaces the load
       enables by one gate per entry (224). The entry gates leave the tree with the SRAM port gates, are
       sized up to ICGx4 and are hung on the branch nets, which keeps the skew inside 80 ps. Release 1.2
       puts each table's gate above its entry gates, the one exception to a single gate level, with the
       table gate on a tap chosen for the narrowest arrival range (45.6 ps of skew at SS).
     - ``scripts/clock_check.tcl``
   * - R8
     - M6 and M8 are both horizontal, so an M7 used only for vias cannot join the top mesh to the grid below. A
       bank draws about 43 uA/um2, and M5 straps at the core pitch drop about 18 mV over 20 um.
     - serious
     - Coarse M7 straps join M6 and M8. M5 straps at half pitch over the SRAMs, SRAM clocks gated by use.
     - sign-off ``grid`` and ``ir``, CI check for an unconnected supply
   * - R9
     - Back to back (385 cycles) with 256 clusters, the density table is held 409 cycles an event and the next
       swap waits for it, so the inputs stall. The plan claimed no stall.
     - minor
     - The sustained limit of 412 cycles an event is stated, inside the 506 required.
     - ``test=workload``, ``FIGURE input_stall_cycles``
   * - R10
     - P = 13 with values 0 to 12. floor((s[5] + s[6]) / 2) gives 5, but the median is 6.
     - minor
     - The median is floor((s[(P-1)/2] + s[P/2]) / 2) with integer division.
     - model against RTL at the chosen P, ``test=random``
   * - R11
     - The subtrahend reaches 261,872 (18 bits), so a 16-bit compare clamps wrongly.
     - minor
     - Compare at 18 bits.
     - ``test=directed``, largest area and density
   * - R12
     - The limits set ``cells = 94000``, twice the 47,000 estimate.
     - minor
     - None, as 47,000 is an estimate of placed cells. It is tracked in the README and guides ``PHI_COLUMNS``.
     - first-synthesis count by unit in the specification, section Size
   * - R13
     - The limits carry no goal on clock insertion and skew.
     - minor
     - None in the limits, since sign-off omits SRAM clock pins. The project's own script measures both.
     - ``scripts/clock_check.tcl`` in ``make signoff``
   * - A
     - After a core reset between headers, IDs were compared only at the swap that ends the event, after the
       misaligned stream's deposits were already in the bank.
     - serious
     - The four opening headers are compared before any deposit behind them is written. A 4-entry ingest queue
       keeps ready high on the aligned streams meanwhile.
     - ``test=realign``, reset between headers
   * - B
     - A signed compare over half the range took one corrupted ID (1142 against 118) as newer, and the good
       streams dropped dozens of events. A constant offset of 1 made the sides drop alternately forever.
     - serious
     - Drop only for a difference of 18, 36 or 54, taken modulo 3564 (the orbit) for two IDs below 3564 and
       modulo 4096 otherwise. Every other difference pairs in order with the mismatch bit set.
     - ``test=realign``, corrupted ID and offset of 1, ``test=orbit``, the wrap
   * - C
     - Asynchronous assertion reached logic whose state survives the reset. A table write was blocked while its
       ack was still given, and a ready fell inside a source's setup window.
     - serious
     - Both resets are asserted and released at a clock edge in ``reset_sync``. Minimum lengths of 8 ``clk`` and
       4 ``cfg_clk`` cycles.
     - ``test=reset_min``, ``test=reset_core``, ``test=reset_cfg``

Spare cells and ECO 1
=====================

The plan of release 1.3 for spare cells and metal-only changes was read for failures across
ordinary operation, limits, resets and mode changes, and the budgets. Three faults were taken
and the plan fixed. The fourth was tried on the sign-off command and not reproduced.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R14
     - Spares go in after global placement with dont_touch on every cell of a group, the scan flop
       included. The clock tree builder stops with ODB-0370 at the first such flop, hours into
       ``make signoff``, while CI (to global placement) passes.
     - serious
     - Spare gates and ties are dont_touch, spare flops are not. The chain stitching, the tree's
       check, the hold classes and the leakage recovery leave spare flops out by name. They are the
       second exception to full scan.
     - base flow through the tree and routing in ``make signoff``; floorplan check: no spare flop
       on a chain or clock net
   * - R15
     - The mix names a MUX2. The library has no multiplexer, so a script that builds groups by
       master name stops at the first group or leaves every group short.
     - serious
     - An AO22 with the group's inverter on the select serves as the multiplexer. The four-input
       NAND and NOR are ``xp75``.
     - floorplan check: masters of every group on the placed base
   * - R16
     - Energy 100, area 256, density 25 gives subtrahend 100 and corrected energy 0. A patch of the
       RTL alone leaves the model expecting the flit. With the model patched, a zero test on
       [15:0] without bit 63 drops a header with bunch ID 0 and no flags, which random IDs reach
       about once in 4,096 events, so a mutant without the bit-63 term survives.
     - serious
     - The patch carries the model, testbench and cases with the RTL. The zero test applies to
       cluster flits alone.
     - ECO 1 bench run ``zero`` (an event of zero clusters, a zero cluster last before a header,
       a subtrahend equal to the energy, a header with bunch ID 0, a core reset with zero
       clusters in flight); the ``zero_test_no_bit63`` fault, in ``signoff/puc_eco1.toml``
       for 1.3 and in ``signoff/puc.toml`` from 1.4
   * - R17
     - ``signoff/puc_eco1.toml`` includes ``signoff/puc.limits.toml``, not a locked file of its own
       name, so the lock check would fail on every ECO run.
     - not a fault
     - None needed. The lock check passes a configuration of another name that includes the locked
       file, with no note, and passes one that includes an unlocked copy with the note that its
       limits are its own. ``scripts/lock_note.py`` fails a run with that note, and was seen to
       fail on a configuration that includes an unlocked copy.
     - ``make function-eco1`` in CI and ``make signoff`` for 1.3; from 1.4 the same for
       ``signoff/puc_1200.toml`` (``make function-1200``)

   * - R18
     - The plan led with a deposit input as the worst path. The worst path of 1.3 is inside the
       sort, ``u_readout.ring_bins[111]`` to ``u_ring_sort.g_layer[2].layer_output[86]``, +24.9 ps
       at 889 ps, so about -31 ps at 833 ps. Its three compare-exchange layers take about 750 ps,
       and the levers named first would not reach it. "Within 56 ps of the worst" was meant as
       paths under +56 ps.
     - serious
     - The sort is cut into five stages of two layers, one ring a cycle, the densities one cycle
       later. Paths under +66 ps at 889 ps are counted by class in the first placed trial.
     - placed trials ``trial-0`` and ``trial-1`` (``runs/trial_1200.rst``); sign-off of
       ``puc_1200``
   * - R19
     - Port budgets scaled with the period (375, 333 and 417 ps) would ask the neighbours for
       25 ps that the same silicon cannot give, so the grade would not drop in without retiming
       them.
     - serious
     - The port budgets stay at 400, 355 and 445 ps and 2.0 ns in both grades, as the locked
       limits of both give them.
     - sign-off of ``puc_1200`` with the locked limits; model check under both grades
   * - R20
     - One design description for both configurations passes 0.889 ns to the bench and the power
       check, so ``puc_1200`` fails power by 6.7%. The shared block file fixed mode ``func`` to one
       constraint file, and included files cannot override each other.
     - serious
     - ``design.json`` and ``design_1200.json``, and each configuration names its own modes, all
       written by ``constraints/gen_grades.py`` from ``constraints/grades.tsv`` and the templates.
     - sign-off of both configurations on the same database; ``make grades`` in CI
   * - R21
     - One set of views with constraints and reports at 889 ps would make a chip at 1.2 GHz time
       its interface against the wrong period.
     - serious
     - One GDS, netlist, abstract, SPEF and Liberty pair, with a constraint set and timing
       reports for each grade (``build/views`` and ``build/views/puc_1200``).
     - ``make views views-1200``; ``make model-check`` and ``make model-check-1200``
   * - R22
     - Minor: the bit-63 faults left with the ECO configuration; the constraints justified 889 ps
       bounds on the reset pin and the register-port crossings as one core period, which is
       false at 833 ps; the correction latency is 6 cycles, not 5; ECO 1 was made on the 1.3 base
       layers; the bank write-data pins come near ``forwarding_read``.
     - minor
     - The faults are in ``signoff/puc.toml`` against ``rtl/correction.sv`` and the ``zero`` run is
       in the bench. The one-period bounds come from the grade's row of ``constraints/grades.tsv``.
       The write-data class is named in the placed trial (``bank_write``).
     - ``signoff/puc.toml`` faults ``zero_test_no_bit63`` and ``zero_test_no_bit63_unit``; the
       placed trials by class
