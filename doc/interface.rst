===============================
Stawell-TOE interface datasheet
===============================

.. ---------------------------------------------------------------------------
.. interface.rst  ports, packets, registers and ordering outcomes of toe
.. ---------------------------------------------------------------------------

1. Overview
===========

The block ``toe`` is the initiator side of a RapidIO endpoint. DSP masters reach it
through a 64-bit AXI4 slave. Each read or write burst is cut into pieces, each piece
becomes one RapidIO request packet (NREAD, NWRITE_R or SWRITE) on a 64-bit packet
interface to the neighboring PHY block, and the returning RESPONSE packets complete
the pieces. Read data and write responses are returned to each AXI ID in the order in
which its requests were accepted. Registers are reached over APB in the ``pclk``
domain.

All sizes below are for the build as signed off, ``PENDING_ENTRIES`` = 32, which
``CONFIG`` reports. The symbol *N* stands for ``PENDING_ENTRIES``.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The block has two clocks that are asynchronous to each other. Both resets are active low
and may fall or rise at any time, with no timing relation to either clock. Each is
released inside the block through a two-flop synchronizer in its own domain. The core
reset is sampled by its synchronizer for its assertion too, so the core enters reset only
at a ``clk`` edge (section 6.1). The APB reset clears the APB side at once, and puts the
core side of the APB handshake in reset for a pulse of any length (section 6.2).

=============  =====  ======  =============================================================
Port           Dir    Width   Function
=============  =====  ======  =============================================================
clk            in     1       Core clock, 137 MHz (7.299 ns)
rst_n          in     1       Core reset, active low, sampled in ``clk``
pclk           in     1       APB clock, 50 MHz, asynchronous to ``clk``
presetn        in     1       APB reset, active low
test_mode      in     1       1 in scan test: bypasses the reset synchronizers
scan_en        in     1       Scan shift enable, also the clock-gate test enable
scan_in        in     8       Scan chain inputs (chains 0 to 6 on ``clk``, 7 on ``pclk``)
scan_out       out    8       Scan chain outputs, tied low in the RTL and stitched in layout
irq            out    1       Interrupt, level, ``clk`` domain, from a flop
=============  =====  ======  =============================================================

``test_mode`` and ``scan_en`` must be held at 0 in functional operation.

2.2 AXI4 slave
--------------

The slave has 64-bit data, 32-bit addresses and 4-bit IDs. Every input is captured by a
flop and every output comes from a flop.

==============  =====  ======  ==========================================================
Port            Dir    Width   Function
==============  =====  ======  ==========================================================
axi_awid        in     4       Write ID
axi_awaddr      in     32      Write address (byte)
axi_awlen       in     8       Beats minus one
axi_awsize      in     3       Bytes per beat, log2 (0 to 3)
axi_awburst     in     2       Burst type; only INCR (1) is served
axi_awlock      in     1       Exclusive access; served as a normal access (OKAY)
axi_awcache     in     4       Bit 0 (bufferable) allows SWRITE
axi_awprot      in     3       Ignored
axi_awqos       in     4       Bits [3:2] select the priority queue
axi_awvalid     in     1
axi_awready     out    1
axi_wdata       in     64
axi_wstrb       in     8
axi_wlast       in     1
axi_wvalid      in     1
axi_wready      out    1
axi_bid         out    4
axi_bresp       out    2       OKAY (0), SLVERR (2), DECERR (3)
axi_bvalid      out    1
axi_bready      in     1
axi_arid        in     4       As the AW channel
axi_araddr      in     32
axi_arlen       in     8
axi_arsize      in     3
axi_arburst     in     2
axi_arlock      in     1
axi_arcache     in     4       Ignored for reads
axi_arprot      in     3       Ignored
axi_arqos       in     4
axi_arvalid     in     1
axi_arready     out    1
axi_rid         out    4
axi_rdata       out    64
axi_rresp       out    2
axi_rlast       out    1
axi_rvalid      out    1
axi_rready      in     1
==============  =====  ======  ==========================================================

2.3 PHY packet interface
------------------------

The PHY interface carries the logical and transport layers of RapidIO (small transport,
8-bit device IDs) in 64-bit beats. The neighbor adds the physical layer, the CRC and
link retry.

