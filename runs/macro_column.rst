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

5. Sign-off of the first routed block
=====================================

With fill after routing, the variant ``colp`` (tree of 5275e22, APB pins above the
column) was taken to GDS in 35 minutes on 6 threads, and the whole ``signoff run`` was run
on it from a copy of ``signoff/toe.toml`` whose files name that variant. It took 26
minutes. Twenty-six checks passed, among them routing, antenna, grid, IR drop, DRC, LVS,
equivalence, the RTL comparison and the gate-level runs of the bench. Four failed:

* ``slack``: setup -1.203 ns at the slow corner on 86 endpoints (TNS -16.4 ns), from
  ``u_apb.reg_address[2]`` through the register read multiplexer to
  ``u_apb.held_read_data[13]``, and hold misses of up to 0.188 ns on 31 to 87 endpoints at
  the slow, typical and fast corners, mostly scan-data inputs (``SCD``) of ``u_regs``.
* ``electrical``: 25 pins over their slew limit at the slow corner, the worst an SRAM
  ``A_DIN`` behind a hold buffer (0.967 ns against 0.595 ns), two hold buffers over
  300 fF, and the root of the ``pclk`` tree with 16 loads against 8.
* ``clocks``: five clock pins over 150 ps at the typical corner, the worst
  ``u_payload1.read_data[15]`` (264 ps) and the table's ``A_CLK`` (371 ps), on upper
  tree nets that run around a macro.
* ``record``: no row in ``runs/signoff.csv`` yet.

The flow's own report had read -0.256 ns at global route on the same APB path, which
leaves 0.9 ns to the extracted figure. The last setup, hold, slew and clock-pin misses are
therefore repaired by an ECO on the routed database, with the sign-off command's own
parasitics.

6. Timing ECO
=============

``flow/scripts/eco_timing.tcl`` reads the parasitics that ``signoff run --only
parasitics`` extracts from the routed base variant (one file for the slow and one for the
fast corner), buffers every register or macro clock pin that reads over 150 ps at the
slow corner, gives half the loads of a clock net over the fanout limit a buffer of their
own, and runs ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold``.
It then legalizes, removes the wires of every net whose cells changed or moved, routes
them, repairs antennas and fills. The final database is ``6_final.odb`` of the variant
``eco``, which the sign-off configuration reads.

On ``colp`` (before the clock-pin buffers were added) the repair read, on those parasitics::

    eco: before repair            setup -1.327 ns  TNS -33.98 ns   hold -0.220 ns
    repair_design                 16 buffers, 37 cells resized (20 slew, 10 fanout, 2 cap)
    repair_timing -setup          WNS 0.055 ns after 261 iterations
    repair_timing -hold           612 hold buffers, WNS 0.050 ns
    eco: 628 cells added, 1920 nets changed, 1292 wires removed

The ECO took 21 minutes on 4 threads, most of it in detailed routing.

7. make signoff
===============

``make signoff`` built the flow through fill from a clean checkout of 3c6bf9c in 40
minutes on 8 threads. Its first ECO stopped because the extraction run failed its own
check on stale pending rows, which the target now tolerates while it checks the files.
The checkout was then brought to later commits, which changed only the ECO stage, the
hand-off target and the sign-off configuration, and ``make signoff`` was run again.

=========================== ================== ==================
Figure                      c586357            ec685d7
=========================== ================== ==================
checks passed               23                 26
open nets (ECO clock nets)  3                  0
setup, func, slow (ns)      -0.334 (4)         -0.414 (13)
hold, worst corner (ns)     +0.035             -0.082 (7)
SRAM inputs over slew       24                 5
clock insertion / skew (ns) 1.545 / 0.317      1.545 / 0.317
hold buffers (% of area)    2.30               2.23
hand-off views              failed (lib name)  written
time (minutes)              45                 44
=========================== ================== ==================

Not done: a second ECO round on fresh parasitics, and a run with ``--record``.
