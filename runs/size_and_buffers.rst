.. ---------------------------------------------------------------------------
.. size_and_buffers.rst  cells by unit and buffer chains at ae502e9
.. ---------------------------------------------------------------------------

=================================================
Cells by unit and buffer chains at commit ae502e9
=================================================

1. Runs
=======

The databases come from a complete run of ``make signoff`` at commit ae502e9, called
release-c here: the final database of the variant ``eco``, the placed database
``3_place.odb`` and the stage databases of the variant ``base``. Its final count of 54,919
cells equals that of release ae502e9 under Targets and results in the project
description. The databases were read by the following targets, from the tree of commit
e5c5b23 with the report scripts added, at 4 threads.

==========================  ==================================================================
Target                      Work
==========================  ==================================================================
``size-report``             Cells by unit and class of the final database, buffers by source
``size-report-placed``      The same for ``3_place.odb``
``buffer-chains``           Slack at global route before and after the chains are removed
``layout-pictures``         ``toe_layout.png`` from the final GDS, ``toe_congestion.png``
                            from the gcell grid of ``5_1_grt.odb``
==========================  ==================================================================

Cells are every instance except the eight macros and the fill cells, as in that count.
Antenna diodes are counted.

2. Cells by unit
================

Flops, macros, clock gates and tie cells keep the unit in their name (``u_order.age[0]``,
or the name of the tied load). Synthesis flattens the block, so the combinational cells
and every cell that the flow added are unnamed. Each of them is given the unit of the
named cells that its output cone reaches, through unnamed cells only. Where that cone
reaches more than one unit or none, the input cone decides in the same way. A cell whose
two cones both span several units, or reach none, is not attributed. The reset
synchronizers count to the top level ``toe``, and both payload wrappers to ``u_payload``.

The final database is given in the following table.

=============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========
Unit           Flops   Logic  Buffers   Ties  Clock gates  Antenna  Macros   Cells  Area (um2)  Area (%)
=============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========
u_axi_if         519     699      818      0            0       12       0   2,048      50,056       5.3
u_request      1,376   6,730    2,999      0            0       46       0  11,151     177,158      18.9
u_order        1,474   3,465    2,175      0           32       11       0   7,157     163,301      17.4
u_sched          963   3,294    2,275    209            0        7       1   6,748     115,840      12.3
u_response     2,196  10,046    6,593  1,220            1       51       5  20,107     306,209      32.6
u_regs           559   1,506    1,283      0            1        1       0   3,350      62,279       6.6
u_apb            149   1,077      487     66            0        0       0   1,779      23,789       2.5
u_payload         64      10      647    444            0        1       2   1,166      13,448       1.4
toe               18       3       14      9            0        8       0      52       1,633       0.2
several units      0      45      796      0            0       33       0     874      19,474       2.1
none reached       0       0      421      0            0       66       0     487       6,247       0.7
total          7,318  26,875   18,508  1,948           34      236       8  54,919     939,435     100.0
=============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========

Of the 54,927 counted instances with the macros, 9,307 are attributed by name, 42,308 by
the output cone and 1,951 by the input cone. 1,361 (2.5%) are not. Those reaching several
units are mostly the fanout tree of ``scan_en`` (420 buffers) and the upper levels of the
``clk`` tree (336). Those reaching none are the 421 dummy loads of the clock tree and 66
antenna diodes on nets without a named cell.

The placed database is given in the following table.

=============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========
Unit           Flops   Logic  Buffers   Ties  Clock gates  Antenna  Macros   Cells  Area (um2)  Area (%)
=============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========
u_axi_if         519     699      647      0            0        0       0   1,865      47,606       5.8
u_request      1,376   6,730    2,635      0            0        0       0  10,741     167,866      20.3
u_order        1,474   3,465    1,385      0           32        0       0   6,356     142,144      17.2
u_sched          963   3,294    1,744    209            0        0       1   6,210     106,077      12.8
u_response     2,196  10,046    4,439  1,220            1        0       5  17,902     272,046      32.9
u_regs           559   1,506      729      0            1        0       0   2,795      54,258       6.6
u_apb            149   1,077      413     66            0        0       0   1,705      22,315       2.7
u_payload         64      10       98    444            0        0       2     616       8,368       1.0
toe               18       3       11      9            0        0       0      41       1,410       0.2
several units      0      45      453      0            0        0       0     498       3,672       0.4
total          7,318  26,875   12,554  1,948           34        0       8  48,729     825,762     100.0
=============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========

