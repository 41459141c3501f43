=========================================================
Release 1.1: one Liberty revision, clock tree and gating
=========================================================

Release 1.1 keeps the floorplan, the constraints and the ports of release 1.0
(795128f). It changes the Liberty files that the sign-off command reads, the clock
tree settings, one register at the response header, and the density fill of the GDS.
The clock gating of every enabled register group was built and verified on the RTL, but
its tree missed the insertion and skew limits and it is not in the release (section 5).
The testbench is the locked one of 260e68d.

1. Record at 260e68d
====================

``make signoff`` at 260e68d rebuilds the release 1.0 block to the digit, but its
``record`` check failed on ``power_mw`` (72.52 against the recorded 70.19 mW). The
bench checks added after 795128f drive noise on the idle PHY receive lines, so the
sustained workload toggles more nets. ``signoff run signoff/toe.toml --record`` was run
at 260e68d on the unchanged release database (run ``record 260e68d``). It ended with
SIGNOFF PASS toe: 29 passed and wrote ``runs/signoff.csv`` again. Only the power moved,
as the following table shows.

======================== ================ ================
Figure                   release 795128f  record 260e68d
======================== ================ ================
power_mw                 70.19            72.52
clock_power_mw           34.40            34.40
combinational_power_mw   4.23             5.79
macro_power_mw           2.89             3.27
setup / hold slack (ns)  +0.230 / +0.060  +0.230 / +0.060
======================== ================ ================

From then on a commit that moves a recorded figure is followed by a run that records
it.

2. Liberty files
================

The flow, the ECO, the hand-off views and the own reports read the restricted
standard-cell views that ``flow/scripts/restrict_library.py`` derives from the kit
(revision 0.1.4) and the kit's SRAM views. Up to release 1.0 the sign-off command read
the flow platform's standard-cell copies (revision 0.1.3) and its patched copies of the
1P SRAM views. ``signoff/toe.toml`` now gives the command the same files, through
``[[corner]]`` ``lib`` for the standard cells and ``[[macro]]`` ``lib`` for the three
SRAM macros. ``make liberty-inventory`` lists what each reader read in a build, by
path, revision and hash, and fails on any file that is not on the flow's list. On the
build of release 1.0 it fails on the command's twelve platform files, as expected.
Section 8 gives its output for release 1.1.

The release 1.0 database, timed by the command on the kit's revision (run ``lib1``,
same database and extraction as release 795128f), is the starting point of this
release. Its figures are given in the following table.

================================= ================== ==================
Figure                            release 795128f    lib1 (rev. 0.1.4)
================================= ================== ==================
setup, func, slow                 +0.230 ns          +0.032 ns
hold, func, fast                  +0.060 ns          +0.023 ns
setup, func, typical              +1.852 ns          +1.736 ns
clk insertion / skew, slow        1.795 / 0.583 ns   1.794 / 0.582 ns
power, sustained workload         72.52 mW           73.21 mW
clock power                       34.40 mW           34.93 mW
================================= ================== ==================

Run ``lib1`` otherwise failed only on ``drc`` (the density rules, section 6) and on
``record``.

3. Worst setup path of release 1.0
==================================

``make trace-path TRACE_FROM='u_response.x0_sop*/Q'`` on the release 1.0 database with
the command's slow SPEF and revision 0.1.4 reports the path from ``u_response.x0_sop``
to ``u_sched.u_header`` A_ADDR[0] at +0.032 ns, 31 cells from 2.499 to 9.242 ns. The
script also lists the registers in the fanin of each stage, which places each stage in
the RTL. The stages are given in the following table.

=============== =========================================================== ==============
Arrival (ns)    RTL signal (unit)                                           Cells
=============== =========================================================== ==============
1.885 to 2.499  ``x0_sop`` clock to output (response, X0 register)          1
2.499 to 3.883  ``header_beat = x0_valid & x0_sop`` (response)              4, 2 of them hold buffers
3.883 to 4.345  ``rx_response``, the FTYPE compare of ``x0_data[51:48]``,
                into ``table_header_read`` (response)                       3
