=====================================
Power grid without core Metal5 straps
=====================================

1. Run
======

The first floorplan of the bring-up netlist built the grid with Metal1 followpins, Metal5 straps over the whole core (2.2 um every 50.4 um), TopMetal1 straps and the SRAM grid. pdngen stopped in the power grid step::

    [WARNING PDN-0178] Remaining channel (1566.7200, 14.9000) - (2009.7600, 30.4600) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (823.6800, 234.1400) - (843.3600, 392.9000) on Metal1 for nets: VSS, VDD
    [ERROR PDN-0179] Unable to repair all channels.

2. Cause and fix
================

The core Metal5 straps run parallel to the followpins and are cut at every SRAM, which leaves followpin stretches that pdngen counts as channels and cannot fill. Two trials on the same database isolated it. Without the SRAM grid the error stayed, and without the core Metal5 straps it went away. The core grid now connects the followpins directly to TopMetal1, and Metal5 straps are drawn only in the SRAM grid, where they cross the VDD!, VDDARRAY! and VSS! pins on Metal4. Metal5 over the cell rows is left to signals.

The outcome of each trial is given in the following table.

========================================== ==================
Grid                                       pdngen
========================================== ==================
core Metal5 straps and SRAM grid           PDN-0179
core Metal5 straps, no SRAM grid           PDN-0179
no core Metal5 straps, SRAM grid           passes, no PDN-0178
========================================== ==================

3. Not checked
==============

Static IR drop of the grid without core Metal5 straps has not been analysed. The bring-up netlist was a stand-in with the real ports and macros, and the grid was rebuilt on the real RTL without a warning.
