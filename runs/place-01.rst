========
place-01
========

First placement of the whole RTL, run during integration on the RTL as it stood
before the units were committed (the count unit already had its 32-entry
buffer). Synthesis at SS, floorplan, global and detailed placement with timing
repair at SS and FF, then the placed reports.

Synthesis gave 92,234 cells and 10,310 flops, 37,514 um2 with the macros. The
synthesis estimate missed the clock by 668 ps on one path, and the tool then
aimed every path at what it could reach:

.. code-block:: text

   [FLOW-040] 92234 cells, 10310 of them registers, area 37513.9; the clock of
   889 ps is missed by 668 ps, by an estimate of the layout
   [FLOW-046] the latest path runs from u_count_unit.entry_word[83]$_DFFE_PP_/QN
   to u_count_unit.occupancy[4]$_SDFF_PP0_/D

After placement the worst paths were the count unit's buffer occupancy (a
popcount of the next valid vector in the cycle of the merge) and, because the
whole clock had been relaxed, the TRIANGLES counter fed from the ``pp_ready``
input through a ripple carry:

.. code-block:: text

   u_count_unit.record_word[5] -> u_count_unit.occupancy[4]   -298.8 ps
   pp_ready -> u_reg_file.triangles_q[31]                      -272 ps

A global-route estimate on this placement put 19% of the tiles over capacity
(up to 160%), at the mouths of the central region (x 150 to 200 um and 400 to
450 um, y 30 to 90 um). The bank-pair merges and the collars were placed in the
central region, so the 4,096 read-data wires of the macros converge there while
the bank channels stay nearly empty.

Decisions: the count unit's occupancy and its eviction write path are
restructured (place-03); ``triangles_sent`` is registered in ``prim_out`` so
that the port input no longer reaches the counter; the wide datapath
registers are clock gated (place-02). Moving the bank-pair merge into the
channels (a module of its own per bank pair, kept through synthesis and fenced
into its channel) is left open.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
   * - Cells after synthesis
     - 92,234
   * - Cells placed (taps aside)
     - 117,861
   * - Flops
     - 10,310
   * - WNS / TNS at SS, func
     - -298.8 ps / -196.4 ns
   * - Utilization, macros included
     - 48.7%
   * - SLVT share
     - 16.3%
   * - Worst SRAM read to port register
     - +7.0 ps
   * - Global-route overflow
     - 19% of tiles