===============  =====  ======  =========================================================
Port             Dir    Width   Function
===============  =====  ======  =========================================================
phy_tx_data      out    64      Request packet beat, first byte in bits [63:56]
phy_tx_sop       out    1       First beat of a packet
phy_tx_eop       out    1       Last beat of a packet
phy_tx_half      out    1       With ``phy_tx_eop``: only bits [63:32] are part of the packet
phy_tx_valid     out    1
phy_tx_ready     in     1
phy_tx_credit    in     1       One pulse of one cycle for each link buffer returned
phy_tx_init      out    1       High while the core is in reset; see section 6.1
phy_rx_data      in     64      Response packet beat, first byte in bits [63:56]
phy_rx_sop       in     1
phy_rx_eop       in     1
phy_rx_half      in     1       With ``phy_rx_eop``: only bits [63:32] are part of the packet
phy_rx_valid     in     1
phy_rx_ready     out    1
===============  =====  ======  =========================================================

A beat moves when valid and ready are both high at a rising edge of ``clk``. Once the
first beat of a request packet has been presented, the block presents the following
beats in consecutive cycles, waiting only while ``phy_tx_ready`` is low. The neighbor may
leave idle cycles between the beats of a response packet. Each ``clk`` cycle in which
``phy_tx_credit`` is high returns one buffer, so pulses may follow back to back.

2.4 APB slave
-------------

The APB slave is APB4 without ``pprot`` and ``pstrb``, in the ``pclk`` domain.

==============  =====  ======  ==========================================================
Port            Dir    Width   Function
==============  =====  ======  ==========================================================
apb_psel        in     1
apb_penable     in     1
apb_pwrite      in     1
apb_paddr       in     12      Byte address; bits [1:0] are ignored
apb_pwdata      in     32
apb_prdata      out    32
apb_pready      out    1
apb_pslverr     out    1
==============  =====  ======  ==========================================================

Every access has wait states, because it crosses into ``clk`` and back. The request is
launched at the ``pclk`` edge that ends the setup phase. Table 2-4 gives the parts
of an access from that edge. Each synchronizer output changes at the second edge of the
receiving clock after its input changed.

==================================================  ============================
Part of the access                                  Duration
==================================================  ============================
Request toggle to its synchronized copy             1 to 2 ``clk`` cycles
Request taken, access cycle (``reg_access``)        2 ``clk`` cycles
Group select, data held, acknowledge toggled        1 ``clk`` cycle
Acknowledge toggle to its synchronized copy         1 to 2 ``pclk`` cycles
Completion seen and ``apb_pready`` registered       2 ``pclk`` cycles
==================================================  ============================

At 137 MHz and 50 MHz the acknowledge toggles 29.2 to 36.5 ns after the launch, between
the first and the second ``pclk`` edge after it, so ``apb_pready`` is high in the sixth
access cycle, and every access, read or write, has 5 wait states.
A sixth can occur only when the delays of the two crossings add up to more than about
3 ns, or with ``clk`` below about 125 MHz. A write takes effect at the end of its access
cycle, before the access completes. A read returns the value that the register held
during the access cycle. An event in that same cycle is seen by the next read.
``apb_prdata`` is 0 in a completion with PSLVERR and carries no defined value in the
completion of a write.

3. Function
===========

3.1 Outbound windows
--------------------

Address bits [31:28] of an AXI request select one of 16 outbound windows (register
``WINDOW``). An enabled window gives the destination device ID and RapidIO address bits
[33:28]. The RapidIO address of a byte is ``{ADDR_HIGH, axaddr[27:0]}``. A request
through a disabled window sends no packet and is answered DECERR in its ID's order,
whatever its burst type. Two enabled windows must not give the same destination ID and
``ADDR_HIGH``, because ordering (section 4) is kept within one window's view of a block
only. A window must not be changed while a request through it is pending.

3.2 Pieces
----------

