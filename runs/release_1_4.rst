==========================================================
Release 1.4: short APB reset, filled-layout setup, abstract
==========================================================

Release 1.4 mends one fault of the release 1.3 RTL and the two own checks that release
1.3 failed. The RTL change needed a new layout, so the block was laid out again from
synthesis, with the filler keep-out and the second ECO round changed for the filled
setup and the views changed for the abstract check. The fault, fix and test are listed
in the design review record, table 4-1 (F-5).

1. Fault and fix
================

**Short APB reset.** The core side of the APB handshake sampled ``presetn`` at ``clk``
edges for its assertion and release. A ``presetn`` pulse that lay wholly between two
rising edges of ``clk`` was never seen by the core side, while the APB side's own
synchronizer, which asserts at once, cleared ``request_toggle``. After an odd number of
accesses the toggle was 1, so its clearing looked like a new request, and the core side
executed the previous access again from the held address and data, which have no reset.
The core side now samples the APB side's synchronized reset (``pclk_rst_n``). It falls
with ``presetn`` and rises at the second ``pclk`` edge after ``presetn`` rises, so it is
low for at least one ``pclk`` period, which spans two ``clk`` edges at any phase. The
toggle clears through its own clear-to-output after that reset has fallen, so its change
reaches the core side no earlier than the edge at which that side enters reset
(specification 8.2 and 8.3, interface datasheet 6.2).

The crossing entries follow the change. ``presetn`` reaches only the ``pclk``
synchronizer, and that synchronizer's output is a listed crossing into the core side's
first stage. ``signoff run --only crossings`` on the placed base layout of the new RTL
passed with 8 of 8 items before the release run.

2. Test
=======

``make apb-reset`` now applies 16 ``presetn`` pulses after its 30 capture-cycle trials,
each wholly between two rising edges of ``clk``. Fourteen follow an odd number of
accesses (3 or 5) whose last is a write of 0 to ``UNEXPECTED_COUNT``, with widths of 0.5
to 6.0 ns at offsets of 0.2 to 6.6 ns after an edge, and two follow an even number. Three
unmatched responses are counted before the pulse, and ``UNEXPECTED_COUNT`` must then read
3. The bench also checks that no ``clk`` edge fell inside the pulse.

On the release 1.3 RTL (``rtl/toe.sv`` and ``rtl/toe_apb.sv`` of 87fdca4) the 14 odd
trials fail and the two even ones pass::

    APB RESET FAIL at 171793.700 ns: pulse of 2.800 ns at 3.400 ns after 3 accesses:
    UNEXPECTED_COUNT reads 0, expected 3
    APB RESET FAIL: 14 failures over 30 offsets and 16 pulses, 14 pulses missed

On the mended RTL every trial passes (``APB RESET PASS: 30 offsets of presetn in the
capture cycle, 16 pulses between clk edges``).

3. Filled-layout setup and abstract
===================================

**Filler keep-out.** Release 1.3 kept the filler 1.0 um from the nets of the three worst
setup paths to each endpoint within 0.5 ns. ``u_order.check_hold`` has near-equal paths
from every signature bit, so most of its nets got filler at the kit's 0.42 um, and the
path from ``check_signature[8]``, with three sg13g2_buf_1 hold buffers, read -0.095 ns
with the filler grounded. The keep-out now takes every net whose driver has setup slack
under 0.5 ns (``flow/scripts/critical_nets.tcl``). The cover over and under the critical
wires is now the last rank of filler, taken only in tiles of windows that can't reach
their density goal otherwise. Before, the whole layout was filled again without the
cover when one window fell short.

**ECO on the filler bound.** On the release 1.3 layout the keep-out alone brought the
bound from -0.095 to +0.033 ns. The worst path, from ``header_data[37]`` through three
hold buffers and a sg13g2_buf_1 driving 54 fF, still lost 0.19 ns although every one of
its nets was kept clear, because its long nets gained 3 to 8% of capacitance from
filler 1.0 um and more away. The second ECO round therefore repairs on the extraction
of the first round's layout with its filler as grounded metal (``make eco``), so that
setup is closed on the bound and not only on the plain extraction.

