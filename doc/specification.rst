.. ---------------------------------------------------------------------------
.. specification.rst  design specification of the toe block
.. ---------------------------------------------------------------------------

==========================
Stawell-TOE specification
==========================

1. Design
=========

Stawell-TOE (``toe``) is the initiator-side RapidIO transaction ordering engine of the
payload DSP. It turns AXI4 reads and writes into RapidIO NREAD, NWRITE_R and SWRITE
request packets, sends them to the neighboring PHY block on a 64-bit packet interface,
matches the returning RESPONSE packets, and returns read data and write responses to
each AXI ID in request order. It is one flat hardened block in IHP SG13G2 on the
restricted cell list, clocked at 137 MHz (7.299 ns), with eight SRAM macros.

What is seen at the ports and registers is given in the *Stawell-TOE interface
datasheet*. This document gives the units, pipelines, memories, clocking, floorplan and
budgets. *N* stands for ``PENDING_ENTRIES`` (package ``toe_pkg``, range 32 to 64). It is
set to 32, the value nearest the planned 31,000 cells as placed (section 12).

2. Units
========

Each unit is one module. Table 2-1 lists them.

===================  ==================================================================
Module               Function
===================  ==================================================================
``toe``              Top level: ports, reset synchronizers, payload macros, unit wiring
``toe_axi_if``       Two-entry skid registers of the five AXI channels
``toe_request``      AW/AR selection, windows, splitting, W to payload, R0 and R2
``toe_order``        Pending-entry flops, the one-cycle hazard check (R1), ages, tags
``toe_sched``        Four queues in the header macro, head registers, credits, TX build
``toe_response``     RX parse, table read, read-buffer write, per-ID lists, R and B
``toe_regs``         Registers, windows, counters, timeout status, tick, quarantine, irq
``toe_apb``          APB slave in ``pclk`` and the handshake into ``clk``
``toe_sram_table``   Wrapper of the 64x64 single-port table macro
``toe_sram_header``  Wrapper of the 256x64 single-port header macro
``toe_sram_2p``      Wrapper of one 256x32 two-port macro
``toe_clock_gate``   Wrapper of ``sg13g2_slgcp_1``
``toe_sync``         Two-flop synchronizer
``toe_reset_sync``   Reset synchronizer, sampled or asynchronous assertion, test bypass
===================  ==================================================================

Every SRAM wrapper registers the macro's DOUT in a flop with no logic between, so a read
issued in cycle *c* gives data in a flop at the end of cycle *c* + 1. ``A_DLY`` and
``B_DLY`` are tied to 1 and the BIST pins are tied inactive.

3. Request pipeline
===================

3.1 Stages
----------

A piece passes four stages, one cycle each.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
R0     ``toe_request`` selects a piece of the write side or the read side, looks up
       the window, applies the posted-write floor, and registers the flow key, the
       signature and the piece's fields
R1     ``toe_order`` compares the piece with every pending entry and with the piece in
       W, finds the lowest free tag (excluding the tag in W), and registers one hold
       bit, the tag and its next generation
R2     If not held and the table port is granted, the piece is allocated:
       ``toe_request`` writes the table row and the header entry, and tells
       ``toe_response`` to append the tag to its ID list
W      ``toe_order`` writes the pending entry and the allocation bit from its W
       register; they are visible to the check from the next cycle
=====  ===========================================================================

R0 launches a piece at most every second cycle, so R1 of a piece coincides with W of the
piece before it. That is the previous-cycle correction: R1 sees the W piece as pending
and its tag as taken. A piece leaves R2 at most every second cycle, which is the header
rate of one every two cycles.

A held piece returns to its side and is launched again later. R0 alternates between the
write side and the read side when both have a piece, and after a hold the other side
goes first, so a held read does not stop writes and the reverse. Pieces of one side keep
their order. R1 and R2 share one piece register. While R2 waits for the table port, R0
launches nothing, and the check made in R1 stays valid because no other piece can be
allocated meanwhile and completions only remove hits.

Completion and a check in the same cycle use the entry's state before completion. This
can only add a hold for one more round, never remove one.

3.2 Write side
--------------

AW requests wait in a queue of four. W beats of the head AW are written into payload
slots: the slot is taken at the block's first beat and the beat is written with its
byte mask. A byte-strobe mask of 64 bits is collected for the block being filled. When
the burst's last beat in the block arrives, the block record (slot, mask, first and last
doubleword, AW fields, first and last block of the burst) enters a queue of two block
records, and the piece generator cuts it into pieces (section 3.2 of the interface
datasheet) one piece per launch. The request unit's W ready (``w_ready``, behind the W
skid register) is low while no slot is free or the block queue is full. W beats of a
burst through a disabled window, or of a FIXED or WRAP burst, are taken and dropped
without a slot, and one local piece follows the last beat.