4.345 to 4.673  ``table_write_grant``, with ``timeout_pending`` (response)  2
4.673 to 5.472  ``alloc_valid = r2_allocate && table_write_grant`` and
                ``header_valid`` (request, with ``u_order.check_hold``)     4
5.472 to 8.482  ``fetch`` and ``fetch_queue`` of the header rings, which
                yield to ``header_valid`` (scheduler, with credits,
                watermarks, ring counts)                                    12
8.482 to 8.543  ``header_address`` select (scheduler)                       1
8.543 to 9.242  four buffers to the macro pin, three of them hold buffers   4
=============== =========================================================== ==============

Seven hold buffers on this path add 1.55 ns. The first two sit on ``x0_sop`` itself,
whose other loads are the X2 registers one short step away. The response header's claim
on the table port (``table_header_read``) is now decoded at the PHY port into a register
of its own (``x0_response_header``, commit b3cec92), which takes the first two stages
off the path. The bench passes unchanged, because the claim still falls in the same
cycle.

4. Clock tree
=============

The tree settings and their derivation from the flop density are in
``runs/clock_tree.rst``. At the tree stage of the release 1.0 placement the new
settings give 1,450 tree buffers (130 buf_2, 890 buf_4, 428 buf_8, 2 buf_16) against
1,632 buf_16, no dummy loads against 747, and a third of the tree area. Section 8 gives
the routed figures of release 1.1.

5. Clock gating
===============

Every register group that loads under an enable was put behind ``toe_clock_gate``, with
the test enable on ``scan_en`` as before (commit d7c356a, specification section 8.1 at
that commit). ``flow/scripts/gated_flops.py`` counts the flops behind a gate in the
synthesized netlist, as the following table shows.

========================= ============== ==============
Figure                    260e68d        d7c356a
========================= ============== ==============
flops                     7,389          7,388
flops behind a gate       2,431 (32.9%)  6,187 (83.7%)
clock gates               34             96
synthesized cells         49,350         43,353
========================= ============== ==============

The locked bench, coverage (99.87% and 99.34%) and both mutant draws passed on the
gated RTL. The second draw (``--seed 2``) caught 27 of 30 over all modules, against 29
at 260e68d, because two mutants of a held value take effect only when another event
opens the gate (``runs/mutants.rst``, section 6).

The gated RTL was placed and its tree built with the settings of section 4 (run
``gated cts``, on the tree-stage database with placement parasitics). Each gated net
gets a tree of its own, three to four levels of buffers behind the gate, and the
builder delays the parent branches to match. The registers of the slow corner spread
from 2.27 to 3.17 ns, as the following table shows.

=============================================== ============= =============
Tree settings on the gated RTL                  Insertion     Register skew
=============================================== ============= =============
section 4 settings                              3.016 ns      0.743 ns
release 1.0 settings (buf_16, dummy loads)      2.753 ns      0.723 ns
section 4 with buf_16 tree and root buffers     2.796 ns      0.720 ns
section 4 with ``-delay_buffer_derate 0``       3.016 ns      0.743 ns
section 4 with ``-no_insertion_delay``          3.051 ns      1.265 ns
limit (slow corner)                             2.7 ns        0.6 ns
=============================================== ============= =============

The latest registers are the 27 flops of the RX data tracking (``u_rx_data_gate``),
behind two delay buffers that the builder put in front of their gate, and then the
entries of the ordering unit. Release 1.0 gained about 0.25 ns of skew between the
tree stage and the routed block, so none of these trees could meet the limits. Release
1.1 therefore keeps the gating of release 1.0 (pending-entry array, order lists and
register file), together with the response-header register of section 3. The gated
RTL stays at d7c356a for a tree that balances gated nets, which the flow does not yet
have. The gated share and the clock power aims are listed in ``signoff/pending``.

A fifth trial split every gate into clones of at most eight flops that lie close
together (``make clone-gates``, ``flow/scripts/clone_clock_gates.tcl``), on the placement
of the gated RTL at b3cec92 with the flow of f0a8f0c, before the tree stage, so that no
gated net needs a deep tree of its own (runs ``gated``, ``clone`` and ``clone_s150``, at
three threads). The figures at the slow corner on the tree stage, with placement
parasitics and the tool's default activities, are given in the following table.

