========
clock-01
========

The trace of the ``core_clk`` insertion's growth from layout-01 (364.5 ps at
the port registers, SS, on sign-off's extraction) to layout-03 (487.6 ps).

Method
======

Both layouts were rebuilt: layout-01 with ``make layout`` from a clean
checkout of its commit cc694d9 (six threads), layout-03 by the release run
release-01 (commit 4895d39, the same flow sources as 3673c83). The trees were
read with the project's own report, at SS, in a fresh timing session each::

   TREE_DEF=... TREE_SDC=constraints/func.sdc TREE_CORNER=SS TREE_CLOCK=core_clk \
     TREE_RESULT=tree.tsv TREE_SPEF=... openroad -no_init -exit scripts/clock_tree_session.tcl
   python3 scripts/clock_tree.py tree.tsv --def ROUTED.def

The session walks the tree from the ``core_clk`` port, and
``scripts/clock_tree.py`` sums it level by level: the cells and their masters,
the mean rising arrival at their inputs and outputs (midway between early and
late), what each level adds, the nets' half-perimeter and, on a routed DEF,
the routed length of each level's nets by layer. Both routed trees are read
with the flow's own extraction (``6_final.spef``), since layout-01 has no
sign-off extraction left; on it layout-03's port registers read 481.6 ps,
6 ps under sign-off's 487.6.

Level by level
==============

