=========
layout-03
=========

The closing run: ``make signoff`` from a clean checkout of commit 3673c83,
which holds the RTL with every array read in range, the SRAM hold target and
held macro clock leaves of timing-01, the ECO stage and the power grid of
pdn-01. The layout took 10 minutes on eight threads and the whole sign-off
run (``signoff run signoff/spray_pa.toml -j 4 --record``, called signoff-02
in the other documents) 2 hours 5 minutes. ``make signoff`` as a whole took
2 hours 30 minutes. The README's figures and picture are this run's.

.. code-block:: text

   Note: [FLOW-040] 95771 cells, 10970 of them registers, area 38021.6; the clock of 889 ps is met with 0 ps to spare
   [INFO FLW-0050] 10970 scan flops stitched into 12 chains, 8 synchronizer flops in pairs, 1372 scan ties removed
   placement repair   final ... WNS 23.212 TNS 0.0
   after the tree     final ... WNS 18.063 TNS 0.0
   after global route final ... WNS 10.018 TNS 0.0
   [INFO FLW-0023] macro clock lead at slow: 54.9 to 61.2 ps        (after the tree)
   [INFO FLW-0023] macro clock lead at slow: 40.2 to 67.6 ps        (global routes)
   [INFO GRT-9011] Tightest area (134.5, 39.9) (136.8, 42.2) um: 121% of what detailed routing can fill; 2.7% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0060] routed: setup 19.4 ps, hold 9.6 ps, sram input hold 55.8 ps, macro clock lead 49.5 to 62.9 ps at slow
   [INFO FLW-0062] no setup or hold miss left, the routed design stays as it is

The ECO stage found nothing to repair, so the routed database went to the
last stage unchanged.

Sign-off
========

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3864 s
           pass drop/VDD: 2.1103 % (at most 3), 14.8 mV at clkbuf_leaf_11_core_clk (283.716, 122.31)
           pass drop/VSS: 1.6864 % (at most 3), 11.8 mV at clkbuf_leaf_16_core_clk (324.648, 122.58)
   PASS  drc          3 of 3 items passed, 7468 s
           note: the deck ran on 182 of the die's 910 windows; --seed draws others
   PASS  slack        54 of 54 items passed, 2628 s
   PASS  mutants      2 of 2 items passed, 7476 s
   SIGNOFF PASS spray_pa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack on sign-off's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +26.5 (TNS 0)
     - +25.3
     - +231.8
     - +9.4
   * - mbist
     - +26.5 (TNS 0)
     - +25.3
     - +231.8
     - +9.4
   * - shift
     - +193.2
     - +25.3
     - +549.9
     - +9.4

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - layout-01
     - layout-03
   * - Sign-off verdict
     - FAIL (ir, drc, sdc)
     - PASS
   * - Static IR drop, VDD and VSS
     - 2.87%, 3.18%
     - 2.11%, 1.69%
   * - DRC markers on the sampled windows, judged rules
     - 282
     - 0
   * - Worst SRAM path (own check)
     - +43.1 ps, hold at FF
     - +51.8 ps, hold at FF (bank 0 macro 0 address)
   * - SRAM setup at SS, hold at SS
     - +60.5 ps, +122.2 ps
     - +65.9 ps, +114.8 ps
   * - Macro clock lead at SS (own check, sign-off's extraction)
     - 54.8 to 65.0 ps
     - 43.2 to 64.8 ps, 0 of 24 outside
   * - Macro clock lead at FF (reported only)
     - 28.6 to 45.0 ps
     - 24.9 to 36.4 ps
   * - ``core_clk`` mean insertion at the port registers, SS
     - 364.5 ps
     - 487.6 ps
   * - Cells synthesized, placed
     - 97,414, 128,058
     - 95,771, 129,608
   * - SLVT share
     - 18.9%
     - 18.5%
   * - Utilization placed
     - 48.9%
     - 49.4%

The project's own checks all passed (``own checks: 8 pass, 0 open, 0
fail``): scan_chains (12 chains, 990 flops on eleven ``core_clk`` chains,
one of 989 and 81 on ``reg_clk``), scan_shift (2,012 cycles, 13,174 bits
compared, no mismatch), slvt_share, utilization, sram_paths, clock_insertion,
reset_unknown and reset_unknown_netlist.

Cell growth
===========

``make cell-growth`` on this run:

.. code-block:: text

   synthesized netlist             95,771      38,660
   removed by the layout steps     -2,864
   timing repair, rebuffer        +16,651       1,450
   timing repair, remap            +2,552         288
   slew and load repair            +1,393         171
   port buffers                    +1,971         147
   scan enable tree                  +560          72
   collar select tree                 +80           6
   reset trees                        +76           7
   hold buffers                   +12,332       1,025
   clock tree                        +848         223
   tie cells                         +257          11
   layout netlist                 129,628      42,688
   taps and end caps (DEF only)    +9,660         282
   fill and decap (DEF only)     +245,799      40,368

The hold buffers sit in the central region (12,237 of 12,332). By endpoint
they pad the scan inputs of flops (5,025), the data of other flops (2,991,
2,251 of them from input ports), the read crossbar's skid register (2,906),
logic inputs (884), output ports (68) and SRAM input pins (7). There are
3,834 more than in layout-01, most of them on scan inputs and the skid
register, and the cause was not traced. The ``core_clk`` insertion grew by
123 ps against layout-01, which sign-off's clocks check passes (port skew
7.8 ps against 44.4 ps), and its cause was not traced either.

What failed or went unchecked
=============================

The flow's own rule deck over the whole GDS (``make layout-drc``) ran beside
sign-off in its deep mode and had reached line 186 of the deck's 561 after
2 hours 7 minutes (22 GB). It was stopped when sign-off ended, so
``make signoff`` exited with an error, and no whole-die count exists for this
run. Sign-off's own DRC check passed on the 182 windows it drew.
The same layout was later checked over the whole die in windows (drc-01,
release-01): no judged marker.
