==========================================================
Release 1.3: four RTL faults mended, new layout
==========================================================

Release 1.3 mends four faults of the release 1.2 RTL that were found against the
interface datasheet, the integration datasheet and the requirements. Each needed an
RTL change, so the block was laid out again from synthesis with the flow, constraints
and floorplan of release 1.2. The faults, fixes and tests are listed in the design
review record, table 4-1.

1. Faults and fixes
===================

**Posted-write floor.** The floor of a window was one lowest queue, and an answered
fence cleared it outright. A fence proves only the SWRITEs ahead of it in its own queue,
so an SWRITE of a higher queue that was held by its watermark when the fence left was
forgotten, and a later read of its block went out in queue 3 and could pass it in the
fabric. ``toe_request`` now records for each window the queues that hold an SWRITE not
yet shown to have arrived, and an answered fence clears its own queue alone (interface
datasheet 4.4).

**Pieces of one block.** Each piece of a write took the floor at its own launch, so the
two pieces of one block could be allocated in queues 1 and 3 when a fence was answered
between them. The later piece was sent first, its sent event freed the block's payload
slot, and the earlier piece then went out with a byte of the block that took the slot.
The pieces of one block now stay in the queue of the block's first piece, including the
piece allocated in the cycle of the launch (interface datasheet 3.2). The first trial
of the fix read the block state one cycle late and failed the existing bench with
pieces sent above their QoS queue, which the bench caught in eight of twelve runs.

**APB capture at an APB reset.** The registers that decide the capture of an APB
access in ``clk`` were cleared at once by the APB reset, while ``reg_access`` and the
request copy, which load on the capture, keep their values through it. An APB reset
inside the setup window of the capture edge could then execute a mixed or repeated
access. The handshake's reset synchronizer in ``clk`` now samples ``presetn`` for its
assertion too, so the capture changes only at ``clk`` edges (interface datasheet 6.2).
``request_toggle`` is cleared in ``pclk`` only after ``presetn`` has fallen, so its
change reaches the core side no earlier than the edge at which that side enters reset.

**PHY outputs at a core reset.** ``phy_rx_ready`` was the response unit's reset net, and
the flops behind the other ``phy_*`` outputs were cleared at once through synchronizers
that assert asynchronously. The outputs changed at the fall of ``rst_n``, inside the
neighbor's sampling window. The core reset synchronizer now samples ``rst_n`` for its
assertion too, so every ``clk``-domain register enters reset just after the second
``clk`` edge after the fall (the third within the synchronizer's setup and hold window),
and every ``clk``-domain output changes only at an edge (interface datasheet 6.1,
integration datasheet 6.1). The release is unchanged.

Both synchronizers now take their raw reset at the first stage alone, and the
sign-off configuration's crossing entries name only that stage. With the second
stages still listed, the command's crossings check failed on the new RTL's base layout
(``u_core_reset_sync.second_stage: matches no crossing``), and passed with 7 of 7 items
once they were removed.

2. Tests
========

Each fault has a test that failed on the release 1.2 RTL and passes on the mended one.

================ =================================== =========================================
Fault            Test                                Failure on the release 1.2 RTL
================ =================================== =========================================
Floor            bench run ``priority`` (queue 1     NREAD to device 0x15 at 0x0a0001000 sent
                 and queue 2 sequences) and the      in queue 3, above an SWRITE to its block
                 scoreboard's floor check            sent in queue 1 that no response has
                                                     shown to have arrived
Block pieces     bench run ``writes`` (24 trials)    12 of 24 trials split the block, payload
                 and the scoreboard's block-queue    byte at 0x1f008b007 is 9d, written 0e
                 check
APB capture      ``make apb-reset`` (30 points of    capture changed 0.000 ns after presetn
                 the capture cycle)                  fell, in all 30 trials
PHY outputs      bench run ``core_reset`` (``rst_n`` phy_rx_ready changed 0.000 ns after rst_n
                 falling 0.1 to 5.0 ns before an     fell, at all four points
                 edge)
================ =================================== =========================================

The scoreboard's reset check, which expected the ready and valid outputs low from the
second edge after ``rst_n`` fell, now starts at the fourth, the first that samples the
state after the third. The PHY model returns no credit while ``phy_tx_init`` is high,
as interface datasheet 6.1 now requires, and takes the lower of the old and new
watermark while a lowering WATERMARK write crosses into ``clk``, since the block may
apply it on either side of the write's completion.

The mutant check on the new RTL and bench (``signoff run --only
lock,design,bench,coverage,mutants``, before the queue-2 sequence was added) passed
both bars, with a survivor on the new floor logic: the queue-2 bit of a window's floor
cleared by any answered fence. The queue-2 sequence of the ``priority`` run fails that
mutant, applied by hand to a copy of the RTL::

    BENCH FAIL at 72260.1 ns cycle 9892: NREAD to device 0x15 at 0x0a0005000 sent in
    queue 3, above an SWRITE to its block sent in queue 2 at cycle 9872 that no response
    has shown to have arrived

The reference model (``model/toe_model``) had both ordering causes as well. It now keeps
the floor per queue and the pieces of a block in one queue, and four new model tests
fail on its earlier version (183 pass). The Murphi message model keeps its floor per
queue too. At its size it cannot show the floor fault (protocol models document,
section 7), and ``make model`` gives every configuration its expected outcome.
