=========
layout-11
=========

Trials of an SRAM clock lead repair in the ECO stage, on layout-10's routed
database (``5_3_fillcell.odb``; the flow of commit 9c241e7 with
``SRAM_READ_TARGET=1`` rebuilds it bit for bit, and did so here). Each trial
ran the ECO stage alone (``flow/eco.tcl`` through the flow's ``run`` target)
and the last stage, with ``ECO_LEAD_FLOOR=50``: the macro clock pins that lead
by less than 50 ps at slow on the flow's extraction are repaired, then the
changed nets are routed again and extracted, and the usual repair round
follows.

Why the lead falls
==================

The clock paths of ``g_bank[7].u_bank/u_mem1`` and ``g_bank[0].u_bank/u_mem0``
cell by cell at slow, after the tree (estimates from placement), on global
routes and routed (the flow's extraction), with the mean clock of the 1,060
registers that drive the macros (a scratch script on the flow's ``run``
target; the figures are the ones the flow's lead report uses):

.. code-block:: text

                                      tree    global   routed
   g_bank[7] u_mem1 clock pin        226.5    239.2    246.1
     clkbuf_2_1_0 input (east)        62.1     67.9     68.6
   g_bank[0] u_mem0 clock pin        224.2    227.6    226.7
     clkbuf_2_0_0 input (west)        59.9     60.1     60.0
   driving registers, mean           281.1    282.8    283.5

The macros' own branches in the east half of the tree come later on global
routes than the tree step estimated, from the first wire east of
``clkbuf_1_0_0`` (+6.5 ps) and by a few ps more at each level down. The
registers that drive the macros sit mostly behind the clock gates, on
another branch, and move by 2.4 ps. On layout-10 the east macros lost 10 to
16 ps of lead from the tree to the routed layout, the west ones 0 to 4.

The builder gives each macro a leaf buffer of its own (a macro's clock pin
is 25 fF), and three macros' leaves share a buffer that a buffer with no
other load feeds (BUFx2 to BUFx6f).

Trials
======

.. list-table:: Lead at slow on the flow's extraction after the ECO stage (before: 37.5 to 62.3 ps)
   :header-rows: 1
   :widths: 40 20 40

   * - Repair
     - Lead after
     - What happened
   * - A: the leaf buffers of the ten macros under 50 ps removed, the clock
       pin joined to the net above
     - 13.6 to 62.3 ps
     - each macro pin loads the shared net with 25 fF; the shared nets
       slowed, and the macros under them fell, some by 34 ps
   * - B: the buffer with one load above three east macros
       (``clkbuf_5_8_0``, BUFx3) removed
     - 38.2 to 62.2 ps
     - its macros gained 2 ps, since a BUFx3 with one load is fast, and the
       neighbouring branch lost 1.4 ps
   * - C: the macros' leaf buffers moved up to three levels, to the first
       net that gave 50 ps on estimates
     - -4.0 to 86.0 ps
     - each move loads the net that it joins with a long wire, which slows
       the other branches there; the estimates missed it
   * - D: the single-load buffer skips a level: it joins the net above its
       parent, takes the parent's size and place, and drives the wire that
       the parent drove towards it (only where no register is below it)
     - 33.6 to 76.3 ps
     - the three macros under ``clkbuf_5_8_0`` gained 13 ps, the three west
       ones under ``clkbuf_5_1_0`` 26 ps; the three under the parent's
       other branch, which also clocks 96 registers, lost 6 ps
   * - E: D, and where registers are below, the macros' leaves under that
       branch move to a new buffer of the parent's size, fed one level
       higher beside the buffer that fed the old one
     - 47.3 to 76.3 ps
     - kept as the flow's ECO lead repair (``flow/macro_lead.tcl``)

Trial E in the ECO stage's log:

.. code-block:: text

   [INFO FLW-0068] 10 macro clock pins lead by less than 50 ps at slow
   [INFO FLW-0070] clkbuf_5_8_0_core_clk (BUFx3_ASAP7_75t_SL) moves from clknet_4_4_0_core_clk to clknet_3_2_0_core_clk beside clkbuf_4_4_0_core_clk
   [INFO FLW-0073] clkbuf_lead_1 (BUFx12f_ASAP7_75t_SL) beside clkbuf_5_7_0_core_clk on clknet_4_4_0_core_clk takes 3 leaves from clknet_6_10__f_core_clk
   [INFO FLW-0070] clkbuf_5_1_0_core_clk (BUFx2_ASAP7_75t_SL) moves from clknet_4_0_0_core_clk to clknet_3_0_0_core_clk beside clkbuf_4_0_0_core_clk
   [WARNING FLW-0071] g_bank[4].u_bank/u_mem0.u_macro/clk: a buffer beside clkbuf_4_3_0_core_clk would give g_bank\[5\].u_bank/u_mem0.u_macro/clk 47.7 to 32.8, g_bank\[4\].u_bank/u_mem0.u_macro/clk 47.7 to 32.7
   [INFO FLW-0060] after the lead repair: setup -17.7 ps, hold 8.6 ps, sram input hold 56.6 ps, setup 27.3 ps, macro clock lead 47.3 to 76.3 ps at slow
   [INFO FLW-0060] after the repair: setup 6.9 ps, hold 8.5 ps, sram input hold 56.6 ps, setup 58.0 ps, macro clock lead 47.3 to 76.3 ps at slow

What it showed
==============

- A macro's leaf buffer can't go, and a buffer that drives one small load
  gains little: the lead is lost on the long wires of the east branches.
- Skipping a level above a group of macros gains 13 to 26 ps once routed,
  and a buffer of its own for the macros of a group that shares its branch
  with registers gains 6 to 10 ps over trial D, while the registers keep
  their clock.
- The estimates for the changed nets were off by up to 11 ps either way
  (trial E's new buffer: 59.8 to 63.9 ps estimated, 49.0 to 52.8 routed; the
  west skip: 64.7 to 68.5 estimated, 72.5 to 76.3 routed), so the ceiling
  of 70 ps that a move must keep on estimates leaves less in hand than it
  seems. layout-12 measures the result on sign-off's extraction.
- Setup on the flow's extraction ends at 6.9 ps after the one repair round
  (10 ps is the stage's target); SRAM input setup and hold keep 58.0 and
  56.6 ps.