3.3 Read side
-------------

AR requests wait in a queue of four and are cut into one piece per block.

3.4 Posted-write floor
----------------------

``toe_request`` keeps for each window a bit for each queue that holds an SWRITE not yet
shown to have arrived, and the floor is the lowest queue whose bit is set. An SWRITE
allocated in R2 sets the bit of its queue. R0 computes a piece's queue as the lower of
its requested queue and its window's floor, including an SWRITE that leaves R2 in the
same cycle, but the later pieces of a write block take the queue of the block's first
piece. A non-posted piece allocated in the floor's queue of its window becomes the
window's fence, with its tag and queue. An SWRITE allocated later in the fence's queue,
or a new allocation of the fence's tag after a timeout, drops the fence. When the fence's
response is matched (DONE or ERROR), the bit of its queue is cleared.

4. Ordering unit
================

Each entry *t* holds these fields in flops.

============  =====  ===================================================================
Field         Bits   Meaning
============  =====  ===================================================================
allocated     1      Tag taken, from W until release
quarantine    1      Tag timed out, out of allocation for one more timeout period
pending       1      Pending for ordering, from W until complete
waiting       1      Sent and waiting for its response
kind          2      NREAD, NWRITE_R, SWRITE or local
generation    2      Advances at each allocation
destination   8      Flow key
queue         2      Flow key
signature     20     Block signature
channel       1      Write side (0) or read side (1)
burst         1      Belongs to the current burst of its side
age           2      Ticks since sent, or since timeout in quarantine
============  =====  ===================================================================

A piece in R1 hits entry *t* when *t* is pending and either its flow key equals the
piece's, or its destination and signature equal the piece's, except when the piece is not
the first of its burst and *t* has the piece's side and its burst bit set. The burst bits
of a side are cleared when the first piece of a new burst of that side is written in W.
That write lands at the end of the cycle in which the burst's second piece is checked, so
while the piece in W is the first piece of a burst of the checked piece's side, R1 takes
the array's burst bits as clear. Local pieces are never held by hits and never pending.

At each tick the age of a waiting or quarantined entry advances. A waiting entry whose age
is 3 at a tick times out: pending and waiting clear, quarantine sets, age restarts at 0, and
a timeout event with the tag is sent to ``toe_response`` (one per cycle, lowest tag first;
others wait a cycle). A quarantined entry whose age is 3 at a tick leaves quarantine. A tag
is free when neither allocated nor quarantined. A piece completes exactly once: a response
matched in the cycle after the timeout cancels the timeout event, and a timeout at the
tick on which the response is matched is not taken.

The check broadcasts 30 key bits to *N* entries, compares them, and reduces *N* + 1 hits to
one registered hold. The budget at 48 entries is about 1.0 ns for the broadcast, 1.5 ns
for the compare and 1.0 ns for the OR, within the 6.0 ns left in a stage.

5. Response path
================

5.1 Stages
----------

=====  =============================================================================
Stage  Work
=====  =============================================================================
X0     RX input register
X1     Header decode, match against the entry flops of the tag, table read
X2     Match result registered, table row captured, first data doubleword written
X3     Order-list check, read-buffer read address of the first beat
X4     Read data captured at the macro
X5     R output register
=====  =============================================================================

A response whose tag is at the head of its ID's read list gives its first R beat 5 cycles
after its header beat is registered in X0, when the burst's first byte is in the first
doubleword of the NREAD region. With the cycle of X0 itself and the AXI skid register,
the first beat is at the port 7 cycles after the header beat, plus one cycle for each
doubleword of the NREAD region before the one that holds the burst's first byte, which
is the bound (bench run ``model_cases``, figure ``first_beat_cycles``). The read buffer
is written at the doubleword's index within the piece's aligned region. An R beat never
reads a doubleword before it is written. Between two pieces that are ready, R waits at
most one idle cycle.

The table port is shared: a response's X1 read first, then a table read for timeout
status, then a request's R2 write. The response's claim is decoded from the PHY inputs
into a register of its own in X0 (``x0_response_header``), because decoded in X1 it
set the longest path of release 1.0, through the R2 grant and the header ring select. X2 completes a piece only while its entry still waits
with the same generation, so a duplicate header in the next cycle, or a timeout between
X1 and X2, cannot complete it a second time.

5.2 Lists and write bursts
--------------------------

