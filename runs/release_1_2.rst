==========================================================
Release 1.2: filler designed for timing, block sign-off
==========================================================

Release 1.2 keeps the RTL, the constraints, the floorplan and the testbench of release
1.1 (9fb8845). It changes the metal filler and how it is timed, the way the kit's
density deck is run, two details of the clock tree, and the port setup of the endpoint
report.

1. Sign-off and the density deck
================================

The kit's density deck is a chip-level check. Its global TopMetal2 minimum (TM2.c, 25%)
concerns a layer that the requirements reserve for the chip and that the locked limits
keep out of the block (``top_supply_layer = TopMetal1``), and the command's deck can't
be limited to the layers that a block draws. ``signoff/toe.toml`` therefore checks the
block as release 1.0 did, with the kit's main and extra rules and LVS, and no density
deck. Its verdict is the block's sign-off verdict.

``signoff/toe_fill.toml`` includes ``toe.toml`` and adds ``[decks] density = true``
under the name ``toe-fill``. ``make signoff`` runs it with ``--only drc`` on the same
GDS after the main run, into ``build/signoff/fill``, and
``flow/scripts/density_run.py`` judges its report. Every main, extra and density rule
must pass except those under a ``toe-fill:`` row of ``signoff/pending`` whose reason
starts with ``tool:``. The one such row is TM2.c. The outline check (no TopMetal2 shape
in the final database) and the LEF check (no TopMetal2 pin or obstruction) stand in for
it. The density result is reported as open on TM2.c, not as a pass.

The judgement was seen to fail on the density run of the release 1.1 GDS without its
added filler (``signoff run signoff/toe_fill.toml --only drc``, run ``nofill``), which
flagged seven rules besides TM2.c::

    FAIL drc/rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' ...
    FAIL drc/rule/M2Fil.h: 10 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ...
    ...
    FAIL drc/rule/M5.j: 1 of '5.17. M5.j: Min. global Metal5 density [%]: 35.00.' ...

Its drc items are kept in ``tests/cases/density`` and ``make density-run-case`` (in CI)
fails the judgement on them. The ``toe:drc:rule/TM2.c`` row is removed.

2. Filler designed for timing
=============================

The design of the filler and its measurements on the release 1.1 database are in
``runs/density_fill.rst``, section 6. In short, the extraction of the sign-off command
reads no fill shape of the database, so neither the database fill of release 1.1 nor
the GDS filler was ever timed. With both as grounded metal the release 1.1 database
reads -0.129 ns of setup at the slow corner. The database now holds fill on TopMetal1
only. The GDS filler of Metal1 to Metal5 keeps 1.5 um from clock wires and 1.0 um from
the wires of setup paths within 0.5 ns of the limit, keeps the layers over and under
both clear for 0.5 um, takes the rectangles furthest from other wires first, and fills
each layer only to 37% and each window to 25.5%. On the release 1.1 database this
filler, grounded, reads +0.047 ns of setup and +0.062 ns of hold.

``make fill-timing`` (own check ``final-fill-timing`` of ``make signoff``) times the
filled layout. It writes every filler rectangle of the final GDS into a copy of the
final database as a VSS stripe (``flow/scripts/ground_fill.py``), runs the command's
extraction and timing on that copy (``signoff run --only parasitics,slack,clocks``,
variant ``eco-fill``), and the own clock report on both extractions at every corner.
``flow/scripts/fill_timing.py`` compares them and fails when setup or hold with the
filler is negative or the insertion or skew is over 2.7 or 0.6 ns, or when a figure is
missing. It was seen to fail on the release 1.1 filler (``make fill-timing-case``, in
CI).

3. Clock buffers of the first ECO round
=======================================

