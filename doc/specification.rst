======================
SPRAY-PA specification
======================

SPRAY-PA is the primitive assembler and post-transform vertex buffer of one
geometry engine. It keeps shaded vertices in 1,024 slots, reads back the slots
that a reference stream names, assembles triangles from lists, strips and fans
(with and without adjacency) and sends up to two complete triangles a cycle to
clip, cull and setup. The block is hardened once as the flat ASAP7 level
``spray_pa`` and is placed eight times on the chip, once per geometry engine.

Shaded vertices enter on the north edge from the shader export crossbar, one
256-bit vertex a cycle, each with the slot that the block handed out for it.
The reference stream, also on the north edge, carries up to six slot indices a
cycle with topology, restart and end-of-draw flags. The primitive port on the
south edge carries two triangles a cycle, each with its three vertices in full,
its winding and its provoking index. Conventions, occupancy counters and the
memory BIST are reached from the west edge through a request/acknowledge port
on a clock of its own. The ports are specified signal by signal in the SPRAY-PA
interface specification.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Core clock
     - ``core_clk``, 1.125 GHz (888.9 ps)
   * - Register clock
     - ``reg_clk``, 200 MHz (5 ns), asynchronous to ``core_clk``
   * - Vertex storage
     - 1,024 slots of 256 bits in ``NUM_BANKS`` banks (8 planned, 4 accepted)
   * - Vertex macros
     - 16 single-port 64x256 macros, two per bank at eight banks
   * - Slot table
     - four two-port 64x64 macros with bit mask
   * - Sustained rate
     - at least 1.5 triangles a cycle at eight banks and 1.1 at four, on an
       indexed mesh with six references per vertex
   * - Latency
     - ten cycles at most from reference acceptance to primitive transfer
       without bank contention, eight for a beat of one pair
   * - Primitive port
     - 1,547 bits with its handshake
   * - Size
     - 95,771 cells and 38,022 um2 with the 20 macros after synthesis,
       129,608 logic cells placed (layout-03)
   * - Outline
     - core of 639.576 um by 136.080 um in a die of 641.736 um by 138.240 um,
       fixed at RTL freeze, 46.0% utilized with the macros
       at the floorplan and 49.4% placed (layout-03)
   * - Flops
     - 10,970, of which 10,889 on ``core_clk`` in eleven scan chains and 81
       on ``reg_clk`` in one; 11,036 from release 1.3 on (see Flop budget
       and scan chains)


Slots
=====

A slot is a 10-bit index into the vertex memory. Its life has five steps in a
fixed order: it is allocated to the upstream, written once, referenced by one
or more primitives, closed when no further reference can arrive, and released
when its last reference has retired. Each step is defined below, once.

Ring sequence numbers
---------------------

The allocator keeps two 11-bit ring sequence numbers, ``alloc_seq`` (the next
slot to hand out) and ``release_seq`` (the oldest allocated slot). A sequence
number is a slot with a wrap bit in bit 10, so a full ring (1,024 allocated)
and an empty ring (none allocated) are told apart. The slot of a sequence
number is its bits 9:0. Slots whose sequence numbers lie in
[``release_seq``, ``alloc_seq``) are allocated, and the allocated count is
``alloc_seq - release_seq`` modulo 2,048, from 0 to 1,024. All comparisons in
ring order below are made on the distance from ``release_seq`` modulo 2,048.

Allocation
----------

``sa_valid`` is high while fewer than 1,024 slots are allocated and the block
is not held (see Hold). ``sa_slot`` is ``alloc_seq[9:0]``. Both come from
registers, the ring-full test being made one cycle ahead. A transfer on the
``sa_`` port allocates the slot and advances ``alloc_seq`` by one, so slots
are handed out in ring order (0, 1, ... 1023, 0, ...).

Write
-----

The upstream writes each allocated slot exactly once on the ``vw_`` port, at
a later edge than the slot's allocation transfer. The write enters the write buffer and reaches its bank when the bank arbiter grants
it (see Write buffer). A read of the slot is granted only once the write has
been granted (see Bank arbitration). A reference may therefore arrive before its vertex has been written, and
the triangle that uses it waits for the write. The upstream must not make the
write of an allocated slot wait for a later transfer on the ``rs_`` or ``pp_``
port, because the triangles ahead of it may be waiting for that very write.

Reference
---------

The reference stream names slots in the order of the draw. The first
references to slots arrive in allocation order, because the upstream
allocates a slot on a miss of its reuse window and names it at once. A
reference is legal only to an open slot, which is a slot that is allocated
(at an earlier edge than the beat) and not closed. Each allocated slot must be
referenced at least once, because an allocated slot that is never named is
never closed.

Closure
-------

A slot is closed once no further reference to it can arrive. The reference
ingress keeps two sequence numbers for this. ``newest_seq`` is the newest slot
(the farthest from ``release_seq`` in ring order) named by any accepted legal
reference, and it is 2,047 (one before slot 0) after reset. ``close_seq``
divides the allocated slots: those in [``release_seq``, ``close_seq``) are
closed, and those in [``close_seq``, ``alloc_seq``) are open. After each
accepted beat the ingress applies these steps in order:

#. If the beat has no protocol error, ``newest_seq`` becomes the newest of
   itself and the slots that the beat names.
#. If the beat ends the draw (with or without an error), ``close_seq`` becomes
   ``newest_seq + 1``.
#. Otherwise, if ``newest_seq`` is W or more ahead of ``close_seq``,
   ``close_seq`` becomes ``newest_seq - W + 1``. A reference to slot s + W
   therefore closes slot s.

``close_seq`` does not move back and does not pass ``newest_seq + 1``. An end of
draw closes only the slots up to the newest one referenced, the beat's own
references included. Slots that the upstream has already allocated (and
perhaps written) for the next draw stay open, even when the end-of-draw beat
is accepted after them.

The steps take four cycles after the acceptance, so the range check of the
ingress sees the closure of a beat accepted at edge a from the beats accepted
at edge a + 5 on. The count unit and the allocator see ``close_seq`` two
cycles after the range check does. The increments of a beat that passed the
check are therefore counted before its slot can be closed.

W is the upstream's reuse window, held in the CONVENTION register (reset 512,
legal 16 to 960). The upstream must never name a slot after it has named the
slot W places later. The window and the provoking convention are sampled at
the first beat of each draw, the first beat with a legal topology after an end
of draw, and hold until that draw ends, so a register write in the middle of a
draw takes effect with the next draw.

Reference count and retirement
------------------------------

The reference count of a slot is the number of accepted legal references to
it that have not retired. The reference ingress sends one increment for each
legal lane of an accepted beat that is not a restart, in the cycle after the
acceptance. The bank arbiter sends one decrement for each reference that the
walker marks as retiring in a pair, in the cycle in which that pair leaves the
arbiter with all its reads granted. Each increment is matched by one
decrement.

A reference retires with the pair that holds its last use, or with the first
pair that the walker sends after it knows that the reference forms no
triangle. References that form no triangle are the adjacency vertices and the
vertices of a primitive cut short by a restart or by the end of the draw. The
pivot of a fan that spans more than one pair retires with the fan's first
pair, because from then on its data is pinned in a port register until the fan
ends (see Port registers). Without this rule a fan of more than 1,022
triangles would hold the oldest slot and stop release for good.

Release
-------

The slot at ``release_seq`` is released when it is closed, its written bit is
set and its reference count is zero. At most one slot is released a cycle, and
the count unit sustains one a cycle for as long as slots qualify (a mesh needs
about 0.75). A release has these effects, all at the same edge:

* ``release_seq`` advances by one, so the slot can be allocated again.
* The slot's written bit is cleared.
* Any port register whose tag is the slot is invalidated.

The slot's count is left as it stands, zero as the sum of its table entry and
its pending delta (see Count unit). Release is strictly in ring order, so a
slot that qualifies waits for all older slots.

Written scoreboard
------------------

The written state of all 1,024 slots is held in a scoreboard of 1,024 flops,
set one cycle after the bank write grant (from the registered grant) and
cleared by the release, because the arbiter looks up four slots a cycle. A set
and a clear of one slot in one cycle cannot happen in legal traffic, and the
clear wins if they do. The slot table holds the reference count only.
The allocated and closed states come from the ring pointers and the written
state from the scoreboard, so no two copies of one state exist to disagree.

Protocol errors
---------------

A transfer that breaks the slot protocol is dropped without changing any count
or slot state, and its error bit in the ERROR register is set. A beat with an
error is still passed on as a beat of no references, so its end of draw is
never lost.

.. list-table:: Protocol errors
   :header-rows: 1
   :widths: 22 38 40

   * - ERROR bit
     - Condition
     - Action
   * - 0, vw unallocated
     - vertex write to a slot outside [``release_seq``, ``alloc_seq``)
     - the write is dropped
   * - 1, vw rewrite
     - vertex write to a slot already written or waiting in the write buffer
     - the write is dropped, the first data stays
   * - 2, rs range
     - a lane names a slot that is not open
     - the beat is passed on with no references and keeps its end of draw
   * - 3, rs topology change
     - the topology differs from that of the draw's first beat
     - as bit 2, and the beat also ends the draw
   * - 4, rs bad topology
     - ``rs_topology`` above 4
     - as bit 2. The beat takes the open draw's topology (list when no draw
       is open) and does not open a draw. It is never a topology change
       (ERROR[3] stays 0), and an open draw goes on unless the beat ends it.
       With end of draw set while no draw is open, it is still sent on as an
       empty end-of-draw beat
   * - 5, rs bad count
     - ``rs_count`` above 6
     - as bit 2. No lane is checked, so the beat never sets ERROR[2]
   * - 6, bist refused
     - BIST start while the block is not idle
     - no BIST run, see Memory BIST
   * - 7, bad convention
     - CONVENTION write with W outside 16 to 960
     - the old value is kept