**Port drivers in the abstracts.** The slow PHY input setup of the release 1.3 views was
21 ps pessimistic because the views timed the port wire from an ideal source while the
chip's driving cell counted its load again, and because the clock driver's derating was
left in every check. The views now keep the port driving cells and take each driver's
delay out of its arcs (``runs/abstract_drivers.rst``).

Both were tried on a copy of the release 1.3 build before the release run, with the
results in the following table.

==================================  ============  ============  ============
Figure (slow corner)                Release 1.3   Keep-out      Keep-out and
                                                                ECO on bound
==================================  ============  ============  ============
critical nets, final fill           1,031         2,268         2,131
setup, plain extraction             +0.208 ns     +0.208 ns     +0.229 ns
setup, filler grounded              -0.095 ns     +0.033 ns     +0.176 ns
hold (fast), filler grounded        +0.048 ns     +0.049 ns     +0.046 ns
==================================  ============  ============  ============

The views written again from the release 1.3 database read -0.013 ns at the slow PHY
input setup, against -0.021 ns, and every group is within 13 ps.

4. Release run at 3165456
=========================

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` was started at 23:22 UTC in a clean
clone of 3165456 beside the project checkout, with an empty build folder (run
``release 3165456``), and ended at 02:19 UTC (177 minutes). The sign-off command ended
with **SIGNOFF PASS toe: 29 passed** (not applicable: frozen, rebuilt, levels, faults,
record), and the density run with SIGNOFF PARTIAL toe-fill, open on TM2.c alone under
its ``tool:`` row, which was tried again and still fails. Every own check passed, and
``make`` exited 0::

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

The ECO rounds reported the following. The second round's figures before and after
repair are read on the filler bound of the first round's layout.

======================================= ================== ==================
Item                                    round eco1         round eco
======================================= ================== ==================
worst setup / hold before repair        +0.020 / -0.316 ns +0.016 / +0.056 ns
worst setup / hold after repair         +0.039 / +0.080 ns +0.145 / +0.080 ns
clock / macro input / port buffers      0 / 45 / 8         0 / 9 / 0
cells added, nets changed               694, 2,366         27, 131
antenna repair passes (nets)            1 (31)             1 (2)
critical nets for the filler            3,396              2,917
filler cells made decap cells           none               51,840
database fill                           none               17,115, TopMetal1
======================================= ================== ==================

The excluded-cell count is 0 at every stage and in both rounds (``final-cells``). The
release figures are given in the following table, beside those of release 1.3.

=================================== ================== ==================
Figure                              release 58756c6    release 3165456
=================================== ================== ==================
setup, func, slow                   +0.208 ns          +0.195 ns
setup, shift, slow                  +4.517 ns          +4.669 ns
hold, fast                          +0.043 ns          +0.047 ns
setup / hold, filler grounded       -0.095 / +0.048 ns +0.117 / +0.073 ns
clk latency / skew (command, slow)  1.924 / 0.517 ns   1.926 / 0.398 ns
clk insertion / skew (own, slow)    2.483 / 0.515 ns   2.608 / 0.396 ns
clk insertion / skew, filler        2.554 / 0.545 ns   2.680 / 0.411 ns
abstract against flat, worst group  21 ps              13 ps
power, sustained workload           52.39 mW           52.58 mW
clock power                         14.17 mW           14.26 mW
power, light load (run ``apb``)     not run            46.77 mW
IR drop (command, worst rail)       0.168%             0.127%
cells as placed                     53,278             53,318
cell area                           884,319 um2        883,471 um2
die area                            2,914,056 um2      2,914,056 um2
tree buffers, of them sg13g2_buf_16 1,461, 0           1,468, 0
hold buffers (own check)            1.86%              1.99%
scan bits shifted                   3,023              3,023
coverage, lines / branches          100% / 99.7%       100% / 99.7%
mutants, all / control              86.7% / 95%        90% / 95%
second mutant draw, all / control   not run            96.7% / 95%
=================================== ================== ==================

The filled setup loses 77 ps against the plain extraction, close to the 80 ps of
release 1.2. The largest ``clk`` insertion at slow, at the response table SRAM's clock
pin, grew from 2.483 to 2.608 ns, and to 2.680 ns with the filler bound, 20 ps inside
the limit of 2.7 ns. The cause of that growth was not traced. The register skew at slow
fell from 0.515 to 0.396 ns, between an order-unit signature register (1.700 ns) and a
response FIFO register (2.096 ns). ``make clock-stats`` at the slow corner counts 1,468
tree buffers (131 sg13g2_buf_2, 917 sg13g2_buf_4, 420 sg13g2_buf_8), no dummy load,
25,454 um2 of tree area and 2,431 of 7,364 flops behind a gate (33.0%). The light-load
power is ``signoff run signoff/toe_light.toml --only power`` on the release database,
with 13.96 mW in the clock. The second mutant draw is ``--seed 2`` on the same RTL and
bench (mutant record, section 8).

5. Worst endpoints
==================

``make worst-endpoints`` on the release database gives the command's worst slacks
(+0.195 ns setup at slow, +0.047 ns hold at fast). The five worst of each are::

     1 +0.194  u_request.u_write.current[43]/Q -> u_request.u_write.leftover_selected[5]/D  38 stages
     2 +0.216  u_request.u_write.current[43]/Q -> u_request.u_write.leftover_selected[6]/D  38 stages
     3 +0.216  u_request.u_write.current[34]/Q -> u_request.u_write.leftover_selected[7]/D  41 stages
     4 +0.225  u_response.complete[6]/Q -> u_response.select_id[0]/D                       28 stages
     5 +0.238  u_response.complete[6]/Q -> u_response.select_status[1]/D                   25 stages

     1 +0.047  u_request.list_id[2]/Q -> u_response.u_table.u_macro/A_DIN[62]              10 stages
     2 +0.056  u_request.check_signature[11]/Q -> u_sched.u_header.u_macro/A_DIN[29]        3 stages
     3 +0.057  u_request.check_signature[16]/Q -> u_response.u_table.u_macro/A_DIN[50]      13 stages
     4 +0.064  u_response.rx_data_count[1]/Q -> u_response.u_rbuf2.u_macro/A_ADDR[1]        7 stages
     5 +0.065  u_response.rx_data_count[1]/Q -> u_response.u_rbuf3.u_macro/A_ADDR[1]        7 stages

The setup list is led by the write splitter's strobe remainder, as in release 1.3, and
the hit check of ``u_order.check_hold`` is no longer among the five worst. Hold is led by
data and address inputs of the SRAMs, which the ECO repaired to its margin of 0.08 ns
on estimated nets and which read 0.047 to 0.065 ns once extracted.

6. Not checked
==============

* The filler's coupling is bounded by grounded metal, not extracted as floating metal.
  The second ECO round repairs on that bound, so setup inside the block is closed on a
  pessimistic extraction.
* The growth of the largest ``clk`` insertion at slow (2.483 to 2.608 ns) was not traced.
* Power-up without a running ``clk`` is not simulated, since the core needs clock edges
  to enter reset (interface datasheet 6.1).
* The order of the APB side's reset and the cleared request toggle at the core side's
  synchronizers rests on the toggle's clear-to-output (section 1). No timing check
  bounds the two arrivals against each other.
* The abstracts' setup arcs of ``rst_n`` and ``presetn`` are up to 1.91 ns optimistic
  at slow, and the hold check of ``axi_wstrb[1]`` is 70 ps optimistic against flat
  timing of ``toe.v`` (``runs/abstract_drivers.rst``, section 5). Neither is in a group
  of the abstract check.
