=======
tree-02
=======

The router's own tree repair after the builder's tree, judged on the port
registers' spread: ``tools/tree_experiment.tcl`` on layout-06's placed
database (3_place.odb) with the flow of commit 3cc71ca before its clock-gate
option, run with EXP_REPAIR=-no_timing, four threads. Figures are on
estimates from the extraction rules after detailed placement; the port
registers are the 2,852 core_clk registers of clock_insertion.

.. code-block:: text

   [INFO CTS-0901]  Latency 235.7 - 302.5 ps, skew 66.8 ps, largest slew at a register 30.2 ps, wire 22115 um
   SPREAD tree slow: 2852 port registers, 277.2 to 287.2, mean 282.3, range 10.0, worst from mean 5.0
   SPREAD tree fast: 2852 port registers, 171.3 to 191.5, mean 179.7, range 20.2, worst from mean 11.8
   [INFO FLW-0023] macro clock lead at slow: 49.8 to 60.0 ps
   SPREAD repaired slow: 2852 port registers, 280.5 to 292.8, mean 287.8, range 12.3, worst from mean 7.3
   SPREAD repaired fast: 2852 port registers, 173.4 to 193.0, mean 182.7, range 19.7, worst from mean 10.4
   [INFO FLW-0023] macro clock lead at slow: 29.2 to 56.8 ps

What it showed
==============

- Right after the tree the port registers lie within 10 ps at SS but
  within 20 ps at FF: the builder balances at SS, and the spread at FF is
  already in the tree. The routed layouts add about 10 ps at SS (layout-08:
  20.1 ps).
- The tree repair, judged by skew, widened the SS spread and took the
  lowest macro lead to 29.2 ps, under the specification's 40. It is not
  used.
