=========
layout-09
=========

A trial, not kept: layout-08's flow with the design's 15 clock gates
swapped from ICGx1 at the regular threshold to the same cell at the
super-low threshold before the tree (``CLOCK_GATE_VT=SL``, commit 3cc71ca),
so that gated and free branches scale alike from SS to FF. ``make layout``
at seven threads on the same placement.

.. code-block:: text

   [INFO FLW-0025] 15 clock gates at the SL threshold
   [INFO CTS-0018]     Created 825 clock buffers.        (642 on layout-08)
   [INFO CTS-0102]  Path depth 11 - 16                   (7 - 11)
   [INFO CTS-0901]  Latency 319.2 - 385.9 ps, skew 66.7 ps, largest slew at a register 30.2 ps, wire 23660 um
   [INFO FLW-0060] routed: setup 26.1 ps, hold 7.8 ps, sram input hold 52.8 ps, setup 104.0 ps, macro clock lead 50.9 to 77.3 ps at slow

``make port-arrivals`` (flow's extraction):

.. code-block:: text

   core_clk slow: 2852 port registers, 368.8 to 387.3 ps, mean 378.2, range 18.5, worst from the mean 9.4
   core_clk fast: 2852 port registers, 243.9 to 257.4 ps, mean 250.5, range 13.5, worst from the mean 6.9

``make cell-growth``: 119,510 cells in the layout netlist, 1,858 hold
buffers, 845 clock tree cells.

What it showed
==============

- The port registers' spread at FF fell from 27.1 to 13.5 ps (worst from
  the mean 17.0 to 6.9 ps), which confirms the clock gates' threshold as the
  cause of the FF spread.
- The builder again made a deep tree, as on layout-07: 88 ps later, with
  183 more cells, so the mean insertion at the port registers (378 ps at
  SS) misses the 365 ps target. The option stays off until the cause of the
  deep trees is found; a trial of the gates at the super-low threshold
  with the tree's depth held is the next step for the port skew.