.. code-block:: text

   Clock tree layout-01, routed
   ============================
   corner SS, parasitics extracted (the flow's 6_final.spef of layout-01)
   899 tree cells, 10916 sinks
   
   level  cells  masters                                   in(ps)  out(ps)  adds(ps)  hpwl(um)  routed by layer (um)
       1      1  1xBUFx10_SL                                  4.7     27.2      27.2        83  M3:0 M4:0 M5:0 M6:25 M7:58
       2      1  1xINVx13_SL                                 38.5    502.1     474.9       154  M2:0 M3:0 M4:0 M5:6 M6:147 M7:0
       3      2  1xBUFx12_L 1xBUFx16f_SL                    510.4    539.0      36.9        25  M2:0 M3:0 M4:3 M5:2 M6:12 M7:7
       4      3  1xINVx3_L 1xINVx3_R 1xCKINVDCx10_SL        542.3    109.8    -429.1       148  M2:0 M3:0 M4:45 M5:5 M6:97 M7:10
       5      3  2xBUFx12f_SL 1xBUFx10_SL                   116.0    139.5      29.7       284  M2:0 M3:0 M4:2 M5:10 M6:268 M7:46
       6      5  2xBUFx12f_SL 2xBUFx24_SL 1xBUFx12f_L       147.7    175.2      35.7       742  M2:0 M3:0 M4:1 M5:2 M6:489 M7:261
       7     12  4xBUFx6f_SL 4xBUFx12f_SL 2xBUFx6f_L ...    182.0    201.1      25.9       114  M2:6 M3:7 M4:8 M5:14 M6:28 M7:57
       8     15  4xBUFx12f_SL 3xBUFx6f_SL 3xBUFx16f_SL ...   201.3    218.0      16.9       269  M2:4 M3:3 M4:2 M5:7 M6:122 M7:144
       9     23  5xBUFx6f_SL 4xBUFx16f_SL 3xBUFx12f_SL ...   219.4    237.2      19.2       604  M2:5 M3:5 M4:9 M5:13 M6:412 M7:187
      10     35  8xICGx1_R 7xBUFx12f_SL 4xBUFx16f_SL ...    242.5    263.4      26.2       880  M2:8 M3:5 M4:49 M5:25 M6:495 M7:335
      11     59  19xBUFx12f_SL 8xBUFx6f_SL 7xBUFx3_SL ...   267.1    288.3      24.9      1203  M2:9 M3:15 M4:82 M5:77 M6:499 M7:206
      12     76  19xBUFx12f_SL 16xBUFx16f_SL 9xBUFx12_SL ...   287.6    309.9      21.7      2448  M2:9 M3:13 M4:248 M5:430 M6:1157 M7:520
      13    244  103xBUFx8_L 58xBUFx12_SL 29xBUFx16f_SL ...   321.4    350.7      40.8      4830  M2:1422 M3:1982 M4:1247 M5:1013 M6:1038 M7:576
      14    390  172xBUFx8_L 75xBUFx6f_L 39xBUFx12_SL ...   328.9    358.0       7.3      5554  M2:2128 M3:3844 M4:2123 M5:426 M6:240 M7:61
      15     30  13xBUFx8_L 4xBUFx3_SL 3xBUFx4f_L ...       328.0    357.1      -0.9       417  M2:164 M3:277 M4:89 M5:29 M6:77
   
   register sinks by the level of their driver: 13: 3749, 14: 6701, 15: 442
   leaves: 618, sinks per leaf min 1 mean 17.7 max 29
   registers: 10892, arrival min 351.8 mean 359.2 max 369.8 ps
   macro clock pins: 24, arrival min 289.6 mean 296.5 max 299.7 ps
   clock gates: 15 at levels 8, 9, 10, 11
   

.. code-block:: text

   Clock tree layout-03, routed
   ============================
   corner SS, parasitics extracted (the flow's 6_final.spef of layout-03)
   842 tree cells, 10913 sinks
   
   level  cells  masters                                   in(ps)  out(ps)  adds(ps)  hpwl(um)  routed by layer (um)
       1      1  1xBUFx6f_R                                   4.9     36.0      36.0        64  M2:0 M3:0 M4:0 M5:0 M6:10 M7:53
       2      1  1xBUFx16f_R                                 41.3     79.5      43.5        80  M2:0 M3:0 M4:0 M5:3 M6:77
       3      2  2xBUFx24_R                                  83.5    124.5      45.0       330  M2:0 M3:0 M4:2 M5:3 M6:320 M7:7
       4      3  2xBUFx24_R 1xBUFx16f_R                     138.9    186.4      61.9       285  M2:0 M3:0 M4:0 M5:4 M6:176 M7:104
       5      7  2xBUFx16f_R 2xBUFx4_R 1xBUFx4f_R ...       190.7    228.3      41.9       440  M2:0 M3:0 M4:33 M5:30 M6:301 M7:86
       6     13  5xBUFx6f_R 4xBUFx12f_R 2xBUFx5_R ...       232.8    263.0      34.8       150  M2:3 M3:2 M4:10 M5:10 M6:107 M7:32
       7     16  5xBUFx6f_R 3xBUFx12f_R 3xBUFx16f_R ...     263.5    289.9      26.9       317  M2:5 M3:5 M4:1 M5:7 M6:205 M7:100
       8     26  7xICGx1_R 5xBUFx24_R 5xBUFx12f_R ...       295.6    326.3      36.4       748  M2:4 M3:3 M4:18 M5:54 M6:516 M7:281
       9     53  11xBUFx12f_R 9xBUFx6f_R 9xBUFx10_R ...     339.1    372.5      46.1      1409  M2:13 M3:8 M4:42 M5:56 M6:813 M7:557
      10     87  23xBUFx6f_R 17xBUFx16f_R 16xBUFx12f_R ...   368.8    400.3      27.8      1286  M2:22 M3:19 M4:199 M5:224 M6:611 M7:263
      11    168  43xBUFx16f_R 34xBUFx10_R 31xBUFx12_R ...   411.8    448.6      48.3      3867  M2:685 M3:740 M4:660 M5:852 M6:981 M7:472
      12    359  158xBUFx12_R 60xBUFx24_R 60xBUFx16f_R ...   439.4    477.6      29.0      6273  M2:2242 M3:4054 M4:2680 M5:887 M6:433 M7:227
      13     95  66xBUFx12_R 16xBUFx10_R 11xBUFx24_R ...    438.5    478.7       1.1      2006  M2:701 M3:1296 M4:787 M5:322 M6:310 M7:74
      14     11  7xBUFx5_R 3xBUFx3_R 1xBUFx8_R              445.0    480.5       1.8        99  M2:36 M3:54 M4:25 M5:4
   
   register sinks by the level of their driver: 11: 1536, 12: 7159, 13: 2118, 14: 76
   leaves: 518, sinks per leaf min 1 mean 21.1 max 36
   registers: 10889, arrival min 471.5 mean 481.6 max 490.5 ps
   macro clock pins: 24, arrival min 413.0 mean 420.6 max 425.7 ps
   clock gates: 15 at levels 6, 7, 8, 9, 10, 11
   

In layout-01 the rise at the output of levels 2 to 4 comes from the falling
port edge, since the root holds a pair of inverters; from level 5 on the
columns compare directly.

What differs
============

- The two trees have the same shape: 15 and 14 levels from the port to the
  register leaves, the same wire (23,366 and 23,390 um at the tree step), the
  trunk and upper levels on M6 and M7 in both, and 618 and 518 leaves of 18
  and 21 sinks on average (layout-01 first).
- The cells differ. layout-01's tree is of low and super-low threshold
  buffers (444 L, 425 SL and 30 R cells); layout-03's is all regular
  threshold (842 R). A level adds 17 to 44 ps in layout-01 and 27 to 68 ps in
  layout-03, and the leaves' slew aim that the tree builder reports rose from
  33.1 to 37.5 ps.
- The tree step's own report gives latencies of 313.7 to 382.2 ps for
  layout-01 and 441.2 to 508.3 ps for layout-03, so the delay came in with
  the tree, not with routing or the later repairs.

The change that added the delay
===============================

The tree builder picks the library of its cells itself when the flow names
none, and the flow named none. Four tree steps, each from a placed database:

.. list-table::
   :header-rows: 1

   * - Placed database
     - Flow scripts
     - Tree cells
     - Latency at the tree step
   * - layout-01 (cc694d9)
     - today's (185da67)
     - L and SL
     - 313.7 to 382.2 ps
   * - layout-03 (release-01)
     - today's
     - R
     - 441.2 to 508.3 ps
   * - d56365c, placed afresh
     - its own
     - L and SL
     - 312.8 to 383.0 ps
   * - 6650b64, placed afresh
     - its own
     - R
     - 497.3 to 564.0 ps

The scripts' changes between the two layouts (the SRAM hold target, the held
macro leaves, the ECO stage, the power grid) leave the tree as it was; the
netlist decides it. d56365c and 6650b64 are neighbours in the history, and
6650b64, the RTL change that selects array reads from their legal indices
only, is the change that added the delay: on its netlist the builder took the
regular-threshold library for the tree. Its log does not say why it chose
that library, and that was not traced further; the fix does not depend on it,
since the flow now names the tree's library (tree-01).
