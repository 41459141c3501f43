=============================================
SRAM stacks at the core edges, global route
=============================================

1. Arrangements
===============

The row arrangement of the plan leaves no vertical routing across a row, so every route between a channel and the north band must pass beside it. Three arrangements were tried that put the macros in stacks at the core edges instead, so that the middle of the core is free of macros. Each stack is a column of levels. A level faces north (mirrored, MX) or south (R0). Two levels whose pins face each other share one channel, and two levels placed back to back are 20 um apart, the two halos. The core outline, the utilization (3:2, 52 %), the pin sides and the 100 um west strip are those of the base variant.

The levels of each arrangement are given in the following table, from the south, with the facing in parentheses.

===== ========================== ========================== ==========================
Level west_stack                 west_east                  south_west
===== ========================== ========================== ==========================
edge  west, from the south       west, from the north, and  west, from the south
                                 east, from the south
gap   65 um channels             100 um west, 90 um east    100 um channels
1     payload 0 (N)              east: payload 0 (N)        payload 0 and 1 (N)
2     payload 1 (S)              east: payload 1 (S)        table (N)
3     table (N)                  east: table (N)            header (S)
4     header (S)                 east: header (S)           read bank 2 (N)
5     read bank 2 (N)            west: read bank 2 (N)      read bank 3 (S)
6     read bank 3 (S)            west: read bank 3 (S)      read bank 0 (N)
7     read bank 0 (N)            west: read bank 0 (N)      read bank 1 (S)
8     read bank 1 (S)            west: read bank 1 (S)
===== ========================== ========================== ==========================

The east stack of west_east is placed against the core edge. With its halo 10 um short of the edge, the cell rows left in between got no TopMetal1 stripe and the power grid stopped with PDN-0179.

2. Runs
=======

Every run starts from the synthesized netlist of the base variant (tree of b1a2fa8) and goes through the floorplan, the power grid and global placement with the flow's placement hook. ``flow/scripts/eval_arrangement.tcl`` then measured the DOUT wires and the clock reach and ran ``global_route -allow_congestion`` after ``flow/scripts/route_adjust.tcl``. The router's table of overflow per layer is printed only with ``-verbose``, which the evaluation script does not pass, so the pin-side runs and the reference wrapped ``global_route`` to add it (a wrapper in the run folder, not in the repository). Setup timing is from ``flow/scripts/report_func.tcl`` at the slow corner with placement parasitics. The reference is the base variant's own global placement (header_south rows, 40 um slots), evaluated the same way in a copy. A stack run is started from a copy of the base variant's synthesis results, for example::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
      FLOW_VARIANT=arr_west_stack MACRO_ARRANGEMENT=west_stack NUM_CORES=3 \
      do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

The first run of west_stack showed that the capture-flop move of the placement hook assumes pins on the north edge. It puts the flops of a south-facing macro in the rows above its back, so each DOUT net must go round the macro. In that run the DOUT nets of the header and of read bank 3 are named 563 times among the sources of the 962 gcells with vertical overflow. For the other runs the hook was given a copy of ``flow/scripts/capture_flops.tcl`` that puts those flops in the rows below the macro, on the pin side (``POST_GLOBAL_PLACE_TCL`` on the command line, copy in the run folder). The project's hook is unchanged and must be changed the same way before any of these arrangements is used.

3. Results
==========

The figures are given in the following table. Overflow is the router's total per layer after its extra iterations, and every stack run ended with GRT-0115. The overflow of the stock-hook run was summed from its congestion report, as in the earlier row-order trial, because that run was not verbose. On the reference the router stopped with GRT-0229 (usage 65,535 at gcell (129, 62)), with and without ``-verbose``, so there is no overflow for header_south on this netlist. Its overflow at global placement was 381 on the older netlist of the row-order trial.

======================================= ============ ============ ============ ============ ============
Figure                                  header_south west_stack   west_stack   west_east    south_west
                                        reference    stock hook   pin side     pin side     pin side
