======================
SPRAY-PA design review
======================

The architecture of SPRAY-PA was reviewed against the requirements before
design work began. Each finding was shown with a concrete case, and the
architecture was fixed before the specification was written. A second reading
of the architecture found six more cases (R2-1 to R2-6), which the
specification settles. The test names are the testbench runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - A triangle whose vertices share a bank (slots 30 to 32 of a list under
       an XOR bank map) was never granted, because the grant took a whole
       triangle or nothing, and the block hung.
     - serious
     - Each missing vertex is granted on its own into a port register, and the
       pair leaves once complete.
     - ``test=conflicts``, ``test=random``
   * - DR2
     - With rows of 64 vertices, slots s and s + 64 fell in one bank and every
       mesh pair took two cycles, about 1.0 triangle a cycle.
     - serious
     - The port registers act as a four-entry vertex cache, so a mesh pair
       reads two new vertices. The bank map keeps three consecutive slots
       apart and is chosen by conflict count over row lengths 16 to 960.
     - ``test=workload``, the conflict table in the SPRAY-PA
       specification, section Bank map
   * - DR3
     - Strip and fan beats of six triangles each, admitted while the queue had
       room, went past the ten-cycle limit (12 cycles for the second beat,
       about 50 for a beat behind fourteen others).
     - serious
     - ``rs_ready`` follows the walker cycles that accepted beats still owe.
       The queue absorbs only port stalls.
     - ``test=latency``
   * - DR4
     - A fan of 1,100 rim vertices kept its pivot's slot referenced, release
       stopped at the pivot, and the ring filled before the fan could end.
     - serious
     - The pivot is pinned in a port register after its first read and its
       reference retires then.
     - ``test=long_fan``, the slot protocol model
   * - DR5
     - A stall lost the read that was inside the macro, because the frozen bank
       re-read the next command's row. An aged write could also take a frozen
       bank.
     - serious
     - Each bank keeps the row its macro last sampled and reads it again while
       frozen. A bank with a frozen read takes no write.
     - ``test=stalls``
   * - DR6
     - A slot released while its negative delta was still buffered had that
       delta written over its zero later, so its next count never reached zero
       and release stopped a ring later.
     - serious
     - A count is kept as the table entry plus its pending delta, and a
       release writes neither, so no delta can outlive its slot's count.
     - the count unit model, ``test=random``
   * - DR7
     - BIST could start with the last pairs of a draw frozen by a stall, and
       those pairs then left with March data.
     - serious
     - BIST starts only when the whole block is idle. Any other start is
       refused and flagged.
     - ``test=bist``
   * - DR8
     - A last beat flagged with the wrong topology was dropped with its end of
       draw, the draw stayed open and every later beat was dropped too.
     - serious
     - A topology change is flagged and ends the draw, and no dropped beat
       loses its end of draw.
     - ``test=errors``
   * - DR9
     - Lowering W from 512 to 16 in the middle of a draw closed slots that beats
       already in flight still named.
     - moderate
     - The conventions are sampled at the first beat of each draw.
     - ``test=registers``
   * - DR10
     - The registers of the architecture came to about 11,600 flops, more than eleven
       chains of 1,000 hold.
     - serious
     - No pipeline registers in the bank channels, a broadcast write bus, an
       eight-beat queue and the skid at the port registers, about 7,500 flops.
       The RTL as built has 10,870 core flops with a four-beat queue (see
       C5), 99% of what eleven chains hold.
     - flop counts in runs/, the chain check after scan insertion
   * - DR11
     - A command register beside a macro reached its pin at FF in about 64 ps,
       against 50 ps of hold and 8 ps of uncertainty, 6 ps of slack instead of
       45.
     - serious
     - Command and write-data registers are central, the macro clock pins
       arrive 40 to 80 ps early, and delay cells fill what is left.
     - the SRAM path slack script at SS and FF in func and mbist
   * - DR12
     - Bank 0 to the far lane is about 365 um, and the crossbar stage needed
       about 790 ps instead of the 450 ps planned.
     - moderate
     - No capture at the banks. The read runs from the macro through the pair
       merge into the central port registers, about 750 ps estimated, and
       placement must hold its margin (see V2).
     - the placed worst SRAM-to-port-register path in runs/ (+72.5 ps in
       place-04)
   * - R2-1
     - A pinned fan pivot's slot was released, reallocated and rewritten while
       the fan went on. Its tag still hit, so a later triangle naming the slot
       got the old pivot instead of the new vertex.
     - serious
     - A release invalidates any port register tagged with the slot. The pinned
       pivot is selected by the walker's flags, not by its tag.
     - ``test=long_fan``
   * - R2-2
     - With the next draw's slots allocated and written before the last beat
       of the current draw arrived, its end of draw closed those slots too, and
       they could be released before their first reference.
     - serious
     - An end of draw closes only up to the newest slot referenced, that beat
       included.
     - ``test=topologies``, the slot protocol model
   * - R2-3
     - A draw whose last beat completes no triangle (no lanes, a restart or an
       incomplete primitive) had no triangle left to carry its end of draw, so
       setup never saw the draw end.
     - serious
     - An empty primitive beat with ``pp_end_of_draw`` follows in order.
     - ``test=topologies``
   * - R2-4
     - A list with adjacency at one beat a cycle, six new slot-table words a
       beat, filled the eight-entry delta buffer at the third beat, because
       ``rs_ready`` did not look at the count unit.
     - serious
     - ``rs_ready`` also follows ``count_ready``, which reserves delta buffer
       entries for the increments and later decrements of every beat that can
       still be accepted. The buffer has 32 entries.
     - ``test=random``, the count unit model
   * - R2-5
     - A release cleared the slot's field in an eviction whose macro read had
       already returned the old count, and that eviction then wrote the old
       count over the released zero.
     - serious
     - As for DR6, a release writes nothing to the table, so there is no
       released zero for an eviction to overwrite. The release check keeps
       its own copy of the word, loaded from the macro and its pending delta.
     - the count unit model, ``test=random``
   * - R2-6
     - The collar select is fixed by case analysis in both func and mbist, so
       its path to the collars up to 330 um away was timed in no mode. A slow
       select could leave March data in the slot table or fail a good macro.
     - serious
     - Every macro enable stays low for four cycles on each side of a select
       change, and the select is timed as a four-cycle multicycle in an
       analysis without the case setting.
     - the BIST guard assertion, the select multicycle in the constraints,
       ``test=bist``

