==========================================
Port driving cells in the timing abstracts
==========================================

1. Run
======

The abstract check of release 1.3 (``make signoff`` at 58756c6) failed once::

    slow   phy_in    setup    +0.499    +0.499    +0.478   -0.021
    ABSTRACT miss: slow phy_in setup: abstract against flat differs by -0.021 ns

The views were written again on a private copy of the release build (``make handoff
THREADS=4``, then ``make final-abstract`` and ``make handoff-abstract-case``). Timed pin
by pin with the check's own sessions, the group's worst pin is ``phy_tx_ready`` on both
edges, in flat timing and in the abstract alike, as the following table gives.

=================  =====  ========  ========  ========
Pin                Edge   Flat      Abstract  Diff
=================  =====  ========  ========  ========
phy_tx_ready       fall   +0.4992   +0.4779   -0.0213
phy_tx_ready       rise   +0.5673   +0.5452   -0.0221
=================  =====  ========  ========  ========

2. Cause
========

The input checks of the views are scalar, one value per edge, so no table index or
interpolation is involved. The derating share was also exact: the nominal slack of the
share's session (2.9098 ns) gives the same check as ``write_timing_model`` (1.2692 ns).
The 21.3 ps of the falling edge come from the port's driving cell, which the views
handled in two ways that flat timing does not share.

The views were written with each data input's driving cell replaced by the transition
that it gives at the port (0.1827 ns). From that ideal source the port's wire of 64.5 fF
reads 7.8 ps to ``input2311/A`` and degrades the slew there to 0.1975 ns. Behind
``sg13g2_buf_2``, flat timing reads no wire delay and 0.1784 ns, and ``input2311``
(``sg13g2_buf_1``) is then 5.6 ps faster. With the slower gates further on, the check
held 14.5 ps more than flat timing. The chip's own driving cell already counts the wire's
load into the view's pin capacitance (0.1456 ns, flat 0.1461 ns), so the wire was
counted twice.

The clock driver (``sg13g2_buf_8``, 0.1467 ns at slow) was taken out of every check
nominal, while the chip times it derated by 0.95 on the capture side of a setup check
and by 1.05 on that of a hold check. That leaves 7.3 ps in each input check of ``clk``
at slow, most of the -6 to -8 ps of the AXI and PHY input groups in the release table
(1.2 ps for ``pclk``).

The falling edge at slow is made up as given in the following table.

=========================================================  =========
Share                                                      ps
=========================================================  =========
Port wire timed from an ideal source in the check          14.5
Clock driver's derating left in the check                  7.3
Chip's driving cell into the pin capacitance               -0.5
Total                                                      21.3
=========================================================  =========

3. Fix
======

The views are now written from the functional SDC as it stands, with every driving
cell, so that each check times the port's wire behind its driver as flat timing does.
``write_views_sdc.tcl`` is gone. ``abstract_clock.tcl`` became ``abstract_drivers.tcl``,
which times each driving cell into the view's pin capacitance, as the chip does, and
takes that delay out of the port's arcs. A data input's setup check loses the driver's
late delay and its hold check gains the early one, both derated, because the chip
derates the driver but not the check. The clock driver still comes out nominal (section
5).

The difference of each port group (abstract minus flat slack, positive optimistic) is
given in the following table. The output groups, ``irq`` and ``scan_out`` did not change
and stay within 4 ps.

======  =====  ==========  ==========  ==========  ==========  ==========  ==========
Corner  Check  axi_in      axi_in      phy_in      phy_in      apb_in      apb_in
               before      after       before      after       before      after
======  =====  ==========  ==========  ==========  ==========  ==========  ==========
slow    setup  -0.008      -0.007      -0.021      -0.013      -0.001      -0.001
slow    hold   -0.006      -0.007      -0.006      -0.007      +0.000      -0.001
typ     setup  -0.004      -0.004      -0.014      -0.008      -0.001      -0.001
typ     hold   -0.003      -0.004      -0.003      -0.004      +0.000      -0.001
fast    setup  -0.002      -0.002      -0.011      -0.005      -0.001      -0.000
fast    hold   -0.002      -0.002      -0.002      -0.003      +0.000      -0.000
======  =====  ==========  ==========  ==========  ==========  ==========  ==========

The check ended with ``ABSTRACT CHECK: PASS (slack within 20 ps, insertion within 25 ps,
corners slow typ fast)``, the clock insertions unchanged, and ``make
handoff-abstract-case`` still rejected both spoiled views. ``make handoff-lef-check``
passed on the new ``toe.lef``.

Of the remaining 13.2 ps at ``phy_tx_ready``, 7.3 ps is the clock driver's derating and
5.9 ps the antenna diode ``ANTENNA_56`` on the port's net. The database, and so the
views, count its 2.1 fF, and ``toe.v`` leaves it out with the other physical-only cells.

4. Every input check
====================

Every input was also timed on its own, both edges, setup and hold, at each corner
(1,172 checks a corner), against flat timing and against the views of release 1.3. No
pessimistic check became optimistic, and no optimistic one grew but those of the reset
inputs (section 5). The hold checks that the ideal source had made optimistic fell back
(``apb_pwdata[1]`` rise from +18 to +1.7 ps at slow), and the large pessimism of the long
PHY receive nets is gone (``phy_rx_data[54]`` setup from -100 to -12 ps at slow).

5. Still open
=============

* The clock driver could come out derated too. That gave -6 ps at the slow PHY inputs,
  but made 40 hold checks at slow up to 4 ps optimistic against flat timing of ``toe.v``
  (``axi_wdata[61]``, whose path has ``ANTENNA_153`` on a 169 fF net). It was not taken.
* The setup arcs of ``rst_n`` and ``presetn`` are up to 1.91 ns optimistic at slow. Their
  budget is a ``set_max_delay -ignore_clock_latency``, which the views carry as a setup
  check against ``clk`` and ``pclk``. The cause was not traced, and no port group of the
  check covers them. This change moved them by 1.6 ps.
* The hold check of ``axi_wstrb[1]`` is 70 ps optimistic against flat timing of
  ``toe.v``. Its input buffer drives 174 fF at a slew of 1.1 ns, with ``ANTENNA_93`` on
  that net. It is not the worst pin of ``axi_in``, so the check does not see it.
* The release 1.3 views stay as handed. No ``make signoff`` was run on this change.