Every burst is cut at 64-byte block boundaries. Each piece is one transaction with one
tag. Only INCR bursts with ``axsize`` up to 3 are served. A FIXED or WRAP burst sends no
packet and is answered SLVERR, in its ID's order, through one local piece (such bursts
have at most 16 beats). ``axsize`` above 3, a burst that crosses
a 4 KB boundary, a ``wlast`` on the wrong beat and strobes outside a narrow beat's lanes
are AXI protocol errors, and their outcome is undefined.

Reads. Each block that a read burst touches becomes one NREAD. The NREAD reads the
smallest naturally aligned region of 8, 16, 32 or 64 bytes inside the block that holds
every byte the burst reads there. Reads can therefore fetch bytes that the burst does
not return, but never outside its 64-byte block.

Writes. A write is decided block by block once every W beat that falls in the block has
arrived, from the byte strobes collected over the block.

* A block of a bufferable burst (``awcache[0]`` = 1) in which every doubleword that the
  burst covers has all eight strobes set becomes one SWRITE of those doublewords.
* Any other block becomes NWRITE_R pieces. Each maximal run of consecutive doublewords
  with all eight strobes set becomes one piece of 8 to 64 bytes. The strobes of each
  other doubleword are taken from its lowest set byte upwards, each time as the largest
  group of consecutive set bytes that the RapidIO sub-doubleword sizes allow at that
  offset (table 3-1). Doublewords with no strobe set send nothing.
* If the last block of a write burst gives no piece (for example a burst whose strobes
  are all zero), the burst still gets its B response, OKAY, in its ID's order, without a
  packet.

Table 3-1 gives the sub-doubleword groups that RapidIO can express, as the byte offset
inside the doubleword and the sizes allowed there.

======  ====================
Offset  Sizes (bytes)
======  ====================
0       1 2 3 4 5 6 7 8
1       1 7
2       1 2 6
3       1 5
4       1 2 4
5       1 3
6       1 2
7       1
======  ====================

For example strobes 0x5A give four one-byte NWRITE_R pieces at offsets 1, 3, 4 and 6,
and strobes 0xFE give one seven-byte piece at offset 1. A write never writes a byte
whose strobe is clear.

All pieces of one 64-byte block of a write burst are allocated to one queue and sent in
ascending address order. Pieces of different blocks of one burst can be placed in
different queues, when the posted-write floor (section 4.4) changes between them, and
are then sent in queue order, not in address order.

3.3 Priority
------------

``axqos[3:2]`` selects the queue of every piece of the burst. Queues 0 to 2 are sent at
RapidIO priority 0 to 2 with CRF clear, and queue 3 at priority 2 with CRF set, since
priority 3 is kept for responses. The flow key of a piece is its destination ID and its
queue. A piece can be moved to a lower queue by the posted-write floor (section 4.4).

3.4 Completion
--------------

A piece is complete when its response is matched, when it times out, or, for SWRITE,
when the PHY has accepted its last beat. A DONE response gives OKAY. A response with any
other status is taken as an ERROR response and gives SLVERR. A timeout gives SLVERR.

* A read piece returns its beats on R once it is complete and every earlier read piece
  of the same AXI ID has been returned. The beats of an erroneous piece carry its error
  response and read data 0. ``axi_rlast`` is set on the last beat of the burst only.
* A write burst gets one B response after its last piece is complete and every earlier
  write burst of the same AXI ID has had its B. ``axi_bresp`` is the worst status of its
  pieces (DECERR over SLVERR over OKAY).

3.5 Tags and transaction IDs
----------------------------

Each piece takes a tag ``t`` (0 to *N* - 1). The RapidIO transaction ID is
``{generation[1:0], t[5:0]}``. The generation of a tag is 0 after a core reset and
advances each time the tag is allocated, so the first transaction ID of tag 0 is 0x40. A
duplicate or late response to an earlier use of the tag therefore carries an old
transaction ID.

A tag is allocated from the piece's acceptance until its AXI response has been handed
over, that is until its last R beat or its B has been taken by the AXI output stage (the
port register or the skid register behind it), which can be before it is on the port. For a write burst the tag of the first piece stays
allocated until the B has been handed over, and the tags of the other pieces are freed
as soon as each is complete. A tag that timed out stays out of allocation for one
further timeout period, so that its late response finds no waiting transaction.

