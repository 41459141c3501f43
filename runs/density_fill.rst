=====================================
Activ and metal density fill
=====================================

1. Cause
========

The final GDS of the toe block failed the kit's density rules once the sign-off command checked them (``[decks]`` ``density = true``). The only fill was that of OpenROAD ``density_fill`` with the platform's rules, run in the last ECO round: rectangles of 2 x 5 um, 1.2 um apart and 1.0 um from other metal. In the standard-cell area those rules find little room between the routes, and the eight SRAM macros in the west column carry most of the metal. No fill was placed on Activ. The run of the present final GDS reported::

    Activ      Density % = 34.04%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 23.57%  [Min = 35.00%,  Max = 60.00%]

with 11 windows of 800 x 800 um under 25% on Metal2 (the lowest at 13.5%, from x = 800 to 1600 um), 9 on Metal3 and 7 on Metal4.

2. Fix
======

``flow/scripts/density_fill.py`` adds filler shapes (datatype 22) to the top cell of the streamed GDS. It works on tiles of 100 um, four at a time, with the shapes of each tile and a border of 3 um.

On Metal1 to Metal5 the free area is what lies at least 0.42 um from drawn metal, pins and slits, 0.42 um from the existing fill, and 1.2 um from the macros, which are not filled. Rectangles are placed largest first, from 5 x 5 um down to 1 x 1 um, until the tile holds 40% of the layer (``DENSITY_TARGET``), so that sparse tiles are brought up without filling every free spot. TopMetal2 is never touched.

Activ filler is placed only outside the box of every instance (cells, filler cells, taps and macros), in the core margin, the macro halos and the channels. It keeps 1.1 um from GatPoly and Cont, 1.0 um from NWell, nBuLay and TRANS, 0.42 um from drawn Activ, 1.5 um from PWell:block, and 1.0 um between filler pieces. Every tile takes all the Activ filler that fits.

``make density-fill`` runs the script after the last ECO round (``make eco``). It reads ``6_1_merged.gds``, the GDS that ORFS ``do-gds`` streamed, and writes ``6_final.gds``, which the sign-off command reads as ``files.gds``, so that a second run starts from the same file. It took 4 minutes on 4 processes and writes its table to ``build/flow/reports/ihp-sg13g2/toe/eco/density_fill.rpt``.

3. Figures
==========

The runs are given in the following table.

========== ==================================================================================
Run        What was run
========== ==================================================================================
before     the sign-off command's density deck on the present final GDS (``6_final.gds`` of
           the ``eco`` variant), without the added filler
fill       ``make density-fill FLOW_THREADS=4`` on a copy of that build
after      ``signoff run signoff/toe.toml --only drc,lvs -j 4`` on the filled GDS
========== ==================================================================================

The densities before and after are given in the following table, from the density logs of the runs before and after and from the fill run's own table. The last column counts the windows of 800 x 800 um under 25% that the kit's deck flagged (MxFil.h).

========== ============ ============ ============ ============ ======================
Layer      Before       Fill         After        Rule         Windows under 25%
========== ============ ============ ============ ============ ======================
Activ      34.04%       35.58%       35.59%       35 to 55%    none
Metal1     28.59%       39.80%       39.81%       35 to 60%    none
Metal2     23.57%       39.45%       39.45%       35 to 60%    11 before, none after
Metal3     26.99%       38.91%       38.91%       35 to 60%    9 before, none after
Metal4     29.12%       40.23%       40.23%       35 to 60%    7 before, none after
Metal5     30.67%       39.58%       39.58%       35 to 60%    none
TopMetal1  40.00%       not changed  40.00%       25 to 70%    none
TopMetal2  0.00%        not changed  0.00%        25 to 70%    none flagged
GatPoly    22.21%       not changed  22.21%       at least 15% none
========== ============ ============ ============ ============ ======================

The fill run's own estimate of the worst window was 34.15% on Activ and 35.53% to 39.27% on the metals (Metal3 lowest).

4. Verdicts
===========

The first filler (run ``after`` above) was cut as free-form pieces of the free area.
LVS passed (12 of 12 items) and the density deck flagged only TM2.c, but the kit's extra
rules flagged the pieces' notches and necks: on Metal2 to Metal5 986, 473, 214 and 58
markers of MxFil.a1 (width under 1.0 um), 638, 214 and 11 of MxFil.b (space under
0.42 um) on Metal2 to Metal4, and 6 of AFil.a1 and 7 of AFil.b on Activ.

The script now places rectangles on a grid, from 5 x 5 um down to 1 x 1 um, which keeps
the width and space rules by construction. ``make density-fill FLOW_THREADS=3`` on the
same GDS, then ``signoff run signoff/toe.toml --only drc -j 3`` (run ``rectangles``,
87 minutes beside other runs) flagged only TM2.c, over the main rules, the extra rules
and the density deck. Its densities are given in the following table.