The response unit holds a third of the cells at both stages, and the request and ordering
units together another 36%. Buffers and inverters are 34% of the final cells.

3. Buffers and inverters by source
==================================

The source is told by the instance name. Each buffer is also dated by the first stage
database that holds it, which agrees with the name in every case. The final database is
given in the following table.

================  ======  ==========  =========  =====  =========  =====  =====  ===  =====  ====  ===
Source             Cells  Area (um2)  Cells (%)  synth  floorplan  place    cts  grt  route  eco1  eco
================  ======  ==========  =========  =====  =========  =====  =====  ===  =====  ====  ===
synthesis          4,618      25,735        8.4  4,618
port buffers         483       3,612        0.9                      483
placement repair   6,066      49,470       11.0                    6,066
design repair      1,429      11,411        2.6                    1,386      1   23           17    2
timing repair        141       1,301        0.3                              14  119            6    2
clock tree         2,380      83,637        4.3                           2,380
hold repair        3,314      24,324        6.0                           1,511  893          854   56
ECO                   77       1,332        0.1                                                73    4
total             18,508     200,821       33.7
================  ======  ==========  =========  =====  =========  =====  =====  ===  =====  ====  ===

The names are ``_NNN_`` for synthesis (inverters only, since its 10,139 buffers are
removed at the floorplan), ``input``, ``output`` and ``scan_out_buffer`` for the ports,
``place`` for placement repair, ``fanout``, ``wire``, ``load_slew`` and ``split`` for
repair_design, ``rebuffer`` for repair_timing, ``clkbuf``, ``clkload`` and ``delaybuf``
for the tree, ``hold`` and ``eco_`` for hold repair and the ECO's own buffers.

The largest groups have these causes, read from the logs:

* Placement repair. Timing-driven global placement keeps the buffers of its virtual
  repair_design (GPL-0101, "keep resizer changes at: 1"). The first of its two passes ran
  at an overflow of 0.634 and inserted 5,899 buffers in 964 nets, for 752 fanout
  violations against the Liberty limit of 8. These buffers are fanout trees (mean fanout
  5.8, one load in 10% of them), not chains.
* Hold repair. The restricted library has no delay cells (``sg13g2_dlygate4sd*`` are
  excluded), so hold repair strings ``sg13g2_buf_1`` cells, up to 20 in a row. The tree
  step added 1,511 and the first ECO round 854.
* Clock tree. Every one of the 1,614 ``clkbuf`` cells is ``sg13g2_buf_16``, which gives
  the tree 8.9% of the cell area. The tree also holds 734 ``clkload`` dummy loads.

4. Buffer chains
================

4.1 Chains found
----------------

A chain is a run of buffers in which each drives exactly one load, the next buffer, on a
signal net. Hold buffers are left out, since their delay is the purpose. A chain whose
buffers lie on average more than 25 um apart is a repeater chain along a long wire and
stays. The chains were listed by ``flow/scripts/remove_buffer_chains.tcl`` with
``BUFFER_CHAIN_MIN_LENGTH=2`` and ``BUFFER_CHAIN_REMOVE=0``. The following table counts
the chains of two buffers or more in the final database, by the sources of the first and
last buffer.

==========================  ======  =====  =======  ================================
First and last              Chains  Cells  Longest  Kind
==========================  ======  =====  =======  ================================
input, place                    58    116        2  46 clustered, 12 repeaters
place, wire                     17     39        3  repeaters
rebuffer, place                  7     32       20  clustered
place, eco_buffer                7     17        3  repeaters
place, place                     6     12        2  5 repeaters, 1 clustered
load_slew, eco_buffer            4      8        2  repeaters
rebuffer, rebuffer               2      6        4  clustered
input, fanout                    1      2        2  clustered
place, fanout                    1      2        2  clustered
==========================  ======  =====  =======  ================================

Only two chains are longer than three buffers, and both grew in the repair at global
route:

* ``rebuffer25211`` to ``place18284``, 20 ``sg13g2_buf_1``, on the side load of net
  ``_15803_`` (driver ``_51998_``, ``sg13g2_o21ai_1``, whose other load is ``_52004_``).
  All 20 lie in a box of 22 by 11 um near (1560, 718) um. ``place18284`` is from
  placement, ``rebuffer23553`` from the repair after the tree, and ``rebuffer25194`` to
  ``rebuffer25211`` from the repair at global route. The path through the chain ends at
  ``u_order.timeout_tag[0]``.
* ``rebuffer25143`` to ``rebuffer25140``, 4 ``sg13g2_buf_1``, 3.8 um apart on average,
  on the side load of net ``_23121_``. The path through it ends at
  ``u_request.u_write.leftover_selected[6]``, the last endpoint of that repair.

The repair at global route ran ``repair_timing -setup_margin 0.0 -hold_margin 0.05
-repair_tns 100`` with the moves UnbufferMove, SizeUpMove, SwapPinsMove, BufferMove,
CloneMove and SplitLoadMove. Its log shows 70 buffers inserted between iterations 50 and
146 while the worst slack stayed at -0.256 ns on ``u_request.u_write.head[49]``. The
names count down from the driver, so each new buffer was put in front of the one before,
to take the side load off the driver once more. That reading is taken from the names and
places. The log does not name the net of each move. The 46 clustered pairs of an input
port buffer and a placement buffer are left alone, since only one buffer of a pair could
go.

4.2 Removal trial
-----------------

``flow/scripts/remove_buffer_chains.tcl`` finds the chains of four buffers or more
(``BUFFER_CHAIN_MIN_LENGTH``) whose buffers lie at most 25 um apart on average
(``BUFFER_CHAIN_LINK_UM``). It keeps the first buffer and the last, which drives the
loads, and passes the others to ``remove_buffers`` by name. It refuses to run ``remove_buffers`` with an empty list,
which would strip every buffer. On a routed session it wraps the removal in an
incremental global route.

The target ``buffer-chains`` loads ``5_1_grt.odb`` with both corners, routes it globally
again with the layer adjustments stored in it, and reports timing on global-route
parasitics before and after the removal, in the same session. The database is not
written. The following table gives the result.

=====================================================  ==========  =========
Figure (both corners loaded)                           Before      After
=====================================================  ==========  =========
Buffers removed                                        0           20
Worst setup slack (ns)                                 -0.115      -0.115
Setup TNS (ns)                                         -0.367      -0.367
Worst hold slack (ns)                                  -0.016      -0.016
Setup slack through ``place18284`` (ns)                0.017       1.697
Hold slack through ``place18284`` (ns)                 1.143       0.528
Setup slack through ``rebuffer25140`` (ns)             0.063       0.255
Hold slack through ``rebuffer25140`` (ns)              0.844       0.771
Slew and fanout violators (no capacitance)             9 and 8     the same
=====================================================  ==========  =========

The slack before removal differs from the flow's own figure at that stage (+0.002 ns
after its repair), since the routes here come from a new global route and not from the
flow's session. A first version that kept only the last buffer of each chain removed 22 and
took the worst setup slack to -1.092 ns, so the first buffer must stay.

4.3 Proposal
------------

The script can run as ``POST_GLOBAL_ROUTE_TCL``, which ORFS sources after the repair at
global route and before ``5_1_grt.odb`` is written. In release-c it would remove
20 cells (0.04% of the count), so it matters for timing near such chains, not for the
cell count. Two settings could stop the chains from forming, ``TNS_END_PERCENT`` below
100 (repair of the worst endpoints only) or ``SETUP_MOVE_SEQUENCE`` without BufferMove.
Neither was tried.

4.4 With the fitted wire RC
---------------------------

