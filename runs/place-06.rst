========
place-06
========

Each bank kept as a module in synthesis and each bank pair's cells fenced over
the pair's columns (exclusive regions) during global placement. Nets across
the west edge of bank 4 fell from 4,497 to 2,145, and the global route
overflow from 181,088 to 3,189 edges:

.. code-block:: text

   Total  10435896  3953626  37.88%  7 / 4 / 3189
   [INFO GRT-9011] Tightest area (293.0, 73.0) (295.3, 75.2) um: 112% of what
   detailed routing can fill; 4.6% of the die is above 100%.

With the fences held through repair, repair inserted no buffer and placement
ended at -91.3 ps (TNS -16.1 ns). Lifting the fences after global placement,
before repair, gave +18.1 ps with no failing endpoint and the same cell
spread. The layout script now lifts them there.

Global-route layer adjustments of 0.5 on M2 (pin access), 0.25 on M3 and 0.1
on M4 to M7 in place of 0.25 everywhere cut the counted overflow to 208
edges; the share of the die over 100% (4.4%) does not depend on them.
A target density of 0.52 in place of 0.62 on the same netlist gave +26.6 ps and 225
edges, and was kept.