========== ============ ============
Layer      rectangles   Rule
========== ============ ============
Activ      35.27%       35 to 55%
Metal1     44.42%       35 to 60%
Metal2     35.86%       35 to 60%
Metal3     35.88%       35 to 60%
Metal4     40.68%       35 to 60%
Metal5     41.02%       35 to 60%
TopMetal1  40.00%       25 to 70%
TopMetal2  0.00%        25 to 70%
========== ============ ============

Activ, Metal2 and Metal3 pass with less than 0.9 points of margin, so a database with
more free area in the core can fall under 35%. The release run gives the figures of the
release database.

5. Decap cells
==============

On the release 1.1 layout at 9bb8ef8 the same filler left Activ at 34.72%, because that
layout has fewer logic cells, and the filler rectangles fit only outside every cell box.
The filler cells themselves carry 37% Activ (sg13g2_fill_8) and the decap cells 50%
(sg13g2_decap_8), so the last ECO round now turns a filler cell into a decap cell
wherever both of its neighbours in the row are filler or decap cells
(``flow/scripts/decaps.tcl``). No decap cell then abuts a logic cell, whose routed pins
could come within the Metal1 spacing of the decap cell's fingers. In the run at 146a960
the round placed 51,811 decap cells, the GDS filler added 37,163 um2 of Activ, and the
command's density deck read 37.27% Activ and flagged only TM2.c. Its main and extra
rules found no marker (``runs/release_1_1.rst``, section 9).

6. Filler designed for timing
=============================

6.1 What the extraction reads
-----------------------------

Up to release 1.1 the fill had two parts: OpenROAD ``density_fill`` in the database (2 x 5 um shapes, 1.0 um from other metal, on Metal1 to TopMetal1) and the GDS filler above, 0.42 um from drawn metal. The sign-off command's extraction (OpenRCX with the kit's ``IHP_rcx_patterns.rules``) reads neither. On the release 1.1 database, which holds 148,311 database fill shapes, it reported::

    [INFO RCX-0045] Extract 53934 nets, 331016 rsegs, 331016 caps, 481644 ccs

``make coupling-probe`` (``flow/scripts/coupling_probe.py``) extracts a lone wire of 500 um on each layer with the same rules. Two database fill shapes 0.42 um beside it add nothing on any layer, while the same rectangles drawn as VSS stripes double the wire's capacitance. The extraction therefore counts a filler shape only when it belongs to a net. Fill that the command's own timing includes is not available, so the filler's effect is bounded by a copy of the final database in which every filler rectangle of the GDS is a VSS stripe (``make fill-timing``). Grounded filler holds more charge than floating filler, so the copy's timing is the worse of the two.

6.2 Coupling against spacing
----------------------------

The probe gives the capacitance that two 5 um filler stripes add to a minimum-width wire, one on each side over its whole length, and that a 10 um plate on the next layer adds. The following table gives the probe's figures in fF per um. The lone wire reads 0.074 to 0.086 fF/um.

============== ======== ======== ======== ======== ========
Filler         Metal1   Metal2   Metal3   Metal4   Metal5
============== ======== ======== ======== ======== ========
0.42 um        0.069    0.087    0.090    0.092    0.094
0.60 um        0.043    0.057    0.058    0.062    0.063
1.00 um        0.018    0.025    0.026    0.029    0.031
1.50 um        0.009    0.011    0.013    0.014    0.015
2.00 um        0.000    0.004    0.006    0.005    0.006
3.00 um        0.000    0.000    0.000    0.000    0.000
plate above    0.030    0.030    0.036    0.036    0.024
plate below             0.036    0.019    0.019    0.019
============== ======== ======== ======== ======== ========

At the minimum spacing a wire's capacitance doubles. At 1.5 um the stripes add 11 to 21%, and beyond 3 um the extraction sees nothing. A plate on the next layer adds 25 to 47%, as much as stripes 0.8 um away, so the spacing on a wire's own layer alone does not bound the filler's effect.

6.3 Room away from the wires
----------------------------

The routing leaves little room far from its wires. The fill script first places every rectangle that the rules allow, up to 65% of each 100 um tile, and then ranks them by their distance to drawn metal: at least 3 um, at least 1.0 um, and closer. The following table gives the density each layer would reach with the rectangles of each rank and the ranks before it, from the script's log on the release 1.1 GDS without its database fill (run ``kc`` below).

========== ============ ============ ============ ===============
Layer      3 um         1.0 um       0.42 um      Rule
========== ============ ============ ============ ===============
Metal1     35.76%       37.36%       42.59%       35%, window 25%
Metal2     23.00%       27.18%       38.67%       35%, window 25%
Metal3     26.60%       29.72%       39.16%       35%, window 25%
Metal4     25.68%       32.35%       46.31%       35%, window 25%
Metal5     24.18%       29.98%       45.53%       35%, window 25%
========== ============ ============ ============ ===============

A hard spacing of 1.0 um or more to every wire can't meet the kit's minimum of 35% on Metal2 to Metal5. With 0.6 um the worst Metal2 window of 800 um reached 22.99%, under the 25% of MFil.h. The signal spacing is therefore a ranking and not a rule. Only the clock nets and the nets of paths near the setup limit get a hard keep-out.

6.4 Rules
---------

