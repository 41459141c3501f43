==========================================
Clock tree and global routing, first pass
==========================================

1. Runs
=======

The placed database of the base variant (tree of b1a2fa8, 49,092 cells) was copied into the variant ``route`` and taken through the clock tree and timing repair. Global routing then failed in every run with overflow, so detailed routing, fill, the GDS and the sign-off run were not started. The runs are given in the following table, in order.

======== ========================================= =============================================
Run      Change                                    Outcome
======== ========================================= =============================================
cts 1    buffers every 100 um                      insertion 2.887 ns at a macro, over the limit
cts 2    buffers every 200 um                      insertion 2.625 ns, skew 0.422 ns, passes
grt 1    stock adjustments                         8,073 gcells over at iteration 25, stopped
grt 2    passage capacity, tree rules removed      8,198 gcells over at iteration 20, stopped
place 2  ``MACRO_GAP_UM=240`` on the route variant  placed, 49,045 cells
cts 3    as cts 2 on the new floorplan             insertion 2.880 ns, skew 0.757 ns, fails
grt 3    as grt 2 on the new floorplan             2,664 gcells over after 30 iterations, GRT-0116
grt 4    reserves 0.50, 0.40, 0.10 and 0.10        862 gcells over after 30 iterations, GRT-0116
place 3  as place 2, ``WEST_STRIP_UM=160``         placed, 49,001 cells
cts 4    as cts 2                                  insertion 2.929 ns, skew 0.835 ns, fails
grt 5    as grt 4                                  5,275 gcells over after 30 iterations, GRT-0116
======== ========================================= =============================================

2. Clock tree
=============

The first tree had 13 to 14 levels of sg13g2_buf_16 on the register tree, and the macros' clock pins were balanced up to 2.887 ns. The clock report read::

    insertion southwest  2.721 ns  limit 2.7  MISS  u_response.timeout_info_write$_DFFE_PN0P_/CLK at (336, 168)
    insertion largest    2.887 ns  limit 2.7  MISS  u_payload1.u_macro/B_CLK

Most of the insertion was in the trunk and the upper levels, where a buffer drove only 100 um of wire. With ``CTS_BUF_DISTANCE`` at 200 the register tree has 9 to 10 levels and the same sink clusters of eight::

    insertion southwest  2.457 ns  limit 2.7  ok    u_request.timestamp[1]$_DFF_PN0_/CLK at (109, 146)
    insertion southeast  2.257 ns  limit 2.7  ok    u_sched.head_data[155]$_DFFE_PN0P_/CLK at (1824, 168)
    insertion northwest  2.290 ns  limit 2.7  ok    u_request.u_write.block_mask[43]$_DFFE_PN0P_/CLK at (141, 1170)
    insertion northeast  2.256 ns  limit 2.7  ok    u_response.next_tag[87]$_DFFE_PN0P_/CLK at (1975, 1159)
    insertion largest    2.625 ns  limit 2.7  ok    u_payload1.u_macro/A_CLK
    skew registers       0.422 ns  limit 0.6  ok    2.083 at u_request.floor_queue[24]$_DFFE_PN0P_/CLK to 2.504 at u_response.u_table.read_data[55]$_DFF_PN0_/CLK

Hold repair after the first setup pass took the worst setup path from -0.18 to -0.57 ns (u_order.check_hold). The post-tree hook therefore repairs setup with a margin of 0.15 ns, then hold, legalizes, and repairs setup once more.

On the floorplan of place 2 the same settings miss both limits. The southeast registers (u_sched.head_data) lie in the 148 um strip east of the header macro, and the tree reaches them last::

    insertion southeast  2.879 ns  limit 2.7  MISS  u_sched.head_data[252]$_DFFE_PN0P_/CLK at (2007, 210)
    skew registers       0.757 ns  limit 0.6  MISS  2.123 at u_request.floor_valid[13]$_DFFE_PN0P_/CLK to 2.880 at u_sched.head_data[173]$_DFFE_PN0P_/CLK

The figures after the tree and repair are given in the following table. Timing of cts 1 to 3 is from the func constraints at the slow corner (setup) and the fast corner (hold), with propagated clocks and placement parasitics. That of cts 4 is the flow's own report at the end of the stage.

=================================== ========== ========== ========== ==========
Figure                              cts 1      cts 2      cts 3      cts 4
=================================== ========== ========== ========== ==========
setup WNS (ns)                      -0.567     -0.026     0.003      0.010
setup TNS (ns)                      -2.367     -0.026     0.000      0.000
hold WNS (ns)                       0.022      -0.027     -0.235     0.022
hold buffers                        2,290      1,873      2,442      2,309
hold buffer area (% of cells)       1.80       1.51       1.92       1.82
largest insertion (ns)              2.887      2.625      2.880      2.929
register skew (ns)                  0.512      0.422      0.757      0.835
cells, no macros                    54,005     53,389     53,955     53,778
cell area (um2)                     944,136    930,069    934,739    934,198
=================================== ========== ========== ========== ==========

