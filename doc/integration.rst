=================================
Stawell-TOE integration datasheet
=================================

.. ---------------------------------------------------------------------------
.. integration.rst  hand-off views, floorplan, power, clocks and test of toe
.. ---------------------------------------------------------------------------

1. Overview
===========

The block ``toe`` is handed to chip integration as release 1.4, a flat hard block in
IHP SG13G2 closed at 137 MHz. Every view is written from the final database of the
signed-off run, that of the second timing ECO round. The chip places the block as a
macro, joins its supply from TopMetal2, drives its ports within the budgets of section 7
and times it with the abstracts or with the netlist and its parasitics.

Figures are measured on the release database, that of ``make signoff`` at 3165456,
unless a section names another run. The block is signed off: the sign-off command gave
that run SIGNOFF PASS, and every own check of the run passed. The kit's density deck, a
chip-level check, was run on the same GDS apart from the sign-off and is open on the
TopMetal2 minimum alone (section 11). Ports and
registers are described in the Stawell-TOE interface datasheet, and the design in the
Stawell-TOE specification.

2. Views
========

``make handoff`` writes the views into ``build/flow/handoff``. It runs in ``make
signoff`` after the sign-off command, because the SPEF and the Liberty abstracts are
taken from the command's extraction of the final database. Table 2-1 lists the files.

=====================  ==========================================================
File                   Content
=====================  ==========================================================
toe.gds                Layout with filler cells, metal and Activ density fill
toe.lef                Abstract: size, pins, antenna areas and obstructions
toe_slow.lib           Timing abstract, late view, slow corner (1.08 V, 125 C)
toe_slow_min.lib       Timing abstract, early view, slow corner
toe_typ.lib            Timing abstract, late view, typical corner (1.20 V, 25 C)
toe_typ_min.lib        Timing abstract, early view, typical corner
toe_fast.lib           Timing abstract, late view, fast corner (1.32 V, -40 C)
toe_fast_min.lib       Timing abstract, early view, fast corner
toe.v                  Netlist for timing, without physical-only cells
toe_pwr.v              Netlist with VDD and VSS and every cell, for LVS
toe_slow.spef          Extracted parasitics, slow corner
toe_typ.spef           Extracted parasitics, typical corner
toe_fast.spef          Extracted parasitics, fast corner
toe_func.sdc           Constraints of the functional mode
toe_shift.sdc          Constraints of the scan shift mode
toe_cells.rpt          Cells of every flow stage by master, with the excluded count
=====================  ==========================================================

Each timing abstract is written by OpenROAD ``write_timing_model`` in a session of its
own, with only that corner's libraries and parasitics loaded. With several corners in
one session the fast view takes the slow clock-to-output and hides hold misses at the
chip. The abstracts are written from the functional constraints with the driving cells
of section 7, so that every arc sees the port's wire behind its driver as flat timing
does. The chip's timer adds its own driver into the pin capacitance of the view, and
``flow/scripts/abstract_drivers.tcl`` therefore takes that delay out of every arc of the
port (130 ps of ``sg13g2_buf_8`` for ``clk`` at slow). A data input's driver comes out
of its setup check late and of its hold check early, derated, because the chip derates
the driver and not the check. The clock driver comes out nominal, which leaves 5% of
its delay in every input check (7 ps at slow). With ``test_mode`` and ``scan_en`` held at 0, the abstracts
carry no arc for ``test_mode``, ``scan_en`` and ``scan_in``.

Each corner has a late view (``toe_<corner>.lib``) and an early view
(``toe_<corner>_min.lib``). A Liberty timing group holds one clock-to-output arc per
edge, and ``write_timing_model`` fills it from the latest path, which the chip would
then also use for hold. ``flow/scripts/abstract_outputs.tcl`` therefore times every
output again on the corner's SPEF at each load of the table index, and writes the
latest arrivals into the late view and the earliest into the early view. At the slow
corner the earliest path of an edge is up to 82 ps before the latest
(``phy_rx_ready``). The two views are otherwise identical. The chip reads both for each
corner, the late view first and the early view with ``-min``, which OpenSTA then uses
for every min path:

