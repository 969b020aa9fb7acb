==========
signoff-03
==========

The whole sign-off run on layout-06 (commit f1b1a00's flow from a clean
build): ``signoff run signoff/spray_pa.toml -j 4 --record``, 77 minutes,
with the flow's rule deck over the whole die beside it (``make layout-drc``,
eight windows at a time) and the project's own checks after it (``make
own-checks``). It wrote ``runs/signoff.csv`` anew (17 figures).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1774 s
   PASS  slack        54 of 54 items passed, 1780 s
   PASS  power        4 of 4 items passed, 1855 s
   PASS  ir           2 of 2 items passed, 2170 s
           pass drop/VDD: 2.1881 % (at most 3), 15.3 mV at clkbuf_leaf_23_core_clk (283.932, 122.85)
           pass drop/VSS: 1.9007 % (at most 3), 13.3 mV at rebuffer14972 (65.556, 137.16)
   PASS  drc          3 of 3 items passed, 4399 s
           note: the deck ran on 182 of the die's 910 windows; --seed draws others
   PASS  clocks       24 of 24 items passed, 3728 s
   PASS  gatesim      24 of 24 items passed, 2810 s
   ERROR goals        7 of 8 items passed, 0 s
           error clock_power_mw_+_sequential_power_mw_+_combinational_power_mw: this run measured no figure clock_power_mw + sequential_power_mw + combinational_power_mw
   SIGNOFF FAIL spray_pa (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the design passed. The one failure is the project's own
configuration: the goal on standard-cell power named its formula as the
figure, where sign-off takes a formula under ``value`` beside a name of the
goal's own. The configuration now does so (``standard_cell_power_mw``), and
``signoff validate`` reads it; the run's figures give 8.53 + 15.74 + 32.12 =
56.38 mW against the goal of 56.9 mW, and ``power_mw`` 164.32 mW against
164.9 mW passed as a goal of its own. A release run has not been made.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (release-01)
     - layout-06 (signoff-03)
   * - ``core_clk`` mean insertion at the port registers, SS (``clock_latency_ns``)
     - 487.6 ps
     - 292.9 ps
   * - Port skew (``port_skew_ns``, worst port register from the mean)
     - 7.8 ps
     - 18.3 ps (13.2 ps at SS)
   * - Setup, SS (func and mbist; shift)
     - +26.5 ps; +193.2 ps
     - +22.8 ps; +196.5 ps
   * - Hold, SS and FF
     - +25.3 ps, +9.4 ps
     - +16.2 ps, +3.8 ps
   * - Placed logic cells
     - 129,608
     - 118,359
   * - Cell area
     - 16,854 um2
     - 15,370 um2
   * - ``clock_power_mw``, ``sequential_power_mw``, ``combinational_power_mw``
     - 9.07, 15.85, 35.04
     - 8.53, 15.74, 32.12
   * - Standard cells, ``power_mw``
     - 59.96, 167.90 mW
     - 56.38, 164.32 mW
   * - Static IR drop, VDD and VSS
     - 2.11%, 1.69%
     - 2.19%, 1.90%
   * - Clock slew at the registers, TT
     - 26.2 ps
     - 24.8 ps

The whole die
=============

``make layout-drc`` on layout-06's GDS: 68 windows, ``rules 258, judged
markers 0, markers in stock rules 324140``.

Own checks
==========

.. code-block:: text

   pass scan_chains 12 chains, longest 990, 10970 of 10970 scan flops
   pass scan_shift 12 chains, 2012 cycles, 13174 bits compared, 0 mismatches
   pass slvt_share 19.6% of 118359 logic cells, limit 35%
   pass utilization 47.7% placed, 46% at the start (+1.7 points)
   FAIL sram_paths 24.3 ps worst (func SS setup, g_bank[7].u_bank/u_mem1.u_macro wd_in), 5 of 648 pin groups under 45 ps or untimed
   pass cell_budget 118359 placed logic cells (at most 123500), 1156 hold buffers (at most 6000), 82 of them on scan inputs (at most 500)
   FAIL clock_insertion SRAM clock advance 39.8 to 63.9 ps at SS (1 of 24 outside 40 to 80 ps), core_clk mean insertion at the port registers 293.1 ps at SS (at most 365), port-register skew 22.5 ps worst (core_clk SS), 1 misses
   pass reset_unknown 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset
   pass reset_unknown_netlist 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset

What misses, and why as far as it was read
==========================================

- SRAM input setup at SS, 24.3 ps against the specification's 45 ps (five
  pin groups, the write data of ``g_bank[7].u_bank/u_mem1`` the worst).
  The flow holds the SRAM inputs to their hold target of 45 ps through the
  macro pins' hold uncertainty, but has no such target for setup: the
  repairs aim at 0. In release 1.1 the margin was +65.9 ps without one; with
  the estimates from the extraction rules the repairs after the tree and on
  global routes sized fewer cells, and these paths kept less. Not yet tried:
  the same uncertainty on the macro clock pins for setup, so that the
  repairs aim at 45 ps there.
- The lead of one SRAM clock pin at SS, 39.8 ps against 40 to 80 ps. The
  flow read 45.7 to 60.8 ps on its own extraction after the ECO stage, which
  moved 48 tree cells; which pin and which move was not traced.
- Port skew, 18.3 ps against release 1.1's 7.8 ps (this release's target).
  The registers' arrivals at SS span 276.5 to 304.6 ps on the flow's
  extraction (the builder's -max_skew is 25 ps), where layout-03's spanned
  about 18 ps; the larger leaf clusters and the moved tree cells were not
  separated.