=============================== ============ ============ =====================
Figure                          gated        clone        clone_s150 (150 um)
=============================== ============ ============ =====================
clock gates                     96           813          1,006
insertion, slow                 3.016 ns     2.696 ns     2.697 ns
register skew, slow             0.743 ns     0.433 ns     0.451 ns
register skew, typical / fast   0.481/0.274  0.271/0.191  0.260/0.145 ns
tree buffers                    1,998        3,058        3,678
tree area with the gates        35,308 um2   71,422 um2   86,338 um2
clock power, typical            16.14 mW     26.04 mW     29.90 mW
hold buffers after the tree     898          1,130        1,361
=============================== ============ ============ =====================

The clones bring the tree inside both limits, but with 3 ps of insertion to spare on
the tree stage, where release 1.0 later gained about 0.25 ns of skew, and with 1.6 to
1.9 times the clock power of the gated tree. Each clone still gets a small tree of a
root and two leaves, because sg13g2_slgcp_1 cannot drive eight flops within the sink
slew (5,361 sinks over 0.15 ns when the gates were made leaves). Enable timing of the
moved gates on a routed block was not checked. Cloning therefore does not bring the
clock power under that of the release 1.1 tree, and it was not taken into the release.

6. Density fill
===============

The kit's density rules are checked on the final GDS. The fill and its figures are in
``runs/density_fill.rst``. The global TopMetal2 density (TM2.c) stays at 0% because
TopMetal2 is the chip's layer, and that item is listed in ``signoff/pending``.

7. Power
========

The command's power comes from the sustained workload run (``+test=workload``).
``signoff/toe_light.toml`` takes the activity of the ``apb`` run instead, in which
registers are read and written while the data path is idle, and
``signoff run signoff/toe_light.toml --only power`` gives the power of that lightly
loaded run. The figures are given in the following table.

=========================== ============================ ============================
Figure                      release 1.0 database (lib1)  release 1.1
=========================== ============================ ============================
power, sustained workload   73.21 mW                     51.91 mW
clock part                  34.93 mW                     14.00 mW
power, ``apb`` run          66.82 mW                     not run
clock part                  34.07 mW                     not run
=========================== ============================ ============================

In release 1.0 the clock part barely changes between the two runs, because only 32.9%
of the registers sit behind a gate and the tree itself toggles every cycle.

8. Release run
==============

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was started at 15:52 UTC in a clean
clone of 9bb8ef8 beside the project checkout, with an empty build folder (run
``release 9bb8ef8``). Two earlier starts of this release, at 0e05cfe and 65d8a26, were
stopped before routing: the first for the filler of section 6, the second for the
gated tree of section 5.

The sign-off command ended with **SIGNOFF FAIL toe: 26 passed; failed: antenna, drc,
electrical** (not applicable: frozen, rebuilt, levels, faults, record). Its failures
are given in the following table.

============ ======================================================= ==================================
Check        Item                                                    Cause
============ ======================================================= ==================================
antenna      3 nets on Metal3, ratios 200.09, 331.17 and 245.95      the ECO's one ``repair_antennas``
             against 200 (at ``eco_buffer_826664``, ``place22196``,  pass left them, and its own
             ``hold26253``)                                          ``check_antennas`` found the same 3
                                                                     nets without failing the round
electrical   ``hold26251/X`` (sg13g2_buf_1) drives 346.2 fF at slow  a chain of hold buffers; the ECO
             and 309.9 fF at typical, against 300 fF                 sizes up by the estimate, which
                                                                     read it under the limit
drc          AFil.g, Activ 34.72% against 35%                        the filler of section 6 leaves
                                                                     0.28 points short on this layout
drc          TM2.c, TopMetal2 0% against 25%                         TopMetal2 is the chip's (pending)
============ ======================================================= ==================================

The release 1.1 figures against those of release 1.0 are given in the following table.

