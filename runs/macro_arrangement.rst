===========================================
SRAM row order at global placement
===========================================

1. Arrangements
===============

Both arrangements place the eight macros in four rows of two in the west of the core, mirrored so that their pins face a 100 um channel to the north, with a 100 um strip free at the west edge. They differ only in the order of the rows.

The row orders compared are given in the following table, from the south.

=============== ============================ ============================
Row             header_north (first trial)   header_south (chosen)
=============== ============================ ============================
1 (south)       payload 0 and 1              table and header
2               read bank 1                  payload 0 and 1
3               read bank 0                  read bank 1
4 (north)       table and header             read bank 0
=============== ============================ ============================

2. Runs
=======

Both were run to global placement on the same synthesized netlist (6e96e1a with the working tree of the RTL, 47,500 cells), without the capture-flop move. ``flow/scripts/eval_arrangement.tcl`` measured the wire from each DOUT pin to its load, the reach of the clock from the southwest pin and, with ``global_route -allow_congestion`` and the routing adjustments of the flow, the congestion.

The figures are given in the following table. The clock estimate is coarse, at 0.29 ns per mm from the pin to the centroid of the clk sinks and 1.1 ns per mm from there to the farthest sink.

======================================= ================ ================
Figure                                  header_north     header_south
======================================= ================ ================
congested gcells, horizontal            212              220
congested gcells, vertical              570              153
total overflow                          798              381
DOUT to load, mean (um)                 230              161
DOUT to load, 95 % (um)                 851              597
DOUT to load, maximum (um)              1,298            1,263
clk pin to sink centroid (um)           2,019            1,893
centroid to farthest clk sink (um)      1,508            1,675
clock insertion estimate (ns)           2.24             2.39
func setup WNS at global placement (ns) not kept         -0.937
======================================= ================ ================

3. Decision
===========

header_south is kept. The table and header row is 1,609 um wide against 1,446 um for the other rows, so the east strip beside it is the narrowest (344 um against 507 um). With that row nearest the north band, every vertical route from the three lower channels to the band passed it, and the vertical overflow shows it. Putting the wide row at the bottom halves the overflow and shortens the DOUT wires, because the read buffers then sit under the AXI band that reads them. The clock estimate grows by 0.15 ns, which stays under the 2.7 ns cap and must be confirmed after the clock tree. The worst setup path in both runs is the same RTL path from phy_tx_ready into u_sched.ring_count.

4. Not checked
==============

The clock figures are geometric estimates, not a built tree. Only these two orders were run. The floorplan check now holds the row order of the arrangement named by MACRO_ARRANGEMENT, so the order of the plan is no longer the checked target.
