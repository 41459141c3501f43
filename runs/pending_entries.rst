=====================================
PENDING_ENTRIES at the first synthesis
=====================================

1. Runs
=======

The full RTL was synthesized at three values of ``PENDING_ENTRIES`` with Yosys
(``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` onto the restricted slow
library), on the RTL of commit 6e96e1a with the package changed for each run. Macros are
not counted.

The counts are given in the following table.

==================  =========  =============================
PENDING_ENTRIES     Cells      Standard-cell area (um2)
==================  =========  =============================
32                  33,823     615,000
40                  38,178     681,000
48                  41,600     738,000
==================  =========  =============================

2. Diagnosis
============

Each entry costs about 490 cells. The plan estimated 16,000 logic cells at 48 entries;
the RTL maps to 41,600, because the ordering unit (7,800 cells at 48) and the response
unit (17,200, two thirds of its flops per-tag state) are far above their estimates of
4,300 and 4,000. The planned 31,000 cells as placed would need about 26 entries, below the
allowed range.

3. Decision
===========

``PENDING_ENTRIES`` is 32, the value in the range nearest 31,000 placed cells. The read
buffer's bank is selected by the lowest tag bit, so both banks of the 4 KB buffer are
used with 32 tags. With 32 entries the ORFS flow (ABC with ``ABC_AREA`` and the scan
flops) gives 48,916 cells at synthesis, 38,945 without buffers and ties, and 49,092 after
detailed placement (flow run east_pin_margin in runs.csv). That is 58% over the planned
31,000, which is listed as a miss in signoff/pending.

4. Not checked
==============

Only these three values were run. The count at 64 entries was not run, since it can only
be higher.
