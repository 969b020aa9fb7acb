==========
release-01
==========

The release run: ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 4895d39, with ``signoff/pending`` empty. It built the
layout from nothing, ran ``signoff run signoff/spray_pa.toml -j 4
--release`` with the whole-die rule deck beside it (8 windows at a time),
then the project's own checks and the read-back of the hand-off views. The
whole target took 1 h 37 min and exited 0. The sources that the flow reads
are those of layout-03 (commit 3673c83), and the flow's log gives the same
routed figures, so the layout is layout-03's.

.. code-block:: text

   [INFO FLW-0060] routed: setup 19.4 ps, hold 9.6 ps, sram input hold 55.8 ps, macro clock lead 49.5 to 62.9 ps at slow
   [INFO FLW-0062] no setup or hold miss left, the routed design stays as it is

Sign-off
========

A release run does not record: sign-off compares its figures with
``runs/signoff.csv`` (written by signoff-02 on layout-03), and refuses
``--record`` beside ``--release``. All 19 items of that comparison passed.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2085 s
   PASS  slack        54 of 54 items passed, 2410 s
   PASS  mutants      2 of 2 items passed, 4566 s
   PASS  drc          3 of 3 items passed, 4607 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spray_pa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the report equals signoff-02's: setup at SS +26.5 ps in
``func`` and ``mbist`` and +193.2 ps in ``shift``; hold +25.3 ps at SS and
+9.4 ps at FF in every mode; IR drop VDD 2.11% (14.8 mV at
clkbuf_leaf_11_core_clk) and VSS 1.69% (11.8 mV at clkbuf_leaf_16_core_clk);
DRC 0 judged markers on 182 of 910 sampled windows (84,276 stock markers);
mutants 29 of 30 and 19 of 20; coverage 100% of lines and branches;
95,751 synthesized cells by sign-off's count (synthesis reports 95,771) and 129,608 placed; ``core_clk`` insertion at SS
487.6 ps and port skew 7.8 ps.

Whole-die rule deck
===================

.. code-block:: text

   68 windows in 4067 s, 8 at a time
   windows 68, markers in the windows and their borders 646839, counted once 279532
   rules 258, judged markers 0, markers in stock rules 279532

The count by rule equals drc-01's, on the same layout.

Own checks and views
====================

.. code-block:: text

   pass scan_chains 12 chains, longest 990, 10970 of 10970 scan flops
   pass scan_shift 12 chains, 2012 cycles, 13174 bits compared, 0 mismatches
   pass slvt_share 18.5% of 129608 logic cells, limit 35%
   pass utilization 49.4% placed, 46% at the start (+3.4 points)
   pass sram_paths 51.8 ps worst (func FF hold, g_bank[0].u_bank/u_mem0.u_macro addr_in), 0 of 648 pin groups under 45 ps or untimed, 0 sessions failed
   pass clock_insertion SRAM clock advance 43.2 to 64.8 ps at SS (0 of 24 outside 40 to 80 ps), port-register skew 15.0 ps worst (core_clk SS), 0 misses
   pass reset_unknown 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset, sa_valid high from cycle 69
   pass reset_unknown_netlist 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset, sa_valid high from cycle 69
   own checks: 8 pass, 0 open, 0 fail

   mode   corner      setup    signoff     diff       hold    signoff     diff
   func   SS         0.0230     0.0265  -0.0035     0.0247     0.0253  -0.0006
   func   FF         0.2324     0.2318  +0.0007     0.0096     0.0094  +0.0002
   mbist  SS         0.0230     0.0265  -0.0035     0.0247     0.0253  -0.0006
   mbist  FF         0.2324     0.2318  +0.0007     0.0096     0.0094  +0.0002
   shift  SS         0.1879     0.1932  -0.0053     0.0247     0.0253  -0.0006
   shift  FF         0.5479     0.5499  -0.0020     0.0096     0.0094  +0.0002
   PASS read-back of 6 sessions within 0.015 ns of sign-off

What went unchecked
===================

Those of layout-03 still stand. The growth of the ``core_clk`` insertion
(364.5 ps in layout-01, 487.6 ps here) and of the hold buffers (+3,834
against layout-01) were not traced; layout-01's database was not rebuilt
to compare the trees. The Liberty models, LEF and GDS were not read into a
parent design.
