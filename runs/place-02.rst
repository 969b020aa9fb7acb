========
place-02
========

The committed RTL with clock gating (commit 139c3db): 19 gates in front of
5,277 flops of port registers, skid, output register, write buffer and
reference queue, and ``triangles_sent`` registered. Same flow as place-01
(``make synth place flow-reports``).

Synthesis fell to 85,313 cells because the load muxes went. The TRIANGLES path
is gone from the worst list. The count unit still sets the worst slack, so the
synthesis still aimed below the clock, and placement repair spent its effort
there:

.. code-block:: text

   u_count_unit.occupancy[3]$_SDFF_PP0_/D   required 838.72  actual 1164.51  -325.79
   u_count_unit.current_count[31]$_DFF_P_/D required 823.51  actual 1085.97  -262.46

All 200 worst endpoints are in the count unit. The worst SRAM read path, from
a bank 0 macro to a port register, arrives at 825.4 ps against 830.7 ps
required (+5.4 ps). 240 ps of it is the macro (218 ps with the 10% derate) and
about 350 ps is a chain of six INVx1 and INVx2 repeaters with slews of 80 to
110 ps along the channel, which repair left weak while the count unit held the
worst slack. 22 SRAM pin groups are under the specification's 45 ps (13
``rd_out`` groups of vertex macros, 4 ``rdata_out`` and 4 ``wdata_in`` of the
slot-table macros, 1 ``wd_in``).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-01
     - place-02
   * - Cells after synthesis
     - 92,234
     - 85,313
   * - Cells placed (taps aside)
     - 117,861
     - 111,138
   * - Flops
     - 10,310
     - 10,312
   * - WNS / TNS at SS, func
     - -298.8 ps / -196.4 ns
     - -325.8 ps / -225.7 ns
   * - Utilization, macros included
     - 48.7%
     - 47.8%
   * - SLVT share
     - 16.3%
     - 16.5%
   * - Worst SRAM read to port register
     - +7.0 ps
     - +5.4 ps
   * - SRAM pin groups under 45 ps
     - 26
     - 22

No global-route estimate was made for this run.
