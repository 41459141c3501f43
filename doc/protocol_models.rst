.. ---------------------------------------------------------------------------
.. protocol_models.rst  Murphi models of the ordering and completion rules
.. ---------------------------------------------------------------------------

==================================
Stawell-TOE protocol models
==================================

1. Models
=========

The ordering and completion rules of the *Stawell-TOE interface datasheet* (sections 3
and 4) and the pipelines of the *Stawell-TOE specification* (sections 3 to 6) are
model-checked with Rumur before the RTL of ``toe_order`` and ``toe_response`` is relied
on. Two models are kept in ``model/murphi``.

The message model (``toe_messages.m``) works on whole transactions. AXI requests are
accepted, cut into pieces and allocated a tag, and the pieces are sent as packets into a
fabric that keeps order within a priority to one destination and lets a higher priority
pass a lower one. The target performs them against one memory block per destination and
answers with DONE or ERROR. Packets and responses can be lost, responses can be
duplicated and can arrive late, pieces time out, and a core reset can fall at any point.
Matching, the posted-write floor, the quarantines and the AXI order are the rules of the
datasheet.

The pipeline model (``toe_pipeline.m``) is cycle by cycle. One rule is the clock edge and
computes R0, R1, R2 and W, the pending array with its W-stage correction, the free-tag
vector, the ages and timeouts, the X1 and X2 response stages, the per-ID lists with head,
tail and next pointers, the write heads and the releases from the state at the start of
the cycle. The other rules set the inputs of the next cycle (AXI requests, W data, the
PHY's acceptance of a last beat, a response header, a tick, R and B handshakes). Only the
stalls and bypasses of the specification are modeled.

A configuration is a copy of a model with some constant switches rewritten.
``make model`` (fragment ``model/murphi/model.mk``) runs every configuration with
4 checker threads and a limit of 300 s each, and fails when any outcome differs from
its expectation. A time-out, a missing tool or a log without a result counts as a
failure. ``make model-tools`` installs Rumur.

2. Sizes
========

Table 2-1 gives the sizes of each model. They are the smallest at which requests collide
on a tag, a flow, a block and an ID.

======================  ========================  ========================
Item                    Message model             Pipeline model
======================  ========================  ========================
Tags                    3                         3
AXI IDs                 2 (scalarset)             2 (scalarset)
Destinations            2 (scalarset)             1
Queues                  2                         2 (scalarset)
Blocks                  1 per destination         2 signatures
Outstanding requests    2, at most 2 per run      2
Request queue           1 per channel             1 per side
Payload slots           1                         1
Generations             4                         1
Packets in flight       3 requests, 3 responses   1 response per tag
Timeout                 first tick after send     first tick after send
Quarantine              until the next tick       until the next tick
Core reset quarantine   2 ticks                   not modeled
======================  ========================  ========================

Timing is scaled. A piece times out at the first tick after its send instead of the
fourth, its quarantine ends at the next tick, and every packet and response of the
transaction is gone by then. This keeps the property of the real numbers that the
quarantine ends no earlier than the response deadline.

Request shapes are reads, NWRITE_R of one piece, two NWRITE_R pieces in one block and
SWRITE in the message model, and in the pipeline model also reads and NWRITE_R over two
blocks.

3. Checks
=========

Table 3-1 lists the checks. An error statement stops the run with a trace.

============  ===================================================================  ========
Kind          Check                                                                Model
============  ===================================================================  ========
Ownership     A tag is allocated only when free and not in W                       pipeline
Ownership     No tag is in two lists, and a listed tag is allocated                pipeline
Ownership     A payload slot is not freed while a piece still reads it             both
Ownership     A piece is completed once (response, timeout or sent)                both
Data          A response of an earlier use of a tag never completes a later one    messages
Data          A read performed at the target sees the latest write accepted        messages
              before it, and an OKAY read returns that value
Order         No piece is allocated while a pending piece of another request       pipeline
              has its flow key or signature, except pieces of its own burst
Order         At most one request per destination is pending                       messages
Order         R and B of each ID in acceptance order, read pieces in order         pipeline
Rate          No two pieces leave R2 in consecutive cycles                         pipeline
Deadlock      A state with no enabled rule (``stuck``)                             both
Liveness      A state without outstanding requests is reachable from every state   both
============  ===================================================================  ========

The data promise is suspended for a block while a write to it of uncertain fate (ERROR,
timeout or core reset) may still land, and is taken up again once no write to it is
accepted, queued or in the fabric. Reads taken while it is suspended are not checked.

4. Results
==========

Table 4-1 gives the configurations that ``make model`` runs, with the figures of the run
on commit d97b386. The default configurations use the rules as the documents now state
them, with the fixes of sections 5.1 and 5.2. The configurations without one of the fixes
are kept, and must fail, to show that the checks find each fault. State counts of failing
runs change slightly from run to run with the thread schedule.

===========================  ===============================  ========  ========  ===========  ======
Configuration                Switches                         Expected  Outcome   States       Time
===========================  ===============================  ========  ========  ===========  ======
pipeline                     rules, no timeouts               pass      pass      2,497,207    118 s
pipeline_timeout             rules, 1 ID, 2 shapes            pass      pass      12,030,896   88 s
pipeline_no_guard            no completion guard (5.2)        fail      fail      9,829        0 s
pipeline_burst_late          no burst-bit bypass (5.1)        fail      fail      23,887       0 s
pipeline_dr5                 no W-stage correction            fail      fail      1,592        0 s
messages                     rules                            pass      pass      4,697,555    185 s
messages_dr6                 no destination match, no         fail      fail      48,996       0 s
                             reset quarantine
messages_duplicate           2 generations, late duplicates   fail      fail      1,207,061    6 s
===========================  ===============================  ========  ========  ===========  ======

The message model was run again after its posted-write floor became one flag per queue
(commit 0765026, 3 checker threads): it passed with 4,689,444 states in 205 s. The whole
target takes 7 to 10 minutes and passes. The configurations with timeouts run
with one ID and two request shapes (a read and an NWRITE_R over two blocks) without the
liveness property, because the full size ran past 300 s.

The bad variants fail as expected. Without the W-stage correction a two-block read takes
tag 0 for its second piece while its first piece holds tag 0 in W. Without the
destination match and the reset quarantine, a read to one device issued before a core
reset is answered after it, and the answer completes a new read with the same
transaction ID.

5. Findings
===========

5.1 Burst bits are cleared one cycle late
-----------------------------------------

The burst bits of a side are cleared when the first piece of a new burst is written in W,
and the change is seen by the check from the next cycle. The second piece of that burst is
in R1 in exactly that cycle, so it still sees the old burst's entries with their burst bit
set and is exempted from them. It can then pass a pending piece of the previous burst of
the same side that has the same signature in another queue. In the trace, a read of one
block at queue 1 is pending, and a read of two blocks at queue 0 follows whose second
block is the pending read's block. The second NREAD is allocated while the first read
still waits for its response.

The proposed fix is a bypass in R1: while the piece in W is the first piece of a burst of
the piece's own side, the burst bits of the array are taken as clear. The directed test
is:

1. Issue a non-bufferable 64-byte write to block X through window W at queue 0 and hold
   its RESPONSE in the PHY model.
2. Issue a non-bufferable 128-byte write, with any ID, that covers block X - 64 and block
   X through the same window at queue 1.
3. The NWRITE_R for block X of the second write must not appear on ``phy_tx`` until the
   first write's RESPONSE has been taken. The read-side version (a read of X at queue 1,
   then a 128-byte read of X - 64 and X at queue 0) must give the same hold.