.. code-block:: tcl

   read_liberty -corner slow toe_slow.lib
   read_liberty -corner slow -min toe_slow_min.lib

``write_timing_model`` ignores ``set_timing_derate``, so the block's 5% on-chip variation
is added to the input setup and hold arcs afterwards by ``flow/scripts/abstract_ocv.tcl``.
In a session like that of the abstract, it times every input check with and without the
derates and adds the loss of slack to the check. Table 2-2 gives what each kind of arc
carries and how the chip must derate it.

==================  ==========================================  ==============================
Arc                 Content                                     Derating at the chip
==================  ==========================================  ==============================
Input setup, hold   Block's 5% late and early variation added   None
Clock to output     Nominal, latest path (late view) and        5% on cell delay, as the
                    earliest path (early view)                  chip's own cells
Clock tree paths    Nominal insertion                           Not used in timing
==================  ==========================================  ==============================

The clock-to-output arcs are left nominal in both views. Every cell and net inside the
block is derated by the same 5%, so the chip's ordinary 5% cell-delay derate, late on
the late view and early on the early view, gives the block's own variation. The chip
must therefore time the block's instance with the same ``set_timing_derate
-cell_delay`` as its own cells, and must not add a check derate or a margin of its own
to the block's input checks, which already hold the variation.

The two SDC files stand alone. They are generated by OpenROAD ``read_sdc`` and
``write_sdc`` from the project's constraints, and hold plain numbers and names. A port
delay counts from the clock pin of one named register, the one nearest the mean clock
arrival of its clock. That pin exists in ``toe.v``, so the files apply to the netlist.
With the abstracts, the reference pin is replaced by the register's clock arrival at the
corner, which the abstract check of section 9 derives and prints.

The LEF abstract is written by OpenROAD ``write_abstract_lef``, which gives no antenna
areas. ``flow/scripts/lef_antenna.py`` then adds to each signal pin the gate area
(``ANTENNAGATEAREA``) and the diffusion area (``ANTENNADIFFAREA``) of the cell pins on the
port's net inside the block, summed from the cells' own LEF. Antenna diodes on inputs
count as diffusion area. No partial metal area is given.

3. Outline and pins
===================

The block is 2083.180 um wide and 1395.520 um high, with its origin at the lower left
corner. It obstructs Metal1 to Metal5 and TopMetal1 over its whole area, and draws nothing
on TopMetal2. Signal pins are 0.20 um wide and 0.72 um deep, on Metal2 on the north edge
and on Metal3 on the east and west edges. The south edge holds no pin.

Table 3-1 gives the signal pins by edge, as the centre of the first and last pin of
each port along the edge (x on the north edge, y on the east and west edges). It is
generated by ``flow/scripts/pin_table.py`` from ``toe.lef`` of ``make handoff`` on the
release 1.0 database (``make signoff`` at 795128f), and must be generated again if the
pins move.