The hold miss of cts 3 is at the table's A_DIN pins, where repair stopped with RSZ-0064 at -0.323 ns before the last setup pass.

3. Global routing
=================

3.1 Cause
---------

The SRAMs obstruct Metal1 to Metal4 over their whole area (the Metal4 obstruction and supply pins leave no free track across them), so a macro row has no vertical capacity at all. Every vertical route between a channel and the north band must pass west of the row, through the 40 um slot between its two macros, or east of it. The overflow of grt 1 lay almost entirely in gcells of zero capacity over the three upper rows, one net wide and the full height of a macro::

    violation type: Vertical congestion
      comment: capacity:0 usage:1 overflow:1

Nets whose pins lie on both sides of a row were counted from the placed cells, at 322, 464 and 443 for the second to fourth row. The global router's second engine (``global_route -use_cugr``) on the same database left 6,006 of overflow and named the slot of the third row as the bottleneck::

    Total wire overflow:   6006
    Bottleneck:            (3, 116, 83)

3.2 Fixes tried
---------------

``flow/scripts/route_adjust.tcl`` now gives the passages beside each row (the west strip, the slot, and 60 um east of the row) adjustments of 0.10 on Metal2 and 0.05 on Metal4, and takes the non-default rules off the 88 clock nets that had them. That left the overflow unchanged (grt 2), which shows that the passages themselves are too narrow.

The gap between the two macros of a row was then widened from 40 to 240 um for the route variant alone (``MACRO_GAP_UM=240`` on the command line), and the route variant was floorplanned and placed again. The overflow fell to about a third, and the router ended at 2,664::

    Metal2          176835        100907           57.06%             1 /  3 / 778
    Metal4          438033        126663           28.92%             1 /  6 / 1339
    Total          1531798        626646           40.91%             7 / 11 / 2664
    [ERROR GRT-0116] Global routing finished with congestion.

What is left crosses the top row (rbuf0 and rbuf1) from the channel below it, and fills the west strip beside the third and fourth rows.

The layer reserves were then lowered from 0.65, 0.5, 0.15 and 0.15 (Metal2 to Metal5) to 0.50, 0.40, 0.10 and 0.10, which the closing notes expect to slow detailed routing. The overflow reached 271 at iteration 20 and rose again to 862 at the end::

    Metal2          254793        125882           49.41%             0 /  5 / 188
    Metal4          474002         97509           20.57%             1 /  5 / 362
    Total          1757932        620779           35.31%             5 / 12 / 862

The rest lies in the west strip beside the third and fourth rows, in the slots of the third and fourth rows, and over the top row. The passages are full, so the router has nowhere to move it.

A west strip of 160 um in place of 100 (place 3, grt 5) made it worse. The placer filled the wider strip with cells, whose pins take the Metal2 there, and at iteration 10 the overflow stood in the passages themselves (1,591 vertical in gcells that have capacity). The router ended at 5,275. The variant's results were put back to the databases of place 2, cts 3 and grt 4 afterwards.

Widening the passages in steps does not converge. The four rows of two macros span 85% of the core width, and between 320 and 610 nets must cross each upper row. A floorplan in which the channels open onto a wide vertical passage, for example macros in columns or rows only along the core's edges, has to be chosen before the next pass.

The overflow of each global route is given in the following table, as the sum over the congestion report's gcells.

=========================== ========== ========== ========== ========== ==========
Figure                      grt 1      grt 2      grt 3      grt 4      grt 5
=========================== ========== ========== ========== ========== ==========
macro gap (um)              40         40         240        240        240
west strip (um)             100        100        100        100        160
Metal2 reserve              0.65       0.65       0.65       0.50       0.50
iteration                   25 of 30   20 of 30   final      final      final
vertical, zero capacity     6,231      6,338      1,832      402        4,020
vertical, other             323        827        287        152        703
horizontal                  1,519      1,033      544        307        1,352
=========================== ========== ========== ========== ========== ==========

The router's own totals, counted on each layer, are 2,664 for grt 3, 862 for grt 4 and 5,275 for grt 5.

4. Not done
===========

Detailed routing, fill, the GDS, the routed picture and the sign-off run were not reached, so ``route_fill.tcl``, the finish target and the routed picture are untested. Timing at global-route parasitics was read once, on the database of cts 3 routed with overflow allowed and before the stage's own repair_design. It gave -8.072 ns of setup (TNS -800.4 ns) and -2.062 ns of hold, from nets that detour around the rows, such as a sg13g2_nor2_1 driving 0.553 pF. That figure says nothing of the routed block. The macro gap of 240 um is not in ``flow/config.mk``, so the base variant and CI still place with 40 um, and the base checks were not run on it. The SRAM input pins have no antenna diodes yet. The clock limits fail on the new floorplan and need the tree to start nearer the southeast strip or a wider strip there.