The database now takes fill on TopMetal1 only (``flow/fill_topmetal1.json``, the platform's rules for that layer). The GDS filler of Metal1 to Metal5 follows the rules of the following table.

======================================= =============== ==========================================
Rule                                    Value           Reason
======================================= =============== ==========================================
Space to drawn metal                    0.42 um         MFil.c, the kit's minimum
Space between filler                    0.42 um         MFil.b, the kit's minimum
Space to clock wires                    1.5 um          14 to 21% of a lone wire
Clear over and under clock wires        0.5 um          plate coupling, 25 to 47% of a lone wire
Space to critical wires                 1.0 um          31 to 42% of a lone wire, kept for density
Clear over and under critical wires     0.5 um          as for clock wires, waived last where a
                                                        window can't reach its goal
Critical nets                           setup slack     every net whose driver has it, on the
                                        under 0.5 ns    command's extraction
Order of use                            3 um, 1.0 um,   least coupling first
                                        0.42 um, over
                                        critical wires
Layer target                            37%             kit's 35% and 2 points
Window target                           25.5%           kit's 25% and 0.5 points
Tile cap                                65%             under the kit's window maximum of 75%
Macros                                  1.2 um clear    as before, not filled
======================================= =============== ==========================================

Each layer takes the lowest tile target that brings it to 37% and every window to 25.5%, first with rectangles of the first two ranks only. Only the tiles of windows that can't reach their goal that way take the next rank, 0.42 um from other wires, and then the last, over and under critical wires. The window margin is small because the Metal2 window beside the SRAM column reaches only about 25.8% with every rectangle that the rules allow. In release 1.4 the last rank gave 1.9% of the Metal2 filler and 2.0% of the Metal3 filler, and none on the other layers (``runs/release_1_4.rst``, section 3).

``make density-fill`` first runs the command's extraction on the final database, finds the critical nets there (``flow/scripts/critical_nets.tcl``) and writes the clock and critical wires (``flow/scripts/keepout_shapes.py``). On the release 1.1 database these were 1,507 clock nets with 222,318 um of wire and 1,308 critical nets with 74,624 um, then taken from the three worst paths to each endpoint. The critical nets are now every net whose driver has setup slack under 0.5 ns, 2,917 in release 1.4.

6.5 Effect on timing
--------------------

The runs of the following table are ``signoff run signoff/toe.toml --only parasitics,slack,clocks`` on copies of the release 1.1 database (9fb8845) with each filler as VSS stripes. The run without filler is the release run itself. Each filler was placed on the release 1.1 GDS with its own database fill taken out, except that of release 1.1, which keeps both parts.

============================== ========= ========= ========= ==========
Filler                         Setup,    Hold,     clk       Register
                               slow      fast      latency   skew
============================== ========= ========= ========= ==========
none (release run)             +0.114    +0.056    1.910     0.365
release 1.1                    -0.129    n/a       n/a       n/a
clock keep-out only            -0.055    +0.062    1.969     0.377
critical 1.0 um, not clear     -0.017    +0.064    1.969     0.377
critical 1.0 um, clear 0.5 um  +0.047    +0.062    1.970     0.377
============================== ========= ========= ========= ==========

Figures are in ns at the slow corner for setup, latency and skew, and at the fast corner for hold. The release 1.1 filler run stopped its report after the failed slack check, so its other figures are not given. The worst path of every run is ``u_request.check_signature[13]`` to ``u_order.check_hold``, whose nets gain 4 to 12% of capacitance in the run without clear zones. The clock latency grows by 60 ps in every run, mostly on the clock port's net (216 to 245 fF) and the tree's upper levels, which lie under the TopMetal1 fill of the database. Hold gains a little, since the data paths slow down more than the clock. ``flow/scripts/fill_timing.py``, which judges ``make fill-timing``, fails on the figures of the release 1.1 filler run (``make fill-timing-case``).

6.6 Rules after the change
--------------------------

``signoff run signoff/toe_fill.toml --only drc`` on the release 1.1 GDS with the filler of the clock keep-out run (before the critical keep-out was added) found no marker of the main, extra or density rules but TM2.c. Its densities equal the script's to 0.01 points: Metal1 37.08%, Metal2 37.00%, Metal3 37.09%, Metal4 37.26%, Metal5 37.12%, Activ 37.27% and TopMetal1 39.99%. ``flow/scripts/density_run.py`` passed on its report, with TM2.c open under its ``tool:`` row. On the release 1.1 GDS without its added filler (run ``nofill``) the same deck flagged M2.j to M5.j and M2Fil.h to M4Fil.h, and the script failed, as ``make density-run-case`` shows on those items. The release 1.2 run is in ``runs/release_1_2.rst``, section 6.

7. Not checked
==============

The filler is not in the extraction that the command's timing, the hand-off SPEF and the Liberty views use. Its effect is bounded by the grounded-filler copy (``make fill-timing``), whose figures are in the run record of each release. The kit's filler widths and spacings that its decks do not check (for example MFil.b) were taken from the kit's own filler script and not checked separately. TopMetal2 stays at 0%, under the 25% of TM2.c, because that layer is the chip's.