5.2 One piece can be completed twice
------------------------------------

A response is matched in X1 against the entry flops and completes the piece in X2, one
cycle later. Two cases complete a piece twice:

* The tick at which the piece times out falls in the cycle of X1 or X2. The entry is still
  waiting for both, so the timeout event and the X2 completion both reach
  ``toe_response``.
* A second response header to the same piece is in X1 in the cycle after the first, when
  the entry is still waiting, so both match.

For a write piece other than the first the head's count falls twice, so the B is given
before the burst is complete or the count wraps. The proposed fix has two parts. X2
completes the piece only if the entry is still waiting with the same generation, and the
tick does not time out an entry that is completed in the same cycle. With both, the
pipeline configurations pass. The directed tests are:

1. Set ``TIMEOUT.PRESCALE`` to 15. Issue a non-bufferable 128-byte write over two blocks
   and return the RESPONSE of its second piece at each delay from 60 to 68 cycles after
   its send, one run per delay, so that its header is in X1 or X2 at the fourth tick. Each
   run must give exactly one B, and ``RESPONSE_COUNT`` plus ``TIMEOUT_COUNT`` must equal
   the number of pieces.
2. Return the DONE RESPONSE of an NWRITE_R twice in consecutive cycles. The second must be
   counted in ``UNEXPECTED_COUNT``, and the B must come once.

