=============================
Mutants and their survivors
=============================

1. Runs
=======

``signoff run signoff/toe.toml --only mutants`` was run three times while the bench grew,
with the default draw. Each passed the bars (26 of 30 over all modules, 14 of 20 in
control logic). The survivors are given in the following table.

===================================================  =========  =========  =========
Survivor                                              6e96e1a+   bench of   bench of
                                                      (first)    8987d9b    HEAD
===================================================  =========  =========  =========
``u_order.w_generation`` never reset                  survived   survived   survived
``u_response.select_valid`` never reset               survived   caught     caught
``u_order.g_entry[0]`` clock gate, CLK inverted       survived   survived   survived
``u_apb_reset_sync.test_mode`` stuck at 0             survived   caught     caught
``u_response.stream_valid`` never reset               survived   caught     caught
``u_order.check_first`` never reset                   survived   survived   survived
``u_order.timeout_valid`` never reset                 survived   survived   caught
``u_order.g_hit[22].same_block`` stuck at 0           (not drawn) survived  caught
``u_axi_reset_sync.first_stage`` never reset          (not drawn) survived  survived
===================================================  =========  =========  =========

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