The two clock buffers that the first ECO round of release 1.1 added were both
sg13g2_buf_16 on ``clknet_0_pclk``, and both came from the ECO's fanout rule, not from
its slew rule. The pclk root drove all 16 leaf buffers of its H-tree, whose short
segments got no branch buffer. The two sg13g2_buf_16 of the tree stage were the leaf
sizing's, on two gated trees whose last-level buffers drive flops spread over 550 um.
The tree stage now regroups every clock net over the fanout limit of 8 and splits a leaf
that needs more than a buf_8, and it sizes the leaves again after timing repair. The
cause and the trial on the release 1.1 placement are in ``runs/clock_tree.rst``, section
6.

4. Port hold in the endpoint report
===================================

``make worst-endpoints`` read +0.024 ns of hold at the PHY receive inputs where the
command read +0.064 ns. The report read the mode's SDC before the SPEF, so
``at_mean_arrival`` chose a different port reference register, whose clock arrives 40
ps earlier on the extracted tree. It now reads the SPEF before and after the SDC, as
the command does, and on the release 1.1 database it gives the command's slack at every
endpoint (``runs/release_1_1.rst``, section 10).

5. Release run at 8844b54
=========================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was started at 04:00 UTC in a clean
clone of 8844b54 beside the project checkout, with an empty build folder (run
``release 8844b54``). It ended at 06:48 UTC (168 minutes). The sign-off command
ended with **SIGNOFF PASS toe: 29 passed** (not applicable: frozen, rebuilt, levels,
faults, record), and the density run with SIGNOFF PARTIAL toe-fill, open on TM2.c alone under its
``tool:`` row. Every own check
passed, and ``make`` exited 0::

    signoff-run          pass
    signoff-fill         pass
    handoff-views        pass
    final-cells          pass
    final-hold-buffers   pass
    final-outline        pass
    final-clock          pass
    final-scan           pass
    final-fourstate      pass
    final-lef            pass
    final-abstract       pass
    final-fill-timing    pass
    verdict              SIGNOFF PASS toe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO rounds reported the following.

======================================= ================== ==================
Item                                    round eco1         round eco
======================================= ================== ==================
worst setup / hold before repair        -0.025 / -0.057 ns +0.134 / +0.020 ns
worst setup / hold after repair         +0.041 / +0.080 ns +0.193 / +0.080 ns
clock / macro input / port buffers      0 / 55 / 7         0 / 6 / 0
cells added, nets changed               629, 2,363         52, 215
antenna repair passes (nets)            3 (21, 1, 1)       1 (4)
filler cells made decap cells           none               51,644
database fill                           none               17,115, TopMetal1
======================================= ================== ==================

The release figures of the command and of the own checks are given in the following
table, beside those of the release 1.1 run.

=================================== ================== ==================
Figure                              release 9fb8845    release 8844b54
=================================== ================== ==================
setup, func, slow                   +0.114 ns          +0.194 ns
setup, shift, slow                  +4.646 ns          +4.625 ns
hold, fast                          +0.056 ns          +0.053 ns
clk latency / skew (command, slow)  1.910 / 0.365 ns   2.031 / 0.329 ns
power, sustained workload           51.94 mW           51.91 mW
clock power                         13.99 mW           13.97 mW
IR drop, VDD / VSS                  0.105 / 0.054%     0.102 / 0.054%
cells as placed                     53,502             53,629
cell area                           881,778 um2        882,626 um2
die area                            2,908,056 um2      2,908,056 um2
tree buffers, of them sg13g2_buf_16 1,452, 2           1,454, 0
hold buffers (own check)            1.74%              1.84%
=================================== ================== ==================

Setup is 80 ps better than in release 1.1 because the second ECO round reached its
margin (+0.193 ns in its view), where in release 1.1 it stopped at +0.114 ns. Both
rounds added no clock buffer. ``make clock-stats`` at the slow corner on the final
database counts 1,454 tree buffers (130 sg13g2_buf_2, 902 sg13g2_buf_4, 422
sg13g2_buf_8), no dummy load, 25,275 um2 of tree area and 2,431 of 7,313 flops behind a
gate. The clock nets are routed as follows (um)::

    clock wire um   Metal1 0 Metal2 51301 Metal3 65719 Metal4 50073 Metal5 54540, total 221633 over 1509 nets

