=============================
Mutants and their survivors
=============================

1. Runs
=======

``signoff run signoff/toe.toml --only mutants`` was run three times while the bench grew,
and a fourth time on the working tree with the pipelined register read (interface
datasheet 2.4) and the bench that checks it, all with the default draw. Each passed the
bars (26 of 30 over all modules, 14 of 20 in control logic). The fourth run caught 27 of 30
over all modules and 19 of 20 in control logic, with one mutant of each draw proved
equivalent and one set aside. The survivors are given in the following table.

===================================================  ===========  ===========  ===========  ===========
Survivor                                             6e96e1a+     bench of     bench of     pipelined
                                                     (first)      8987d9b      HEAD         read
===================================================  ===========  ===========  ===========  ===========
``u_order.w_generation`` never reset                 survived     survived     survived     survived
``u_response.select_valid`` never reset              survived     caught       caught       caught
``u_order.g_entry[0]`` clock gate, CLK inverted      survived     survived     survived     survived
``u_apb_reset_sync.test_mode`` stuck at 0            survived     caught       caught       (not drawn)
``u_response.stream_valid`` never reset              survived     caught       caught       caught
``u_order.check_first`` never reset                  survived     survived     survived     survived
``u_order.timeout_valid`` never reset                survived     survived     caught       caught
``u_order.g_hit[22].same_block`` stuck at 0          (not drawn)  survived     caught       caught
``u_axi_reset_sync.first_stage`` never reset         (not drawn)  survived     survived     survived
===================================================  ===========  ===========  ===========  ===========

2. Better tests
===============

The reset bypass was never exercised, since every run held ``test_mode`` at 0. Every run
now starts with a reset applied while both clocks are stopped and ``test_mode`` is set,
and fails unless ``phy_tx_init`` falls at the first ``clk`` edge; with the bypass forced
off, every run fails. The same cold reset leaves the flops that a lost reset would leave
unknown with their random start values, which caught the two lost resets of
``toe_response``. No run had held a piece against an entry above the first few; the run
``model_cases`` now holds a read against each of tags 0 to 30 in turn, and fails at tag 22
with the compare of that entry forced off. After the cold reset the counters and
``IRQ_STATUS`` must read 0.

3. Survivors left
=================

These were read and not killed.

* ``w_generation`` and ``check_first`` are read only while the valid bit of their stage is
  set, and those valid bits are reset, so a lost reset on them changes no output.
* The first stage of a local reset synchronizer has the constant 1 as its input. Without
  its reset, its unit leaves reset one cycle before the others, while the quarantine still
  holds every AXI ready low, so no output changes.
* ``timeout_valid`` is assigned in every cycle. Its lost reset can show only through its
  random start value at the first edge after the cold reset. It survived the counter
  check above in one mutant run and was caught in the next, so the catch depends on the
  random start value that the run draws; this was not analysed further.
* The inverted clock pin of a clock gate clocks one entry on the falling edge. In a
  zero-delay simulation every input of that entry is already stable then, so the entry
  takes the same values half a cycle early and no output changes. Only timing can show it.

4. Pipelined register read
==========================

The fourth run drew five mutants in the APB bridge and ``toe_regs``, and the bench caught
all of them: a constant bit of the ``CONFIG`` value in the control group, the decode of
two counter clears, ``apb_prdata[0]`` inverted and ``apb_pready`` stuck at 0. No mutant
of ``read_stage`` or of the group select was drawn, so the read path was also drawn again
with ``--seed 2`` on the same tree. Table 4-1 gives both draws.

===========================  ==============  ==============  ==============================
Draw                         All modules     Control logic   Result
===========================  ==============  ==============  ==============================
default                      27 of 30        19 of 20        pass
``--seed 2``                 25 of 30        17 of 20        fails the bar of all modules
===========================  ==============  ==============  ==============================

In the first run of the second draw the mutant that holds
``u_handshake_reset_sync.second_stage`` at 1 survived. The core side of the handshake
then never sees an APB reset alone, and after an odd number of accesses it repeats the
last one, which no run noticed. The reads from the first cycle after each reset now
clear ``UNEXPECTED_COUNT`` as the last access before the reset and let it count once
more. In the second run of the draw the run ``apb`` failed on this mutant, with a read of
``UNEXPECTED_COUNT`` six ``pclk`` cycles after an APB reset that returned 0 instead of 1.

Of the eight survivors of the second draw, only ``apb_psel`` stuck at 1 in the
``stranded`` term of ``toe_apb`` is in the APB bridge. It shows only when ``apb_penable``
is high without ``apb_psel``, which no APB master drives. The other seven are in
``toe_request``, ``toe_request_write``, ``toe_order``, ``toe_axi_if`` and
``toe_response``, outside the read path, and were not analysed. That draw is below the
bar of 85% over all modules, although the default draw passes.

