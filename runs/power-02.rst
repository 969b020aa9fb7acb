========
power-02
========

Standard-cell power on the workload, step by step from release 1.1 to this
release's layout. Every figure is sign-off's power check on the layout named
(``signoff run signoff/spray_pa.toml --only power``, the same check, test,
corner and activity source as power-01), broken down by
``scripts/power_breakdown.py``. The trials e4 to f2 start from release-01's
placed database; tree-01 and hold-01 give their other figures. The goals of
this release are at most 56.9 mW of standard cells (clock, sequential and
combinational groups) and at most 164.9 mW in all.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Layout
     - What changed
     - Clock
     - Sequential
     - Combinational
     - Standard cells
     - ``power_mw``
   * - release 1.1 (power-01)
     - 
     - 9.07
     - 15.85
     - 35.04
     - 59.96
     - 167.90
   * - e4
     - tree of super-low threshold cells; chains stitched again after the tree; hold pads of HB1xp67
     - 9.32
     - 15.88
     - 33.10
     - 58.30
     - 166.23
   * - e7
     - e4 with leaves of up to 32 sinks within 60 um
     - 8.45
     - 15.86
     - 32.92
     - 57.23
     - 165.17
   * - n1
     - e7's flow on an RTL with ``u_written_board.written[]`` clock-gated in 16 groups
     - not measured
     - 
     - 
     - 
     - 
   * - f1
     - e7 with hold repair padding only the ends that miss the margin
     - 8.44
     - 15.84
     - 32.77
     - 57.06
     - 164.99
   * - f2
     - f1 with estimates on global routes from the extraction rules
     - 8.53
     - 15.88
     - 32.44
     - 56.85
     - 164.80
   * - layout-05
     - f2's layout with the ECO stage's repairs of slew, stacked tree cells and setup (layout-04)
     - per-instance sums only
     - 
     - 
     - 56.85
     - 164.80
   * - r2
     - estimates from the extraction rules after the tree as well
     - 8.53
     - 15.74
     - 32.12
     - 56.38
     - 164.31
   * - layout-06 (signoff-03)
     - r2 with a second ECO round of slew repair (two buffers)
     - 8.53
     - 15.74
     - 32.12
     - 56.38
     - 164.32

By kind of cell (mW; from the per-instance tables):

.. list-table::
   :header-rows: 1

   * - Kind
     - release 1.1
     - e4
     - e7
     - f1
     - f2
   * - clock tree buffers
     - 9.05 (848)
     - 9.30 (820)
     - 8.43 (642)
     - 8.43 (642)
     - 8.51 (642)
   * - flops
     - 15.85
     - 15.88
     - 15.86
     - 15.84
     - 15.88
   * - hold buffers
     - 1.83 (12,332)
     - 0.45 (3,864)
     - 0.25 (2,505)
     - 0.16 (1,200)
     - 0.17 (1,244)
   * - timing repair buffers
     - 15.51 (19,899)
     - 15.42 (19,726)
     - 15.48 (20,110)
     - 15.52 (19,980)
     - 14.64 (18,289)
   * - slew and load repair
     - 1.97
     - 1.73
     - 1.68
     - 1.52
     - 2.04
   * - port buffers
     - 2.43
     - 2.25
     - 2.41
     - 2.41
     - 2.39
   * - other logic
     - 13.30
     - 13.25
     - 13.10
     - 13.15
     - 13.20

Reading
=======

- The hold buffers gave 1.7 mW: from 12,332 cells, 4,297 of them BUFx4,
  to about 1,240 HB1xp67.
- The tree's super-low threshold cells alone cost 0.25 mW of clock power
  (e4), since they switch the same wire with more internal power per cell;
  the larger leaf clusters took 178 cells and 1,555 um of clock wire out
  and 0.9 mW with them (e7).
- On global routes the repair had sized 12,400 cells up and added 4,450
  buffers against a setup miss of 90 ps that the platform's values per layer
  put there. Estimates from the extraction rules read a miss of 50 ps, and
  the repair sized 7,940 cells up and added 1,552 buffers (f2): 0.9 mW less
  in the repair's buffers. The routed setup slack that the flow reads fell
  from 20.3 to 5.7 ps.
- f2 met the goals by 0.05 mW, and the ECO repairs that layout-04's sign-off
  asked for (layout-05) left that margin as it was (the per-instance table
  of layout-05's sign-off run sums to 56.85 and 164.80 mW). The repair after
  the tree had read a setup miss of 343 ps on placement estimates and sized
  55,000 cells, 38,700 of them to another threshold. With the extraction
  rules there as well (r2), standard cells took 56.38 mW. layout-06 is r2's
  layout with one more ECO round of slew repair (two buffers).

A threshold swap on the routed design (not kept)
================================================

A trial ECO gave the low-threshold twin, same footprint and pins, to every
super-low threshold cell with more than 100 ps of setup slack at its output,
in rounds with the slack read again after each. 5,443 of the 56,480
super-low cells qualified, whose leakage is about 0.02 mW of the 0.25 mW that
super-low cells leak in all, and the worst setup slack fell from +5.7 to
-4.2 ps on the flow's extraction, since the twins load their drivers on
critical nets differently. It was stopped before routing and is not part of
the flow.

The RTL clock gate (n1)
=======================

power-01 names the register group with the most power for its activity and
no clock gate: ``u_written_board.written[]``, 1,024 flops, 1.327 mW, 1.30 uW
a flop, whose bits change only when a slot is set or cleared. A trial RTL
clocked the board in 16 groups of 64 slots through ``clock_gate``, each
group's clock running only in reset and in a cycle that sets or clears one
of its slots. The bench (design, bench and coverage checks) and the mutant
check passed on that RTL, and the flow's equivalence proof of its placed
netlist passed. Sign-off's power check then failed: its workload run on the
final netlist stopped with ``BENCH MISMATCH tb: cycle 4994: no transfer for
4000 cycles``. The gated registers take their data from registers on the
free-running clock, and in sign-off's netlist simulation, where cells have
no delay, a register behind a clock gate and the tree's buffers appears to
take its data after those registers have already moved; the other gated
groups of the design take theirs from ports, memories or other gated
registers. That explanation was not traced to the simulation's schedule.
The RTL change was taken back, and this release has none; the power goals
were met without it (layout-06).