6. Filler of the release
========================

``make density-fill`` found 1,336 critical nets (561 paths within 0.5 ns of the setup
limit, 78,335 um of wire) and 1,509 clock nets (222,445 um), and placed the filler with
the clear zones of the critical wires on the first attempt. Its table is given below,
with the share of the added area by distance to drawn metal (3 um or more, 1.0 um or
more, closer).

========== ======== ======== =========== ========== ============ ======== ======== ========
Layer      Target   Shapes   Added um2   Density    Worst window Far      1.0 um   Closer
========== ======== ======== =========== ========== ============ ======== ======== ========
Activ      all      3,105    37,203      37.25%     35.95%       100%     0%       0%
Metal1     41.0%    10,948   96,799      37.03%     33.84%       59.8%    40.2%    0%
Metal2     51.5%    132,240  617,538     37.01%     25.62%       33.3%    17.0%    49.7%
Metal3     48.5%    118,732  497,392     37.09%     26.78%       36.4%    14.4%    49.2%
Metal4     39.0%    111,198  608,985     37.16%     30.80%       36.6%    22.0%    41.4%
Metal5     40.5%    101,263  636,598     37.01%     32.29%       40.3%    20.4%    39.2%
========== ======== ======== =========== ========== ============ ======== ======== ========

The density run (``signoff-fill``) flagged no rule but TM2.c, over the main, extra and
density rules, in 2,162 s. Its densities equal the fill script's to 0.02 points, as the
following lines of its log show::

    Activ      Density % = 37.26%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 37.05%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.01%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 37.09%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 37.16%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 37.01%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 39.99%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

``make fill-timing`` (own check ``final-fill-timing``) gave the following, with
the command's figures for slack and the own clock report for insertion and skew, each
on the release database without the filler and on its grounded-filler copy.

==================================== =============== =============== =================
Figure                               No filler       Filler          Change
==================================== =============== =============== =================
setup, func, slow                    +0.194          +0.114          -0.080
setup, func, typical                 +1.829          +1.789          -0.040
setup, func, fast                    +2.660          +2.636          -0.025
setup, shift, slow                   +4.625          +4.590          -0.036
hold, func, slow                     +0.264          +0.258          -0.006
hold, func, typical                  +0.153          +0.148          -0.006
hold, func, fast                     +0.053          +0.071          +0.018
clk insertion max / skew, slow       2.643 / 0.327   2.695 / 0.345   +0.052 / +0.018
clk insertion max / skew, typical    1.684 / 0.200   1.712 / 0.211   +0.028 / +0.011
clk insertion max / skew, fast       1.145 / 0.140   1.166 / 0.147   +0.021 / +0.007
==================================== =============== =============== =================

Figures are in ns. Shift hold equals func hold at every corner.

Setup and hold stay positive with the filler bound, and the insertion and skew stay
within 2.7 and 0.6 ns at every corner, so ``final-fill-timing`` passed. The setup loss
(80 ps) is the same as on the release 1.1 database (67 ps with this filler, 243 ps with
the filler of release 1.1). The largest insertion at the slow corner, at the clock pin
of the response table SRAM, reads 2.695 ns with the filler bound, 5 ps under the limit.
Without the filler it reads 2.643 ns, 156 ps more than in release 1.1 (2.487 ns), on a
tree of the same settings whose placement and ECO rounds differ. Its cause was not
traced in this release.

7. Worst endpoints
==================

The ten worst setup endpoints (func, slow) and hold endpoints (func, fast) of ``make
worst-endpoints`` on the release database are given below. They equal the command's
worst slacks (+0.194 and +0.053 ns). The shift mode's hold list is the same as func's.