=============  =====  ===  =====  ======  =========  =======
Port           Width  Dir  Edge   Layer   From (um)  To (um)
=============  =====  ===  =====  ======  =========  =======
axi_bid        4      out  north  Metal2  931.68     934.56
axi_bready     1      in   north  Metal2  935.52     935.52
axi_bresp      2      out  north  Metal2  936.48     937.44
axi_bvalid     1      out  north  Metal2  938.40     938.40
axi_wdata      64     in   north  Metal2  939.36     999.84
axi_wlast      1      in   north  Metal2  1000.80    1000.80
axi_wready     1      out  north  Metal2  1001.76    1001.76
axi_wstrb      8      in   north  Metal2  1002.72    1009.44
axi_wvalid     1      in   north  Metal2  1010.40    1010.40
axi_awaddr     32     in   north  Metal2  1022.88    1052.64
axi_awburst    2      in   north  Metal2  1053.60    1054.56
axi_awcache    4      in   north  Metal2  1055.52    1058.40
axi_awid       4      in   north  Metal2  1059.36    1062.24
axi_awlen      8      in   north  Metal2  1063.20    1069.92
axi_awlock     1      in   north  Metal2  1070.88    1070.88
axi_awprot     3      in   north  Metal2  1071.84    1073.76
axi_awqos      4      in   north  Metal2  1074.72    1077.60
axi_awready    1      out  north  Metal2  1078.56    1078.56
axi_awsize     3      in   north  Metal2  1079.52    1081.44
axi_awvalid    1      in   north  Metal2  1082.40    1082.40
axi_rdata      64     out  north  Metal2  1135.20    1195.68
axi_rid        4      out  north  Metal2  1196.64    1199.52
axi_rlast      1      out  north  Metal2  1200.48    1200.48
axi_rready     1      in   north  Metal2  1201.44    1201.44
axi_rresp      2      out  north  Metal2  1202.40    1203.36
axi_rvalid     1      out  north  Metal2  1204.32    1204.32
axi_araddr     32     in   north  Metal2  1214.88    1244.64
axi_arburst    2      in   north  Metal2  1245.60    1246.56
axi_arcache    4      in   north  Metal2  1247.52    1250.40
axi_arid       4      in   north  Metal2  1251.36    1254.24
axi_arlen      8      in   north  Metal2  1255.20    1261.92
axi_arlock     1      in   north  Metal2  1262.88    1262.88
axi_arprot     3      in   north  Metal2  1263.84    1265.76
axi_arqos      4      in   north  Metal2  1266.72    1269.60
axi_arready    1      out  north  Metal2  1270.56    1270.56
axi_arsize     3      in   north  Metal2  1271.52    1273.44
axi_arvalid    1      in   north  Metal2  1274.40    1274.40
phy_tx_data    64     out  east   Metal3  706.02     758.94
phy_rx_data    64     in   east   Metal3  759.78     812.70
phy_tx_sop     1      out  east   Metal3  813.54     813.54
phy_tx_eop     1      out  east   Metal3  814.38     814.38
phy_tx_half    1      out  east   Metal3  815.22     815.22
phy_tx_valid   1      out  east   Metal3  816.06     816.06
phy_tx_ready   1      in   east   Metal3  816.90     816.90
phy_tx_credit  1      in   east   Metal3  817.74     817.74
phy_tx_init    1      out  east   Metal3  818.58     818.58
phy_rx_sop     1      in   east   Metal3  867.30     867.30
phy_rx_eop     1      in   east   Metal3  868.14     868.14
phy_rx_half    1      in   east   Metal3  868.98     868.98
phy_rx_valid   1      in   east   Metal3  869.82     869.82
phy_rx_ready   1      out  east   Metal3  870.66     870.66
clk            1      in   west   Metal3  39.90      39.90
scan_out       8      out  west   Metal3  690.90     696.78
rst_n          1      in   west   Metal3  700.98     700.98
irq            1      out  west   Metal3  701.82     701.82
test_mode      1      in   west   Metal3  702.66     702.66
scan_en        1      in   west   Metal3  703.50     703.50
scan_in        8      in   west   Metal3  1268.82    1274.70
pclk           1      in   west   Metal3  1299.06    1299.06
presetn        1      in   west   Metal3  1299.90    1299.90
apb_psel       1      in   west   Metal3  1300.74    1300.74
apb_penable    1      in   west   Metal3  1301.58    1301.58
apb_pwrite     1      in   west   Metal3  1302.42    1302.42
apb_pready     1      out  west   Metal3  1303.26    1303.26
apb_pslverr    1      out  west   Metal3  1304.10    1304.10
apb_prdata     32     out  west   Metal3  1304.94    1330.98
apb_pwdata     32     in   west   Metal3  1331.82    1357.86
apb_paddr      12     in   west   Metal3  1375.50    1384.74
=============  =====  ===  =====  ======  =========  =======

4. Power
========

4.1 Supply pins and grid
------------------------

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Both are pins on
TopMetal1 only, each a set of vertical stripes that run the full height of the block.
The standard cell rows are joined to TopMetal1 through Metal1 followpins, Metal5 stripes
over the rows join the TopMetal1 stripes to each other, and the SRAM macros are joined
through Metal5 stripes over their Metal4 supply pins. Table 4-1 gives the grid, with x
offsets of vertical stripes and y offsets of horizontal ones from the block's origin to
the stripe's lower or left edge.

