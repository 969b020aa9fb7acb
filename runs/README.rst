====
Runs
====

Each row is one run of the flow that decided something, with a record beside
this file. Timing is at SS in ``func`` with 25 ps setup uncertainty and 5%
derates, ideal clocks (no tree yet) and placement parasitics. Overflow is the
share of global-route tiles over capacity, where a congestion map was made.
From route-02 on, runs have a clock tree and routing; layout-01 also has a
whole sign-off run, whose timing is by extracted parasitics in every mode.
``synth-banks`` compares the two bank counts, ``checks`` lists the
project's own checks seen to fail on bad inputs, ``mutants-01`` analyses
the survivors of the mutant check, and ``cells-layout-01`` breaks the cell
growth of layout-01 down by origin. ``synth-reads`` records the RTL change
that keeps every array read in range, ``views-01`` the hand-off views of
layout-03 and their read-back, ``views-02`` the read-back with the timer
reading each cell arc by arc, and ``drc-01`` the flow's rule deck over the
whole die of layout-03 in windows side by side. ``release-01`` is the release
run, from a clean checkout, on the same layout as layout-03.

Release 1.2's work on power and area: ``power-01`` measures release 1.1's
power by kind of cell, unit and register group; ``clock-01`` traces the
growth of the clock insertion from layout-01 to layout-03; ``tree-01``
compares clock trees at the tree step and routed; ``hold-01`` reads the hold
paths before repair and what pads them; ``power-02`` follows the power from
trial to trial, with an RTL clock gate that was tried and taken back;
layout-04 to layout-06 are the layouts of the new flow, and ``signoff-03``
the whole sign-off run on layout-06 with the whole-die deck and the own
checks. layout-07 and layout-09 are trials of the tree that were not kept,
``tree-02`` a trial of the router's tree repair, and layout-08 the layout of
the current flow with a sign-off run of its timing and power groups alone
(signoff-04, in its record); layout-10 tries the setup target on the
paths out of the SRAMs, layout-11 five repairs of the SRAM clock lead on the
routed database, and layout-12 is the layout of the flow that keeps both,
with its whole sign-off run signoff-05; ``release-02`` is release 1.2's
release run, from a clean checkout, on the same layout. ``spray_pa_density.png``
shows the routed wire by layer and the global route's overflow of
layout-12, and ``spray_pa_routed.png`` its cells by unit.

Release 1.3's functional ECO: ``eco-01`` records the trials of the patch and
of its layout script on layout-12's routed database, and ``eco-02`` the ECO
layout that ``make eco1-layout`` builds, with its whole sign-off run at the
level ``spray_pa_eco1``. ``spray_pa_eco1_routed.png`` shows its cells by
unit. ``release-03`` is a release run of release 1.3 that was stopped before
its ECO level had been signed off, and ``release-04`` release 1.3's release
run, from a clean checkout, over both levels.