5. Second draw
==============

The survivors of the second draw were read against the interface datasheet. Six of the
eight change what the ports show under stimulus that the datasheet allows but the bench
had not applied, or under a check it did not make. The bench now applies and checks it,
and the RTL is unchanged. Table 5-1 lists the eight by their number in
``mutants/mutants.csv``.

=====  ==========================================  ==========================================  ======================
No.    Change                                      At the ports                                Now
=====  ==========================================  ==========================================  ======================
2      Bit 0 of ``offset_selected`` inverted       Byte offset of a sub-doubleword NWRITE_R    caught by ``errors``
       unless doubleword 6 or 7 starts the piece   piece off by one, seen only in
                                                   ``LAST_TIMEOUT_ADDRESS``
17     ``fence_answered[13]`` stuck at 0           Floor of window 13 never cleared, later     caught by ``priority``
                                                   pieces stay in its queue
21     ``recover[0]`` without the tick             Tag 0 leaves quarantine one tick period     caught by ``errors``
                                                   early
29     ``!release_select[9]`` stuck at 1 in        None                                        survives
       ``allocated``
30     ``w_main_free`` without ``w_main_valid``    One W beat taken ahead of its AW instead    caught by ``writes``
                                                   of two
94     ``rx_carry`` loaded in every cycle          Two bytes of read data taken from an idle   caught by
                                                   ``phy_rx_data``                             ``random,seed=3``
97     ``apb_psel`` stuck at 1 in ``stranded``     Only with ``apb_penable`` high and          survives
                                                   ``apb_psel`` low
105    ``fence_tag[0] == complete_tag`` stuck      Any matched response clears the floor of    caught by ``priority``
       at 1                                        window 0
=====  ==========================================  ==========================================  ======================

5.1 New checks
--------------

A sub-doubleword NWRITE_R carries only address bits [31:3], with the byte offset in its
size and wdptr fields, so a wrong offset in the piece shows only in the timeout record.
The run ``errors`` now drops the response to a one-byte write at offset 4 of doubleword
2 and expects ``LAST_TIMEOUT_ADDRESS`` to name that byte.

No run had checked that a timed-out tag stays out of allocation for one more timeout
period, which ends at the fourth tick after the timeout. In ``errors`` a dropped read
times out while writes whose B is not taken hold the other 31 tags. A read issued after
the SLVERR beat must wait for the quarantined tag and be sent 3.5 to 4.5 tick periods
after that beat. The design sends it after 515 cycles at 128 cycles per tick, and under
mutant 21 after 387.

The floor check of ``priority`` covered windows 7 to 12 and never let a response of
another window arrive while a fenced read waited. It now runs on all 16 windows. After
an SWRITE in queue 0, a read in queue 2 is lowered to queue 0 and delayed at its target,
and a read through the next window completes. A read of the SWRITE's block must then
wait for the fenced read, and a read after it must go in queue 2 again.

The W channel of the AXI slave holds two beats in its skid register, and the core takes
none before their AW. The AXI model can now hold back AW, and ``writes`` expects exactly
two W beats to be taken while it does.

The PHY model drove ``phy_rx_data`` only with beats and left it unchanged between them.
It now drives random data, SOP, EOP and half on every cycle in which
``phy_rx_valid`` is low, from a random stream of its own so that the other draws stay
the same. The random runs, which leave gaps inside responses, then see wrong read data
under mutant 94.

5.2 Survivors left
------------------

Mutant 29 differs only when tag 9 is released in the cycle in which it is written in W.
A release of a tag is only requested while the tag is allocated, once per allocation,
and ``allocated`` stays set until that release is taken. A tag in W was found free by
its check at least one cycle earlier, and no other piece can be allocated between the
check and W, so the tag is not allocated in W and its release cannot be taken then. The
proof did not finish within its time limit because this needs an invariant over the
release path.

Mutant 97 differs only while ``apb_penable`` is high with ``apb_psel`` low, which no APB
master drives.

5.3 Runs and counts
-------------------

The second draw was first run on 795128f, with the results of section 4. Both draws were
then run with ``--only bench,coverage,mutants`` on 795128f with the new bench in the
working tree, which was then committed unchanged as b63f1f8. Both passed the bench and
coverage, and table 5-2 gives their mutant counts. Hangs count as caught (four in the
all-modules part of the second draw and three in the default draw, all in ``model_cases``).

==============  ================  ================  ================  ================
Draw            All modules,      All modules,      Control logic,    Control logic,
                before            after             before            after
