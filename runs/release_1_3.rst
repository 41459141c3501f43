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

3. Release run at 58756c6
=========================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was started at 17:40 UTC in a clean
clone of 58756c6 beside the project checkout, with an empty build folder (run
``release 58756c6``), and ended at about 20:14 UTC (154 minutes). The sign-off command
ended with **SIGNOFF PASS toe: 29 passed** (not applicable: frozen, rebuilt, levels,
faults, record), and the density run with SIGNOFF PARTIAL toe-fill, open on TM2.c alone
under its ``tool:`` row, which was tried again and still fails (TopMetal2 0.00% against
25%). Two own checks failed, so ``make`` exited 1::

    signoff-run          pass
    signoff-fill         pass
    handoff-views        pass
    final-cells          pass
    final-hold-buffers   pass
    final-outline        pass
    final-clock          pass
    final-scan           pass
    final-fourstate      pass
    final-lef            pass
    final-abstract       FAIL (exit 2)
    final-fill-timing    FAIL (exit 2)
    verdict              SIGNOFF PASS toe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two earlier starts of the same run were stopped. The first, at d138f87, named the
second synchronizer stages in the crossing entries, and the second, at 887387e, had a
testbench whose PHY model judged the outputs before the core's first reset, which
failed the netlist simulation of the ``apb`` run from all ones. Both were found on the
base layout of a work run before the release run reached the sign-off command, and
both are mended in 58756c6.

The ECO rounds reported the following.

======================================= ================== ==================
Item                                    round eco1         round eco
======================================= ================== ==================
worst setup / hold before repair        -0.341 / -0.070 ns +0.158 / +0.028 ns
worst setup / hold after repair         -0.046 / +0.080 ns +0.185 / +0.080 ns
clock / macro input / port buffers      0 / 40 / 7         0 / 4 / 0
cells added, nets changed               604, 2,147         46, 219
antenna repair passes (nets)            3 (19, 2, 2)       2 (3, 1)
filler cells made decap cells           none               51,546
database fill                           none               17,115, TopMetal1
======================================= ================== ==================

The excluded-cell count is 0 at every stage and in both rounds (``final-cells``). The
release figures are given in the following table, beside those of release 1.2.

=================================== ================== ==================
Figure                              release 8844b54    release 58756c6
=================================== ================== ==================
setup, func, slow                   +0.194 ns          +0.208 ns
setup, shift, slow                  +4.625 ns          +4.517 ns
hold, fast                          +0.053 ns          +0.043 ns
clk latency / skew (command, slow)  2.031 / 0.329 ns   1.924 / 0.517 ns
clk insertion / skew (own, slow)    2.643 / 0.327 ns   2.483 / 0.515 ns
power, sustained workload           51.91 mW           52.39 mW
clock power                         13.97 mW           14.17 mW
IR drop (command, worst rail)       0.102%             0.168%
cells as placed                     53,629             53,278
cell area                           882,626 um2        884,319 um2
die area                            2,908,056 um2      2,914,056 um2
tree buffers, of them sg13g2_buf_16 1,454, 0           1,461, 0
hold buffers (own check)            1.84%              1.86%
scan bits shifted                   3,018              3,023
mutants, all / control              90% / 95%          86.7% / 95%
=================================== ================== ==================

``make clock-stats`` at the slow corner counts 1,461 tree buffers (125 sg13g2_buf_2,
906 sg13g2_buf_4, 430 sg13g2_buf_8), no dummy load, 25,476 um2 of tree area and 2,431
of 7,364 flops behind a gate (33.0%). The register skew grew from 0.327 to 0.515 ns at
the slow corner, between a register of the order unit (1.696 ns) and a payload read
register (2.211 ns), within the limit of 0.6 ns. Its cause was not traced. The mutant
figure of the release (26 of 30) counts the floor mutant of window 8, which the
sequences of every window added after the release (d2ccda7) catch: ``signoff run
--only mutants`` at d2ccda7 passes with 27 of 30.

4. Own checks that failed
=========================

**Filler timing.** With every filler rectangle as grounded metal, one endpoint misses
setup at the slow corner::

    setup func slow_1p08V_125C                 0.2080    -0.0953   -0.3033
    -0.095284 ns, u_request.check_signature[8]/Q to u_order.check_hold/D

