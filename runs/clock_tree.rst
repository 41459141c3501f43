===========================================
Clock tree sized to its loads
===========================================

1. Tree
=======

The clk tree is built by TritonCTS from the placed database of release 1.0 (795128f), with the settings of the Clock tree section of ``flow/config.mk``. They are given in the following table.

========================== =============== =====================================================
Setting                    Value           Reason
========================== =============== =====================================================
CTS_CLUSTER_SIZE           8               Liberty fanout limit (default_max_fanout)
CTS_CLUSTER_DIAMETER       100 um          eight flops at the median density, see below
CTS_SINK_BUF               sg13g2_buf_4    drives a full cluster (about 50 fF) in 0.07 ns (typ)
CTS_TREE_BUF               sg13g2_buf_8    H-tree levels and delay buffers
CTS_ROOT_BUF               sg13g2_buf_8    also used on every gated net and the last H-tree level
CTS_BUF_LIST               buf_2 to buf_8  buf_16 is kept out of the tree
dummy loads                none            ``-dont_use_dummy_load``
CTS_LEAF_SLEW              0.12 ns (slow)  ECO buffers sinks over 0.15 ns, 20% kept for routing
CTS_LEAF_BUF_LIST          buf_2 to buf_16 sizes open to the leaf hook
CTS_MAX_FANOUT             8               Liberty fanout limit, which the ECO also regroups to
========================== =============== =====================================================

The cluster diameter follows from the flop density of the placement, counted in 100 x 100 um tiles over the 209 tiles that hold a clk flop::

    flops per tile      min 1  10% 5  median 38  90% 61  max 83 over 209 tiles

At the median of 38 flops a tile, eight flops fill a square of 46 um side, 92 um corner to corner, so a diameter of 100 um lets clusters fill up to eight in every tile at or above the median. The densest tiles fill a cluster within 31 um. In the sparse tenth of tiles no practical diameter fills a cluster, and those leaves are left partly loaded.

After the tree is built, ``flow/scripts/size_clock_leaves.tcl`` runs at the start of ``post_cts.tcl``, before the SDC is read again for the port budgets. It finds the clock nets by signal type, so it needs no instance names and covers every gated net:

1. A sink hung on a net that also drives tree cells gets a leaf buffer of its own. The builder leaves clusters of one sink there, and they saw the clock one stage early.
2. A clock net with more than CTS_MAX_FANOUT loads has them regrouped, in runs along the longer side of their box, under tree buffers of at most eight loads each. The pclk root drove its 16 leaf buffers, because the short levels of the pclk H-tree got no branch buffer.
3. A leaf that misses 0.12 ns as a buf_8 keeps half of its sinks and moves to their centre, and a copy of it on the same parent net takes the other half. These are last-level H-tree buffers of small gated trees, which are not clustered.
4. Every leaf buffer (one whose loads pass no clock on), and every regrouping buffer, takes the smallest of buf_2, buf_4, buf_8 and buf_16 whose slowest edge at its loads over the loaded corners (slow and fast) is within 0.12 ns. A leaf that misses at every size keeps its cell.

After the setup and hold repair of ``post_cts.tcl``, leaves and regrouping buffers over 0.12 ns are sized again.

2. Release 1.0 tree
===================