The tag, table row and read-buffer slot of a piece have the same index. The payload of
a write is held in one of 32 payload slots of 64 bytes, taken at the first W beat of a
block and freed when the last piece of the block has been sent, or as soon as the block
is decided if it gives no packet.

3.6 Response matching
---------------------

A RESPONSE packet (ftype 13) is matched when all of these hold, and is dropped and
counted as unexpected otherwise:

* its transport type is small (``tt`` = 0) and its destination ID equals ``SOURCE_ID``;
* its target transaction ID selects a tag that is waiting for a response, with the same
  generation;
* its source ID equals the destination ID of that tag's piece;
* its transaction type fits the piece: ttype 8 (with data) for a DONE response to an
  NREAD, ttype 0 (without data) for an NWRITE_R, and ttype 0 or 8 for any ERROR.

A tag is waiting from the acceptance of its last request beat by the PHY until its
response is matched or it times out. The payload length of a read response is not
checked. Doublewords beyond the requested number are dropped, and doublewords that a
short response leaves out read as undefined data with the response's status.

3.7 Timeouts
------------

A tick is generated every ``TIMEOUT.PRESCALE`` + 1 cycles of ``clk``. A new PRESCALE
applies at once. When the cycles since the last tick already reach it, the next tick
follows in the next cycle. The age of a piece starts at 0 when the PHY accepts the last
beat of its packet and advances at each tick. A piece that is waiting when the fourth
tick after its send arrives times out, so the timeout period lies between 3 and 4 tick
periods. A piece never times out while it waits in its queue. ``LAST_TIMEOUT`` and
``LAST_TIMEOUT_ADDRESS`` record the last timeout, ``TIMEOUT_COUNT`` counts them and
``IRQ_STATUS.TIMEOUT`` is set.

The system must answer every request within six tick periods of its send or never. A
timed-out tag leaves quarantine between six and eight tick periods after its send, so a
response later than that can complete a later use of the same tag and generation.

3.8 Throughput
--------------

The block accepts one piece every two cycles and moves one beat per cycle in each
direction. One flow moves at most one AXI request for each link round trip, since a piece
of a later request of the same flow waits for every earlier one to complete (section
4.1). With a round trip of *T* and bursts of *B* bytes, one flow is therefore bounded to
*B* / *T* (256 bytes in 1 us give 256 MB/s). Throughput beyond that comes from distinct
flows, at most *N* pieces in flight in total.

4. Ordering outcomes
====================

This section states the outcome wherever requests can meet on one address or resource.
The order of acceptance is the order in which pieces are allocated a tag. Pieces of one
AXI channel are allocated in the order of their requests. A write's pieces wait for its
W data, so a write and a read whose AXI handshakes are close together can be allocated
in either order.

4.1 Same flow and overlap
-------------------------