Its path lost 303 ps, where the worst loss in release 1.2 was 80 ps. The filler keeps
1.0 um from the nets of the three worst setup paths to each endpoint within 0.5 ns of
the limit. ``u_order.check_hold`` compares the 20 signature bits of a new request with
every pending entry, so its three worst paths came from other bits, and the net of
``check_signature[8]`` was not in the list of 1,031 critical nets (only
``check_signature[19]`` was). It got filler at the kit's 0.42 um. The path runs through three sg13g2_buf_1 hold
buffers on ``check_signature[8]``, which also feeds a data input of the table SRAM, and
two of them drive 85 and 68 fF of wire with the filler grounded, so the coupling of the
filler weighs heavily on them.

A trial on a copy of the release build (``critical_nets.tcl`` with up to 100 unique
paths to each endpoint, then ``make density-fill fill-timing``) listed 1,551 critical
nets, ``check_signature[8]`` among them. The filler then missed its Metal2 window target
(25.27% against 25.5%) with the layers over and under kept clear, fell back to filling
without that clearance, and read -0.081 ns on the same path. The change was not taken.
A fix needs the hold buffers sized or the filler kept off the whole path with its
clearance, and a new layout run. The other figures of
the check passed: hold +0.048 ns, and ``clk`` insertion and skew with the filler bound
2.554 / 0.545 ns at slow, 1.615 / 0.340 ns at typical and 1.101 / 0.225 ns at fast.

**Liberty abstract.** At the slow corner the abstract's setup slack of the PHY inputs
reads 21 ps less than flat timing, against a tolerance of 20 ps::

    slow   phy_in    setup    +0.499    +0.499    +0.478   -0.021
    ABSTRACT miss: slow phy_in setup: abstract against flat differs by -0.021 ns

The abstract is pessimistic there, so a chip timed with it is not misled, but the
check fails as it must. Every other group and corner is within 14 ps.

Release 1.3 is therefore not signed off. The command's verdict is SIGNOFF PASS, but the
two own checks failed, and both stand in ``signoff/pending`` with their figures.

5. Worst endpoints
==================

``make worst-endpoints`` on the release database gives the command's worst slacks
(+0.208 ns setup at slow, +0.043 ns hold at fast). The five worst of each are::

     1 +0.208  u_request.u_write.current[14]/Q -> u_request.u_write.leftover_selected[5]/D  41 stages
     2 +0.218  u_request.header_data[37]/Q -> u_order.check_hold/D                          21 stages
     3 +0.226  u_response.x0_data[18]/Q -> u_response.tag_status[31]/D                      32 stages
     4 +0.236  u_request.u_write.current[14]/Q -> u_request.u_write.leftover_selected[7]/D  40 stages
     5 +0.242  u_response.x0_data[18]/Q -> u_response.tag_status[4]/D                       29 stages

     1 +0.043  phy_rx_data[19] -> u_response.x0_data[19]/D                                  1 stage
     2 +0.046  phy_rx_data[29] -> u_response.x0_data[29]/D                                  2 stages
     3 +0.047  phy_rx_data[28] -> u_response.x0_data[28]/D                                  2 stages
     4 +0.049  u_request.list_id[3]/Q -> u_response.u_table.u_macro/A_DIN[63]              12 stages
     5 +0.050  phy_rx_data[27] -> u_response.x0_data[27]/D                                  2 stages

The setup list is led by the write splitter's strobe remainder, the hit check of a new
request (the endpoint of section 4) and the tag status update of a response. The new
floor and block-queue logic is not among the ten worst. Hold is led by the PHY receive
inputs, one cell from the pin, as in release 1.2.

6. Not checked
==============

* The second mutant draw (``--seed 2``) and the light-load power were not run on the
  release 1.3 RTL.
* The growth of the register skew (0.327 to 0.515 ns at slow) was not traced.
* The filler's coupling is bounded by grounded metal, not extracted as floating metal.
* The four-state and scan checks ran on the new reset synchronizers, whose flops have no
  reset. Power-up without a running ``clk`` is not simulated, since the core now needs
  clock edges to enter reset (interface datasheet 6.1).