Release 1.4's spare cells and metal change: ``spare-01`` is the spare
level's layout that ``make spare-layout`` builds on ECO 1's routed database,
with a first sign-off run on ECO 1's bench; ``eco2-01`` records three trials
of the metal change on it, of which the third is kept; and ``signoff-06``
the recorded sign-off runs of both levels with their own benches, the
whole-die deck, the own checks, the masks and the views.
``spray_pa_eco2_routed.png`` shows the metal change's layout by unit, with
the spare modules ringed. ``release-05`` is release 1.4's release run, from
a clean checkout, with both new levels signed off in it. ``signoff-07`` is
``make signoff`` from a clean checkout once the ECO patch bounds each proof
by the solver's resource count: the same four DEFs, both new levels signed
off, and the patch measured beside it, with the script before the change.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Cells placed
     - Flops
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `place-01 <place-01.rst>`_
     - integration, before the first RTL commit
     - placed
     - 117,861
     - 10,310
     - -298.8
     - -196.4
     - not run
     - 19% of tiles
     - not run
     - 14,702
   * - `place-02 <place-02.rst>`_
     - 139c3db
     - placed
     - 111,138
     - 10,312
     - -325.8
     - -225.7
     - not run
     - not run
     - not run
     - 14,007
   * - `place-03 <place-03.rst>`_
     - ebb931f
     - placed
     - 122,039
     - 11,258
     - +27.5
     - 0
     - not run
     - not run
     - not run
     - 15,373
   * - `place-04 <place-04.rst>`_
     - 6b87024
     - placed
     - 125,386
     - 10,951
     - +28.4
     - 0
     - not run
     - not run
     - not run
     - 15,505
   * - `route-01 <route-01.rst>`_
     - 3a1a2f6
     - global route
     - not reached
     - 10,951
     - +17.2 (placed)
     - 0
     - not run
     - 33% of die over capacity, 216,830 edges
     - not run
     - not reached
   * - `place-05 <place-05.rst>`_
     - fa44813
     - global route
     - not recorded
     - 10,951
     - +22.2 (placed)
     - 0
     - not run
     - 29% of die, 181,088 edges
     - not run
     - not recorded
   * - `place-06 <place-06.rst>`_
     - 605506b
     - global route
     - not recorded
     - 10,951
     - +18.1 (placed)
     - 0
     - not run
     - 4.6% of die, 3,189 edges
     - not run
     - not recorded
   * - `route-02 <route-02.rst>`_
     - cb78c92
     - GDS
     - not recorded
     - 10,951
     - -66.3 (global route)
     - -39.8
     - +10.0 (flow, FF)
     - 4.5% of die
     - 0
     - 42,521 (macros included)
   * - `route-03 <route-03.rst>`_
     - 82e6110
     - GDS
     - not recorded
     - 10,973
     - -121.6 (global route)
     - -126.7
     - +10.0 (flow, FF)
     - 4.0% of die, 376 edges
     - 0
     - 42,818 (macros included)
   * - `layout-01 <layout-01.rst>`_
     - cc694d9
     - GDS, sign-off
     - 128,058 logic cells
     - 10,973
     - +25.5 (sign-off, SS func)
     - 0
     - +7.4 (sign-off, FF)
     - 2.8% of die
     - 0 (router)
     - 48.9% utilized
   * - `timing-01 <timing-01.rst>`_
     - a59f335 with the SRAM hold target
     - GDS, slack check
     - not recorded
     - 10,973
     - +35.5 (sign-off, SS func)
     - 0
     - +9.0 (sign-off, FF)
     - not recorded
     - 0 (router)
     - not recorded
   * - `pdn-01 <pdn-01.rst>`_
     - a59f335 with M8 every 10 um
     - GDS, ir check
     - not recorded
     - 10,973
     - +13.8 (global route)
     - 0
     - not run
     - 2.5% of die
     - 0 (router)
     - not recorded
   * - `layout-02 <layout-02.rst>`_
     - 6650b64
     - GDS, rtl and slack checks
     - not recorded
     - 10,970
     - met (sign-off, 54 items)
     - 0
     - met (sign-off)
     - 3.6% of die
     - 0 (router)
     - not recorded
   * - `layout-03 <layout-03.rst>`_
     - 3673c83
     - GDS, whole sign-off PASS
     - 129,608 logic cells
     - 10,970
     - +26.5 (sign-off, SS func)
     - 0
     - +9.4 (sign-off, FF)
     - 2.7% of die
     - 0 (router), 0 (sign-off sample)
     - 49.4% utilized
   * - `release-01 <release-01.rst>`_
     - 4895d39 (layout-03's sources)
     - GDS, release run SIGNOFF PASS
     - 129,608 logic cells
     - 10,970
     - +26.5 (sign-off, SS func)
     - 0
     - +9.4 (sign-off, FF)
     - 2.7% of die
     - 0 (router), 0 (sign-off sample), 0 judged on the whole die
     - 49.4% utilized
   * - `layout-04 <layout-04.rst>`_
     - a9794af (release 1.1's RTL)
     - GDS, sign-off run stopped at 45 min
     - 116,905 logic cells
     - 10,970
     - +1.8 (sign-off, SS func)
     - 0
     - +7.3 (sign-off, FF)
     - not recorded
     - 0 (router)
     - not recorded
   * - `layout-05 <layout-05.rst>`_
     - d4094ec (release 1.1's RTL)
     - GDS, sign-off run stopped at 55 min
     - not recorded
     - 10,970
     - +7.4 (sign-off, SS func)
     - 0
     - +4.0 (sign-off, FF)
     - not recorded
     - 0 (router)
     - not recorded
   * - `layout-06 <layout-06.rst>`_, `signoff-03 <signoff-03.rst>`_
     - f1b1a00 (release 1.1's RTL)
     - GDS, whole sign-off run (FAIL on the goals' configuration alone)
     - 118,359 logic cells
     - 10,970
     - +22.8 (sign-off, SS func)
     - 0
     - +3.8 (sign-off, FF)
     - 2.7% of die
     - 0 (router), 0 (sign-off sample), 0 judged on the whole die
     - 47.7% utilized
   * - `layout-07 <layout-07.rst>`_
     - f1b1a00 (release 1.1's RTL)
     - GDS, trial of a 66 ps macro lead request (not kept)
     - not recorded
     - 10,970
     - -33.5 (flow's extraction, after the ECO stage)
     - not recorded
     - -25.2 (flow's extraction)
     - not recorded
     - 0 (router)
     - not recorded
   * - `layout-08 <layout-08.rst>`_ (signoff-04, timing and power only)
     - 3cc71ca (release 1.1's RTL)
     - GDS, sign-off groups timing and power
     - 118,596 cells in the layout netlist
     - 10,970
     - +9.9 (sign-off, SS func)
     - 0
     - +6.2 (sign-off, FF)
     - not recorded
     - 0 (router)
     - not recorded
   * - `layout-09 <layout-09.rst>`_
     - 3cc71ca, CLOCK_GATE_VT=SL (not kept)
     - GDS
     - 119,510 cells in the layout netlist
     - 10,970
     - +26.1 (flow's extraction)
     - not recorded
     - +7.8 (flow's extraction)
     - not recorded
     - 0 (router)
     - not recorded
   * - `layout-10 <layout-10.rst>`_
     - SRAM_READ_TARGET=1 on layout-08's flow (option, off by default)
     - GDS, own checks sram_paths and clock_insertion on sign-off's extraction
     - 118,261 cells in the layout netlist
     - 10,970
     - +11.6 (flow's extraction, read-data paths with their 45 ps target)
     - not recorded
     - +8.4 (flow's extraction)
     - not recorded
     - 0 (router)
     - not recorded
   * - `layout-11 <layout-11.rst>`_
     - 9c241e7 with SRAM_READ_TARGET=1, ECO stage alone on layout-10's routed database, five lead repair trials (E kept)
     - GDS
     - 118,263 cells in the layout netlist (trial E)
     - 10,970
     - +6.9 (flow's extraction, trial E)
     - not recorded
     - +8.5 (flow's extraction, trial E)
     - not recorded
     - 0 (router)
     - not recorded
   * - `layout-12 <layout-12.rst>`_, `signoff-05 <signoff-05.rst>`_
     - 7128e62 (release 1.1's RTL)
     - GDS, whole sign-off run SIGNOFF PASS, own checks pass
     - 118,243 logic cells
     - 10,970
     - +7.6 (sign-off, SS func)
     - 0
     - +7.7 (sign-off, FF)
     - 373 gcells short of tracks at the last global route
     - 0 (router), 0 (sign-off sample), 0 judged on the whole die
     - 47.6% utilized
   * - `release-02 <release-02.rst>`_
     - ee3ec41 (layout-12's sources)
     - GDS, release run SIGNOFF PASS
     - 118,243 logic cells
     - 10,970
     - +7.6 (sign-off, SS func)
     - 0
     - +7.7 (sign-off, FF)
     - as layout-12
     - 0 (router), 0 (sign-off sample), 0 judged on the whole die
     - 47.6% utilized
   * - `eco-01 <eco-01.rst>`_
     - release 1.2 with ``eco/rtl.patch``
     - ECO trials A to H on layout-12's routed database
     - 118,243 + 475 to 605 cells
     - 11,036
     - -444.8 (A) to +12.0 (G) (flow's extraction)
     - not recorded
     - -165.9 (A) to +8.5 (G) (flow's extraction)
     - not recorded
     - 1,874 (router, D), 0 from E on
     - not recorded
   * - `eco-02 <eco-02.rst>`_
     - release 1.2 with ``eco/rtl.patch`` (f299503)
     - ECO GDS, sign-off at ``spray_pa_eco1`` SIGNOFF PASS
     - 118,746 placed (605 added, 102 removed)
     - 11,036
     - +26.2 (sign-off, SS func)
     - 0
     - +8.1 (sign-off, FF)
     - not recorded
     - 0 (router), 0 (sign-off sample)
     - 15,415.2 (47.7% utilized)
   * - `release-03 <release-03.rst>`_
     - b9991c4 (eco-02's sources)
     - stopped in the ECO level's sign-off; ``spray_pa`` SIGNOFF PASS with
       ``--release``
     - as layout-12 and eco-02
     - 10,970 and 11,036
     - +7.6 (sign-off, SS func, ``spray_pa``)
     - 0
     - +7.7 (sign-off, FF, ``spray_pa``); not reached for the ECO level
     - as layout-12
     - 0 judged on ``spray_pa``'s whole die
     - as layout-12 and eco-02
   * - `release-04 <release-04.rst>`_
     - 6ef7f09 (eco-02's sources with the views' new extraction)
     - GDS of both levels, release run SIGNOFF PASS on ``spray_pa`` and
       ``spray_pa_eco1``
     - 118,243 and 118,746 logic cells
     - 10,970 and 11,036
     - +7.6 and +26.2 (sign-off, SS func)
     - 0
     - +7.7 and +8.1 (sign-off, FF)
     - as layout-12
     - 0 (router), 0 (sign-off sample), 0 judged on both whole dies
     - 47.6% and 47.7% utilized
   * - `spare-01 <spare-01.rst>`_
     - release 1.2 with ``eco/rtl.patch`` and ``eco/spare/rtl.patch``
     - spare level's GDS on eco-02's database, sign-off with ECO 1's bench
       (25 passed, the bench's ID reads failed)
     - 119,499 placed (778 added, 25 removed)
     - 11,036 and 44 spare flops
     - +24.4 (sign-off, SS func)
     - 0
     - +8.0 (sign-off, FF)
     - not recorded
     - 0 (router), 0 (sign-off sample)
     - 15,504.9 (47.8% utilized)
   * - `eco2-01 <eco2-01.rst>`_
     - spare-01's with ``eco/eco2/rtl.patch``
     - metal change trials A to C on spare-01's database; C kept, with a
       sign-off run on ECO 1's bench (25 passed)
     - 119,499 (0 added)
     - 11,036 and 44 spare flops
     - -35.4 (B) and +0.5 (C) (flow's extraction), +24.4 (C, sign-off)
     - not recorded
     - +8.2 (flow's extraction), +8.0 (C, sign-off, FF)
     - not recorded
     - 17,118 (router, A, stopped), 0 (B, C)
     - as spare-01
   * - `signoff-06 <signoff-06.rst>`_
     - the two levels' patched copies with their benches
     - recorded sign-off: ``spray_pa_spare`` and ``spray_pa_eco2`` SIGNOFF
       PASS
     - 119,499 and 119,499
     - 11,036 and 44 spare flops
     - +24.4 and +24.4 (sign-off, SS func)
     - 0
     - +8.0 and +8.0 (sign-off, FF)
     - not recorded
     - 0 (sign-off sample), 0 judged on both whole dies
     - 47.8% utilized
   * - `release-05 <release-05.rst>`_
     - 6fd0756 (signoff-06's sources)
     - all four layouts rebuilt with their DEFs; ``spray_pa_spare`` and
       ``spray_pa_eco2`` SIGNOFF PASS with ``--release``; own checks, masks
       and views pass
     - 119,499
     - 11,036 and 44 spare flops
     - +24.4 (sign-off, SS func, ``spray_pa_spare``)
     - 0
     - +8.0 (sign-off, FF, ``spray_pa_spare``)
     - not recorded
     - 0 judged on both whole dies
     - 47.8% utilized
