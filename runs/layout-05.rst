=========
layout-05
=========

layout-04 with the ECO stage of commit d4094ec on its routed database: the
same flow up to the routed database (``make layout`` from a clean build; the
routed figures before the ECO equal layout-04's), then the repairs of slew,
stacked tree cells, setup and missed hold.

.. code-block:: text

   [INFO FLW-0060] routed: setup 5.7 ps, hold 7.7 ps, sram input hold 53.9 ps, macro clock lead 48.7 to 60.2 ps at slow
   [INFO FLW-0064] 54 pins over the slew limit less 10%
   [INFO FLW-0065] 48 clock tree cells stacked on a neighbour
   [INFO RSZ-0038] Inserted 55 buffers in 55 nets.
   [INFO RSZ-0032] Inserted 45 hold buffers.
   [INFO FLW-0063] 417 nets touched by the repair, 217 wires removed
   [INFO FLW-0060] after the repair: setup 9.3 ps, hold 4.4 ps, sram input hold 52.9 ps, macro clock lead 45.3 to 58.2 ps at slow

A first try of that ECO padded hold to the flow's margin of 10 ps and added
797 hold buffers for 753 ends, none of which missed hold; the ECO now pads
only the ends that miss it (45 cells here).

Sign-off
========

A whole run with ``--record`` on this layout was stopped after 55 minutes,
when the layout of release 1.2 (layout-06) was ready:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1558 s
           fail slew/func/SS: 1 pins over; worst load_slew43044/A 0.3283 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 1564 s
   PASS  power        4 of 4 items passed, 1670 s
   PASS  ir           2 of 2 items passed, 2019 s

Worst slack by sign-off's timer: setup at SS +7.4 ps (func and mbist),
+212.3 ps (shift); hold at SS +19.5 ps and at FF +4.0 ps in every mode. The
per-instance power table sums to 56.85 mW of standard cells and 164.80 mW
in all. The lock, size, structure, design, placement, grid, crossings,
equivalence, RTL, bench, LVS, coverage, macros, parasitics, corners,
routing, gate simulation, exceptions, clocks, constrained and sdc checks
passed; DRC and mutants had not finished.

- The drop: with the stacked tree cells spread, the ir check passed on both
  rails (layout-04: VDD 3.26%).
- The slew: ``load_slew43044`` is a buffer that the ECO's own slew repair
  added on global-route estimates; after its detailed routes sign-off read
  its input at 328 ps. The ECO stage now reads the slew again after its
  routes and takes a second round where a pin is over the limit less 10%
  (layout-06).
