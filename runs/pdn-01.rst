======
pdn-01
======

The power grid after layout-01, which failed sign-off on the static drop of
VSS and on two rules of the DRC deck at the grid's M5 to M8 via stacks.

Cause
-----

Sign-off gives each slot-table macro its Liberty power plus the 0.7 mW of the
requirements, 6.9 mW in all, which is about 10 mA on each rail. The four macros
stand side by side in the north-centre region, where the M8 mesh at a pitch of
20 um crossed each of them only once on either rail, at y = 106.08 um (VSS) and
108.68 um (VDD). The current of a macro therefore ran up to 19 um along its
0.12 um M5 straps before it reached M8, then along M8 to the nearest M9 strap.
The worst VDD point lay at the south edge of the central region, 7.6 um below
the lowest VDD strap on M8.

The stacked vias from M5 to M8 filled the whole 1.6 um of the M8 strap with 20
rows of cuts. Their M6 pad was as tall as the strap, which breaks the largest
M6 width of 0.64 um (M6.W.2), and the V7 rows outnumbered the V6 rows by one,
so the last V7 cut stood outside the M7 pad (V7.M7.EN.1).

Fix
---

The M8 straps now have a pitch of 10 um and an offset of 2 um, so that the
lowest VDD strap lies 4.6 um above the core's south edge and M8 straps cross
each slot-table macro at least twice on either rail. M9 and the M5 straps are
unchanged, and M8 carries no signals. Every M5 to M8 connection, in the core
grid and in both macro grids, takes at most eight rows of cuts: the M6 pad is
then 0.60 um tall, and V6 and V7 have the same rows, so that M7 encloses each V7
cut by 11 nm at both ends. Doubling the M8 straps doubles the stacks, but each
blocks 0.6 um of M6 and M7 instead of 1.6 um.

Wider (0.216 um) and denser M5 straps over the slot-table macros were tried as
well. They changed the drop by less than 0.1 mV once the M8 pitch was 10 um,
and their vias broke V6.M7.AUX.2 and M4.W.3, so they were dropped.

Figures
-------

The drop below was computed for each grid on the routed cells of layout-01,
with the cell powers, layer resistances and M9 feed of that run's sign-off,
in the open solver that sign-off uses. Before is sign-off's own figure, which
the same computation repeats to 0.01%.

.. list-table::
   :header-rows: 1

   * - Rail
     - Before
     - Worst place before
     - After (computed)
     - Worst place after
   * - VSS
     - 3.18% (22.3 mV)
     - u_count_unit.u_table3.u_macro (351.40, 111.07)
     - 2.28% (15.9 mV)
     - clkbuf_leaf_17_core_clk (324.76, 122.58), between slot tables 1 and 2
   * - VDD
     - 2.87% (20.1 mV)
     - hold45426 (298.70, 1.35)
     - 2.17% (15.2 mV)
     - FILLER_0_5524 (299.40, 1.35)

The slot-table macros themselves fell from 20.8 to 22.3 mV to 11.1 to 11.6 mV
on VSS.

DRC by the flow's own deck, over the whole die, on the grid from M4 up without
cells or signal wires:

.. list-table::
   :header-rows: 1

   * - Rule
     - Before
     - After
   * - M6.W.2
     - 1013
     - 0
   * - V7.M7.EN.1
     - 0
     - 0
   * - Other judged rules
     - 0
     - 0
   * - Rules that stock blocks also break (V4.M5.AUX.2, V5.M6.AUX.2, V7.M8.AUX.2)
     - 109
     - 44

Sign-off's ir check on that layout (``signoff run`` on a copy of
signoff/spray_pa.toml, ``--only ir -j 2``, 1605 s) passed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1605 s
   VDD  2.31% (16.2 mV) at clkbuf_leaf_21_core_clk (324.65, 122.85)
   VSS  2.60% (18.2 mV) at clkbuf_leaf_13_core_clk (324.43, 122.58)

On both rails the worst place is now the short rows in the 12 um gap between
slot tables 1 and 2, which reach the grid only over their M1 and M2 rails from
the one M5 strap pair in the gap. The slot-table macros read 4.7 to 5.3 mV on
VSS there.

A layout with the grid of the first try (wider slot-table straps) ran from a
clean build in 12 minutes on four threads. Router violations were 0. Global
routing left 2.5% of the die above capacity (layout-01: 2.8%), the tightest
area at 122%. Setup WNS at SS was 18.0 ps after placement repair (layout-01:
24.3), 18.3 ps after the tree (18.5) and 13.8 ps after global route (21.9).

Unchecked
---------

V7.M7.EN.1 did not show on the grid alone, so its 71 markers in layout-01 came
with the routed layout; the whole-die run on the final GDS is the check. The
whole-die deck run on the final GDS had not ended after 20 minutes on four
threads, and a layout with the final grid (without the wider slot-table
straps) has not been run, so sign-off's drop on it is still to be recorded.
VSS at 2.60% leaves less room than the 2.5% aimed at. The setup margin lost at global route
(8 ps) has not been traced to the grid.
