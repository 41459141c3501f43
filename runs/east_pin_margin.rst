=====================================
PHY pins inside the northern 700 um
=====================================

1. Run
======

The first flow run from a clean build folder on 2671324 (with the working tree of the RTL) passed placement and the excluded-cell count, and failed the floorplan check::

    check_floorplan: FAIL  526 signal pins on their edges and layers
      phy_tx_data[0] lies below the northern 700 um of the east edge
    CHECK FLOORPLAN: FAIL (1)

2. Cause and fix
================

The PHY pin region ran from exactly 700 um below the top of the die, and the pin placer put the centre of phy_tx_data[0] on that line, so half of its width fell outside. The region now starts 690 um below the top. The rerun passed every check.

The figures of the rerun are given in the following table, in the func mode at the slow corner after detailed placement, with ideal clocks and placement parasitics. The RTL of this run registers phy_tx_ready before the issue decision and synchronizes the reset in each unit, and the worst path is now the ordering check.

======================================= ==============================
Figure                                  after
======================================= ==============================
cells at synthesis, all                 48,916
cells at synthesis, buffers and ties    9,963
cells at synthesis, logic               38,945 (7,308 flops)
setup WNS (ns)                          -0.221 (u_order.check_hold)
setup TNS (ns)                          -2.287
hold WNS before repair (ns)             -0.645 (SRAM DIN)
cells after detailed placement          49,092 (8,204 buffers)
cell area (um2)                         829,050
synthesis through checks (min)          8.3 (01:25:11 to 01:33:26)
======================================= ==============================

3. Not checked
==============

Congestion was not measured on this run, and no clock tree or timing repair was run.
