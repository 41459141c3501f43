=========================================
Test controls at the core period in flow
=========================================

1. Run
======

The first placement of the real RTL (6e96e1a with the working tree of the RTL) used the flow constraints with scan_en and test_mode left free and timed like the scan ports, a quarter of the clock period after the clock, on both clk and pclk. After detailed placement the worst paths all started at scan_en::

    Startpoint: scan_en (input port clocked by pclk)
    Endpoint: u_response.write_pop_tag[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
       5.012 ^ scan_en (in)
       5.907 ^ input2235/X (sg13g2_buf_1)
       ...     ten levels of sg13g2_buf_1 to 8603 scan enables
      11.927 ^ u_response.write_pop_tag[2]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_2)
      -5.060   slack (VIOLATED)

2. Cause and fix
================

The delay on pclk made every path from scan_en to a clk flop a crossing, bounded to 7.299 ns from an arrival of 5 ns. On clk the same input left 5.5 ns for a fanout of 8,600. Neither is a real requirement, because scan_en and test_mode change only between shift and capture while the clocks are held. The flow constraints now give both inputs one delay on clk and five core cycles for setup (36.5 ns, within the 40 ns shift period), with hold at the launch edge. Sign-off holds both inputs by case analysis in either mode, so the change affects only repair in the flow.

The figures before and after are given in the following table. The functional figures come from the sign-off constraints of the func mode on the placed database, with ideal clocks and placement parasitics. The RTL differed slightly between the two runs (8,603 and 7,227 flops).

==================================== ============ ============
Figure                               before       after
==================================== ============ ============
flow constraints, worst setup (ns)   -5.060       -0.815
func, slow, setup WNS (ns)           -1.003       -0.815
func, slow, setup TNS (ns)           -77.230      -53.325
hold WNS before repair (ns)          -0.664       -0.647
std cells after detailed placement   not kept     49,048
cell area (um2)                      1,007,646    826,971
synthesis through placement (min)    11           7
==================================== ============ ============

3. Still open
=============

The worst functional path runs from phy_tx_ready (2.9 ns outside) through 25 levels into u_sched.ring_count and misses by 0.82 ns before the clock tree. It needs a register on phy_tx_ready in the RTL. Hold at the SRAM inputs (-0.28 ns at A_DIN of the header) is left to hold repair after the clock tree.