==========  =========  ==========  ==========  =============  =========================
Layer       Net        Width (um)  Pitch (um)  First at (um)  Extent
==========  =========  ==========  ==========  =============  =========================
TopMetal1   VSS        4.00        75.60       x = 21.68      28 stripes, full height
TopMetal1   VDD        4.00        75.60       x = 59.48      27 stripes, full height
Metal5      VSS        2.00        75.60       y = 31.13      18 rows of stripes
Metal5      VDD        2.00        75.60       y = 68.93      18 rows of stripes
Metal5      VDD, VSS   2.00        15.00       3.00 in macro  over the SRAM macros only
Metal1      VDD, VSS   0.44        7.56        row rails      followpins of every row
==========  =========  ==========  ==========  =============  =========================

Each core Metal5 stripe lies midway between two row rails, because a stripe over a rail
would block that rail's via stack to TopMetal1. Where the SRAM column and the header
macro lie, the core stripes stop at the macros' halo, and the macro grid takes over.

4.2 Connection at the chip
--------------------------

The chip joins the block from TopMetal2 with TopVia2 cuts onto the TopMetal1 stripes,
for example by a macro grid in the chip's power grid generator with only a connection
between TopMetal2 and TopMetal1. TopMetal2 stripes must cross every TopMetal1 stripe of
both nets. The block draws nothing on TopMetal2 and obstructs TopMetal1, so no chip wire
may pass on TopMetal1 over the block.

4.3 IR drop
-----------

The specification allows a static drop of at most 2% on VDD and on VSS. The sign-off
command measures the block's own drop with ideal supplies on its TopMetal1 pins, under
the power of the sustained workload (52.6 mW). Table 4-2 gives the figures of release
1.4 (``make signoff`` at 3165456). The chip's own drop from its supply to the block's
pins comes on top and must stay within the rest of the 2%, about 1.9%.

=======================================  ===================  ===================
Item                                     VDD                  VSS
=======================================  ===================  ===================
Limit of the specification               2% (24 mV)           2% (24 mV)
Measured static drop inside the block    0.127% (1.52 mV)     0.065% (0.78 mV)
Worst point                              a clock delay buffer, a hold buffer,
                                         (827.0, 386.0) um    (646.0, 956.0) um
=======================================  ===================  ===================

5. Clocks
=========

