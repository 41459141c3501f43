.. ---------------------------------------------------------------------------
.. design_review.rst  review findings on the plan and their coverage
.. ---------------------------------------------------------------------------

=============================
Stawell-TOE design review
=============================

1. Result
=========

The plan was reviewed before design work by readers who had only the requirements and
the plan, each working concrete cases through it. Every finding came with a failing case,
and the plan was fixed before the specification was written. No requirement was eased.
A second reading of the plan and the requirements gave six more cases (S-1 to S-6),
which the specification settles.

Table 1-1 lists each finding, its severity, the fix, and the test or run that covers it.
Run names are those of the top-level testbench (``+test=NAME``) and of the flow.

.. list-table:: Table 1-1
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The same-flow hold lets one flow move one piece per round trip, and a held piece
       stopped requests of the other channel.
     - high
     - The hold stays. Ordering ends at completion, a held piece lets the other channel
       go, and the single-flow bound is stated (interface datasheet 3.8).
     - Bench run ``flow`` (single-flow figure 197 MB/s, a held read with writes flowing and the reverse) and ``workload`` (1041 and 1096 MB/s over many flows)
   * - DR-2
     - The kind and pieces of a write depend on strobes not yet received, so a 256-beat
       bufferable burst at 0x1008 needed 33 slots, and a 0x5A beat wrote lanes it should
       not.
     - high
     - Slots are taken at a block's first W beat and pieces are decided per complete
       block from its strobes.
     - Bench run ``writes``: W 20 cycles late, partial last strobes, every strobe pattern, the 256-beat burst at 0x1008, byte by byte at the PHY model
   * - DR-3
     - A two-piece NWRITE_R burst deadlocked because its first piece was retired only at
       the B, which needed the second.
     - high
     - Ordering ends at completion. One B per burst with the worst status.
     - Bench run ``writes``: NWRITE_R bursts of 2 and 33 pieces with an ERROR on a middle piece, one B, no hang
   * - DR-4
     - A tag freed at SWRITE acceptance was reused while its B still waited, merging two
       ID lists.
     - high
     - A tag stays allocated until its AXI response is handed over; ordering is a separate
       bit.
     - Bench run ``tags``: a B waiting behind a delayed write of its ID while another ID reads, and a timeout taken while RREADY is low
   * - DR-5
     - With 47 tags used, a piece in R1 saw the tag taken in the stage after it as free.
     - medium
     - R1 sees the W-stage piece as pending and its tag as taken.
     - Bench run ``tags`` (31 of 32 tags used, two pieces back to back); Murphi configuration ``pipeline_dr5`` fails without the correction, as it must
   * - DR-6
     - After a core reset, or after a generation wrap, a late response completed a new
       transaction with wrong data.
     - high
     - Matching also needs the destination ID and the generation; a timed-out tag is
       quarantined; requests wait eight ticks after a core reset.
     - Bench runs ``core_reset`` (reads outstanding, responses delayed past the reset, data marked by device) and ``errors`` (late responses); Murphi configuration ``messages_dr6`` fails without the fix, as it must
   * - DR-7
     - A reset in the middle of a crossing APB access could land a torn word or a word in
       another register.
     - medium
     - Holding registers have no reset; the core side sees ``presetn`` only through its
       synchronizer.
     - Bench run ``apb``: each reset at 64 phases of a crossing access, reads and writes, only the old or new value seen
   * - DR-8
     - Five macro rows left a north band of 206 um at 94% density.
     - high
     - Four rows of two macros, a north band of about 370 um and a west strip of 100 um.
     - Flow: all eight macros placed legally by ``flow/scripts/macros.tcl`` (``check_placed.tcl``). Open: global routing overflows in every run so far (862 gcells at best), because the rows block Metal2 to Metal4 and the passages beside them fill, so the arrangement must change
   * - DR-9
     - A PHY register in the southeast corner saw up to 2.95 ns of insertion.
     - medium
     - Trunk and tree budgets; PHY pins in the northern 700 um of the east edge.
     - Clock report after the first tree (cts 2 of the first routing pass): 2.26 to 2.46 ns at the registers nearest the four corners, 2.625 ns largest (a macro clock pin). Open: not yet on a routed database
   * - DR-10
     - Signal pins on TopMetal1 would break the Metal5 signal limit.
     - medium
     - Only VDD and VSS pins on TopMetal1; signal pins on Metal2 and Metal3.
     - Flow: ``check_floorplan.tcl`` reads pin layers from the placed database (Metal2 north, Metal3 east and west, supply pins on TopMetal1 only). The routing check of sign-off has not run yet
   * - S-1
     - A write burst with more pieces than tags (64 beats of strobe 0x01) could never get
       its B, and hung the engine.
     - high
     - Only the first piece's tag waits for the B; the other pieces' tags are freed at
       completion.
     - Bench run ``writes``: a 64-beat INCR write of 8-byte beats with WSTRB 0x01, one B
   * - S-2
     - A request that timed out in its queue was still sent later and overwrote newer
       data, and stale headers could overrun a ring.
     - high
     - Ages start when the PHY accepts the packet, so a queued piece never times out and
       no header outlives its tag.
     - Bench run ``priority``: queue 0 starved of credits while queue 3 sends; the queued write does not time out, and later writes to its block land in order
   * - S-3
     - A read at higher priority passed a completed SWRITE in the fabric and returned old
       data.
     - high
     - The posted-write floor of each window (interface datasheet 4.4).
     - Bench run ``priority``: an SWRITE at QoS 0 completes, then a read at QoS 8 of its block returns the new data with a fabric that lets priority 2 pass priority 0
   * - S-4
     - Pieces of one burst held each other, so 256-byte bursts over 16 flows moved about
       85 MB/s.
     - high
     - Pieces of one burst are exempt from hits on each other.
     - Bench run ``flow``: 256-byte bursts over 16 destinations with a 1 us round trip, 928 MB/s of read data
   * - S-5
     - After a core reset alone the credit count could not be known, since pulses during
       the reset were lost.
     - high
     - The new output ``phy_tx_init``: the neighbor resends one credit per free buffer
       when it falls, and the count starts at 0.
     - Bench run ``core_reset``: a core reset alone with link buffers in use and credit pulses during the reset; ``phy_tx_init``, STATUS credits and every queue checked after it
   * - S-6
     - A reset of one domain could repeat the last APB access after an odd number of
       accesses.
     - medium
     - The bridge-ready handshake of specification 8.3 reloads the toggles after either
       reset without executing anything.
     - Bench run ``apb``: odd and even numbers of accesses, then each reset alone; no register changes without an access