5.3 A duplicate response can complete a later use of its tag
------------------------------------------------------------

Only a timed-out tag is quarantined. A tag whose response was matched can be allocated
again at once, and the lowest free tag is reused first, so a tag passes through its four
generations within a few round trips, far inside the response deadline. A duplicate of an
earlier response that arrives after the fourth reuse carries a matching transaction ID and
completes the new piece with the old data. The datasheet promises that a second response
is dropped. The model shows it with two generations (``messages_duplicate``); the case of
four generations needs six requests per run and was not run. The main message run assumes
that a duplicate arrives before its tag is allocated again.

The datasheet now narrows the promise: a duplicate is dropped while the tag has been
allocated at most three more times since (interface datasheet section 4.5). The directed
test, in the testbench run ``model_cases``, is:

1. With no other traffic, issue a read of one doubleword to device D and deliver a copy of
   its RESPONSE 420 cycles after the first.
2. Issue three more such reads one after the other, each after the previous R, so that
   each takes the same tag, and delay the response of the last one by 400 cycles.
3. The copy arrives while the fourth read waits. It must be counted in
   ``UNEXPECTED_COUNT``, and the fourth read must return the data of its own response.

5.4 Findings from the writing of the models
-------------------------------------------

These were found by reading while the models were written and were not shown by a
counterexample.

* A tag leaves quarantine at the eighth tick after its send, which is at least 7 tick
  periods. The datasheet's deadline of two timeout periods can be read as 8 tick periods.
  The deadline should be given as 7 ticks, 7 x (``TIMEOUT.PRESCALE`` + 1) cycles.
* The core-reset quarantine is fixed at 8,192 cycles. It covers transactions issued
  before the reset only if ``TIMEOUT.PRESCALE`` was at most its reset value. With a raised
  prescale a response allowed by the deadline can arrive after the quarantine and, with
  the generations restarted, complete a new transaction to the same device. The datasheet
  should state that the system answers no request later than 8,192 cycles after the end
  of a core reset.
* ``release_valid`` carries one tag per cycle, but the last R beat, a B, and the
  completions of write pieces other than the first (from X2 and from a timeout event) can
  all release a tag in one cycle. The model keeps a release bit per tag and releases the
  lowest one each cycle. The specification should state this queue.

6. Decisions
============

The documents left these points open. The models take the choice given here.

* R0 sees the table grant of R2 in the same cycle and launches nothing while R2 waits, so
  R1 and R2 never hold pieces at the same time and R1 never repeats its check. The
  invariant ``one piece between R1 and R2`` holds in every pipeline run.
* A held piece can be launched again in the cycle it returns, when the other side has
  nothing.
* The table port is busy while a header is in X1 or a timeout event is processed.
* A sent event comes no earlier than the cycle after W. Any ring head may be sent first,
  which covers strict priority under every credit state. Pieces of one ring leave in order.
* The registered timeout event is loaded at the end of the tick's cycle.
* A packet passes only packets of lower priority to the same destination. Posted writes
  are never lost and arrive within the deadline, since the block could not notice
  otherwise.
* An ERROR response to an NWRITE_R means the write was not performed.
* In the pipeline model a response comes once, optionally followed by a duplicate in the
  next cycle. Responses of a use are dropped when its tag is released.

7. Left out
===========

The message model leaves out local (DECERR and SLVERR) pieces, reads over two blocks, byte
strobes and the piece generator, the block record queue, the lists and their pointers,
credits and watermarks, and ``TIMEOUT.PRESCALE`` changes. It bounds a run to two requests.
With one block per destination, every earlier piece to a destination holds every later
one, so every SWRITE has been sent before a fence is allocated. The model therefore
cannot show a fence that leaves ahead of an SWRITE of a higher queue, and it passed with
the floor cleared whole by an answered fence as well as with the floor kept per queue.
Nor can a write block be split across queues, since allocation is one step.

The pipeline model leaves out the posted-write floor, destinations, generations and stale
responses, data values, ERROR status, local pieces, AXI queues deeper than one, the block
record queue, the R beat timing (a read piece is handed over in one step) and the R0
window lookup. Its timeout configurations use one ID and two request shapes and skip the
liveness property. Its ages run from 0 only, so a timeout comes at the first tick.

Neither model covers the APB bridge, the scheduler's packet building, the read-buffer
addresses or ``PENDING_ENTRIES`` at its real size.
