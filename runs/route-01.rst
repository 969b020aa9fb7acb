========
route-01
========

The first run past placement, on the RTL of commit 3a1a2f6 with the clock
tree script's first form (macro clock pins taken off before the tree and hung
on tree buffers after it). It stopped in global routing.

Global routing refused every macro pin:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_bank\[0\].u_bank.u_mem1.u_macro/rd_out[0]
   (fakeram7_64x256). 9168 pins have none ... 9168 pins of blocks lie on no
   track of their layer

The macros' signal pins are on M4, whose tracks are 0.048 um apart from
0.012 um. The macros stood at the core's edges (y = 1.080 and 90.360 um),
which put every pin centre 0.024 um off a track. The macro placement now
rounds each macro's y to a multiple of 0.048 um (1.104 and 90.336 um for the
vertex macros), which puts every pin centre on a track.

Once the pins had access, a global route of the same placement (with the
macros on tracks) overflowed:

.. code-block:: text

   [WARNING GRT-1285] 8293 nets must cross the edge of the area from
   (155.6, 0.0) to (426.4, 138.2) um, but at these settings the router counts
   5705 tracks across it
   Total  10432515  5795820  55.56%  28 / 17 / 216830
   33% of the die asks for more than detailed routing can fill

The read crossbar merged the eight banks' four read ports (8 x 1,024 wires)
in the central region, where the specification plans one set of ports from
each half. The fix is place-05. The clock tree's first form was also dropped:
the macros' tree buffers loaded the register tree, and the macro clock lead
came out at -119 to +33 ps.