2. Floorplan change
===================

The four rows of two macros failed global routing, and the macros were moved to one
column at the west edge (specification 9). The changed plan was read again by a reader
who had no part in it and got only the requirements and sections 7 to 10 of the
specification. Every figure of that reading is an estimate from the kit's slow-corner
Liberty and LEF views, because no flow step was run for it. Table 2-1 lists the findings.

.. list-table:: Table 2-1
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - Registers at the northeast corner are about 3,390 um from the clock pin. With a
       buffer every 200 um the upper tree takes about 17 stages, and a gated register
       there could see up to 2.83 ns of insertion against 2.7 ns.
     - medium
     - None in the plan. The tree built on the column gives 2.310 ns at the northeast
       corner and 2.676 ns at most. The wider buffer spacing that the reading suggests
       (about 700 um) was not tried.
     - Clock report after the tree (variant ``colp``: largest 2.676 ns, skew 0.524 ns) and the final clock report of ``make signoff``
   * - F-2
     - A stage that starts at a DOUT capture flop can have 3,150 um of wire (payload
       to PHY TX) and keeps 3.8 to 4.5 ns of logic, not the 6.0 ns of table 10-1.
     - low
     - Specification 10 gives these stages their own budget of 3.8 ns.
     - Setup at the slow corner after the tree and after routing (``signoff`` slack)
   * - F-3
     - The table's VDDARRAY! pin covers a band of 18.9 um, which a Metal5 stripe pitch
       over about 19 um can miss.
     - low
     - Already in the power-grid script, now stated in specification 9: the Metal5
       stripes over the macros have a pitch of 15 um.
     - ``check_power_grid`` in the CI floorplan check; ``signoff`` grid
   * - F-4
     - The 52% utilization does not say which area it counts, and with the placed cell
       area it reads 55.1%.
     - low
     - Specification 9 states it: cells and macros at synthesis over the core area, at
       the floorplan.
     - CI floorplan check (52.7% at the floorplan); own outline report on the final database
   * - F-5
     - The macro clock pins are not within 150 um of each other. Channel pairs are 294 um
       apart and the table and header 1,942 um.
     - low
     - Wording. The 150 um is the diameter of each cluster of up to four pins, which
       gives five clusters (three channel pairs, the table and the header).
     - Specification 9

