=========
timing-01
=========

The frozen RTL and outline of layout-01 from a clean build to GDS
(``make layout FLOW_THREADS=4``, about 10 minutes), with an SRAM hold target in
repair and a repair step on the routed design. Sign-off's slack check
(``signoff run signoff/spray_pa.toml --only slack -j 4 --out
build/signoff/full``) extracted the layout, and the project's SRAM path and
clock insertion checks read that extraction.

Cause
-----

Layout-01 left four SRAM input groups with 43.1 to 44.6 ps of hold at FF,
worst at slot-table 1 write data, where the specification wants 45 ps on every
SRAM path. Hold repair aims at ``HOLD_SLACK_MARGIN`` (10 ps) on every endpoint,
and the SRAM inputs met it by whatever their clock lead gave them.

The clock insertion check of layout-01 read 30.7 to 84.7 ps of SRAM clock lead
at SS. That figure was not measured on extracted wires. The check was given no
parasitics folder, so it looked for sign-off's extraction under
``build/signoff/spray_pa`` while sign-off writes it under
``build/signoff/full``, and it fell back to placement estimates with the
platform's clock wire resistance. On the same DEF with sign-off's SPEF of
layout-01 the lead is 54.8 to 65.0 ps at SS, inside 40 to 80 ps. The tree's
leaves did not move after the tree either: on placement estimates with the
flow's clock wire setting, layout-01's database after the repairs of global
routing gives the same lead as after the tree, pin by pin.

.. code-block:: text

   layout-01, placement estimate:  SRAM clock advance 30.7 to 84.7 ps at SS (6 of 24 outside 40 to 80 ps)
   layout-01, sign-off SPEF:       SRAM clock advance 54.8 to 65.0 ps at SS (0 of 24 outside 40 to 80 ps)

Fix
---

After the tree the 24 macro clock pins get 45 ps more hold uncertainty than
the clocks (53 ps in place of 8) in the layout session only, so that repair
after the tree, after global routing and on the routed design pads the SRAM
inputs to 55 ps and every other endpoint to 10 ps as before. The SDC that the
flow writes for its later stages carries the pin uncertainty. The sign-off
constraints are unchanged.

The macro clock leaf nets and their buffers are kept dont_touch from the tree
through the repairs of global routing, and freed before detailed routing. The
lead is reported after the tree, on global routes and on the extracted routed
design.

A new step between routing and the last stage (``make eco``, flow/eco.tcl)
extracts the routed design and reports setup, hold, SRAM input hold and the
lead. Where setup or hold misses remain (the SRAM target is in the pin
uncertainty), it repairs them with pins and gates kept, places only new and
changed cells, removes the wires of their nets and routes them again
incrementally, then reports the figures again. Without a miss the design is
left as it is. The lead is reported against 40 to 80 ps but not repaired in
this step. The clock insertion check now reads sign-off's extraction, as the
SRAM path check does.

Results
-------

The flow's figures after the tree, on global routes and on the extracted
routed design:

.. code-block:: text

   [INFO FLW-0023] macro clock lead at slow: 56.2 to 64.7 ps
   sram input hold after the tree: 62.4 ps
   [INFO FLW-0023] macro clock lead at slow: 42.0 to 69.0 ps
   sram input hold after global route: 66.2 ps
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0060] routed: setup 29.9 ps, hold 9.3 ps, sram input hold 58.1 ps, macro clock lead 50.5 to 65.9 ps at slow
   [INFO FLW-0062] no setup or hold miss left, the routed design stays as it is

The routed step had nothing to repair on this layout. Its messages were
renumbered after the run (they shared a number with the placed reports), and
the step was run again alone on the same database with the same figures. Its
repair branch was run on layout-01's routed database, where the flow's
extraction found 30.0 ps of SRAM input hold. It added 1,489 hold buffers at 69 endpoints, rerouted
5,464 nets in 29 s with no violation left, and ended with setup +12.3 ps,
hold +13.6 ps (against the 10 ps margin), SRAM input hold 68.3 ps and the
lead at 55.7 to 65.4 ps.

The two own checks on sign-off's extraction (their rows in signoff/pending
were removed after this run, so that run.py reads them as passed):

.. code-block:: text

   sram_paths 58.6 ps worst (func FF hold, g_bank[5].u_bank/u_mem0.u_macro addr_in), 0 of 648 pin groups under 45 ps or untimed, 0 sessions failed (647 s)
   clock_insertion SRAM clock advance 49.2 to 67.2 ps at SS (0 of 24 outside 40 to 80 ps), port-register skew 24.5 ps worst (core_clk SS), 0 misses (258 s)

Sign-off's slack check passed (``figures: period_ns=0.8889
setup_slack_ns=0.035509 hold_slack_ns=0.008957``).

The own checks and sign-off's timing on the extracted layout, worst slack in
ps (the SRAM figures of layout-01 are the checks run again on its DEF and
sign-off SPEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - layout-01
     - timing-01
   * - SRAM paths, hold FF (own check)
     - 43.1
     - 58.6
   * - SRAM paths, hold SS (own check)
     - 122.2
     - 118.9
   * - SRAM paths, setup SS (own check)
     - 60.5
     - 59.1
   * - SRAM clock lead at SS (own check, sign-off SPEF)
     - 54.8 to 65.0
     - 49.2 to 67.2
   * - SRAM clock lead at FF (own check, reported only)
     - 28.6 to 45.0
     - 22.5 to 41.2
   * - Setup SS, func and mbist
     - +25.5
     - +35.5
   * - Setup SS, shift
     - +187.6
     - +157.4
   * - Hold SS, every mode
     - +18.4
     - +29.1
   * - Hold FF, every mode
     - +7.4
     - +9.0

Not checked
-----------

Only sign-off's slack check was run on this layout, not the whole sign-off.
The own checks other than sram_paths and clock_insertion were not run. The
repair branch of the routed step has not run in a full ``make layout``, only
on layout-01's database. The dont_touch on the macro leaves made no difference
that could be seen here, since no repair had moved them in layout-01 either.
