=========
layout-12
=========

The layout of commit 7128e62's flow with its default options: layout-08's
flow with the setup target on the paths out of the SRAMs (on by default
since 69c89b0, layout-10's option) and the SRAM clock lead repair in the ECO
stage (``ECO_LEAD_FLOOR`` 50 ps, trial E of runs/layout-11.rst). ``make
layout`` at the flow's eight threads built it twice, once in the working
build and once inside ``make signoff`` (signoff-05), with the same DEF
(md5 d5cc14eb), which is also the DEF of trial E.

.. code-block:: text

   [INFO CTS-0901]  Latency 235.7 - 302.5 ps, skew 66.8 ps, largest slew at a register 30.2 ps, wire 22115 um
   [INFO FLW-0026] 1300 register clock pins capture SRAM read data
   [INFO FLW-0023] macro clock lead at slow: 46.5 to 60.9 ps                  (after the tree)
   [INFO FLW-0023] macro clock lead at slow: 42.3 to 60.0 ps                  (global routes)
   [INFO FLW-0060] routed: setup -5.2 ps, hold 8.6 ps, sram input hold 56.6 ps, setup 39.8 ps, macro clock lead 37.5 to 62.3 ps at slow
   [INFO FLW-0068] 10 macro clock pins lead by less than 50 ps at slow
   [INFO FLW-0060] after the lead repair: setup -17.7 ps, hold 8.6 ps, sram input hold 56.6 ps, setup 27.3 ps, macro clock lead 47.3 to 76.3 ps at slow
   [INFO FLW-0060] after the repair: setup 6.9 ps, hold 8.5 ps, sram input hold 56.6 ps, setup 58.0 ps, macro clock lead 47.3 to 76.3 ps at slow

Cells (``make cell-growth``)
============================

118,263 cells in the layout netlist (95,771 synthesized), 41,182 um2 with
the macros; the layout added 18,213 rebuffering cells, 1,885 port buffers,
643 clock tree cells and 1,362 hold buffers, 80 um2:

.. code-block:: text

   Hold buffers, end by start  input port  flop  SRAM output  logic  Total
   skid register                        0     0            0    595    595
   other flop, data                   505     0            0      7    512
   output port                          0     0            0    155    155
   scan input of a flop                 3    81            0      0     84
   logic input                          4     4            0      8     16
   all hold buffers                   512    85            0    765  1,362

The own checks on sign-off's extraction
=======================================

Before the whole run, on the parasitics of ``signoff run signoff/spray_pa.toml
-j 4 --only parasitics`` (the extraction alone was read):

.. code-block:: text

   clock_insertion SRAM clock advance 47.6 to 74.0 ps at SS (0 of 24 outside 40 to 80 ps), core_clk mean insertion at the port registers 293.6 ps at SS (at most 365), port-register skew 27.8 ps worst (core_clk FF), 0 misses
   sram_paths 55.0 ps worst (func FF hold, u_count_unit.u_table0.u_macro waddr_in), 0 of 648 pin groups under 45 ps or untimed

The lowest leads, g_bank[5] and g_bank[4] u_mem0 (47.6 and 48.2 ps), are
the two that the repair left (a buffer of their own would have taken them
to 32.7 ps on estimates); the highest, g_bank[2] u_mem1 (74.0 ps), is one of
the three west macros whose buffer skipped a level. Against layout-10 the
two pins under 40 ps rose from 33.5 and 38.2 ps to 47.7 and 49.2 ps.

The whole sign-off run on this layout is signoff-05.