3. Register read change
=======================

The register read was registered by group after RTL freeze, which adds one ``clk`` cycle
to the core side of the APB handshake (specification 8.3, interface datasheet 2.4). The
changed specification was read by a reader who had only the requirements and the changed
sections, and who worked cases through it cycle by cycle. Table 3-1 lists the cases, the
fix and the test. R-1 and R-2 concern a reset asserted inside the setup window of a
register, which a zero-delay simulation cannot show. They are settled by the reset
structure of specification table 8-2, and no gate-level simulation with timing was run.

.. list-table:: Table 3-1
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - An APB reset asserted near the end of ``reg_access`` clears it while the
       registers capture, so a write can land in part (TIMEOUT ending as 0x0000_0F0F).
     - high
     - ``reg_access``, ``read_stage`` and the core copy of the request are reset only by
       the core reset, which resets ``toe_regs`` too (table 8-2).
     - Bench run ``apb``: APB reset at ``clk`` edges 0 to 17 after the launch, early and
       late in the cycle, each write whole or absent
   * - R-2
     - A core reset during ``reg_access`` or ``read_stage`` could complete with OKAY and a
       mixed snapshot, or with the previous access's held data.
     - high
     - Table 8-2 gives the reset of every core-side register. The APB side sees the ready
       flag low one ``pclk`` cycle before the cleared acknowledge, so such an access
       completes with PSLVERR or the data of its own register.
     - Bench run ``apb``: core reset at ``clk`` edges 0 to 17 after the launch (PSLVERR up
       to edge 8, the register's value after)
   * - R-3
     - The ready time was given after each reset, not after the later of two.
     - low
     - Datasheet 6.3: within 12 ``pclk`` cycles after the later reset ends.
     - Bench run ``apb``: reads in each of the first 14 ``pclk`` cycles after each reset and
       after both
   * - R-4
     - Taking a request only while the flag is set, the reset of the request toggle and
       the precedence of not-ready over an acknowledge were implied, not stated.
     - medium
     - Specification 8.3 states all three.
     - Bench run ``apb`` (reset sweeps and first reads)
   * - R-5 to R-7
     - Read after a write to the same register, reads of the three groups in a row, and a
       write while a group register holds an older read.
     - none
     - None needed. Datasheet 2.4 states that ``apb_prdata`` carries no defined value in
       a write's completion.
     - Bench run ``apb``: back-to-back writes and reads over the control, counter and
       window groups
   * - R-8
     - The datasheet and the specification gave different cycles for the counter value
       that a read returns (41 or 42).
     - medium
     - Both state the value held during the access cycle, without an event of that cycle.
     - Bench runs ``random`` (seeds 1 to 3): live reads of ``REQUEST_COUNT`` and
       ``RESPONSE_COUNT``, within the scoreboard's counts and monotonic
   * - R-9
     - The snapshot cycle and each counter's delay from its port event are not given in
       port terms, so a test cannot predict the exact value.
     - medium
     - Open. The bench bounds a live read to the counts within 16 ``clk`` cycles of the
       access.
     - Bench runs ``random`` (bound only)
   * - R-10, R-11
     - A clearing write in the cycle of an event (``IRQ_STATUS``, counters,
       ``LATENCY_MAX``) had no stated outcome.
     - medium
     - Datasheet 7: the clear wins in a counter, the event wins in ``IRQ_STATUS``.
     - Not tested at the exact cycle. Open.
   * - R-12
     - Table 2-4 did not add up and named no launch edge.
     - medium
     - Table 2-4 counts from the launch edge: 5 wait states at 137 and 50 MHz, a sixth only
       with more than about 3 ns of crossing delay or ``clk`` below about 125 MHz.
     - Wait-state check in every bench run (5 in all twelve), and the failing case
       ``toe_apb_slow_ack.sv`` (7 wait states)
   * - R-13
     - The APB outputs' value during and after an APB reset was not given.
     - low
     - Datasheet 6.2: all three are 0 from the start of the APB reset.
     - Bench run ``apb`` (first reads) and the four-state reset simulation
   * - R-14
     - The 96 group flops are not in the sizing of specification 12.
     - low
     - The final size table by unit and class replaces the estimate.
     - Size table from the final database; scan shift simulation through the eight
       chains
   * - R-15
     - ``STATUS`` read across the end of the quarantine.
     - none
     - None needed.
     - Not tested at the end of the quarantine.
   * - R-16
     - The one-cycle lag of ``irq`` behind ``IRQ_STATUS`` was not stated.
     - low
     - Datasheet 7 states it.
     - Not tested separately.
   * - R-17
     - Polling ``ID`` through each reset.
     - none
     - Settled by R-2.
     - Bench run ``apb`` (first reads poll ``ID`` after each reset)

4. Faults found after layout
============================

Four faults of the release 1.2 RTL and one of the release 1.3 RTL were found against
the interface datasheet, the integration datasheet and the requirements, each with a
legal input sequence. Table 4-1 lists them with the fix and the test. Each test fails on
the RTL of the release in which the fault was found and passes on the mended one. F-3 concerns a reset asserted inside the setup window of a register,
which a zero-delay simulation cannot show, so its test checks that the signal that
decides the capture changes only at ``clk`` edges.

.. list-table:: Table 4-1
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - An answered fence in queue 0 cleared the posted-write floor while an SWRITE of
       queue 1, held by its watermark, was still unsent, so a later read of its block
       went out in queue 3 and could pass it in the fabric.
     - high
     - The floor is recorded per queue, and an answered fence clears its own queue alone
       (interface datasheet 4.4).
     - Bench run ``priority`` (the sequence, and the same with an SWRITE of queue 2),
       the scoreboard's floor check in every run, and the reference-model tests
   * - F-2
     - The two pieces of one write block were allocated in queues 1 and 3 across a floor
       change. The later piece, sent first, freed the block's payload slot, and the
       earlier one was then sent with another block's byte.
     - high
     - The pieces of one block stay in the queue of its first piece (interface datasheet
       3.2).
     - Bench run ``writes`` (24 trials of the sequence) and the scoreboard's block-queue
       and payload checks in every run
   * - F-3
     - An APB reset inside the setup window of the capture edge cleared the registers
       that decide the capture at once, while the request copy and ``reg_access`` kept
       loading, so a mixed or repeated access could execute.
     - high
     - The core side of the handshake samples its reset for its assertion too
       (interface datasheet 6.2), so the capture changes only at ``clk`` edges.
     - ``make apb-reset`` (30 points of the capture cycle)
   * - F-4
     - A core reset changed the ``phy_*`` outputs at once, inside the neighbor's sampling
       window, so it could take a last beat with part of its data cleared.
     - high
     - The core reset synchronizer samples ``rst_n`` for its assertion too, so every
       ``clk``-domain output changes only at a ``clk`` edge (interface datasheet 6.1).
     - Bench run ``core_reset`` (``rst_n`` falling at four points of a cycle, the PHY,
       AXI and ``irq`` outputs changing only at ``clk`` edges)
   * - F-5
     - A ``presetn`` pulse wholly between two rising edges of ``clk``, after an odd
       number of accesses, cleared the request toggle while the core side, which sampled
       ``presetn``, never entered reset. The core side took the cleared toggle as a
       request and executed the last access again (a clearing write of
       ``UNEXPECTED_COUNT`` repeated, so three counted events were lost).
     - high
     - The core side samples the APB side's synchronized reset, which stays low for at
       least one ``pclk`` period (interface datasheet 6.2).
     - ``make apb-reset`` (16 pulses of 0.5 to 6 ns between ``clk`` edges, 14 after an
       odd number of accesses)