======================================= ============ ============ ============ ============ ============
overflow Metal2                         GRT-0229     n/a          105          448          262
overflow Metal3                         GRT-0229     n/a          83           190          145
overflow Metal4                         GRT-0229     n/a          211          930          394
overflow Metal5                         GRT-0229     n/a          186          76           242
overflow total                          GRT-0229     1,521        585          1,644        1,043
vertical overflow over macros           GRT-0229     953          256          1,377        585
DOUT to capture flop, mean (um)         23.0         90.0         23.0         23.0         22.9
DOUT to capture flop, maximum (um)      29.2         162.8        27.5         27.5         27.5
clk pin to sink centroid (um)           1,904        2,007        2,004        1,941        1,898
centroid to farthest clk sink (um)      1,683        1,797        1,758        1,528        1,653
clock insertion estimate (ns)           2.40         2.56         2.52         2.24         2.37
setup WNS, clk group (ns)               0.03         -0.52        -0.52        -0.65        -0.80
setup WNS, all groups (ns)              0.03         -0.92        -0.70        -0.69        -1.11
setup TNS (ns)                          0.0          -49.2        -39.6        -30.8        -163.0
======================================= ============ ============ ============ ============ ============

The worst path of every stack run is the reset recovery of a DOUT capture flop (for example ``u_payload1.read_data[4]`` at -0.70 ns), whose reset net is not yet buffered at global placement. The DOUT wire is set by the capture-flop move, not by the arrangement, and says little once the move follows the pin edge.

No arrangement routes without overflow. What is left in west_stack is in the channels and the gaps at the west end of the stack, on the read data of the read banks (``u_response.rbuf_data``), where the routes from a channel turn north::

    Metal4     Vertical   ...   0 /  6 / 211
    Total                 ...   7 / 11 / 585

In west_east the header data (``u_sched.header_read_data``) is read in the north band, so 164 of its routes cross the east stack, where there is no vertical capacity. Its overflow over macros is the largest of the three. In south_west the row of the two payload macros spans 1,446 um at the south edge, and the read data of the banks again crosses the stack.

4. Decision
===========

west_stack, with the capture flops on the pin side, is the one to take into the next routing pass. It has the least overflow of the three (585 against 1,043 and 1,644) and the least vertical overflow over macros (256), and every channel opens east onto more than 1,100 um of core with full vertical capacity. Its channels are only 65 um high, because eight levels share 1,368 um, and what overflows is at the channel mouths, so channel height is the next setting to vary and not the passage width as in the rows.

No arrangement routes without overflow, and west_stack is not shown to route better than header_south, whose reference could not be routed at all. Against header_south it costs 0.55 ns of setup in the clk group at global placement (-0.52 against 0.03 ns, at ``u_response.tag_status[20]``) and 0.12 ns of estimated insertion (2.52 against 2.40 ns, under the 2.7 ns limit). Before the pass, ``flow/scripts/capture_flops.tcl`` must put the flops of a south-facing macro below it, and the floorplan check must pass after detailed placement.

5. Not checked
==============

The router's resource column in the verbose runs is inflated on Metal2 and Metal4 (6.9 to 7.9 million tracks), and each printed 179 to 228 GRT-0114 warnings of a capacity underflow to 65,535 in a gcell. The runs without ``-verbose`` printed none, but the route variant's own verbose global route printed two, so the warning seems to print only with ``-verbose`` and the same underflow may be in every run. The totals can then be optimistic where a passage meets a macro. The same underflow is the likely cause of the GRT-0229 stop on the reference. The region adjustments of ``flow/scripts/route_adjust.tcl`` take every span between the core's west edge and a macro as a passage. For west_east that is a region of about 1,350 by 700 um in front of the east stack, whose Metal2 reserve falls from 0.50 to 0.10, so its figures are optimistic as well.

Global routing at placement is a weak predictor here, because header_south read 381 at global placement in the earlier trial and at least 862 after the clock tree. Only three arrangements were run, each once. The clock tree, repair, detailed placement and detailed routing were not run on any of them.

The floorplan check now follows the stacks. On the base variant it gives the same results as before, and with ``MACRO_ARRANGEMENT=west_stack`` on the base database it fails the level order and the facing of the four macros that should face south, as it must. On the global placement of west_stack (pin side) it failed four checks. The west stack began up to one site inside the 100 um strip, because its x position was rounded down. ``flow/scripts/macros.tcl`` now rounds it up, a move of less than 0.48 um made after these runs, and the strip check passes on a floorplan made with it. The halo check (985 cells) and ``check_power_grid`` on VDD and VSS fail on the base variant's own global placement as well (1,322 cells in halos), so they come from cells not yet legalized and not from the stacks. The unconnected instances named after the macros (for example ``u_response.u_rbuf3.u_macro_1144``) are tie cells, not the macros. Neither check was run after detailed placement of a stack.