For each AXI ID the unit keeps a read list and a write list: a head and a tail per ID and
a next pointer per tag. Every read piece is appended to its ID's read list at R2. Only the
first piece of a write burst is appended to the write list. Every write piece names its
head tag and keeps an outstanding bit until it is complete. For each head the unit keeps a
flag that the burst's last piece has been allocated and the worst status. Once per cycle
one closed head is checked against the outstanding bits of all pieces that name it, and
when none is left the burst's B can be sent as soon as the head is first in its list.

A tag is released to ``toe_order`` after the last R beat of a read piece, after the B of a
write head, and at completion for any other write piece.

6. Scheduler and TX
===================

The header macro holds four rings of 64 entries, one per queue. The head entry of each
queue is kept in a register, so strict priority is decided on registers and the macro is
read only to refill a head. R2 writes have priority on the macro port. At most *N*
headers exist, so a ring can never overflow.

The scheduler starts the packet of the highest queue that has a head and whose
watermark the credit count exceeds, so a higher queue held by its watermark does not stop
a lower one. A packet of queue *q* starts only while the credit count exceeds watermark
*q*. The
credit count starts at 0 after a core reset, rises by one at each ``phy_tx_credit``
pulse (saturating at 15) and falls by one when a packet's first beat is accepted.
Payload doublewords are read from the payload macros two cycles ahead of use. When the
next packet is eligible, it follows the last beat of the previous one without an idle
cycle. When the PHY accepts a packet's last beat, the scheduler sends a sent event with
the tag (and whether it was an SWRITE) to ``toe_order`` and ``toe_response``, and for the
last piece of a block it frees the payload slot.

7. Memories
===========

All eight memories are IHP SG13G2 macros behind wrappers. Table 7-1 lists them.

===================  ===================================  =====  ===========================================
Use                  Macro                                Count  Organisation
===================  ===================================  =====  ===========================================
Tag context table    RM_IHPSG13_1P_64x64_c2_bm_bist       1      Row *t*, fields in table 7-2
Queue headers        RM_IHPSG13_1P_256x64_c2_bm_bist      1      Queue *q* at rows 64 *q* to 64 *q* + 63
Write payload        RM_IHPSG13_2P_256x32_c2_bm_bist      2      256 x 64, row {slot, doubleword}
Read buffer          RM_IHPSG13_2P_256x32_c2_bm_bist      4      Two banks of 256 x 64, bank *t*[0], row {*t*[5:1], doubleword}
===================  ===================================  =====  ===========================================

Table 7-2 gives the table row.

=======  =========================================================
Bits     Field
=======  =========================================================
63:60    AXI ID
59:28    AXI address of the piece's first byte
27:22    Beats of the piece minus one (reads)
21:19    AXI size
18       Last piece of its burst
17:16    Kind
15:14    Queue
13:0     Timestamp (cycle count at R2)
=======  =========================================================

Table 7-3 gives the header entry.

=======  =========================================================
Bits     Field
=======  =========================================================
63:62    Kind (0 NREAD, 1 NWRITE_R, 2 SWRITE)
61:54    Transaction ID {generation, tag}
53:46    Destination ID
45:15    RapidIO address [33:3]
14:11    Size field
10       wdptr
9:5      Payload slot
4:2      Doublewords of payload minus one
1        Last piece of its block
0        Reserved
=======  =========================================================

The macros' clock-to-output time is 5.15 to 5.40 ns at the slow corner. With 5% OCV and
0.22 ns of uncertainty about 1.2 ns remain, so every DOUT bit is captured by the
wrapper's flop placed at the macro's pins. Addresses and write data have about 5 ns of
slack.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

``clk`` clocks everything except the APB side of ``toe_apb``, which runs on ``pclk``.
Clock gates (``toe_clock_gate``, test enable on ``scan_en``) are used on the pending-entry
array, the order lists and the register file.

8.2 Resets
----------

Three reset synchronizers are used: ``rst_n`` in ``clk`` (core reset), ``presetn`` in
``pclk`` (APB side), and the APB side's synchronized reset in ``clk`` (core side of the
APB handshake). The two in ``clk`` sample their input for its assertion as well as its
release, so the core and the core side of the handshake enter reset only at a ``clk``
edge, the second after the input falls. The one in ``pclk`` asserts asynchronously. Each
releases after two edges of its clock. The APB side's reset therefore stays low from the
fall of ``presetn`` to the second ``pclk`` edge after its rise, at least one ``pclk``
period, which spans two ``clk`` edges at any phase. The core side of the handshake
samples that reset rather than ``presetn``, so it enters reset for every ``presetn``
pulse, however short. ``test_mode`` bypasses them. The synchronized core reset then feeds one more
synchronizer pair for each unit (``u_axi_reset_sync`` and the like), which asserts at
once from it and releases two cycles later, so that every unit enters and leaves reset on
the same edge. The pairs carry a keep attribute, because synthesis would otherwise merge
them into one flop that drives the reset pins of the whole core. ``phy_tx_init`` is the
inverted output of a flop that the core reset clears and that sets in the first cycle
after the release.

