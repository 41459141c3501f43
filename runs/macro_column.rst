=====================================
Macro column, clock tree and routing
=====================================

1. Arrangement
==============

No arrangement of the earlier trials routed. Two of their causes were found in the
first run of this pass.

* The stack trials were judged on the global placement (``3_3_place_gp.odb``), before
  legalization. Timing-driven placement had already put buffers inside the macros there,
  and the router counted their routes as overflow in gcells of zero capacity. The
  column arrangement read 676 gcells of overflow on its global placement, all of it over
  macros, and 0 on its detailed placement of the same run. ``eval_arrangement.tcl`` now
  reads the detailed placement by default.
* The stack of eight levels left channels of only 65 um, shared by two macros of about
  150 nets each.

``west_column`` keeps seven levels in the column, three pairs of facing macros and the
table on top, with channels of 100 um, and puts the header at the south edge east of the
column, where nothing has to cross it. Soft blockages keep global placement out of the
channels. The router's summary on the detailed placement (variant ``col``, tree of
b2cf451 before commit) read::

    Metal2          260227        114577           44.03%             0 /  0 /  0
    Metal3          406771        175128           43.05%             0 /  0 /  0
    Metal4          481993         62150           12.89%             0 /  0 /  0
    Metal5          619894         75498           12.18%             0 /  0 /  0
    Total          1768885        427353           24.16%             0 /  0 /  0

2. Clock tree
=============

The first tree on the column (variant ``colr``) met timing but missed both clock limits.
Two causes were read from the paths. The macro clock pins were clustered across up to
1,569 um, the stock diameter, and the tree builder matched that slow macro tree with two
delay buffers (0.3 ns) at the root of the register tree. The APB slave followed its pins
into the west strip beside the column, where the tree reached its registers around the
macros through a leaf wire of 0.32 ns.

The clock report of each run is given in the following table, at the slow corner with
placement parasitics. The variant ``ctsA`` tried the tree builder's
``-no_insertion_delay`` instead of the clusters, and was not kept.

=============================== ========== ========== ========== ==========
Figure                          colr       ctsA       ctsB       colp
=============================== ========== ========== ========== ==========
macro clusters (um)             1,569      1,569      150        150
no insertion delay              no         yes        no         no
APB pins                        beside     beside     beside     above
largest insertion (ns)          2.940      3.209      2.826      2.676
register skew (ns)              0.902      1.210      0.693      0.524
macro clock pins (ns)           2.29-2.48  2.16-2.47  2.28-2.56  2.30-2.52
setup WNS after repair (ns)     0.016      0.082      0.015      0.013
hold WNS after repair (ns)      0.024      -0.035     -0.003     0.004
=============================== ========== ========== ========== ==========

The largest insertion of ``colp`` is at a payload capture flop beside the clock pin
(2.676 ns against 2.7 ns), because every sink is balanced to the farthest corner. The
margin is 24 ps before routing.

3. Reset recovery
=================

Synthesis merged the seven local reset synchronizer pairs into one flop, which drove
every reset pin of the core. After the tree, timing repair stopped at -0.445 ns on its
recovery paths (``u_response.stream_record[4]/RESET_B``). With a keep attribute on the
pairs, the same repair ends at +0.016 ns (``colr``).

4. Routing
==========

On ``colr`` the global route after the tree and repair left no overflow after its extra
iterations, with reserves of 0.65, 0.50, 0.15 and 0.15 and the double-width rule on 382
upper clock nets. The timing repair at global-route parasitics ended at -0.293 ns of
setup on 127 endpoints. Detailed routing reached 0 violations in 11 minutes. The
antenna repair that follows then failed to legalize its 24 diodes (DPL-0036), because
the fill cells had been placed ahead of routing and left no room. Fill now follows
routing.
