=====================================
Core power grid with Metal5 stripes
=====================================

1. Runs
=======

The grid was rebuilt so that the core has horizontal Metal5 stripes joined to the vertical TopMetal1 stripes, as the requirements ask, with the Metal1 followpins and the SRAM grid kept. The runs are given in the following table. The flow runs used the configuration of commit e5c5b23, whose flow scripts up to global routing equal those of ae502e9, with the synthesis netlist of release ae502e9 and its restricted library, on 4 threads.

=============== ================================================================== =========================
Run             What was run                                                       Outcome
=============== ================================================================== =========================
release ae502e9 ``make signoff`` at ae502e9, old grid without core Metal5          SIGNOFF PASS
pdngen trials   pdngen alone on the tapcell database of release ae502e9            see section 2
m5over          ORFS floorplan, grid of m5 with the Metal5 stripes 1.0 um lower    PDN-0179
m5              ORFS floorplan, placement, clock tree and global route, new grid   passes, no overflow
early m5        ``signoff run signoff/toe.toml --early`` on the placed m5 database SIGNOFF PARTIAL, 4 passed
=============== ================================================================== =========================

2. Cause of PDN-0179
====================

In SG13G2, Metal1 and Metal5 both run horizontally, so a followpin can meet a Metal5 stripe only where the stripe lies over it. A rail that lies under a stripe, even partly, loses its via stacks to TopMetal1 along the whole stripe, and no other layer of the grid crosses it. pdngen counts such rails as channels, and its repair cannot place a strap there either. A stripe centred on a rail of its own net can be joined to it by ``add_pdn_connect -layers {Metal1 Metal5}``, but pdngen then draws one via bar from Metal1 to Metal5 along the whole overlap, for example 5,021 cuts on each of Via1 to Via4 under a stripe 2,059 um long. Such a bar closes Metal2 and Metal4 across the row and a Metal3 track along it, every 37.8 um.

The trials are given in the following table. All but m5over and m5 ran pdngen alone on the tapcell database of release ae502e9, and the SRAM grid was the same in every trial.

============================================ ============================== ===================================
Core Metal5 stripes                          Connections                    pdngen
============================================ ============================== ===================================
2.2 um every 50.4 um, centre 10 um up        Metal1 and Metal5 to TopMetal1 PDN-0179, 99 channels
2.2 um every 50.4 um, centre 10 um up        as above, and Metal1 to Metal5 PDN-0179, 66 channels
2.0 um every 75.6 um, on rails of own net    Metal1 and Metal5 to TopMetal1 PDN-0179, 66 channels
2.0 um every 75.6 um, on rails of own net    as above, and Metal1 to Metal5 passes, via bars along every stripe
2.0 um every 75.6 um, 0.33 um over VDD rails Metal1 and Metal5 to TopMetal1 PDN-0179, 65 channels (m5over)
2.0 um every 75.6 um, between rails          Metal1 and Metal5 to TopMetal1 passes (m5)
============================================ ============================== ===================================