``clk`` (137 MHz) enters on the west edge near the southwest corner and ``pclk`` (50 MHz)
on the west edge near the northwest corner. They are asynchronous to each other. Each
must be driven by a chip clock buffer of the strength of ``sg13g2_buf_8``, which the
abstracts assume. The timing abstracts state each clock's insertion as its earliest and
latest arrival at a register or macro clock pin, from the block pin and without
derating. It is the flat insertion behind ``sg13g2_buf_8`` less that buffer's delay into
the pin capacitance of the view (0.216 pF for ``clk`` at slow), as section 2 describes.
The chip must balance its clock tree to its own buffer's delay into the pin plus the
view's clock tree path. With a buffer of the stated strength that sum is the flat
insertion. A different buffer changes it by the difference between its delay into the
lumped pin capacitance and into the pin's distributed wire up to the first clock buffer,
which is not known from the views. Table 5-1 gives the insertion and the register skew of
``clk`` in release 1.4 (``make signoff`` at 3165456), from the abstract check and the
own clock report on the command's SPEF of each corner, without derating and behind the
``sg13g2_buf_8`` of the constraints. The minimum is the earliest clock pin, the maximum
the latest (the table macro's ``A_CLK`` at every corner), and the skew is taken over
registers alone. The last two columns are the same report with the metal filler as
grounded metal (section 11).

======  ===================  ==================  ===============  ==================  ===============
Corner  Insertion min (ns)   Insertion max (ns)  Skew (ns)        Max, filler (ns)    Skew, filler
======  ===================  ==================  ===============  ==================  ===============
slow    1.666                2.608               0.396            2.680               0.411
typ     1.050                1.652               0.241            1.695               0.251
fast    0.709                1.133               0.160            1.159               0.167
======  ===================  ==================  ===============  ==================  ===============

The specification allows at most 2.7 ns of ``clk`` insertion and 0.6 ns of skew. The
largest insertion at slow is 92 ps inside that limit, and 20 ps with the filler bound.
The chip's clock tree must allow for the insertion that the abstracts give.

6. Resets and link start
========================

6.1 Reset synchronizers
-----------------------

Both resets are active low and may fall at any time, with no timing relation to either
clock. Table 6-1 gives the synchronizers, each of two flops. Each releases at the second
rising edge of its clock after its input rises. One that samples its input also asserts
at the second edge after its input falls, and one that asserts at once does so without
waiting for an edge.

========================  ========  ===========  ==========  ===================================
Synchronizer              Clock     Input        Assertion   Resets
========================  ========  ===========  ==========  ===================================
u_core_reset_sync         clk       rst_n        sampled     the unit synchronizers below
u_axi_reset_sync          clk       core reset   at once     AXI interface
u_request_reset_sync      clk       core reset   at once     request pipeline
u_order_reset_sync        clk       core reset   at once     ordering
u_sched_reset_sync        clk       core reset   at once     scheduler and PHY transmit
u_response_reset_sync     clk       core reset   at once     response matching
u_regs_reset_sync         clk       core reset   at once     register file
u_apb_reset_sync          pclk      presetn      at once     APB side of the handshake
u_handshake_reset_sync    clk       APB reset    sampled     core side of the APB handshake
========================  ========  ===========  ==========  ===================================

The core enters reset just after the second rising edge of ``clk`` after ``rst_n`` falls,
or the third when ``rst_n`` falls within the synchronizer's setup and hold window, and
its outputs change only at ``clk`` edges. The chip must therefore keep ``clk`` running
while ``rst_n`` is low and hold ``rst_n`` low for at least three rising edges of ``clk``,
because a shorter pulse may be ignored. ``u_handshake_reset_sync`` samples the output of
``u_apb_reset_sync``, which stays low from the fall of ``presetn`` to the second ``pclk``
edge after its rise. ``presetn`` therefore has no minimum low time: a pulse of any length
puts the core side of the APB handshake in reset. The core reset reaches every unit through its own
synchronizer, so all units enter reset after the same edge and leave reset on the same
``clk`` edge, two cycles after the core synchronizer releases. ``test_mode`` bypasses
every synchronizer and drives the resets straight from the pins.

6.2 Order of release
--------------------

The two resets may be released in either order, and either may be applied alone. After
the core reset is released the block takes no AXI request for 8,192 ``clk`` cycles and
drops every response in that time. The interface datasheet (section 6.1) gives the edge
at which the AXI ready outputs rise. The APB bridge is ready within 12 ``pclk`` cycles
after the later of the two resets ends. Until then every access completes with PSLVERR,
so software polls ``ID`` until it reads without PSLVERR.

6.3 phy_tx_init
---------------

``phy_tx_init`` is high while the core is in reset. It falls in the first ``clk`` cycle
after the core reset is released, from the inverted output of a flop. When it falls, the
neighboring PHY block must discard any partly received request packet and send one
credit pulse on ``phy_tx_credit`` for each free link buffer. The neighbor sends no credit
pulse while ``phy_tx_init`` is high. The block's credit count starts at 0.

7. Port budgets
===============

The block was closed to the budgets of table 7-1. Delays count from the mean clock
arrival at the block's registers, with a minimum input and output delay of 0 ns. Both
clocks have 0.22 ns of setup and 0.05 ns of hold uncertainty, and timing was checked with
5% on-chip variation on cell and net delays.

===============  =====  ===================  ===================  ============  =========
Ports            Clock  Input delay (ns)     Output delay (ns)    Driver        Load (fF)
===============  =====  ===================  ===================  ============  =========
axi_*            clk    0.0 to 3.3           0.0 to 3.3           sg13g2_buf_2  20
phy_*            clk    0.0 to 2.9           0.0 to 2.9           sg13g2_buf_2  10
apb_*            pclk   0.0 to 10.0          0.0 to 10.0          sg13g2_buf_2  20
irq              clk    none                 0.0 to 3.3           none          20
scan_in[6:0]     clk    0 to 25% of period   none                 sg13g2_buf_2  none
scan_out[6:0]    clk    none                 0 to 25% of period   none          20
scan_in[7]       pclk   0 to 25% of period   none                 sg13g2_buf_2  none
scan_out[7]      pclk   none                 0 to 25% of period   none          20
rst_n            none   asynchronous         none                 sg13g2_buf_2  none
presetn          none   asynchronous         none                 sg13g2_buf_2  none
clk, pclk        none   none                 none                 sg13g2_buf_8  none
===============  =====  ===================  ===================  ============  =========

A quarter of the period is 1.825 ns on ``clk`` and 5 ns on ``pclk`` in the functional
mode, and 10 ns on both in shift. ``test_mode`` and ``scan_en`` are driven like the scan
inputs and held constant by case analysis in both modes. The AXI, PHY and APB budgets
hold in the shift mode as well. The resets have no timing relation to either clock. The
constraints give each a zero input delay on its own clock only so that no input is left
unconstrained, and bound its path from the pin by one ``clk`` period without clock
latency (7.299 ns in the functional mode, where it reaches only its synchronizers, and
40 ns in shift), with no hold check. Every path between ``clk`` and ``pclk`` is bounded
to 7.299 ns.

8. Scan test
============

Eight chains are stitched in layout. Table 8-1 gives their lengths as traced on the
final netlist by the scan check of release 1.4, which shifted 3,023 bits through them
without an error.

=======  =====  ======  ================
Chain    Clock  Flops   Ports
=======  =====  ======  ================
0 to 6   clk    1,052   scan_in[n], scan_out[n]
7        pclk   77      scan_in[7], scan_out[7]
=======  =====  ======  ================

In shift, both clocks run at 25 MHz (40 ns), and ``test_mode`` and ``scan_en`` are held
at 1 for the whole load and unload. ``test_mode`` bypasses the reset synchronizers, so
``rst_n`` then reaches every register's reset pin directly. The tester must hold
``rst_n`` and ``presetn`` released while the chains shift. ``scan_en`` is also the test
enable of the clock gates. The test controls change only between shift and capture,
while the tester holds both clocks. In functional operation the chip must tie
``test_mode`` and ``scan_en`` to 0.

9. Checks of the views
======================

``make signoff`` runs two checks on the views after ``make handoff``. The LEF check
compares the abstract with the final database, and the abstract check compares each
Liberty abstract with flat timing of the same corner. Table 9-1 gives what each
compares and its tolerance.

==============  ==============================================================  ===========
Check           Compares                                                        Tolerance
==============  ==============================================================  ===========
LEF             Size against the die, every pin's name, direction, layer and    exact
                shape, supply pins on TopMetal1 alone, nothing on TopMetal2,
                obstructions on Metal1 to TopMetal1, antenna areas present
Abstract        Worst setup and hold slack of each port group, abstract alone   20 ps
                against the final netlist with the corner's SPEF, with the
                functional SDC at each corner
Abstract        Each clock's insertion without derating from the input of the   25 ps
                pin's driving cell, flat against the driving cell's delay at
                the abstract's pin plus the view's clock tree path
==============  ==============================================================  ===========

The port groups are the inputs and the outputs of the AXI, PHY and APB ports, ``irq``
and ``scan_out``. The abstract session reads each corner's late and early views in the
way that section 2 requires of the chip. Both sessions read the functional SDC with its
5% derates, so the abstract's clock-to-output arcs are derated by the session as the
chip will derate them. The check also prints the port slacks of both without derating,
which are not judged. In those the input difference is the variation that the
abstract's input checks carry, and the output difference is that of the model itself.

The insertion is compared at the boundary that the chip will have, a driving cell of
section 7 at the clock pin. Flat timing counts the driving cell into the pin's wire and
the abstract session counts it into the view's pin capacitance, to which the view's
clock tree path is added. Because the views are written with the same driving cell and
its delay into the pin capacitance is taken out, the two agree by construction for that
cell, and this comparison guards the steps that write the views rather than the choice
of boundary.

Table 9-2 gives the abstract minus flat slack of each port group (positive is
optimistic) in release 1.4 (``make signoff`` at 3165456). Every group is within 13 ps.
Every difference over 3 ps is pessimistic, the largest being the setup of the PHY inputs
at the slow corner, where 7 ps of the clock driver's derating stay in the input checks
(section 2).

======  =========  ==========  =========  ==========  =========  =========  =========
Corner  Check      axi_in      phy_in     apb_in      axi_out    phy_out    apb_out
======  =========  ==========  =========  ==========  =========  =========  =========
slow    setup      -0.006      -0.013     -0.002      +0.001     +0.001     +0.000
slow    hold       -0.007      -0.007     -0.002      -0.001     -0.001     -0.001
typ     setup      -0.004      -0.009     -0.001      +0.000     +0.001     +0.000
typ     hold       -0.004      -0.004     -0.001      -0.000     -0.001     -0.001
fast    setup      -0.002      -0.005     -0.001      +0.000     +0.000     +0.000
fast    hold       -0.002      -0.002     -0.001      -0.000     -0.000     -0.000
======  =========  ==========  =========  ==========  =========  =========  =========

Table 9-3 gives the same for ``irq`` and ``scan_out``, and the difference of the
``clk`` insertion at the boundary above (early and late edge). The ``pclk`` insertion
agrees to within 1 ps at every corner.

======  ===========  ===========  ===============  ===============  ===============
Corner  irq setup    irq hold     scan_out setup   scan_out hold    clk insertion
======  ===========  ===========  ===============  ===============  ===============
slow    +0.003       -0.002       +0.000           -0.000           +0.000, -0.000
typ     +0.001       -0.001       +0.000           -0.001           -0.000, -0.000
fast    +0.001       -0.001       +0.000           -0.001           -0.000, +0.000
======  ===========  ===========  ===============  ===============  ===============

10. Restricted cell list
========================

The block uses only the yield-approved cells of the kit. The build derives the list from
the kit's slow Liberty view with ``flow/scripts/restrict_library.py``, which removes
every cell of drive 1 with four inputs or more, the 4:1 multiplexers, the flops with an
asynchronous set and the delay cells. It writes Liberty views at the three corners and
the cell LEF without those cells, and fails if any view lacks one of them. The flow reads
only these views. Table 10-1 gives the 13 cells removed.

=========================  ==============================
Cell                       Reason
=========================  ==============================
sg13g2_a221oi_1            drive 1 with five inputs
sg13g2_a22oi_1             drive 1 with four inputs
sg13g2_and4_1              drive 1 with four inputs
sg13g2_nand4_1             drive 1 with four inputs
sg13g2_nor4_1              drive 1 with four inputs
sg13g2_or4_1               drive 1 with four inputs
sg13g2_sdfrbp_1            drive 1 with five inputs
sg13g2_sdfrbpq_1           drive 1 with five inputs
sg13g2_mux4_1              4:1 multiplexer
sg13g2_sdfbbp_1            asynchronous set
sg13g2_dlygate4sd1_1       delay cell
sg13g2_dlygate4sd2_1       delay cell
sg13g2_dlygate4sd3_1       delay cell
=========================  ==============================

``toe_cells.rpt`` counts the cells of every stage by master, from synthesis through the
floorplan, placement, clock tree, routing, fill and the finished routed block, each ECO
round and the delivered netlists. Every stage holds none of the removed cells.

The restricted views are cut from the kit's Liberty, ``sg13g2_stdcell`` revision 0.1.4.
The SRAM macros are timed with the kit's own views (``sg13g2_sram``, revision 1.0.4 for
the 1P macros and 1.0.0 for the 2P macro, corners ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m55C``). From release 1.1 the flow, the ECO, the
sign-off command, the timing abstracts and every own timing figure read these same
files, which ``make liberty-inventory`` lists by path, revision and hash for a build.
Release 1.0 was signed off by a command that read the flow platform's copies
(standard cells revision 0.1.3), and its figures on both revisions are given in the
release 1.1 run record.

