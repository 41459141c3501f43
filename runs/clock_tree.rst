===========================================
Clock tree sized to its loads
===========================================

1. Tree
=======

The clk tree is built by TritonCTS from the placed database of release 1.0 (795128f), with the settings of the Clock tree section of ``flow/config.mk``. They are given in the following table.

========================== ============== =====================================================
Setting                    Value          Reason
========================== ============== =====================================================
CTS_CLUSTER_SIZE           8              Liberty fanout limit (default_max_fanout)
CTS_CLUSTER_DIAMETER       100 um         eight flops at the median density, see below
CTS_SINK_BUF               sg13g2_buf_4   drives a full cluster (about 50 fF) in 0.07 ns (typ)
CTS_TREE_BUF               sg13g2_buf_8   H-tree levels and delay buffers
CTS_ROOT_BUF               sg13g2_buf_8   also used on every gated net and the last H-tree level
CTS_BUF_LIST               buf_2 to buf_8 buf_16 is kept out of the tree
dummy loads                none           ``-dont_use_dummy_load``
CTS_LEAF_SLEW              0.12 ns (slow) ECO buffers sinks over 0.15 ns, 20% kept for routing
CTS_LEAF_BUF_LIST          buf_2 to buf_16 sizes open to the leaf hook
========================== ============== =====================================================

The cluster diameter follows from the flop density of the placement, counted in 100 x 100 um tiles over the 209 tiles that hold a clk flop::

    flops per tile      min 1  10% 5  median 38  90% 61  max 83 over 209 tiles

At the median of 38 flops a tile, eight flops fill a square of 46 um side, 92 um corner to corner, so a diameter of 100 um lets clusters fill up to eight in every tile at or above the median. The densest tiles fill a cluster within 31 um. In the sparse tenth of tiles no practical diameter fills a cluster, and those leaves are left partly loaded.

After the tree is built, ``flow/scripts/size_clock_leaves.tcl`` runs at the start of ``post_cts.tcl``, before the SDC is read again for the port budgets. It finds the clock nets by signal type, so it needs no instance names and covers every gated net:

1. A sink hung on a net that also drives tree cells gets a leaf buffer of its own. The builder leaves clusters of one sink there, and they saw the clock one stage early.
2. Every leaf buffer (one whose loads pass no clock on) takes the smallest of buf_2, buf_4, buf_8 and buf_16 whose slowest sink edge over the loaded corners (slow and fast) is within 0.12 ns. A leaf that misses at every size keeps its cell.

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
