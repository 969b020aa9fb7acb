==========
release-04
==========

The release run of release 1.3: ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 6ef7f09 (in a folder of its own, with an
empty build), with ``signoff/pending`` holding one row of the project's own
(``port_skew``, a target of release 1.2, not an item of sign-off). It built
release 1.2's layout from nothing, then the ECO on its routed database and
the synthesis of the patched RTL, ran ``signoff run signoff/spray_pa.toml -j
4 --release`` and then ``signoff run signoff/spray_pa_eco1.toml -j 4
--release``, each with the whole-die rule deck on its own GDS beside it (8
windows at a time), then the project's own checks on both layouts and the
hand-off views of the ECO layout with their read-back. The whole target
took 1 h 59 min 36 s (peak 21.9 GB resident) and ended with status 0.

Both DEFs are the recorded ones: release 1.2's (md5 d5cc14eb, layout-12,
release-02) and the ECO's (md5 29a965d9, eco-02).

Sign-off of ``spray_pa``
========================

.. code-block:: text

   PASS  power        4 of 4 items passed, 1075 s
   PASS  ir           2 of 2 items passed, 1379 s
   PASS  clocks       24 of 24 items passed, 2290 s
   PASS  mutants      2 of 2 items passed, 2694 s
   PASS  drc          3 of 3 items passed, 2733 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS spray_pa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure named in release-02 came out the same: setup at SS +7.6 ps in
``func`` and ``mbist`` and +185.6 ps in ``shift``; hold +23.1 ps at SS and
+7.7 ps at FF; ``core_clk`` insertion at SS 296.0 ps and port skew 17.9 ps
(at FF); IR drop 2.40% (VDD); standard cells 56.61 mW and ``power_mw``
164.57 mW; 118,243 placed cells, 15,347.8 um2.

Sign-off of ``spray_pa_eco1``
=============================

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 409 s
   PASS  bench        16 of 16 items passed, 1123 s
   PASS  power        4 of 4 items passed, 1163 s
   PASS  ir           2 of 2 items passed, 1460 s
   PASS  gatesim      24 of 24 items passed, 2134 s
   PASS  clocks       24 of 24 items passed, 2512 s
   PASS  mutants      2 of 2 items passed, 2962 s
   PASS  drc          3 of 3 items passed, 3062 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS spray_pa_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record``, which the recorded run eco-02 could not judge, compared this
run's figures with the level's rows of ``runs/signoff.csv``. Of the 116
figures in this run's report, 115 equal eco-02's; the RTL simulation's own
time (5.3 s against 4.9 s) is the one that differs. The goals read
``cells_added`` 605 (at most 1,000), standard cells 56.504 mW (at most
56.9) and ``power_mw`` 164.46 mW (at most 164.9). ``frozen`` found no change
to ports, pins, pin order, outline, placement or clock tree beyond its
exceptions, and no exception that matches nothing. The mutants' two
survivors are release 1.2's (mutants-01): 13 in ``u_reg_bridge.finish`` and
91 in ``g_bank[1].u_bank.frozen_read``.

Whole-die rule deck
===================

.. code-block:: text

   spray_pa       68 windows in 2618 s, 8 at a time
                  windows 68, markers in the windows and their borders 710215, counted once 336958
                  rules 258, judged markers 0, markers in stock rules 336958
   spray_pa_eco1  68 windows in 2759 s, 8 at a time
                  windows 68, markers in the windows and their borders 712728, counted once 339361
                  rules 258, judged markers 0, markers in stock rules 339361

Own checks
==========

On release 1.2's layout (``make own-checks``):

.. code-block:: text

   pass scan_chains 12 chains, longest 990, 10970 of 10970 scan flops
   pass scan_shift 12 chains, 2012 cycles, 13174 bits compared, 0 mismatches
   pass slvt_share 18.2% of 118243 logic cells, limit 35%
   pass utilization 47.6% placed, 46% at the start (+1.6 points)
   pass sram_paths 55.0 ps worst (func FF hold, u_count_unit.u_table0.u_macro waddr_in), 0 of 648 pin groups under 45 ps or untimed, 0 sessions failed
   pass cell_budget 118243 placed logic cells (at most 123500), 1418 hold buffers (at most 6000), 84 of them on scan inputs (at most 500)
   pass clock_insertion SRAM clock advance 47.6 to 74.0 ps at SS (0 of 24 outside 40 to 80 ps), core_clk mean insertion at the port registers 293.6 ps at SS (at most 365), port-register skew 27.8 ps worst (core_clk FF), 0 misses
   pass reset_unknown 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset, sa_valid high from cycle 69
   pass reset_unknown_netlist 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset, sa_valid high from cycle 69
   own checks: 9 pass, 0 open, 0 fail

On the ECO layout (``make eco1-checks``):

.. code-block:: text

   pass scan_chains 12 chains, longest 1000, 11036 of 11036 scan flops
   pass scan_shift 12 chains, 2032 cycles, 13348 bits compared, 0 mismatches
   pass slvt_share 18.3% of 118746 logic cells, limit 35%
   pass utilization 47.7% placed, 46% at the start (+1.7 points)
   pass sram_paths 55.0 ps worst (func FF hold, u_count_unit.u_table0.u_macro waddr_in), 0 of 648 pin groups under 45 ps or untimed, 0 sessions failed
   pass cell_budget 118746 placed logic cells (at most 123500), 1479 hold buffers (at most 6000), 89 of them on scan inputs (at most 500)
   pass clock_insertion SRAM clock advance 48.7 to 75.5 ps at SS (0 of 24 outside 40 to 80 ps), core_clk mean insertion at the port registers 294.7 ps at SS (at most 365), port-register skew 27.4 ps worst (core_clk FF), 0 misses
   pass reset_unknown 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset, sa_valid high from cycle 69
   pass reset_unknown_netlist 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset, sa_valid high from cycle 69
   own checks: 9 pass, 0 open, 0 fail

Hand-off views
==============

Built from the ECO layout (``make eco1-views``) and read back against this
run's sign-off of ``spray_pa_eco1``:

.. code-block:: text

   mode   corner      setup    signoff     diff       hold    signoff     diff
   func   SS         0.0261     0.0262  -0.0001     0.0233     0.0229  +0.0004
   func   FF         0.2298     0.2297  +0.0000     0.0081     0.0081  -0.0000
   mbist  SS         0.0261     0.0262  -0.0001     0.0233     0.0229  +0.0004
   mbist  FF         0.2298     0.2297  +0.0000     0.0081     0.0081  -0.0000
   shift  SS         0.1335     0.1337  -0.0002     0.0233     0.0229  +0.0004
   shift  FF         0.5207     0.5207  +0.0000     0.0081     0.0081  -0.0000
   PASS read-back of 6 sessions within 0.015 ns of sign-off

Not checked here
================

The pin orders were not written again from this run's DEF: the DEF is
eco-02's, whose pin orders equal ``doc/pins``. The counters' power was not
read again from this run's per-instance table; its total figures equal
eco-02's, whose record gives the table.

Open
====

Port skew, 17.9 ps at FF on both layouts against release 1.2's 7.8 ps
target, stands in ``signoff/pending`` with its three attempts
(layout-07, tree-02, layout-09). The specification's bar of 44.4 ps is met.