11. Metal filler and timing
===========================

The GDS holds filler cells in every row, decap cells in place of filler cells that are
not beside a logic cell, database fill on TopMetal1 (the platform's rules, 17,115
shapes), and filler on Activ and Metal1 to Metal5 that ``make density-fill`` adds to
the streamed GDS alone. The metal filler keeps 1.5 um from clock wires and 1.0 um from
every net whose driver has setup slack within 0.5 ns of the limit (2,917 nets). The
layers over and under clock wires stay clear for 0.5 um beyond their edges, and those
over and under the critical nets take filler there only in windows that can't reach
their density otherwise (1.9% of the Metal2 filler and 2.0% of the Metal3 filler).
Elsewhere it keeps the kit's 0.42 um, and rectangles 3 um or more from other metal are
used first. Each metal layer is filled to
37% and each 800 um window to at least 25.5%, against the kit's 35% and 25%. Nothing is
drawn on TopMetal2, so the kit's density deck, run on the block's GDS, is open on its
TopMetal2 minimum (TM2.c) alone, which the chip's TopMetal2 grid and fill must meet.

The extraction that gives the SPEF and the timing abstracts reads no fill shape, so
neither includes the filler's coupling. The filler's effect was bounded by timing a
copy of the final database in which every filler rectangle, TopMetal1 fill included,
is a grounded VSS shape, with the sign-off command's extraction and timing. Grounded
filler couples more than the floating filler of the chip. The second timing ECO round
repairs setup on that bound, extracted from the first round's layout with its filler.
Table 11-1 gives the result of release 1.4 (own check ``final-fill-timing`` of ``make
signoff`` at 3165456).

