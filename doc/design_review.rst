======================
SPRAY-PA design review
======================

The architecture of SPRAY-PA was reviewed against the requirements before
design work began, and each finding was shown with a concrete case. Findings
DR1 to DR12 come from that review and R2-1 to R2-6 from a second reading of
the architecture, and the specification settles them. C1 to C5 are changes
made after the review, because a synthesis, placement or scan check showed
the failing case, and V1 to V4 come from the review of those changes. DR13
to DR15 come from the review of the plan of release 1.4 (spare cells and a
metal-only change), and E1 notes a change that had no review.

A test is a testbench run (``test=NAME``) and a run is a record in runs/.
The state is that of run layout-03 (commit 3673c83) and its whole sign-off
run signoff-02, which signed the block off and passed every testbench run on
the RTL and on the final netlist. Closed means that the covering test or run
passes there.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 27 14 12

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - State
   * - DR1
     - A triangle whose vertices share a bank was never granted, because the
       grant took a whole triangle or nothing, and the block hung.
     - serious
     - Each missing vertex is granted on its own into a port register.
     - ``test=conflicts``, ``test=random``
     - closed
   * - DR2
     - With rows of 64 vertices, slots s and s + 64 shared a bank and a mesh
       ran at about 1.0 triangle a cycle.
     - serious
     - The port registers cache four vertices, and the bank map keeps three
       consecutive slots apart at every row length from 16 to 960.
     - ``test=workload``
     - closed, 1.672
   * - DR3
     - Strip and fan beats of six triangles, let in while the queue had room,
       took up to about 50 cycles against 10.
     - serious
     - ``rs_ready`` follows the walker cycles that accepted beats still owe.
     - ``test=latency``
     - closed, 10 cycles
   * - DR4
     - A fan of 1,100 rim vertices held its pivot's slot, and the ring filled
       before the fan ended.
     - serious
     - The pivot is pinned in a port register after its first read and
       retires then.
     - ``test=long_fan``, the slot protocol model
     - closed
   * - DR5
     - A stall lost the read inside the macro, and an aged write could take a
       frozen bank.
     - serious
     - A frozen bank re-reads the row its macro last sampled and takes no
       write.
     - ``test=stalls``
     - closed
   * - DR6
     - A delta still buffered at release was later written over the zero, and
       release stopped a ring later.
     - serious
     - A count is the table entry plus its pending delta, and a release writes
       neither.
     - ``test=random``, the count unit model
     - closed
   * - DR7
     - BIST could start with pairs frozen by a stall, which then left with
       March data.
     - serious
     - BIST starts only when the whole block is idle, and any other start is
       refused and flagged.
     - ``test=bist``
     - closed
   * - DR8
     - A last beat with the wrong topology was dropped with its end of draw,
       and every later beat was dropped too.
     - serious
     - A topology change is flagged and ends the draw, and a dropped beat
       keeps its end of draw.
     - ``test=errors``
     - closed
   * - DR9
     - Lowering W in mid-draw closed slots that beats in flight still named.
     - moderate
     - The conventions are sampled at each draw's first beat.
     - ``test=registers``
     - closed
   * - DR10
     - The architecture's registers, about 11,600 flops, overfilled eleven
       chains of 1,000.
     - serious
     - No pipeline registers in the bank channels, a broadcast write bus, an
       eight-beat queue and the skid at the port registers.
     - layout-03
     - closed, 990 longest chain
   * - DR11
     - A command register beside a macro left 6 ps of hold at FF instead of
       45.
     - serious
     - Command registers are central, the macro clock leads by 40 to 80 ps and
       delay cells fill the rest.
     - layout-03
     - closed, 51.8 ps and 43 to 65 ps lead
   * - DR12
     - The crossbar stage from bank 0 needed about 790 ps instead of 450.
     - moderate
     - No capture at the banks. The read runs into central port registers and
       placement holds its margin.
     - place-04, layout-03
     - closed
   * - R2-1
     - A pinned pivot's slot was released and rewritten, and its tag still
       hit, so a later triangle got the old pivot.
     - serious
     - A release invalidates any port register tagged with the slot, and the
       pinned pivot is selected by the walker's flags.
     - ``test=long_fan``
     - closed
   * - R2-2
     - An end of draw closed the next draw's slots, which could be released
       before their first reference.
     - serious
     - An end of draw closes only up to the newest slot referenced.
     - ``test=topologies``, the slot protocol model
     - closed
   * - R2-3
     - A draw whose last beat completes no triangle had nothing to carry its
       end of draw.
     - serious
     - An empty primitive beat with ``pp_end_of_draw`` follows in order.
     - ``test=topologies``
     - closed
   * - R2-4
     - A list with adjacency filled the delta buffer at the third beat,
       because ``rs_ready`` ignored the count unit.
     - serious
     - ``rs_ready`` follows ``count_ready``, which reserves buffer entries,
       and the buffer has 32 entries.
     - ``test=random``, the count unit model
     - closed
   * - R2-5
     - A release cleared its field in an eviction that had already read the
       old count, which was then written back.
     - serious
     - A release writes nothing to the table, and the release check keeps its
       own copy of the word.
     - ``test=random``, the count unit model
     - closed
   * - R2-6
     - The collar select was fixed by case analysis in both modes, so its
       330 um path was timed in none.
     - serious
     - Macro enables stay low four cycles around a select change, and the
       select is a four-cycle multicycle in ``func``.
     - ``test=bist``, layout-03
     - closed
   * - C1
     - The count unit's occupancy and eviction sum missed the clock by 668 ps
       in synthesis and 325.8 ps after placement.
     - serious
     - Entries are found a cycle ahead, the free entries keep an order, and
       read data is registered before the add.
     - ``test=random``, ``test=stalls``, place-02, place-04
     - closed
   * - C2
     - ``pp_ready`` drove the TRIANGLES carry chain, -272 ps after placement.
     - serious
     - The triangles of a transfer are counted one cycle later.
     - ``test=registers``, place-01
     - closed
   * - C3
     - ``pp_ready`` drove 1,536 multiplexer selects of the output register,
       and the block had no clock gate.
     - moderate
     - Clock gates with ``scan_en`` as test enable clock the wide registers.
     - every testbench run, place-02
     - closed
   * - C4
     - The decoded hold put ``sa_valid`` and ``vw_ready`` 42 ps past their
       400 ps budget.
     - serious
     - The hold is a register, loaded one cycle ahead of the internal reset.
     - ``test=resets``, ``test=bist``, place-04
     - closed
   * - C5
     - 11,177 ``core_clk`` flops overfilled eleven chains of 1,000.
     - serious
     - The reference queue is cut to four beats, which ``rs_ready`` never
       exceeds.
     - place-03, layout-03
     - closed, 990 longest chain
   * - V1
     - The slot-table write data, added in the write cycle, missed the 45 ps
       margin once the macro clock leads.
     - serious
     - The sum is registered and written three cycles after the read.
     - ``test=random``, layout-03
     - closed, 51.8 ps hold at FF
   * - V2
     - A capture stage of 2,048 flops for the read path no longer fits the
       chains.
     - moderate
     - The fallback is dropped, and placement holds the read path's margin.
     - layout-03
     - closed
   * - V3
     - C1 cited the count unit model for two mechanisms that the model leaves
       out.
     - minor
     - C1 cites the RTL assertions and the testbench for those two.
     - ``test=random``, ``test=stalls``
     - closed
   * - V4
     - A core reset let setup take a primitive at the edge that raised the
       internal reset.
     - minor
     - ``pp_valid`` is ANDed with the inverted hold, which rises at that
       edge.
     - ``test=resets``
     - closed
   * - DR13
     - A revision bit tied to 0 left its register's next state unchanged,
       and a spare drives nothing, so the copy of changed cones would bring
       in no revision gate, tie or spare, and a later metal change would
       need new cells.
     - serious
     - The step inserts the eight revision bits, their connections into
       ``core_rdata_q[7:0]`` and the spare modules from its own lists,
       apart from the copied cones.
     - spare-01 (each gate drives its read-data bit, 16 cells in each of 44
       modules), signoff-06 (``frozen`` with ``base_layers``)
     - closed (signoff-06)
   * - DR14
     - ECO 1's script chains every new scan flop and stops on a tied clock,
       and the scan check would report the spare flops as off their chains.
     - serious
     - The insertion ties the spare flops' and clock gates' clock, enable
       and data pins itself and chains none of them, and the scan check
       leaves spare instances out by name.
     - signoff-06 (own checks on both layouts), checks (a functional flop
       off its chain fails)
     - closed (signoff-06)
   * - DR15
     - Step 1 would create ``eco_cell_N`` and ``eco_net_N`` names that
       release 1.3 already holds, and an ``eco_*`` exception would excuse
       changes to ECO 1's cells.
     - serious
     - Each step passes a prefix of its own (``step1_``, ``step2_``) to the
       patch and the script, and ``[frozen]`` excepts only that prefix and
       the old cells that the step removes, by name.
     - spare-01, signoff-06 (``frozen`` without ``eco_*``)
     - closed (signoff-06)
   * - E1
     - ECO 1 (release 1.3, the stall counters) was made and signed off
       without a design review of its plan before it was made.
     - moderate
     - None made afterwards. Its tests, mutants and sign-off runs are in
       eco-01, eco-02 and release-04.
     - eco-02, release-04
     - open, not reviewed

DR11 and V1 are closed on the routed layout of layout-03. All 24 macro clock
pins lead their registers by 43.2 to 64.8 ps at SS, within 40 to 80 ps, and
every one of the 648 SRAM pin groups keeps the 45 ps margin. The worst hold is
51.8 ps at FF on the address of a macro of vertex bank 0, and the worst setup
is 65.9 ps at SS on the write data of a macro of vertex bank 6, which closes
DR12 and V2.

DR13 to DR15 stand on the recorded runs of release 1.4's two levels
(signoff-06), which passed, and on the project's checks seen to fail
(checks): each of the eight revision gates drives its read-data bit, and
every one of the 44 spare modules holds 16 cells (spare-01); ``frozen``
passed at the spare level without ECO 1's ``eco_*`` excepted, and at the
metal change's level with ``base_layers``; the scan check passed on both
layouts with the 44 spare flops left out by name, and fails on a functional
flop off its chain. They are closed on those runs, pending release 1.4's
release run. E1 stays open: ECO 1 was not reviewed before it was made.

