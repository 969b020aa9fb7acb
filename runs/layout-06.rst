=========
layout-06
=========

The layout of release 1.2: ``make layout`` (eight threads) from a clean
build of commit f1b1a00, which adds to layout-05's flow the estimates from
the extraction rules after the tree (power-02) and a second ECO round of
slew repair. The RTL and its synthesized netlist are release 1.1's. The
whole sign-off run with ``--record`` on it is signoff-03.

.. code-block:: text

   [INFO CTS-0901]  Latency 235.7 - 302.5 ps, skew 66.8 ps, largest slew at a register 30.2 ps, wire 22115 um
   [INFO FLW-0076] 12 scan chains stitched again in tree order: hold need of the steps between leaves 22221 ps before, 2281 ps after
   [INFO GRT-9011] Tightest area (134.5, 98.0) (136.8, 100.3) um: 123% of what detailed routing can fill; 2.7% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0060] routed: setup 3.0 ps, hold 8.7 ps, sram input hold 53.8 ps, macro clock lead 44.3 to 60.3 ps at slow
   [INFO FLW-0064] 38 pins over the slew limit less 10%
   [INFO FLW-0065] 48 clock tree cells stacked on a neighbour
   [INFO RSZ-0038] Inserted 40 buffers in 40 nets.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   [INFO FLW-0060] after the repair: setup 12.6 ps, hold 3.4 ps, sram input hold 53.5 ps, macro clock lead 45.7 to 60.8 ps at slow
   [INFO FLW-0064] 2 pins over the slew limit less 10% after the repair
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO FLW-0060] after the second round: setup 12.6 ps, hold 3.4 ps, sram input hold 53.5 ps, macro clock lead 45.7 to 60.8 ps at slow
   [INFO FLW-0064] 0 pins over the slew limit less 10% after the second round
   [INFO DRT-0199]   Number of violations = 0.

The clock tree on the flow's extraction (``scripts/clock_tree.py``):

.. code-block:: text

   level  cells  masters                                   in(ps)  out(ps)  adds(ps)  hpwl(um)  routed by layer (um)
       1      1  1xBUFx6f_SL                                  4.6     23.3      23.3        44  M2:0 M3:0 M4:0 M5:0 M6:1 M7:44
       2      1  1xBUFx12f_SL                                26.6     49.2      25.9       173  M3:0 M4:2 M5:6 M6:165 M7:4
       3      2  2xBUFx12f_SL                                61.1     85.2      36.0       216  M2:0 M3:0 M4:9 M5:2 M6:192 M7:21
       4      3  2xBUFx12f_SL 1xBUFx6f_SL                    92.9    116.0      30.8       278  M2:0 M3:0 M4:2 M5:2 M6:177 M7:99
       5      6  3xBUFx12f_SL 1xBUFx8_SL 1xBUFx5_SL ...     120.6    145.0      29.0       519  M2:0 M3:0 M4:7 M5:2 M6:319 M7:206
       6     13  3xBUFx6f_SL 2xBUFx16f_SL 2xICGx1_R ...     150.6    173.8      28.8       451  M2:3 M3:1 M4:29 M5:15 M6:224 M7:198
       7     25  8xBUFx12f_SL 7xICGx1_R 4xBUFx6f_SL ...     176.2    199.4      25.6       819  M2:3 M3:4 M4:50 M5:30 M6:374 M7:307
       8     42  16xBUFx16f_SL 6xBUFx12_SL 4xBUFx8_SL ...   201.8    227.9      28.5      1863  M2:4 M3:14 M4:129 M5:111 M6:862 M7:365
       9     94  26xBUFx10_SL 16xBUFx16f_SL 13xBUFx12f_SL ...   237.1    263.4      35.5      3000  M2:205 M3:416 M4:447 M5:543 M6:1400 M7:915
      10    340  222xBUFx10_SL 45xBUFx24_SL 20xBUFx12_SL ...   258.8    286.2      22.7      6449  M2:2630 M3:4159 M4:2565 M5:957 M6:755 M7:332
      11    113  69xBUFx10_SL 14xBUFx6f_SL 13xBUFx24_SL ...   263.6    290.6       4.4      2134  M2:753 M3:1431 M4:983 M5:354 M6:163 M7:70

   leaves: 485, sinks per leaf min 1 mean 22.5 max 32
   registers: 10889, arrival min 276.5 mean 290.8 max 304.6 ps
   macro clock pins: 24, arrival min 220.2 mean 229.1 max 235.0 ps
   clock gates: 15 at levels 6, 7, 8, 9

Cell growth
===========

``make cell-growth``:

.. code-block:: text

   synthesized netlist             95,771      38,660
   removed by the layout steps     -2,266
   timing repair, rebuffer        +18,580       1,262
   timing repair, remap            +1,170         128
   slew and load repair              +475          41
   port buffers                    +1,882         140
   scan enable tree                  +566          69
   collar select tree                 +97           8
   test mode tree                      +2           0
   reset trees                        +82           7
   hold buffers                    +1,121          66
   clock tree                        +642         151
   tie cells                         +257          11
   layout netlist                 118,379      41,204
   taps and end caps (DEF only)    +9,660         282
   fill and decap (DEF only)     +246,839      41,852

The hold buffers by their ends and cells are in hold-01.