==============  ================  ================  ================  ================
default         27 of 30          27 of 30          19 of 20          19 of 20
``--seed 2``    25 of 30          29 of 30          17 of 20          19 of 20
==============  ================  ================  ================  ================

The default draw lost and gained nothing. Its survivors are the four of section 3 that
the bench of the pipelined read left.

The twelve runs took 13.3 s together in ``--only bench`` on 795128f and 15.0 s on the
working tree, and 13.9 s and 15.5 s in the two runs of table 5-2, where they shared the
machine with the coverage build. The figure of 515 cycles is from the run ``errors`` of
each of these runs on the working tree. ``make pytest`` was not run, because nothing that
the Python model reads was changed.

6. Clock gating
===============

Both draws were run again on 56d7596, where every register group that loads under an
enable is behind a clock gate (specification 8.1), and on the release RTL of 260e68d in
the same working tree. Table 6-1 gives the counts.

==============  ================  ================  ================  ================
Draw            All modules,      All modules,      Control logic,    Control logic,
                260e68d           56d7596           260e68d           56d7596
==============  ================  ================  ================  ================
default         27 of 30          27 of 30          19 of 20          19 of 20
``--seed 2``    29 of 30          27 of 30          19 of 20          19 of 20
==============  ================  ================  ================  ================

The gates and the split register blocks change the text that the default draw reads, so
most of its mutants are new. Its survivors on 56d7596 are listed in table 6-2 with the
two new survivors of the second draw.

=======  ====  ========================================  ========================================
Draw     No.   Change                                    Reason it survives
=======  ====  ========================================  ========================================
default  0     ``second_piece[31]`` of the write piece   Address bit 1 of a write piece, seen only
               buffer inverted                           in ``LAST_TIMEOUT_ADDRESS``
default  7     Bit 2 of ``WORD_TIMEOUT_COUNT`` inverted  A write to ``RESPONSE_COUNT`` clears
               in ``timeout_clear``                      ``TIMEOUT_COUNT`` instead, unnoticed
default  11    ``u_axi_reset_sync.first_stage`` never    As in section 3
               reset
default  109   ``quarantine_count[9]`` inverted          The quarantine ends at another count,
                                                         which no run measures
seed 2   21    ``tick`` stuck at 1 in ``recover``        Masked by the gate of the entry state
seed 2   25    Hold value of ``fence_valid[8]`` stuck    Masked by the gate of the floors
               at 0
=======  ====  ========================================  ========================================

Mutants 0, 7 and 109 act in the same way on the RTL without the gates, so they are new
draws rather than new weaknesses. This was read from the code and not run.

Mutants 21 and 25 were caught on 260e68d, by the runs ``errors`` and ``priority``. Both
change the value that a register holds while none of its loads fires. Without the gate
that value is taken in the next cycle. Behind the gate it is taken only when another event
opens the gate, such as an allocation or a completion, and the runs give no such event
in time. The gate enables are supersets of the loads, and the design was not changed to
expose the two mutants.

7. Release 1.1 RTL
==================

Release 1.1 keeps the gating of release 1.0 and adds the response-header register
(section 3 of the release 1.1 run record). Both draws were run again on that RTL
(9bb8ef8), with the results in the following table.

=======  =============  ================  ==========================================
Draw     All modules    Control logic     Survivors
=======  =============  ================  ==========================================
default  27 of 30       19 of 20          ``w_generation`` never reset,
                                          ``u_axi_reset_sync.first_stage`` never
                                          reset, clock of one entry gate inverted,
                                          ``check_first`` never reset
seed 2   29 of 30       19 of 20          ``!release_select[t]`` stuck at 1,
                                          ``apb_psel`` stuck at 1 in ``stranded``
=======  =============  ================  ==========================================

Coverage on the same RTL is 99.9% of lines and 99.4% of branches. The survivors are
those of sections 3 and 5. The bench is locked, so no check was added.

8. Release 1.4 RTL
==================

The second draw was run on the RTL and bench of release 1.4 (``signoff run
signoff/toe.toml --only mutants --seed 2`` at 3165456). It passed both bars with the
two survivors of section 7, as the following table gives.

=======  =============  ================  ==========================================
Draw     All modules    Control logic     Survivors
=======  =============  ================  ==========================================
seed 2   29 of 30       19 of 20          ``!release_select[t]`` stuck at 1 in
                                          ``allocated``, ``apb_psel`` stuck at 1 in
                                          ``stranded``
=======  =============  ================  ==========================================

Both survivors change nothing at the ports under legal stimulus (table 5-1), so no
test was added for them.
