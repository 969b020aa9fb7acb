=======
eco2-01
=======

Trials of the metal-only change of release 1.4 on the spare level's routed
database (spare-01), each made with ``make eco2-layout`` and judged on the
flow's own extraction at the slow corner, as the script's last lines print
it. The change sets ID[0] to 1 by moving the A2 pin of revision bit 0 from
its tie-low to its tie-high, and clears STATUS[2] while a BIST run is in
progress. No trial added, removed, moved or resized a cell: the script
compares every instance's master, place and orientation with the start and
stops otherwise, and none stopped.

The nets were found with ``scripts/find_nets.py`` on the spare level's
netlist::

   status           1 nets: _030618_ (3 loads)
   ~status          1 nets: _030619_ (1 loads)
   running          2 nets: _017745_ (2 loads), net5655 (1 loads)
   ~running         1 nets: _009599_ (7 loads)
   core_req         1 nets: _031139_ (40 loads)
   ~core_req        3 nets: net36874 (28 loads), net36939 (9 loads), _031138_ (4 loads)

Trial A: a layer range
======================

STATUS[2] was masked after the read-data bit's own logic: a NAND2 of spare
module 33 gave ``~(status & running)``, and its OA21 passed the old bit 2
where that NAND or the complement of the load (``_031138_``) was high, into
the B pin of revision bit 2. The changed nets were limited to M2 and M3 by
``set_routing_layers``.

The detailed router first stopped on the block's pins: with its own layer
limits it found no access point for 484 pins on the upper layers
(DRT-0073). With the range given to the global router alone, the detailed
router's violations rose from 2 to 17,118 over the iterations of its first
call, because the range also bound the neighbours that it moved, whose
upper wires then shorted. The run was stopped. The script now keeps the
block's layers.

Trial B: the mask after the read-data bit
=========================================

The same gates without the layer range routed with 0 violations, but left
setup at -35.4 ps at SS on bit 2 of ``u_reg_bridge.core_rdata_q``::

   eco_cell_339/Y (AO221x2_ASAP7_75t_SL)            49.3 1034.8
   eco_cell_338/Y (AO32x2_ASAP7_75t_SL)             42.3 1077.1
   step1_spare_33_or_and/Y (OA21x2_ASAP7_75t_R)     46.1 1123.2
   u_reg_bridge.g_revision[2].u_revision.u_gate/Y   29.5 1152.7
   -35.4   slack (VIOLATED)

The path is the block's idle (``eco_net_586``, an AND of the units' idle
flags from ECO 1's copied cone) into the STATUS term of bit 2. On the spare
level it has 14.1 ps, and the OA21 of module 33, 17 um above the register,
took 46 ps. The STATUS decode into the same gate (``_030618_``) has 130.8 ps
and the complement of BIST's running 320.1 ps.

Trial C: the mask on the decode
===============================

The STATUS term ``status & idle`` of bit 2 is the B1 and B2 pair of
``eco_cell_339``. Its B1 pin moves from the decode to the AND-OR cell of
spare module 34, 20 um away, which ANDs the decode with the complement of
running and keeps its third input on the module's tie-low. This is the list
in ``eco/eco2/changes.tcl``::

   u_reg_bridge.g_revision\[0\].u_revision.u_gate/A2: step1_revision_low_0 to step1_revision_high_0
   step1_spare_34_and_or/A1: step1_spare_34_low to _030618_
   step1_spare_34_and_or/A2: step1_spare_34_low to _009599_
   step1_spare_34_and_or/Y: open to step2_status_select
   eco_cell_339/B1: _030618_ to step2_status_select

It routed with 0 violations, and the flow's extraction gave setup +0.5 ps
and hold +8.2 ps, the spare level's worst paths elsewhere. In a first run
every net that changed was routed again from scratch, and in the kept run a
net that only gains a pin keeps its wire at the start. The router still
routed each such net again as a whole, so the same six nets changed in
both, with fewer shapes in the kept run.

.. list-table:: GDS layers changed against the spare level (``scripts/mask_layers.py``)
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Trial C, nets routed from scratch (added, removed)
     - Trial C kept (added, removed)
   * - M1, V1
     - 8, 7 and 8, 7
     - 7, 6 and 7, 6
   * - M2, V2
     - 43, 39 and 17, 15
     - 35, 30 and 12, 10
   * - M3, V3
     - 42, 39 and 9, 9
     - 26, 25 and 4, 5
   * - M4, V4
     - 37, 20 and 15, 4
     - 23, 14 and 10, 4
   * - M5
     - 23, 6
     - 15, 6
   * - V5 to M9, every cell layer
     - same
     - same

The six nets whose wiring changed are the two tie nets of revision bit 0,
the tie-low net of module 34, the new ``step2_status_select``, the decode
and the complement of running. The decode already reached M4 and M5 on the
spare level, so its new route changes those masks too. Nine masks change:
M1 to M5 and V1 to V4. ``make eco2-masks`` holds later builds to that list.

Sign-off trial of the kept layout
=================================

The kept layout was signed off at the level ``spray_pa_eco2`` with ECO 1's
bench, before the step's bench patch existed::

   SIGNOFF FAIL spray_pa_eco2 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: antenna, rebuilt, levels, faults

The failures are ECO 1's ``test=registers`` reading ID at 0x0B (``reads
53500101, expected 00000000``) and the missing row of ``runs/signoff.csv``.
``frozen`` passed with ``base_layers``: 0 cells added, removed, resized or
moved, and 6 nets rerouted. ``equiv`` proved the layout against the
synthesized netlist of the step's RTL, and ``rtl`` against the RTL. Setup at
SS is +24.4 ps, hold +23.4 ps at SS and +8.0 ps at FF, standard cells
56.51 mW and ``power_mw`` 164.47 mW, IR drop 2.40%, as on the spare level.

What was not checked
====================

The trials were judged on the flow's extraction alone, but for the sign-off
trial above. The recorded sign-off runs of the kept layout are in
signoff-06 and release-05. No trial tapped a copy of
the decode or of running that stays on M2 and M3, which could save the M4,
V4 and M5 masks.