In ``shift`` mode the bypass makes ``rst_n`` reach every register's reset pin directly.
The test program holds ``rst_n`` released while the chains shift, so its path to the
reset pins is bounded by one shift period (40 ns) there, and by one core period in
``func``, where it reaches only the synchronizers.

8.3 APB handshake
-----------------

An APB access crosses by a request toggle (``pclk``) and an acknowledge toggle (``clk``),
each through a two-flop synchronizer. The address, write data, direction and the read
data are held in registers without reset, stable while the toggles cross.

* APB side: in an access with the bridge ready and no access in flight, the held registers
  are loaded and the request toggle flips at the ``pclk`` edge that ends the setup phase. The access completes when the synchronized acknowledge equals the request toggle,
  with the held read data and error. If the bridge becomes not ready while the access
  waits, it completes with PSLVERR, which takes precedence over an acknowledge seen in the
  same cycle. ``presetn`` resets the request toggle.
* Core side: a request is taken only while the ready flag is set, when the synchronized
  request differs from the last seen toggle. The access is then executed on ``toe_regs``
  in one cycle (``reg_access``). A write takes effect at the end of that cycle. The read
  is registered by group at the end of the same cycle, the group is selected in the next
  cycle (``read_stage``), and at its end the read data and error are held and the
  acknowledge toggle is set equal to the request. No new request is taken while
  ``reg_access`` or ``read_stage`` is high.
* Bridge ready: the core side clears its ready flag while the core reset or its copy of
  the APB side's reset is asserted. After both have ended it waits until the APB side has
  reported, through a synchronized echo, that it has seen the flag low and refuses
  accesses. It then loads the last seen and acknowledge toggles from the synchronized
  request toggle, without executing anything, and sets the flag. The APB side accepts
  accesses only while its synchronized copy of the flag is set.

Table 8-2 gives the reset of each part of the core side. The copy of the APB side's
reset changes only at a ``clk`` edge, so the ready flag and the last seen toggle, which
decide whether a request is taken, change only at edges. An APB reset clears the request
toggle through the toggle's own clear-to-output after the APB side's reset has fallen,
so the cleared toggle reaches the request synchronizer's output no earlier than the edge
at which the core side enters reset, and is never taken as a request. An access that has reached ``reg_access`` runs
to its end through an APB reset and is executed whole. The core reset stops it, and
resets ``toe_regs`` at the same time.

.. list-table:: Table 8-2
   :header-rows: 1
   :widths: 40 30

   * - Core-side registers of the handshake
     - Reset by
   * - Ready flag, last seen toggle, acknowledge toggle, request synchronizer
     - core reset or copy of the APB side's reset
   * - ``reg_access``, ``read_stage``, copy of the address, direction and write data
     - core reset
   * - Group read registers, held read data and error
     - none (loaded in every access)

The APB side sees the flag low one ``pclk`` cycle before it can see the acknowledge
toggle that a core reset clears, so an access in flight during a core reset completes
with PSLVERR, or with the data of its own register when its acknowledge was launched
before the reset.

So neither a core reset nor an APB reset alone can repeat or invent an access, whatever
the number of accesses before it.

8.4 Modes and scan
------------------

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz. Eight
chains are stitched in layout: chains 0 to 6 hold the ``clk`` flops and chain 7 the
``pclk`` flops. Scan flops are ``sg13g2_sdfrbpq_2`` and ``sg13g2_sdfrbp_2``, since the
drive-1 scan flops are excluded. No chain ends on a synchronizer's first stage.

9. Floorplan and power grid
===========================

The core is a 3:2 rectangle (width by height) sized from 52% utilization, counted as the
area of the synthesized cells and the macros over the core area at the floorplan. Data flows
from the north edge (AXI) to the east edge (PHY) and back, so the logic lies in a band
under the north edge and a strip inside the east edge, and the macros fill the
southwest with their pins facing the logic.

The macros are placed in one column against the 100 um west strip, with the header
macro alone at the south edge east of it. Table 9-1 gives the column from the south. A
level faces north (mirrored about x) or south, and two levels whose pins face each other
share a channel of 100 um. Levels placed back to back are 20 um apart, the two halos.

===== ======================= ======== ===========================================
Level Macro                   Facing   Shares its channel with
===== ======================= ======== ===========================================
1     payload 0               north    payload 1
2     payload 1               south    payload 0
3     read buffer 2           north    read buffer 3 (bank 1)
4     read buffer 3           south    read buffer 2
5     read buffer 0           north    read buffer 1 (bank 0)
6     read buffer 1           south    read buffer 0
7     table                   north    the north band (about 112 um above it)
===== ======================= ======== ===========================================

