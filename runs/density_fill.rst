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

6. Not checked
==============

The filler added to the GDS is not in the database. The sign-off command's extraction, the timing checks and the hand-off SPEF and Liberty views therefore leave out its coupling. On Metal1 to Metal5 it lies 0.42 um from signal wires, closer than the 1.0 um of the database's fill, so the block's real wire capacitance is somewhat higher than the one timed. This was not measured.

TopMetal2 stays at 0%, under the 25% of TM2.c, because that layer is the chip's. The kit's filler widths and spacings that its decks do not check (for example MFil.b) were taken from the kit's own filler script and not checked separately.