One beat can set several error bits. A beat with an error contributes no
increments and does not move ``newest_seq``, so closure and release go on as
if its lanes had not been sent. Ending the draw on a topology change keeps
one error from leaving slots open, because the next beat then starts a new
draw with its own topology.


Topology walker
===============

The walker turns the beats of a draw into triangles. The vertices of a run
are the non-restart lanes of the draw's beats in order, v0, v1, and so on. A
restart lane ends the run, a primitive left incomplete by it is dropped and
its references retire, and the next vertex starts a new run. The end of the
draw ends the run in the same way and also ends the draw.

.. list-table:: Topologies (``rs_topology``)
   :header-rows: 1
   :widths: 16 34 14 18 18

   * - Code
     - Triangle k
     - Winding
     - Provoking, first
     - Provoking, last
   * - 0 list
     - v3k, v3k+1, v3k+2
     - 0
     - 0
     - 2
   * - 1 strip
     - vk, vk+1, vk+2
     - k odd
     - 0
     - 2
   * - 2 fan
     - v0, vk+1, vk+2
     - 0
     - 1
     - 2
   * - 3 list with adjacency
     - v6k, v6k+2, v6k+4, once v6k+5 has arrived
     - 0
     - 0
     - 2
   * - 4 strip with adjacency
     - v2k, v2k+2, v2k+4, once v2k+5 has arrived
     - k odd
     - 0
     - 2

The vertices of each triangle are sent in index order and never swapped
between lanes. The winding bit tells setup that the index order is reversed
(an odd strip triangle), so that setup flips its facing test. The provoking
index is the position (0 to 2) of the provoking vertex within the triangle,
chosen by the draw's provoking convention. The odd vertices of both adjacency
forms are adjacency only and form no triangle.

Pairs
-----

The walker loads one beat at a time into its walk register and sends one pair
a cycle from it, a pair being up to two triangles in stream order with lane
3t + k holding triangle t, vertex k. Besides the slots, a pair carries the
winding and provoking index of each triangle, the fan pivot flags (``pinned``,
``pin``, ``unpin``), up to six retiring references and the end-of-draw mark.

Pairs are formed in lane order from the first triangle not yet sent. The next
triangle joins it when it is the next triangle of the same run: the next lane
for a strip or fan, two lanes on for a strip with adjacency, and three lanes
on for a list when the second triangle shares two slots with the first.
Otherwise the triangle goes alone as triangle 0. A pair therefore never needs
more than four port registers (the fan pivot counting once), and it never
mixes runs or beats.

Each walk cycle sends a pair, with or without triangles. The last pair of a
beat that ends the draw carries the end-of-draw mark, and when it holds no
triangle it is the empty end pair that becomes the empty end-of-draw beat on
the primitive port. A beat that completes no triangle and does not end the
draw sends a pair with no triangle, which carries only its retires. It passes
stage A for its decrements and goes no further, so nothing is sent on the
primitive port for it.

.. list-table:: Walker cycles of a beat (its bound B)
   :header-rows: 1
   :widths: 30 50 20

   * - Topology
     - Beat
     - B
   * - list
     - six lanes, no restart, starting a triangle, the two triangles sharing
       two slots
     - 1
   * - list
     - up to three lanes
     - 1
   * - list
     - otherwise
     - 2
   * - strip, fan
     - up to two, four or six lanes
     - 1, 2 or 3
   * - list with adjacency
     - any
     - 1
   * - strip with adjacency
     - up to four lanes, or more
     - 1 or 2

The walker takes no more cycles on a beat than its bound. A beat with a
protocol error is given the bound of its topology, at least 1.

Retirement in the walker
------------------------

References retire in arrival order. After a triangle that ends at lane x the
first lane still needed is x + 1 - K, where K is 0 for a list and a list with
adjacency, 1 for a fan, 2 for a strip and 4 for a strip with adjacency. A
restart at lane x makes it x + 1, and an end of draw the end of the beat. Each
pair retires the references from the last retired one up to the first still
needed, at most six and restart lanes skipped, so a reference retires with the
pair that holds its last use or with a later one. References left over go with
the next pair, and a walker with no beat sends pairs of retires only until
none is left.

A fan's pivot is pinned when the first triangle of its run is sent and the run
continues beyond that pair. That pair retires the pivot's reference and marks
each pivot lane with ``pin``. Later pairs of the run mark the pivot lanes
with ``pinned``, and the pair in which the run ends (at a restart or at the end
of the draw) carries ``unpin``. A fan whose triangles all fit one pair is not
pinned, and its pivot is read like any other vertex.


Units and pipeline
==================

.. list-table:: Units
   :header-rows: 1
   :widths: 20 62 18

   * - Unit
     - Work
     - Stage
   * - ``ref_ingress``
     - registers a beat, checks it, sends increments, keeps ``newest_seq``
       and ``close_seq``
     - R0
   * - ``ref_queue``
     - four-beat FIFO, bypassed when empty
     - R1
   * - ``topo_walker``
     - the topologies, restart, provoking vertex, winding, up to two triangles
       a cycle, retire marks
     - W
   * - ``pair_prep``
     - distinct vertices, port register hit or miss, victim, bank of each miss
     - P
   * - ``bank_arbiter``
     - one-cycle grants of reads and writes, registered commands and port
       selects, decrements
     - A
   * - ``vertex_bank``
     - two 64x256 macros with their BIST collars and comparators, row register,
       read port gating merged with the read data of the banks further out
     - M
   * - ``read_xbar``
     - merge of the two halves onto four read ports, four port registers,
       steering to six lanes
     - M, X
   * - ``prim_out``
     - output register, skid entry, ``pp_`` handshake
     - X, O
   * - ``vw_ingress``
     - four-entry write buffer, broadcast write bus
     -
   * - ``slot_alloc``
     - ring pointers, ``sa_`` port
     -
   * - ``count_unit``
     - delta buffer, slot table, release check
     -
   * - ``written_board``
     - 1,024-flop written scoreboard
     -
   * - ``reg_bridge``, ``reg_file``
     - register port crossing and registers
     -
   * - ``mbist_ctrl``
     - March test of all 20 macros
     -

The macros, the clock gate and the synchronizers are reached only through
wrappers: ``sram_64x256``, ``regfile_64x64``, ``clock_gate`` (the kit's
integrated clock gate, test enable on ``scan_en``), ``sync_2ff`` and
``reset_sync``.

Stages
------

A reference beat accepted at edge a passes these registers when no bank is
contended and ``pp_ready`` is high:

.. list-table:: Pipeline stages
   :header-rows: 1
   :widths: 10 14 76

   * - Stage
     - Loaded at edge
     - Register and work
   * - R0
     - a
     - beat register, checks, increments registered
   * - R1
     -
     - reference queue, passed through while empty
   * - W
     - a + 1
     - walk register, loaded with the beat
   * - W
     - a + 2
     - pair register, the beat's first pair
   * - P
     - a + 3
     - P register: tag compare, victim choice, bank of each read, scoreboard
       lookup
   * - A
     - a + 4
     - command registers from the grants, made on the pair in the P
       register, decrements sent in the grant cycle
   * - M
     - a + 5
     - the macro samples its command, row register
   * - X
     - a + 6
     - port registers capture the read data after the 218 ps access, the
       collar and the bank merge
   * - O
     - a + 7
     - output register, lanes steered from the port registers or the skid
   * -
     - a + 8
     - transfer on the primitive port

The latency is measured from the edge at which a beat is accepted to the edge
at which the beat carrying its last triangle (or its end-of-draw mark)
transfers. The limit is ten cycles without bank contention. A beat of one pair
on a free walker takes eight, and each further walker cycle, whether owed to
an earlier beat or taken by the beat's own further pairs, adds one. The
reference ready rule below lets the last pair of a beat reach the pair
register by edge a + 4 at the latest, so no beat takes more than ten cycles.
A pair that waits in stage A for a bank or for an unwritten vertex adds the
cycles it waits.

Reference ready
---------------