The SRAMs obstruct Metal1 to Metal4 over their whole area, so no vertical route crosses a
macro. The first arrangement of the plan, four rows of two macros, spanned 85% of the
core width, and every route between a channel and the north band had to pass beside a
row. Global routing overflowed by 862 gcells at best. In the column, every channel opens
east onto about 1,160 um of core with full vertical capacity, and global routing of the
detailed placement left no overflow. The run records of the first routing pass and of the
macro arrangements give the figures. Global placement avoids the channels (soft
blockages), which hold only the DOUT capture flops and repair buffers. Each capture flop
is moved to its macro pin after global placement, on the pin side of the macro.

The north band above the column and the core east of it hold the logic. The APB pins lie
in the northern 100 um of the west edge, above the column, and the scan, reset and
interrupt pins below them. The PHY pins and their registers lie in the northern 700 um of
the east edge.

The power grid uses Metal1 followpins, TopMetal1 vertical stripes, and Metal5
horizontal stripes over the macros, which cross the macros' supply pins on Metal4. The
Metal5 stripes have a pitch of 15 um, so that the shortest supply pin, the table's
VDDARRAY! band of about 19 um, is crossed by a stripe of its net. Core
Metal5 stripes between the macro rows stopped the grid generator (PDN-0179), so the core
rows are joined from Metal1 to TopMetal1 directly. Only the VDD and VSS
block pins are on TopMetal1. Signal pins are on Metal2 on the north edge and on Metal3 on
the east and west edges. Nothing is drawn on TopMetal2, and signals route on Metal2 to
Metal5.

The ``clk`` tree is built from the southwest pin by the tree builder, with
``sg13g2_buf_16`` at the root and every 200 um of the upper levels, and at most 8 sinks
for each leaf buffer. Clock nets route on Metal4 and Metal5, and every net of the upper
tree (one that drives only buffers and clock gates) has double width and spacing. The
macros' clock pins are grouped in clusters of up to four pins and at most 150 um across
(the three channel pairs, the table and the header), and balanced with the registers.

10. Timing budgets
==================

Table 10-1 gives the budgets.

=======================  ====================================================================
Item                     Budget
=======================  ====================================================================
``clk`` period           7.299 ns; setup uncertainty 0.22 ns, hold 0.05 ns, 5% OCV
Logic per stage          About 6.0 ns after clock-to-output, setup, uncertainty, OCV, scan mux
Stage from a DOUT flop   About 3.8 ns, since up to 3,150 um of wire leaves the macro column
AXI ports                3.3 ns outside, about 3.5 ns inside: every port registered
PHY ports                2.9 ns outside
APB ports                10 ns outside, ``pclk`` period 20 ns
``clk`` insertion        At most 2.7 ns: trunk 0.5 ns, tree and gates 1.9 ns, margin 0.3 ns
``clk`` skew             At most 0.6 ns, planned 0.3 ns
Hold buffers             Under 8% of cell area
Static IR drop           At most 2% on VDD and on VSS
=======================  ====================================================================

Port delays count from the mean clock arrival at the registers, with a minimum input and
output delay of 0 ns.

11. Unit interfaces
===================

All unit signals are in the ``clk`` domain and active high. *T* is the tag width (6),
*N* is ``PENDING_ENTRIES``. A ``_valid`` signal without a ready is a one-cycle event.
Arrays are packed, entry *t* in bits [*w* *t* + *w* - 1 : *w* *t*].

11.1 toe_axi_if
---------------

The unit sits between the ports and the units. Its inner side uses the port names
without the ``axi_`` prefix (``aw_valid``, ``aw_ready``, ``aw_id``, ``aw_addr``, ``aw_len``,
``aw_size``, ``aw_burst``, ``aw_cache``, ``aw_qos``; ``w_valid``, ``w_ready``, ``w_data``,
``w_strb``, ``w_last``; ``ar_*`` as AW without cache; ``b_valid``, ``b_ready``, ``b_id``,
``b_resp``; ``r_valid``, ``r_ready``, ``r_id``, ``r_data``, ``r_resp``, ``r_last``).
``aw_*``, ``w_*`` and ``ar_*`` go to ``toe_request``, ``b_*`` and ``r_*`` come from
``toe_response``. The input ``accept_enable`` (from ``toe_regs``) is low during the
quarantine: ``axi_awready``, ``axi_arready`` and ``axi_wready`` are then low. Each port
output comes from a flop, and the ready outputs are flops too.

