=========
layout-01
=========

The frozen RTL and outline (commit cc694d9) from a clean build to GDS
(``make layout``, 12.5 minutes on eight threads), then one whole sign-off run
(``signoff run signoff/spray_pa.toml -j 4 --record``) and the project's own
checks. The layout picture in the README is this run's.

The flow's own figures:

.. code-block:: text

   [INFO FLW-0050] 10973 scan flops stitched into 12 chains, 8 synchronizer flops in pairs, 1372 scan ties removed
   [INFO FLW-0023] macro clock lead at slow: 53.3 to 61.5 ps
   placement repair   final ... WNS  24.341  TNS 0.0
   after the tree     final ... WNS  18.541  TNS 0.0
   after global route final ... WNS  21.929  TNS 0.0
   [INFO GRT-9011] Tightest area (155.0, 99.2) (157.3, 101.5) um: 121% of what detailed routing can fill; 2.8% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off's timing on the extracted layout, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +0.0255
     - +0.0184
     - +0.2365
     - +0.0074
   * - mbist
     - +0.0255
     - +0.0184
     - +0.2365
     - +0.0074
   * - shift
     - +0.1876
     - +0.0184
     - +0.5275
     - +0.0074

Sign-off checks passed: lock, size, design, structure, placement, grid,
crossings, equiv, macros, bench, rtl, coverage, electrical, parasitics,
slack (54 items), corners, lvs (no LVS deck for ASAP7, metal traced to pins),
power, routing and gatesim (the BIST and throughput runs on the final
netlist among them). It failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 3871 s
           fail drop/VSS: 3.1811 % (at most 3), 22.3 mV at u_count_unit.u_table3.u_macro (351.4, 111.072)

The run ended with ``SIGNOFF FAIL spray_pa (not signed off): 25 passed;
failed: ir, drc, sdc``. Clocks (24 items) and mutants passed as well. The
other two failures:

.. code-block:: text

   FAIL  drc   3 of 5 items passed
     fail rule/M6.W.2: 211 of 'Max. vertical width of M6 : 640nm' at (403.57, 108.68) ...
     fail rule/V7.M7.EN.1: 71 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
   FAIL  sdc   29 of 33 items passed
     fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns

The DRC markers stand 10.8 um apart in x, the pitch of the M5 straps, which
points at the power grid's M5 to M8 via stacks; they stay open. The sdc miss
(scan ports without a budget in func and mbist once the chains are stitched)
was fixed after this run began (commit e1dc310), and the early run in CI
passes the sdc check on it. The figures are in runs/signoff.csv.

Own checks on the final DEF and netlist:

.. code-block:: text

   pass scan_chains 12 chains, longest 991, 10973 of 10973 scan flops
   pass scan_shift 12 chains, 2014 cycles, 13195 bits compared, 0 mismatches
   pass slvt_share 18.9% of 128058 logic cells, limit 35%
   pass utilization 48.9% placed, 46% at the start (+2.9 points)
   FAIL clock_insertion SRAM clock advance 30.7 to 84.7 ps at SS (6 of 24 outside 40 to 80 ps), port-register skew 62.7 ps worst (core_clk FF)
   pass reset_unknown 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset
   pass reset_unknown_netlist 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset
   FAIL sram_paths 43.1 ps worst (func FF hold, u_count_unit.u_table1.u_macro wdata_in), 4 of 648 pin groups under 45 ps

The three misses stand in signoff/pending. The IR drop is at the slot-table
macros in the north of the central region. The SRAM clock lead, 53 to 62 ps
by the flow's estimate after the tree, spread to 31 to 85 ps on the routed
layout. Four SRAM input groups have 43.1 to 44.6 ps of hold at FF, because
hold repair aims at 10 ps everywhere.
