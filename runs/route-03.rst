========
route-03
========

The first layout of the retimed count unit (commit 82e6110) from a clean
build to GDS, on the outline of place-04 (core 612.252 x 136.080 um). It
decided the outline at RTL freeze.

The layout routed with no violation, and the macro clock lead held:

.. code-block:: text

   [INFO FLW-0050] 10973 scan flops stitched into 12 chains, 8 synchronizer flops in pairs, 1372 scan ties removed
   [INFO FLW-0023] macro clock lead at slow: 52.8 to 61.2 ps
   [INFO DRT-0199]   Number of violations = 0.

Setup did not. Placement met +21.9 ps with ideal clocks, but repair after the
tree ended at -67.1 ps (TNS -4.1 ns, 259 endpoints) and repair after global
routing at -121.6 ps (TNS -126.7 ns, 3,105 endpoints), worst at the count
unit's nonzero-word register, behind the table sum and a 64-bit OR. The
floorplan check in CI also failed: the cells with their scan twins, taps and
macros took 48.0% of the core, outside two points of the specification's 46%.

The outline was therefore derived again from 46% at the final cell count
(core 639.576 x 136.080 um, commit cc694d9), which widens the central region
by 27.3 um. On it the same RTL met setup after the tree and after global
routing (layout-01). No sign-off run was made on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-03
     - layout-01
   * - Core width (um)
     - 612.252
     - 639.576
   * - Utilization at the floorplan
     - 48.0%
     - 46.0%
   * - Setup after the tree, SS (ps)
     - -67.1
     - +18.5
   * - Setup after global routing, SS (ps)
     - -121.6
     - +21.9
   * - Die over 100% of detailed routing's capacity
     - 4.0%
     - 2.8%
   * - Detailed routing violations
     - 0
     - 0
