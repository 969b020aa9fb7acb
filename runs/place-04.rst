========
place-04
========

The reference queue cut to four beats (commit 6b87024); otherwise as place-03.
This is the placement that the README's picture and figures come from.

Synthesis met the clock on its own estimate:

.. code-block:: text

   [FLOW-040] 91335 cells, 10951 of them registers, area 37679.4; the clock of
   889 ps is met with 3 ps to spare, by an estimate of the layout
   [FLOW-046] the latest path runs from u_topo_walker.pair_q[100]$_DFFE_PP_/QN
   to u_pair_prep.prep_miss_written[2]$_DFF_P_/D

After placement and repair at SS and FF, timing at SS in func:

.. code-block:: text

   worst slack max 28.41
   tns max 0.00
   u_ref_ingress.owed_q[3]$_SDFF_PP0_/D                     825.40  796.99  28.41
   u_count_unit.u_table2.u_macro/wdata_in[47] (fakeregfile) 813.90  781.96  31.94

The floorplan and scan check passes:

.. code-block:: text

   outline: core 612.25 x 136.08 um, aspect 4.50:1
   utilization at the floorplan: 47.4%
   banks: channels 18.00 18.00 18.00 18.00 um, west strip 15.12 um, central region 237.51 um
   keep-outs: 20 macros, 0 cells inside
   flops: 10951, by clock: core_clk 10870 reg_clk 81
   chains: not stitched yet
   check_floorplan: pass

Two SRAM pin groups are under the specification's 45 ps, both write data of
slot-table macros (table 2 at +31.9 ps, table 0 at +35.1 ps); the worst vertex
macro read into a port register has +72.5 ps. Repair moved more cells to SLVT
than in place-03 (21.1% against 16.6%), within the 35% limit. The flops leave
130 of room in eleven core_clk chains of 1,000.

Not run on this placement: a global-route congestion map, hold (no clock tree
yet), and the sign-off timing with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-03
     - place-04
   * - Cells after synthesis
     - 93,068
     - 91,335
   * - Cells placed (taps aside)
     - 122,039
     - 125,386
   * - Flops (core_clk, reg_clk)
     - 11,258 (11,177, 81)
     - 10,951 (10,870, 81)
   * - WNS / TNS at SS, func
     - +27.5 ps / 0
     - +28.4 ps / 0
   * - Utilization at the floorplan / placed
     - 47.7% / 49.5%
     - 47.4% / 49.6%
   * - SLVT share
     - 16.6%
     - 21.1%
   * - Worst SRAM read to port register
     - +89.6 ps
     - +72.5 ps
   * - SRAM pin groups under 45 ps
     - 1
     - 2