Every pending piece holds its flow key and a 20-bit signature of its 64-byte block,
``A[25:6] ^ {12'b0, A[33:26]}`` of its RapidIO address ``A``. A piece is pending for
ordering from its allocation until it is complete. A new piece is held while any pending
piece of an earlier AXI request

* has the same flow key (same-flow hit), or
* has the same destination ID and the same signature (overlap hit).

Pieces of one burst never hold each other, since the pieces of one block share a queue,
in which RapidIO keeps their order, and different blocks are disjoint. Equal signatures
of different blocks hold conservatively and never reorder. The outcome is that two
requests to the same block of the same destination are performed at the target in the
order of acceptance, whatever their AXI IDs and channels.

A held piece lets the other channel's next piece be checked (AW against AR), so a held
read does not stop writes and the reverse. Pieces of one channel keep their order.

4.2 Same AXI ID
---------------

Read data and B responses of one AXI ID are returned in the order of acceptance of its
requests, reads and writes each in their own order. Between different IDs the order is
free. Two reads of one ID to different destinations can complete at the link in either
order; the later one's data then waits in its read-buffer slot.

4.3 Tag, slot and table-port exhaustion
---------------------------------------

With all *N* tags allocated a piece is held until a tag is freed. With all 32 payload
slots taken, the W skid register takes at most two more beats, and then ``axi_wready``
stays low until a slot is freed. The table macro has one port. A response's table read
has priority over a request's table write. Only the request pipeline waits, one cycle
for each response header, so it waits while headers arrive in consecutive cycles.

4.4 Posted writes and priority
------------------------------

An SWRITE has no response and is complete once the PHY has accepted it, but it can still
be in the fabric, where RapidIO lets a packet of higher priority pass it. For each window
the block therefore records, for each of the four queues, whether an SWRITE has been
allocated through the window in that queue and not yet shown to have arrived. The
posted-write floor of the window is the lowest such queue. While the floor is set, every
later piece through that window is sent at no higher queue than the floor, and that
queue is used in its flow key.

A response (DONE or ERROR) to a piece allocated through that window in the floor's
queue, after the last SWRITE allocated in that queue, shows that those SWRITEs have
arrived. That queue is then cleared, and the floor rises to the next recorded queue, or
is cleared when none is left. An SWRITE in a higher queue is cleared only by such a
response in its own queue. A timeout clears nothing.

4.5 Timeouts, late, duplicate and unexpected responses
-------------------------------------------------------

A timed-out piece is complete with SLVERR and leaves ordering at once, so the pieces
that it held go ahead. Its tag stays out of allocation for one more timeout period. A
response to it that arrives later is dropped and counted in ``UNEXPECTED_COUNT``. A
second response to a matched piece is dropped and counted in the same way while the tag
has been allocated at most three more times since. After the fourth reuse the
generation has wrapped, and such a duplicate completes the later piece. A response
that matches nothing (wrong generation, tag not waiting, source ID that is not the
piece's destination, transaction type that does not fit, wrong destination ID, a packet
that is not a RESPONSE) is dropped and counted. ``IRQ_STATUS.UNEXPECTED`` is set.

4.6 ERROR responses
-------------------

An ERROR response completes its piece with SLVERR, is counted in ``ERROR_COUNT`` and
sets ``IRQ_STATUS.ERROR``. The other pieces of the same burst go on, and the burst's B
carries SLVERR. For a read burst, the beats of that piece carry SLVERR.

4.7 DECERR windows
------------------

A request through a disabled window takes tags like any other and completes at once with
DECERR, without a packet and without ordering holds, in its ID's order. A read burst
gives one DECERR piece per block, and a write burst gives one DECERR piece after its last
W beat.

5. Packet formats
=================

Every packet is sent as its RapidIO bytes in order, byte 0 in bits [63:56] of the first
beat, from the first byte of the physical header to the end of the CRC field. The
neighbor fills the ackID and the CRC, which are sent as zero. A packet whose length is
not a multiple of 8 bytes ends in a half beat. Data doublewords are sent lowest address
first, so AXI byte lane 0 of a doubleword is its first byte on the interface.

Table 5-1 gives the header fields.

=======  ====================================================================
Bytes    Content
=======  ====================================================================
0        ackID[5:0] (0), VC (0), CRF
1        prio[1:0], tt[1:0] (0), ftype[3:0]
2        destination ID
3        source ID (``SOURCE_ID`` in requests)
4        NREAD, NWRITE_R: ttype[3:0] (4, 5), size[3:0]; RESPONSE: ttype, status
5        NREAD, NWRITE_R: source transaction ID; RESPONSE: target transaction ID
6 to 9   NREAD, NWRITE_R: address[31:3], wdptr, xamsbs[1:0] (address bits [33:32])
4 to 7   SWRITE: address[31:3], 0, xamsbs[1:0]
=======  ====================================================================

Table 5-2 gives the length of each packet on the interface, with *k* doublewords of data.

============================  =============  ===============  ============
Packet                        ftype          Bytes            Last beat
============================  =============  ===============  ============
NREAD                         2              12               half
NWRITE_R                      5              12 + 8 *k*       half
SWRITE (2 zero pad bytes)     6              12 + 8 *k*       half
RESPONSE without data         13, ttype 0    8                full
RESPONSE with data            13, ttype 8    8 + 8 *k*        full
============================  =============  ===============  ============

Table 5-3 gives the size and wdptr fields for NREAD and NWRITE_R. A multi-doubleword
NWRITE_R carries 1 to 8 doublewords, and the size is the smallest of 8, 16, 32 and 64
bytes that holds the payload.

==========================  ========  ======
Bytes at offset             size      wdptr
==========================  ========  ======
1 byte at 0, 1, 2, 3        0 to 3    0
1 byte at 4, 5, 6, 7        0 to 3    1
2 bytes at 0, 4             4         0, 1
3 bytes at 0, 5             5         0, 1
2 bytes at 2, 6             6         0, 1
5 bytes at 0, 3             7         0, 1
4 bytes at 0, 4             8         0, 1
6 bytes at 0, 2             9         0, 1
7 bytes at 0, 1             10        0, 1
8 bytes                     11        0
16 bytes (up to)            11        1
32 bytes (up to)            12        0
64 bytes (up to)            12        1
==========================  ========  ======

A sub-doubleword NWRITE_R carries one doubleword of payload with its bytes in their
lanes. The other bytes of that doubleword are undefined.

6. Resets and first accesses
============================

6.1 Core reset alone
--------------------

``rst_n`` may fall at any time, but it is sampled by the core reset synchronizer, a
two-flop synchronizer in ``clk``, for its assertion as well as its release. Every
``clk``-domain register that has a reset enters reset together just after the second
rising edge of ``clk`` after ``rst_n`` falls, or the third when ``rst_n`` falls within
the synchronizer's setup and hold window. Every ``clk``-domain output (the AXI outputs,
the ``phy_*`` outputs and ``irq``) keeps its value until that edge and then takes its
reset value, and none changes between ``clk`` edges. ``clk`` must therefore run while
``rst_n`` is low, and ``rst_n`` must stay low for at least three rising edges of ``clk``,
because a shorter pulse may be ignored. With ``test_mode`` at 1 the resets are driven
straight from the pins.

