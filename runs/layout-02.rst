=========
layout-02
=========

The RTL with every array read inside its range (commit 6650b64) on the flow
of layout-01, from a clean build to GDS (``make layout``, 13 minutes on four
threads), then sign-off's ``rtl``, ``slack`` and ``clocks`` checks. The run
was made to see whether the new selects cost timing or broke the comparison
of the netlist with the RTL before the flow changes of timing-01 and pdn-01
were merged.

.. code-block:: text

   Note: [FLOW-040] 95771 cells, 10970 of them registers, area 38021.6; the clock of 889 ps is met with 0 ps to spare
   [INFO FLW-0050] 10970 scan flops stitched into 12 chains, 8 synchronizer flops in pairs, 1372 scan ties removed
   [INFO FLW-0023] macro clock lead at slow: 52.9 to 61.1 ps
   [INFO GRT-9011] Tightest area (134.5, 20.5) (136.8, 22.8) um: 123% of what detailed routing can fill; 3.6% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   PASS  rtl          6 of 6 items passed, 1296 s
   PASS  slack        54 of 54 items passed, 1876 s

Synthesis gives 1,643 cells fewer than layout-01 (97,414) and three flops
fewer, the lane-0 entries of the pair stage's first-lane register, which is
no longer read. Sign-off's RTL comparison accepts the netlist without them.
Setup and hold met in every mode and corner (54 items). The run was stopped
in the clocks check to free the machine for layout-03, so its report holds
no worst-slack figures and clocks was not judged.
