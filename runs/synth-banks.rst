===========
synth-banks
===========

The first synthesis of the whole RTL was made at both bank counts that the
specification accepts, to choose ``NUM_BANKS`` by the cell count nearest the
estimate of about 50,000 cells. Both runs used ``tools/synth.tcl`` on the same
RTL (the integrated RTL before clock gating), once as it is and once with
``read_rtl -parameter NUM_BANKS=4``.

.. list-table::
   :header-rows: 1

   * - NUM_BANKS
     - Cells
     - Flops
     - Area with macros (um2)
   * - 8
     - 92,859
     - 10,310
     - 37,573
   * - 4
     - 92,110
     - 10,194
     - 37,485

Four banks save less than 1% of the cells, because the four-input bank-pair
merge of a read port becomes two-input but each bank then has four macros and
a wider macro select, and the collars, comparators, port registers, output
register, scoreboard and count unit do not change with the bank count. Neither
count is near 50,000: the estimate left out the 12-lane count-unit merge and
its 32-entry buffer, the six lookups of the written scoreboard and the
per-macro BIST comparators, and counted collars at about 10,000 cells. The
mesh rate at four banks would have to reach the locked 1.5 triangles a cycle,
which the conflict table does not support (31% worst-case conflicts against
18% at eight banks). ``NUM_BANKS`` stays 8.

The cell count after placement is in the place records (111,138 in place-02);
it is over the estimate and within the limit of 1.5 times the planned 100,000
cells that the sign-off size check applies.
