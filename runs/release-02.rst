==========
release-02
==========

The release run of release 1.2: ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit ee3ec41 (in a folder of its own, with an
empty build), with ``signoff/pending`` holding one row of the project's own
(``port_skew``, a target of this release, not an item of sign-off). It
built the layout from nothing, ran ``signoff run signoff/spray_pa.toml -j 4
--release`` with the whole-die rule deck beside it (8 windows at a time),
then the project's own checks and the read-back of the hand-off views. The
whole target took 68 minutes and ended without an error. The final DEF is
layout-12's (md5 d5cc14eb), as signoff-05 built it.

Sign-off
========

A release run does not record: sign-off compares its figures with
``runs/signoff.csv`` (written by signoff-05 on layout-12). All 20 items of
that comparison passed.

.. code-block:: text

   PASS  power        4 of 4 items passed, 1824 s
   PASS  ir           2 of 2 items passed, 2088 s
   PASS  clocks       24 of 24 items passed, 2860 s
   PASS  mutants      2 of 2 items passed, 3398 s
   PASS  drc          3 of 3 items passed, 3431 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS spray_pa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure named here equals signoff-05's: setup at SS +7.6 ps in
``func`` and ``mbist`` and +185.6 ps in ``shift``; hold +23.1 ps at SS and
+7.7 ps at FF in every mode; ``core_clk`` insertion at SS 296.0 ps and port
skew 17.9 ps (at FF); IR drop 2.40% (VDD); standard cells 56.61 mW (8.58
clock, 15.73 sequential, 32.29 combinational) and ``power_mw`` 164.57 mW;
118,243 placed cells, 15,348 um2; coverage 100% of lines and branches;
mutants 96.7% and 95.0% of control mutants.

Whole-die rule deck
===================

.. code-block:: text

   68 windows in 3130 s, 8 at a time
   windows 68, markers in the windows and their borders 710215, counted once 336958
   rules 258, judged markers 0, markers in stock rules 336958

Own checks and views
====================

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
   PASS read-back of 6 sessions within 0.015 ns of sign-off

Open
====

Port skew, 17.9 ps against the release's 7.8 ps target, stands in
``signoff/pending`` with its three attempts (runs/layout-07.rst,
tree-02.rst, layout-09.rst). Setup at SS is +7.6 ps, the least margin of
the release's figures.
