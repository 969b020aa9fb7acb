=========
layout-10
=========

layout-08's flow with the setup target on the paths out of the SRAMs
(``SRAM_READ_TARGET=1``, ``flow/sram_clocks.tcl``): the 1,300 register clock
pins that capture the SRAMs' read data get 25 + 45 ps of setup
uncertainty, as the macro clock pins have for the inputs. ``make layout`` at
seven threads in a second build folder, from the same placement and tree.

.. code-block:: text

   [INFO FLW-0026] 1300 register clock pins capture SRAM read data
   [INFO CTS-0901]  Latency 235.7 - 302.5 ps, skew 66.8 ps, largest slew at a register 30.2 ps, wire 22115 um
   [INFO FLW-0023] macro clock lead at slow: 46.5 to 60.9 ps                  (after the tree)
   [INFO FLW-0023] macro clock lead at slow: 42.3 to 60.0 ps                  (global routes)
   [INFO FLW-0060] routed: setup -5.2 ps, hold 8.6 ps, sram input hold 56.6 ps, setup 39.8 ps, macro clock lead 37.5 to 62.3 ps at slow
   [INFO FLW-0060] after the repair: setup 11.6 ps, hold 8.4 ps, sram input hold 56.6 ps, setup 59.8 ps, macro clock lead 37.6 to 62.2 ps at slow

The setup figure of FLW-0060 now includes the read-data paths with their
45 ps target. ``make cell-growth``: 118,261 cells in the layout netlist,
1,362 hold buffers.

On sign-off's parasitics (``signoff run ... --only parasitics``; the
extraction alone was used, the run's other results were not read), the own
checks:

.. code-block:: text

   sram_paths 55.0 ps worst (func FF hold, u_count_unit.u_table0.u_macro waddr_in), 0 of 648 pin groups under 45 ps or untimed
   clock_insertion SRAM clock advance 33.5 to 67.1 ps at SS (2 of 24 outside 40 to 80 ps), core_clk mean insertion at the port registers 293.7 ps at SS (at most 365), port-register skew 27.1 ps worst (core_clk FF), 2 misses
     outside: SS g_bank[6].u_bank/u_mem1.u_macro/clk advance 38.2 ps
     outside: SS g_bank[7].u_bank/u_mem1.u_macro/clk advance 33.5 ps

What it showed
==============

- Every SRAM path group keeps the specification's 45 ps (sram_paths passes),
  where layout-08 left 30.8 ps out of one macro's read data.
- The leads of the same two macro clock pins stay under 40 ps (33.5 and
  38.2, against 35.1 and 39.1 on layout-08): the tree is the same, and the
  routes of the macros' branch differ.
- Not measured on this layout: sign-off's timing, power, IR and the rest.
  Until a sign-off run shows its standard-cell power under the 56.9 mW goal
  (layout-08 had 56.59), the option stays off by default.
