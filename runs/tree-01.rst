=======
tree-01
=======

The clock tree designed for the strip, judged at the tree step and then
routed. Every trial starts from the same placed database, release-01's
``3_place.odb`` (the layout of release 1.1), runs the flow's tree step with
its hooks (the SRAM clock pins asked 62 ps early, the repairs after the
tree) and differs from the others only in the tree builder's options. The
figures are the builder's own report at the tree step (latency of all its
sinks, the SRAM clock pins included, on placement estimates at SS), then the
project's tree report (``scripts/clock_tree.py``) where the trial was
routed.

What the builder does by default
================================

layout-03's tree (clock-01) runs 14 levels from the north-centre pin to the
leaves. Its upper levels cross the strip back and forth (the path to one
late register runs x = 323, 334, 375, 480, 493, 406 um), levels 5 to 8 and
10 to 11 hold chains of buffers a micron apart that only add delay to
balance branches, and every cell is of the regular threshold. The leaves
drive 21 sinks on average, at most 36.

Trials at the tree step
=======================

.. list-table::
   :header-rows: 1

   * - Trial
     - Builder options beside the flow's (-max_skew 25 -apply_ndr half -latency_as_skew)
     - Tree cells
     - Latency at the tree step (ps)
     - Slew at registers (ps)
     - Tree wire (um)
   * - e0
     - none (as layout-03)
     - 827
     - 441.2 to 508.3
     - 37.4
     - 23,390
   * - e1
     - -library of the low threshold
     - 858
     - 344.5 to 410.6
     - 32.5
     - 23,824
   * - e2
     - -library of the super-low threshold
     - 804
     - 299.8 to 366.4
     - 31.0
     - 23,670
   * - e5
     - e2 and -root_buf BUFx24
     - 841
     - 297.2 to 364.7
     - 30.0
     - 23,529
   * - e6
     - e2 and -distance_between_buffers 150
     - 804
     - 299.8 to 366.4
     - 31.0
     - 23,670
   * - e7
     - e2 and leaf clusters of at most 32 sinks within 60 um
     - 625
     - 235.7 to 302.5
     - 30.2
     - 22,115
   * - e8
     - e2 and leaf clusters of at most 48 sinks within 80 um
     - 814
     - 287.6 to 352.9
     - 31.9
     - 23,350
   * - e9
     - e2 and leaf clusters of at most 64 sinks within 100 um
     - 515
     - 247.4 to 313.7
     - 46.7
     - 21,629

The spread of about 66 ps in each row is the SRAM clock pins' lead; the
registers sit at its upper end.

- The threshold decides most: super-low threshold cells take 142 ps off
  e0's latency (e2), low threshold cells 98 ps (e1). The super-low cells of
  the tree are about 800 of 120,000 cells, within the SLVT limit of 35%, and
  their leakage is 0.03 mW on the workload (power-02).
- A bigger root cell (e5) or longer hops between cells (e6) change nothing:
  the upper levels are not what is slow.
- The leaves decide the rest. With clusters of up to 32 sinks within 60 um
  the builder makes 485 leaves instead of 578 and the tree has 11 levels
  instead of 14 (e7): 64 ps less latency, 179 fewer cells and 1,555 um less
  wire, with the slew at the registers unchanged. Clusters of 48 (e8) gave
  no gain, and of 64 (e9) broke the slew aim (46.7 ps); e7's setting was
  kept.

Routed
======

