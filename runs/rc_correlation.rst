=============================================
Wire RC against the sign-off extraction
=============================================

The flow's parasitic estimates were compared with the sign-off command's extraction, net by
net and path by path, and new wire and via values were fitted to it
(``flow/scripts/set_rc.tcl``). The runs and sessions named below are these.

* "release ae502e9": the build of ``make signoff`` in a clone of ae502e9, read only. Its
  base ``6_final.odb`` was extracted by ``signoff run --only parasitics`` (the first ECO
  round's files), and its ECO ``6_final.odb`` by the full run.
* "probe": OpenROAD sessions on the base ``6_final.odb`` of release ae502e9, with the slow
  Liberty only, that database's flow SDC and propagated clocks. Each either estimated
  parasitics (``estimate_parasitics -global_routing`` or ``-placement``) with the platform
  file or the fitted one, or read the command's slow SPEF of that database.
* "fit": ORFS from synthesis through global route and on to the final database, in a
  scratch work folder on 4 threads, RTL of df64c6c (the two-stage register read), the flow
  SDC and restricted Liberty of release ae502e9, and ``LAYER_PARASITICS_FILE`` set to the
  fitted file. Everything else was as in ``flow/config.mk``.

1. Extraction
=============

The command extracts with OpenRCX and the kit's rules, with 20 ohm a cut on Via1 to Via4.
Its three SPEF files differ only in their capacitance unit: the slow one is the typical
one with capacitance scaled by 1.12 and the fast one by 0.88, and resistance is the same
in all three. The values were therefore fitted to the typical file, and ``set_rc.tcl``
gives each corner of a session the same scale (slow 1.12, fast 0.88, and 1.12 for any
other corner name, so that a one-corner session stays pessimistic for setup). Each
corner of the flow then matches its own SPEF, and the slow corner, which the setup
repair works on, is the max-RC one.

2. Fitted values
================

Each value is a least-squares fit, over the routed signal nets longer than 20 um of
release ae502e9's base database, of the extracted total capacitance and total resistance
of a net against its lengths. The values in the file come from the 18,345 of these nets
whose names hold no escaped bracket. A later fit over all 25,258 moved no value by more
than 4%, and the file was left as it was run. The extraction column and the length
ratios are from all nets. Routed lengths per layer come from the database's wires. The
lengths that an estimate sees were measured by the estimator itself, in sessions that
gave one layer (or one direction) a unit capacitance and the others none: the
global-route estimate then writes each net's length on that layer, and the placement
estimate its Steiner length. A session with unit via resistance counted the estimate's
vias.

The values, at the typical corner, are given in the following table.

=============== ================= ================= ================= =================
Layer           platform          extraction,       fitted,           ratio of lengths,
                (ohm/um, fF/um)   routed lengths    estimate lengths  estimate / routed
=============== ================= ================= ================= =================
Metal2          2.535   0.169     0.439   0.146     0.49    0.108     1.62
Metal3          1.543   0.183     0.440   0.163     0.42    0.161     0.99
Metal4          0.631   0.166     0.435   0.156     0.47    0.154     1.01
Metal5          0.684   0.086     0.440   0.182     0.48    0.181     1.01
Via1 to Via4    2 ohm             20 ohm            16 ohm            1.3 (vias)
signal wire     2.073   0.173     --                0.49    0.184     0.93 (Steiner)
clock wire      2.486   0.145     --                0.48    0.175     0.97 (Steiner)
=============== ================= ================= ================= =================

The extraction gives 0.44 ohm/um on every routing layer at minimum width, where the
platform file has 0.63 to 2.5 ohm/um, and it gives Metal5 twice the platform's
capacitance. Global route counts 931 mm of Metal2 on signal nets where 575 mm are
routed, so Metal2 carries a low fitted capacitance. Metal1 is not routed
and could not be fitted. It keeps Metal2's extracted capacitance and 0.72 ohm/um, its
sheet resistance scaled as on the other layers. The wire values of the placement
estimate include the 7% (signal) and 3% (clock) by which routes are longer than Steiner
trees. The placement estimate has no vias, so its total resistance of a net stays below
the extracted one (about 0.5 of it on nets over 300 um) while its wire resistance per
unit length matches.

3. Estimates on the same database
=================================

The probes compare each estimate with the extraction on one database and one netlist.
The path is the worst of release ae502e9, ``u_apb.reg_address[2]`` to
``u_apb.held_read_data[13]``. Slack is from the flow SDC, so the extracted path reads
-1.327 ns here against -1.203 ns in the command's own report. Capacitance and
resistance are the sums over the nets longer than 300 um, as a ratio of estimate to
extraction.

=================================== ========== ========== ========== ========== ==========
Figure (slow corner)                route,     route,     placement, placement, extracted,
                                    platform   fitted     platform   fitted     slow SPEF
=================================== ========== ========== ========== ========== ==========
slack of the path (ns)              +0.314     -1.049     +0.137     -0.355     -1.327
worst setup slack (ns)              -0.153     -1.237     -0.540     -1.022     -1.327
setup TNS (ns)                      -1.9       -48.4      -0.7       -52.8      -34.0
C, signal nets (1,964)              0.74       1.00       0.82       0.98       1
R, signal nets                      0.99       1.00       1.79       0.54       1
C, clock nets (130)                 0.80       1.11       0.80       1.04       1
R, clock nets                       0.72       1.01       1.45       0.43       1
=================================== ========== ========== ========== ========== ==========

With the fitted file the global-route estimate reads the worst slack within 0.09 ns of the
extraction, against 1.17 ns with the platform file. The path is 0.28 ns short of the
extraction. Most of that is the last net, ``net17160`` (895 um, 92% on Metal5), which
extracts at 245 fF (0.27 fF/um) where global route estimates 182 fF. Why that net reads
so far above the average was not examined. The sampled nets below show the same at net level
(C in fF, R in ohm, estimates at global route).

======================= ====== =================== ========= ========= ========= ===========
Net                     routed layers              extracted platform  fitted    R extracted,
                        (um)                       C         C         C         R fitted
======================= ====== =================== ========= ========= ========= ===========
``reg_address[2]``      966    Metal5 79%          159       102       190       926, 880
``net18646``            1,042  Metal4/5 34/64%     192       120       200       701, 722
``net17160``            895    Metal5 92%          245       85        182       554, 595
``clk``                 759    Metal4/5 25/74%     75        82        149       494, 525
``clknet_0_clk_regs``   380    Metal5 99%          64        34        77        408, 425
``net4``                2,352  Metal3/5 40/45%     370       320       446       1227, 1263
SRAM ``DOUT``, 6 nets   44-48  Metal2/3            5-9       8-10      7-8       77-82, 86-105
======================= ====== =================== ========= ========= ========= ===========

4. Clock tree
=============

The clock report was run on release ae502e9's base tree, at the tree stage with each file
and on the routed database with the command's slow SPEF, with the slow corner alone
loaded.

=========================== ================ ================ ======================
Insertion (ns, slow)        4_cts, platform  4_cts, fitted    6_final, slow SPEF
=========================== ================ ================ ======================
southwest register          2.676            2.100            2.247
southeast register          2.343            2.000            1.990
northwest register          2.352            1.991            2.027
northeast register          2.310            1.989            1.939
largest                     2.676            2.193            2.508
register skew               0.524            0.302            0.643
=========================== ================ ================ ======================

With the fitted file the four corner registers are within 0.15 ns of the extraction.
The skew is not, because of one net. The clock gate ``u_regs.u_config_gate.u_gate``
(287 registers) is fed by ``clknet_2_1_1_clk``, whose pins lie 507 um apart but whose
route is 2,279 um long (1,243 um on Metal5) and loads its driver with 0.451 pF. That adds about
0.5 ns ahead of the gate, which neither estimate sees (placement estimates the net at
0.12 pF). The cause of the detour was not looked into.

5. Clock report on the final database
=====================================

The ``extracted`` option of the clock report ran ``extract_parasitics`` but never read
the result into the timer, so release ae502e9's 1.545 ns and 0.317 ns were timed without
wire parasitics. The same script with only the slow corner loaded gave the same figures
again. The report now reads the command's SPEF of one corner a session. On release
ae502e9's final database it gives the figures below.

=========================== ================== ================== ==================
Figure (ns)                 old, no wires      slow SPEF          fast SPEF
=========================== ================== ================== ==================
insertion, largest          1.545              2.469              1.199
register skew (limit 0.6)   0.317              0.623 (miss)       0.359
macro clock pins            1.354 to 1.545     1.942 to 2.469     0.901 to 1.184
=========================== ================== ================== ==================

The slow skew includes the 5% late derate of the SDC. The command's own
``clock_skew_ns`` for that run is 0.586 ns.

The clock statistics of the same database, with the slow SPEF and the tool's default
activities (inputs 0.1, not a workload), are given in the following table.

=================================== ================================================
Figure                              release ae502e9, final database
=================================== ================================================
tree buffers / clock gates          1,636 / 34 (and 731 dummy loads, 8,958 um2)
tree area                           75,258 um2, 8.0% of standard-cell area
registers behind a clock gate       2,431 of 7,241 (33.6%)
clock power, slow corner            29.0 mW of 175.1 mW (16.6%)
clock power, typical corner         36.7 mW of 201.7 mW (18.2%)
=================================== ================================================

6. Flow with the fitted values
==============================

The fit run took the flow from synthesis to the final database with the fitted values.
Its figures are set against those of release ae502e9 in the following table. The RTL of
the two differs in the APB register read, so the worst paths differ, and correlation is
judged on each layout's own paths. Flow figures are from each run's logs and reports,
extracted ones from the command's SPEF of each routed (pre-ECO) database.

================================================== ===================== =====================
Figure (slow corner)                               release ae502e9       fit
================================================== ===================== =====================
tree stage, largest insertion / skew (ns)          2.676 / 0.524         2.203 / 0.356
after tree repair, setup WNS (ns) / hold buffers   +0.013 / 1,511        +0.032 / 1,402
global route, WNS / TNS (ns)                       -0.15 / -1.88         -0.10 / -0.69
global-route repair, buffers / hold buffers        119 / 89              5 / 30
detailed route                                     17.3 min, 8 threads   32.5 min, 4 threads
extracted, worst slack / TNS (ns, flow SDC)        -1.327 / -34.0        -0.018 / -0.05
extracted, command's setup report (func)           -1.203                +0.331
extracted, largest insertion / skew (ns)           2.508 / 0.643         2.357 / 0.431
extracted, fast corner, insertion / skew (ns)      not run               1.147 / 0.270
gap, global-route worst to extracted worst (ns)    1.17                  0.08
================================================== ===================== =====================

On the fit run's five worst register paths of clk, the global-route estimate reads
0.049 to 0.132 ns where the extraction reads 0.178 to 0.189 ns, 0.05 to 0.13 ns
pessimistic. Its five worst recovery paths are within 0.03 ns. At the tree stage the
four corner registers read 2.01 to 2.14 ns against 1.93 to 2.15 ns extracted. The
largest insertion is 0.15 ns short (a macro clock pin) and the skew 0.08 ns short.

The latest register of the fit run, extracted, is ``u_payload0.read_data[12]`` at
2.223 ns. The gate net of section 4 was not looked at on this layout.

7. Release flow
===============

``make signoff`` in a clean clone of 7e7d083 beside the checkout (8 threads) was the
first full run with the fitted values, with the two-stage register read and the core
grid's Metal5 stripes. Its base database, before the ECO, gave the figures below. The
flow's figures are from its logs and reports, the extracted ones from the command's
extraction of the routed base database (``build/signoff/eco1_parasitics``), the clock
figures from ``clock_report.tcl`` on the tree stage with placement estimates and on the
routed base with the command's SPEF, one corner a session.

================================================== =====================
Figure                                             make signoff, 7e7d083
================================================== =====================
tree stage, largest insertion / skew, slow (ns)    2.207 / 0.355
tree stage, largest insertion / skew, fast (ns)    1.033 / 0.203
after tree repair, setup / hold (ns)               +0.118 / +0.008
global route, worst setup / TNS (ns)               +0.03 / 0.00
flow's final report, worst setup (ns)              +0.30
extracted, command's setup, func slow (ns)         +0.273
extracted, command's hold, fast (ns)               -0.035 (table A_DIN)
extracted, largest insertion / skew, slow (ns)     2.259 / 0.533
extracted, largest insertion / skew, fast (ns)     1.121 / 0.324
global-route repair, design / timing buffers       33 / 20
================================================== =====================

The tree stage's largest insertion is within 0.06 ns of the extraction at the slow
corner and 0.09 ns at the fast one. The skew is not: the earliest register
(``u_response.select_record[5]``) reads 1.702 ns extracted, about 0.15 ns earlier than
estimated, so the extracted skew is 0.18 ns larger. The flow's final report is within
0.03 ns of the extraction. The worst setup at global route is 0.24 ns pessimistic
against the extraction, because the repair at global route stops once every endpoint
meets its target of zero, so the flow's worst figure there is set by the repair and not
by the estimate. The aim of a routed base within 0.15 ns of setup closure is met with
+0.273 ns, and only hold at the SRAM inputs was left to the ECO.

8. Liberty revision
===================

The flow reads the kit's standard-cell Liberty (``sg13g2_stdcell``, revision 0.1.4), cut
down to the restricted list by ``flow/scripts/restrict_library.py``. The sign-off command
reads the flow platform's copy of the same library, revision 0.1.3, whose timing tables
are the same but whose input pins carry a single capacitance where revision 0.1.4 gives a
range (``sg13g2_buf_1`` pin A: 2.557 fF against 2.384 to 2.691 fF on the rise). Every
stage, the ECO, the own clock report, the worst-endpoint report and the hand-off
abstracts therefore time with revision 0.1.4, and the command with 0.1.3.

The base database of the release run of 795128f was timed in OpenROAD with the command's
slow extraction of it (``build/signoff/eco1_parasitics``) and the functional constraints,
once with each revision and nothing else changed. The worst setup path runs from
``u_response.x0_data[49]`` to ``u_sched.read_pointer[23]`` with either.

================================================== ============== ==============
Figure (base database, command's slow SPEF)        revision 0.1.3 revision 0.1.4
================================================== ============== ==============
worst setup, func slow (ns)                        +0.273         +0.047
load of ``clkbuf_7_22__f_clk_regs`` (fF)           149.2          155.4
load of ``u_response.x0_data[49]`` Q (fF)          9.67           10.0
================================================== ============== ==============

The figure with revision 0.1.3 equals the command's own (+0.2728 ns). With revision
0.1.4 every load on the path reads about 4% higher and the path 0.226 ns slower, so the
flow's and the ECO's setup figures are pessimistic against the command's by about that
much on long paths. The comparisons of sections 5 to 7, which set the flow's timing
against the command's, mix this difference with the wire estimates; the wire values
themselves were fitted net by net against the SPEF and do not depend on it.

9. Not done
===========

* The values were fitted on one layout and checked on a second one (the fit run). No
  other design was tried.
* Metal1 is not fitted, since neither layout routes on it.
* The fit run stopped at the routed database and its extraction. The ECO, the hand-off
  views and the rest of the sign-off were not run on it. Its extraction was made by
  ``signoff run --only parasitics`` on that database.
* ORFS's detailed-placement step sources the platform's ``setRC.tcl`` after loading the
  design, so that step's metrics still use the platform values. No timing-driven command
  runs in it.
* The detour of ``clknet_2_1_1_clk`` on release ae502e9 was not traced to its cause.
* The clock power uses the tool's default activities, not a workload. The command's own
  workload figure for release ae502e9 is 33.7 mW of clock in 69.3 mW.
* The final clock check of release ae502e9, run again with the command's SPEF, misses
  the skew limit at the slow corner (0.623 ns, 0.643 ns before the ECO).
