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
