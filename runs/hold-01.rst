=======
hold-01
=======

Where release 1.1's 12,332 hold buffers came from, and what this release
does about each origin. Every trial starts from release-01's placed database
(the layout of release 1.1), as in tree-01.

Hold paths before repair
========================

The flow now reports the hold paths that a repair is about to pad
(``flow/hold_probe.tcl``, called after the setup repair and before the hold
repair, at the tree step and on the global routes; written to
``hold_before_repair_STAGE.rpt`` in the flow's reports). Each end under the
repair's margin of 10 ps is put in one class by its start and end, and the
clock arrival at launch and capture is given (the rising edge, midway
between early and late; a port launches at the mean register arrival, which
is what the port budgets count from).

p0 is release 1.1's own tree (regular-threshold cells) with the chains in
their order by location, at the tree step:

.. code-block:: text

   scene slow: 2959 endpoints under 10 ps of hold slack
     input port          1058 endpoints, capture minus launch clock -0.2 ps on average
     scan input (skid)    224 endpoints, capture minus launch clock  0.1 ps on average
     scan input          1085 endpoints, capture minus launch clock  0.0 ps on average
     register (skid)      592 endpoints, capture minus launch clock  0.2 ps on average
   scene fast: 4412 endpoints under 10 ps of hold slack
     input port          1070 endpoints, capture minus launch clock -0.1 ps on average
     scan input          1838 endpoints, capture minus launch clock -0.3 ps on average
     scan input (skid)    350 endpoints, capture minus launch clock  2.4 ps on average
     register (skid)     1023 endpoints, capture minus launch clock  4.0 ps on average
     register             131 endpoints, capture minus launch clock -22.8 ps on average

The worst of each class:

.. code-block:: text

   slow  slack -47.0  launch 495.1  capture 494.4  vw_data[193] -> u_vw_ingress.g_entry[0].data_q[193]/D
   fast  slack -34.6  launch 281.5  capture 281.5  vw_data[193] -> u_vw_ingress.g_entry[0].data_q[193]/D
   fast  slack -26.2  launch 308.2  capture 283.7  (scan) u_ref_queue.g_entry[2].beat_q[69]/QN -> u_ref_ingress.beat_q[68]/SI
   fast  slack -14.8  launch 278.2  capture 284.5  u_read_xbar.g_port[1].port_q[88]/QN -> u_read_xbar.skid_register[344]/D

(The scan line is from the first probe, whose launch column was the QN pin's
arrival, clock-to-output included; the others are the corrected probe's.)

Why the capture clock is late
=============================

- Input ports. The capture registers' clock arrives at the mean register
  arrival, within a picosecond on average; it is not late by the mean. The
  miss is the derate: sign-off and the flow time a hold check with the
  capture clock 5% late and the launch 5% early, and the port's launch is
  the mean register arrival, which shares no clock path with the capture
  register. With 494 ps of insertion at SS that is 49 ps, which is the
  slack of -47 ps. The cure in the tree is a shorter insertion: every 100 ps
  less takes 10 ps off each port's need. The ports' minimum delay of 0 stays
  as the specification gives it.
- Scan inputs. On average the next flop of a chain is clocked at the same
  time as the one before, but the chains were stitched by location before
  the tree existed, so two neighbours in a chain mostly hang on different
  leaves, and the derates apply to the whole of both clock paths below the
  cell they share, as for the ports.
- The skid register. ``u_read_xbar.skid_register`` takes ``port_q`` through
  its own clock gate (``u_skid_gate``) while ``port_q`` sits behind the four
  port gates; the two gated branches part near the root, so the capture is
  6 ps later at FF on average and the derates cover nearly all of both
  paths.

What was done
=============

- The tree: super-low threshold cells and larger leaf clusters (tree-01)
  take the insertion at SS from 488 ps to under 300 ps, which takes about
  20 ps of derate off every port and skid path.
- Scan: ``flow/scan_reorder.tcl`` stitches each chain again right after the
  tree, before any repair. A chain keeps its flops, its ports and its
  synchronizer pairs (a first stage stays directly ahead of its second); the
  flops of one leaf follow one another, nearest first, and the next leaf is
  the one that costs least in wire plus 6 um for each ps of hold that the
  step asks (the later capture clock, and 5% of both clock paths below the
  cell they share). It writes the chain list that the scan_chains check
  compares (``scan_chains.txt``) anew. In layout-06 the hold that the steps
  between leaves ask fell from 22,221 to 2,281 ps (its report,
  ``scan_reorder.rpt``, gives each chain), and the scan inputs under the
  margin before the hold repair after the tree from 2,188 (p0) to 70 (at
  FF; 2 in e7, whose probe ran before the setup repair).

layout-06's report before the hold repair after the tree:

.. code-block:: text

   scene slow: 1048 endpoints under 10 ps of hold slack
     input port          1048 endpoints, capture minus launch clock -3.7 ps on average
   scene fast: 1276 endpoints under 10 ps of hold slack
     input port          1064 endpoints, capture minus launch clock -8.6 ps on average
     scan input            63 endpoints, capture minus launch clock  0.6 ps on average
     register              51 endpoints, capture minus launch clock -38.9 ps on average
     scan input (skid)      7 endpoints, capture minus launch clock  1.7 ps on average
     register (skid)       91 endpoints, capture minus launch clock  4.4 ps on average

(the worst of the 51 of class "register" end at SRAM input pins, whose
clock leads by design and whose repair target holds the specification's
45 ps on top, hence the capture 39 ps ahead of the launch on average).

- The hold cell: hold repair may use no buffer but HB1xp67 at the regular
  threshold (``flow/hold_cell.tcl``), the kit's weakest buffer. Its pins are
  on M1 as those of the other buffers, and the router reached all of them:
  e7 routed 2,407 HB1xp67, and layout-06 1,139, with no violation left.
- The repair's margin: on the global routes of e7, 24 ends were under the
  margin of 10 ps but none missed hold (3.8 to 9.6 ps), and the repair added
  1,116 cells, most of them to ends that already met the margin. With a
  margin of 5 ps it still added 1,094 for one end. The repair's option to
  pad only the ends that miss the margin (e16) added 26. Every hold repair
  of the flow (after the tree, on global routes, in the ECO stage) now runs
  so.

Cells of the hold buffers
=========================

In layout-06, the layout of release 1.2 (``make cell-growth`` and the
netlist's masters), 1,121 cells pad hold:

- 1,108 HB1xp67 (regular threshold) named ``hold*``: the hold cell, the only
  buffer that the hold repairs may choose, after the tree (1,058), on the
  global routes (16) and in the ECO stage (35), which pads only the ends
  that miss hold.
- 13 BUFx2 and BUFx4 (regular threshold; 5 and 8) named ``hold*``: the
  setup repair ahead of each hold repair mends the hold of the ends that it
  moves itself, with the whole cell list (11 after the tree, 2 on global
  routes).

Besides these, the hold repairs sized 31 port input buffers (``input*``)
down to HB1xp67 instead of adding a cell behind them: the repair may size
cells, and HB1xp67 is then the slowest buffer it can take. They count as
port buffers in the cell growth table and as hold buffers in the own check
``cell_budget``, which counts every HB cell (1,156).

By the ends they pad: 770 at the data inputs of flops (757 of them behind
input ports, most in ``u_vw_ingress``), 133 at the skid register, 123 at
output ports, 82 at scan inputs, 12 at logic inputs and 1 at an SRAM input
pin; 763 in all are behind input ports. The input ports remain the largest
class, for the reason above: their launch is the mean register arrival and
shares no clock path with the capture register, so the derates apply to the
whole insertion.