Changes after the review
========================

The changes below were made to the architecture after the review, because
synthesis, placement or the scan check of a placed run showed the failing
case. They are listed in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The count unit's buffer occupancy was a popcount of the next valid
       vector in the merge cycle, and the eviction added its delta to the
       macro read data in the cycle of the read. Synthesis missed the clock by
       668 ps on a path into ``occupancy`` (place-01), and placement left
       -325.8 ps there (place-02).
     - serious
     - Each record's entry is found one cycle ahead, the free entries keep an
       order from which increment records take entries from the bottom and
       decrement records from the top, the occupancy is 32 less a registered
       free count, and the eviction and the prefetch register the read data
       before the add. Release may wait about four cycles for the next copy.
     - the RTL assertions of the count unit, ``test=random`` and
       ``test=stalls`` for the registered hit and the free-entry order,
       the count unit model for the rest, place-04 (+28.4 ps after placement)
   * - C2
     - The TRIANGLES counter took the ``pp_ready`` input through its carry
       chain, -272 ps after placement (place-01).
     - serious
     - The triangles of a transfer are registered in the output stage and
       counted one cycle later. A register write at that edge wins.
     - ``test=registers``
   * - C3
     - The wide datapath registers used load multiplexers, and ``pp_ready``
       drove 1,536 multiplexer selects of the output register. The block had
       no clock gate (92,234 cells in place-01).
     - moderate
     - Clock gates with their test enable on ``scan_en`` clock the port
       registers, skid, output register, write buffer and reference queue
       (85,313 cells in place-02, 15 gates and 4,973 flops in the RTL as
       built).
     - every testbench run, place-02
   * - C4
     - The hold was decoded from the reset, the table-ready flag and BIST's
       ``running``, so ``sa_valid`` and ``vw_ready`` passed through that
       decode and missed their 400 ps output budget by 42 ps in a synthesis
       estimate.
     - serious
     - The hold is a register, so every held port is one AND gate from
       registers. It is loaded from the reset stage one cycle ahead of the
       internal reset, so the ports still close in the first cycle of
       reset. The ports open one cycle after the table clear ends and close
       one cycle after BIST's ``running`` rises, within its quiet cycles.
     - ``test=resets``, ``test=bist``, place-04 (every path met after
       placement)
   * - C5
     - After the count unit's change the block had 11,177 ``core_clk``
       flops, more than eleven chains of 1,000 hold (place-03).
     - serious
     - ``rs_ready`` lets in at most five beats ahead of the walker's output,
       one of them always in the walk register, so the reference queue never
       held more than its head and three entries. The queue is cut to four
       beats, 304 flops fewer.
     - the queue's overflow assertion, every testbench run, the chain check
       after scan insertion

Review of the later changes
===========================

The changes C1 to C5 were reviewed against the requirements and the
specification with concrete cases. C2, C3, C5 and the release rule held, and
the four findings below were made.

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - The count unit's table write data (the read data plus the delta, added
       in the write cycle) runs through the collar into the slot-table macro
       with +31.9 ps (macro 2) and +35.1 ps (macro 0) in place-04 with ideal
       clocks. Once the clock tree puts the macro clock 40 to 80 ps ahead of
       the registers that drive it, as the specification requires, the path
       is short of the 45 ps margin by about 53 to 93 ps. After reset, slots
       8 to 10 are taken and written, and one list beat names 10, 9 and 8
       with end of draw. About four cycles after the last decrement, word 2
       is evicted through that path.
     - serious
     - Fixed. The sum is registered in the word register and written from
       registers three cycles after the read. The entry is released in the
       sum cycle, and a macro takes no read in the cycle after an eviction
       read. The macro clock now leads in the layout's timing too.
     - the count unit's RTL assertions, ``test=random``, the count unit
       model, and the SRAM path script on the routed layout (runs/)
   * - V2
     - The read path's fallback, a capture stage of 2,048 flops, no longer
       fits the scan chains, because the 10,870 ``core_clk`` flops leave room
       for 130 in eleven chains of 1,000.
     - moderate
     - The specification no longer offers the fallback, and placement must
       hold the read path's margin (+72.5 ps with ideal clocks in place-04).
     - the placed worst SRAM-to-port-register path in runs/
   * - V3
     - Row C1 cited the count unit model, but the model leaves out the two new
       mechanisms, the registered hit of the grouping stage and the order of
       the free entries.
     - minor
     - C1 cites the RTL assertions and the testbench for those two, and the
       model for the rest.
     - the RTL assertions of the count unit, ``test=random``,
       ``test=stalls``
   * - V4
     - With ``pp_valid`` and ``pp_ready`` high, a core reset raised the
       internal reset at edge x but cleared ``pp_valid`` only at x + 1, so
       setup took a primitive while the block was in reset.
     - minor
     - ``pp_valid`` is the output register's valid ANDed with the inverted
       hold, which rises at edge x, and the output register keeps its pair
       while the port is closed. ``pp_valid`` is low from edge x, as the other
       ports are, and no primitive leaves during the hold.
     - ``test=resets``
