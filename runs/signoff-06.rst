==========
signoff-06
==========

The recorded sign-off runs of release 1.4's two levels, ``signoff run
... --record`` on the layouts of spare-01 and eco2-01 (trial C, kept), each
with its step's bench patch. ``runs/signoff.csv`` gained each level's rows
from these runs, and the rows of ``spray_pa`` and ``spray_pa_eco1`` were
kept. The layouts were built by ``make spare-layout`` and ``make
eco2-layout`` from the scripts of this commit on ECO 1's layout, which
``make eco1-layout`` had rebuilt with its recorded DEF (md5 29a965d9).

Spare level
===========

Verdict::

   SIGNOFF PASS spray_pa_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 51 minutes with 4 checks side by side. Its bench was the
step's bench patch of commit ed4c466. The figures are those of spare-01
to the last digit: setup +24.4 ps at SS, hold +23.4 ps at SS and +8.0 ps at
FF, port skew 17.9 ps, standard cells 56.51 mW, ``power_mw`` 164.47 mW, IR
drop 2.40%, 778 cells added and 25 removed, 1,370 nets rerouted, 0 judged
markers of the sign-off DRC sample (111,682 of stock rules).

The mutant check passed with one survivor of the control draw::

   note: survivor 91 (control): .../rtl/reg_bridge.sv:112: u_reg_bridge.revision_select stuck at 1

The select of the revision bits reaches the read data only through the
revision gates' A1 pins, whose A2 pins are all on their tie-low at this
level, so no input tells this mutant apart here. At the metal change's
level, where bit 0 is on its tie-high, every read would show ID[0], and the
continuous integration's mutant run on that level's copy covers it.

The flow's rule deck over the whole GDS, in 68 windows, six at a time
(3,390 s)::

   windows 68, markers in the windows and their borders 714142, counted once 340320
   rules 258, judged markers 0, markers in stock rules 340320

Own checks, ``make spare-checks`` with this run's extraction::

   pass scan_chains 12 chains, longest 1000, 11036 of 11036 scan flops, 44 spare flops left out
   pass scan_shift 12 chains, 2032 cycles, 13348 bits compared, 0 mismatches
   pass slvt_share 18.2% of 119499 logic cells, limit 35%
   pass utilization 47.8% placed, 46% at the start (+1.8 points)
   pass sram_paths 55.0 ps worst (func FF hold, u_count_unit.u_table0.u_macro waddr_in), 0 of 648 pin groups under 45 ps or untimed, 0 sessions failed
   pass cell_budget 119499 placed logic cells (at most 123500), 1492 hold buffers (at most 6000), 89 of them on scan inputs (at most 500)
   pass clock_insertion SRAM clock advance 48.5 to 75.8 ps at SS (0 of 24 outside 40 to 80 ps), core_clk mean insertion at the port registers 294.5 ps at SS (at most 365), port-register skew 27.5 ps worst (core_clk FF), 0 misses
   pass reset_unknown 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset, sa_valid high from cycle 69
   pass reset_unknown_netlist 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset, sa_valid high from cycle 69
   own checks: 9 pass, 0 open, 0 fail

Metal change
============

Verdict::

   SIGNOFF PASS spray_pa_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its bench was the step's bench patch of commit 31d822e. The
figures: setup +24.4 ps at SS in ``func`` and ``mbist`` and +84.2 ps in
``shift``, hold +23.4 ps at SS and +8.0 ps at FF, port skew 17.9 ps,
``core_clk`` insertion 296.9 ps at SS, standard cells 56.51 mW and
``power_mw`` 164.47 mW, IR drop 2.40% on VDD and 1.78% on VSS, 0 judged
markers of the sign-off DRC sample (111,682 of stock rules). ``frozen``
passed with ``base_layers`` kept: 0 cells added, removed, resized or moved,
and 6 nets rerouted. ``equiv`` proved the layout against the synthesized
netlist of the step's RTL (97,110 cells), and ``rtl`` against the RTL.