::

     1 +0.194  u_response.complete_valid/Q -> u_order.timeout_tag[4]/D            46 stages
     2 +0.200  u_response.complete_valid/Q -> u_order.timeout_tag[2]/D            46 stages
     3 +0.208  u_response.complete_valid/Q -> u_order.timeout_tag[3]/D            46 stages
     4 +0.219  u_request.u_write.current[29]/Q -> u_request.u_write.code_selected[2]/D  40 stages
     5 +0.224  u_request.check_signature[14]/Q -> u_order.check_hold/D           16 stages
     6 +0.239  u_order.w_tag[3]/Q -> u_order.check_generation[1]/D               29 stages
     7 +0.246  u_request.u_write.current[29]/Q -> u_request.u_write.code_selected[1]/D  39 stages
     8 +0.247  u_sched.in_flight[0]/Q -> u_sched.stage1_beat[19]/D               22 stages
     9 +0.255  u_response.b_check_tag[0]/Q -> u_response.b_priority[29]/D        22 stages
    10 +0.258  u_response.complete[13]/Q -> u_response.select_status[1]/D        24 stages

Endpoints 1 to 3 are the tag selection of a timeout after a completion, the 46-stage
priority chain across the entries that was also among the ten worst of release 1.1.
Endpoints 4 and 7 are the write splitter's choice of the transaction code from the
current burst address. Endpoint 5 is the hit check of a new request against the pending
entries, and 6 the generation check of a write tag. Endpoint 8 is the payload read issue
of the scheduler, 9 the write response priority and 10 the status selection of a
completed entry. The header ring refill that led release 1.1 (+0.114 ns) is no longer among the ten
worst, so it reads more than +0.258 ns.

::

     1 +0.053  u_request.check_signature[9]/Q -> u_response.u_table.u_macro/A_DIN[43]   6 stages
     2 +0.057  u_response.rx_carry[8]/Q -> u_response.u_rbuf2.u_macro/A_DIN[0]         4 stages
     3 +0.073  axi_araddr[29] -> u_axi_if.ar_skid[46]/D                               2 stages
     4 +0.073  axi_araddr[14] -> u_axi_if.ar_skid[31]/D                               2 stages
     5 +0.074  axi_araddr[28] -> u_axi_if.ar_skid[45]/D                               2 stages
     6 +0.074  phy_rx_data[20] -> u_response.x0_data[20]/D                           1 stage
     7 +0.075  u_request.list_id[2]/Q -> u_response.u_table.u_macro/A_DIN[62]         10 stages
     8 +0.075  axi_araddr[26] -> u_axi_if.ar_skid[43]/D                               2 stages
     9 +0.076  axi_awaddr[4] -> u_axi_if.aw_skid[25]/D                                2 stages
    10 +0.076  axi_awaddr[19] -> u_axi_if.aw_skid[40]/D                               2 stages

The two worst are SRAM data inputs, whose hold time at the fast corner takes most of
the margin that the ECO's hold target of 0.08 ns left on its own estimate. The others
are port inputs one or two cells from the pin, into the AXI address skid registers and
the first PHY receive stage, which the minimum input delay of 0 ns leaves with the
least margin. The report's PHY receive hold (+0.074 ns) is now read as the command reads
it.

8. Not checked
==============

* The filler's own coupling is bounded, not extracted. The bound treats every filler
  rectangle as grounded, so the figures of section 6 are the worse case. The floating
  filler of the chip couples less.
* The density deck's window figures of the fill script were compared with the deck only
  through its global densities, which the deck prints. The deck prints a window only
  when it fails, so the margin of the worst Metal2 window (25.62% against 25%) is the
  script's own figure.
* The tree nets that are not leaves (11 of them read 0.12 to 0.18 ns at their loads on
  the tree-stage estimate) are not held to the leaf limit. The ECO judges the clock pins
  alone, and the command's clock slew check (at most 150 ps at typical) passed at
  81.9 ps.
* The largest ``clk`` insertion at the slow corner (2.643 ns, 2.695 ns with the filler
  bound, at the response table SRAM's clock pin) leaves 5 ps to the limit of 2.7 ns with
  the filler. Why it grew by 156 ps from release 1.1 was not traced.
* The light-load power (``toe_light.toml``) was not run on the release database.
* The second mutant draw was not run again, since the RTL and the bench are unchanged.
