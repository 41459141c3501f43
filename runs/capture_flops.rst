=====================================
DOUT capture flops at the macro pins
=====================================

1. Runs
=======

The arrangement runs showed the flops that capture the SRAM outputs far from their macros after global placement. The payload capture flops were pulled up to 1.3 mm towards the transmit logic::

    1297.903 u_payload0.u_macro/B_DOUT[14] u_payload0.read_data[14]$_DFF_PN0_
    1228.447 u_payload0.u_macro/B_DOUT[12] u_payload0.read_data[12]$_DFF_PN0_

A read leaves about 1.2 ns after the clock-to-output of 5.2 to 5.6 ns, so these paths cannot meet timing once the wire is built.

2. Fixes tried
==============

An exclusive region of four rows along the pin edge of each macro, with its capture flops as the group, stopped global placement in both arrangements, with GPL-0305 in header_north and GPL-0307 (divergence) in header_south. The placer set the target density of each region below zero::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.1600.
    Error: global_place.tcl, 67 GPL-0305

The regions were dropped. ``flow/scripts/capture_flops.tcl`` now runs after global placement and before scan stitching. It follows each DOUT net through any buffers that timing-driven placement put on it, removes those buffers, and moves the flop into the first three rows above its pin. Repair and detailed placement then legalize it and buffer its output instead. The first version moved only the flops and left up to three buffers on the DOUT net, where the flop had been pulled to, and the worst capture path then had 0.15 ns of slack.

3. Figures
==========

The figures before and after are given in the following table, from the header_south arrangement on the same netlist, in the func mode at the slow corner with ideal clocks and placement parasitics.

======================================== ============== ============== ==============
Figure                                   no move        flops moved    buffers removed
======================================== ============== ============== ==============
DOUT to capture flop, maximum (um)       1,263          38.6           under 40
worst DOUT capture slack (ns)            not measured   0.15           1.20
setup WNS, all paths (ns)                -0.937 (gp)    -1.266         -1.175
setup TNS (ns)                           -62.815 (gp)   -131.643       -120.304
hold WNS before repair (ns)              -0.641 (gp)    -0.655         -0.660
cells after detailed placement           47,469 (gp)    48,803         48,794
======================================== ============== ============== ==============

The "no move" column was measured after global placement (gp), the others after detailed placement, so the totals are not directly comparable.

4. Still open
=============

The worst setup path after placement is the recovery check of the core reset tree (u_sched.stage2_beat, -1.17 ns), built by repair_design from sg13g2_buf_1 with fanouts of eight. Timing repair runs only after the clock tree and has not been run. Most of the TNS comes from the cone behind phy_tx_ready (u_sched.head_data, ring_count and read_pointer, about -73 ns of -120 ns), which needs a register on that input in the RTL.