From that edge until the synchronizers release, every transaction is abandoned.
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``,
``phy_tx_valid`` and ``phy_rx_ready`` are low, ``phy_tx_init`` is high, and registers
hold their reset values. No AXI response is given for a transaction accepted before the
reset, so the masters' AXI state must be reset with it. APB accesses complete at once
with PSLVERR and no effect.

The synchronizers release the core at the fourth rising edge of ``clk`` after ``rst_n``
rises, or at the fifth when ``rst_n`` rises within the synchronizer's setup and hold
window, and the edges below are counted in the same way. ``phy_rx_ready`` rises at that
edge, one cycle before ``phy_tx_init`` falls. When ``phy_tx_init`` falls, the neighbor
must discard any partly received request packet and send one credit pulse for each free
link buffer, then return credits as usual. The neighbor sends no credit pulse while
``phy_tx_init`` is high. The credit count starts at 0.

After the release the block accepts no AXI request for eight ticks at the reset value of
``TIMEOUT.PRESCALE`` (8,192 cycles), which is two timeout periods
(``STATUS.QUARANTINE``). ``axi_awready``, ``axi_wready`` and ``axi_arready`` rise at the
8,197th rising edge of ``clk`` after ``rst_n`` rises (the release at the fourth, the
quarantine and one cycle in the ready register). An AXI request presented when ``rst_n``
rises, or in the first cycle after the release, therefore waits and is taken at the
8,198th. During the quarantine ``phy_rx_ready`` is high, and every response is dropped,
counted in ``UNEXPECTED_COUNT`` and sets ``IRQ_STATUS.UNEXPECTED``. A response beat in
the first cycle after the release is taken and dropped. No response to a transaction
issued before the reset can therefore complete one issued after it, provided the targets
answer within 8,192 cycles. Software that raises ``TIMEOUT.PRESCALE`` to allow slower
targets loses that guarantee across a core reset, because the quarantine is counted at
the reset value.

6.2 APB reset alone
-------------------

