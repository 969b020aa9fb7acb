=========
layout-04
=========

The layout of release 1.2: ``make layout`` (eight threads) from commit
a9794af, which holds the tree of tree-01, the chains stitched again after
the tree and the hold repair of hold-01, and the estimates on global routes
of power-02. The RTL and its synthesized netlist are release 1.1's (the
netlist is the same file, byte for byte). The layout is the same, byte for
byte in its DEF and netlist, as the trial f2 of power-02, which ran the same
scripts on six threads. The whole sign-off run on it is signoff-03.

The flow's own figures:

.. code-block:: text

   [INFO FLW-0076] 12 scan chains stitched again in tree order: hold need of the steps between leaves 22463 ps before, 2279 ps after
   [INFO CTS-0901]  Latency 235.7 - 302.5 ps, skew 66.8 ps, largest slew at a register 30.2 ps, wire 22115 um
   [INFO RSZ-0032] Inserted 1018 hold buffers.                 (after the tree)
   [INFO RSZ-0032] Inserted 79 hold buffers.                   (global routes)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0060] routed: setup 5.7 ps, hold 7.7 ps, sram input hold 53.9 ps, macro clock lead 48.7 to 60.2 ps at slow
   [INFO FLW-0062] no setup or hold miss left, the routed design stays as it is

The clock tree on the flow's extraction (``scripts/clock_tree.py``):

.. code-block:: text

   level  cells  masters                                   in(ps)  out(ps)  adds(ps)  hpwl(um)  routed by layer (um)
       1      1  1xBUFx6f_SL                                  4.7     23.5      23.5        44  M2:0 M3:0 M4:0 M5:1 M6:1 M7:43
       2      1  1xBUFx12f_SL                                27.0     49.1      25.6       173  M3:0 M4:2 M5:7 M6:164 M7:5
       3      2  2xBUFx12f_SL                                62.2     86.4      37.2       216  M2:0 M3:0 M4:10 M5:4 M6:190 M7:11
       4      3  2xBUFx12f_SL 1xBUFx6f_SL                    94.6    117.6      31.3       278  M2:0 M3:0 M4:1 M5:1 M6:178 M7:99
       5      6  3xBUFx12f_SL 1xBUFx8_SL 1xBUFx5_SL ...     122.1    146.5      28.9       513  M2:0 M3:0 M4:9 M5:2 M6:311 M7:206
       6     13  3xBUFx6f_SL 2xBUFx16f_SL 2xICGx1_R ...     152.0    173.7      27.2       417  M2:4 M3:1 M4:20 M5:35 M6:198 M7:170
       7     25  8xBUFx12f_SL 7xICGx1_R 4xBUFx6f_SL ...     177.2    200.0      26.3       820  M2:4 M3:3 M4:22 M5:10 M6:395 M7:331
       8     42  16xBUFx16f_SL 6xBUFx12_SL 4xBUFx8_SL ...   201.8    228.0      28.0      1854  M2:5 M3:14 M4:94 M5:110 M6:883 M7:379
       9     94  26xBUFx10_SL 16xBUFx16f_SL 13xBUFx12f_SL ...   238.4    264.7      36.7      2974  M2:218 M3:391 M4:409 M5:615 M6:1374 M7:842
      10    340  222xBUFx10_SL 45xBUFx24_SL 20xBUFx12_SL ...   259.3    286.8      22.0      6412  M2:2671 M3:4168 M4:2455 M5:850 M6:811 M7:373
      11    113  69xBUFx10_SL 14xBUFx6f_SL 13xBUFx24_SL ...   259.9    286.9       0.1      2100  M2:803 M3:1399 M4:886 M5:335 M6:164 M7:90

   leaves: 485, sinks per leaf min 1 mean 22.5 max 32
   registers: 10889, arrival min 280.8 mean 289.9 max 302.2 ps
   macro clock pins: 24, arrival min 225.2 mean 229.2 max 233.2 ps
   clock gates: 15 at levels 6, 7, 8, 9

Cell growth
===========

``make cell-growth`` on this layout:

.. code-block:: text

   synthesized netlist             95,771      38,660
   removed by the layout steps     -2,530
   timing repair, rebuffer        +15,672       1,204
   timing repair, remap            +1,999         205
   slew and load repair            +1,259         128
   port buffers                    +1,971         147
   scan enable tree                  +485          66
   collar select tree                 +79           6
   test mode tree                      +1           0
   reset trees                        +75           8
   hold buffers                    +1,244          75
   clock tree                        +642         151
   tie cells                         +257          11
   layout netlist                 116,925      41,291
   taps and end caps (DEF only)    +9,660         282
   fill and decap (DEF only)     +247,706      41,765

Against layout-03: 12,703 fewer cells in all, of them 11,088 fewer hold
buffers, 1,532 fewer cells of timing repair and 206 fewer clock tree cells.
The hold buffers by their ends: 879 at the data inputs of flops (863 behind
input ports), 145 at output ports, 99 at the skid register, 88 at scan
inputs, 16 at logic inputs, 5 at SRAM input pins and 12 at ends of several
kinds.

Sign-off
========

A whole sign-off run on this layout (``signoff run signoff/spray_pa.toml -j
4 --record``) was stopped after 45 minutes, once two checks had failed:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1769 s
           fail slew/func/SS: 1 pins over; worst _119575_/A 0.3311 ns (at most 0.32)
   FAIL  ir           1 of 2 items passed, 2029 s
           fail drop/VDD: 3.2594 % (at most 3), 22.8 mV at clkbuf_leaf_23_core_clk (283.932, 122.85)
   PASS  slack        54 of 54 items passed, 1774 s
   PASS  power        4 of 4 items passed, 1517 s

Worst slack by sign-off's timer, in ns (its timing reports):

.. code-block:: text

   func  SS setup 0.0018 hold 0.0261    TT setup 0.1541 hold 0.0151    FF setup 0.2276 hold 0.0073
   shift SS setup 0.2123 hold 0.0261    TT setup 0.4394 hold 0.0151    FF setup 0.5603 hold 0.0073

Its power check passed; its per-instance table sums to f2's figures (the
same layout): 56.85 mW of standard cells, 164.80 mW with the macros' fixed
power. Design, structure, placement, grid,
crossings, equivalence, LVS, coverage, bench, RTL, macros, parasitics and
corners had passed; DRC, clocks, gate simulation and mutants had not
finished.

- The slew: ``_119575_/A`` is the far end of a 60 um wire that a setup
  repair's inverter in bank 4 drives into the central region; the flow's
  extraction read it under the limit of 320 ps, sign-off's at 331 ps.
- The drop: two leaf drivers of the tree (BUFx16f, 24 uW each) stand one
  above the other at the end of two rows beside the slot-table macros,
  where layout-03's worst drop (2.11%) had been at one such cell.
- The setup slack at SS, +1.8 ps, is 3.9 ps under the flow's own figure
  (+5.7 ps) on a reset fanout path (``u_core_reset.tree[1]`` to
  ``u_mbist_ctrl.bus_q[2]``).

The ECO stage on the routed database now repairs all three (commit d4094ec):
it repairs slew against the limits less 10%, moves the second of two tree
cells stacked in neighbouring rows 6 um along its row, away from the row's
nearer end, repairs setup to 10 ps where the routed design has less, and
pads hold only where it is missed. The result is layout-05.