=================================  ==============  ==============  ==============
Figure                             Views (ns)      Filler (ns)     Change (ns)
=================================  ==============  ==============  ==============
Setup, func, slow                  +0.195          +0.117          -0.077
Setup, func, typical               +1.850          +1.818          -0.032
Hold, func, fast                   +0.047          +0.073          +0.026
Hold, func, slow                   +0.266          +0.259          -0.007
``clk`` insertion max, slow        2.608           2.680           +0.072
``clk`` register skew, slow        0.396           0.411           +0.015
``clk`` insertion max, fast        1.133           1.159           +0.026
=================================  ==============  ==============  ==============

Every endpoint meets setup and hold with the filler bound. For the chip, the views are
optimistic by at most the change of the table. A chip that times the block with the
abstracts or the SPEF should allow 0.08 ns of setup inside the block's register paths at
the slow corner, and up to 0.072 ns more ``clk`` insertion at the slow corner when it
balances its tree to the block. Hold inside the block improves with the filler at the
fast corner. The port paths lose at most the insertion change on their clock side.

12. Not checked and open
========================

The following are not checked by the project, or stay open at release 1.4.

* The clock arcs of the views are exact only for a clock driver of the strength of
  ``sg13g2_buf_8``. The error for another driver, or for a chip wire ahead of the pin,
  is not checked.