Both chains grew while the repair at global route worked on the platform's wire RC,
which read the worst path 1.2 ns away from the extraction, and inserted buffers for
about a hundred iterations without gaining slack. With the wire RC fitted to the
extraction (``runs/rc_correlation.rst``), ``make buffer-chains`` on ``5_1_grt.odb`` of
``make signoff`` at 7e7d083 found no chain ("buffer chains: 0 taken, 0 buffers to
remove"), and the final database of that run holds 23 timing-repair buffers in all,
against 141 ``rebuffer`` cells here. The removal script is therefore not hooked into the
flow.

5. Pictures
===========

``runs/toe_layout.png`` is drawn with KLayout from ``eco/6_final.gds``. It shows the
signal wiring on Metal2 to Metal5 of the top cell, the Metal5 supply stripes (the
shapes wider than 1.2 um), the TopMetal1 stripes, the macros and the signal pins,
enlarged by 4 um to be seen. ``runs/toe_congestion.png`` shows, for each gcell of the
global route in ``base/5_1_grt.odb``, the share of the tracks on Metal2 to Metal5 that are
taken by wires, blockages and the layer reserve. The reserve alone takes about 40%, and
the macros block every track below them. Outside the macros 688 of 55,584 gcells are over
90%, mostly in the channels between facing macros and at both of their ends, and the
router reported no overflow. The following table gives the share on each layer over the
whole grid.

=======  =================  ========  =========
Layer    Capacity (tracks)  Taken     Taken (%)
=======  =================  ========  =========
Metal2   835,690            743,169   88.9
Metal3   954,720            786,081   82.3
Metal4   835,690            483,398   57.8
Metal5   954,720            483,517   50.6
=======  =================  ========  =========

6. Release 1.0
==============

The same report on the final database of the release flow (``make size-report`` in the
work run of e0cf0b5, whose flow equals that of release 795128f) is given below as the
script wrote it. Against the tables above, the count fell from 54,919 to 54,552, mainly
in hold repair (2,504 buffers against 3,314) and timing repair (23 against 141), since
the repairs now work on the fitted wire RC.

Cells by unit and class, final database. Cells are every instance except macros and fill, 54,552 in all, with 942,916 um2 of cell area.

=============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========
Unit           Flops   Logic  Buffers   Ties  Clock gates  Antenna  Macros   Cells  Area (um2)  Area (%)
=============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========
u_axi_if         519     697      757      0            0        2       0   1,975      49,656       5.3
u_request      1,376   6,719    3,202      0            0       28       0  11,325     178,517      18.9
u_order        1,474   3,453    2,154      0           32        9       0   7,122     163,187      17.3
u_sched          963   3,337    2,069    209            0        4       1   6,582     114,050      12.1
u_response     2,196  10,068    6,269  1,220            1       56       5  19,810     304,433      32.3
u_regs           629   2,403    1,196     70            1        9       0   4,308      74,149       7.9
u_apb            150     343      328     66            0        7       0     894      16,995       1.8
u_payload         64      10      482    444            0        1       2   1,001      12,371       1.3
toe               18       3       30      9            0        1       0      61       1,687       0.2
several units      0      45      879      0            0       13       0     937      20,984       2.2
none reached       0       0      457      0            0       80       0     537       6,887       0.7
total          7,389  27,078   17,823  2,018           34      210       8  54,552     942,916     100.0
=============  =====  ======  =======  =====  ===========  =======  ======  ======  ==========  ========

Attribution: 9,448 cells by name, 41,588 by the unit that their output cone reaches, 2,050 by their input cone, 1,474 not attributed. Fill cells: 101,948.

Buffers and inverters by source, final database, told by instance name, with the stage whose database first holds each.

================  ======  ==========  =========  =====  =========  =====  =====  ===  =====  ====  ===
Source             Cells  Area (um2)  Cells (%)  synth  floorplan  place    cts  grt  route  eco1  eco
================  ======  ==========  =========  =====  =========  =====  =====  ===  =====  ====  ===
synthesis          4,560      25,425        8.4  4,560
port buffers         483       3,558        0.9                      483
placement repair   6,341      52,540       11.6                    6,341
design repair      1,460      11,788        2.7                    1,396          33           25    6
timing repair         23         272        0.0                              20                 3
clock tree         2,399      84,491        4.4                           2,399
hold repair        2,504      18,814        4.6                           1,284  493          486  241
ECO                   52         927        0.1                                                51    1
other                  1          24        0.0                                                 1
total             17,823     197,839       32.7
================  ======  ==========  =========  =====  =========  =====  =====  ===  =====  ====  ===

7. Not checked
==============

The removal was tried at global route only. It was not carried through detailed
routing, the ECO or the sign-off command, so its effect on sign-off timing is not known.
The cone attribution was not compared with a hierarchical synthesis. The chains of hold
buffers and the clustered input-buffer pairs were counted but not changed.
