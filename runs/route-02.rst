========
route-02
========

The first layout to GDS: the netlist of place-06 (old count unit), target
density 0.52, the clock tree in its final form. The macros are sinks of the
register tree with a latency of -62 ps asked on their clock pins, which the
tree builder builds as skew and then removes:

.. code-block:: text

   [INFO CTS-0901]  Latency 297.4 - 363.5 ps, skew 66.1 ps, largest slew at a register 33.1 ps
   [WARNING CTS-9357] The latency set on 24 clock pins is removed. The tree gives it now.
   [INFO FLW-0023] macro clock lead at slow: 55.5 to 60.6 ps
   [INFO FLW-0023] macro clock lead at fast: 32.0 to 39.4 ps

Detailed routing ended with no violation, and no antenna violation, in 200 s
on eight threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Repair after the tree left setup at -71.7 ps (TNS -3.0 ns), worst at the
slot-table write data, as review finding V1 foresaw once the macro clock
leads; after global routing, -66.3 ps (TNS -39.8 ns). The retimed table write
(commit 82e6110) followed. Sign-off was not run on this layout.