* The scan capture (``test_mode`` at 1, ``scan_en`` at 0) is not a timed mode. Only the
  functional and shift modes are signed off.
* The LEF gives no partial metal area, so the chip's antenna check sees the block's gate
  and diffusion areas but not its own wiring up to the pin.
* The filler's coupling is bounded by grounded metal (section 11), not extracted as
  floating metal.
* The largest ``clk`` insertion at the slow corner is 2.608 ns (2.680 ns with the
  filler bound), against 2.483 ns in release 1.3 and the limit of 2.7 ns. Its growth
  was not traced.
* The abstracts' setup arcs of ``rst_n`` and ``presetn`` are up to 1.91 ns optimistic at
  the slow corner, and the hold check of ``axi_wstrb[1]`` is 70 ps optimistic against
  flat timing of ``toe.v``. Neither is in a port group of the abstract check
  (``runs/abstract_drivers.rst``, section 5). The chip should time those inputs with the
  netlist and its SPEF.
* The kit's TopMetal2 density rule (TM2.c) is open in the block's density run at 0%,
  under a ``tool:`` row of the pending list, because TopMetal2 is the chip's.
* The chip's LVS against ``toe_pwr.v`` and the block's GDS in the chip, and a DRC of the
  block in the chip context, are left to the chip.
* The cell count is 53,318 against the first estimate of about 31,000. The planned size
  is corrected to about 55,000 in the specification (section 12.1), and the row stays in
  the pending list against the first estimate.