=================================== ================== ==================
Figure                              release 795128f    release 9bb8ef8
=================================== ================== ==================
Liberty, standard cells             0.1.3 (platform)   0.1.4 (kit)
setup, func, slow                   +0.230 ns          +0.082 ns
setup, shift, slow                  +4.607 ns          +4.744 ns
hold, fast                          +0.060 ns          +0.058 ns
clk latency / skew (command, slow)  1.795 / 0.583 ns   1.917 / 0.370 ns
power, sustained workload           70.19 mW           51.91 mW
clock power                         34.40 mW           14.00 mW
IR drop, worst rail                 0.085%             0.059%
cells as placed                     54,552             53,486
cell area                           942,916 um2        881,350 um2
die area                            2,907,119 um2      2,908,056 um2
Activ / Metal2 / Metal3 density     not checked        34.72 / 35.90 / 36.11%
=================================== ================== ==================

Release 1.0 read 72.52 mW with the bench of 260e68d, which release 1.1 uses, so the
power falls by 20.6 mW, and the clock part by 20.4 mW. The clock gating is that of
release 1.0, so the whole of the fall comes from the tree of section 4 and its sizes.
The clock power aim of 20 mW is met without the gating of section 5. The register skew
of the command (0.370 ns) is within the aim of 0.45 ns at the slow corner. The ECO's
first round still added two clock buffers for slew, against none aimed for.

``make liberty-inventory`` on the build of this run lists, for the flow, the ECO, the
hand-off views and the command, only the restricted standard-cell views of
``build/lib`` (revision 0.1.4) and the kit's SRAM views (1.0.4 for the 1P macros,
1.0.0 for the 2P macro). The command's patched power copies of the SRAM views trace to
the kit's files. No reader names a file of the flow platform. The inventory first took
the block's own timing views for files read, which its script now leaves out, and it
failed on the own clock reports, which had not yet run when it was made.

The run wrote ``runs/signoff.csv``, which is committed as written. Release 1.1 is not
signed off. The fixes are a loop of ``repair_antennas`` until ``check_antennas`` is
clean, a capacitance repair on the extracted parasitics, and more Activ filler. None of
them was run, because no time was left for another run. The run then wrote the hand-off views and ran
every own check, and each passed: cells, hold buffers (1.72% of cell area), outline,
clock, scan, four-state, LEF and Liberty abstracts. The own clock report reads 2.506 ns
of largest insertion (the table macro's clock pin) and 0.367 ns of register skew at the
slow corner, and 1.058 and 0.160 ns at the fast corner, against 2.7 and 0.6 ns. The run
ended at 19:36 UTC (224 minutes) and ``make`` exited 2, because the command failed.

9. Fixes after the release run at 9bb8ef8
=========================================

The three failures of section 8 were mended in the ECO and in the last round's fill.

* Antennas. ``repair_antennas`` and a detailed route now repeat until
  ``check_antennas`` finds no net, and the round stops with an error after five passes.
* Capacitance. After the last hold repair, ``repair_design`` runs once more with a
  capacitance margin of 30% (``ECO_FINAL_CAP_MARGIN``), since the estimate of a hold
  buffer's net had read up to 15% low.
* Activ. Filler cells whose neighbours in the row are filler or decap cells become
  decap cells (``flow/scripts/decaps.tcl``), sg13g2_fill_4 as sg13g2_decap_4 and
  sg13g2_fill_8 as sg13g2_fill_1 with sg13g2_decap_8. The decap cells carry 50% Activ
  against 37% in sg13g2_fill_8. Their Metal1 fingers come within 0.13 um of their edges,
  so none is placed beside a logic cell, whose routed pins could then break M1.b. On the
  stock gcd design of the flow, placed and routed on the kit, the swap passed
  ``check_placement`` and the kit's main deck found no marker.

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a clean clone of 146a960 (run
``release 146a960``, 21:12 to 23:17 UTC) ended with **SIGNOFF FAIL toe: 27 passed;
failed: slack; open: drc**. Antenna, electrical and the density deck passed. The one
open drc item is TM2.c, now held by a pending row whose reason starts with ``tool:``,
because the command applies the kit's TopMetal2 minimum to a block whose limits leave
TopMetal2 to the chip. The outline check (no TopMetal2 shape in the final database) and
the LEF check (no TopMetal2 pin or obstruction in the abstract) stand in for it. The
densities of that run are given in the following table.

========== ============ ============
Layer      146a960      Rule
========== ============ ============
Activ      37.27%       35 to 55%
GatPoly    22.60%       at least 15%
Metal1     40.78%       35 to 60%
Metal2     35.88%       35 to 60%
Metal3     36.15%       35 to 60%
Metal4     40.67%       35 to 60%
Metal5     40.98%       35 to 60%
TopMetal1  39.99%       25 to 70%
TopMetal2  0.00%        25 to 70%
========== ============ ============

The ECO placed 51,811 decap cells in place of filler cells. The slack check failed on
one endpoint, hold at the fast corner in both modes::

    fail hold/func/fast_1p32V_m40C: -0.007072 ns (at least 0), u_response.rx_carry[14]$_DFFE_PN0P_/Q
         to u_response.u_rbuf0.u_macro/A_DIN[6]; 1 of 15322 endpoints miss

The ECO's own report had shown it (worst hold -0.008 ns after repair, against +0.009 ns
before). The wide-margin capacitance repair, which came after the last hold repair,
sped up the path through ``place22212`` and the slew buffer at the SRAM pin. Hold is now
repaired once more after it, with sg13g2_buf_1 left out so that the new hold buffers are
allowed 600 fF. Repeating that last ECO round on a copy of the run's build, with the
run's extraction of the first round (run ``eco test``), gave a worst hold of +0.080 ns in
the ECO's view, and ``signoff run --only slack,electrical,antenna`` passed all three, with setup
+0.132 ns and hold +0.062 ns. That round ran at four threads, the release run at twelve.

