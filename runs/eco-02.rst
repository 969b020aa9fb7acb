======
eco-02
======

The ECO layout of release 1.3 (trial H of eco-01, with the new registers'
names escaped) and its whole sign-off run at the level ``spray_pa_eco1``,
recorded with ``--record``. The start is layout-12, which ``make layout``
rebuilt with the DEF of release 1.2 (md5 d5cc14eb); ``make eco1-layout``
then gave the ECO's DEF (md5 29a965d9). The run read the ECO's synthesized
netlist (96,458 cells) for its equivalence checks and the patched bench for
its function checks.

Verdict::

   SIGNOFF PASS spray_pa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` gained the level's rows from this run, and release 1.2's
rows were kept. The project's own checks on the ECO layout, with this run's
extraction, passed (``own checks: 9 pass, 0 open, 0 fail``).

Own checks on the ECO layout, from ``make eco1-checks`` with this run's
extraction::

   scan_chains 12 chains, longest 1000, 11036 of 11036 scan flops
   scan_shift 12 chains, 2032 cycles, 13348 bits compared, 0 mismatches
   slvt_share 18.3% of 118746 logic cells, limit 35%
   utilization 47.7% placed, 46% at the start (+1.7 points)
   sram_paths 55.0 ps worst (func FF hold, u_count_unit.u_table0.u_macro waddr_in), 0 of 648 pin groups under 45 ps or untimed
   cell_budget 118746 placed logic cells (at most 123500), 1479 hold buffers (at most 6000), 89 of them on scan inputs (at most 500)
   clock_insertion SRAM clock advance 48.7 to 75.5 ps at SS (0 of 24 outside 40 to 80 ps), core_clk mean insertion at the port registers 294.7 ps at SS (at most 365), port-register skew 27.4 ps worst (core_clk FF), 0 misses
   reset_unknown 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset
   reset_unknown_netlist 0 unknown samples in 200 core_clk and 35 reg_clk cycles after reset

The pin orders written from the ECO's DEF (``make pin-orders``) equal those in
``doc/pins``.

The change
==========

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - ECO layout
   * - Cells added (``cells_added``, goal at most 1,000)
     - 605: 66 flops, 2 clock gates, 2 leaf buffers, 405 copied gates, and
       130 buffers of the repair (44 for slew and load, 82 for setup, 4 for
       hold)
   * - Cells removed, resized, moved (``cells_removed``, ``cells_resized``,
       ``cells_moved``)
     - 102 (the old read-data cone), 0, 0
   * - Nets rerouted (``nets_rerouted``)
     - 2,454
   * - Wire (``wire_length_um``)
     - 2,336,887 um, 17,307 um (0.75%) more than layout-12
   * - Placed cells
     - 118,746
   * - Scan chains
     - chains 0 to 5 at 1,000 flops, chain 6 at 995, 11,036 flops in all;
       the shift simulation passes through every chain

``[frozen]`` passed with ports, pins, pin order, outline, placement and
clock tree kept. Its exceptions are the new flops and clock gates, the
ECO's own cells (``eco_*``), and the 102 cells of the old read-data cone,
which nothing reads once the 32 read-data registers take the new cone.

Before and after
================

Sign-off's figures, layout-12 (signoff-05, release-02) against this run.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2
     - ECO layout
   * - Setup at SS, ``func`` and ``mbist``
     - +7.6 ps
     - +26.2 ps
   * - Setup at SS, ``shift``
     - +185.6 ps
     - +133.7 ps
   * - Hold at SS, FF
     - +23.1 ps, +7.7 ps
     - +22.9 ps, +8.1 ps
   * - Port skew at FF (``port_skew_ns``)
     - 17.9 ps
     - 17.9 ps
   * - ``core_clk`` insertion at SS (``clock_latency_ns``)
     - 296.0 ps
     - 297.1 ps
   * - Standard-cell power (goal at most 56.9 mW)
     - 56.61 mW
     - 56.50 mW
   * - ``power_mw`` (est., goal at most 164.9 mW)
     - 164.57 mW
     - 164.46 mW
   * - IR drop, worst rail (est.)
     - 2.40% (16.8 mV, VDD)
     - 2.40% (16.8 mV)
   * - Cell area
     - 15,347.8 um2
     - 15,415.2 um2
   * - DRC in sign-off's sample
     - 0 judged
     - 0 judged
   * - Mutants, coverage
     - 29 of 30, 19 of 20; 100% lines and branches
     - 29 of 30, 19 of 20; 100% lines and branches

Release 1.2's worst setup path ran from ``g_bank[4].u_bank/u_mem0.bist_fail``
into ``u_mbist_ctrl.pass`` at +7.6 ps. The BIST fail flags are read by the
new read-data cone, so their nets were routed again and buffered by the
repair, and that path no longer limits. The ECO's worst setup path is now
the port counter's increment into ``u_reg_file.port_stalls_q[31]``.

The counters' power
===================

From sign-off's per-instance table (``power/instances.tsv``) on the
workload:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Cells
     - Count
     - Power
   * - BANK_STALLS counter flops
     - 32
     - 7.5 uW
   * - PORT_STALLS counter flops
     - 32
     - 0.5 uW
   * - Sampled conditions ``port_stall_q``, ``bank_stall_q``
     - 2
     - 3.4 uW
   * - Clock gates
     - 2
     - 1.1 uW
   * - Leaf buffers below the clock gates
     - 2
     - 2.3 uW
   * - Copied gates (``eco_cell_*``)
     - 405
     - 16.6 uW

Both counters stand behind their own clock gate. On the workload the
primitive port never stalls, so PORT_STALLS is never enabled, and
BANK_STALLS counts 1,657 times (bench ``test=workload``); a counter clocked
every cycle would have paid the clock pins of 64 flops in every cycle. The
standard cells' power fell by 0.11 mW against release 1.2, where about 31 uW
were added: the bench of release 1.3 drives a slightly different workload
(its register pool waits eight cycles after its writes), so the two figures
are not from the same activity.

Whole-die rule deck
===================

``make layout-drc`` on the ECO's GDS, apart from the sign-off run and on the
same GDS, in 68 windows five at a time (4,341 s)::

   windows 68, markers in the windows and their borders 712728, counted once 339361
   rules 258, judged markers 0, markers in stock rules 339361

Release 1.2's GDS had 336,958 markers of stock rules and none judged
(release-02).

Hand-off views
==============

``make eco1-views`` built the views from the ECO layout and read them back
against this run. With the SPEF extracted by the router, as release 1.2's views
were, the read-back failed::

   mode   corner      setup    signoff     diff       hold    signoff     diff
   func   SS         0.0022     0.0262  -0.0240     0.0271     0.0229  +0.0042
   func   FF         0.2273     0.2297  -0.0024     0.0082     0.0081  +0.0001
   shift  SS         0.1117     0.1337  -0.0219     0.0271     0.0229  +0.0042
   FAIL func SS: setup slack 0.0022 ns against sign-off's 0.0262 ns, beyond 0.015 ns

The views' worst setup path was the port counter's increment into
``u_reg_file.port_stalls_q[30]``, whose clock paths agreed with sign-off's
within 4 ps while its data arrived at 1,191.9 ps against sign-off's 1,170.9
ps. The router's extraction held 492.1 pF of net capacitance at SS, and 7.17 fF on
the increment's net ``eco_net_233``, where sign-off's held 460.8 pF and 6.54
fF. The router extracting the final DEF itself, with sign-off's via resistances
and the same rules, gave 492.1 pF again, so the extractor and not the
database makes the difference. The hand-off SPEF is now extracted by
OpenROAD from the final DEF (``tools/views.mk``), and the read-back passes::

   mode   corner      setup    signoff     diff       hold    signoff     diff
   func   SS         0.0261     0.0262  -0.0001     0.0233     0.0229  +0.0004
   func   FF         0.2298     0.2297  +0.0000     0.0081     0.0081  -0.0000
   mbist  SS         0.0261     0.0262  -0.0001     0.0233     0.0229  +0.0004
   mbist  FF         0.2298     0.2297  +0.0000     0.0081     0.0081  -0.0000
   shift  SS         0.1335     0.1337  -0.0002     0.0233     0.0229  +0.0004
   shift  FF         0.5207     0.5207  +0.0000     0.0081     0.0081  -0.0000
   PASS read-back of 6 sessions within 0.015 ns of sign-off

Not run here
============

``spray_pa`` was not run again: its layout is layout-12, whose record rows
are signoff-05's. The release run of release 1.3 has not been made. A
``make signoff SIGNOFF_FLAGS=--release`` started from a clean checkout of
commit b9991c4 rebuilt layout-12 with the DEF of release 1.2 (md5 d5cc14eb)
and then the ECO with this run's DEF (md5 29a965d9); it had not ended when
this record was written, and it predates the views' new extraction.
