=========
layout-08
=========

The layout of the flow at commit 3cc71ca (its clock-gate option off, as by
default): ``make layout`` at seven threads from a clean build, on layout-06's
placement. Against layout-06 it adds the SRAM inputs' setup target (45 ps
on top of the clocks' 25 ps of setup uncertainty at the macro clock pins)
and moves stacked clock tree cells apart after the tree, before the
repairs, in place of the ECO stage's moves on the routed database
(layout-07). The same tree as layout-06 was built.

.. code-block:: text

   [INFO CTS-0901]  Latency 235.7 - 302.5 ps, skew 66.8 ps, largest slew at a register 30.2 ps, wire 22115 um
   [INFO FLW-0065] 48 clock tree cells stacked on a neighbour
   [INFO FLW-0067] 7 clock tree cells stacked on a neighbour after the moves
   [INFO FLW-0023] macro clock lead at slow: 46.5 to 60.9 ps                  (after the tree)
   [INFO FLW-0076] 12 scan chains stitched again in tree order: hold need of the steps between leaves 22353 ps before, 2276 ps after
   [INFO FLW-0023] macro clock lead at slow: 43.3 to 59.7 ps                  (global routes)
   [INFO FLW-0060] routed: setup 5.6 ps, hold 9.3 ps, sram input hold 56.1 ps, setup 50.6 ps, macro clock lead 40.3 to 60.9 ps at slow
   [INFO FLW-0064] 41 pins over the slew limit less 10%
   [INFO FLW-0065] 7 clock tree cells stacked on a neighbour              (counted, not moved)
   [INFO FLW-0060] after the repair: setup 10.0 ps, hold 9.1 ps, sram input hold 56.1 ps, setup 62.1 ps, macro clock lead 40.3 to 60.9 ps at slow
   [INFO FLW-0064] 0 pins over the slew limit less 10% after the second round

``make cell-growth``: 118,596 cells in the layout netlist, 1,371 hold
buffers (85 on scan inputs), 642 clock tree cells.

``make port-arrivals`` (flow's extraction):

.. code-block:: text

   core_clk slow: 2852 port registers, 279.4 to 299.5 ps, mean 290.1, range 20.1, worst from the mean 10.7
   core_clk fast: 2852 port registers, 172.8 to 199.9 ps, mean 182.9, range 27.1, worst from the mean 17.0

By clock domain at fast, from the mean: the 1,536 registers behind the
largest clock gate +0.9 to +5.2 ps, those behind four others -10.1 to -2.5
ps, the 252 on free branches +4.2 to +17.0 ps. At slow the free branches lie
-4.1 to +9.4 ps. layout-09 tries the gates at the tree's threshold.

Sign-off, in part (signoff-04)
==============================

``signoff run signoff/spray_pa.toml -j 4 --only timing,power`` on the final
DEF (SIGNOFF PARTIAL: the groups timing and power alone, 9 checks passed,
none failed; the rest was not run). Then the own checks clock_insertion and
sram_paths on that run's parasitics (``tclsh scripts/checks/...
-parasitics``). Not run on this layout: the other sign-off checks (design,
bench, routing, IR, rule decks, LVS and the rest), the whole-die deck, the
other own checks.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          33 of 33 items passed
   figures: power_mw=164.53 period_ns=0.8889 setup_slack_ns=0.009949 hold_slack_ns=0.006236
   clock_latency_ns 0.2948  port_skew_ns 0.01796  clock_power_mw 8.53  sequential_power_mw 15.77  combinational_power_mw 32.29
   hold_slack_func_SS_ns 0.025032

   clock_insertion SRAM clock advance 35.1 to 65.6 ps at SS (2 of 24 outside 40 to 80 ps), core_clk mean insertion at the port registers 293.0 ps at SS (at most 365), port-register skew 26.6 ps worst (core_clk FF), 2 misses
     outside: SS g_bank[6].u_bank/u_mem1.u_macro/clk advance 39.1 ps
     outside: SS g_bank[7].u_bank/u_mem1.u_macro/clk advance 35.1 ps
   sram_paths 30.8 ps worst (func SS setup, g_bank[7].u_bank/u_mem1.u_macro rd_out), 2 of 648 pin groups under 45 ps or untimed

Standard cells 8.53 + 15.77 + 32.29 = 56.59 mW (goal at most 56.9) and
``power_mw`` 164.53 mW (goal at most 164.9).

A second partial run, ``--only power,ir,goals`` (signoff-04b), passed power
and ir (static drop 2.48% on the worst rail, 17.4 mV; at most 3%) and
failed goals: its figures gave ``standard_cell_power_mw`` 56.589, but the
locked goals also read die figures that only the layout checks measure,
which that run left out ("this run measured no figure die_area_um2"), so
the goals check has no verdict on this layout yet.

The late SRAM clock
===================

``make macro-clock-paths MACRO_STAGE=4_cts`` and ``MACRO_STAGE=6_final``
on layout-08 rebuilt in a second build folder (its final DEF the same file
to the byte): the clock path of ``g_bank[7].u_bank/u_mem1.u_macro`` at
slow, after the tree on estimates from the extraction rules and routed on
the flow's extraction.

.. code-block:: text

                                     after the tree     routed
   clkbuf_2_1_0_core_clk/Y (BUFx12f)     36.5  90.1     42.9  95.9
   clkbuf_3_2_0_core_clk/Y (BUFx12f)     30.6 120.7     33.7 129.7
   clkbuf_4_4_0_core_clk/Y (BUFx12f)     33.4 154.1     34.9 164.6
   clkbuf_5_8_0_core_clk/Y (BUFx3)       27.0 181.1     27.9 192.5
   clkbuf_6_11__f_core_clk/Y (BUFx12f)   21.8 202.9     23.6 216.1
   clkbuf_leaf_20_core_clk/Y (BUFx16f)   35.3 238.3     39.6 255.7
   g_bank[7].u_bank/u_mem1.u_macro/clk    3.4 241.6      3.2 258.9
   worst path out of rd_out: slack 34.2 after the tree, 33.9 routed

The macro's branch of the tree comes 17.3 ps later routed than the tree
step estimated, at every level from the second down, while the capture
registers' clock came about 3 ps later; the path out of the macro's read
data had 34.2 ps after the tree and was never a target of the repairs.

What it showed
==============

- The SRAM inputs now keep their margin: no input pin group is under 45 ps.
  The worst SRAM path is now out of ``g_bank[7].u_bank/u_mem1``'s read data
  (30.8 ps at SS), the same macro whose clock pin leads least (35.1 ps):
  its clock comes late against the registers around it, which takes from
  the paths out of it and from its lead. On the flow's extraction the
  lowest lead fell from 46.5 ps after the tree to 43.3 on global routes
  and 40.3 routed, and sign-off's extraction read about 5 ps less again, as
  on layout-06 (39.8 against 45.7). Which wires add the delay was not
  traced.
- With no tree cell moved after routing, setup (+9.9 ps at SS) and hold
  (+6.2 ps at FF) are within 13 ps of layout-06's, and the standard cells
  take 0.21 mW more (56.59 against 56.38).
- Port skew is 18.0 ps on sign-off (target 7.8), set at FF by the clock
  gates' threshold (above; layout-09).