10. Release run at 9fb8845
==========================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was started at 22:42 UTC in a clean
clone of 9fb8845 beside the project checkout, with an empty build folder (run
``release 9fb8845``). It ended at 00:43 UTC (121 minutes) with **SIGNOFF OPEN toe: 28
passed; open: drc** (not applicable: frozen, rebuilt, levels, faults, record). The open
item is TM2.c, under its ``tool:`` row. Every own check passed, and ``make`` exited 0::

    signoff-run          pass
    handoff-views        pass
    final-cells          pass
    ...
    final-abstract       pass
    verdict              SIGNOFF OPEN toe (not signed off): 28 passed; open: drc; ...
    open items under tool rows only: not signed off

The ECO rounds reported the following.

======================================= ================== ==================
Item                                    round eco1         round eco
======================================= ================== ==================
worst hold in the ECO's view, after     +0.080 ns          +0.080 ns
clock / macro input / port buffers      2 / 49 / 7         0 / 13 / 0
cells added, nets changed               509, 1,896         61, 446
antenna repair passes (nets)            2 (24, then 2)     1 (4)
filler cells made decap cells           none               51,807
======================================= ================== ==================

The release figures of the command and of the own checks are given in the following
table, beside those of the release 1.0 run.

=================================== ================== ==================
Figure                              release 795128f    release 9fb8845
=================================== ================== ==================
Liberty, standard cells             0.1.3 (platform)   0.1.4 (kit)
setup, func, slow                   +0.230 ns          +0.114 ns
setup, shift, slow                  +4.607 ns          +4.646 ns
hold, fast                          +0.060 ns          +0.056 ns
clk latency / skew (command, slow)  1.795 / 0.583 ns   1.910 / 0.365 ns
power, sustained workload           70.19 mW           51.94 mW
clock power                         34.40 mW           13.99 mW
IR drop, VDD / VSS                  0.085 / 0.078%     0.105 / 0.054%
cells as placed                     54,552             53,502
cell area                           942,916 um2        881,778 um2
die area                            2,907,119 um2      2,908,056 um2
hold buffers (own check)            2.00%              1.74%
Activ density                       not checked        37.26% (fill run)
=================================== ================== ==================

The abstract check and the own clock report give the ``clk`` insertion at each corner
on the command's SPEF, as the following table shows. The minimum and maximum are the
abstract check's earliest and latest flat arrival at a clock pin (the latest is the
table macro's), and the skew is the own clock report's, over registers alone. The typical corner was run afterwards with ``make clock-report
CLOCK_CORNER=typ`` on the same database.

