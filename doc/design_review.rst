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
     - TBD
   * - DR-2
     - The kind and pieces of a write depend on strobes not yet received, so a 256-beat
       bufferable burst at 0x1008 needed 33 slots, and a 0x5A beat wrote lanes it should
       not.
     - high
     - Slots are taken at a block's first W beat and pieces are decided per complete
       block from its strobes.
     - TBD
   * - DR-3
     - A two-piece NWRITE_R burst deadlocked because its first piece was retired only at
       the B, which needed the second.
     - high
     - Ordering ends at completion. One B per burst with the worst status.
     - TBD
   * - DR-4
     - A tag freed at SWRITE acceptance was reused while its B still waited, merging two
       ID lists.
     - high
     - A tag stays allocated until its AXI response is handed over; ordering is a separate
       bit.
     - TBD
   * - DR-5
     - With 47 tags used, a piece in R1 saw the tag taken in the stage after it as free.
     - medium
     - R1 sees the W-stage piece as pending and its tag as taken.
     - TBD
   * - DR-6
     - After a core reset, or after a generation wrap, a late response completed a new
       transaction with wrong data.
     - high
     - Matching also needs the destination ID and the generation; a timed-out tag is
       quarantined; requests wait eight ticks after a core reset.
     - TBD
   * - DR-7
     - A reset in the middle of a crossing APB access could land a torn word or a word in
       another register.
     - medium
     - Holding registers have no reset; the core side sees ``presetn`` only through its
       synchronizer.
     - TBD
   * - DR-8
     - Five macro rows left a north band of 206 um at 94% density.
     - high
     - Four rows of two macros, a north band of about 370 um and a west strip of 100 um.
     - TBD
   * - DR-9
     - A PHY register in the southeast corner saw up to 2.95 ns of insertion.
     - medium
     - Trunk and tree budgets; PHY pins in the northern 700 um of the east edge.
     - Open: the clock tree is not built yet
   * - DR-10
     - Signal pins on TopMetal1 would break the Metal5 signal limit.
     - medium
     - Only VDD and VSS pins on TopMetal1; signal pins on Metal2 and Metal3.
     - TBD
   * - S-1
     - A write burst with more pieces than tags (64 beats of strobe 0x01) could never get
       its B, and hung the engine.
     - high
     - Only the first piece's tag waits for the B; the other pieces' tags are freed at
       completion.
     - TBD
   * - S-2
     - A request that timed out in its queue was still sent later and overwrote newer
       data, and stale headers could overrun a ring.
     - high
     - Ages start when the PHY accepts the packet, so a queued piece never times out and
       no header outlives its tag.
     - TBD
   * - S-3
     - A read at higher priority passed a completed SWRITE in the fabric and returned old
       data.
     - high
     - The posted-write floor of each window (interface datasheet 4.4).
     - TBD
   * - S-4
     - Pieces of one burst held each other, so 256-byte bursts over 16 flows moved about
       85 MB/s.
     - high
     - Pieces of one burst are exempt from hits on each other.
     - TBD
   * - S-5
     - After a core reset alone the credit count could not be known, since pulses during
       the reset were lost.
     - high
     - The new output ``phy_tx_init``: the neighbor resends one credit per free buffer
       when it falls, and the count starts at 0.
     - TBD
   * - S-6
     - A reset of one domain could repeat the last APB access after an odd number of
       accesses.
     - medium
     - The bridge-ready handshake of specification 8.3 reloads the toggles after either
       reset without executing anything.
     - TBD