In run m5over, the stripes of run m5 were moved 1.0 um down. The first stripe then had its centre at 31.13 um and reached the VDD rail at 30.24 um, and every remaining channel was on VDD::

    [WARNING PDN-0178] Remaining channel (10.0800, 22.4600) - (100.3200, 38.0200) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (10.0800, 173.6600) - (2068.8000, 189.2200) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (1729.9200, 98.0600) - (2068.8000, 113.6200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

3. Grid
=======

Each Metal5 stripe is centred between two rails, so that no followpin lies under it, and the followpins keep their stacks to TopMetal1. The core grid is given in the following table. Offsets of horizontal stripes are taken to the centre line, from the core edge at 11.34 um.

=========== ========= ========= ========== ============== ===================================
Layer       Width um  Pitch um  Offset um  VDD to VSS um  Connected to
=========== ========= ========= ========== ============== ===================================
Metal1      0.44      7.56      0          (followpins)   TopMetal1
Metal5      2.00      75.60     20.79      37.80          TopMetal1
TopMetal1   4.00      75.60     13.6       37.80          Metal1, Metal5, block pins
=========== ========= ========= ========== ============== ===================================

The offset of 20.79 um is 5.5 rows of 3.78 um, and the pitch and the centre distance are whole numbers of rows, so every stripe stays in the middle of a row. The gap from a stripe to the Metal5 pad of a neighbouring rail stack (0.62 um high) is then 0.58 um, against the wide-metal spacing of 0.24 um. Each stripe with its spacing takes about 6 of the 180 Metal5 tracks in one pitch, so the two nets take about 7% of Metal5 over the cell rows. The SRAM grid (Metal5 every 15 um over the macros, joined to their Metal4 pins and to TopMetal1) is unchanged, and TopMetal2 stays empty.

4. Results
==========

The figures before and after are given in the following table. The global-route figures are from the final congestion report of step 5_1_grt, in the router's units. The static drop was computed with ``analyze_power_grid`` on each placed database, with every TopMetal1 shape as a source, as the sign-off command does when ``[power]`` gives no sources. The instance power was that of release ae502e9's sign-off workload, matched by instance name, which covers about 35 mW of its 69.3 mW, because the clock tree and the repair buffers do not exist yet at placement.

=================================== ================= ================= =====================
Figure                              release ae502e9   m5                new grid on release
                                                                        ae502e9's placement
=================================== ================= ================= =====================
pdngen                              passes            passes            passes
Metal5 resource                     578,843           547,711           not routed
Metal5 demand of signals            110,575           109,408           not routed
Metal5 usage                        19.10%            19.98%            not routed
Overflow after global routing       0                 0                 not routed
Global-route wirelength (um)        4,460,558         4,450,543         not routed
Static drop VDD at placement        1.97 mV (0.16%)   1.01 mV (0.08%)   1.97 mV (0.16%)
Static drop VSS at placement        1.08 mV (0.09%)   0.55 mV (0.05%)   1.08 mV (0.09%)
=================================== ================= ================= =====================

No via joins the Metal5 stripes to the followpins, so they only tie the TopMetal1 stripes together and carry none of the cells' current. The last column shows this: the new grid built by pdngen on the placement of release ae502e9 gave exactly the old drop. The lower drop of m5 comes from a different placement. In both placements the worst drop was on rails just east of the SRAM column (x from 834 to 880 um), where the nearest TopMetal1 VDD stripe falls inside the macro halo and the rails are fed from one end only. The sign-off drop of release ae502e9 on the routed block was 0.10% (VDD) and 0.14% (VSS).

``signoff run signoff/toe.toml --early`` on the placed m5 database passed lock, sdc, constrained and exceptions (SIGNOFF PARTIAL). The flow's floorplan check passed on m5, including ``check_power_grid`` on both nets and no shape on TopMetal2.

5. Release flow
===============

The grid went through the whole flow in ``make signoff`` at 7e7d083 and again in the run
of its last ECO round at e0cf0b5, on the two-stage register read. Its figures against
release ae502e9 are given in the following table, from the final congestion report of
5_1_grt and the sign-off command's report.

=================================== ================= =====================
Figure                              release ae502e9   make signoff, 7e7d083
=================================== ================= =====================
Metal5 resource / signal demand     578,843 / 110,575 552,120 / 103,617
Metal5 usage at global route        19.10%            18.77%
Overflow after global routing       0                 0
Metal5 signal wire, routed (mm)     749               699
Sign-off static drop VDD / VSS      0.10% / 0.14%     0.085% / 0.078%
DRC / LVS                           clean / clean     clean / clean
=================================== ================= =====================

The sign-off DRC and LVS of the e0cf0b5 run passed with the stripes, and the command's
grid check passed. The drop is the command's, static, with ideal supplies on the
TopMetal1 pins.

6. Not checked
==============

Electromigration was not analysed. The spacing of the stripes to the rail stacks is
checked only by the kit's deck in the sign-off DRC.
