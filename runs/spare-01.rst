========
spare-01
========

Step 1 of release 1.4: the ID register, eight metal revision bits and 44
spare modules on release 1.3's routed layout (eco-02, DEF md5 29a965d9,
which ``make eco1-layout`` rebuilt with this commit's ECO script and patch
tool), built with ``make spare-layout`` and signed off at the level
``spray_pa_spare`` with ECO 1's bench, before the step's own bench patch
existed. The layout itself is the one that signoff-06 and release-05 sign
off.

Verdict::

   SIGNOFF FAIL spray_pa_spare (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: antenna, rebuilt, levels, faults

Every failure but ``record`` is ECO 1's ``test=registers``, which reads the
unmapped address 0x0B and expects 0 where the step's RTL gives ID::

   BENCH MISMATCH tb: cycle 1020: register 0b (unmapped) reads 53500100, expected 00000000 under mask ffffffff

This run had no row in ``runs/signoff.csv`` yet. The step's bench patch,
which checks ID instead, came next, with the recorded run signoff-06.

The change
==========

The patch tool compared the step's synthesized netlist (96,830 cells) with
release 1.3's layout. Seven read-data bits change their next state, those
that ID sets above bit 7 (8, 20, 22, 24, 25, 28 and 30), and their cones
were copied: 31 gates, 53 nets taken from the layout and 31 new nets. The
eight registers of ``core_rdata_q[7:0]``, which synthesis now builds without
an enable, keep the layout's names. The tool first missed the seven bits,
because the ID decode together with the request is 0 in every random word,
and it now proves every register input behind a nearly constant net (758 and
then 4,604 of them, in 2 to 6 minutes).

The step's own list then put in the eight revision bits and the spare
modules. Each bit's gate drives its register, with A2 on the tie-low and
A1 on the ID select that the patch carries (``step1_net_83``)::

   revision bit 0: u_reg_bridge.g_revision\[0\].u_revision.u_gate drives u_reg_bridge.core_rdata_q\[0\]$_DFFE_PP_/D from eco_net_374 and A2 on step1_revision_low_0
   revision bit 1: ... core_rdata_q\[1\]$_DFFE_PP_/D from eco_net_496 and A2 on step1_revision_low_1
   revision bit 2: ... core_rdata_q\[2\]$_DFFE_PP_/D from eco_net_576 and A2 on step1_revision_low_2
   revision bit 3: ... core_rdata_q\[3\]$_DFFE_PP_/D from eco_net_654 and A2 on step1_revision_low_3
   revision bit 4: ... core_rdata_q\[4\]$_DFFE_PP_/D from eco_net_665 and A2 on step1_revision_low_4
   revision bit 5: ... core_rdata_q\[5\]$_DFFE_PP_/D from eco_net_679 and A2 on step1_revision_low_5
   revision bit 6: ... core_rdata_q\[6\]$_DFFE_PP_/D from eco_net_693 and A2 on step1_revision_low_6
   revision bit 7: ... core_rdata_q\[7\]$_DFFE_PP_/D from eco_net_701 and A2 on step1_revision_low_7
   step1_spare_00: 16 cells at (11.2, 23.8) um
   ...
   step1_spare_43: 16 cells at (630.5, 114.5) um
   44 spare modules, 728 cells inserted with the revision bits

Every module holds 16 cells. The grid and the mix are derived in the
SPRAY-PA integration notes, section Spare cells and metal changes: 16
columns of 40.0 um and 3 rows of 45.4 um over the core, points on a macro
moved sideways into the channel beside it, and 4 points dropped within
12 um of another. On the routed layout a module's cells lie within 2.6 um
of their mean place, and every logic cell is within 30.2 um of a module
(half within 16.6 um).

The planned size is 800 cells: 704 in the spare modules, 24 in the revision
bits, the 31 copied gates, and 41 for the repair, which is more than the one
buffer for every three copied gates that ECO 1's repair took (130 for 405).
The goal ``cells_added`` is set to that count.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Spare level
   * - Cells added (``cells_added``, goal at most 800)
     - 778: 704 spare cells, 24 in the revision bits, 31 copied gates and
       19 repair buffers
   * - Cells removed, resized, moved
     - 25 (the old cones of the seven bits, 19 of them ECO 1's
       ``eco_cell_N``), 0, 0
   * - Nets rerouted (``nets_rerouted``)
     - 1,370
   * - Router, after the patch and after the repair, on global routes
     - setup -259.1 ps, then -5.0 ps; hold +6.9 ps
   * - Router, routed (flow's extraction)
     - setup +0.8 ps, hold +8.2 ps, 0 violations in the first call
   * - Placed cells
     - 119,499

``[frozen]`` passed with ports, pins, pin order, outline, placement and
clock tree kept. Its exceptions are the step's prefix ``step1_*`` and the 25
removed cells by name. ECO 1's ``eco_*`` is not excepted (DR15), and the
clock tree excepted 88 changes, the 44 spare flops and 44 spare clock
gates (DR14).

Before and after
================

Sign-off's figures, release 1.3 (release-04's ``spray_pa_eco1``) against
this run.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.3
     - Spare level
   * - Setup at SS, ``func`` and ``mbist``
     - +26.2 ps
     - +24.4 ps
   * - Setup at SS, ``shift``
     - +133.7 ps
     - +84.1 ps, from the register side's address (``addr_q[5]``) into
       PORT_STALLS under the crossing's 0.888 ns maximum delay
   * - Hold at SS and FF
     - +22.9 ps, +8.1 ps
     - +23.4 ps, +8.0 ps
   * - Port skew at FF
     - 17.9 ps
     - 17.9 ps
   * - ``core_clk`` insertion at SS
     - 297.1 ps
     - 296.9 ps
   * - Standard-cell power, block power (est.)
     - 56.50 mW, 164.46 mW
     - 56.51 mW, 164.47 mW
   * - Leakage
     - not recorded
     - 2.91 mW
   * - IR drop, VDD (est.)
     - 2.40%
     - 2.40%
   * - Cell area, utilization
     - 15,415.2 um2, 47.7%
     - 15,504.9 um2, 47.8%
   * - Wire
     - 2,336,887 um
     - 2,337,344 um
   * - Sign-off DRC sample
     - 0 judged markers
     - 0 judged markers (111,682 of stock rules, 182 of 910 windows)

Own checks
==========

``make spare-checks`` with this run's extraction::

   pass scan_chains 12 chains, longest 1000, 11036 of 11036 scan flops, 44 spare flops left out
   pass scan_shift 12 chains, 2032 cycles, 13348 bits compared, 0 mismatches
   pass slvt_share 18.2% of 119499 logic cells, limit 35%
   pass utilization 47.8% placed, 46% at the start (+1.8 points)
   pass sram_paths 55.0 ps worst (func FF hold, u_count_unit.u_table0.u_macro waddr_in), 0 of 648 pin groups under 45 ps or untimed, 0 sessions failed
   pass cell_budget 119499 placed logic cells (at most 123500), 1492 hold buffers (at most 6000), 89 of them on scan inputs (at most 500)
   own checks: 9 pass, 0 open, 0 fail

What was not checked
====================

The step's own bench did not run here, and the flow's rule deck over the
whole die did not run on this GDS; both are in signoff-06. The spare cells
were not tried in a metal change other than eco2-01's one AND-OR gate.
