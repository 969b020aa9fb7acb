==========
signoff-05
==========

The whole sign-off run on layout-12: ``make signoff`` on commit 7128e62 from
a clean build, 82 minutes in all. It built the layout again (the same DEF as
layout-12, md5 d5cc14eb), ran ``signoff run signoff/spray_pa.toml -j 4
--record`` (61 minutes) with the flow's rule deck over the whole die beside
it (``make layout-drc``), then the project's own checks and the views'
read-back. It wrote ``runs/signoff.csv`` anew (18 figures).

.. code-block:: text

   PASS  power        4 of 4 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 1355 s
           pass drop/VDD: 2.4006 % (at most 3), 16.8 mV at clkbuf_leaf_23_core_clk (283.932, 122.85)
           pass drop/VSS: 1.7794 % (at most 3), 12.5 mV at load_slew26262 (153.279, 136.62)
   PASS  slack        54 of 54 items passed, 1568 s
   PASS  clocks       24 of 24 items passed, 3160 s
           port_skew/func/FF/core_clk: 0.017854 ns (at most 0.044445), mean 0.1932; 0 of 2871 port registers over
   PASS  drc          3 of 3 items passed, 3656 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS spray_pa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   rules 258, judged markers 0, markers in stock rules 336958             (make layout-drc, whole die)
   pass scan_chains 12 chains, longest 990, 10970 of 10970 scan flops
   pass scan_shift 12 chains, 2012 cycles, 13174 bits compared, 0 mismatches
   pass slvt_share 18.2% of 118243 logic cells, limit 35%
   pass utilization 47.6% placed, 46% at the start (+1.6 points)
   pass sram_paths 55.0 ps worst (func FF hold, u_count_unit.u_table0.u_macro waddr_in), 0 of 648 pin groups under 45 ps or untimed
   pass cell_budget 118243 placed logic cells (at most 123500), 1418 hold buffers (at most 6000), 84 of them on scan inputs (at most 500)
   pass clock_insertion SRAM clock advance 47.6 to 74.0 ps at SS (0 of 24 outside 40 to 80 ps), core_clk mean insertion at the port registers 293.6 ps at SS (at most 365), port-register skew 27.8 ps worst (core_clk FF), 0 misses
   pass reset_unknown 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset, sa_valid high from cycle 69
   pass reset_unknown_netlist 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset, sa_valid high from cycle 69
   own checks: 9 pass, 0 open, 0 fail
   PASS read-back of 6 sessions within 0.015 ns of sign-off

Every other check of the run passed too (lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, lvs, corners, parasitics, electrical, sdc, constrained,
exceptions); frozen, antenna, rebuilt, levels and faults had nothing to
judge, and record wrote the figures. ``cell_budget`` counts every HB cell
(1,418); ``make cell-growth`` counts 1,362 cells that the hold repairs
added (runs/layout-12.rst).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (release-01)
     - layout-06 (signoff-03)
     - layout-12 (signoff-05)
   * - ``core_clk`` mean insertion at the port registers, SS (``clock_latency_ns``)
     - 487.6 ps
     - 292.9 ps
     - 296.0 ps
   * - Port skew (``port_skew_ns``, worst port register from the mean)
     - 7.8 ps
     - 18.3 ps (13.2 ps at SS)
     - 17.9 ps at FF (15.4 ps at SS, 16.1 at TT)
   * - Setup, SS (func and mbist; shift)
     - +26.5 ps; +193.2 ps
     - +22.8 ps; +196.5 ps
     - +7.6 ps; +185.6 ps
   * - Hold, SS and FF
     - +25.3 ps, +9.4 ps
     - +16.2 ps, +3.8 ps
     - +23.1 ps, +7.7 ps
   * - Placed logic cells
     - 129,608
     - 118,359
     - 118,243
   * - Cell area
     - 16,854 um2
     - 15,370 um2
     - 15,348 um2
   * - ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``
     - 9.07, 15.85, 35.04
     - 8.53, 15.74, 32.12
     - 8.58, 15.73, 32.29
   * - Standard cells, ``power_mw``
     - 59.96, 167.90 mW
     - 56.38, 164.32 mW
     - 56.61, 164.57 mW
   * - Static IR drop, VDD and VSS
     - 2.11%, 1.69%
     - 2.19%, 1.90%
     - 2.40%, 1.78%
   * - Clock slew at the registers, TT
     - 26.2 ps
     - 24.8 ps
     - 26.4 ps

What it showed
==============

- Every check of sign-off and every own check passes on the layout of the
  current flow, with both goals of release 1.2 (standard cells 56.61 mW
  against 56.9, ``power_mw`` 164.57 against 164.9).
- The SRAM clock lead (47.6 to 74.0 ps) and the SRAM path margin (55.0 ps)
  are back inside the specification's bounds.
- Port skew stays at 17.9 ps against release 1.2's target of 7.8 ps (the
  specification's bar is 44.4 ps): at FF the gated port registers arrive
  early against the free ones (runs/layout-08.rst, layout-09.rst).
- Setup at SS is 7.6 ps, the least margin of release 1.2's layouts; the ECO
  stage's one repair round ended at 6.9 ps on the flow's extraction.