e4 (e2's tree) and e7 were routed with the rest of this release's flow
(scan chains stitched again after the tree, the hold cell, hold-01), from the
same placement. Insertion is the mean arrival at the registers at SS on the
flow's extraction; the hold buffers and cells are ``scripts/cell_growth.py``'s
and ``scripts/checks/cell_budget.py``'s counts; power is sign-off's power
check on each layout (``signoff run signoff/spray_pa.toml --only power``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (layout-03)
     - e4
     - e7
   * - Tree levels, cells
     - 14, 842
     - 14, 819
     - 11, 642
   * - Register clock arrival at SS, mean (flow extraction)
     - 481.6 ps
     - 343.0 ps
     - 284.9 ps
   * - Routed setup, hold (flow's own figures)
     - +19.4, +9.6 ps
     - +11.1, +10.4 ps
     - +24.7, +9.2 ps
   * - Macro clock lead at SS (flow)
     - 49.5 to 62.9 ps
     - 43.5 to 65.2 ps
     - 49.1 to 58.4 ps
   * - Hold buffers
     - 12,332
     - 3,864
     - 2,505
   * - Placed logic cells
     - 129,608
     - 121,491
     - 119,860
   * - ``clock_power_mw``
     - 9.07
     - 9.32
     - 8.45
   * - Standard cells, mW
     - 59.96
     - 58.30
     - 57.23
   * - ``power_mw``
     - 167.90
     - 166.23
     - 165.17

e7's tree, level by level on the flow's extraction:

.. code-block:: text

   level  cells  masters                                   in(ps)  out(ps)  adds(ps)  hpwl(um)  routed by layer (um)
       1      1  1xBUFx6f_SL                                  4.7     23.4      23.4        44  M2:0 M3:0 M4:0 M5:0 M6:1 M7:44
       2      1  1xBUFx12f_SL                                26.7     49.2      25.8       173  M3:0 M4:2 M5:6 M6:165 M7:9
       3      2  2xBUFx12f_SL                                61.5     85.4      36.3       216  M2:0 M3:0 M4:10 M5:4 M6:191 M7:12
       4      3  2xBUFx12f_SL 1xBUFx6f_SL                    92.7    115.6      30.2       278  M2:0 M3:0 M4:2 M5:1 M6:177 M7:99
       5      6  3xBUFx12f_SL 1xBUFx8_SL 1xBUFx5_SL ...     120.0    144.2      28.6       513  M2:0 M3:0 M4:1 M5:1 M6:318 M7:206
       6     13  3xBUFx6f_SL 2xBUFx16f_SL 2xICGx1_R ...     149.9    171.4      27.2       417  M2:4 M3:1 M4:12 M5:22 M6:205 M7:181
       7     25  8xBUFx12f_SL 7xICGx1_R 4xBUFx6f_SL ...     174.1    196.4      25.0       820  M2:3 M3:3 M4:22 M5:12 M6:395 M7:326
       8     42  16xBUFx16f_SL 6xBUFx12_SL 4xBUFx8_SL ...   198.1    223.7      27.3      1854  M2:5 M3:14 M4:83 M5:92 M6:894 M7:390
       9     94  26xBUFx10_SL 16xBUFx16f_SL 13xBUFx12f_SL ...   233.2    259.1      35.4      2974  M2:198 M3:379 M4:423 M5:596 M6:1370 M7:899
      10    340  222xBUFx10_SL 45xBUFx24_SL 20xBUFx12_SL ...   253.7    281.0      21.9      6412  M2:2627 M3:4229 M4:2500 M5:849 M6:771 M7:327
      11    113  69xBUFx10_SL 14xBUFx6f_SL 13xBUFx24_SL ...   257.8    284.5       3.6      2101  M2:762 M3:1461 M4:918 M5:284 M6:152 M7:92

   leaves: 485, sinks per leaf min 1 mean 22.5 max 32
   registers: 10889, arrival min 276.5 mean 284.9 max 295.1 ps
   macro clock pins: 24, arrival min 219.5 mean 225.2 max 229.8 ps
   clock gates: 15 at levels 6, 7, 8, 9

The trunk and the upper levels run on M6 and M7 with the builder's
non-default rule on the upper half of the levels; the clock gates stand at
levels 6 to 9, below the trunk, so that a gate's registers share a branch.

Not done
========

A trunk placed by hand along the strip's centre line, with balanced taps,
was not built in this release. The builder's own trunk runs on M6 and M7,
and the two settings above bring the insertion well under the target of
365 ps (layout-06). In e7 the eight levels above the leaves' drivers still
carry about 224 of the 285 ps, so a hand-built trunk is where more
insertion would come from; e5 and e6 show that a bigger root cell or longer
hops alone do not shorten it.