======  ================  ================  ===============
Corner  Insertion min     Insertion max     Register skew
======  ================  ================  ===============
slow    1.720 ns          2.487 ns          0.361 ns
typ     1.090 ns          1.557 ns          0.226 ns
fast    0.739 ns          1.049 ns          0.154 ns
======  ================  ================  ===============

Every corner is within the aims of 0.45 ns of skew and 2.7 ns of insertion. The ECO's
first round still added two clock buffers for slew, as at 9bb8ef8. ``make clock-stats``
at the slow corner on the final database counts 1,452 tree buffers (133 sg13g2_buf_2,
897 sg13g2_buf_4, 420 sg13g2_buf_8 and the 2 sg13g2_buf_16 of the ECO), no dummy load,
25,273 um2 of tree area, and 2,431 of 7,313 flops behind a gate. The clock nets of both
clocks are routed as follows (um)::

    clock wire um   Metal1 0 Metal2 51320 Metal3 65876 Metal4 49960 Metal5 54343, total 221500 over 1507 nets

The light-load power was taken with ``signoff run signoff/toe_light.toml --only power``
on the same database, with the activity of the bench run ``apb``: 46.07 mW, of which
13.68 mW in the clock, against 51.94 and 13.99 mW at the sustained workload.

The ten worst setup endpoints (func, slow) and hold endpoints (func, fast) of ``make
worst-endpoints`` on the release database are given below with their causes. At the
release that report read its worst hold as +0.024 ns at the PHY receive data inputs,
against the command's +0.056 ns over the block and +0.064 ns at ``phy_rx_data[47]``.
It read the mode's SDC before the SPEF, so ``at_mean_arrival`` chose as the port
reference ``u_order.g_entry[28].destination[0]/CLK``, whose clock arrives at 0.726 ns
(early, fast corner) on the extracted tree, where the command, with the SPEF read
first, chose ``u_axi_if.r_main[6]/CLK`` at 0.766 ns. The report now reads the SPEF
before and after the SDC, and on the release database it gives the command's slack at
every endpoint of both modes at the fast corner and of func at the slow one.

::

     1 +0.114  u_response.table_header_read/Q -> u_sched.read_pointer[17]/D    22 stages
     2 +0.146  u_response.table_header_read/Q -> u_sched.ring_count[23]/D      22 stages
     3 +0.156  u_response.table_header_read/Q -> u_sched.ring_count[21]/D      21 stages
     4 +0.167  u_response.table_header_read/Q -> u_sched.read_pointer[23]/D    22 stages
     5 +0.176  u_request.check_signature[13]/Q -> u_order.check_hold/D         20 stages
     6 +0.189  u_response.complete_valid/Q -> u_order.timeout_tag[4]/D        46 stages
     7 +0.195  u_response.complete_valid/Q -> u_order.timeout_tag[2]/D        46 stages
     8 +0.195  u_response.table_header_read/Q -> u_sched.read_pointer[22]/D    22 stages
     9 +0.203  u_sched.in_flight[0]/Q -> u_sched.stage1_beat[18]/D             22 stages
    10 +0.204  u_response.complete_valid/Q -> u_order.timeout_tag[3]/D        46 stages

Endpoints 1 to 4 and 8 are the header ring refill of section 3, which now starts at the
registered table claim (``table_header_read``) and ends at the ring pointers and counts.
Endpoint 5 is the hit check of a new request against the pending entries. Endpoints 6,
7 and 10 are the tag selection of a timeout after a completion, a 46-stage priority
chain across the entries. Endpoint 9 is the payload read issue of the scheduler. The
worst hold endpoint (+0.056 ns) is an SRAM data input of the response table
(``u_response.u_table.u_macro/A_DIN[48]``, from ``u_request.check_signature[14]``). The
other nine (+0.064 to +0.068 ns) are ``phy_rx_data`` inputs into the first receive stage
(``u_response.x0_data``), one to three cells from the port, which the port budget's
minimum input delay of 0 ns leaves with the least margin.

Release 1.1 is not signed off, because TM2.c stays open under its ``tool:`` row. The
run wrote ``runs/signoff.csv``, which is committed as written.
