========
place-03
========

The count unit restructured for timing and the block's hold made a flop
(commits f08cc13 and ebb931f, with the bench of c22e52d; the flow's scripts as
in e4d988a). Same flow as place-02.

Synthesis reached the clock within 20 ps on its own estimate, on an output
port rather than in the count unit:

.. code-block:: text

   [FLOW-040] 93068 cells, 11258 of them registers, area 37885.6; the clock of
   889 ps is missed by 20 ps, by an estimate of the layout
   [FLOW-046] the latest path runs from hold$_SDFF_PP1_/QN to vw_ready

After placement and repair every path met at SS in func. The worst endpoints
are the count unit's delta registers and the ingress's increment flags:

.. code-block:: text

   worst slack max 27.47
   tns max 0.00
   u_count_unit.entry_delta[990]$_DFF_P_/D   required 823.30  actual 795.83   27.47
   u_ref_ingress.inc_valid_q[3]$_SDFF_PP0_/D required 839.07  actual 810.42   28.65

With the clock no longer relaxed, repair sized the read path: the worst SRAM
read into a port register now has +89.6 ps, against +5.4 ps in place-02. One
SRAM pin group stays under the specification's 45 ps: the write data of
slot-table macro 1, at +39.4 ps (the eviction's add now starts from a
register, but the result still crosses the collar and the central region to
the macro). The write masks of the slot-table macros are constant, since the
count unit always writes whole words.

The floorplan and scan check failed on the flop count:

.. code-block:: text

   flops: 11258, by clock: core_clk 11177 reg_clk 81
   FAIL 11177 core_clk flops need more than 11 chains of 1000

The count unit's early hit lookup added 946 flops. The reference queue held at
most its head and three entries under the ready rule, so its other four
entries were cut (commit that follows, place-04).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-02
     - place-03
   * - Cells after synthesis
     - 85,313
     - 93,068
   * - Cells placed (taps aside)
     - 111,138
     - 122,039
   * - Flops
     - 10,312
     - 11,258
   * - WNS / TNS at SS, func
     - -325.8 ps / -225.7 ns
     - +27.5 ps / 0
   * - Utilization, macros included
     - 47.8%
     - 49.5%
   * - SLVT share
     - 16.5%
     - 16.6%
   * - Worst SRAM read to port register
     - +5.4 ps
     - +89.6 ps
   * - SRAM pin groups under 45 ps
     - 22
     - 1