``rs_ready`` is a register masked by the hold. It is low while the block is
held and while the count unit withholds ``count_ready`` (see Count unit), and
otherwise follows the walker cycles that accepted beats still owe, not the free
entries of the reference queue. The reference ingress keeps the owed count, the
sum of the bounds B of the accepted beats that have not left the walk register,
and the walker returns one credit for each cycle it works on a beat (the
remainder of B on the beat's last cycle, none while it is stalled).

``rs_ready`` for the next edge is high when max(1, A) + L <= 4. A is the owed
count after this edge, less one when an older beat is still owed (the walker
then works off a cycle in the coming cycle). L is the largest bound that the
next beat can have: 2 for a list draw, 1 for a list with adjacency, 2 for a
strip with adjacency, and 3 for a strip or fan draw, for a beat after an end of
draw and when no draw is open. A beat accepted at edge a then finds at most
max(1, A) walker cycles ahead of it, and its last pair is in the pair register
by edge a + 4.

.. list-table:: Acceptance at full input rate, ``pp_ready`` high
   :header-rows: 1
   :widths: 40 10 50

   * - Beats
     - B
     - Acceptance
   * - mesh list, six lanes, two triangles sharing an edge
     - 1
     - every cycle
   * - other list beats
     - 2
     - every second cycle
   * - strip or fan, five or six lanes
     - 3
     - every third cycle, when at most one cycle is owed
   * - strip with adjacency, five or six lanes
     - 2
     - every second cycle
   * - list with adjacency
     - 1
     - every cycle
   * - the first beat of a draw
     - any
     - when at most one cycle is owed

The queue therefore absorbs only stalls of the primitive port. While
``pair_ready`` is low no credit returns and at most five beats are
outstanding. One of them is always in the walk register, so the queue, a head
register and three entries, cannot overflow.


Bank map
========

Slot s is held in bank b(s), in macro ``s[9]`` of that bank and row
``s[8:3]``. With ``NUM_BANKS`` = 4 the macro is ``s[9:8]`` and the row
``s[7:2]``, and a bank holds four macros. The bank is

* at eight banks, b(s) = (``s[2:0]`` + ``BANK_OFFSET8[s[9:3]]``) mod 8;
* at four banks, b(s) = (``s[1:0]`` + ``BANK_OFFSET4[s[9:2]]``) mod 4.

The offset tables are constants of the package. Each block of eight (or four)
consecutive slots spans all banks once, so a row of one macro holds one slot
of the block in each bank, and any three consecutive slots are in three
different banks.

On a grid mesh sent as a triangle list in row order, a pair reads two new
vertices, slots n and n - L for a row length L. The tables are chosen to keep
these two apart for every row length from 16 to 960, by annealing from a fixed
seed under the three-consecutive-slots rule. A plain XOR of ``s[5:3]`` into
``s[2:0]`` fails both aims. The conflict share of a row length is the fraction
of slots n with b(n) = b(n - L). The table below was made by the runs
``python3 model/bank_map.py 8 --iterations 200000`` and
``python3 model/bank_map.py 4 --iterations 200000``, which also print the
offset tables of the package (option ``--table``).

.. list-table:: Conflict share by row length
   :header-rows: 1

   * - Row lengths
     - Worst, 8 banks
     - Mean, 8 banks
     - Worst, 4 banks
     - Mean, 4 banks
   * - 16 to 79
     - 0.1699
     - 0.1249
     - 0.3086
     - 0.2495
   * - 80 to 143
     - 0.1768
     - 0.1244
     - 0.3096
     - 0.2495
   * - 144 to 207
     - 0.1797
     - 0.1255
     - 0.3125
     - 0.2507
   * - 208 to 271
     - 0.1729
     - 0.1250
     - 0.3105
     - 0.2496
   * - 272 to 335
     - 0.1719
     - 0.1248
     - 0.3135
     - 0.2499
   * - 336 to 399
     - 0.1797
     - 0.1251
     - 0.3135
     - 0.2503
   * - 400 to 463
     - 0.1719
     - 0.1255
     - 0.3115
     - 0.2501
   * - 464 to 527
     - 0.1797
     - 0.1250
     - 0.2988
     - 0.2498
   * - 528 to 591
     - 0.1797
     - 0.1246
     - 0.3008
     - 0.2496
   * - 592 to 655
     - 0.1719
     - 0.1255
     - 0.3135
     - 0.2499
   * - 656 to 719
     - 0.1797
     - 0.1249
     - 0.3135
     - 0.2501
   * - 720 to 783
     - 0.1729
     - 0.1245
     - 0.2939
     - 0.2502
   * - 784 to 847
     - 0.1719
     - 0.1256
     - 0.3105
     - 0.2504
   * - 848 to 911
     - 0.1797
     - 0.1246
     - 0.3125
     - 0.2499
   * - 912 to 960
     - 0.1768
     - 0.1252
     - 0.2930
     - 0.2503
   * - 16 to 960
     - 0.1797 (L = 152)
     - 0.1250
     - 0.3135 (L = 323)
     - 0.2500

A pair whose two new vertices share a bank takes one cycle more. At the worst
share of about 0.18 a mesh pair therefore takes about 1.18 cycles at eight
banks, or about 1.7 triangles a cycle, and about 1.5 at four banks with a worst
share of about 0.31. These figures leave out the vertex writes, which take one
bank a cycle on a mesh, and the workload run measures the rate itself.


Port registers
==============

The four port registers (256 bits each, tagged with their slots) are both the
capture stage of the four read ports and a four-entry vertex cache. A vertex of
a pair whose slot is in a valid port register is not read again, so on a mesh,
strip or fan a pair normally reads two new vertices.

Pair preparation compares the slot of each lane of a pair with the four
tags. The first lane of each slot that misses is a read. The free registers
are those that no lane of the pair hits and that are not pinned, and the n-th
read of the pair (in lane order) takes the n-th free register in index order.
A register is loaded only with a slot that missed, so at most one tag matches
a slot. The walker sends no more reads than there are free registers, and
an assertion in pair preparation checks it.

A victim can be overwritten safely because a pair's reads are granted only
after the previous pair has left the arbiter. Its first capture therefore
comes no earlier than the cycle in which the previous pair is steered to the
lanes, and the freeze holds the arbiter, the macros' outputs and the port
registers together, so the order also holds across stalls.

The fan pivot is pinned. Lanes marked ``pin`` are ordinary lanes, and the
register that they hit or read is pinned after the pair. Lanes marked
``pinned`` use the pinned register, selected by its flag and never by its tag
(in a pair that also pins, the register being pinned). ``unpin`` clears the
pinned flag after its pair, and a pair with both leaves nothing pinned.

A release clears the tag of any port register that holds the released slot,
in the release cycle. The data and the pinned flag are kept, so a pinned pivot
is still served after its slot has been released and reused. A tag loaded in
the same cycle wins, and it cannot be the released slot, because a slot in a
pair has a count above zero. Without the invalidation a fan that wraps the
ring would find the pivot's old tag when its slot is reused and give a
triangle the old vertex.


Bank arbitration
================

The arbiter grants in one cycle, from registered inputs: the pair in the P
register with, for each read, its bank and whether it is still pending and written,
the write candidate of the write buffer, the freeze and the hold.

#. No read is granted while the block is frozen or held.
#. A read is requested while it is pending and its vertex is marked written.
#. A write candidate that has waited two cycles keeps its bank, and reads of
   that bank are not granted.
#. Among the requested reads of one bank, the one for the lowest port
   register is granted. Each bank takes one command a cycle.
#. The pair leaves the P register when all its reads are granted, in this
   cycle or earlier, and its retiring references leave as decrements in that
   cycle.
#. The write candidate is granted when the block is not held and its bank has
   no granted read. While frozen it is granted only if its bank holds no
   frozen or held read and no other write is held behind a frozen read.
#. One write is granted a cycle, on the broadcast write bus.

A pair whose reads share a bank therefore takes two or three cycles in stage A
and never deadlocks, and a pair waiting for an unwritten vertex waits there,
in the P register.

Bank stalls
-----------

From release 1.3 on, BANK_STALLS counts the cycles in which the pair stays in
the P register because a read that is requested under rule 2 is not granted
under rule 3 or 4. Cycles in which the block is frozen or held, or in which
the pair's only ungranted reads are unwritten, are not counted. The counts
follow from the rules above:

.. list-table:: Bank stall cycles of a pair, without hold or freeze
   :header-rows: 1
   :widths: 60 20 20

   * - Pair
     - Cycles in stage A
     - Counted
   * - Every requested read in a bank of its own, no urgent write on them
     - 1
     - 0
   * - Two requested reads in one bank
     - 2
     - 1
   * - Three requested reads in one bank
     - 3
     - 2
   * - Four requested reads in one bank
     - 4
     - 3
   * - One requested read in the bank of a write candidate that has waited
       two cycles
     - 2
     - 1

A cycle with an ungranted requested read either grants another read of the
pair, which happens at most three times a pair, or has its lowest requested
read held off by an urgent write, which is then granted in that cycle. Over
any run that starts and ends with the block idle, BANK_STALLS is therefore at
most three times the primitive port beats that carry a triangle, plus the
vertex writes accepted. A stream in which no pair has two reads in one bank
and no write waits two cycles counts 0.
The written state that a read needs is the scoreboard bit or the registered
write grant of the previous cycle, which is compared with each pending read
while the pair waits, so no write is missed between lookup and grant. A write
granted in cycle c is issued to the macro in c + 1, and the earliest read of
that slot is granted in c + 2, so the macro always sees the write first.


Freeze and skid
===============

``pp_ready`` is used unregistered in two places only, the enable of the
output register (the clock gate of ``pp_vertex`` and the load enable of its
control flops) and the next state of the skid flag. Everything behind the
output register sees the freeze, which is the registered skid flag and stops
stages A, M and X.

The output register loads when its valid flop is low, or when ``pp_ready`` is
high and the block is not held. It loads from the skid entry when that is
valid and otherwise from the pair at stage X.
When the output register holds a beat that is not taken and stage X holds a
pair, that pair moves into the skid entry, which copies the four port
registers (1,024 bits) and the pair's control, and the freeze starts in the
next cycle. While frozen no read is granted, the command registers hold every
read and every write held behind a frozen read, the pipeline control and the
port registers hold, and each bank whose row register holds a read reads that
row again, so the data sampled before the stall stays on the macro outputs.

.. list-table:: A stall of the primitive port (stage X holds pair Y, the port
   registers are being loaded with pair Z, and the banks hold reads R)
   :header-rows: 1
   :widths: 12 10 14 16 8 40

   * - Cycle
     - ``pp_ready``
     - Output register
     - Skid
     - Freeze
     - Arbiter, macros, port registers
   * - t
     - 0
     - holds W
     - Y moves in at edge t
     - 0
     - run: Z captured at edge t, R sampled at edge t
   * - t + 1 to u
     - 0
     - holds W
     - holds Y
     - 1
     - frozen, the rows of R read again
   * - u
     - 1
     - W transfers, Y loaded
     - empties at edge u
     - 1
     - frozen
   * - u + 1
     -
     - Y
     - empty
     - 0
     - R captured at edge u + 1, Z steered to the output

No beat is lost and no bubble is added when stage X held a pair at the stall.
If stage X was empty, nothing moves into the skid, nothing freezes and the
pipeline fills until a pair reaches stage X. Writes to banks with no frozen
read go on during a stall.


Write buffer
============

The vertex write port fills a four-entry write buffer (slot and 256 bits of
data per entry) in order of acceptance. ``vw_ready`` is high in a cycle when
at most two entries were in use at the end of the cycle before, after that
cycle's removals and not counting its acceptance, and the block is not held.
The buffer therefore never overflows, and ``vw_valid`` is not in the ready
path.

Each write is checked in the cycle after its acceptance, against the ring
pointers sampled at the acceptance. A slot outside [``release_seq``,
``alloc_seq``) is an unallocated write. A slot whose written bit is set, that
was released in the acceptance cycle, or that an older live entry holds is a
rewrite. The error pulse comes one cycle after the check, and the entry is
marked bad, never written and dropped when it reaches the head.

The arbiter is offered the oldest checked, good entry that has not been
granted, and at most one write is granted and not yet issued. An entry stays
in the buffer until its command is issued to the macro, and the write bus
always carries the head entry's data, so no write-data register is needed. A
write accepted at edge a is checked in cycle a + 1, granted in a + 2 and
written into the macro at edge a + 3 at the earliest.


Count unit
==========

The count unit keeps the reference count of each slot as the sum of the
slot's entry in the slot table and any delta still pending for it. A slot's
entry is 16 bits, an unsigned count. Four entries share a 64-bit word (word
``slot[9:2]``, field ``slot[1:0]`` at bits 16 x ``slot[1:0]`` upwards), and the
256 words are spread over the four two-port 64x64 macros, macro ``slot[3:2]``
and row ``slot[9:4]``. Each table write is a whole word (the write mask is all
ones).

Up to six increments and six decrements arrive a cycle, more than four
read-modify-write ports can take one at a time. The count unit works in these
steps:

#. Grouping. The twelve changes of a cycle are grouped by word into at most
   twelve records, each with a signed change for each of its four fields. Each
   lane's word is also compared with the buffer entries that are valid and not
   written back in this cycle, and with the records in the merge stage. A
   match means that the word will have an entry at the merge, and its index
   (the entry, or the entry that the matching record takes in this cycle) is
   registered with the record.
#. Merge. The buffer has 32 entries, each a word and four 8-bit signed
   deltas, and at most one entry holds a word. A record with a registered hit
   adds its changes to the entry of the registered index. A record without
   one takes a free entry, records of the increment lanes (0 to 5) from the
   bottom of the free order and records of the decrement lanes (6 to 11) from
   the top.
#. Eviction. For each macro, the lowest-index entry that is valid, not being
   evicted and untouched by any record for three cycles is picked, except on
   the macro that a prefetch for the release check reads in the same cycle.
   The macro's read port reads the word in the next cycle, and the macro takes
   no other read in the cycle after it. In the cycle after the read (data),
   the read data is loaded into the macro's word register, and the write
   delta is registered, which is the entry's delta plus the changes of the
   records that merge into it in that cycle. In the sum cycle the word
   register takes the word plus the write delta, field by field, and the write
   row and write valid registers are loaded. The entry is freed in the sum
   cycle, or keeps only the changes that merge into it then. The write port
   writes from these registers in the next cycle, three cycles after the
   read, so no logic lies between a register and the collar. A word is never
   in two evictions at once. The count of words with a nonzero count in the
   macros is updated one cycle after each write.
#. Release check. The count unit keeps the absolute counts of the word that
   holds the slot at ``release_seq`` and of the word after it. Each is loaded
   by a prefetch, which passes the same stages as an eviction. It issues,
   reads the macro word, registers the read data apart from the word's
   pending delta and the changes of the records that merge in that cycle, and
   loads the copy with the sum of the three. A prefetch issues only when no
   other prefetch is in its read, data or write stage and the word's entry is
   not being evicted. From then on the copy is updated each cycle with the
   records for that word. A copy is absolute, so an eviction of the word after
   the load changes nothing in it.

Each entry keeps its position among the free entries counted from the bottom
and from the top, and a register holds the number of free entries. After
reset and at each table clear the positions are the entry index and 31 minus
the index, and the count is 32. In a cycle in which U records take entries
from the bottom, D from the top and F entries are freed by the writes, every
entry that stays free keeps its order (bottom position less U, top position
less D plus F), and a freed entry is placed above them, at bottom position
(free count - U - D) plus the number of entries freed on lower macros and at
top position the number freed on higher macros. The free count becomes free
count - U - D + F. Each record therefore counts at most five other records of
its own half to find its entry, and no count over the buffer is needed at the
merge. Assertions in the RTL check that the free count equals the number of
invalid entries, that every record without a hit receives an entry, that no
entry is taken twice and that a registered hit names a valid entry of the
record's word.

The count unit decides each release against its own copy of the release
pointer, one cycle ahead of ``release_seq``, and the release leaves it
registered. The slot at the pointer is released when its count is zero, its
written bit is set and ``close_seq`` has been past it for three cycles, which covers
the increments of all beats that passed the range check. A release writes
nothing to the table and changes no delta. The count of a released slot, table
entry plus pending delta, is zero by construction, and the deltas of its next
owner add to it correctly, so no stale delta can remain. One slot a cycle is
released while slots qualify. The prefetch of the next word issues in the
cycle after the release check moves to a new word and loads its copy four
cycles later, while the four slots of the current word take four cycles to
release. If the copy is not loaded when the check moves past the last slot of
a word, release waits for it, about four cycles at most.

``count_ready`` holds the reference stream back so that the buffer never
overflows and no count outgrows its delta. It is decoded from the count
unit's registers and the increments at its input, and the reference ingress
registers it into ``rs_ready``. It is high when the table is ready and both
hold:

* buffer entries in use (32 less the free count), plus words in the macros
  with a nonzero count, plus
  the increment records and increments in flight, are at most 20 of the 32
  entries, and
* references accepted and not yet retired, plus the increments in flight, are
  at most 108 of the limit of 120.

Twelve entries and twelve references are reserved because two more beats of
six references can be accepted after ``count_ready`` falls, since
``rs_ready`` is registered. A slot that can still receive a decrement
belongs to a word with a nonzero count, which holds a buffer entry or is
counted among the nonzero macro words, so a decrement, which is never refused,
always finds its entry. The limit of 120 outstanding references keeps each
count and delta within the range of an 8-bit signed delta.

After a core reset, and after each BIST run, the count unit writes zero to
all 256 words, one row of the four macros a cycle for 64 cycles, and the
block is held until it is done (STATUS[0] low).


Protocol models
===============

The slot protocol and the count unit's pipeline are model-checked in Murphi
(``make model``) at the smallest sizes at which requests collide. The whole
target takes about three minutes on four threads on a loaded machine, and each
run has a time-out of five minutes.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 26 34 20 10 10

   * - Model
     - Size
     - Result
     - States
     - Time
   * - ``model/slot_protocol.m``
     - ring of 4 slots, W of 2, two references a beat, counts up to 2
     - pass, no deadlock, every allocated slot can be released
     - 1,621,568
     - 44 s
   * - the same, an end of draw closing every allocated slot
     - as above
     - fails: the next draw's first reference names a slot that is not open
     - 262
     - under 1 s
   * - ``model/count_unit.m``
     - ring of 4 slots in words of 2, 2 macros of one row, 2 buffer entries,
       2 references in flight, a reserve of 2, each eligible entry evicted at
       once
     - pass, a release reachable from every state
     - 677,033
     - 62 s
   * - the same, a zero written at release with the delta cleared
     - as above
     - fails: the eviction delta registered at the data stage no longer
       matches the entry at the write
     - 21,847
     - under 1 s
   * - the same, the records of the data cycle left out of the eviction and
       prefetch deltas
     - as above
     - failed before the cut (the release copies do not match the counts),
       not repeated on the cut model
     - 27,576
     - under 1 s
   * - the same, the evicting mark cleared at the data stage
     - as above
     - fails: a count no longer matches the accepted minus the retired
       references
     - 11,242
     - under 1 s
   * - ``model/count_unit.m``, held form
     - as above, with evictions held back by a free choice each cycle, 12
       cycles from reset, no liveness check
     - pass
     - 173,735
     - 7 s
   * - ``model/count_unit.m``, reservation form
     - 4 words of one slot, 3 entries, evictions held back by a free choice,
       12 cycles from reset, no liveness check
     - pass
     - 1,431,683
     - 43 s
   * - the same, without the reserve of buffer entries in ``count_ready``
     - as above
     - fails: count buffer overflow
     - 564,111
     - 16 s

The slot protocol model treats the vertex write and the reference beat as
messages between the upstream and the block, and a message that the block's
state does not expect is an error. It checks that a write goes only to an
allocated, unwritten slot and a reference only to an open slot, that a beat in
flight names only open slots, that a released slot holds no reference and no
written bit, that the pointers stay in ring order, that the upstream's
closure is never behind the block's, and that every allocated slot can be
released. It leaves out the count unit's pipeline (counts are exact), the
walker's retire order (any reference may retire at any time), topologies,
restarts, changes of W between draws, protocol errors and their dropped
beats, BIST and reset.

The count unit model runs the RTL's stages cycle by cycle: merge, buffer,
eviction read, data and write, the read, data and write stages of the prefetch
of the release words, the release check with its close delay and the
reservation. It asserts that the delta registered at the data stage equals the
entry's delta at the write. It checks that each slot's count equals the
accepted minus the retired references, as the sum of the macro, the buffer, the
merge stage and the increment register, that both release copies match the
counts, that no slot is released while referenced, before it is written or
before it is closed, that release is in ring order, that a word holds at most
one entry and that the buffer never overflows. It leaves out the entry age
(eviction is at once or a free choice each cycle, see below), the registered
hit of the grouping stage and the order of the free entries (entries are
symmetric in the model and a record takes any free entry, and the RTL
assertions check both in simulation), more than one increment and two
decrements a cycle, the reuse window other than as a choice of the close
pointer, the table clear, BIST and reset.

The full run evicts each eligible entry in the first cycle that its macro
allows, as the RTL would with an entry age limit of zero. It therefore leaves
out entries that wait in the buffer and gather records from several cycles
before their eviction read, and the order in which such entries meet the
prefetch. The held form covers these, with eviction a free choice each cycle as
for every entry age, but only for 12 cycles after reset and without the
liveness check. A release reachable from every state is thus checked only with
evictions at once. The full model with evictions held back, the form run
before this cut, has 1,578,077 states and took 244 s on four threads on a
loaded machine, of which about 180 s went to the liveness check, and it reached
the five-minute time-out under a heavier load, so it is not run.

At the size that runs to completion two words and two entries cannot overflow
the buffer, so the reservation is checked by the reservation form, four words
of one slot and three entries, in which the reserve is needed. That form is
bounded to 12 cycles after reset, has no liveness check, and leaves out later
behaviour and the merging of several slots of one word. Without the reserve it
overflows within those 12 cycles. A ring of eight slots, or the reservation form
without the bound, did not finish within ten minutes (over eleven million
states), and the three count unit forms above are the cut-down models.

Each counterexample is a bench case. The end-of-draw reading is covered by
draws whose next slots are allocated and written before the end-of-draw beat
is accepted (``test=topologies``). The release during a write-back is covered
by releases of slots whose word is still being written back, over two laps of
the ring, and the buffer overflow by a list with adjacency at one beat a cycle
whose beats name six new slot-table words (both ``test=random``).


Registers
=========

The registers are 32 bits wide, addressed by ``rp_addr`` and held in the
``core_clk`` domain. They carry the conventions (reuse window and provoking
vertex), the status and sticky errors, the occupancy counters, the triangle
counter, the two stall counters (from release 1.3 on), the BIST control,
status and per-macro results, and the ID register with the part number and
the layout's revisions (from release 1.4 on). From release 1.4 on, the idle
bit that software reads (STATUS[2]) is also low while a BIST run is in
progress, while the block's own idle, which the BIST start and the quiet
cycles of a run check, is unchanged. Every address,
field, reset value and access is given in the SPRAY-PA interface
specification, section Registers, which is the BIST register map of the
hand-off.


Memory BIST
===========

The BIST controller runs March C- at speed on ``core_clk`` over all 20 macros
in parallel. The elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1
w0 and up r0, and the run is made once with a solid background and once with
a checkerboard (bit i is ``i[0] ^ row[0]``). Data is the background, inverted
where the element calls for ones. The controller drives a registered test bus
to all macro wrappers, and each wrapper expands the pattern locally, compares
the data of each read in the following cycle (the ``compare`` cycle) with the
pattern of the previous cycle and keeps a sticky fail flag. In the two-port
macros each March write goes through the write port and each read through
the read port, so both ports are tested. Each macro sees five reads and five
writes per row and background, 640 of each in a run.

A run is started by a register write of 1 to BIST_CONTROL[0], and only when
the block is idle, the slot table is clear and no run is in progress. The
idle here is the block's own, without the BIST term that STATUS[2] has from
release 1.4 on. The
start procedure and the outcome of a refused start are given in the SPRAY-PA
interface specification, section Registers.

The ports close one cycle after ``running`` rises, because the hold is
registered, so a transfer can still be accepted at the first edge of the run.
The run therefore begins with eight quiet cycles with the select low, in each
of which the controller checks that the block is still idle. If it is not, the
run is abandoned before any macro is touched. ``running`` falls, done and pass
keep their values, and the start is flagged as refused in the same way.

.. list-table:: BIST sequence
   :header-rows: 1
   :widths: 22 12 66

   * - Phase
     - Cycles
     - Test bus
   * - Quiet
     - 8
     - select 0, the block checked idle in every cycle
   * - Select on
     - 4
     - select 1, every enable 0, fail flags cleared in the first cycle, done
       and pass cleared
   * - March, solid
     - 640
     - one operation a cycle
   * - March, checkerboard
     - 640
     - one operation a cycle
   * - Select off
     - 4
     - select 1, every enable 0, the compare of the last read in the first
       cycle
   * - Release
     - 4
     - select 0
   * - Clear
     - 1
     - table clear started
   * - Finish
     - 2
     - ``running`` still high until the table clear holds the block

Done and pass (no fail flag set among the 20) are set as ``running`` falls,
1,304 core cycles after the start write is taken in the core, within the
20,000 allowed. The table clear of 64 cycles follows, so STATUS[0] rises about
1,370 cycles after the start. While a run is in progress, and during the table
clear after it, every port is held not ready. At the end the per-macro results
stand in BIST_FAIL. A core reset during a run stops it at once (select and
enables low, done and pass 0), and the table is cleared after the reset.

The collar select changes only while every macro enable has been low for four
cycles, and every enable stays low for four cycles after it. The table clear, the first functional access after a run, starts in the
fifth cycle after the select falls. The select comes from its own register in
the BIST controller and drives collar multiplexers up to about 380 um away.
It is timed as a four-cycle multicycle path (hold three) into the macro pins in the
func analysis, where the select is not fixed, and fixed to BIST by case
analysis in mbist. Two assertions in the BIST controller check the guard: an
enable needs the select unchanged over the last four cycles, and a select
change needs no enable in the four cycles before it. They are live from time
0, so a simulation that starts from a random state turns them off until reset
has acted.


Clocks, resets and modes
========================

Clocks
------

``core_clk`` (888.9 ps) clocks all units. It enters at the centre of the north
edge. ``reg_clk`` (5 ns), asynchronous to it, clocks only the register side of
the register bridge and enters on the west edge. The register port's
four-phase handshake crosses between the two through two-flop synchronizers,
and the address, write flag and write data are held stable in ``reg_clk``
registers while the core samples them. Read data is captured in a ``reg_clk``
register before ``rp_ack`` rises.

Resets
------

Each reset pin is asserted asynchronously and passes a reset synchronizer in
its own domain: a two-flop synchronizer, then two pipeline flops that drive the
synchronous reset tree. None of these flops has a reset. The internal reset
rises four or five edges after the pin falls and falls four or five edges
after the pin rises, because only the first and last sampling edges can
resolve either way. A pin held low for N + 1 periods therefore gives at least N
cycles of internal reset. Every other flop has a synchronous reset or none,
and one cycle of internal reset clears the pipelines within its domain. The
lengths below are set by the register port handshake, which crosses between
the domains.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 22 62

   * - Pin
     - Minimum low time
     - Derivation
   * - ``reg_rst_n``
     - 5 ``reg_clk`` cycles (25 ns), 4 internal
     - The register side drops its request at the first reset edge. The core
       sees the fall and drops its acknowledge within 4 core cycles (3.6 ns),
       before the second reset edge, and the acknowledge synchronizer holds
       the settled 0 after the third. One cycle more allows a late
       resolution, so N = 2 + 1 + 1 = 4, and a new request cannot take a stale
       acknowledge for a fresh one.
   * - ``core_rst_n``
     - 36 ``core_clk`` cycles (32.0 ns), 35 internal
     - Two bounds, of which the second is larger. With the core reset alone,
       the register side can catch an acknowledge that the core raised just
       before its reset up to three ``reg_clk`` cycles after the first reset
       edge and only then drop its request, and the core must still be in
       reset when that fall has crossed, so N >= 4 + 3 x 5 / 0.8889 = 20.9.
       With both resets from a random power-up state, the register reset
       clears a random request at most six ``reg_clk`` cycles (30 ns) after
       its pin falls, so the core pin must be low for at least 30 ns, 34
       cycles. Two cycles are added to the larger bound.

Both bounds scale with the ``reg_clk`` period. After the core reset the count
unit clears the slot table in 64 cycles, and the block stays held until the
clear is done (see Hold), so the functional ports open 65 cycles after the
internal reset falls.

At power-up both resets are applied with both clocks running, and
``core_rst_n`` is released no earlier than 36 ``core_clk`` cycles after
``reg_rst_n`` falls, so that the register reset clears a random request before
the core can perform it. Once both have been applied, either can be applied
alone.

A reset of the core alone clears all slots, vertices, beats, pairs, counts,
convention, error and BIST result, and leaves the register side untouched. A
reset of the register side alone clears only the register bridge's own state,
and the core goes on with its traffic. The outcome of a register access that
is in flight when either domain resets is given in the SPRAY-PA interface
specification, section Reset behaviour.

Hold
----

The core is held while its reset is active, while the slot table is being
cleared and while BIST runs. While held, ``rs_ready``, ``vw_ready``,
``sa_valid`` and ``pp_valid`` are low, so no port transfers while the logic
behind it is in reset. The output register keeps its pair while the primitive
port is closed, and no primitive leaves during the hold.

The hold is a register. It is loaded from the first of the two pipeline flops
of the core reset synchronizer (``reset_next``, one cycle ahead of the internal
reset), from the inverted table-ready flag (STATUS[0]) and from the BIST
controller's ``running``. Each of the four port signals is the AND of a
register of its unit and the inverted hold, which keeps it one gate from
registers within its output budget. The hold rises at the edge at which the
internal reset rises, and it follows the table-ready flag and ``running`` one
cycle later.

.. list-table:: Hold at the ports (x is the edge at which the internal reset
   rises, r the edge at which it falls, s the edge that takes a BIST start)
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Ports
   * - x
     - hold rises, and ``rs_ready``, ``vw_ready``, ``sa_valid`` and
       ``pp_valid`` are low from the first cycle of reset. A transfer at this
       edge is still taken
   * - x + 1
     - the output register is cleared
   * - r to r + 63
     - the slot table is cleared, one row a cycle
   * - r + 64
     - STATUS[0] rises
   * - r + 65
     - hold falls, ``sa_valid`` rises with slot 0 and ``vw_ready`` rises
   * - r + 66
     - ``rs_ready`` rises, because it is registered from the hold
   * - s
     - BIST's ``running`` (STATUS[1]) rises
   * - s + 1
     - hold rises and the ports close. A transfer at this edge is still
       taken, and it abandons the run (see Memory BIST)

After a BIST run the table clear keeps the hold high without a gap, and the
ports open as after a reset, ``sa_valid`` and ``vw_ready`` one cycle after
STATUS[0] rises and ``rs_ready`` one cycle later.

Modes
-----

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 18 70

   * - Mode
     - ``scan_en``, ``test_mode``
     - Operation
   * - func
     - 0, 0
     - both clocks at speed, the collars on the functional paths except
       during a BIST run
   * - mbist
     - 0, 0
     - the BIST controller drives the macros at speed on ``core_clk``. The SDC
       fixes the collar select to BIST by case analysis, because the
       functional paths to the macro pins are not used while it is set
   * - shift
     - 1, 1
     - both clocks at 10 ns, every macro enable held low, every clock gate
       open

Scan
----

The block has full scan with twelve chains, eleven on ``core_clk`` and one on
``reg_clk``, each of at most 1,000 flops. A chain stays within one clock, and
no chain ends on the first stage of a synchronizer, so that ``scan_out`` is
never driven by a flop that samples an asynchronous input. The RTL ties
``scan_out`` to zero. The flops are swapped for scan flops after the
floorplan and stitched by location after a first placement, and ``scan_in``
and ``scan_out`` are timed at 3 ns against the 10 ns shift clock. In
``func`` and ``mbist``, where they carry nothing, they get 100 ps.



Floorplan and clocking
======================

The block is a strip between the shader export crossbar on the north side and
clip, cull and setup on the south side, so its height is fixed by the engine
and its long edges face north and south. The vertices flow from the north
edge into the centre, out to the banks along the strip and back to the centre,
and the primitives leave through the middle of the south edge. The floorplan
follows that flow: the logic that all vertices pass is in a central region,
and the banks stand in columns to the west and east of it.

Outline
-------

The outline is derived from the area at 46% starting utilization, macros
included. The height was set by the first synthesis at the planned aspect
ratio of 4.5 to 1 and has been held since, because the engine fixes it. The
width was derived again at RTL freeze from the area of the frozen RTL at that
height, and the outline is fixed from then on.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area or size
   * - 16 vertex macros, 33.25 um x 46.8 um
     - 24,898 um2
   * - 4 slot-table macros, 8.36 um x 28 um
     - 936 um2
   * - First synthesis, cells with their scan twins and macros
     - 38,325 um2
   * - Core height at 46% and 4.5 to 1, (38,325 / 0.46 / 4.5) ^ 0.5
     - 136.07 um, taken as 252 rows of 0.54 um, 136.080 um
   * - Cells with their scan twins, taps and macros at RTL freeze
     - 40,023 um2
   * - Core area at 46%, 40,023 / 0.46
     - 87,007 um2
   * - Core width, 87,007 / 136.080, rounded up
     - 639.576 um (87,034 um2, 46.0% utilized, 4.7 to 1)
   * - Die, 1.08 um wider than the core on every side
     - 641.736 um x 138.240 um (88,714 um2)

The plan started from an estimate of about 50,000 cells (7,000 um2) and a
core of about 567 um by 126 um. The first synthesis replaced that estimate,
mainly because the count unit's merge and buffer, the scoreboard's lookups
and the per-macro comparators had been left out. The present RTL synthesizes
to 38,022 um2 with the macros, 201 um2 less than the frozen RTL, and fills
46.0% of the core at the floorplan (layout-03).

Macro placement and channels
----------------------------

Each vertex macro has all its signal pins on one 46.8 um edge, on M4, and
blocks M1 to M4. The 16 macros stand in two rows of eight, macro 0 of each
bank in a row along the north edge of the core and macro 1 in a row along
the south edge, so the two macros of a bank form one column with the same
orientation. Columns are mirrored in pairs (MY west of the channel, R0 east
of it), so two banks face one vertical channel of 18 um, which holds their
collars, comparators, row registers and read port gating, and no pipeline
register. The two pairs of each side stand back to back, 3.24 um apart. Each
macro's y is a multiple of the 0.048 um M4 track pitch, which puts every pin
centre on a track, so the rows stand 0.024 um inside the core edges. A hard
keep-out of 1.5 um surrounds each macro.

.. list-table:: Floorplan across the strip (x from the west core edge)
   :header-rows: 1
   :widths: 46 27 27

   * - Region
     - x (um)
     - Width (um)
   * - West strip: register bridge, scan pin buffers
     - 0 to 15.1
     - 15.12
   * - Bank 0 (MY), channel, bank 1 (R0)
     - 15.1 to 99.6
     - 33.25 + 18 + 33.25
   * - Gap, bank 2 (MY), channel, bank 3 (R0)
     - 99.6 to 187.4
     - 3.24 + 84.5
   * - Central region
     - 187.4 to 452.2
     - 264.8
   * - Bank 4 (MY), channel, bank 5 (R0), gap
     - 452.2 to 539.9
     - 84.5 + 3.24
   * - Bank 6 (MY), channel, bank 7 (R0)
     - 539.9 to 624.4
     - 84.5
   * - East strip
     - 624.4 to 639.6
     - 15.1

The central region takes what the strips and bank groups leave, 639.58 - 2 x
(15.12 + 172.24) = 264.8 um. Vertically, two macro rows of 46.8 um in a core
of 136.08 um leave a horizontal channel of 42.4 um through the middle. The
central region holds the walker, arbiter, write buffer, scoreboard,
allocator, count unit, register file, BIST controller, port registers and
output register. The four 64x64 macros stand in a row centred on the central
region (x = 285.1 to 354.5 um), 12 um apart and 12 um below the core edge,
beside the reference ingress that sends the increments.

The cells of each bank pair are fenced over the pair's two columns during
global placement, and no other cell is placed there, so only the pair's own
buses cross its columns. The fences are lifted after global placement,
because timing repair inserted no buffer while they held.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 10 30 10 50

   * - Edge
     - Signals
     - Pins
     - Placement
   * - North
     - ``vw_`` 268, ``rs_`` 75, ``sa_`` 12, ``core_clk``, ``core_rst_n``
     - 357
     - on M5 at 0.288 um (six tracks), ``core_clk`` at the centre of the
       edge, ``vw_`` west of it and the rest east of it, 103 um in all, within
       the central region
   * - South
     - ``pp_``
     - 1,547
     - over the middle 216 um, on M5 and M7 alternately, 0.140 um apart, each
       pin on the nearest track of its layer, in the order handed to setup
   * - West
     - ``rp_`` 75, ``reg_clk``, ``reg_rst_n``, ``scan_`` 24, ``scan_en``,
       ``test_mode``
     - 103
     - on M4 at 0.96 um (20 tracks), centred on the edge

On the south edge each layer carries one pin in 0.279 um, about every sixth
M5 track (0.048 um) and every fourth M7 track (0.064 um). The middle 216 um of
the south edge lies inside the central region (265 um wide), about 24 um from
each of its sides. Pins over the south macros of banks 3 and 4 would leave
their wires only the strip below those macros, which overflowed in global
routing. The order of the south pins is given in the SPRAY-PA interface
specification, section South pin order.

Crossbar wires and the read path
--------------------------------

The write bus (256 bits) and the four read ports (1,024 bits) run east and
west in the central channel, with repeaters there, and on M6 over the macros.
Each bank ORs its gated read data onto the read ports that come from the
banks further out (bank 0 to bank 3 in the west half, bank 7 to bank 4 in the
east half), so one set of four read ports leaves each half for the centre.
Each bank is kept as a module in synthesis so that its cells can be fenced.
At a cut through a bank column the horizontal tracks are 884 on M4 (in the
channel only, because the macros block M4) and 2,126 on M6 over the full
height, 3,010 in all, against 1,280 wires of the ports and the bus.

The farthest bank is bank 0 (or bank 7). From its channel at x = 57.4 um to
the centre of the central region at x = 319.8 um is about 262 um, the north
macro's farthest pin is about 68 um above the middle of the horizontal
channel, and a port register can sit up to about 50 um past the centre, so
the longest read wire is about 380 um.

The read path runs from the macro through the bank merge and the wire into a
port register.

.. list-table:: Read path estimate at SS (macro to port register)
   :header-rows: 1
   :widths: 60 20

   * - Part
     - ps
   * - Macro access, 218 ps plus 10% derate of the typical-only view
     - 240
   * - Bank merge, the gating AND-OR and up to three ORs of the banks
       nearer the centre
     - 135
   * - 380 um of buffered wire at about 0.86 ps/um
     - 327
   * - Port register setup (scan flop)
     - 45
   * - 5% OCV on cells and wire after the macro
     - 25
   * - Setup uncertainty
     - 25
   * - Total, against 888.9 ps
     - 797

The estimate leaves 92 ps, and the macro clock's lead of 40 to 80 ps adds to
it, so a read path is expected to close with 132 to 172 ps against the 45 ps
required. No capture stage is kept in reserve. One at the two edges of the
central region would need 2,048 flops, and the scan chains have room for only
111 more (see Flop budget and scan chains), so the read path's margin must be
held by placement. The lane steering from the port registers to the output
register is short.

On the extracted layout the read paths are not the tightest SRAM paths. In
timing-01 the worst read path had +78.5 ps at SS (bank 7, macro 1), while
the write data into bank 2's macro 1 had +59.1 ps. In layout-03 the worst
read path has +75.5 ps (bank 7, macro 1) at SS.

SRAM timing budget
------------------

Every functional path into or out of an SRAM must close with at least 45 ps
of slack, for setup at SS and for hold at SS and FF. The macros have a
typical view only, which is used at every corner with a 10% derate and asks
50 ps of setup and hold on each input. Their clock pins therefore lead the
registers that drive them by 40 to 80 ps at SS, as a target of the clock
tree. A lead of L ps gives each input path L ps more for hold and L ps less
for setup, and each read path L ps more for setup. The lead shrinks with the
tree's delays at FF, where timing-01 measured 22.5 to 41.2 ps against 49.2
to 67.2 ps at SS. The command and write-data registers are central, so the
input paths cross up to 380 um.

.. list-table:: SRAM path budgets (estimate)
   :header-rows: 1
   :widths: 30 45 25

   * - Path, corner
     - Budget
     - Slack
   * - Into a macro, setup at SS
     - 888.9 - 25 uncertainty - 50 setup - 80 lead = 734 ps for clock to
       output, wire and collar, of which about 440 ps are used
     - about 290 ps
   * - Into a macro, hold at FF
     - 50 hold + 8 uncertainty - 22 lead = 36 ps required, so a path needs
       at least 81 ps of delay for 45 ps of slack
     - hold buffers where short
   * - Out of a macro, setup at SS
     - see the read path estimate
     - 132 to 172 ps
   * - Out of a macro, hold
     - 196 ps of access at the early derate against a lead of at most 80 ps
     - over 100 ps

Hold repair in the layout flow aims at 10 ps on every endpoint. An SRAM input
needs 45 ps, so once the tree is built the 24 macro clock pins get 53 ps of
hold uncertainty in place of the clocks' 8 ps, in the layout session only.
Repair after the tree, after global routing and on the routed design then
pads every SRAM input to 45 + 10 = 55 ps against the sign-off uncertainty,
and every other endpoint to 10 ps. The SDC that the flow writes for its later
stages carries the pin uncertainty, and the sign-off constraints are
unchanged. Without this target, layout-01 left four SRAM input groups with
43.1 to 44.6 ps of hold at FF.

The extracted layouts give these SRAM slacks, worst over the 648 pin groups
and the ``func`` and ``mbist`` modes (the project's SRAM path check on
sign-off's extraction).

.. list-table:: SRAM path slack, extracted (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - layout-01
     - timing-01
     - layout-03
   * - Setup at SS
     - +60.5
     - +59.1
     - +65.9
   * - Hold at SS
     - +122.2
     - +118.9
     - +114.8
   * - Hold at FF
     - +43.1
     - +58.6
     - +51.8
   * - Pin groups under 45 ps
     - 4
     - 0
     - 0 of 648

In timing-01 the worst setup was on an input path, the write data of bank 2's
macro 1, far below the estimate of about 290 ps for the input paths. Its cause
has not been traced. The worst hold at SS was on the read data of a slot-table
macro.

Clock tree
----------

``core_clk`` enters at the centre of the north edge. One tree balances it to
the registers in the central region and the bank channels, with a skew
target of 25 ps, and its wires are estimated at the resistance of M5, less
than half that of the kit's default clock wire. The 24 macro clock pins (one
on each vertex macro and two on each slot-table macro) are sinks of the same
tree. Each is asked for a latency of -62 ps, near the
middle of the 40 to 80 ps lead, and the tree builder turns that latency into
skew, so that the leaf buffers of the macros are reached earlier than those
of the registers. The latency is then removed from the constraints, because
the tree now gives it. ``reg_clk`` enters on the west edge and clocks only the
register bridge in the west strip.

Once the tree is built, the constraints are read again, so that the port
budgets count from the mean clock arrival at the port registers, and timing
is repaired with propagated clocks. The leaf nets of the macro clock pins and
the buffers that drive them stay as the tree builder left them through the
repairs after the tree and after global routing, and are freed before
detailed routing, so that no repair moves the lead. The lead is not repaired
after the tree. The flow reports it after the tree, on global routes and on
the extracted routed design, and the project's clock insertion check measures
it on sign-off's extraction against 40 to 80 ps at SS. The lead at FF is
reported only.

After detailed routing a stage of its own extracts the routed design and
reports setup, hold, SRAM input hold and the lead. If a setup or hold miss
remains, the SRAM target included, it repairs the miss without swapping pins,
copying gates or removing buffers. It then places only the new and changed
cells, removes the wires of their nets, routes them again incrementally and
reports the figures again.
Without a miss the routed design stays as it is. The stage builds no tree and
warns when the lead is outside 40 to 80 ps.

.. list-table:: Macro clock lead over the registers that drive the macro (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage, corner and wires
     - layout-01
     - timing-01
     - layout-03
   * - After the tree, SS, placement estimate
     - 53.3 to 61.5
     - 56.2 to 64.7
     - 54.9 to 61.2
   * - After global routing, SS, global route estimate
     - not reported
     - 42.0 to 69.0
     - 40.2 to 67.6
   * - Routed, SS, the flow's extraction
     - not reported
     - 50.5 to 65.9
     - 49.5 to 62.9
   * - Routed, SS, sign-off's extraction
     - 54.8 to 65.0
     - 49.2 to 67.2
     - 43.2 to 64.8 ps
   * - Routed, FF, sign-off's extraction
     - 28.6 to 45.0
     - 22.5 to 41.2
     - 24.9 to 36.4

The clock insertion check of layout-01 first read 30.7 to 84.7 ps, because it
fell back to placement estimates with the kit's clock wire resistance. The
layout-01 figures above are the check run again on sign-off's extraction of
that layout.

.. list-table:: Clock insertion and skew at SS, extracted
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - layout-01
     - layout-03
   * - ``core_clk``, mean insertion at the port registers
     - 364.5 ps
     - 487.6 ps
   * - ``core_clk``, insertion over all registers
     - 356.6 to 375.3 ps
     - 17.7 ps of skew (sign-off), 479.8 to 494.9 ps at the port registers
   * - ``core_clk``, worst port register from the mean
     - 9.3 ps
     - 7.8 ps
   * - ``reg_clk``, mean insertion at the port registers
     - 181.7 ps
     - 282.7 ps

Clock gating
------------

The wide datapath registers are clock gated by the kit's integrated clock
gate behind the ``clock_gate`` wrapper. The gate's test enable is ``scan_en``
in every instance, so every gate is open in shift mode. The 15 gates clock
4,973 flops, which have no load multiplexer.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 14 30 36 20

   * - Unit
     - Gates
     - Enable
     - Flops behind the gates
   * - ``read_xbar``
     - ``g_port[0..3].u_port_gate`` (4)
     - ``port_load[p]``
     - four port registers of 256, 1,024
   * - ``read_xbar``
     - ``u_skid_gate``
     - ``skid_load``
     - skid copy of the port registers, 1,024
   * - ``prim_out``
     - ``u_vertex_gate``
     - ``~output_valid | (pp_ready & ~hold)``
     - ``pp_vertex``, 1,536
   * - ``prim_out``
     - ``u_skid_gate``
     - ``skid_load``
     - skid control, 21
   * - ``vw_ingress``
     - ``g_entry[0..3].u_entry_gate`` (4)
     - acceptance into entry e
     - 256 data and 10 slot bits an entry, 1,064
   * - ``ref_queue``
     - ``g_entry[0..2].u_entry_gate`` (3)
     - a beat written into entry e
     - 74-bit beat and 2-bit bound an entry, 228
   * - ``ref_queue``
     - ``u_head_gate``
     - head loaded from the array or the input
     - head beat and bound, 76

The count unit's delta buffer, the control flops of the output register
(``output_valid``, ``pp_tri_valid``, ``pp_winding``, ``pp_provoking``,
``pp_end_of_draw``, with reset) and the pipeline control stay on the free
clock. ``pp_ready`` reaches the enable of ``u_vertex_gate`` without a register,
so the 320 ps input budget of the primitive port and the gate's enable setup
share the cycle.

Power grid and IR drop
----------------------

The block has one supply net, VDD, and one ground net, VSS. Power uses the
M1 and M2 rails of the cell rows, M5 straps, and a mesh on M8 and M9 whose M9
straps are the block's supply pins. The M5 straps also cross the macros,
where they take the macros' M4 supply pins up to the mesh. M8 and M9 carry
no signals, M6 over the macros is kept for signals, and signals route on M2
to M7.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 14 14 30 42

   * - Layer
     - Width (um)
     - Pitch of each rail (um)
     - Use
   * - M1, M2
     - 0.018
     - 1.08, one rail on every row edge
     - cell rails along the rows
   * - M5
     - 0.12
     - 10.8 over the cells, 5.4 over the vertex macros, 2.7 over the
       slot-table macros
     - vertical straps from the rails and the macros' M4 pins to M8
   * - M8
     - 1.6
     - 10
     - horizontal mesh
   * - M9
     - 1.6
     - 20
     - vertical mesh, 32 supply pin stripes on each rail

The M8 pitch is set by the slot-table macros. Each is 28 um tall, so M8
straps of either rail every 10 um cross it at least twice, and no point of
its M5 straps is more than about 5 um from M8. At a pitch of 20 um each
slot-table macro was crossed once on either rail, its current ran up to 19 um
along its M5 straps, and VSS reached 3.18% in layout-01. Each M5 strap joins
the M8 straps above it through stacked vias of at most eight rows of cuts at
a pitch of 0.078 um. Their M6 pad is then 0.60 um tall, within the largest
M6 width of 0.64 um, and V6 and V7 have the same rows, so M7 encloses every
V7 cut. The vias from M8 to M9 have a cut pitch of 0.114 um.

Static IR drop must stay within 3% per rail, from the chip's supply to each
cell and macro. Sign-off analyses the drop at the typical corner and 0.7 V
with the power of the workload run, so 3% is 21.0 mV. In the chip the drop of
the chip's grid down to the block's M9 pins adds to the drop inside the
block, so the 3% is shared between the two levels. The block's grid is
designed for 2.5% (17.5 mV) from its M9 pins to each cell and macro, which
leaves 0.5% (3.5 mV) to the chip's grid. Sign-off judges the block alone,
with ideal supplies on its M9 pin stripes, against the locked limit of 3%.
The chip team sets the final split, and the block's limit is then tightened
to its share.

Sign-off charges each macro the power that its Liberty view gives for the
workload plus the figure of the requirements (1.8 mW for a 64x256 macro and
0.7 mW for a 64x64 macro), and each cell the power of its activity in the
workload run.

.. list-table:: IR budget
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Limit per rail, 3% of 0.7 V
     - 21.0 mV
   * - Share of the chip's grid, to the block's M9 pins
     - 0.5%, 3.5 mV
   * - Share of the block's grid, from its M9 pins
     - 2.5%, 17.5 mV
   * - Vertex macro, Liberty power plus 1.8 mW
     - 5.0 mW (layout-01, estimate)
   * - Slot-table macro, Liberty power plus 0.7 mW
     - 6.9 mW, 9.8 mA on each rail (layout-01, estimate)
   * - Block, ``test=workload``, TT, extracted parasitics
     - 166.6 mW, 238 mA (layout-01, estimate)
   * - Mean current of one M9 pin stripe, 238 mA / 32
     - 7.4 mA

.. list-table:: Static IR drop inside the block, 0.7 V
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - layout-01, M8 every 20 um
     - pdn-01, layout-01's cells, M8 every 10 um
     - layout-03
   * - VDD
     - 2.87% (20.1 mV)
     - 2.31% (16.2 mV)
     - 2.11% (14.8 mV)
   * - VSS
     - 3.18% (22.3 mV)
     - 2.60% (18.2 mV)
     - 1.69% (11.8 mV)

With M8 every 10 um the worst places on both rails moved from the slot-table
macros to the short rows in the 12 um gap between slot tables 1 and 2, which
reach the grid only over their M1 and M2 rails from the one M5 strap pair in
the gap. VSS at 2.60% in pdn-01 is over the block's share of 2.5%. The power
of layout-03 is 167.9 mW at TT.

Threshold voltages
------------------

Synthesis may use LVT, RVT and SLVT cells. Flops, clock buffers, taps and
ties are taken from LVT. SLVT must stay at or below 35% of the logic cells,
about 44,800 of the 128,058 placed in layout-01, and is expected only on the
read path and the grant. The measured share was 18.9% in layout-01 and is
18.5% of 129,608 in layout-03.

Flop budget and scan chains
---------------------------

The first estimate was about 7,500 flops. The RTL holds 10,970, of which
10,889 are on ``core_clk`` and 81 on ``reg_clk``, and synthesis keeps every
one. The count unit accounts for most of the difference, with its 32-entry
delta buffer, the order of its free entries, and the data and sum stages of
its eviction and prefetch pipeline.

.. list-table:: Flops by unit
   :header-rows: 1
   :widths: 50 16 16

   * - Unit
     - Estimate
     - RTL
   * - Output register (``prim_out``)
     - 1,546
     - 1,618
   * - Port registers and skid entry (``read_xbar``)
     - 2,048
     - 2,048
   * - Count unit
     -
     - 3,071
   * - Write buffer (``vw_ingress``)
     - 1,064
     - 1,164
   * - Written scoreboard
     - 1,024
     - 1,024
   * - Reference queue
     - 584
     - 311
   * - Walker, reference ingress, pair preparation, arbiter, banks, collars
     -
     - 1,501
   * - Registers, BIST controller, allocator, synchronizers, hold
     -
     - 233
   * - Control (the count unit and the two rows above)
     - about 1,200
     - 4,805
   * - Total
     - about 7,500
     - 10,970

The ``reg_clk`` chain holds the register side of the bridge and its
synchronizers, 81 flops. The eleven ``core_clk`` chains of at most 1,000
flops hold 11,000, and the RTL has 10,889 core flops, so the chains are 99%
full and about 990 flops long. A growth of more than 111 core flops needs a
cut elsewhere, because the chain count is fixed. The chains are stitched by
location after the first global placement, and the longest chain of layout-03
holds 990 flops.

Release 1.3 adds 66 ``core_clk`` flops, the two stall counters and their
sampled conditions, so 10,955 of the 11,000 places are taken. The ECO joins
the new flops to the chain that passes nearest to them, chain 1, and moves
runs of neighbouring flops from each full chain to the next chain west or
east, at the edge between their bands. Chains 0 to 5 then hold 1,000 flops,
chain 6 holds 995 and chains 7 to 10 hold 990. A further 45 core flops would
fill every chain.

Results
=======

The testbench runs of the present RTL all pass at a clock of 0.8889 ns, with
the RTL assertions active.

.. list-table:: Testbench runs (``+test=NAME``)
   :header-rows: 1
   :widths: 40 15 45

   * - Run
     - Result
     - Figure
   * - ``workload``
     - pass
     - 1.672 triangles a cycle, lowest at a row length of 24
   * - ``latency``
     - pass
     - 10 cycles at most from acceptance to transfer
   * - ``bist``
     - pass
     - 1,344 cycles from the start request to the read that shows done
   * - ``topologies``, ``stalls``, ``registers``, ``errors``,
       ``bist_fault``, ``resets``, ``long_fan``, ``random``, ``conflicts``
     - pass
     -

The ``bist`` figure includes the register port crossings and the polling of
BIST_STATUS, and the run itself takes 1,304 cycles (see Memory BIST).

Each layout run below goes from a clean build to GDS. Timing is sign-off's, on
the extracted layout in every mode at SS and FF, and the SRAM figures are the
project's own checks on sign-off's extraction. layout-01 ran on the RTL at
freeze (commit cc694d9) with M8 straps every 20 um and hold repair at 10 ps on
every endpoint, and had one whole sign-off run. timing-01 rebuilt it with the
SRAM hold target and the stage on the routed design, and ran only sign-off's
slack check. layout-03 ran on the present RTL and scripts (commit 3673c83),
and signoff-02 is its whole sign-off run.

.. list-table:: Layout runs (extracted, sign-off's timing)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - layout-01
     - timing-01
     - layout-03, signoff-02
   * - Cells after synthesis
     - 97,414
     - 97,414
     - 95,771
   * - Logic cells placed
     - 128,058
     - not recorded
     - 129,608
   * - Flops
     - 10,973
     - 10,973
     - 10,970
   * - Utilization placed, macros included
     - 48.9%
     - not recorded
     - 49.4%
   * - SLVT share
     - 18.9%
     - not recorded
     - 18.5% of 129,608
   * - Setup at SS, ``func`` and ``mbist``
     - +25.5 ps, TNS 0
     - +35.5 ps
     - +26.5 ps, TNS 0
   * - Setup at SS, ``shift``
     - +187.6 ps
     - +157.4 ps
     - +193.2 ps
   * - Hold at SS, every mode
     - +18.4 ps
     - +29.1 ps
     - +25.3 ps
   * - Hold at FF, every mode
     - +7.4 ps
     - +9.0 ps
     - +9.4 ps
   * - Worst SRAM path (own check)
     - +43.1 ps, hold at FF
     - +58.6 ps, hold at FF
     - +51.8 ps, hold at FF (bank 0 macro 0 address)
   * - Macro clock lead at SS (own check)
     - 54.8 to 65.0 ps
     - 49.2 to 67.2 ps
     - 43.2 to 64.8 ps
   * - Static IR drop, VDD and VSS
     - 2.87%, 3.18%
     - not run
     - 2.11% (14.8 mV), 1.69% (11.8 mV)
   * - Die above the global route's capacity
     - 2.8%
     - not recorded
     - 2.7% of the die
   * - Detailed routing violations
     - 0
     - 0
     - 0
   * - Sign-off
     - FAIL (ir, drc, sdc)
     - slack check only, pass
     - PASS (signoff-02, 28 checks passed)

The placement runs place-01 to place-06 and the routing runs route-01 to
route-03 came before these. They decided the clock gating, the count unit's
pipeline, the four-beat reference queue, the read merge along each half, the
bank fences, the tree's form and the outline at RTL freeze, and each has its
record among the runs.

The SRAM figures, the read path and the macros' power rest on the
typical-only SRAM views and are estimates. The IR drop was analysed at TT and
0.7 V only, and the drop of the chip's grid has not been analysed.