The flow's rule deck over the whole GDS, in 68 windows, six at a time
(3,659 s)::

   rules 258, judged markers 0, markers in stock rules 340320

The masks that the change alters, ``make eco2-masks`` against the spare
level's GDS::

   M1           19/0     differ            7          6
   M2           20/0     differ           35         30
   V1           21/0     differ            7          6
   V2           25/0     differ           12         10
   M3           30/0     differ           26         25
   V3           35/0     differ            4          5
   M4           40/0     differ           23         14
   V4           45/0     differ           10          4
   M5           50/0     differ           15          6
   layers that differ: M1 M2 V1 V2 M3 V3 M4 V4 M5

Own checks, ``make eco2-checks`` with this run's extraction, gave the same
lines as the spare level's above, ``own checks: 9 pass, 0 open, 0 fail``.

The hand-off views, ``make eco2-views`` from this layout against this
run's report, first failed in every session::

   FAIL func SS: Warning: There are 44 unclocked register/latch pins.
   FAIL func SS: 45 lines of constraint faults (unconstrained endpoints, loops or clocks), listed in the log

The 44 pins are the spare flops' clocks, which the step ties off. The
read-back now leaves them out by name, as the scan check does, and counts
the timer's own warnings (``[WARNING STA-N]``), which it had passed over
before, so that its selftest on an SDC with an unknown port fails again on
that warning. On the same views it then gave::

   mode   corner      setup    signoff     diff       hold    signoff     diff
   func   SS         0.0243     0.0244  -0.0001     0.0233     0.0234  -0.0000
   func   FF         0.2298     0.2295  +0.0002     0.0080     0.0080  -0.0000
   mbist  SS         0.0243     0.0244  -0.0001     0.0233     0.0234  -0.0000
   mbist  FF         0.2298     0.2295  +0.0002     0.0080     0.0080  -0.0000
   shift  SS         0.0840     0.0842  -0.0002     0.0233     0.0234  -0.0000
   shift  FF         0.4650     0.4651  -0.0001     0.0080     0.0080  -0.0000
   PASS read-back of 6 sessions within 0.015 ns of sign-off

Continuous integration's mutant run on the metal change's copy, in the dry
run of ``.ci/run`` on a clean clone of commit 31d822e (19 minutes, exit 0),
caught every mutant
of both draws::

   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The draws follow the RTL, so these are not mutants-01's numbers 13 and 91.
Those two were made by hand in copies of the RTL while the step's bench was
written, and their results are given with the bench patch's commit.

Before and after
================

.. list-table:: Release 1.3 (release-04) against release 1.4's levels
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3
     - Spare level
     - Metal change
   * - Cells added, removed, resized, moved
     - 605, 102, 0, 0 (against release 1.2)
     - 778, 25, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 2,454
     - 1,370
     - 6
   * - Layers changed
     - every layer
     - every layer
     - M1 to M5, V1 to V4
   * - Setup at SS, ``func``; ``shift``
     - +26.2 ps; +133.7 ps
     - +24.4 ps; +84.1 ps
     - +24.4 ps; +84.2 ps
   * - Hold at SS and FF
     - +22.9 ps, +8.1 ps
     - +23.4 ps, +8.0 ps
     - +23.4 ps, +8.0 ps
   * - IR drop, VDD and VSS (est.)
     - 2.40%, 1.78%
     - 2.40%, 1.78%
     - 2.40%, 1.78%
   * - Standard cells, ``power_mw`` (est.)
     - 56.50 mW, 164.46 mW
     - 56.51 mW, 164.47 mW
     - 56.51 mW, 164.47 mW
   * - Judged markers of the whole-die deck
     - 0 (339,361 of stock rules)
     - 0 (340,320 of stock rules)
     - 0 (340,320 of stock rules)
   * - Own checks
     - 9 pass
     - 9 pass
     - 9 pass

What was not checked
====================

These are recorded runs on the layouts built in this build folder, not a
release run from a clean checkout, which remains to be made. The spare
level's bench was not run on a metal change other than eco2-01's.