11.2 toe_request and toe_order
------------------------------

=========================  =====  ====  ======================================================
Signal                     Dir    Bits  Meaning
=========================  =====  ====  ======================================================
check_valid                R>O    1     A piece is in R1
check_destination          R>O    8
check_queue                R>O    2     After the posted-write floor
check_signature            R>O    20
check_channel              R>O    1     0 write side, 1 read side
check_first                R>O    1     First piece of its burst
check_local                R>O    1     Local piece: no hit, needs only a tag
check_hold                 O>R    1     Registered at the end of R1: do not allocate
check_tag                  O>R    T     Registered with the hold: lowest free tag
check_generation           O>R    2     Registered: the tag's generation after allocation
alloc_valid                R>O    1     The R2 piece is allocated in this cycle
alloc_kind                 R>O    2     0 NREAD, 1 NWRITE_R, 2 SWRITE, 3 local
=========================  =====  ====  ======================================================

``toe_order`` keeps its own R2 copy of the check fields and uses it with ``alloc_valid``.
``check_tag`` is meaningful only when ``check_hold`` is low.

11.3 toe_order with toe_sched, toe_response and toe_regs
--------------------------------------------------------

=========================  =====  ====  ======================================================
Signal                     Dir    Bits  Meaning
=========================  =====  ====  ======================================================
sent_valid                 S>O,P  1     PHY accepted the last beat of a request packet
sent_tag                   S>O,P  T
sent_posted                S>O,P  1     The packet was an SWRITE: complete now
complete_valid             P>O,R  1     A response was matched in X2
complete_tag               P>O,R  T
complete_error             P>O,R  1     ERROR status
release_valid              P>O    1     The tag's AXI response is handed over
release_tag                P>O    T
timeout_valid              O>P    1     Registered timeout event
timeout_tag                O>P    T
entry_waiting              O>P    N     Waiting for a response
entry_generation           O>P    2N
entry_destination          O>P    8N
entry_kind                 O>P    2N
tick                       G>O    1     Timeout tick
tags_allocated             O>G    7     Count for STATUS
=========================  =====  ====  ======================================================

(R ``toe_request``, O ``toe_order``, S ``toe_sched``, P ``toe_response``, G ``toe_regs``.)

11.4 toe_request with toe_response
----------------------------------

=========================  =====  ====  ======================================================
Signal                     Dir    Bits  Meaning
=========================  =====  ====  ======================================================
table_write_valid          R>P    1     R2 wants the table port
table_write_grant          P>R    1     Same cycle: the port is free
table_write_tag            R>P    T
table_write_data           R>P    64    Table row (table 7-2)
list_valid                 R>P    1     With ``alloc_valid``
list_tag                   R>P    T
list_id                    R>P    4
list_read                  R>P    1     Read piece
list_first                 R>P    1     First piece of its burst
list_last                  R>P    1     Last piece of its burst
list_head_tag              R>P    T     Write pieces: tag of the burst's first piece
list_local                 R>P    1     Local piece, complete at once
list_status                R>P    2     Local piece's response (OKAY, SLVERR, DECERR)
list_posted                R>P    1     SWRITE: complete at its sent event
list_beats                 R>P    6     Read pieces: beats minus one
list_size                  R>P    3     Read pieces: AXI size
list_address               R>P    6     Read pieces: address of the first byte in the block
list_region                R>P    3     Read pieces: first doubleword of the NREAD region
=========================  =====  ====  ======================================================

``toe_request`` also takes ``complete_valid``, ``complete_tag`` and ``complete_error`` for
the posted-write floor.

11.5 toe_request with toe_sched and the payload macros
-------------------------------------------------------

=========================  =====  ====  ======================================================
Signal                     Dir    Bits  Meaning
=========================  =====  ====  ======================================================
header_valid               R>S    1     Write a header entry (table 7-3) at R2
header_queue               R>S    2
header_data                R>S    64
slot_free_valid            S>R    1     The last piece of a block was sent
slot_free                  S>R    5
payload_write_enable       R>M    1     Port A of both payload macros
payload_write_address      R>M    8     {slot, doubleword}
payload_write_data         R>M    64    AXI lane order
payload_write_mask         R>M    64    Bit mask from the strobes
payload_read_enable        S>M    1     Port B
payload_read_address       S>M    8
payload_read_data          M>S    64    From the wrappers' capture flops, two cycles later
=========================  =====  ====  ======================================================

11.6 toe_regs
-------------

