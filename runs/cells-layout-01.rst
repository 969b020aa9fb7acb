========================
Cell growth of layout-01
========================

The layout of run layout-01 holds 128,058 standard cells against 97,394 in
the synthesized netlist (+31%), while the floorplan and the planned cell
area were derived from the synthesized count. This record breaks the growth
down by the step that added each cell. ``scripts/cell_growth.py`` compares
the synthesized netlist with the final netlist and DEF and sorts the added
cells by the names that the layout steps give them (``rebuffer``, ``split``,
``remap``, ``load_slew``, ``input`` and ``output``, ``hold``, ``clkbuf``,
``TAP_``, ``PHY_EDGE_ROW_``, ``FILLER_``). Buffers and inverters whose chain
of added buffers starts at ``scan_en``, at the BIST collar select register
(``u_mbist_ctrl.select_q``), at ``test_mode`` or at a reset are counted as
that tree instead. Tie cells are found by their cell type. The run was
``make cell-growth LAYOUT_SOURCE=<build folder of layout-01>`` (20 seconds).

Growth by origin
================

The counts below include the 20 macros on both sides, and so do the areas
(25,834 um2 of macros).

============================  ========  ==========
Origin                        Cells     Area (um2)
============================  ========  ==========
synthesized netlist             97,414      38,861
removed by the layout steps     -3,044
timing repair, rebuffer        +18,713       1,398
timing repair, remap            +1,767         196
slew and load repair              +706          73
port buffers                    +1,923         146
scan enable tree                  +733          83
collar select tree                +106           9
test mode tree                     +14           1
reset trees                        +98           8
hold buffers                    +8,498         709
clock tree                        +893         178
tie cells                         +257          11
layout netlist                 128,078      42,278
taps and end caps (DEF only)    +9,660         282
fill and decap (DEF only)     +244,739      40,778
============================  ========  ==========

Of the 94,370 synthesized cells that are kept, 10,973 flops became scan flops
and 29,784 other cells were resized. Timing repair by rebuffering is the
largest share of the growth (61% of the net 30,664), and 5,051 of those
buffers are inside the bank fences. Restructuring (``remap``) replaced 3,044
synthesized gates with 1,767 new ones. The synthesized netlist holds two tie
cells, and the 257 added ones are named after the instance that they tie.
Hold buffers are the second share (28%). Clock tree, scan enable and collar
select trees together add under 2,000 cells.

Hold buffers
============

Every hold buffer but six sits in the central region. None of them is on a
path into an SRAM input or into a read port register. The
largest group is on scan paths (a flop's output to the scan input of the next
flop in the chain), then the write buffer's data registers behind the
``vw_data`` inputs, the read crossbar's skid register and the ``pp_vertex``
outputs.

==========================  ==========  =====  ===========  =====  =====
Hold buffers, end by start  input port  flop   SRAM output  logic  Total
==========================  ==========  =====  ===========  =====  =====
scan input of a flop                 0  4,100            0      4  4,104
other flop, data                 1,495      6            0    569  2,070
skid register                        0      0            0    979    979
output port                          0      0            0    890    890
logic input                         53    262            0     39    354
several kinds                       25     76            0      0    101
all hold buffers                 1,573  4,444            0  2,481  8,498
==========================  ==========  =====  ===========  =====  =====

By the unit of the endpoint, the write buffer takes 3,044 hold buffers, the
read crossbar 2,620, the ``pp_`` ports 890, the reference queue 665, the
reference ingress 406 and the count unit 246.

What was not checked
====================

A start point is the first cell before the chain of added buffers, so a path
through logic counts as starting at ``logic``, not at its launching flop or
macro. The unit of a cell without a unit in its name (most combinational
cells) is taken from its nearest named neighbours over nets of up to 24
loads. The hold buffers were not timed, so this record does not say how many
of them the hold margin at FF needs.
