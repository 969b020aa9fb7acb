=========
layout-07
=========

Two trials on layout-06's placement (the placed database is the same file:
the changes below act from the tree step on), each ``make layout`` at seven
threads, neither kept:

- the SRAM inputs' setup target of commit 3cc71ca, with the macro clock
  pins asked 66 ps early in place of 62, so as to centre the lead, which
  sign-off read at 39.8 to 63.9 ps on layout-06, in 40 to 80 ps;
- the same with the tree builder's ``-max_skew`` at 12 ps in place of 25.

Both trials gave the same tree and the same routed figures, so the skew
limit does not bind: the builder reports its own tree's skew at 7.2 ps
(CTS-0912) and the spread of the registers' arrivals comes from the gated
branches and from routing.

.. code-block:: text

   layout-06: [INFO CTS-0100]  Leaf buffers 492,  Path depth 7 - 11
              [INFO CTS-0901]  Latency 235.7 - 302.5 ps, skew 66.8 ps, ... wire 22115 um
   layout-07: [INFO CTS-0100]  Leaf buffers 565,  Path depth 10 - 16
              [INFO CTS-0018]  Created 757 clock buffers (625 on layout-06)
              [INFO CTS-0901]  Latency 323.9 - 394.3 ps, skew 70.4 ps, ... wire 23677 um
              reg_clk: Latency 234.7 - 235.3 ps (178.4 - 178.9 on layout-06)
   [INFO FLW-0023] macro clock lead at slow: 53.6 to 65.7 ps                 (after the tree)
   [INFO FLW-0060] routed: setup 8.0 ps, hold 5.2 ps, sram input hold 56.5 ps, setup 57.2 ps, macro clock lead 55.5 to 69.6 ps at slow
   [INFO FLW-0065] 77 clock tree cells stacked on a neighbour
   [INFO FLW-0060] after the repair: setup -33.5 ps, hold -25.2 ps, sram input hold 48.0 ps, setup 67.1 ps, macro clock lead 37.1 to 70.8 ps at slow

``make port-arrivals``: core_clk port registers 372.1 to 399.6 ps at slow
(mean 389.0), 246.8 to 270.0 at fast.

What it showed
==============

- A lead asked 4 ps larger made the builder build a tree 88 ps later, five
  levels deeper and with 132 more buffers, on the same placement; the
  reg_clk tree, which has no macro, came 56 ps later with it. Why the
  builder goes deep was not traced. The request stays at 62 ps.
- The ECO stage's moves of stacked tree cells on the routed database (77
  here, 48 on layout-06) cost 41.5 ps of setup and 30.4 ps of hold that the
  repair on global routes did not see, and took the lowest macro lead from
  55.5 to 37.1 ps. From commit 3cc71ca on, the cells move after the tree and
  before the repairs (layout-08), and the ECO stage only counts those that
  the later steps stack again.
- The setup target of the SRAM inputs holds: 57.2 ps routed on the flow's
  extraction, against the specification's 45.