``toe_regs`` gives ``source_id`` (8), ``watermark`` (16), ``window_enable`` (16),
``window_destination`` (128), ``window_high`` (96), ``tick``, ``accept_enable`` and
``irq``. It takes ``credits`` (4) from ``toe_sched``, ``tags_allocated`` from
``toe_order``, ``slots_free`` (6) from ``toe_request``, ``sent_valid`` from
``toe_sched``, and from ``toe_response`` the events ``unexpected_valid``,
``complete_valid``, ``complete_error``, ``latency_valid`` with ``latency`` (14),
``timeout_info_valid`` with ``timeout_info_tid`` (8), ``timeout_info_id`` (4),
``timeout_info_write`` and ``timeout_info_address`` (32), and ``timeout_valid`` from
``toe_order``. Its access port is ``reg_access``, ``reg_write``, ``reg_address`` (12),
``reg_write_data`` (32), with ``reg_read_data`` (32) and ``reg_error`` valid in the cycle
after ``reg_access`` while the address is held. The read passes through three group
registers without reset, loaded in every access cycle: control (``ID`` to
``IRQ_ENABLE``), counters and status (``TIMEOUT_COUNT`` to ``LATENCY_MAX``) and the
window selected by the address. A counter is therefore read with the value that it held
during the access cycle, all 32 bits from the same cycle. An event in that cycle is not
included.

12. Sizing
==========

The first synthesis of the full RTL set ``PENDING_ENTRIES``. Table 12-1 gives the cells
that Yosys mapped onto the restricted slow library for each value tried (``synth
-flatten``, ``dfflibmap``, ``abc``; macros not counted). Each entry costs about 490 cells,
most of them in the ordering unit and the per-tag state of the response unit.

==================  =========  ===========================
PENDING_ENTRIES     Cells      Standard-cell area (mm2)
==================  =========  ===========================
32                  33,823     0.615
40                  38,178     0.681
48                  41,600     0.738
==================  =========  ===========================

The planned 31,000 cells as placed would need about 26 entries, below the range, so 32 is
the nearest value. Buffers, scan and the clock tree add to these counts as placed; the
run records give the placed figures.

With 32 entries, 32 tags cover a round trip of 64 cycles at the header rate of one piece
every two cycles, which is more than the round trip of the sustained workload.

12.1 Size as placed
-------------------

The first estimate of 31,000 cells as placed was too low for the per-tag state of the
ordering and response units. The planned size is corrected to about 55,000 cells as
placed at ``PENDING_ENTRIES`` = 32, the lowest value of the range, and the design is
neither padded nor cut to meet the first estimate. Table 12-2 gives the cells and area
of the final database by unit and class, from ``make size-report`` on the final database
of ``make signoff`` at 795128f (release 1.0). Cells are every instance except the macros and the
fill cells. A cell without a unit in its name (most logic, after flat synthesis) is
counted in the unit that its output cone reaches, or else its input cone. Cells whose
cones reach several units are mostly the ``scan_en`` and upper clock trees, and the
cells that reach none are the clock tree's dummy loads.

.. table:: Table 12-2

   =============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========
   Unit           Flops   Logic  Buffers   Ties  Clock gates  Antenna  Macros   Cells  Area (um2)  Area (%)
   =============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========
   u_axi_if         519     697      757      0            0        2       0   1,975      49,656       5.3
   u_request      1,376   6,719    3,202      0            0       28       0  11,325     178,517      18.9
   u_order        1,474   3,453    2,154      0           32        9       0   7,122     163,187      17.3
   u_sched          963   3,337    2,069    209            0        4       1   6,582     114,050      12.1
   u_response     2,196  10,068    6,269  1,220            1       56       5  19,810     304,433      32.3
   u_regs           629   2,403    1,196     70            1        9       0   4,308      74,149       7.9
   u_apb            150     343      328     66            0        7       0     894      16,995       1.8
   u_payload         64      10      482    444            0        1       2   1,001      12,371       1.3
   toe               18       3       30      9            0        1       0      61       1,687       0.2
   several units      0      45      879      0            0       13       0     937      20,984       2.2
   none reached       0       0      457      0            0       80       0     537       6,887       0.7
   total          7,389  27,078   17,823  2,018           34      210       8  54,552     942,916     100.0
   =============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========

Buffers and inverters are a third of the cells. Table 12-3 gives them by source, told by
their instance names, with the stage whose database first holds each. The placement
repair buffers are fanout trees for the library's limit of 8. Hold repair uses strings of
``sg13g2_buf_1``, because the delay cells are not on the restricted list.