Left to choose, the builder inferred buf_16 as the sink buffer and as the characterization buffer, so every one of the 1,632 tree buffers at the tree stage was a buf_16 (the release's final count of 1,614 is after routing). Each leaf was a buf_16 on a load that a buf_4 drives within the limit, with a median edge of 0.026 ns at the typical corner against 0.15 ns. With the default cluster diameter of 50 um, clusters in median-density regions stopped at six flops (median fanout 6), which gave 1,098 leaves. The builder then evened the leaf loads with 747 dummy loads (9,676 um2). Three sinks read over 0.15 ns at the slow corner, the worst 0.237 ns (u_response.u_rbuf1.read_data[15]), and sinks such as these are what the timing ECO buffers.

3. Runs
=======

Every run starts from the release placement (3_place.odb) and runs only the CTS stage (ORFS ``do-cts``, NUM_CORES=4), in a variant of its own. The runs are listed in the following table.

====== ============================================================== ===================================================
Run    Change                                                         Result
====== ============================================================== ===================================================
rel1   release 1.0 4_cts.odb, measured only                           reference
cts1   buf_4 sink buffer, buf_8 tree buffer, diameter 100 um,          buffers 1,632 to 1,448, power 37.0 to 17.9 mW,
       no dummy loads, buf_2 added to the list                        skew 0.356 ns (slow), latest sinks gated
cts2   buf_16 out of the list, leaf hook (sizing only)                229 buf_16 left, skew 0.383 ns (slow)
cts3   cts2 with ``-balance_levels``                                  identical to cts2, not kept
cts4   hook also buffers sinks hung on tree nets                      earliest sink 1.962 to 2.005 ns, skew 0.340 ns
cts5   root buffer buf_8                                              2 buf_16 left, hold buffers 1,404 to 906
cts6   committed settings, for reproduction                           every figure equal to cts5
====== ============================================================== ===================================================

Reading the tree of cts1 and cts2 showed where the remaining buf_16 came from. They sat at the root of each of the 34 gated nets and on the last level of each H-tree (``clkbuf_7_*__f_clk_regs``), both placed with the root buffer, not the tree buffer. Four of the last-level buffers also drove one flop directly, which was the earliest register in cts1 and cts2::

    sg13g2_buf_16    clkbuf_7_102__f_clk_regs   ( 1412, 1134) arr 1.960 slew 0.054 fanout 6
    sg13g2_buf_8     clkbuf_5_25_0_clk_regs     ( 1417,  987) arr 1.793 slew 0.121 fanout 5

4. Figures
==========

The figures before and after are given in the following table, all on the tree-stage database (4_cts.odb). Insertion and skew come from ``make clock-report`` (func constraints, no OCV derate, placement parasitics of ``set_rc.tcl``), one corner a session. Buffers, areas, slews and power come from ``make clock-stats CLOCK_PARASITICS=placement`` at the typical corner, where the default activities are used (inputs 0.1). Setup and hold slack and the hold buffer count are the values that ``post_cts.tcl`` prints after its repair.

================================== =========== =========== =========== ===========
Figure                             rel1        cts1        cts4        cts5
================================== =========== =========== =========== ===========
tree buffers                       1,632       1,448       1,452       1,450
  sg13g2_buf_2                     0           0           129         130
  sg13g2_buf_4                     0           809         891         890
  sg13g2_buf_8                     0           232         201         428
  sg13g2_buf_16                    1,632       407         231         2
dummy loads                        747         0           0           0
dummy load area (um2)              9,676       0           0           0
tree area (um2)                    75,076      36,725      30,371      25,333
leaf buffers, median fanout        1,098, 6    1,059, 8    1,063, 8    1,063, 8
clock power, typ (mW)              37.04       17.85       17.61       15.59
total power, typ (mW)              197.88      178.70      178.38      175.93
worst sink slew, typ (ns)          0.204       0.088       0.080       0.081
worst sink slew, slow (ns)         0.237       ..          0.121       0.122
sinks over 0.15 ns, slow           3           ..          0           0
register skew, slow (ns)           0.338       0.356       0.340       0.336
register skew, typ (ns)            0.256       0.238       0.216       0.214
register skew, fast (ns)           0.194       0.168       0.135       0.128
insertion largest, slow (ns)       2.102       2.318       2.345       2.372
insertion largest, typ (ns)        1.446       1.539       1.551       1.548
insertion largest, fast (ns)       0.984       1.006       1.012       0.983
setup WNS after repair (ns)        0.118       0.087       0.076       0.115
hold WNS after repair (ns)         0.008       0.021       -0.002      0.028
hold buffers inserted              1,284       1,500       1,404       906
================================== =========== =========== =========== ===========

Run cts6, from the committed files, gave every figure of cts5. The two buf_16 of cts5 are leaves that the hook sized up for slew. Tree area counts the 34 clock gates (1,049 um2) with the buffers. The largest insertion of cts5 at the slow corner is a macro clock pin (u_response.u_table.u_macro/A_CLK), and the latest register reads 2.279 ns.

5. Not measured and still open
==============================

The figures are tree-stage estimates. Wire length by layer, the extracted sink slews and the skew at sign-off need the routed block and its extraction, and no run went past CTS. Whether the timing ECO adds any clock buffer to this tree is therefore not checked, although no sink is over 0.122 ns at the slow corner on the estimate.

Most registers arrive within 0.1 ns of each other (5,967 of 7,312 between 2.10 and 2.20 ns at the slow corner in cts5), and the skew comes from two tails. The earliest registers (1.944 ns) are behind the 32 gated u_order.g_entry nets. Their clock gates are clustered into the macro tree and matched to the register tree with buf_8 delay buffers, one to four per path, so their arrival moves in steps of about 0.15 ns. The latest (2.279 ns, 180 registers) are ungated leaves at the far ends of the register H-tree. With several hundred gates expected in the RTL the gated tail will grow, and it needs either a per-gate balancing step after the tree or a finer delay buffer. Neither was tried.

The trunk from the clk port at the southwest corner to the tree root at the die centre is one unbuffered net of 0.39 pF, with a 0.44 ns edge at the root at the slow corner. Buffering it with ``repair_clock_nets -max_wire_length 600`` was tried on the cts2 database alone and added 0.13 ns of insertion, so it was not kept.

``-balance_levels`` left the tree unchanged (cts3), and ``-delay_buffer_derate`` and ``-apply_ndr`` were not tried.

6. Clock buffers of the first ECO round
=======================================

In the release 1.1 build (9fb8845) the first ECO round printed ``eco: 2 clock buffers inserted``. Both are sg13g2_buf_16 on one net, ``clknet_0_pclk``, and both come from the ECO's fanout rule, not from its slew rule: no clock sink read over 0.15 ns on the round's extraction (worst 0.131 ns, ``clknet_3_6__leaf_u_order.g_entry[7].gated_clk``). The net is the root of the pclk tree, driven by ``clkbuf_0_pclk`` (sg13g2_buf_8) and loaded by all 16 leaf buffers ``clkbuf_4_*__f_pclk``. TritonCTS built a four-level H-tree over the 77 pclk flops, which lie in a strip of 77 x 453 um on the west edge, but its segments of 18 to 108 um got no branch buffer (``Path depth 2 - 2``, ``Created 17 clock buffers``). The ECO regrouped the 16 loads in two groups of eight by height. The two sg13g2_buf_16 of the leaf sizing were the last-level buffers ``clkbuf_3_4__f_u_order.g_entry[2].gated_clk`` and ``clkbuf_3_4__f_u_order.g_entry[7].gated_clk``. The gated trees of 35 flops are not sink-clustered (``Leaf buffers 0``), so each of these drove five flops spread over about 550 um, where a buf_8 misses 0.12 ns.

===================================== ================ ================ ================
Net                                   clknet_0_pclk    3_4 leaf, [2]    3_4 leaf, [7]
===================================== ================ ================ ================
driver                                buf_8            buf_16           buf_16
loads                                 16 buffers       5 flops          5 flops
box of the pins (half perimeter)      429 um           558 um           545 um
routed wire (Metal2 to Metal5)        517 um           586 um           575 um
capacitance, estimate / extracted     149 / 119 fF     134 / 113 fF     132 / 108 fF
worst load slew, estimate / extracted 0.135 / 0.119 ns 0.074 / 0.068 ns 0.073 / 0.066 ns
===================================== ================ ================ ================

Estimates are those of ``set_rc.tcl`` on the tree-stage database (4_cts.odb) at the slow corner, and extracted values are from the round's SPEF on the routed database (6_final.odb of the base variant), both with the flow SDC.

The hook now regroups clock nets over CTS_MAX_FANOUT and splits leaves that need more than a buf_8 (section 1). On the release 1.1 placement, rerun from the tree stage with four threads:

==================================== ======================== ==============================
Figure                               release 9fb8845          this tree
==================================== ======================== ==============================
clknet_0_pclk loads                  16                       2 (two buf_8 of 8)
leaf buffers, of them buf_16         1,085, 2                 1,087, 0
insertion largest, slow / typ / fast 2.368 / 1.544 / 0.980 ns 2.368 / 1.544 / 0.980 ns
register skew, slow / typ / fast     0.307 / 0.200 / 0.119 ns 0.306 / 0.199 / 0.119 ns
worst sink slew, slow, estimate      0.127 ns                 0.121 ns (0.127 ns at 65bce0e)
clock power, typ, tree stage         15.77 mW                 15.79 mW
clock power, typ, routed             14.61 mW                 14.61 mW
worst sink slew, slow, extracted     0.131 ns                 0.130 ns
first ECO round, clock buffers       2                        0
==================================== ======================== ==============================

The tree-stage figures come from ``make clock-report`` and ``make clock-stats CLOCK_PARASITICS=placement``. The routed figures are on the base variant's 6_final.odb with the first round's extraction. The route, the extraction and the first ECO round ran at 65bce0e, which lacks only the resizing after repair. That round printed ``eco: 0 clock buffers inserted``. Before its repair that round read -0.092 ns of setup (TNS -0.399 ns) and -0.056 ns of hold, against +0.059 and -0.034 ns in release 1.1. The worst setup endpoints are ``u_regs.counter_held[15]`` (D, clk) and the scan_en paths to the SCE pins of ``u_apb.apb_prdata``, a max-delay group timed without clock latency, which read +0.15 and +0.06 ns in release 1.1. Neither is clocked through a changed net: the first runs from ``u_apb.reg_address[4]`` through a fanout buffer that reads 0.963 ns on this route, and the round repaired them to +0.008 ns of setup and +0.080 ns of hold on its estimates. The resizing after repair (worst sink 0.121 ns against 0.127 ns) was run through the tree stage only. One sink, under ``clkbuf_3_6_0_u_order.g_entry[26].gated_clk``, still reads 0.121 ns there after the last legalization, as in release 1.1.

The ECO checks the slew at sinks only. Eleven tree nets read 0.12 to 0.18 ns at their loads on the estimate, the worst ``clknet_7_0__leaf_clk_regs`` (0.184 ns) and the config_clk root (0.161 ns), as in release 1.1. They were left alone.