While ``presetn`` is low, and until its synchronizer in ``pclk`` releases, ``apb_pready``
is low and no access completes. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` clear
at once when ``presetn`` falls. The core keeps running and its registers keep their
values.

The core side of the APB handshake samples the APB side's synchronized reset through its
own two-flop synchronizer in ``clk``, for its assertion as well as its release. That
reset falls with ``presetn`` and rises at the second ``pclk`` edge after ``presetn``
rises, so it is low for at least one ``pclk`` period and no ``presetn`` pulse, however
short, escapes the core side. The core side enters reset at the second rising edge of
``clk`` after ``presetn`` falls, or the third when ``presetn`` falls within the
synchronizer's setup and hold window, and the registers that decide whether an
access is taken change only at ``clk`` edges. An access that the core side has taken at
or before that edge is executed whole, and any other access is not executed. After the
release the core side restarts from the request toggle without executing anything.

6.3 APB accesses around resets
------------------------------

The APB bridge is ready when neither domain is in reset and the two sides of the
handshake agree. While it is not ready, an access completes in its first access cycle
with PSLVERR and no effect. The bridge is ready within 12 ``pclk`` cycles after the later
of the two resets ends, so an access whose setup phase starts 12 or more cycles after
that is taken. An access in the first cycle after ``presetn`` rises waits with
``apb_pready`` low until the APB side leaves reset and then completes with PSLVERR.
Polling ``ID`` until it reads without PSLVERR is the way to find that the bridge is
ready.

A reset of either domain during an access can let the access take effect or not (for an
APB reset, as section 6.2 states), but a write either lands whole in its own register or
not at all, and a read returns either PSLVERR or the value of the register it addressed.

7. Registers
============

Registers are 32 bits wide at word addresses. An access to an address that is not listed
completes with PSLVERR, reads 0 and has no effect. A write to a read-only register is
ignored without PSLVERR. Counters are 32 bits, wrap, and are
cleared by any write. A clearing write takes precedence over an event in the same cycle,
which is then not counted. In ``IRQ_STATUS`` an event in the cycle of a clearing write
stays set. Reserved bits read 0.

=========  ======================  ======  ============  ==================================================================
Address    Name                    Access  Reset         Fields
=========  ======================  ======  ============  ==================================================================
0x000      ID                      RO      0x544F_0100   Block identifier and version
0x004      CONFIG                  RO      0x0000_2020   [6:0] PENDING_ENTRIES, [13:8] payload slots
0x008      SOURCE_ID               RW      0x0000_0000   [7:0] own device ID
0x00C      TIMEOUT                 RW      0x0000_03FF   [19:0] PRESCALE
0x010      WATERMARK               RW      0x0000_0123   [3:0] queue 0, [7:4] queue 1, [11:8] queue 2, [15:12] queue 3
0x014      STATUS                  RO      see fields    [3:0] credits, [4] QUARANTINE, [14:8] tags allocated, [21:16] payload slots free
0x018      IRQ_STATUS              W1C     0x0000_0000   [0] TIMEOUT, [1] UNEXPECTED, [2] ERROR
0x01C      IRQ_ENABLE              RW      0x0000_0000   as IRQ_STATUS
0x020      TIMEOUT_COUNT           RO/WC   0
0x024      UNEXPECTED_COUNT        RO/WC   0
0x028      ERROR_COUNT             RO/WC   0
0x02C      REQUEST_COUNT           RO/WC   0             Request packets sent
0x030      RESPONSE_COUNT          RO/WC   0             Responses matched
0x034      LAST_TIMEOUT            RO      0             [7:0] transaction ID, [11:8] AXI ID, [12] write, [16] valid
0x038      LAST_TIMEOUT_ADDRESS    RO      0             AXI address of the first byte that the burst touches in the piece
0x03C      LATENCY_LAST            RO      0             [13:0] cycles from allocation to response
0x040      LATENCY_MAX             RO/WC   0             [13:0] largest latency since cleared
0x080+4w   WINDOW0 to WINDOW15     RW      0             [0] ENABLE, [15:8] DEST_ID, [21:16] ADDR_HIGH
=========  ======================  ======  ============  ==================================================================

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit in ``IRQ_ENABLE`` is set.
It follows both registers one ``clk`` cycle later.
``WATERMARK`` gives, for each queue, the number of link buffers that must remain after a
packet of that queue is started: a packet of queue *q* starts only while the credit count
exceeds watermark *q*. The credit count saturates at 15. The latency registers wrap at
16,384 cycles. ``STATUS`` reads the credit count 0, QUARANTINE 1, no tag allocated and 32
free slots after a core reset.