.. table:: Table 12-3

   ================  ======  ==========  =========  =====  =========  =====  =====  ===  =====  ====  ===
   Source             Cells  Area (um2)  Cells (%)  synth  floorplan  place    cts  grt  route  eco1  eco
   ================  ======  ==========  =========  =====  =========  =====  =====  ===  =====  ====  ===
   synthesis          4,560      25,425        8.4  4,560
   port buffers         483       3,558        0.9                      483
   placement repair   6,341      52,540       11.6                    6,341
   design repair      1,460      11,788        2.7                    1,396          33           25    6
   timing repair         23         272        0.0                              20                 3
   clock tree         2,399      84,491        4.4                           2,399
   hold repair        2,504      18,814        4.6                           1,284  493          486  241
   ECO                   52         927        0.1                                                51    1
   other                  1          24        0.0                                                 1
   total             17,823     197,839       32.7
   ================  ======  ==========  =========  =====  =========  =====  =====  ===  =====  ====  ===

13. Verification
================

13.1 Testbench runs
-------------------

The top-level testbench (``toe_tb``) has twelve runs. Table 13-1 lists them.

===================  ==========================================================================
Run                  Content
===================  ==========================================================================
workload             Sustained workload: the three measured phases, then mixed traffic for power
flow                 Single-flow bound, a held read with writes flowing and the reverse, 256-byte
                     bursts over 16 destinations
writes               Splitting: every strobe pattern, partial last strobes, W late, 0x1008 burst,
                     more pieces than tags, NWRITE_R bursts with an ERROR on a middle piece,
                     a two-piece block whose fence is answered between its pieces
tags                 Tag reuse with delayed responses, 31 tags used, tag, slot and table-port
                     exhaustion
errors               Timeouts, late, duplicate and unexpected responses, ERROR responses, irq
priority             Watermarks under scarce credits, a queued write that must not time out,
                     the posted-write floor with a fabric that lets priority 2 pass priority 0,
                     an SWRITE of queue 1 and one of queue 2 each held while a fence in queue 0
                     is answered
core_reset           Core reset alone in mid-traffic with reads outstanding, quarantine, credits
                     and ``phy_tx_init``, first accesses after the reset, ``rst_n`` falling at
                     four points of a ``clk`` cycle with outputs changing only at ``clk`` edges
apb                  Registers, APB resets at every phase of a crossing access, first accesses
random (seeds 1-3)   Random traffic on all 16 IDs with the scoreboard
model_cases          The counterexamples of the protocol models (section 14)
===================  ==========================================================================

Every run starts with a reset applied while both clocks are stopped and ``test_mode`` is
set, and checks that the core leaves reset at the first ``clk`` edge.

The APB reset bench (``make apb-reset``) drops ``presetn`` at 30 points of the ``clk``
cycle in which the core side captures a write, each from a fresh reset. It checks that
the capture signal of ``toe_apb`` changes only at ``clk`` edges and that the write lands
whole or not at all with no other register changed. It then applies 16 ``presetn``
pulses of 0.5 to 6 ns that lie wholly between two rising edges of ``clk``, 14 after an
odd number of accesses whose last is a write of 0 to ``UNEXPECTED_COUNT`` and 2 after an
even number, with three unmatched responses counted in between, and checks that the
count still reads 3, so that no access was executed again. It reads that internal signal, so it
is a bench of its own and not a run of the top-level testbench.

13.2 Workload figures
---------------------

The workload run measures three figures at the signed-off period. TX throughput counts the
bytes of request packets accepted on ``phy_tx`` (8 for a beat, 4 for a half beat) during
64-byte bufferable writes over 64 flows, with the neighbor returning each credit 4 cycles
after the packet. RX throughput counts the bytes accepted on ``phy_rx`` during 64-byte reads
over 64 flows with a round trip of about 40 cycles. The header interval is the mean number
of cycles between first beats on ``phy_tx`` over 550 8-byte reads to 64 flows, with a
neighbor that returns each credit after one cycle, so that the link's buffers never
throttle the engine.

14. Protocol models
===================

The ordering and completion rules were model-checked in Murphi before the RTL of
``toe_order`` and ``toe_response`` was relied on (*Stawell-TOE protocol models*). The
models found three faults in the rules as first written, and the rules above carry the
fixes.

* The second piece of a burst was checked against burst bits that the first piece was
  clearing in the same cycle, so it could pass a pending piece of the previous burst to its
  block (section 4).
* A piece could complete twice, when its timeout tick fell between X1 and X2, or when a
  duplicate header followed in the next cycle (sections 4 and 5.1).
* A duplicate response can complete a later use of its tag once the 2-bit generation has
  wrapped, so the datasheet promises the drop only within three further allocations of
  the tag (interface datasheet section 4.5).

Each counterexample is a case of the testbench run ``model_cases``, except the timeout tick
between X1 and X2, which the scoreboard cannot judge because it refuses responses within
the timeout window. That case is covered only by the pipeline model, not on the RTL.
